# Engine banks of the 32-bit memory derivative: two macros a bank, in pairs

# The same two bands and bank order as release 1.2's engine: queue tables
# along the north edge and group and port tables along the south edge, west
# to east. Each bank is a pair of 256x32 macros, its low half (u_macro_lo,
# bits 31:0) to the west and mirrored, its high half (u_macro_hi, bits
# 63:32) to the east as drawn, so that both halves' pins face one channel
# between them, which holds the bank's address, control and data registers.
# Pairs stand back to back, and the west pair sits flush with the core edge
# so that no sliver of row is left beside it.
set bands {
  north {qs0 qs1 qc0 qc1}
  south {gs gc ps pc}
}
set halves {
  lo MY
  hi R0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel $::env(BANK_CHANNEL)

# Find every bank macro by its master, and refuse any count but the plan's
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
    lappend banks [$inst getName]
  }
}
if {[llength $banks] != $::env(BANK_MACROS)} {
  error "engine_w32_macros: [llength $banks] macros of $::env(MACRO_MASTER), $::env(BANK_MACROS) expected: [lsort $banks]"
}

# Find each half by its bank and instance name
proc find_half {banks name half} {
  set found [lsearch -all -inline -glob $banks "*u_bank_${name}?u_macro_${half}"]
  if {[llength $found] != 1} {
    error "engine_w32_macros: bank $name half $half matches [llength $found] macros: $found"
  }
  return [lindex $found 0]
}

# Place the macros on a 48 nm grid, which puts their M4 pins on M4 tracks
set master [[$block findInst [lindex $banks 0]] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set grid 0.048
set west [expr {double([$core xMin]) / $dbu}]
set north [expr {floor((double([$core yMax]) / $dbu - $height) / $grid) * $grid}]
set south [expr {ceil(double([$core yMin]) / $dbu / $grid) * $grid}]

# Keep cells off each macro by the same halo that cuts the rows around it
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

set placed 0
foreach {band names} $bands {
  set y [set $band]
  set x $west
  foreach name $names {
    foreach {half orientation} $halves {
      set inst [find_half $banks $name $half]
      place_macro -macro_name $inst -location [list $x $y] -orientation $orientation -exact
      odb::dbBox_create [$block findInst $inst] $halo_x $halo_y $halo_x $halo_y
      puts [format "engine_w32_macros: %-28s %s at %.3f %.3f" $inst $orientation $x $y]
      incr placed
      if {$half eq "lo"} {
        set x [expr {$x + $width + $channel}]
      } else {
        set x [expr {$x + $width}]
      }
    }
  }
}


if {$placed != [llength $banks]} {
  error "engine_w32_macros: placed $placed of [llength $banks] macros"
}
