# Spine scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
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
    error "cluster_scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Place a port's buffer inside the spine rows, level with the pin
proc port_location {block name} {
  set box [[$block findBTerm $name] getBBox]
  set row [lindex [$block getRows] 0]
  set row_box [$row getBBox]
  set core [$block getCoreArea]
  set inset [expr {2 * [$block getDbUnitsPerMicron]}]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$row_box xMin] + $inset), [$row_box xMax] - $inset)}]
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

# Follow a clock pin's net back through buffers and clock gates to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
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
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Sort the scan flops by the clock port behind them
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    error "cluster_scan_stitch: no clock port found behind [$inst getName]"
  }
  dict lappend flops $port [list $inst {*}[centre $inst]]
}
dict for {port members} $flops {
  puts "cluster_scan_stitch: [llength $members] scan flops on $port"
}

# Give each clock its chains, listed as index:port
set chains [dict create]
foreach entry $::env(SCAN_CHAIN_CLOCKS) {
  lassign [split $entry :] index port
  dict lappend chains $port $index
}
foreach port [dict keys $flops] {
  if {![dict exists $chains $port]} {
    error "cluster_scan_stitch: no chain for the flops on $port"
  }
}

# Cut each clock's flops into lanes of equal count from west to east, one
# chain each. A chain runs north up the west half of its lane and back south
# down the east half, so that it starts and ends near the scan pins at the
# spine's south end.
set order {}
dict for {port indexes} $chains {
  if {![dict exists $flops $port]} {
    error "cluster_scan_stitch: no scan flops on $port"
  }
  set members [lsort -integer -index 1 [dict get $flops $port]]
  set count [llength $members]
  set lanes [llength $indexes]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set first [expr {$lane * $count / $lanes}]
    set last [expr {($lane + 1) * $count / $lanes - 1}]
    set group [lrange $members $first $last]
    set middle [expr {[llength $group] / 2}]
    set walk [concat \
      [lsort -integer -increasing -index 2 [lrange $group 0 [expr {$middle - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $group $middle end]]]

    # End no chain on the first stage of a synchronizer
    set names [lmap entry $walk {[lindex $entry 0] getName}]
    for {set end [expr {[llength $walk] - 1}]} {$end >= 0} {incr end -1} {
      if {![string match $::env(SCAN_SYNC_FIRST) [lindex $names $end]]} {
        break
      }
    }
    if {$end < 0} {
      error "cluster_scan_stitch: chain [lindex $indexes $lane] holds only synchronizer stages"
    }
    set walk [concat [lreplace $walk $end $end] [list [lindex $walk $end]]]
    lappend order [lindex $indexes $lane] $walk
  }
}

# Stitch each chain: scan_in through a buffer at the pin, QN to the next SI,
# the last QN through a buffer to scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach {chain walk} $order {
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
    if {![string match TIE* [[$cell getMaster] getName]] && [$cell getFirstInput] ne "NULL"} {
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

  puts [format "cluster_scan_stitch: chain %d has %d flops, %s to %s" $chain [llength $walk] \
    [[lindex $walk 0 0] getName] [[lindex $walk end 0] getName]]
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $walk]"
  foreach entry $walk {
    puts $report "  [[lindex $entry 0] getName]"
  }
}
close $report

# Give scan_en a tree for the spine's flops: a buffer at the pin drives trunk
# buffers, each of which drives leaf buffers, each beside about twenty SE
# pins that lie next to each other on the chains. The engines' scan_en pins
# stay on the port's own net.
set leaf_size 20
set trunk_size 10
set enable [port_net $block scan_en]
set pins {}
foreach {chain walk} $order {
  foreach entry $walk {
    set pin [[lindex $entry 0] findITerm SE]
    $pin disconnect
    lappend pins [list $pin [lindex $entry 1] [lindex $entry 2]]
  }
}

# Remove buffers on scan_en that drive nothing now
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
  set index $start
  foreach entry $group {
    add_buffer $block $leaf_buffer scan_en_buffer_leaf_$index $net [lindex $entry 0] [lrange $entry 1 2]
    incr index
  }
  add_buffer $block $trunk_buffer scan_en_buffer_trunk_$trunks $root_net $net [mean_location $group]
  incr trunks
}
puts "cluster_scan_stitch: scan_en drives [llength $pins] pins through $trunks trunk and [llength $leaves] leaf buffers"

# Give test_mode a tree for the spine's clock gates too. The port is held
# constant in both modes, so the timing repair leaves its net alone, and one
# buffer on about a hundred SE pins broke the slew limit at SS.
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
puts "cluster_scan_stitch: test_mode drives [llength $gates] clock gates through $test_leaves leaf buffers"
