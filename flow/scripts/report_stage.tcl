# Timing and figures of a routed stage

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(STAGE)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract a detailed route, estimate a global one
if {[string match 5_1* $stage]} {
  estimate_parasitics -global_routing
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/${stage}_$mode.spef
  read_spef $::env(RESULTS_DIR)/${stage}_$mode.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# Write the worst paths of each corner
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_${mode}_${corner}_setup.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/${stage}_${mode}_${corner}_hold.rpt
}
report_clock_skew -setup > $reports/${stage}_${mode}_skew.rpt
report_clock_skew -hold >> $reports/${stage}_${mode}_skew.rpt
report_clock_latency -corner slow > $reports/${stage}_${mode}_latency.rpt
report_clock_latency -corner fast >> $reports/${stage}_${mode}_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_${mode}_limits.rpt

# Count cells by kind
set cells 0
set area 0.0
set macro_area 0.0
set counts [dict create clock 0 hold 0 fill 0 tap 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts tap
    continue
  }
  if {[string match FILL* $name] || [string match DECAP* $name]} {
    dict incr counts fill
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  set inst_name [$inst getName]
  if {[string match clkbuf* $inst_name] || [string match clkload* $inst_name]} {
    dict incr counts clock
  } elseif {[string match hold* $inst_name]} {
    dict incr counts hold
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * ($area + $macro_area) / ([$core dx] * [$core dy]) * $dbu * $dbu}]

# Read the overflow of the global route from its log
set overflow "-"
if {[file exists $::env(LOG_DIR)/5_1_grt.log]} {
  set in [open $::env(LOG_DIR)/5_1_grt.log]
  foreach line [split [read $in] \n] {
    if {[regexp {^Total\s.*%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> value]} {
      set overflow $value
    }
  }
  close $in
}

# Read the router's violation count
set violations "-"
if {![string match 5_1* $stage] && [file exists $reports/5_route_drc.rpt]} {
  set in [open $reports/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
}

set setup_slow [worst_slack -max -corner slow]
set setup_fast [worst_slack -max -corner fast]
set hold_slow [worst_slack -min -corner slow]
set hold_fast [worst_slack -min -corner fast]
puts [format "stage: %s %s setup WNS %.1f TNS %.1f (slow) WNS %.1f TNS %.1f (fast); hold WNS %.1f TNS %.1f (slow) WNS %.1f TNS %.1f (fast)" \
  $stage $mode $setup_slow [total_negative_slack -max -corner slow] \
  $setup_fast [total_negative_slack -max -corner fast] \
  $hold_slow [total_negative_slack -min -corner slow] \
  $hold_fast [total_negative_slack -min -corner fast]]
puts [format "stage: %s %s %d cells (%d clock, %d hold), %.1f um2, utilization %.1f%%, %d taps, %d fill, overflow %s, violations %s" \
  $stage $mode $cells [dict get $counts clock] [dict get $counts hold] $area $utilization \
  [dict get $counts tap] [dict get $counts fill] $overflow $violations]

# Show the tree's own spread too, without the derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_clock_latency -corner slow > $reports/${stage}_${mode}_tree.rpt
report_clock_latency -corner fast >> $reports/${stage}_${mode}_tree.rpt

# Show the tree's spread
foreach name {skew latency tree} {
  set in [open $reports/${stage}_${mode}_$name.rpt]
  puts "stage: $name\n[read $in]"
  close $in
}

# Stop on overflow of the global route
if {[string match 5_1* $stage] && $overflow ne "-" && $overflow > 0} {
  puts "stage: FAIL overflow $overflow"
  exit 1
}
