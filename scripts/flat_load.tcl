# Both levels read flat

# Check the inputs
foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_NETLISTS FLAT_TOP FLAT_BLOCK FLAT_SPEF FLAT_BLOCK_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SPEF) $::env(FLAT_BLOCK_SPEF) $::env(FLAT_SDC)] {
  if {![file isfile $file]} {
    error "missing $file"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) eq "1"}]
if {$estimate} {
  puts "$check: mode $mode, corner $corner, placed levels with estimated parasitics and ideal clocks"
} else {
  puts "$check: mode $mode, corner $corner, routed levels with extracted parasitics"
}

# Hide the kit's warnings about timing groups on output pins
suppress_msg 1212

# Read and link both levels
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# Find the block instances, which must be linked to netlists, not views
set blocks [get_cells -quiet -filter "ref_name == $::env(FLAT_BLOCK)" *]
if {![llength $blocks]} {
  error "$::env(FLAT_TOP) holds no instance of $::env(FLAT_BLOCK)"
}
foreach block $blocks {
  if {![get_property $block is_hierarchical]} {
    error "[get_full_name $block] is not linked to a netlist of $::env(FLAT_BLOCK)"
  }
}
set block_names [lsort [lmap block $blocks {get_full_name $block}]]
puts "$check: $::env(FLAT_TOP) with [llength $blocks] instances of $::env(FLAT_BLOCK): [join $block_names {, }]"

# Read the top's parasitics and each block's on its instance
proc read_parasitics {} {
  read_spef $::env(FLAT_SPEF)
  foreach name $::block_names {
    read_spef -path $name $::env(FLAT_BLOCK_SPEF)
  }
}
read_parasitics

# Read the mode's constraints, then the parasitics again, because a load
# that the constraints set after the first read is otherwise timed on a
# stale net model. Placed levels have no clock trees, so their clocks stay
# ideal.
if {!$estimate} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
read_parasitics
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
puts "$check: read $::env(FLAT_SDC) and the parasitics of the top and [llength $blocks] instances"

# Count driven nets with loads that have no parasitics. Unloaded nets,
# such as spare buffer outputs, are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    continue
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
if {![regexp {Found (\d+) unannotated} $annotation]} {
  error "cannot read the parasitic annotation report"
}

# Return the early and late arrival of a rising clock edge at each pin,
# or nothing where no clock edge rises
proc clock_arrivals {pins} {
  set found {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]
        && abs($early) < 1e9 && abs($late) < 1e9} {
      dict set found [get_full_name $pin] [list $early $late]
    } else {
      dict set found [get_full_name $pin] {}
    }
  }
  return $found
}
