# Cluster timing repair after the tree

# Read the constraints again with the tree built, so that the port budgets
# count from the mean arrival at the registers. The stock flow has dropped
# SDC_FILE by now, so the path comes under a name of its own.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# Widen the hold uncertainty at the engine boundary for the flow's own
# repairs: at each engine's clk pin, for its inputs, and at the spine's
# registers that take its outputs. Flat timing reads hold inside an engine a
# few ps worse than its timing view does. The sign-off constraints stay as
# they are, and the flow's written SDC carries the wider value on.
set engines [get_cells -filter "ref_name == $::env(MACRO_MASTER)"]
if {[llength $engines] != 4} {
  error "cluster_post_cts: [llength $engines] instances of $::env(MACRO_MASTER), not four"
}
set engine_clock_pins [get_pins -of_objects $engines -filter "name == clk"]
set engine_outputs [get_pins -of_objects $engines -filter "direction == output"]
set takers {}
foreach pin [get_fanout -from $engine_outputs -endpoints_only] {
  lappend takers [get_full_name [get_property $pin instance]]/CLK
}
set takers [get_pins [lsort -unique $takers]]
set_clock_uncertainty -hold $::env(ENGINE_HOLD_UNCERTAINTY) $engine_clock_pins
set_clock_uncertainty -hold $::env(ENGINE_HOLD_UNCERTAINTY) $takers
puts [format "cluster_post_cts: hold uncertainty %s ps at %d engine clock pins and %d registers behind engine outputs" \
  $::env(ENGINE_HOLD_UNCERTAINTY) [llength $engine_clock_pins] [llength $takers]]

# Repair setup and hold at both corners, then legalize and join the new
# cells' supplies
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
