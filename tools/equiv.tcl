# Equivalence check of a netlist against the RTL

# Arguments: top, netlist, work folder, synthesis stages, RTL files
lassign $argv top netlist work_dir stages_dir
set rtl_files [lmap path [lrange $argv 4 end] { file normalize $path }]
set netlist [file normalize $netlist]
set stages_dir [file normalize $stages_dir]
set template [file normalize [file join [file dirname [info script]] equiv.yaml]]
set removed_ports {scan_out}

proc fail {text} {
  puts "equiv: FAIL: $text"
  exit 2
}

# Check the inputs
# The stages must come from the synthesis run behind the netlist. Without them no relation between
# the registers is found once the flip-flops are scan cells.
if {![file exists $netlist]} {
  fail "$netlist is not built"
}
if {![file isdirectory $stages_dir]} {
  fail "no synthesis stages in $stages_dir, run synthesis again"
}

# Work in the real folder
# The checker refuses a path through a symbolic link, and inputs that lie in its own folder.
file mkdir $work_dir
set work_dir [exec realpath $work_dir]
file delete -force $work_dir/in $work_dir/report.json $work_dir/eqcheck.log
file mkdir $work_dir/in
cd $work_dir
puts "equiv: checking $netlist in $work_dir"

# Slow-corner libraries, as synthesis reads them
# The SRAM views have no function, so the checker compares the macros at their pins. They are
# given as libraries rather than as black-box modules, because the synthesis stages name them as
# library cells.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach vt {SLVT LVT RVT} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
  lappend libraries $lib_dir/$macro.lib
}

# Write the reference
# The scan outputs go, because the RTL ties them low and the layout drives them from the chains.
set gatesyn [expr {[info exists ::env(GATESYN)] ? $::env(GATESYN) : "gatesyn"}]
set command [list $gatesyn ref --top $top --threads 4 -o in/ref.v --findings in/findings.txt]
foreach library $libraries {
  lappend command --lib $library
}
foreach port $removed_ports {
  lappend command --remove-port $port
}
puts "equiv: writing the reference from [llength $rtl_files] RTL files"
if {[catch {exec {*}$command {*}$rtl_files >@ stdout 2>@ stderr}]} {
  fail "the reference could not be written"
}
set file [open in/findings.txt]
set counts [dict create]
foreach line [split [read $file] "\n"] {
  set kind [lindex $line 0]
  if {$kind ni {"" wire file module memory box}} {
    dict incr counts $kind
  }
}
close $file
puts "equiv: reference findings: [expr {[dict size $counts] ? $counts : {none}}]"
if {[dict exists $counts stop]} {
  fail "the reference was refused, see in/findings.txt"
}

# Copy the netlist without the scan outputs
set file [open $netlist]
set text [read $file]
close $file
if {![regexp -indices [format {module\s+%s\s*\(([^;]*)\);} $top] $text -> header]} {
  fail "no module $top in $netlist"
}
set ports {}
foreach port [split [string range $text {*}$header] ,] {
  if {[string trim $port] ni $removed_ports} {
    lappend ports [string trim $port]
  }
}
set text [string replace $text {*}$header [join $ports ", "]]
foreach port $removed_ports {
  if {![regsub [format {output(\s+\[[0-9:]+\])?\s+%s\s*;} $port] $text "wire\\1 $port;" text]} {
    fail "no output $port in $netlist"
  }
}
set file [open in/net.v w]
puts -nonewline $file $text
close $file
puts "equiv: netlist copied without $removed_ports"

# Copy the synthesis stages as hints
exec cp -r $stages_dir in/stages
puts "equiv: hints from $stages_dir"

# Fill in the job
set file [open $template]
set job [read $file]
close $file
set job [string map [list @TOP@ $top @LIBERTY@ [join [lmap library $libraries { string cat ' $library ' }] ", "] ] $job]
set file [open job.yaml w]
puts -nonewline $file $job
close $file

# Run the check
set eqcheck [expr {[info exists ::env(EQCHECK)] ? $::env(EQCHECK) : "eqcheck"}]
puts "equiv: running the equivalence checker"
set start [clock seconds]
set status [catch {exec $eqcheck --config job.yaml >@ stdout 2>@ stderr} result options]
set seconds [expr {[clock seconds] - $start}]
set code 0
if {$status} {
  set error [dict get $options -errorcode]
  set code [expr {[lindex $error 0] eq "CHILDSTATUS" ? [lindex $error 2] : 5}]
}

# Report the outcome
# Only exit 0 is a proof. Exit 2 is no answer, and a real difference can end there too.
set verdict none
if {[file exists report.json]} {
  set file [open report.json]
  regexp {"verdict":\s*"([^"]+)"} [read $file] -> verdict
  close $file
}
switch $code {
  0 {
    if {$verdict ne "EQUIVALENT"} {
      fail "the checker gave exit 0 with the verdict $verdict ($seconds s)"
    }
    puts "equiv: PASS: $netlist equals the RTL ($seconds s)"
    exit 0
  }
  1 {
    if {$verdict ne "NOT-EQUIVALENT"} {
      fail "the checker gave exit 1 with the verdict $verdict ($seconds s)"
    }
    set file [open eqcheck.log]
    foreach line [split [read $file] "\n"] {
      if {[regexp {suspect: (\S+) \((\S+)\)} $line -> instance cell]} {
        puts "equiv: difference near $instance ($cell)"
      }
    }
    close $file
    puts "equiv: FAIL: $netlist differs from the RTL ($seconds s)"
    exit 1
  }
  2 {
    fail "no answer within the budget ($seconds s), see $work_dir/eqcheck.log"
  }
  default {
    fail "the checker could not run (exit $code, $seconds s), see $work_dir/eqcheck.log"
  }
}
