# Synthesis for gatesyn

proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "synth.tcl: $name is not set"
  }
  return [string trim $::env($name)]
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS]
file mkdir $reports [file dirname $netlist]
puts "synthesizing $top into $netlist"

set_thread_count [setting SYNTH_THREADS]

# Read the slow corner, RVT first so that it sets the units, the macros last
read_liberty {*}[setting SYNTH_LIBS]
read_lef {*}[setting SYNTH_LEFS]

# Keep registers apart and uninverted so that they pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Map every register to DFFHQN, which has a scan twin, and keep flops RVT
set_dont_use [setting SYNTH_DONT_USE]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer BUFx2_ASAP7_75t_R

# Price the leaky twins so that SLVT stays near a tenth of the cells, for the
# idle power limit, and LVT and SLVT go where timing needs them
set_layout_estimate -figures {leak_price 0.6}

# Keep hardened blocks, such as the engines at the top, as boxes
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
  }
}
# Defines that the level's design description sets
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach name $::env(SYNTH_DEFINES) {
    lappend defines -define $name
  }
}
read_rtl -top $top {*}$boxes {*}$defines {*}[setting SYNTH_SOURCES]

# Time against the functional constraints, which may source the sign-off procedures
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT] -stages [setting SYNTH_STAGES]

# Report cells, area and paths, and write the netlist
report_results
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
report_design_area > $reports/area.txt
write_netlist $netlist
puts "wrote $netlist"
