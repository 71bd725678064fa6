# Bank macros of the 32-bit memory derivative on the register tree, scan
# order, then timing repair

set block [ord::get_db_block]

proc clock_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival $iterm]}]
  }
  expr {$sum / [llength $iterms]}
}

# Give each macro a leaf buffer of its own, fed from the net that feeds the
# leaf of its bank's address and enable registers. The buffer's cell and
# place are chosen so that the macro's clock lands where the registers' does,
# since the tree builder never saw the pin and its wire. One buffer for both
# halves of a pair clocked them 45 to 60 ps after the registers, because each
# clock pin loads it with 25 fF, and hold repair paid for the difference.
foreach name $::engine_banks {
  set bank [$block findInst $name]
  set pin [$bank findITerm $::env(MACRO_CLOCK_PIN)]
  lassign [$pin getAvgXY] found x y
  set prefix [string range $name 0 [string last . $name]]

  # Find the bank's registers and the one nearest the pin
  set clocks {}
  set best {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0 || [$inst getMaster] eq [$bank getMaster]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    lappend clocks $clock
    lassign [$clock getAvgXY] found cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance [$clock getNet]]
    }
  }
  if {$best eq {}} {
    error "engine_w32_post_cts: no register clocks bank $name"
  }
  set leaf [lindex $best 1]
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set feed [[$leaf_buffer getFirstInput] getNet]
  lassign [$leaf_buffer getLocation] leaf_x leaf_y

  # Time the registers' clock
  set before [mean_arrival $clocks]

  # Try each tree cell, beside the register leaf and halfway to the pin, and
  # keep the one whose arrival at the macro is nearest the registers'. The
  # new load on the feed delays the registers too, so that delay counts
  # against a choice as well.
  set buffer_name clkbuf_bank_[string map {. _} $name]
  set net [odb::dbNet_create $block ${buffer_name}_net]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $buffer_name]
  [$buffer getFirstInput] connect $feed
  [$buffer getFirstOutput] connect $net
  $pin connect $net
  $buffer setPlacementStatus PLACED
  set places [list [list $leaf_x $leaf_y] \
    [list [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]]]
  set choice {}
  foreach master $::env(CTS_BUF_LIST) {
    foreach place $places {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      $buffer setLocation {*}$place
      estimate_parasitics -placement
      set target [mean_arrival $clocks]
      set miss [expr {abs([clock_arrival $pin] - $target) + $target - $before}]
      if {$choice eq {} || $miss < [lindex $choice 0]} {
        set choice [list $miss $master $place [clock_arrival $pin] $target]
      }
    }
  }
  lassign $choice miss master place arrival target
  $buffer swapMaster [[ord::get_db] findMaster $master]
  $buffer setLocation {*}$place
  puts [format "engine_w32_post_cts: %s clocked by %s (%s) from %s at %.1f ps, its registers at %.1f ps, %.1f before" \
    $name $buffer_name $master [$feed getName] $arrival $target $before]
}
detailed_placement
global_connect

# Walk the scan chains in the order of the tree
source $::env(FLOW_SCRIPTS)/scan_reorder.tcl

# Repair setup and hold
source $::env(FLOW_SCRIPTS)/post_cts.tcl
