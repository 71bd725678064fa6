# Flat clock arrival over both levels

# Read one corner's libraries and both levels' routed netlists
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tm_cluster

# Time the top's functional constraints with the trees built, on the
# extracted wires of the top and of each engine copy
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(TOP_SPEF)
set engines [get_cells -filter "ref_name == tm_engine"]
foreach engine $engines {
  read_spef -path [get_full_name $engine] $::env(ENGINE_SPEF)
}
puts "cluster_flat_clock: [llength $engines] engines read flat at the $::env(CORNER) corner"

# Collect the arrival of clk at every register and bank clock pin of both
# levels, without derates, so that the spread is the trees' own skew
unset_timing_derate
set bound [expr {$::env(CORNER) eq "fast" ? "min" : "max"}]
set arrivals [dict create spine {} engines {}]
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks] || [get_property [lindex $clocks 0] name] ne "clk"} {
    continue
  }
  set level [expr {[string match u_engine_* [get_full_name $pin]] ? "engines" : "spine"}]
  dict lappend arrivals $level [get_property $pin arrival_${bound}_rise]
}

# Report each level's spread and that of both together
set out [open $::env(REPORT) w]
set all {}
foreach level {spine engines} {
  set values [dict get $arrivals $level]
  if {![llength $values]} {
    error "cluster_flat_clock: no clk register pins found in the $level"
  }
  lappend all {*}$values
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set line [format "%s %s: %d clock pins, arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $::env(CORNER) $level [llength $values] $low $high $mean [expr {$high - $low}]]
  puts "cluster_flat_clock: $line"
  puts $out $line
}
set low [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
set line [format "%s both levels: %d clock pins, arrival %.1f to %.1f ps, skew %.1f ps" \
  $::env(CORNER) [llength $all] $low $high [expr {$high - $low}]]
puts "cluster_flat_clock: $line"
puts $out $line
close $out
