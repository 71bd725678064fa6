# Cluster clock trees

set block [ord::get_db_block]

proc master_name {iterm} {
  [[$iterm getInst] getMaster] getName
}

# Sort the loads of a clock net into registers, clock gates and engine pins
proc clock_loads {net} {
  set loads [dict create registers {} gates {} engines {}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [master_name $iterm]
    if {[string match SDF* $master]} {
      dict lappend loads registers $iterm
    } elseif {[string match ICG* $master]} {
      dict lappend loads gates [$iterm getInst]
    } elseif {$master eq $::env(MACRO_MASTER)} {
      dict lappend loads engines $iterm
    } else {
      error "cluster_clock_tree: [[$iterm getInst] getName] ($master) is on clock net [$net getName] and is no register, gate or engine"
    }
  }
  return $loads
}

proc gated_net {gate} {
  [$gate findITerm GCLK] getNet
}

# Check each clock's network: one root gate on its port, leaf gates behind
# it, and on clk the four engine pins beside the ungated registers
set engine_pins {}
foreach {clock engines_expected} {clk 4 pclk 0} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "cluster_clock_tree: no net on port $clock"
  }
  set ungated [clock_loads [$port getNet]]
  set roots [dict get $ungated gates]
  if {[llength $roots] != 1} {
    error "cluster_clock_tree: $clock has [llength $roots] root gates, not one"
  }
  if {[llength [dict get $ungated engines]] != $engines_expected} {
    error "cluster_clock_tree: $clock reaches [llength [dict get $ungated engines]] engine pins, not $engines_expected"
  }
  lappend engine_pins {*}[dict get $ungated engines]
  set root [lindex $roots 0]
  set gated [clock_loads [gated_net $root]]
  set leaf_registers 0
  foreach leaf [dict get $gated gates] {
    set loads [clock_loads [gated_net $leaf]]
    if {[llength [dict get $loads gates]] || [llength [dict get $loads engines]]} {
      error "cluster_clock_tree: leaf gate [$leaf getName] drives more than registers"
    }
    incr leaf_registers [llength [dict get $loads registers]]
  }
  puts [format "cluster_clock_tree: %s drives %d registers and %d engine pins ungated, and root gate %s, which drives %d registers and %d leaf gates with %d registers" \
    $clock [llength [dict get $ungated registers]] [llength [dict get $ungated engines]] \
    [$root getName] [llength [dict get $gated registers]] [llength [dict get $gated gates]] $leaf_registers]
}

# Read the engine's insertion delay from its slow and fast views, as a table
# over the slew at its clk pin or as one value
proc clock_tree_table {file kind} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}
  if {![regexp [string map [list KIND $kind] $pattern] $text -> template values]} {
    error "cluster_clock_tree: no ${kind}_clock_tree_path in $file"
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [list {0} $values]
  }
  set pattern {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}
  if {![regexp [string map [list TEMPLATE $template] $pattern] $text -> index]} {
    error "cluster_clock_tree: no index for $template in $file"
  }
  return [list [split $index ,] $values]
}

