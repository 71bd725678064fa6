# Cluster pins at the ends of the spine

# Pin order from west to east, each bus from its top bit down. The buffer
# manager's links and the clock enter at the north end, beside the input and
# output registers. APB, scan and test enter at the south end, beside the APB
# slave and the synchronizers.
set north {
  cand_valid cand_ready cand_data
  clk rst_n
  res_valid res_ready res_data
}
set south {
  scan_in scan_out scan_en test_mode
  presetn pclk
  apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Collect every port under its name, bits from the top down
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    lappend bits($base) [list $bit $name]
  } else {
    lappend bits($name) [list 0 $name]
  }
}
proc expand {order} {
  upvar bits bits
  set pins {}
  foreach base $order {
    if {![info exists bits($base)]} {
      error "cluster_pins: no port $base"
    }
    foreach entry [lsort -integer -decreasing -index 0 $bits($base)] {
      lappend pins [lindex $entry 1]
    }
    unset bits($base)
  }
  return $pins
}
set north_pins [expand $north]
set south_pins [expand $south]
if {[array size bits]} {
  error "cluster_pins: ports left out of the order: [array names bits]"
}

# Find the spine column between the two engine columns
set engine [$db findMaster $::env(MACRO_MASTER)]
set engine_width [expr {double([$engine getWidth]) / $dbu}]
set spine_west [expr {double([$core xMin]) / $dbu + $engine_width}]
set spine_east [expr {double([$core xMax]) / $dbu - $engine_width}]

# Spread each end's pins over the spine on M5 tracks, 1 um in from its sides
set track_pitch 0.048
set track_offset 0.012
set out [open $::env(REPORTS_DIR)/cluster_pins.txt w]
foreach {side pins} [list north $north_pins south $south_pins] {
  set low [expr {$spine_west + 1.0}]
  set high [expr {$spine_east - 1.0}]
  set count [llength $pins]
  set tracks [expr {int(($high - $low) / ($count - 1) / $track_pitch)}]
  set pitch [expr {$tracks * $track_pitch}]
  set span [expr {$pitch * ($count - 1)}]
  set x [expr {($low + $high - $span) / 2.0}]
  set x [expr {$track_offset + ceil(($x - $track_offset) / $track_pitch - 1e-6) * $track_pitch}]
  set y [expr {$side eq "north" ? double([$die yMax]) / $dbu : double([$die yMin]) / $dbu}]
  puts [format "cluster_pins: %d pins on M5 at the %s end, %.3f um apart, from x %.3f to %.3f" \
    $count $side $pitch $x [expr {$x + $span}]]
  foreach name $pins {
    place_pin -pin_name $name -layer M5 -location [list $x $y] \
      -pin_size {0.024 0.240} -force_to_die_boundary
    puts $out [format "%-6s %-16s %8.3f" $side $name $x]
    set x [expr {$x + $pitch}]
  }
}
close $out
