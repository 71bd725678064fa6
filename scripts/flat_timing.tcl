# Flat timing across both levels

set check flat_timing
set problems {}

# Print every problem and the verdict, and leave
proc finish {} {
  global check mode corner problems
  if {[llength $problems]} {
    foreach problem $problems {
      puts "$check: FAIL $problem"
    }
    puts "$check: FAIL $mode $corner"
    exit 1
  }
  puts "$check: PASS $mode $corner"
  exit 0
}

# Read both levels
if {[catch {source [file join [file dirname [info script]] flat_load.tcl]} message]} {
  puts "$check: FAIL $message"
  exit 1
}

# Check the annotation
if {[llength $unannotated]} {
  set text "[llength $unannotated] loaded nets have no parasitics, for example [join [lrange $unannotated 0 2] {, }]"
  if {$estimate} {
    puts "$check: note: $text"
  } else {
    lappend problems $text
  }
} else {
  puts "$check: every loaded net has parasitics"
}

# Count the memories in the flat view
set memories [get_cells -quiet -hierarchical -filter "is_memory"]
set masters [lsort -unique [lmap cell $memories {get_property $cell ref_name}]]
puts "$check: [llength $memories] memories ([join $masters {, }]) in the flat view"

# Check that every register is clocked on a rising edge
set clock_pins [all_registers -clock_pins]
set unclocked {}
dict for {pin arrival} [clock_arrivals $clock_pins] {
  if {![llength $arrival]} {
    lappend unclocked $pin
  }
}
puts "$check: [llength $clock_pins] register clock pins, [llength $unclocked] without a clock edge"
if {[llength $unclocked]} {
  lappend problems "[llength $unclocked] register clock pins get no clock edge, for example [join [lrange $unclocked 0 2] {, }]"
}

# Report worst slack and total negative slack
foreach {side word} {max setup min hold} {
  set worst($side) [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  puts [format "%s: %s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $check $word $worst($side) $total [llength $failing]]
  if {$worst($side) < 0} {
    lappend problems [format "%s slack %.1f ps" $word $worst($side)]
  }
}

# Print the worst paths over all path groups
foreach {side word} {max setup min hold} {
  puts "$check: worst $word paths"
  set rows {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 8 -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 7] {
    puts [format "  %8.1f  %s -> %s" {*}$row]
  }
}

# Split the registers into those of the top and those of the blocks
set block_inputs [get_pins -of_objects $blocks -filter "direction == input"]
set block_outputs [get_pins -of_objects $blocks -filter "direction == output"]
set top_registers {}
foreach cell [all_registers -cells] {
  if {[lindex [split [get_full_name $cell] /] 0] ni $block_names} {
    lappend top_registers $cell
  }
}
puts "$check: [llength $block_inputs] input and [llength $block_outputs] output pins on the blocks, [llength $top_registers] registers in the top"

# Summarize the paths across the block boundary, one line for each check
# and direction. Paths between the top's registers and the blocks must
# exist, so that a boundary that the timer no longer sees cannot pass as
# zero. Paths between the top's ports and the blocks are listed where the
# mode constrains them.
set directions [list \
  top_to_block [list -from $top_registers -through $block_inputs] 1 \
  block_to_top [list -through $block_outputs -to $top_registers] 1 \
  port_to_block [list -from [all_inputs -no_clocks] -through $block_inputs] 0 \
  block_to_port [list -through $block_outputs -to [all_outputs]] 0]
puts "$check: boundary summary: mode corner check direction slack_ps endpoints startpoint endpoint"
foreach {side word} {max setup min hold} {
  foreach {direction selection required} $directions {
    set paths {}
    if {[llength $top_registers] && [llength $block_inputs] && [llength $block_outputs]
        && [catch {find_timing_paths -path_delay $side {*}$selection -group_path_count 100000 -endpoint_path_count 1} paths]} {
      lappend problems "$word paths $direction: $paths"
      set paths {}
    }
    set worst_path ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst_path eq "" || $slack < [get_property $worst_path slack]} {
        set worst_path $path
      }
    }
    if {$worst_path eq ""} {
      puts "$check: boundary $mode $corner $word $direction none 0 - -"
      if {$required} {
        lappend problems "no $word path $direction across the boundary of $::env(FLAT_BLOCK)"
      }
      continue
    }
    puts [format "%s: boundary %s %s %s %s %.1f %d %s %s" $check $mode $corner $word $direction \
      [get_property $worst_path slack] [llength $paths] [get_full_name [get_property $worst_path startpoint]] \
      [get_full_name [get_property $worst_path endpoint]]]
  }
}
puts "$check: boundary summary end"

# Write the full reports
set reports [expr {[info exists ::env(FLAT_REPORTS)] && $::env(FLAT_REPORTS) ne "" ? $::env(FLAT_REPORTS) : "."}]
file mkdir $reports
set stem [file join $reports ${mode}_$corner]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > ${stem}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > ${stem}_hold.rpt
puts "$check: paths in ${stem}_setup.rpt and ${stem}_hold.rpt"

# Compare with each level timed alone, whose figures are in ns
if {[info exists ::env(FLAT_COMPARE)] && [string trim $::env(FLAT_COMPARE)] ne ""} {
  foreach report $::env(FLAT_COMPARE) {
    if {![file isfile $report]} {
      lappend problems "missing sign-off report $report"
      continue
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {![regexp {"name": "([^"]+)"} $text -> level]} {
      set level $report
    }
    foreach {side word} {max setup min hold} {
      set figure ${word}_slack_${mode}_${corner}_ns
      if {![regexp "\"$figure\": (\[-0-9.eE+\]+)" $text -> value]} {
        lappend problems "$report has no $figure"
        continue
      }
      set alone [expr {1000.0 * $value}]
      puts [format "%s: %s %s alone %.1f ps, flat %.1f ps, flat minus alone %.1f ps" \
        $check $level $word $alone $worst($side) [expr {$worst($side) - $alone}]]
    }
  }
} else {
  puts "$check: note: no sign-off report named for comparison"
}

finish
