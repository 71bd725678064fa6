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

if {$failures > 0} {
  puts "CHECK FAIL: $failures failures"
  exit 1
}
puts "CHECK PASS"
exit 0
