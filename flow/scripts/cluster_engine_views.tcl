# Engine views for the top

# Read the kit at one corner and the engine's placed layout
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ENGINE_DEF)

# Time it against its own budgets, with the driving cell taken out so that
# the arcs hold no port driver that the top would count twice. A layout
# with its clock tree is timed with the tree, so that the view carries the
# engine's insertion delay.
if {[info exists ::env(ENGINE_TREE)] && $::env(ENGINE_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(ENGINE_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the corner's timing view, and the outline with the slow corner
set corner [lindex $::env(CORNERS) 0]
set views $::env(ENGINE_VIEWS)
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name tm_engine_$corner $views/tm_engine_$corner.lib
puts "engine_views: wrote $views/tm_engine_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tm_engine.lef
  puts "engine_views: wrote $views/tm_engine.lef"
}
