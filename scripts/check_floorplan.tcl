# Floorplan and scan target check

# Inputs from the environment
foreach name {CHECK_LEVEL CHECK_DEF CHECK_LEFS CHECK_CONFIG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CHECK FAIL: $name is not set"
    exit 1
  }
}
set level $::env(CHECK_LEVEL)
set failures 0

# Banks of one 256x64 macro (single), or of two 256x32 macros (pairs) as in
# the 32-bit memory derivative
set bank_layout single
if {[info exists ::env(CHECK_BANKS)] && $::env(CHECK_BANKS) ne ""} {
  set bank_layout $::env(CHECK_BANKS)
}
if {$bank_layout ni {single pairs}} {
  puts "CHECK FAIL: CHECK_BANKS is '$bank_layout', give single or pairs"
  exit 1
}

proc fail {message} {
  global failures
  puts "  FAIL $message"
  incr failures
}

proc pass {message} {
  puts "  ok   $message"
}

# Read the layout
foreach lef $::env(CHECK_LEFS) {
  if {![file exists $lef]} {
    puts "CHECK FAIL: missing LEF $lef"
    exit 1
  }
  read_lef $lef
}
if {![file exists $::env(CHECK_DEF)]} {
  puts "CHECK FAIL: missing DEF $::env(CHECK_DEF)"
  exit 1
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core_w [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_h [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
puts "check_floorplan: $level, die [format %.1f [expr {$die_x1 - $die_x0}]] x [format %.1f [expr {$die_y1 - $die_y0}]] um, core [format %.1f $core_w] x [format %.1f $core_h] um"

# Read flow settings, from the level's file and then from the file that it
# includes, as the 1.0 GHz grade's settings take the 850 MHz level's
proc setting {name {config ""}} {
  if {$config eq ""} {
    set config $::env(CHECK_CONFIG)
  }
  set handle [open $config]
  set text [read $handle]
  close $handle
  set included {}
  foreach line [split $text "\n"] {
    if {[regexp "^\\s*export\\s+$name\\s*\[?:\]?=\\s*(\\S+)" $line -> value]} {
      return $value
    }
    if {[regexp {^\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)} $line -> path]} {
      lappend included [file join [file dirname $config] $path]
    }
  }
  foreach path $included {
    set value [setting $name $path]
    if {$value ne ""} {
      return $value
    }
  }
  return ""
}

# Sort instances
set macros {}
set flops {}
set other_flops {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
    continue
  }
  if {[string match "SDFH*" $master_name]} {
    lappend flops $inst
  } elseif {[string match "DFF*" $master_name] || [string match "DHL*" $master_name] || [string match "DLL*" $master_name]} {
    lappend other_flops $inst
  }
}

# Edge of a pin box
proc pin_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1 dbu
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x0 [expr {[$box xMin] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      if {abs($x1 - $die_x1) < 0.5} { return east }
      if {abs($x0 - $die_x0) < 0.5} { return west }
      if {abs($y1 - $die_y1) < 0.5} { return north }
      if {abs($y0 - $die_y0) < 0.5} { return south }
      return inside
    }
  }
  return none
}

proc pin_layer {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}

# Compare pins, given as {y name} pairs, with the order of the integration
# notes, north to south and buses from the top bit down
set pin_order {resp_valid resp_op resp_rob resp_grant resp_token_short resp_deficit_short resp_rdata
  req_valid req_op req_rob req_table req_queue clk rst_n req_length now_tick req_group req_port
  req_wdata scan_en test_mode scan_in scan_out}

proc check_pin_order {what pins} {
  global pin_order
  set groups {}
  set previous_bit ""
  set bus_wrong 0
  foreach entry [lsort -integer -decreasing -index 0 $pins] {
    set name [lindex $entry 1]
    set group $name
    set bit ""
    regexp {^([A-Za-z_]+)\[([0-9]+)\]$} $name -> group bit
    if {[lindex $groups end] ne $group} {
      lappend groups $group
    } elseif {$bit ne "" && $previous_bit ne "" && $bit != $previous_bit - 1} {
      incr bus_wrong
    }
    set previous_bit $bit
  }
  if {[join $groups " "] ne [join $pin_order " "]} {
    fail "$what north to south is {$groups}"
  } elseif {$bus_wrong > 0} {
    fail "$what has $bus_wrong bus bits out of order from the top bit down"
  } else {
    pass "$what north to south matches the integration notes, buses from the top bit down"
  }
}

