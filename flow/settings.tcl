# Flow settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x32}
set site asap7sc7p5t
set site_width 0.054

# Corners
# Placement times the slow corner alone. From the clock tree on, stages also read the fast one.
set corner_process {slow SS fast FF}
foreach {corner process} $corner_process {
  set ${corner}_libs {}
  foreach vt {SLVT LVT RVT} {
    lappend ${corner}_libs \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
}
set corner_voltage {slow 0.63 fast 0.77}

# Cells that repair may not use
# Flip-flops without a scan twin and latches stay out, and the smallest drives are left out
# because their pins crowd the lower metals.
set dont_use_cells {DFFHQx4_* DFFLQx4_* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
# Hold repair alone may also pad with the kit's RVT delay cells. At FF an HB4xp67 gives about
# 35 ps for the area of a BUFx4, which gives 18 ps, so a path needs fewer and smaller cells.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Level
# lka has eight lanes. lka4 wraps it with four, so its instances stand under u_lka.
set design [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "lka"}]
set design_prefix [dict get {lka "" lka4 u_lka.} $design]

# Inputs and outputs
set build_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/$design/flow"}]
set synth_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/$design/synth"}]
set netlist $synth_dir/$design.v
set sdc_file constraints/lka_func.sdc
set shift_sdc_file constraints/lka_shift.sdc

# Floorplan
set target_utilization 0.63
set aspect_ratio 1.2
# Core margin of 2.16 um keeps rows (0.27 um) and the M4 pin tracks (0.048 um) in step with the die.
set core_margin 2.16
set macro_grid_y 2.16
set keepout_size 25.0
set keepout_layers {M1 M2 M3 M4}
set bank_channel 15.0
set macro_channel 14.0
set macro_halo 2.0
# Macros that stand back to back keep the wide-metal spacing (0.072 um) between their M1 to M4
# obstructions and supply pins. Snapped to the site grid, a smaller gap comes out at 0.02 um.
set macro_back_gap 0.1
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_layer_horizontal {M4 M6}
set pin_layer_vertical M5
set pin_corner_clearance 5.0

# Routing
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set max_clock_layer M7

# Power grid
# Supply bumps are assumed on a 50 um grid for each rail, VDD at (25 + 50i, 25 + 50j) um and
# VSS at (50 + 50i, 50 + 50j) um from the die origin, with 16 um square pads.
set bump_pitch 50.0
set vdd_bump_origin 25.0
set vss_bump_origin 50.0
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 4.856 pitch 10.8 offset 2.0}
# M8 carries only power. Its straps are as wide as the pitch allows with the 1.0 um spacing that
# the kit asks between straps over 1 um wide.
set strap_m8 {width 1.7 spacing 1.0 pitch 5.4 offset 1.0}
# VDD and VSS alternate on M9 every 2.5 um, at the 1.0 um spacing of wide straps.
set m9_width 1.5
set m9_pitch 5.0
set bump_size 16.0

# Early drop check
# The SRAM powers are the specification's estimates. M8 and M9 take the resistance of the
# extraction rules, because the platform gives them none.
set macro_power_mw {fakeram_256x128 8.0 fakeram_256x64 5.0 fakeram7_64x256 6.0 fakeram7_256x32 3.0}
set top_layer_resistance {M8 8.4e-3 M9 8.9e-3}
set ir_corner slow

# Placement
set place_density 0.72
set setup_margin 10

# Spare cells
# Each group holds the gates that a late fix of this design's control logic is likely to need:
# wide zero and equality tests of configuration fields (four-input NAND and NOR), enables and
# selects (AOI, OAI, AO22), parity and compares (XOR, XNOR), a scan flip-flop of the design's own
# kind and spare constants. Every spare is RVT, because it leaks for the life of the part, and
# the inverter, NOR2 and buffer come in a stronger drive to reach a net up to a group pitch away.
set spare_prefix spare_
set spare_vt R
set spare_cells {
  NAND2xp5 2 NAND3xp33 1 NAND4xp25 1 NOR2x1 2 NOR3xp33 1 NOR4xp25 1 INVx1 2 INVx2 1
  AOI22xp5 1 OAI22xp5 1 AO22x1 1 XOR2xp5 1 XNOR2xp5 1 BUFx4 1 SDFHx1 1 TIEHIx1 1 TIELOx1 1
}
set spare_tie_cell TIELOx1
# One group a tile of 21.6 um, two in a tile that holds this many registers of the control units
set spare_pitch 21.6
set spare_control_units [lmap unit {u_ahb_regs u_core_regs u_bus_reset u_core_reset u_cost_unit u_viterbi u_front.u_search_control} {
  string cat $design_prefix $unit
}]
set spare_control_registers 40
# No point of the standard-cell area lies farther than this from a spare of each type
set spare_reach 20.0

