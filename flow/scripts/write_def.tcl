# Placed DEF and netlists

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
write_def $::env(PLACED_DEF)
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_LEC) $::env(PLACED_VERILOG)

# Write a functional copy without the scan outputs, which the RTL ties low,
# for the equivalence check with scan_en held at 0. The top holds its port
# nets, so release each one before its port goes.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_LEC) $::env(FUNCTIONAL_VERILOG)