# Read the abstract of the level and check its signal pins
proc check_abstract {lef name placed_names} {
  read_lef $lef
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "abstract $lef holds no macro $name"
    return
  }
  set width [$master getWidth]
  set pins {}
  set names {}
  set off_edge 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    if {$box eq ""} {
      fail "abstract pin [$mterm getName] has no shape"
      continue
    }
    if {[$box xMax] != $width || [[$box getTechLayer] getName] ne "M4"} {
      incr off_edge
    }
    lappend pins [list [expr {([$box yMin] + [$box yMax]) / 2}] [$mterm getName]]
    lappend names [$mterm getName]
  }
  puts "  abstract $lef, [llength $names] signal pins"
  if {[lsort $names] ne [lsort $placed_names]} {
    fail "abstract signal pins differ from the placed pins"
  }
  if {$off_edge > 0} {
    fail "$off_edge abstract pins off the east edge or off M4"
  } else {
    pass "every abstract signal pin on the east edge on M4"
  }
  check_pin_order "abstract pin order" $pins
}

# Trace one scan chain
proc follow_chain {start_net} {
  set net $start_net
  set count 0
  set visited [dict create]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match "SDFH*" $master_name] && $pin eq "SI"} {
        set next $inst
        break
      }
      if {[regexp {^(BUF|INV|HB)} $master_name]} {
        set next $inst
      }
    }
    if {$next eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          return [list [$bterm getName] $count]
        }
      }
      return [list "" $count]
    }
    if {[dict exists $visited [$next getName]]} {
      return [list "loop" $count]
    }
    dict set visited [$next getName] 1
    if {[string match "SDFH*" [[$next getMaster] getName]]} {
      incr count
      set net [[$next findITerm QN] getNet]
    } else {
      set net ""
      foreach iterm [$next getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return [list "" $count]
    }
  }
}

# Check scan chains
proc check_chains {chains} {
  global block flops other_flops
  puts "scan chains"
  if {[llength $other_flops] > 0} {
    fail "[llength $other_flops] flops are not scan flops, e.g. [[lindex $other_flops 0] getName]"
  } else {
    pass "every flop is a scan flop ([llength $flops])"
  }
  set total 0
  foreach index $chains {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} {
      fail "no port scan_in\[$index\]"
      continue
    }
    set net [$bterm getNet]
    lassign [follow_chain $net] end count
    if {$end ne "scan_out\[$index\]"} {
      fail "chain $index ends at '$end' after $count flops"
    } else {
      pass "chain $index: scan_in\[$index\] to scan_out\[$index\], $count flops"
    }
    incr total $count
  }
  if {$total != [llength $flops]} {
    fail "chains hold $total flops of [llength $flops]"
  } else {
    pass "chains hold all [llength $flops] flops"
  }
}

# Database units in um
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# West and east ends of a macro's signal pins
proc pin_span {inst} {
  set x0 ""
  set x1 ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    set box [$iterm getBBox]
    if {$x0 eq "" || [$box xMin] < $x0} { set x0 [$box xMin] }
    if {$x1 eq "" || [$box xMax] > $x1} { set x1 [$box xMax] }
  }
  return [list [um $x0] [um $x1]]
}

