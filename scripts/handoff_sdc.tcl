# Standalone hand-off constraints

# Check the inputs
foreach name {HANDOFF_LEFS HANDOFF_CORNERS HANDOFF_DEF HANDOFF_SDC HANDOFF_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}
set corners $::env(HANDOFF_CORNERS)
set files [concat $::env(HANDOFF_LEFS) $::env(HANDOFF_DEF) $::env(HANDOFF_SDC)]
foreach corner $corners {
  foreach name [list HANDOFF_LIBS_$corner HANDOFF_SPEF_$corner] {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      error "$name is not set"
    }
    lappend files {*}$::env($name)
  }
}
foreach file $files {
  if {![file isfile $file]} {
    error "missing $file"
  }
}

# Hide the kit's warnings about timing groups on output pins
suppress_msg 1212

# Read the routed level
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(HANDOFF_DEF)
set design [[ord::get_db_block] getName]
puts "handoff_sdc: read $design from $::env(HANDOFF_DEF)"

# Read the constraints with the clock trees propagated and every corner of
# the views loaded, so that each reference pin is the register nearest the
# mean clock arrival at all of them. The parasitics are read first, so that
# the pins are chosen on the extracted wires, and again after, because the
# constraints set the output loads.
proc read_parasitics {corners} {
  foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
  }
}
read_parasitics $corners
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_parasitics $corners
puts "handoff_sdc: read $::env(HANDOFF_SDC) on the routed $design at corners $corners"
foreach corner $corners {
  puts "handoff_sdc: $corner setup WNS [format %.2f [worst_slack -corner $corner -max]] ps, hold WNS [format %.2f [worst_slack -corner $corner -min]] ps"
}

# Report the chosen pin's clock arrival against the mean at each corner
proc report_offsets {clock pin_name} {
  lassign [::clock_arrival::measure $clock] name pins means
  set pin [get_pins $pin_name]
  set times {}
  dict for {sink corner_times} $pins {
    if {[get_full_name $sink] eq $pin_name} {
      set times $corner_times
    }
  }
  if {![dict size $times]} {
    error "no clock arrival at $pin_name"
  }
  dict for {corner mean} $means {
    set time [dict get $times $corner]
    puts [format "handoff_sdc: %s %s arrival %.2f ps, mean %.2f ps, offset %.2f ps" \
      $clock $corner [expr {$time * 1e12}] [expr {$mean * 1e12}] [expr {($time - $mean) * 1e12}]]
  }
}

# Copy the constraints without the helper's source line
set input [open $::env(HANDOFF_SDC)]
set lines [split [string trimright [read $input] \n] \n]
close $input
set output {}
foreach line $lines {
  if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
    continue
  }

  # Resolve each reference pin on this design, as the helper does when the
  # constraints are read, and write it in as a list of the same words
  while {[regexp -indices {\[at_mean_arrival\s+([A-Za-z_][A-Za-z0-9_]*)\s*\]} $line call clock_range]} {
    set clock [string range $line {*}$clock_range]
    set words [at_mean_arrival $clock]
    if {![dict exists $words -reference_pin]} {
      error "at_mean_arrival $clock gives no reference pin on $design"
    }
    set pin_name [get_full_name [dict get $words -reference_pin]]
    if {[regexp {[{}]} $pin_name] || [llength [get_pins -quiet $pin_name]] != 1} {
      error "reference pin $pin_name of $clock cannot be written back"
    }
    puts "handoff_sdc: $clock reference pin $pin_name"
    report_offsets $clock $pin_name
    lappend output "# Reference pin of $clock resolved on the routed level at [join $corners {, }], as the register nearest the mean clock arrival at all of them"
    set line [string replace $line {*}$call "\[list -clock $clock -reference_pin \[get_pins {$pin_name}\]\]"]
  }
  lappend output $line
}

# Refuse a copy that still needs the helper
set text [join $output \n]
if {[regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival} $text helper]} {
  error "the copy of $::env(HANDOFF_SDC) still names $helper"
}

# Write the copy
file mkdir [file dirname $::env(HANDOFF_OUT)]
set copy [open $::env(HANDOFF_OUT) w]
puts $copy $text
close $copy
puts "handoff_sdc: wrote $::env(HANDOFF_OUT)"
