# Standard-cell power from a simulation's activity

# Check the inputs
foreach name {POWER_LIBS POWER_NETLISTS POWER_TOP POWER_SDC POWER_VCD POWER_SCOPE POWER_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power_report: FAIL $name is not set"
    exit 1
  }
}
set spefs {}
if {[info exists ::env(POWER_SPEFS)]} {
  set spefs $::env(POWER_SPEFS)
}
foreach file [concat $::env(POWER_LIBS) $::env(POWER_NETLISTS) $::env(POWER_SDC) $::env(POWER_VCD)] {
  if {![file exists $file]} {
    puts "power_report: FAIL missing $file"
    exit 1
  }
}
foreach {path file} $spefs {
  if {![file exists $file]} {
    puts "power_report: FAIL missing $file"
    exit 1
  }
}

# Read the netlists at the slow corner
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)

# Propagate the clocks when the trees are in the netlists
if {[info exists ::env(POWER_TREES)] && $::env(POWER_TREES)} {
  set ::clock_tree_built 1
}
read_sdc $::env(POWER_SDC)

# Read the parasitics of the top and of each engine copy
foreach {path file} $spefs {
  if {$path eq "."} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
  puts "power_report: parasitics of [expr {$path eq "." ? "the top" : $path}] from [file tail $file]"
}
if {![llength $spefs]} {
  puts "power_report: no parasitics, so wires count only their pins"
}

# Read the activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
puts "power_report: activity from [file tail $::env(POWER_VCD)]"

set report $::env(POWER_REPORT)
report_activity_annotation > $report.annotation
report_power -digits 6 > $report
report_power -digits 6
