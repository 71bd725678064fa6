# Clock skew over both levels

set check check_skew
if {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) eq "1"} {
  puts "$check: FAIL skew needs the routed levels with their clock trees, not placement estimates"
  exit 1
}

# Read both levels
if {[catch {source [file join [file dirname [info script]] flat_load.tcl]} message]} {
  puts "$check: FAIL $message"
  exit 1
}
set clock_name [expr {[info exists ::env(SKEW_CLOCK)] ? $::env(SKEW_CLOCK) : "clk"}]
set limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 100.0}]
if {![llength [get_clocks -quiet $clock_name]]} {
  puts "$check: FAIL no clock $clock_name"
  exit 1
}

# Gather the register and memory clock pins of the clock
set clock [get_clocks $clock_name]
set sink_pins [all_registers -clock_pins -clock $clock]
set names [lmap pin $sink_pins {get_full_name $pin}]
set memories 0
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "is_memory"] -filter "is_register_clock"] {
  if {$clock_name ni [lmap other [get_property $pin clocks] {get_property $other name}]} {
    continue
  }
  incr memories
  if {[get_full_name $pin] ni $names} {
    lappend sink_pins $pin
  }
}
puts "$check: [llength $sink_pins] clock pins of registers and memories, $memories of them on memories"

# Take the rising edge at each sink midway between early and late, where
# the derates cancel
set sinks {}
set unclocked {}
dict for {pin arrival} [clock_arrivals $sink_pins] {
  if {[llength $arrival]} {
    dict set sinks $pin [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
  } else {
    lappend unclocked $pin
  }
}
if {[llength $unclocked]} {
  puts "$check: FAIL [llength $unclocked] sinks get no rising clock edge, for example [join [lrange $unclocked 0 2] {, }]"
  exit 1
}
if {![dict size $sinks]} {
  puts "$check: FAIL no sink of $clock_name"
  exit 1
}

# Find the extremes, over all sinks and for each level
set groups [concat top $block_names]
foreach group $groups {
  set low($group) {}
  set high($group) {}
  set count($group) 0
}
set low(all) {}
set high(all) {}
dict for {pin arrival} $sinks {
  set group top
  foreach name $block_names {
    if {[string first "$name/" $pin] == 0} {
      set group $name
    }
  }
  incr count($group)
  foreach key [list $group all] {
    if {$low($key) eq "" || $arrival < [lindex $low($key) 0]} {
      set low($key) [list $arrival $pin]
    }
    if {$high($key) eq "" || $arrival > [lindex $high($key) 0]} {
      set high($key) [list $arrival $pin]
    }
  }
}

# Print the spread of each level
foreach group $groups {
  if {!$count($group)} {
    continue
  }
  puts [format "%s: %-12s %6d sinks, arrival %.1f to %.1f ps, spread %.1f ps" $check $group $count($group) \
    [lindex $low($group) 0] [lindex $high($group) 0] [expr {[lindex $high($group) 0] - [lindex $low($group) 0]}]]
}

# Find the largest skew between launch and capture on a timed path, taking
# the worst setup and the worst hold path into each endpoint
set arrival_of {}
dict for {pin arrival} $sinks {
  dict set arrival_of [string range $pin 0 [string last / $pin]-1] $arrival
}
set pair {0.0 "" "" 0.0 0.0}
set pairs 0
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -from $clock -to $clock -group_path_count 1000000 -endpoint_path_count 1] {
    set launch [get_full_name [get_property $path startpoint]]
    set capture [get_full_name [get_property $path endpoint]]
    set launch [string range $launch 0 [string last / $launch]-1]
    set capture [string range $capture 0 [string last / $capture]-1]
    if {![dict exists $arrival_of $launch] || ![dict exists $arrival_of $capture]} {
      continue
    }
    incr pairs
    set launch_time [dict get $arrival_of $launch]
    set capture_time [dict get $arrival_of $capture]
    if {abs($launch_time - $capture_time) > abs([lindex $pair 0])} {
      set pair [list [expr {$launch_time - $capture_time}] $launch $capture $launch_time $capture_time]
    }
  }
}
lassign $pair skew launch capture launch_time capture_time
puts [format "%s: worst pair over %d setup and hold paths %.1f ps, launch %s at %.1f ps, capture %s at %.1f ps" \
  $check $pairs $skew $launch $launch_time $capture $capture_time]

# Judge the spread over every sink
set spread [expr {[lindex $high(all) 0] - [lindex $low(all) 0]}]
puts [format "%s: earliest %s at %.1f ps" $check [lindex $low(all) 1] [lindex $low(all) 0]]
puts [format "%s: latest %s at %.1f ps" $check [lindex $high(all) 1] [lindex $high(all) 0]]
if {$spread > $limit} {
  puts [format "%s: FAIL %s spread %.1f ps over %d sinks, limit %.1f ps" $check $corner $spread [dict size $sinks] $limit]
  exit 1
}
puts [format "%s: PASS %s spread %.1f ps over %d sinks, limit %.1f ps" $check $corner $spread [dict size $sinks] $limit]
exit 0
