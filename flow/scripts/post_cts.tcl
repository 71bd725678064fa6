# Timing repair after the clock tree

# Read the level's constraints again with the tree built, so that the port
# budgets count from the mean arrival at the registers. The stock flow has
# dropped SDC_FILE by now, so the path comes under a name of its own.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize and join the new cells' supplies
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