# Check the banks of the 32-bit memory derivative. Each bank is a pair of
# 256x32 macros, the low half mirrored to the west and the high half as drawn
# to the east, so that both halves' pins face one channel between them. The
# pairs stand back to back in release 1.2's bands and bank order.
proc check_bank_pairs {macros} {
  global core
  set master_name fakeram7_256x32
  set bands {
    north {qs0 qs1 qc0 qc1}
    south {gs gc ps pc}
  }

  # Refuse any count or master but the plan's, and name what was found
  set found [dict create]
  set insts [dict create]
  foreach inst $macros {
    dict lappend found [[$inst getMaster] getName] [$inst getName]
    dict set insts [$inst getName] $inst
  }
  if {[llength $macros] != 16 || [dict keys $found] ne [list $master_name]} {
    set summary {}
    dict for {name names} $found {
      lappend summary "[llength $names] of $name ([join [lsort $names] {, }])"
    }
    if {![llength $summary]} {
      set summary none
    }
    fail "[llength $macros] macros, expected 16 of $master_name, found [join $summary {; }]"
    return
  }
  pass "16 macros of $master_name"

  foreach {band banks} $bands {
    set placed {}
    set previous_east ""
    foreach bank $banks {

      # Find both halves
      set pair {}
      foreach half {lo hi} {
        set matches [lsearch -all -inline -glob [dict keys $insts] "*u_bank_${bank}?u_macro_$half"]
        if {[llength $matches] != 1} {
          fail "bank $bank half $half matches [llength $matches] macros"
        } else {
          lappend pair [dict get $insts [lindex $matches 0]]
        }
      }
      if {[llength $pair] != 2} {
        set previous_east ""
        continue
      }
      lassign $pair lo hi
      set lo_box [$lo getBBox]
      set hi_box [$hi getBBox]
      set before $::failures

      # Orientation of each half
      foreach inst $pair want {MY R0} side {east west} {
        if {[$inst getOrient] ne $want} {
          fail "[$inst getName] is [$inst getOrient], expected $want (pins $side)"
        }
      }

      # Both halves on one row, against the band's core edge
      if {[$lo_box yMin] != [$hi_box yMin]} {
        fail "bank $bank halves at y [format %.3f [um [$lo_box yMin]]] and [format %.3f [um [$hi_box yMin]]], expected the same y"
      }
      if {$band eq "north" && abs([um [$lo_box yMax]] - [um [$core yMax]]) > 0.5} {
        fail "bank $bank top edge at [format %.2f [um [$lo_box yMax]]], not on the core's north edge"
      }
      if {$band eq "south" && abs([um [$lo_box yMin]] - [um [$core yMin]]) > 0.5} {
        fail "bank $bank bottom edge at [format %.2f [um [$lo_box yMin]]], not on the core's south edge"
      }

      # Low half to the west, with the channel between the halves
      set channel [expr {[um [$hi_box xMin]] - [um [$lo_box xMax]]}]
      if {$channel < 0} {
        fail "bank $bank u_macro_lo is not west of u_macro_hi"
      } elseif {$channel < 6.0 || $channel > 12.0} {
        fail "bank $bank channel between its halves is [format %.2f $channel] um, planned about 8"
      }

      # Pins of both halves on the channel's two sides
      lassign [pin_span $lo] lo_pins_west lo_pins_east
      lassign [pin_span $hi] hi_pins_west hi_pins_east
      if {abs($lo_pins_west - [um [$lo_box xMax]]) > 0.1} {
        fail "bank $bank u_macro_lo pins reach [format %.2f $lo_pins_west] um, not only its east edge at [format %.2f [um [$lo_box xMax]]]"
      }
      if {abs($hi_pins_east - [um [$hi_box xMin]]) > 0.1} {
        fail "bank $bank u_macro_hi pins reach [format %.2f $hi_pins_east] um, not only its west edge at [format %.2f [um [$hi_box xMin]]]"
      }

      # Pairs back to back
      if {$previous_east ne "" && abs([um [$lo_box xMin]] - $previous_east) > 0.05} {
        fail "bank $bank starts [format %.2f [expr {[um [$lo_box xMin]] - $previous_east}]] um from the previous pair, expected back to back"
      }
      set previous_east [um [$hi_box xMax]]
      lappend placed [list [um [$lo_box xMin]] $bank]

      if {$::failures == $before} {
        pass [format "bank %-3s lo MY and hi R0 at y %.3f, channel %.2f um, pins facing it" $bank [um [$lo_box yMin]] $channel]
      }
    }

    # Bank order west to east
    set order [lmap entry [lsort -real -index 0 $placed] {lindex $entry 1}]
    if {$order ne $banks} {
      fail "$band band west to east is {$order}, expected {$banks}"
    } else {
      pass "$band band west to east is {$order}"
    }
  }
}

