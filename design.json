{
 "top": "lka",
 "files": [
  "rtl/lka.v",
  "rtl/lka_ahb_regs.v",
  "rtl/lka_clock_gate.v",
  "rtl/lka_core_regs.v",
  "rtl/lka_cost_unit.v",
  "rtl/lka_crossbar.v",
  "rtl/lka_current_block.v",
  "rtl/lka_front.v",
  "rtl/lka_prediction.v",
  "rtl/lka_reset_sync.v",
  "rtl/lka_result_output.v",
  "rtl/lka_satd_lane.v",
  "rtl/lka_schedule_table.v",
  "rtl/lka_search_control.v",
  "rtl/lka_sram_256x128.v",
  "rtl/lka_sram_256x32.v",
  "rtl/lka_sram_256x64.v",
  "rtl/lka_sram_64x256.v",
  "rtl/lka_sync2.v",
  "rtl/lka_vector_store.v",
  "rtl/lka_viterbi.v",
  "rtl/lka_window_banks.v",
  "rtl/lka_window_ingest.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.67,
   "target_ns": 0.67
  },
  {
   "port": "hclk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "lka_tb",
  "files": [
   "tb/lka_model_pkg.sv",
   "tb/lka_stimulus_pkg.sv",
   "tb/lka_suite_pkg.sv",
   "tb/lka_tb.sv",
   "tb/lka_tb_ahb_master.sv",
   "tb/lka_tb_result_sink.sv",
   "tb/lka_tb_window_source.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 30,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=stalls +seed=1",
   "+test=static",
   "+test=scenecut",
   "+test=sizes",
   "+test=core_reset",
   "+test=bus_reset",
   "+test=both_resets +seed=3",
   "+test=config",
   "+test=streams",
   "+test=viterbi",
   "+test=bus_reset +hclk_ns=3.3"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "tb/lka_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_64x256",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/lka_func.sdc",
   "constraints/lka_shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_block",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}