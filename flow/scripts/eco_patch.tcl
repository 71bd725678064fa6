# Functional ECO on the routed level

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set stem [file rootname [file tail $::env(ECO_OUT)]]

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

proc is_filler {master} {
  set name [$master getName]
  expr {[string match FILL* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]}
}

proc is_signal {net} {
  expr {[$net getSigType] ni {POWER GROUND}}
}

proc is_buffer {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc is_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc plain_name {name} {
  string map {\\ {}} $name
}

# Extract the routed wires and time both corners on them. The extraction is
# read once for each corner, because a single read leaves the fast corner
# on estimated wires.
proc report_figures {label} {
  set block [ord::get_db_block]
  set spef $::env(RESULTS_DIR)/${::stem}_$label.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef

  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $::reports/${::stem}_${label}_${corner}_setup.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
      -digits 1 > $::reports/${::stem}_${label}_${corner}_hold.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::reports/${::stem}_${label}_limits.rpt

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

  set figures [dict create cells $cells hold_cells $hold \
    slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  foreach corner {slow fast} {
    dict set figures setup_$corner [worst_slack -max -corner $corner]
    dict set figures setup_tns_$corner [total_negative_slack -max -corner $corner]
    dict set figures hold_$corner [worst_slack -min -corner $corner]
    dict set figures hold_tns_$corner [total_negative_slack -min -corner $corner]
  }
  foreach corner {slow fast} {
    puts [format "eco_patch: %s %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $label $corner \
      [dict get $figures setup_$corner] [dict get $figures setup_tns_$corner] \
      [dict get $figures hold_$corner] [dict get $figures hold_tns_$corner]]
  }
  puts [format "eco_patch: %s %d slew, %d capacitance, %d fanout violators; %d cells, %d hold cells" \
    $label [dict get $figures slew] [dict get $figures cap] [dict get $figures fanout] $cells $hold]
  return $figures
}

# Figures before the ECO
estimate_parasitics -placement
set before [report_figures before]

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

proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

# A cell whose outputs all drive nothing
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  expr {$outputs > 0}
}

proc note_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[is_signal $net]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

proc note_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  return $cells
}

remove_fillers
set cells_before [note_cells]
set nets_before [note_nets]
set idle_before [dict create]
set touch_before [dict create]
foreach inst [$block getInsts] {
  if {[drives_nothing $inst]} {
    dict set idle_before [$inst getName] 1
  }
  if {[$inst isDoNotTouch]} {
    dict set touch_before [$inst getName] 1
  }
}
puts "eco_patch: [dict size $cells_before] cells and [dict size $nets_before] signal nets noted"

# Apply the edits
global_route -start_incremental
source $::env(ECO_EDITS)
set new_cells $::eco_created

# Remove the start cells that the edits left without loads, over and over,
# since each removal can free the cells that drove it. Cells that drove
# nothing at the start, registers, clock gates and blocks stay.
set removed {}
while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $cells_before $name] || [dict exists $idle_before $name] || [$master isBlock]
        || [is_filler $master] || [is_flop $inst] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[drives_nothing $inst]} {
      lappend idle $inst
    }
  }
  if {$idle eq {}} {
    break
  }
  foreach inst $idle {
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    puts "eco_patch: removed [$inst getName] ([[$inst getMaster] getName]), which drove nothing"
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
puts "eco_patch: [llength $removed] start cells removed"

# Place each new cell at the mean of the cells that it connects to: the
# drivers of its inputs and the loads of its outputs. Clock, scan enable and
# scan input are joined later, so they do not pull. Cells that connect only
# to new cells settle over a few rounds.
set core [$block getCoreArea]
set places [dict create]
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![is_signal $net] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend found [$other getInst]
        }
      }
    } elseif {[$net getFirstOutput] ne "NULL"} {
      lappend found [[$net getFirstOutput] getInst]
    }
  }
  return $found
}
for {set round 0} {$round < 12} {incr round} {
  foreach inst $new_cells {
    set x 0
    set y 0
    set count 0
    foreach other [neighbours $inst] {
      if {[dict exists $places [$other getName]]} {
        lassign [dict get $places [$other getName]] px py
      } elseif {[$other getPlacementStatus] ni {NONE UNPLACED}} {
        lassign [centre $other] px py
      } else {
        continue
      }
      incr x $px
      incr y $py
      incr count
    }
    if {$count} {
      dict set places [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $places [$inst getName]]} {
    error "eco_patch: [$inst getName] connects to no placed cell"
  }
  lassign [dict get $places [$inst getName]] x y
  set x [expr {min(max($x - [[$inst getMaster] getWidth] / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y - [[$inst getMaster] getHeight] / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legalize the new cells around the start cells, which are locked
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize

# Net at the root of a pin's network, up through buffers and inverters to a
# port or to any other driver, such as a clock gate
set ::roots [dict create]
proc network_root {start} {
  if {[dict exists $::roots $start]} {
    return [dict get $::roots $start]
  }
  set net $start
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {[llength [$net getBTerms]] || $driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      dict set ::roots $start $net
      return $net
    }
    set net [[[$driver getInst] getFirstInput] getNet]
  }
  error "eco_patch: no root found above net [$start getName]"
}

# Join a new flop's pin to the leaf net that serves the same pin of the
# nearest start flop under the root that the edits gave
proc join_nearest_leaf {inst pin root} {
  set here [centre $inst]
  set best ""
  set best_distance 0
  foreach other [[ord::get_db_block] getInsts] {
    if {![is_flop $other] || ![dict exists $::cells_before [$other getName]]} {
      continue
    }
    set net [[$other findITerm $pin] getNet]
    if {$net eq "NULL" || [network_root $net] ne $root} {
      continue
    }
    set gap [distance $here [centre $other]]
    if {$best eq "" || $gap < $best_distance} {
      set best $other
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "eco_patch: no start flop has its $pin under [$root getName], for [$inst getName]"
  }
  set leaf [[$best findITerm $pin] getNet]
  [$inst findITerm $pin] connect $leaf
  puts [format "eco_patch: %s %s on %s under %s, beside %s (%.1f um)" [$inst getName] $pin [$leaf getName] \
    [$root getName] [$best getName] [expr {double($best_distance) / $::dbu}]]
}

set new_flops {}
foreach inst $new_cells {
  if {[is_flop $inst]} {
    lappend new_flops $inst
  }
}
foreach entry $::eco_roots {
  join_nearest_leaf {*}$entry
}

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Find the SI pin that a scan output reaches, through any buffers on the way
proc next_scan_pin {start} {
  set nets [list $start]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_buffer_* [$inst getName]]} {
        return $iterm
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  error "eco_patch: a chain breaks after net [$start getName]"
}

# Trace each spine chain from its scan_in buffer to its scan_out buffer
set chains [dict create]
foreach entry $::env(SCAN_CHAIN_CLOCKS) {
  lassign [split $entry :] chain port
  set head [$block findInst scan_in_buffer_$chain]
  set tail [$block findInst scan_out_buffer_$chain]
  if {$head eq "NULL" || $tail eq "NULL"} {
    error "eco_patch: no scan buffers for chain $chain"
  }
  set tail_pin [$tail findITerm A]
  set flops {}
  set pin [next_scan_pin [[$head findITerm Y] getNet]]
  while {$pin ne $tail_pin} {
    set flop [$pin getInst]
    lappend flops $flop
    set pin [next_scan_pin [[$flop findITerm QN] getNet]]
  }
  dict set chains $chain [list $port $flops]
  puts "eco_patch: chain $chain on $port has [llength $flops] flops"
}

# Gather the new flops into runs, where one flop's output reaches the next
# one's D through buffers and inverters alone, so that a synchronizer's
# stages stay next to each other on the chain
proc reaches_data {from to} {
  set nets [list [[$from findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[$iterm getInst] eq $to && [[$iterm getMTerm] getName] eq "D"} {
          return 1
        }
        if {[is_buffer [$iterm getInst]]} {
          lappend next [[[$iterm getInst] getFirstOutput] getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

set runs {}
set grouped {}
foreach inst $new_flops {
  if {$inst in $grouped} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  set run [list $inst]
  lappend grouped $inst
  set grown 1
  while {$grown} {
    set grown 0
    foreach other $new_flops {
      if {$other in $grouped || [clock_port [[$other findITerm CLK] getNet]] ne $port} {
        continue
      }
      if {[reaches_data [lindex $run end] $other]} {
        lappend run $other
        lappend grouped $other
        set grown 1
      } elseif {[reaches_data $other [lindex $run 0]]} {
        set run [linsert $run 0 $other]
        lappend grouped $other
        set grown 1
      }
    }
  }
  if {[string match $::env(SCAN_SYNC_FIRST) [[lindex $run end] getName]]} {
    error "eco_patch: [[lindex $run end] getName] is a first synchronizer stage without its next stage among the new flops"
  }
  lappend runs [list $port $run]
}

# Stitch each run between the two neighbouring flops of a chain of its
# clock where it adds the least wire. A run never goes behind a first
# synchronizer stage, which must feed its own next stage alone.
foreach entry $runs {
  lassign $entry port run
  set first [centre [lindex $run 0]]
  set last [centre [lindex $run end]]
  set best ""
  set best_cost 0
  dict for {chain members} $chains {
    lassign $members chain_port flops
    if {$chain_port ne $port} {
      continue
    }
    for {set index 1} {$index < [llength $flops]} {incr index} {
      set before_flop [lindex $flops [expr {$index - 1}]]
      set after_flop [lindex $flops $index]
      if {[string match $::env(SCAN_SYNC_FIRST) [$before_flop getName]]} {
        continue
      }
      set a [centre $before_flop]
      set b [centre $after_flop]
      set cost [expr {[distance $a $first] + [distance $last $b] - [distance $a $b]}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $chain $index]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "eco_patch: no chain on $port for [[lindex $run 0] getName]"
  }
  lassign $best chain index
  lassign [dict get $chains $chain] chain_port flops
  set before_flop [lindex $flops [expr {$index - 1}]]
  set after_flop [lindex $flops $index]
  set after_pin [$after_flop findITerm SI]
  set previous [$after_pin getNet]
  foreach inst $run {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $after_pin disconnect
  $after_pin connect $previous
  dict set chains $chain [list $chain_port [linsert $flops $index {*}$run]]
  puts [format "eco_patch: chain %s takes %s between %s and %s (%.1f um more wire)" $chain \
    [join [lmap inst $run {$inst getName}] ", "] [$before_flop getName] [$after_flop getName] \
    [expr {double($best_cost) / $dbu}]]
}

# Find the nets whose pins changed, or whose cells were added, removed or
# moved, since a note
proc touched_nets {cells nets} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [is_signal $net]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![is_signal $net] || [dict exists $touched $name]} {
      continue
    }
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  return $touched
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Take the wires off the edited nets, so that the extraction serves the
# others and the resizer estimates these from their placement. The new
# cells' pins can touch old wires until the router has been, so the
# extraction is told to keep going past such faults.
destroy_wires [dict values [touched_nets $cells_before $nets_before]]
estimate_parasitics -placement
set spef $::env(RESULTS_DIR)/${stem}_edited.spef
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# Repair slew and capacitance, hold to the ECO margin at both corners, and
# setup only where it misses. Every start cell is set dont_touch for it, so
# that the repair can only add cells.
set slew_margin [expr {[info exists ::env(LIMITS_SLEW_MARGIN)] ? $::env(LIMITS_SLEW_MARGIN) : 0}]
set cap_margin [expr {[info exists ::env(LIMITS_CAP_MARGIN)] ? $::env(LIMITS_CAP_MARGIN) : 0}]
set hold_args [expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : {}}]
proc repair {} {
  set block [ord::get_db_block]
  set_dont_touch [get_cells *]
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $::cells_before [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  unset_dont_touch [get_cells $added]
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::hold_args -verbose
  if {[worst_slack -max -corner slow] < 0 || [worst_slack -max -corner fast] < 0} {
    repair_timing -setup -skip_cell_moves -verbose
  }
  unset_dont_touch [get_cells *]
  foreach name [dict keys $::touch_before] {
    [$block findInst $name] setDoNotTouch 1
  }
  legalize
}

# Take the touched nets' wires off and route them again. A pin that has
# lost its access point stops the router (DRT-1231), also on nets that were
# not changed, so those nets' wires come off too and it routes once more.
set route_args [list -output_drc $reports/${stem}_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
proc route {nets} {
  destroy_wires $nets
  global_route -end_incremental
  if {![catch {detailed_route {*}$::route_args} message]} {
    return
  }
  puts "eco_patch: detailed_route stopped: $message"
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
    error "eco_patch: no net named in the router's message"
  }
  puts "eco_patch: routing [llength $stuck] more nets again"
  global_route -start_incremental
  destroy_wires $stuck
  global_route -end_incremental
  detailed_route {*}$::route_args
}

# Repair, route and extract. The first repair estimates the edited nets
# from their placement, which can read a clock leaf's new loads a few ps
# light, so a round on the extracted wires follows while hold misses the
# margin, up to three rounds.
set round_cells $cells_before
set round_nets $nets_before
set rerouted [dict create]
for {set round 1} {1} {incr round} {
  repair
  set touched [touched_nets $round_cells $round_nets]
  set rerouted [dict merge $rerouted $touched]
  puts "eco_patch: round $round routes [dict size $touched] nets again"
  route [dict values $touched]
  set figures [report_figures round$round]
  set short 0
  foreach key {hold_slow hold_fast} {
    if {[dict get $figures $key] < $::env(ECO_HOLD_MARGIN) - 1.0} {
      set short 1
    }
  }
  if {!$short || $round == 3} {
    break
  }
  global_route -start_incremental
  set round_cells [note_cells]
  set round_nets [note_nets]
}

# Count the start cells that moved, changed size or were removed
set moved {}
set resized {}
set lost {}
dict for {name state} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {$name ni $removed} {
      lappend lost $name
    }
    continue
  }
  set now [cell_state $inst]
  if {[lindex $now 0] ne [lindex $state 0]} {
    lappend resized $name
  }
  if {[lrange $now 1 2] ne [lrange $state 1 2]} {
    lappend moved $name
  }
}

# Count the new cells by kind
set copied 0
set flops 0
set repairs 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    continue
  }
  if {[is_flop $inst]} {
    incr flops
  } elseif {$inst in $new_cells} {
    incr copied
  } else {
    incr repairs
  }
}
puts [format "eco_patch: %d cells added (%d copied logic, %d new flops, %d repair and hold buffers), %d removed" \
  [expr {$copied + $flops + $repairs}] $copied $flops $repairs [llength $removed]]
puts [format "eco_patch: %d start cells moved, %d resized, %d removed without being swept; %d nets routed again in %d rounds" \
  [llength $moved] [llength $resized] [llength $lost] [dict size $rerouted] $round]

# Count the router's violations and antenna faults
set in [open $reports/${stem}_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $in]]
close $in
set antennas [check_antennas -report_file $reports/${stem}_antennas.log]

# Fill the rows again and join the new cells' supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Figures after the ECO
set after [report_figures after]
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
foreach {label names} [list moved $moved resized $resized "removed unswept" $lost] {
  if {[llength $names]} {
    lappend failures "$label start cells [llength $names]"
  }
}
if {$violations > 0} {
  lappend failures "routing $violations"
}
if {$antennas > 0} {
  lappend failures "antenna $antennas"
}

# List the new flops and removed start cells as a configuration list takes them
proc quoted {names} {
  return "\[[join [lmap name $names {format {"%s"} [plain_name $name]}] {, }]\]"
}
set names [open $reports/${stem}_names.txt w]
puts $names "new_flops = [quoted [lmap inst $new_flops {$inst getName}]]"
puts $names "removed = [quoted $removed]"
close $names
puts "eco_patch: new flops [quoted [lmap inst $new_flops {$inst getName}]]"
puts "eco_patch: removed start cells [quoted $removed]"
puts [format "eco_patch: cells %d to %d, hold cells %d to %d, %d nets routed again, %d routing violations, %d antenna faults" \
  [dict get $before cells] [dict get $after cells] [dict get $before hold_cells] [dict get $after hold_cells] \
  [dict size $rerouted] $violations $antennas]

# Keep a failed database under a name of its own, for a look at the cause
if {$failures ne {}} {
  write_db [file rootname $::env(ECO_OUT)]-failed.odb
  puts "eco_patch: FAIL [join $failures {, }]"
  exit 1
}
write_db $::env(ECO_OUT)

# Write the netlist without and with supplies, and a functional copy without
# the scan outputs, which the RTL ties low, for the equivalence check
set netlist [file rootname $::env(ECO_OUT)]
set physical [find_physical_only_masters]
write_verilog -remove_cells $physical $netlist.v
write_verilog -include_pwr_gnd -remove_cells $physical ${netlist}_supplies.v
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical ${netlist}_functional.v
puts "eco_patch: PASS"
