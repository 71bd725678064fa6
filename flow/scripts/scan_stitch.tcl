# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set leaf_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set trunk_buffer [$db findMaster BUFx8_ASAP7_75t_R]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Place a port's buffer just inside the core, level with the pin
proc port_location {block name} {
  set box [[$block findBTerm $name] getBBox]
  set core [$block getCoreArea]
  set inset [expr {2 * [$block getDbUnitsPerMicron]}]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  list $x $y
}

proc add_buffer {block master name input output location} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# Gather the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "scan_stitch: $count scan flops for $chains chains"
}

# Cut the flops into bands of equal count from north to south, one chain
# each, and walk each band in an even number of stripes, from the east edge
# west and back, so that every chain starts and ends near the scan pins
set flops [lsort -integer -decreasing -index 2 $flops]
set stripe_height [expr {12 * $dbu}]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set band [lrange $flops $first $last]
  set top [lindex $band 0 2]
  set bottom [lindex $band end 2]
  set stripes [expr {max(2, 2 * round(($top - $bottom) / double($stripe_height) / 2.0))}]
  set step [expr {max(1.0, ($top - $bottom + 1) / double($stripes))}]
  set walk {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set members {}
    foreach entry $band {
      set index [expr {min($stripes - 1, int(($top - [lindex $entry 2]) / $step))}]
      if {$index == $stripe} {
        lappend members $entry
      }
    }
    set direction [expr {$stripe % 2 == 0 ? "-decreasing" : "-increasing"}]
    lappend walk {*}[lsort -integer $direction -index 1 $members]
  }

  # End no chain on the first stage of a synchronizer
  set names [lmap entry $walk {[lindex $entry 0] getName}]
  for {set end [expr {[llength $walk] - 1}]} {$end >= 0} {incr end -1} {
    if {![string match $::env(SCAN_SYNC_FIRST) [lindex $names $end]]} {
      break
    }
  }
  if {$end < 0} {
    error "scan_stitch: chain $chain holds only synchronizer stages"
  }
  set walk [concat [lreplace $walk $end $end] [list [lindex $walk $end]]]
  lappend order $walk
}

# Stitch each chain: scan_in through a buffer at the pin, QN to the next SI,
# the last QN through a buffer to scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set walk [lindex $order $chain]
  set input [port_net $block scan_in\[$chain\]]
  set first_net [odb::dbNet_create $block scan_chain_${chain}_head]
  add_buffer $block $buffer scan_in_buffer_$chain $input $first_net \
    [port_location $block scan_in\[$chain\]]
  set previous $first_net
  foreach entry $walk {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_out]
      $output connect $previous
    }
  }

  # Free scan_out from its tie cell and any buffer before it
  set bterm [$block findBTerm scan_out\[$chain\]]
  set old [$bterm getNet]
  $bterm disconnect
  while {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
    set driver [$old getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $old
      break
    }
    set cell [$driver getInst]
    set upstream NULL
    if {[$cell getFirstInput] ne "NULL"} {
      set upstream [[$cell getFirstInput] getNet]
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $old
    set old $upstream
  }
  set tail [odb::dbNet_create $block scan_chain_${chain}_tail]
  $bterm connect $tail
  add_buffer $block $buffer scan_out_buffer_$chain $previous $tail \
    [port_location $block scan_out\[$chain\]]

  puts [format "scan_stitch: chain %d has %d flops, %s to %s" $chain [llength $walk] \
    [[lindex $walk 0 0] getName] [[lindex $walk end 0] getName]]
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $walk]"
  foreach entry $walk {
    puts $report "  [[lindex $entry 0] getName]"
  }
}
close $report

# Give scan_en a tree: a buffer at the pin drives trunk buffers, each of
# which drives leaf buffers, each beside about twenty SE pins that lie next
# to each other on the chains
set leaf_size 20
set trunk_size 10
set enable [port_net $block scan_en]
set pins {}
foreach walk $order {
  foreach entry $walk {
    set pin [[lindex $entry 0] findITerm SE]
    $pin disconnect
    lappend pins [list $pin [lindex $entry 1] [lindex $entry 2]]
  }
}
foreach iterm [$enable getITerms] {
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
    }
  }
}
proc mean_location {entries} {
  set x 0
  set y 0
  foreach entry $entries {
    incr x [lindex $entry 1]
    incr y [lindex $entry 2]
  }
  list [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]
}
set root_net [odb::dbNet_create $block scan_en_root]
add_buffer $block $trunk_buffer scan_en_buffer_root $enable $root_net [port_location $block scan_en]
set leaves {}
for {set start 0} {$start < [llength $pins]} {incr start $leaf_size} {
  set group [lrange $pins $start [expr {$start + $leaf_size - 1}]]
  set index [llength $leaves]
  set net [odb::dbNet_create $block scan_en_leaf_$index]
  foreach entry $group {
    [lindex $entry 0] connect $net
  }
  lappend leaves [list $net {*}[mean_location $group]]
}
set trunks 0
for {set start 0} {$start < [llength $leaves]} {incr start $trunk_size} {
  set group [lrange $leaves $start [expr {$start + $trunk_size - 1}]]
  set net [odb::dbNet_create $block scan_en_trunk_$trunks]
  foreach entry $group {
    set index [string range [[lindex $entry 0] getName] [string length scan_en_leaf_] end]
    add_buffer $block $leaf_buffer scan_en_buffer_leaf_$index $net [lindex $entry 0] [lrange $entry 1 2]
  }
  add_buffer $block $trunk_buffer scan_en_buffer_trunk_$trunks $root_net $net [mean_location $group]
  incr trunks
}
puts "scan_stitch: scan_en drives [llength $pins] pins through $trunks trunk and [llength $leaves] leaf buffers"

# Give test_mode a tree for the clock gates. The port is held constant in
# both modes, so the timing repair leaves its net alone, and one rebuffer
# that drove the SE pins of 24 gates across the engine reached 323 ps
# against the 320 ps slew limit at SS after extraction.
set test_net [port_net $block test_mode]
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set pin [$inst findITerm SE]
  if {[$pin getNet] eq "NULL"} { continue }
  $pin disconnect
  lappend gates [list $pin {*}[centre $inst]]
}

# Remove buffers on test_mode that drive nothing now
foreach iterm [$test_net getITerms] {
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
    }
  }
}

# Group the gates north to south, twelve to a leaf buffer
set gates [lsort -integer -index 2 $gates]
set test_root [odb::dbNet_create $block test_mode_root]
add_buffer $block $trunk_buffer test_mode_buffer_root $test_net $test_root [port_location $block test_mode]
set test_leaves 0
for {set start 0} {$start < [llength $gates]} {incr start 12} {
  set group [lrange $gates $start [expr {$start + 11}]]
  set net [odb::dbNet_create $block test_mode_leaf_$test_leaves]
  foreach entry $group {
    [lindex $entry 0] connect $net
  }
  add_buffer $block $leaf_buffer test_mode_buffer_leaf_$test_leaves $test_root $net [mean_location $group]
  incr test_leaves
}
puts "scan_stitch: test_mode drives [llength $gates] clock gates through $test_leaves leaf buffers"
