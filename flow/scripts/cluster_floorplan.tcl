# Cluster outline from the engine size

# Bar the level's cells before the floorplan repair can pick them
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the engine's outline and the row site
set engine [$db findMaster $::env(MACRO_MASTER)]
if {$engine eq "NULL"} {
  error "cluster_floorplan: no master $::env(MACRO_MASTER)"
}
set engine_width [expr {double([$engine getWidth]) / $dbu}]
set engine_height [expr {double([$engine getHeight]) / $dbu}]
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Fit two engine columns around the spine, on whole sites
set spine [expr {ceil($::env(SPINE_WIDTH) / $site_width - 1e-6) * $site_width}]
set width [expr {2 * $engine_width + $spine}]

# Stack two engine rows around the channel, on an even number of rows. Add
# two M4 tracks, because each engine row moves onto its pins' tracks and can
# take up to one track from the channel.
set track 0.048
set rows [expr {int(ceil((2 * $engine_height + $::env(ENGINE_CHANNEL) + 2 * $track) / $row_height - 1e-6))}]
set rows [expr {$rows + $rows % 2}]
set height [expr {$rows * $row_height}]

# Keep a margin of whole rows and sites between core and die
set margin_x [expr {round($::env(DIE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(DIE_MARGIN) / $row_height) * $row_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]

# Write the sizes down
set out [open $::env(REPORTS_DIR)/floorplan_area.txt w]
puts $out [format "engine_um %.3f %.3f\nspine_um %.3f\ncore_um %.3f %.3f\ndie_um %.3f %.3f" \
  $engine_width $engine_height $spine $width $height \
  [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
close $out
puts [format "cluster_floorplan: engine %.3f x %.3f um, spine %.3f um, core %.3f x %.3f um, die %.3f x %.3f um" \
  $engine_width $engine_height $spine $width $height \
  [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