proc interpolate {table slew} {
  lassign $table index values
  if {[llength $index] == 1 || $slew <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}

foreach corner {slow fast} {
  set view $::env(ENGINE_VIEWS)/$::env(MACRO_MASTER)_$corner.lib
  foreach kind {min max} {
    set ::insertion($corner,$kind) [clock_tree_table $view $kind]
  }
  puts [format "cluster_clock_tree: engine insertion delay %.1f to %.1f ps at the %s corner at a sharp edge, from %s" \
    [interpolate $::insertion($corner,min) 0] [interpolate $::insertion($corner,max) 0] $corner $view]
}

# Look up an engine's insertion delay at the slew that its pin sees
proc insertion {pin corner kind} {
  set bound [expr {$corner eq "slow" ? "max" : "min"}]
  interpolate $::insertion($corner,$kind) [get_property [get_pins $pin] slew_${bound}_rise]
}

# Build both trees from the ports with RVT buffers
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -max_slew $::env(CLOCK_MAX_SLEW) -max_skew $::env(CLOCK_MAX_SKEW)
estimate_parasitics -placement

# Where the level names a trunk cell, give the clk tree's first levels below
# its root that cell. The builder can size the trunk down the spine with its
# smallest buffers, which holds every sink of the tree late by the same time.
if {[info exists ::env(CLOCK_TRUNK_BUFFER)] && $::env(CLOCK_TRUNK_BUFFER) ne ""} {
  set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
  set level_nets {}
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend level_nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  for {set level 1} {$level <= $::env(CLOCK_TRUNK_LEVELS)} {incr level} {
    set next {}
    foreach net $level_nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        puts "cluster_clock_tree: trunk level $level [$inst getName] [[$inst getMaster] getName] to $::env(CLOCK_TRUNK_BUFFER)"
        $inst swapMaster $trunk_master
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set level_nets $next
  }
  # And the buffers from there down to the leaf that drives the root gate,
  # where the level asks. The leaf keeps its cell, so that the spine stays
  # a little later than the engines, which the balance below can only delay.
  if {[info exists ::env(CLOCK_TRUNK_TO_GATE)] && $::env(CLOCK_TRUNK_TO_GATE)} {
    set port_net [[$block findBTerm clk] getNet]
    set net [[[$block findInst $::env(CLOCK_ROOT_GATE)] findITerm CLK] getNet]
    set leaf 1
    while {$net ne "NULL" && $net ne $port_net} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set input_net [[$inst findITerm A] getNet]
      if {![string match BUF* [[$inst getMaster] getName]] || $input_net eq $port_net} {
        break
      }
      if {$leaf} {
        set leaf 0
      } elseif {[[$inst getMaster] getName] ne $::env(CLOCK_TRUNK_BUFFER)} {
        puts "cluster_clock_tree: trunk to the root gate [$inst getName] [[$inst getMaster] getName] to $::env(CLOCK_TRUNK_BUFFER)"
        $inst swapMaster $trunk_master
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  estimate_parasitics -placement
}

# Buffer a port net that the builder left bare, because sign-off asks for a
# built tree on every clock
foreach clock {clk pclk} {
  set net [[$block findBTerm $clock] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [master_name $iterm]]} {
      incr direct
    }
  }
  if {$direct} {
    insert_buffer -net $clock -buffer_cell $::env(CLOCK_ROOT_BUFFER) \
      -buffer_name ${clock}_port_buffer -net_name ${clock}_port
    puts "cluster_clock_tree: $clock drove $direct sinks without a tree, so a buffer was put at its port"
  }
}
estimate_parasitics -placement

# Collect a clock's arrivals at the spine's registers, late (max) for the
# slow corner and early (min) for the fast one
proc register_arrivals {clock bound} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match SDF* [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] && [get_property [lindex $clocks 0] name] eq $clock} {
      lappend arrivals [get_property $pin arrival_${bound}_rise]
    }
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Price the balance. An engine's offset is the mean arrival at the spine's
# registers less its pin's arrival and the middle of its insertion delay,
# and the cost sums each engine's larger offset of the two corners, because
# a move on one engine's branch can shift another's.
proc balance_cost {} {
  estimate_parasitics -placement
  set sum 0.0
  set worst 0.0
  foreach pin $::engine_clock_pins {
    set largest 0.0
    foreach {corner bound} {slow max fast min} {
      set arrival [get_property [get_pins $pin] arrival_${bound}_rise]
      set middle [expr {([insertion $pin $corner min] + [insertion $pin $corner max]) / 2.0}]
      set offset [expr {$::spine_mean($corner) - $arrival - $middle}]
      dict set ::offsets $pin $corner $offset
      set largest [expr {max($largest, abs($offset))}]
    }
    set sum [expr {$sum + $largest}]
    set worst [expr {max($worst, $largest)}]
  }
  list $sum $worst
}

# Shift an engine pin along the tree, by a delay buffer in front of it or a
# step up to the net before its driver, where that one is close by. Each
# move returns the commands that take it back.
proc add_delay {iterm cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set name [[$iterm getInst] getName]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x [expr {$x < ([$core xMin] + [$core xMax]) / 2.0 / $dbu ? $x + 2.0 : $x - 2.0}]
  incr ::delay_count
  set buffer [insert_buffer -load_pins [get_pins $name/[[$iterm getMTerm] getName]] -buffer_cell $cell \
    -location [list $x $y] -buffer_name ${name}_clock_delay_$::delay_count \
    -net_name ${name}_clock_delay_$::delay_count]
  return [list remove_buffers [get_cells [get_full_name $buffer]]]
}

