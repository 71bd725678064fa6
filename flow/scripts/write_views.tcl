# Hand-off views of a routed level, one corner

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner [lindex $::env(CORNERS) 0]
set name $::env(VIEW_NAME)

# Time the level against its own budgets with the tree built. The driving
# cell is left out of these constraints, or every arc of the view would
# hold a port driver that the top counts again.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed wires and keep them for the top's flat timing. The kit
# has one set of extraction rules, so every corner gets the same wires.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${name}_$corner.spef
read_spef ${name}_$corner.spef
puts "write_views: wrote ${name}_$corner.spef"

# Write the corner's timing view, with the tree's own delay in its arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name [file tail ${name}]_$corner ${name}_$corner.lib
puts "write_views: wrote ${name}_$corner.lib"

# Write the abstract once, its supply pins the M6 straps
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $name.lef
  puts "write_views: wrote $name.lef"
}
