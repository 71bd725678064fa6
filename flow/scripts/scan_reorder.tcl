# Scan chains in clock tree order

set block [ord::get_db_block]

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Walk items of location and payload from a point, nearest first
proc nearest_walk {items start} {
  set walk {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance [distance $here [lindex $items 0 0]]
    for {set index 1} {$index < [llength $items]} {incr index} {
      set next [distance $here [lindex $items $index 0]]
      if {$next < $best_distance} {
        set best $index
        set best_distance $next
      }
    }
    set here [lindex $items $best 0]
    lappend walk [lindex $items $best 1]
    set items [lreplace $items $best $best]
  }
  return $walk
}

# Number the clock nets depth first from the clock port, children by
# nearest neighbour, so that each leaf net gets its place in the walk
set ::leaf_rank [dict create]
set ::clock_cursor {0 0}
proc visit_clock_net {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {[string match SDF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      if {![dict exists $::leaf_rank [$net getName]]} {
        dict set ::leaf_rank [$net getName] [dict size $::leaf_rank]
      }
      continue
    }
    lappend children [list [pin_location $iterm] [$output getNet]]
  }
  foreach child [nearest_walk $children $::clock_cursor] {
    set driver [$child getFirstOutput]
    set ::clock_cursor [pin_location $driver]
    visit_clock_net $child
  }
}
foreach port $::env(SCAN_CLOCK_PORT) {
  set clock_port [$block findBTerm $port]
  visit_clock_net [$clock_port getNet]
}

# Find the SI pin that a scan output reaches, through any buffers that
# placement put on the way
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
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
        lappend ::scan_buffers $inst
      }
    }
  }
  error "scan_reorder: a chain breaks after net [$start getName]"
}

# Take the chains by number, or the first SCAN_CHAINS of them
if {[info exists ::env(SCAN_CHAIN_LIST)]} {
  set chain_list $::env(SCAN_CHAIN_LIST)
} else {
  set chain_list {}
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    lappend chain_list $chain
  }
}

# Trace each chain from its scan_in buffer to its scan_out buffer
set ::scan_buffers {}
set report [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
foreach chain $chain_list {
  set head [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  set tail_pin [[$block findInst scan_out_buffer_$chain] findITerm A]
  set flops {}
  set pin [next_scan_pin $head]
  while {$pin ne $tail_pin} {
    set flop [$pin getInst]
    lappend flops $flop
    set pin [next_scan_pin [[$flop findITerm QN] getNet]]
  }

  # Walk the chain again leaf by leaf in the order of the tree, each leaf's
  # flops by nearest neighbour. Most shift paths then join two flops of one
  # leaf or of sibling leaves, whose clocks differ by a few ps, so they meet
  # hold without delay cells. Each chain keeps its flops and its ports.
  set groups [dict create]
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    dict lappend groups [dict get $::leaf_rank [$leaf getName]] $flop
  }
  set start [pin_location [[$block findInst scan_in_buffer_$chain] findITerm Y]]
  set finish [pin_location $tail_pin]
  set here $start
  set walks {}
  foreach rank [lsort -integer [dict keys $groups]] {
    set items [lmap flop [dict get $groups $rank] {list [pin_location [$flop findITerm SI]] $flop}]
    set walk [nearest_walk $items $here]
    set here [pin_location [[lindex $walk end] findITerm QN]]
    lappend walks $walk
  }

  # Start the walk at the leaf that puts both ends nearest the scan ports,
  # which share the south end of the east edge
  set best 0
  set best_cost {}
  for {set index 0} {$index < [llength $walks]} {incr index} {
    set first [lindex $walks $index 0]
    set last [lindex $walks [expr {($index - 1) % [llength $walks]}] end]
    set cost [expr {[distance $start [pin_location [$first findITerm SI]]] + \
      [distance $finish [pin_location [$last findITerm QN]]]}]
    if {$best_cost eq {} || $cost < $best_cost} {
      set best $index
      set best_cost $cost
    }
  }
  set order [concat {*}[lrange $walks $best end] {*}[lrange $walks 0 [expr {$best - 1}]]]

  # End no chain on the first stage of a synchronizer
  for {set end [expr {[llength $order] - 1}]} {$end >= 0} {incr end -1} {
    if {![string match $::env(SCAN_SYNC_FIRST) [[lindex $order $end] getName]]} {
      break
    }
  }
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

  # Stitch again in the new order
  set previous $head
  foreach flop $order {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail_pin disconnect
  $tail_pin connect $previous

  set links 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[[[lindex $order $index] findITerm CLK] getNet] ne [[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet]} {
      incr links
    }
  }
  puts "scan_reorder: chain $chain has [llength $order] flops on [dict size $groups] leaves, $links links between leaves"
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
}
close $report

# Remove the buffers that now drive nothing
set removed 0
foreach inst [lreverse [lsort -unique $::scan_buffers]] {
  set output [[$inst getFirstOutput] getNet]
  if {[llength [$output getITerms]] + [llength [$output getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "scan_reorder: $removed buffers left without loads removed"
