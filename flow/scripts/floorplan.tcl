# Outline from the synthesized area

# Bar the level's cells before the floorplan repair can pick them
set_dont_use $::env(DONT_USE_CELLS)

# Add up standard cells and macros of the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core so that cells and macros fill the starting utilization at
# the given height to width ratio, on whole sites and an even row count so
# that both rails end alike
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set tech_site $found
  }
}
set site_width [expr {double([$tech_site getWidth]) / $dbu}]
set row_height [expr {double([$tech_site getHeight]) / $dbu}]
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($core_area / $aspect)}]
set width [expr {round($width / $site_width) * $site_width}]
set rows [expr {2 * round($aspect * $width / $row_height / 2.0)}]
set height [expr {$rows * $row_height}]

# Keep the core frozen at RTL freeze where one is given, so that later
# netlists change the utilization and not the outline
if {[info exists ::env(FLOORPLAN_CORE_UM)]} {
  lassign $::env(FLOORPLAN_CORE_UM) width height
  puts [format "floorplan: core frozen at %.3f x %.3f um, %.3f x %.3f um from the cells" \
    $width $height [expr {sqrt($core_area / $aspect)}] [expr {$aspect * sqrt($core_area / $aspect)}]]
}

# Keep a margin of whole rows and sites between core and die
set margin_y [expr {round($::env(FLOORPLAN_MARGIN) / $row_height) * $row_height}]
set margin_x [expr {round($::env(FLOORPLAN_MARGIN) / $site_width) * $site_width}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]

# Note the areas for the floorplan check
set out [open $::env(REPORTS_DIR)/floorplan_area.txt w]
puts $out [format "cell_area_um2 %.3f\nmacro_area_um2 %.3f\ncore_um %.3f %.3f" \
  $cell_area $macro_area $width $height]
close $out
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