# Pin shapes as {layer x0 y0 x1 y1} in um from the die's lower-left corner,
# sorted, in a dictionary by pin name
proc shape {layer x0 y0 x1 y1 units} {
  return [format "%s %.3f %.3f %.3f %.3f" $layer [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] \
    [expr {$x1 / double($units)}] [expr {$y1 / double($units)}]]
}

# Pins of the layout read
proc block_pins {block} {
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [shape [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
          [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}] $units]
      }
    }
    dict set pins [$bterm getName] [lsort $shapes]
  }
  return $pins
}

# Pins of a cell view
proc master_pins {master} {
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set pins [dict create]
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $units]
      }
    }
    dict set pins [$mterm getName] [lsort $shapes]
  }
  return $pins
}

# Turn a point of a pin shape by the pin's orientation
proc turn {orient x y} {
  switch -- $orient {
    N { return [list $x $y] }
    S { return [list [expr {-$x}] [expr {-$y}]] }
    W { return [list [expr {-$y}] $x] }
    E { return [list $y [expr {-$x}]] }
    FN { return [list [expr {-$x}] $y] }
    FS { return [list $x [expr {-$y}]] }
    FW { return [list $y $x] }
    FE { return [list [expr {-$y}] [expr {-$x}]] }
  }
  error "unknown pin orientation $orient"
}

# Read the pins of another level's DEF from its text, which needs none of
# that level's cell views
proc def_pins {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text $start]
  if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)} $text -> units]
      || ![regexp {DIEAREA\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)} $text -> die_x die_y]
      || $start < 0 || $end < 0} {
    error "no units, die area or pins in $path"
  }
  set section [string range $text [string first ";" $text $start]+1 $end]
  set pins [dict create]
  foreach entry [split $section ";"] {
    if {![regexp {^\s*-\s+(\S+)} $entry -> name]} { continue }
    set shapes {}
    set layers {}
    foreach part [split $entry +] {
      if {[regexp {^\s*LAYER\s+(\S+)[^(]*\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s*\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)} $part -> layer x0 y0 x1 y1]} {
        lappend layers [list $layer $x0 $y0 $x1 $y1]
      } elseif {[regexp {^\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+(\S+)} $part -> x y orient]} {
        foreach item $layers {
          lassign $item layer x0 y0 x1 y1
          lassign [turn $orient $x0 $y0] ax ay
          lassign [turn $orient $x1 $y1] bx by
          lappend shapes [shape $layer [expr {min($ax, $bx) + $x - $die_x}] [expr {min($ay, $by) + $y - $die_y}] \
            [expr {max($ax, $bx) + $x - $die_x}] [expr {max($ay, $by) + $y - $die_y}] $units]
        }
        set layers {}
      }
    }
    dict set pins $name [lsort $shapes]
  }
  return $pins
}

# Names of the pins along the edges, north to south and west to east
proc pin_sequence {pins} {
  set centers {}
  dict for {name shapes} $pins {
    if {![llength $shapes]} { continue }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    lappend centers [list [expr {($y0 + $y1) / 2}] [expr {($x0 + $x1) / 2}] $name]
  }
  set centers [lsort -real -index 1 $centers]
  return [lmap entry [lsort -real -decreasing -index 0 $centers] {lindex $entry 2}]
}

# Compare pins with release 1.2's: name, layer, shapes and order
proc compare_pins {what pins reference} {
  set differences {}
  foreach name [lsort -dictionary [dict keys $reference]] {
    if {![dict exists $pins $name]} {
      lappend differences "$what has no pin $name"
      continue
    }
    set shapes [dict get $pins $name]
    set wanted [dict get $reference $name]
    if {[llength $shapes] != [llength $wanted]} {
      lappend differences "$what pin $name has [llength $shapes] shapes, release 1.2 [llength $wanted]"
      continue
    }
    foreach have $shapes want $wanted {
      if {$have ne $want} {
        lappend differences "$what pin $name is {$have}, release 1.2 {$want}"
        break
      }
    }
  }
  foreach name [lsort -dictionary [dict keys $pins]] {
    if {![dict exists $reference $name]} {
      lappend differences "$what pin $name is not in release 1.2"
    }
  }
  foreach difference [lrange $differences 0 3] {
    fail $difference
  }
  if {[llength $differences] > 4} {
    fail "$what: [llength $differences] pins differ from release 1.2"
  }
  if {![llength $differences]} {
    pass "$what: all [dict size $pins] pins have release 1.2's names, layers and shapes"
  }

  set order [pin_sequence $pins]
  set wanted [pin_sequence $reference]
  if {$order ne $wanted} {
    set index 0
    while {[lindex $order $index] eq [lindex $wanted $index]} {
      incr index
    }
    fail "$what order differs from release 1.2 at position [expr {$index + 1}]: [lindex $order $index], release 1.2 [lindex $wanted $index]"
  } else {
    pass "$what in release 1.2's order"
  }
}

