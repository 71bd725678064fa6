# Scan flop swap

# Replace every DFFHQN by its SDFH twin of the same drive and flavour, under
# the same name so that registers still pair with the RTL. SE joins scan_en
# now, SI is left open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
  error "scan_swap: no port scan_en"
}
set enable [$scan_en getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $scan_en connect $enable
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
      lappend left "[$inst getName] ($master)"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for $master"
  }

  # Note the connections, then make the twin in place of the flop
  set name [$inst getName]
  set pins {}
  foreach pin {CLK D QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  incr swapped
}

puts "scan_swap: $swapped flops swapped to SDFH"
if {[llength $left]} {
  puts "scan_swap: [llength $left] registers without a scan twin: [join [lrange $left 0 9] {, }]"
}