# Scan chains
set scan_chain_count 24
set scan_lockup_cell DLLx1_ASAP7_75t_R
set scan_port_buffer BUFx2_ASAP7_75t_R
set scan_band_height 1.08
set scan_isolation_length 10.0
set scan_enable_slew_margin 15

# Clock tree
# Clock wires are estimated on M5, whose resistance is far below the platform's mean clock value.
set clock_wire_layer M5
set clock_max_skew 30
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set macro_clock_buffer BUFx8_ASAP7_75t_SL
# Each SRAM clock reaches its pin through a chain of these buffers, held at SS to the slew that
# the tree builder aims at on register clock pins (42 ps). A lone buffer that drove 300 um of wire
# to a window bank gave its pin 339 ps at SS in sign-off's extraction. The chain starts with one
# buffer per 80 um, which met the aim at the tree stage's estimates, and grows where it does not.
set macro_clock_slew 42
set macro_clock_reach 80
set clock_delay_buffer BUFx2_ASAP7_75t_SL
set clock_balance_tolerance 10
# The skid registers of the window ingest take win_tdata straight from the west pins, so their
# hold at FF rests on a few picoseconds of wire. They hang on an early branch of their own.
set early_clock_ports {win_tdata* win_tvalid win_tlast win_tuser}
set early_clock_units {u_front.u_window_ingest.skid_head* u_front.u_window_ingest.skid_spare*}
set early_clock_registers [lmap unit $early_clock_units { string cat $design_prefix $unit }]
set early_clock_root_buffer BUFx12_ASAP7_75t_SL
# Hold repair aims at a margin of its own at each stage. Global routing read hold up to 5 ps
# above the extracted layout on short scan links, and the tree stage keeps its drift to global
# routing on top. The ECO stage repairs the last ends on the extracted wires.
set hold_margin_tree 10
set hold_margin_route 8

# Global routing
set routing_adjustment 0.25

# Detailed routing and finishing
# Rows keep each threshold's implant, so every threshold needs its own fillers.
set fill_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set rcx_rules $platform_dir/rcx_patterns.rules
# Via resistance in ohms a cut, the platform's values (setRC.tcl gives them in kilohms for the
# estimates). The technology LEF has none.
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

# Pictures
# Cells under a pixel are not drawn, so the 0.27 um rows need about 900 pixels across the die.
set image_width 1000

# ECO after routing
# Threshold swaps keep 10 ps of setup slack at SS (1.5% of the clk period). The flow's own
# extraction read the worst setup 5 ps below the sign-off timer on the same layout, and the
# rest allows for a layout from a later run. Swaps may not take hold below the final margin, and
# the ECO pads every end under it. A block timed flat in a top read internal hold as alone, so
# the margin serves the block's own aim of 6 ps at FF. Before the routed extraction took the via
# resistance (libraries.tcl), sign-off read one SRAM input 2.5 ps below the flow; with it, the two
# agree within 2% on resistance (runs/clock_tree_3.rst). The flow still reads more capacitance
# than sign-off on short nets, which errs on the safe side for setup (runs/extraction_1.rst).
set eco_setup_margin 10
set eco_hold_floor 7
set eco_hold_margin 7
# Paths from and to the ports keep 25 ps. A top that reads the Liberty model with the 5% derates
# and no common clock path credit read the outputs 13 ps below the flow's timing, and the
# block's margin comes on top of that.
set eco_port_margin 25
# Least setup slack in ps for a cell to move one threshold up, one pass each
set eco_swap_slacks {200 140 100 70 50 35 25 18}
set eco_keep_masters {ICG*}

# Metal-only ECO
# Changed nets are routed on M2 to M4 alone, so that V4 and everything above keep the base's masks.
set eco_bottom_layer M2
set eco_top_layer M4

# Options of the layout tool beyond OpenROAD's commands
# They stand in the file that FLOW_HOOKS names, in the tools folder. Without it every stage runs
# on OpenROAD's commands alone: estimates go by the wire values of the platform, the tree is
# built as the tool likes, hold repair keeps its own defaults, and extraction takes the default
# context and coupling reach.
set clock_tree_options {}
set hold_repair_options {}
set extraction_options {}
proc estimate_as_extracted {} {}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}
