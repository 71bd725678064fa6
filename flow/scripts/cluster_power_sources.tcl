# Supply sources under the bumps

# The cluster is fed by the bumps of the chip above it. Each rail has bumps
# on a 50 um pitch, VSS offset from VDD by half a pitch in both directions,
# with the array centred on the die. Under each 16 um pad the M9 straps of
# its rail take the current, so the sources are points along those strap
# segments, 4 um apart.
set pitch 50.0
set pad 16.0
set step 4.0
set layer M9

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Collect the rail's straps on the top layer as x, bottom and top in um
proc straps {block net_name layer dbu} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "cluster_power_sources: no net $net_name"
  }
  set found {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
        continue
      }
      lappend found [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
        [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
    }
  }
  if {![llength $found]} {
    error "cluster_power_sources: $net_name has no $layer straps"
  }
  return $found
}

# Place the bumps of each rail and the points under them
set out [open $::env(SOURCES) w]
puts $out "\[power\]"
foreach {net shift} {VDD 0.0 VSS 0.5} {
  set rail [straps $block $net $layer $dbu]
  set columns [expr {int(floor($die_width / $pitch))}]
  set rows [expr {int(floor($die_height / $pitch))}]
  set x0 [expr {($die_width - ($columns - 1) * $pitch) / 2.0 + $shift * $pitch}]
  set y0 [expr {($die_height - ($rows - 1) * $pitch) / 2.0 + $shift * $pitch}]
  set points {}
  set bumps 0
  for {set column -1} {$column <= $columns} {incr column} {
    for {set row -1} {$row <= $rows} {incr row} {
      set x [expr {$x0 + $column * $pitch}]
      set y [expr {$y0 + $row * $pitch}]
      if {$x < 0 || $x > $die_width || $y < 0 || $y > $die_height} {
        continue
      }
      set under 0
      foreach strap $rail {
        lassign $strap strap_x bottom top
        if {abs($strap_x - $x) > $pad / 2.0} {
          continue
        }
        for {set offset [expr {-$pad / 2.0}]} {$offset <= $pad / 2.0 + 1e-6} {set offset [expr {$offset + $step}]} {
          set point_y [expr {$y + $offset}]
          if {$point_y >= $bottom && $point_y <= $top} {
            lappend points [format {["%s", %.3f, %.3f]} $layer $strap_x $point_y]
            incr under
          }
        }
      }
      if {$under} {
        incr bumps
      }
    }
  }
  puts "cluster_power_sources: $net has $bumps bumps over its straps and [llength $points] source points"
  puts $out "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
close $out
puts "cluster_power_sources: wrote $::env(SOURCES)"
