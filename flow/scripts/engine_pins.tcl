# Engine pins on the east edge

# Pin order from north to south, each bus from its top bit down. Responses
# lie at the north end, toward the spine's reorder buffer. Requests follow in
# the order in which the engine reads its banks: control and queue fields
# for the north band, the clock near the middle, then length and tick for the
# update units, group and port for the south band, and table write data.
# Scan lies at the south end, toward the spine's scan pins. The south pair of
# engines is mirrored about the x axis and sees this order reversed.
set order {
  resp_valid resp_op resp_rob resp_grant resp_token_short resp_deficit_short
  resp_rdata
  req_valid req_op req_rob req_table req_queue
  clk rst_n
  req_length now_tick req_group req_port
  req_wdata
  scan_en test_mode scan_in scan_out
}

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
set pins {}
foreach base $order {
  if {![info exists bits($base)]} {
    error "engine_pins: no port $base"
  }
  foreach entry [lsort -integer -decreasing -index 0 $bits($base)] {
    lappend pins [lindex $entry 1]
  }
  unset bits($base)
}
if {[array size bits]} {
  error "engine_pins: ports left out of the order: [array names bits]"
}

# Spread the pins over the core's height on M4 tracks
set layer [[$block getTech] findLayer M4]
set track_pitch 0.048
set track_offset 0.012
set low [expr {double([$core yMin]) / $dbu + 1.0}]
set high [expr {double([$core yMax]) / $dbu - 1.0}]
set count [llength $pins]
set tracks [expr {int(($high - $low) / ($count - 1) / $track_pitch)}]
set pitch [expr {$tracks * $track_pitch}]
set span [expr {$pitch * ($count - 1)}]
set top [expr {($low + $high + $span) / 2.0}]
set top [expr {$track_offset + floor(($top - $track_offset) / $track_pitch) * $track_pitch}]
set east [expr {double([$die xMax]) / $dbu}]
puts [format "engine_pins: %d pins on M4, %.3f um apart, from y %.3f down to %.3f" \
  $count $pitch $top [expr {$top - $span}]]

set y $top
set listing {}
foreach name $pins {
  place_pin -pin_name $name -layer M4 -location [list $east $y] \
    -pin_size {0.240 0.024} -force_to_die_boundary
  lappend listing [format "%-24s %8.3f" $name $y]
  set y [expr {$y - $pitch}]
}

# Write the order down for the top level
set out [open $::env(REPORTS_DIR)/engine_pins.txt w]
puts $out [join $listing \n]
close $out
