# Functional mode of lka

# Core clock
create_clock -name clk -period 670 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# The two clocks come from unrelated sources in the SoC. Paths between them stay timed so
# that the crossing bounds below hold.
set_clock_groups -asynchronous -allow_paths -group [get_clocks clk] -group [get_clocks hclk]

# The scan enable is held low in functional operation.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] lka_common.sdc]
source /opt/signoff/sdc.tcl

# Window stream
set core_edge [at_mean_arrival clk]
set window_inputs [get_ports {win_tdata* win_tvalid win_tlast win_tuser}]
set_input_delay {*}$core_edge -max 270 $window_inputs
set_input_delay {*}$core_edge -min 0 $window_inputs
set_output_delay {*}$core_edge -max 270 [get_ports win_tready]
set_output_delay {*}$core_edge -min 0 [get_ports win_tready]

# Result stream
set result_inputs [get_ports res_tready]
set result_outputs [get_ports {res_tdata* res_tvalid res_tlast res_tuser}]
set_input_delay {*}$core_edge -max 335 $result_inputs
set_input_delay {*}$core_edge -min 0 $result_inputs
set_output_delay {*}$core_edge -max 335 $result_outputs
set_output_delay {*}$core_edge -min 0 $result_outputs

# Scan ports
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_edge -max 270 $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max 270 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# AHB-Lite
set bus_edge [at_mean_arrival hclk]
# hresetn is released on hclk and timed as a bus input. Its assertion also reaches hreadyout,
# hresp and irq through the clear pin of the bus reset synchroniser, an arc that the timer leaves
# out, so that change is asynchronous and its delay is given in the integration notes.
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set bus_outputs [get_ports {hreadyout hrdata* hresp irq}]
set_input_delay {*}$bus_edge -max 1100 $bus_inputs
set_input_delay {*}$bus_edge -min 0 $bus_inputs
set_output_delay {*}$bus_edge -max 1100 $bus_outputs
set_output_delay {*}$bus_edge -min 0 $bus_outputs

# Core reset
# rst_n is asserted without regard to clk and drives only the clear pins of the reset
# synchroniser, so its wire is bounded to one core period. The assertion gates win_tready and
# res_tvalid through those clear pins, an arc that the timer leaves out, so that change is
# asynchronous and its delay is given in the integration notes.
set_max_delay 670 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock crossings
# Every path from hclk to clk ends at a two-flop synchroniser or at shadow registers that a
# synchronised handshake holds stable, so its delay is bounded to one core period.
set_max_delay 670 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Status and handshakes back to the bus cross the same way and take the same bound.
set_max_delay 670 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
