# Standalone hand-off constraints

# Check the inputs
foreach name {HANDOFF_LEFS HANDOFF_LIBS HANDOFF_DEF HANDOFF_SPEF HANDOFF_SDC HANDOFF_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}
foreach file [concat $::env(HANDOFF_LEFS) $::env(HANDOFF_LIBS) $::env(HANDOFF_DEF) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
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
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
set design [[ord::get_db_block] getName]
puts "handoff_sdc: read $design from $::env(HANDOFF_DEF)"

# Read the constraints with the clock trees propagated. The parasitics are
# read first, so that the reference pins are chosen on the extracted wires,
# and again after, because the constraints set the output loads.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
puts "handoff_sdc: read $::env(HANDOFF_SDC) on the routed $design at SS"
puts "handoff_sdc: setup WNS [format %.2f [worst_slack -max]] ps, hold WNS [format %.2f [worst_slack -min]] ps"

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
    lappend output "# Reference pin of $clock resolved on the routed level at SS, as the register nearest the mean clock arrival"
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