# Engine targets
if {$level eq "engine"} {
  puts "outline and utilization"
  set aspect [expr {$core_h / $core_w}]
  if {$aspect < 1.25 || $aspect > 1.35} {
    fail "core aspect height/width [format %.3f $aspect], target 1.3"
  } else {
    pass "core aspect height/width [format %.3f $aspect]"
  }
  if {![info exists ::env(CHECK_CELL_AREA)]} {
    fail "CHECK_CELL_AREA (synthesized standard-cell area) is not set"
  } else {
    set macro_area 0.0
    foreach inst $macros {
      set master [$inst getMaster]
      set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    set utilization [expr {100.0 * ($::env(CHECK_CELL_AREA) + $macro_area) / ($core_w * $core_h)}]
    if {abs($utilization - 54.0) > 1.5} {
      fail "starting utilization [format %.1f $utilization]%, target 54%"
    } else {
      pass "starting utilization [format %.1f $utilization]%"
    }
  }

  puts "macros"
  if {$bank_layout eq "pairs"} {
    check_bank_pairs $macros
  } else {
    if {[llength $macros] != 8} {
      fail "[llength $macros] macros, expected 8"
    }
    set north {}
    set south {}
    foreach inst $macros {
      set name [$inst getName]
      set orient [$inst getOrient]
      if {$orient ne "MY"} {
        fail "$name is $orient, expected MY (pins east)"
      }
      set box [$inst getBBox]
      set y1 [expr {[$box yMax] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      if {[regexp {u_bank_q} $name]} {
        lappend north [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] $name]
        if {abs($y1 - [$core yMax] / double($dbu)) > 0.5} {
          fail "$name top edge at [format %.2f $y1], not on the core's north edge"
        }
      } else {
        lappend south [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] $name]
        if {abs($y0 - [$core yMin] / double($dbu)) > 0.5} {
          fail "$name bottom edge at [format %.2f $y0], not on the core's south edge"
        }
      }
    }
    foreach band [list $north $south] band_name {north south} {
      set band [lsort -real -index 0 $band]
      if {[llength $band] != 4} {
        fail "$band_name band holds [llength $band] banks, expected 4"
        continue
      }
      for {set i 1} {$i < 4} {incr i} {
        set gap [expr {[lindex $band $i 0] - [lindex $band [expr {$i - 1}] 1]}]
        if {$gap < 6.0 || $gap > 12.0} {
          fail "$band_name channel before [lindex $band $i 2] is [format %.2f $gap] um, planned about 8"
        } else {
          pass "$band_name channel before [lindex $band $i 2] is [format %.2f $gap] um"
        }
      }
    }
  }

  puts "keep-outs"
  set blockages [llength [$block getBlockages]]
  set halos 0
  foreach inst $macros {
    if {[$inst getHalo] ne "NULL"} {
      incr halos
    }
  }
  if {$blockages == 0 && $halos < [llength $macros]} {
    fail "no placement blockage and halos on $halos of [llength $macros] macros"
  } else {
    pass "$blockages placement blockages, $halos macro halos"
  }

  puts "pins"
  set wrong 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
    set side [pin_side $bterm]
    if {$side ne "east"} {
      incr wrong
      if {$wrong < 5} {
        fail "pin [$bterm getName] on side $side"
      }
    }
  }
  if {$wrong == 0} {
    pass "every signal pin on the east edge"
  }

  # Compare the order along the edge, north to south, with the integration notes
  set placed {}
  set placed_names {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend placed [list [expr {([$box yMin] + [$box yMax]) / 2}] [$bterm getName]]
    lappend placed_names [$bterm getName]
  }
  check_pin_order "pin order" $placed

  # Hold the built abstract to the same edge, layer and order
  if {![info exists ::env(CHECK_ABSTRACT)] || $::env(CHECK_ABSTRACT) eq ""} {
    puts "  note no built abstract, so only the placed pins are checked"
  } elseif {![file exists $::env(CHECK_ABSTRACT)]} {
    fail "missing abstract $::env(CHECK_ABSTRACT)"
  } else {
    check_abstract $::env(CHECK_ABSTRACT) [$block getName] $placed_names
  }

  puts "routing layers"
  set top [setting MAX_ROUTING_LAYER]
  if {$top ne "M6"} {
    fail "MAX_ROUTING_LAYER is '$top', expected M6"
  } else {
    pass "MAX_ROUTING_LAYER M6"
  }

  check_chains {0 1 2 3}
}

