# Estimated parasitics of a placed level

foreach name {ESTIMATE_LEFS ESTIMATE_LIBS ESTIMATE_DEF ESTIMATE_SDC ESTIMATE_RC ESTIMATE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "estimate_spef: FAIL $name is not set"
    exit 1
  }
}
foreach file [concat $::env(ESTIMATE_LEFS) $::env(ESTIMATE_LIBS) $::env(ESTIMATE_DEF) $::env(ESTIMATE_SDC) $::env(ESTIMATE_RC)] {
  if {![file exists $file]} {
    puts "estimate_spef: FAIL missing $file"
    exit 1
  }
}

# Read the placed level
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
foreach lef $::env(ESTIMATE_LEFS) {
  read_lef $lef
}
read_def $::env(ESTIMATE_DEF)
puts "estimate_spef: read $::env(ESTIMATE_DEF)"

# Read the clocks, so that clock nets get the clock wire
read_sdc $::env(ESTIMATE_SDC)
source $::env(ESTIMATE_RC)

# Write the estimate
file mkdir [file dirname $::env(ESTIMATE_SPEF)]
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
if {![file exists $::env(ESTIMATE_SPEF)]} {
  puts "estimate_spef: FAIL no SPEF was written"
  exit 1
}
puts "estimate_spef: wrote $::env(ESTIMATE_SPEF)"
