# Engines around the spine

# One engine view in four orientations, each with its pins facing the spine.
# The north pair sits flush with the core's top edge and the south pair with
# its bottom edge, so that what is left between them is the channel.
set engines {
  u_engine_nw R0   west north
  u_engine_ne MY   east north
  u_engine_sw MX   west south
  u_engine_se R180 east south
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]

set master [$db findMaster $::env(MACRO_MASTER)]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# Keep the engine pins on the top's M4 tracks. They lie a whole number of
# tracks above the engine's origin, so an engine flipped about the x axis
# needs its origin offset by twice the track offset less its height.
set pitch 0.048
set offset 0.012
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set placed {}
foreach {name orient column band} $engines {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getMaster] ne $master} {
    error "cluster_engines: no instance $name of $::env(MACRO_MASTER)"
  }
  set shift 0.0
  if {$orient in {MX R180}} {
    set shift [expr {fmod(2 * $offset - $height, $pitch) + $pitch}]
  }
  if {$band eq "north"} {
    set y [expr {$shift + floor(($core_north - $height - $shift) / $pitch + 1e-6) * $pitch}]
  } else {
    set y [expr {$shift + ceil(($core_south - $shift) / $pitch - 1e-6) * $pitch}]
  }
  set x [expr {$column eq "west" ? $core_west : $core_east - $width}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  dict set placed $name [list $x $y]
  puts [format "cluster_engines: %-12s %-4s at %.3f %.3f" $name $orient $x $y]
}

# Report the channel between the engine rows and the spine between the columns
set channel [expr {[lindex [dict get $placed u_engine_nw] 1] - [lindex [dict get $placed u_engine_sw] 1] - $height}]
set spine_west [expr {$core_west + $width}]
set spine_east [expr {$core_east - $width}]
puts [format "cluster_engines: channel %.3f um, spine %.3f um" $channel [expr {$spine_east - $spine_west}]]
if {$channel < $::env(ENGINE_CHANNEL) - 1e-6 || $channel > 12.0} {
  error [format "cluster_engines: channel of %.3f um outside %.1f to 12 um" $channel $::env(ENGINE_CHANNEL)]
}

# Keep rows to the spine column, a halo in from the engines, so that no cell
# or tap lands in the channels or the margins around the engines
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set row_west [expr {$core_west + ceil(($spine_west + $::env(MACRO_ROWS_HALO_X) - $core_west) / $site_width - 1e-6) * $site_width}]
set row_east [expr {$core_west + floor(($spine_east - $::env(MACRO_ROWS_HALO_X) - $core_west) / $site_width + 1e-6) * $site_width}]
set sites [expr {round(($row_east - $row_west) / $site_width)}]
set count 0
foreach row [$block getRows] {
  set site [$row getSite]
  set y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ROW_$count $site [expr {round($row_west * $dbu)}] $y $orient HORIZONTAL \
    $sites [$site getWidth]
  incr count
}
puts [format "cluster_engines: %d rows of %d sites from x %.3f to %.3f" $count $sites $row_west $row_east]
