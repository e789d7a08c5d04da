# Scan shift mode of lka

# Tester clocks
# Both clocks come from one tester waveform, so chain steps between them are timed.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 10000 -waveform {0 5000} [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Chain steps between the clocks
# In a top the two clocks reach the block through trees that share no path, and each step between
# them loses a tenth of that unshared insertion to the derates. The extra 10 ps of hold covers
# 90 ps of it, the bound that the integration notes give.
set_clock_uncertainty -hold 18 -from [get_clocks hclk] -to [get_clocks clk]
set_clock_uncertainty -hold 18 -from [get_clocks clk] -to [get_clocks hclk]

# Every flip-flop shifts while the scan enable is high.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] lka_common.sdc]
source /opt/signoff/sdc.tcl

# Core ports
set core_edge [at_mean_arrival clk]
set core_inputs [get_ports {win_tdata* win_tvalid win_tlast win_tuser res_tready scan_en scan_in*}]
set core_outputs [get_ports {win_tready res_tdata* res_tvalid res_tlast res_tuser scan_out*}]
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Bus ports
set bus_edge [at_mean_arrival hclk]
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set bus_outputs [get_ports {hreadyout hrdata* hresp irq}]
set_input_delay {*}$bus_edge -max 3000 $bus_inputs
set_input_delay {*}$bus_edge -min 0 $bus_inputs
set_output_delay {*}$bus_edge -max 3000 $bus_outputs
set_output_delay {*}$bus_edge -min 0 $bus_outputs

# Core reset
# rst_n is asserted without regard to clk. It clears the reset synchroniser and gates
# win_tready and res_tvalid at once, so it keeps the same bound as in functional mode.
set_max_delay 670 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
