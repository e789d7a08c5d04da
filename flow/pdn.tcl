# Power grid

source flow/settings.tcl
source flow/libraries.tcl

read_def $build_dir/1_floorplan.def
read_sdc $sdc_file

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and straps over the logic
# M6 and M8 both run east to west, so M7 straps join them, taking a tenth of M7. M8 carries only
# power and is wide, because the outer columns of cells and macros lie up to 40 um from the
# nearest bump of a rail and draw their current sideways along it.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# Interleave the M9 straps of both rails
# The SoC bumps are assumed on a 50 um grid for each rail, VDD pads centred at (25 + 50i, 25 + 50j) um
# and VSS pads at (50 + 50i, 50 + 50j) um from the die origin, each 16 um square. The straps stand a
# quarter pitch off the pad centres, so each pad covers three straps of its own rail, also with the
# bumps half a pitch off. One command places both rails, because a second M9 stripe command for the
# other rail at this pitch left that rail without straps.
set core_x0 [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set vss_centre [expr {$vss_bump_origin - $m9_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -nets {VSS VDD} -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset [expr {fmod($vss_centre - $core_x0, $m9_pitch)}]

# Join the layers
# The via cut pitches keep V6, V7 and V8 at the spacing of the kit's rule deck.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the macros' M4 supply pins from the M5 straps
define_pdn_grid -name macros -macro -cells $macro_masters -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Report
report_checks -path_delay max -format end -group_path_count 5 > $build_dir/2_pdn.rpt
report_wns >> $build_dir/2_pdn.rpt
report_tns >> $build_dir/2_pdn.rpt
write_def $build_dir/2_pdn.def
