# Timing ECO on the routed level

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Read the level's constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source_env_var_if_exists FASTROUTE_TCL
set_dont_use $::env(DONT_USE_CELLS)

# Give M8 and M9 the extraction rules' resistance, which the platform leaves
# out, as the final report does
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Ports that the constraints hold constant by case analysis carry no slew
# in the timer, but sign-off checks the slew on their nets too. A level can
# name them in LIMITS_FREE_PORTS, and the limits are then counted and
# repaired with their case analysis lifted.
set free_ports [expr {[info exists ::env(LIMITS_FREE_PORTS)] ? $::env(LIMITS_FREE_PORTS) : {}}]
set case_values [dict create]
foreach name $free_ports {
  set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $name]]]
  if {$value ni {0 1}} {
    error "eco: $name is not held constant by the constraints"
  }
  dict set case_values $name $value
}

proc free_case_ports {} {
  foreach name [dict keys $::case_values] {
    unset_case_analysis [get_ports $name]
  }
}

proc hold_case_ports {} {
  dict for {name value} $::case_values {
    set_case_analysis $value [get_ports $name]
  }
}

proc is_filler {master} {
  set name [$master getName]
  expr {[string match FILL* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]}
}

# Extract the routed wires and time both corners on them. The extraction is
# read once for each corner, because a single read leaves the fast corner
# on estimated wires.
proc report_eco {label} {
  set block [ord::get_db_block]
  set spef $::env(RESULTS_DIR)/5_4_eco_$label.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef

  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/5_4_eco_${label}_${corner}_setup.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
      -digits 1 > $::env(REPORTS_DIR)/5_4_eco_${label}_${corner}_hold.rpt
  }
  free_case_ports
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS_DIR)/5_4_eco_${label}_limits.rpt
  set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  hold_case_ports

  set cells 0
  set hold 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_filler $master]} {
      continue
    }
    incr cells
    if {[string match hold* [$inst getName]]} {
      incr hold
    }
  }

  set figures [dict create \
    setup_slow [worst_slack -max -corner slow] setup_fast [worst_slack -max -corner fast] \
    hold_slow [worst_slack -min -corner slow] hold_fast [worst_slack -min -corner fast] \
    slew [lindex $limits 0] cap [lindex $limits 1] fanout [lindex $limits 2] \
    cells $cells hold_cells $hold]
  puts [format "eco: %s setup WNS %.1f TNS %.1f (slow) WNS %.1f (fast); hold WNS %.1f (slow) WNS %.1f TNS %.1f (fast)" \
    $label [dict get $figures setup_slow] [total_negative_slack -max -corner slow] \
    [dict get $figures setup_fast] [dict get $figures hold_slow] \
    [dict get $figures hold_fast] [total_negative_slack -min -corner fast]]
  puts [format "eco: %s %d slew, %d capacitance, %d fanout violators; %d cells, %d hold cells" \
    $label [dict get $figures slew] [dict get $figures cap] [dict get $figures fanout] $cells $hold]
  return $figures
}

# Figures before the ECO. The resizer estimates the nets that it changes
# from their placement, and the extraction serves every other net.
estimate_parasitics -placement
set before [report_eco before]

# Note each cell's master and place, and each net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc is_signal {net} {
  expr {[$net getSigType] ni {POWER GROUND}}
}

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[is_signal $net]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Repair slew and capacitance, hold to the ECO margin at both corners, and
# setup only where it misses
global_route -start_incremental
set slew_margin [expr {[info exists ::env(LIMITS_SLEW_MARGIN)] ? $::env(LIMITS_SLEW_MARGIN) : 0}]
set cap_margin [expr {[info exists ::env(LIMITS_CAP_MARGIN)] ? $::env(LIMITS_CAP_MARGIN) : 0}]
free_case_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
hold_case_ports
set hold_args [expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : {}}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$hold_args -verbose
if {[worst_slack -max -corner slow] < 0 || [worst_slack -max -corner fast] < 0} {
  repair_timing -setup -verbose
}

# Legalize the new and resized cells around the others, which are locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets whose pins changed, or whose cells were added, resized or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [is_signal $net]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![is_signal $net] || [dict exists $touched $name]} {
    continue
  }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts [format "eco: %d cells added, %d resized, %d nets to route again" $added $changed [dict size $touched]]

# Take their wires off and route them again
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires [dict values $touched]
global_route -end_incremental

set route_args [list -output_drc $reports/5_4_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}

# A pin that has lost its access point stops the router (DRT-1231), also on
# nets that were not changed. Take those nets' wires off too and route once
# more.
if {[catch {detailed_route {*}$route_args} message]} {
  puts "eco: detailed_route stopped: $message"
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set stuck {}
  foreach word [regexp -all -inline {[^\s'"]+/[^\s'"]+} $message] {
    set pin [get_pins -quiet $word]
    if {$pin ne ""} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL"} {
        lappend stuck $net
      }
    }
  }
  if {$stuck eq {}} {
    error "eco: no net named in the router's message"
  }
  puts "eco: routing [llength $stuck] more nets again"
  global_route -start_incremental
  destroy_wires $stuck
  global_route -end_incremental
  detailed_route {*}$route_args
}

# Count the router's violations and antenna faults
set in [open $reports/5_4_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $in]]
close $in
set antennas [check_antennas -report_file $reports/5_4_eco_antennas.log]

# Fill the rows again and join the new cells' supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Figures after the ECO
set after [report_eco after]
set failures {}
foreach key {setup_slow setup_fast hold_slow hold_fast} {
  if {[dict get $after $key] < 0} {
    lappend failures "$key [format %.1f [dict get $after $key]]"
  }
}
foreach key {slew cap fanout} {
  if {[dict get $after $key] > 0} {
    lappend failures "$key [dict get $after $key]"
  }
}
if {$violations > 0} {
  lappend failures "routing $violations"
}
if {$antennas > 0} {
  lappend failures "antenna $antennas"
}
puts [format "eco: hold cells %d to %d, cells %d to %d, %d routing violations, %d antenna faults" \
  [dict get $before hold_cells] [dict get $after hold_cells] [dict get $before cells] [dict get $after cells] \
  $violations $antennas]

# Keep a failed database under a name of its own, for a look at the cause
if {$failures ne {}} {
  write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
  puts "eco: FAIL [join $failures {, }]"
  exit 1
}
write_db $::env(RESULTS_DIR)/5_4_eco.odb
puts "eco: PASS"
