# Flow settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x32}
set site asap7sc7p5t
set site_width 0.054

# Slow corner for placement timing
set slow_libs {}
foreach vt {SLVT LVT RVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Cells that repair may not use
# Flip-flops without a scan twin and latches stay out, and the smallest drives are left out
# because their pins crowd the lower metals.
set dont_use_cells {DFFHQx4_* DFFLQx4_* DHL* DLL* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Inputs and outputs
set build_dir build/flow
set netlist build/synth/lka.v
set sdc_file constraints/lka_func.sdc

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
set strap_m7 {width 0.544 spacing 4.856 pitch 21.6 offset 2.0}
set strap_m8 {width 1.2 spacing 1.5 pitch 5.4 offset 1.0}
set m9_width 1.6
set m9_straps_per_pad 4
set m9_strap_step 4.0

# Placement
set place_density 0.72
set setup_margin 10