# Cluster targets
if {$level eq "cluster"} {
  puts "engine placement"
  set expected {u_engine_nw R0 u_engine_ne MY u_engine_sw MX u_engine_se R180}
  set boxes [dict create]
  foreach {name orient} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no instance $name"
      continue
    }
    if {[$inst getOrient] ne $orient} {
      fail "$name is [$inst getOrient], expected $orient"
    } else {
      pass "$name at $orient"
    }
    dict set boxes $name [$inst getBBox]
  }
  if {[dict size $boxes] == 4} {
    set nw [dict get $boxes u_engine_nw]
    set ne [dict get $boxes u_engine_ne]
    set sw [dict get $boxes u_engine_sw]
    set se [dict get $boxes u_engine_se]
    foreach {upper lower label} [list $nw $sw west $ne $se east] {
      set channel [expr {([$upper yMin] - [$lower yMax]) / double($dbu)}]
      if {$channel < 0 || $channel > 12.0} {
        fail "$label channel between north and south engines is [format %.2f $channel] um, limit 12"
      } else {
        pass "$label channel [format %.2f $channel] um"
      }
    }
    set spine [expr {([$ne xMin] - [$nw xMax]) / double($dbu)}]
    pass "spine width [format %.2f $spine] um"
  }

  puts "pins"
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    set side [pin_side $bterm]
    set want ""
    if {[regexp {^(cand_|res_|clk$|rst_n$)} $name]} { set want north }
    if {[regexp {^(apb_|scan_|test_mode|pclk$|presetn$)} $name]} { set want south }
    if {$want ne "" && $side ne $want} {
      fail "pin $name on side $side, expected $want"
    }
  }
  pass "pin sides read"

  puts "routing layers"
  set top [setting MAX_ROUTING_LAYER]
  if {$top ne "M7"} {
    fail "MAX_ROUTING_LAYER is '$top', expected M7"
  } else {
    pass "MAX_ROUTING_LAYER M7"
  }

  check_chains {16 17 18 19}
}

# Pins of the 32-bit memory derivative against release 1.2's placed level
if {[info exists ::env(CHECK_REFERENCE)] && $::env(CHECK_REFERENCE) ne ""} {
  puts "release 1.2 pins"
  set reference $::env(CHECK_REFERENCE)
  if {![file exists $reference]} {
    fail "missing release 1.2 layout $reference, which make place builds"
  } elseif {[catch {def_pins $reference} reference_pins]} {
    fail "cannot read the pins of $reference: $reference_pins"
  } else {
    puts "  release 1.2 layout $reference, [dict size $reference_pins] pins"
    compare_pins "DEF" [block_pins $block] $reference_pins
    if {$level eq "engine" && [info exists ::env(CHECK_ABSTRACT)] && [file exists $::env(CHECK_ABSTRACT)]} {
      set master [[ord::get_db] findMaster [$block getName]]
      if {$master ne "NULL"} {
        compare_pins "abstract" [master_pins $master] $reference_pins
      }
    }
  }
}

if {$failures > 0} {
  puts "CHECK FAIL: $failures failures"
  exit 1
}
puts "CHECK PASS"
exit 0
