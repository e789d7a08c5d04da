# Scan flip-flops

source flow/settings.tcl
source flow/libraries.tcl

read_def $build_dir/2_pdn.def

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each plain flip-flop for the scan flip-flop of the same drive and threshold
# DFFHQN and DFFLQN become SDFH and SDFL, which store the same value with SE low. Flip-flops with an
# asynchronous reset (the reset synchronisers) have no scan twin and stay out of the chains.
# SI stays open until the chains are stitched along the clock tree.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    if {[string match DFF* $master_name]} {
      incr kept
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    error "no scan flip-flop for $master_name ([$inst getName])"
  }

  # Rebuild the instance under its own name, since the pin lists differ
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flip-flops: $swapped swapped, $kept flip-flops kept without scan"

# Tie the supply pins of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
read_sdc $sdc_file

# Report
report_checks -path_delay max -format end -group_path_count 5 > $build_dir/3_scan.rpt
report_wns >> $build_dir/3_scan.rpt
report_tns >> $build_dir/3_scan.rpt
write_def $build_dir/3_scan.def