proc step_up {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [master_name $driver]]} {
    return ""
  }
  set upstream [[[$driver getInst] getFirstInput] getNet]
  set source [$upstream getFirstOutput]
  if {$source eq "NULL"} {
    set box [[lindex [$upstream getBTerms] 0] getBBox]
  } else {
    set box [[$source getInst] getBBox]
  }
  set pin [$iterm getBBox]
  set distance [expr {(abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])) \
    / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {$distance > $::env(CLOCK_STEP_REACH)} {
    return ""
  }
  set here [$iterm getNet]
  $iterm disconnect
  $iterm connect $upstream
  return [list apply {{iterm net} {$iterm disconnect; $iterm connect $net}} $iterm $here]
}

proc try_move {iterm move} {
  set undo {}
  foreach action $move {
    if {$action eq "up"} {
      set back [step_up $iterm]
      if {$back eq ""} {
        foreach command [lreverse $undo] {
          {*}$command
        }
        return ""
      }
      lappend undo $back
    } else {
      lappend undo [add_delay $iterm $action]
    }
  }
  return $undo
}

# Compare arrivals without derates. The view's insertion delay runs from the
# early derated path to the late one, so its middle is the nominal delay.
# The constraints are read again after the tree, derates and all.
unset_timing_derate

# Balance the engines against the spine's registers: try every move on
# every engine pin, keep the one that lowers the cost most, and repeat while
# that gains. The builder aligns an engine by the late end of its insertion
# delay at the slow corner alone, and ignores set_clock_latency on pins.
foreach {corner bound} {slow max fast min} {
  set ::spine_mean($corner) [mean [register_arrivals clk $bound]]
}
set ::engine_clock_pins {}
foreach iterm $engine_pins {
  lappend ::engine_clock_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set ::delay_count 0
set moves {}
foreach cell $::env(CLOCK_DELAY_BUFFERS) {
  lappend moves [list $cell] [list up $cell] [list up $cell $cell]
}
lappend moves up
lassign [balance_cost] cost worst
puts [format "cluster_clock_tree: engines off the spine by %.1f ps at most after the tree" $worst]
for {set round 0} {$round < 12 && $worst > $::env(CLOCK_ENGINE_TOLERANCE)} {incr round} {
  set best ""
  set best_cost [expr {$cost - 1.0}]
  foreach iterm $engine_pins {
    foreach move $moves {
      set undo [try_move $iterm $move]
      if {$undo eq ""} {
        continue
      }
      set trial [lindex [balance_cost] 0]
      foreach command [lreverse $undo] {
        {*}$command
      }
      if {$trial < $best_cost} {
        set best [list $iterm $move]
        set best_cost $trial
      }
    }
  }
  if {$best eq ""} {
    break
  }
  try_move {*}$best
  lassign [balance_cost] cost worst
  puts [format "cluster_clock_tree: engines off the spine by %.1f ps at most after {%s} on %s" \
    $worst [lindex $best 1] [[[lindex $best 0] getInst] getName]]
}
balance_cost

# Report each corner without derates: the spread at the spine's registers,
# and the engines' registers as their pins and views place them, from the
# early to the late derated path
set report [open $::env(REPORTS_DIR)/cluster_clock_tree.txt w]
foreach {corner bound} {slow max fast min} {
  foreach clock {clk pclk} {
    set arrivals [register_arrivals $clock $bound]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set line [format "%s %s: %d registers from %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
      $corner $clock [llength $arrivals] $low $high [mean $arrivals] [expr {$high - $low}]]
    puts "cluster_clock_tree: $line"
    puts $report $line
  }
  set low [tcl::mathfunc::min {*}[register_arrivals clk $bound]]
  set high [tcl::mathfunc::max {*}[register_arrivals clk $bound]]
  foreach pin $::engine_clock_pins {
    set arrival [get_property [get_pins $pin] arrival_${bound}_rise]
    set first [expr {$arrival + [insertion $pin $corner min]}]
    set last [expr {$arrival + [insertion $pin $corner max]}]
    set low [expr {min($low, $first)}]
    set high [expr {max($high, $last)}]
    set line [format "%s %s: pin at %.1f ps, registers from %.1f to %.1f ps, offset %.1f ps" \
      $corner $pin $arrival $first $last [dict get $::offsets $pin $corner]]
    puts "cluster_clock_tree: $line"
    puts $report $line
  }
  set line [format "%s clk over both levels: %.1f to %.1f ps, skew %.1f ps" $corner $low $high [expr {$high - $low}]]
  puts "cluster_clock_tree: $line"
  puts $report $line
}
close $report
