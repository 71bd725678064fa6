# Picture of the STATUS.IDLE ECO: the spine of the routed top after the ECO,
# its cells drawn without wires, fill and decap hidden, and every cell that
# the released top does not hold highlighted.
#
# LEFS         the level's LEFs
# DEF          the final DEF of the top after the ECO
# RELEASE_DEF  the final DEF of the released top
# IMAGE        the picture to write
# IMAGE_WIDTH  its width in pixels

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Component names of the released top, as its DEF spells them
set release [dict create]
set in [open $::env(RELEASE_DEF)]
set section 0
while {[gets $in line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set section 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$section && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    dict set release [string map {\\ {}} $name] 1
  }
}
close $in
if {[dict size $release] == 0} {
  puts "eco_image: FAIL no components read from $::env(RELEASE_DEF)"
  exit 1
}

# Cells added by the ECO, fill and decap left out, and the box around them
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $release [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    continue
  }
  lappend added $inst
}
if {[llength $added] == 0} {
  puts "eco_image: FAIL no cell of $::env(DEF) is new against $::env(RELEASE_DEF)"
  exit 1
}
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach inst $added {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
  gui::highlight_inst [$inst getName] 0
}
puts [format "eco_image: %d new cells between (%.1f, %.1f) and (%.1f, %.1f) um" [llength $added] \
  [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]

# Show the box with 20 um around it, without wires, fill or decap
set margin [expr {20 * $dbu}]
set area [list [expr {double($x0 - $margin) / $dbu}] [expr {double($y0 - $margin) / $dbu}] \
  [expr {double($x1 + $margin) / $dbu}] [expr {double($y1 + $margin) / $dbu}]]
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
lappend options -display_option [list {Instances/Physical/Fill cell} false]
save_image -area $area -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
puts "eco_image: wrote $::env(IMAGE)"
