# Engine banks in two bands

# Queue tables along the north edge and group and port tables along the south
# edge, west to east. Each bank is mirrored so that its pins face east into a
# channel that holds its address and control registers, and the outer banks sit
# flush with the core edge so that no sliver of row is left beside them.
set bands {
  north {qs0 qs1 qc0 qc1}
  south {gs gc ps pc}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel $::env(BANK_CHANNEL)

# Find every bank macro by its master and instance name
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
    lappend banks $inst
  }
}
proc find_bank {banks name} {
  set found [lsearch -all -inline -glob [lmap inst $banks {$inst getName}] "*u_bank_${name}?u_macro"]
  if {[llength $found] != 1} {
    error "engine_macros: bank $name matches [llength $found] macros"
  }
  return [lindex $found 0]
}
if {[llength $banks] != 8} {
  error "engine_macros: [llength $banks] macros of $::env(MACRO_MASTER), 8 expected"
}

# Place the banks on a 48 nm grid, which puts their M4 pins on M4 tracks
set master [[lindex $banks 0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set grid 0.048
set west [expr {double([$core xMin]) / $dbu}]
set north [expr {floor((double([$core yMax]) / $dbu - $height) / $grid) * $grid}]
set south [expr {ceil(double([$core yMin]) / $dbu / $grid) * $grid}]

# Keep cells off each bank by the same halo that cuts the rows around it
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

foreach {band names} $bands {
  set y [set $band]
  set x $west
  foreach name $names {
    set inst [find_bank $banks $name]
    place_macro -macro_name $inst -location [list $x $y] -orientation MY -exact
    odb::dbBox_create [$block findInst $inst] $halo_x $halo_y $halo_x $halo_y
    puts [format "engine_macros: %-24s %s at %.3f %.3f" $inst MY $x $y]
    set x [expr {$x + $width + $channel}]
  }
}
