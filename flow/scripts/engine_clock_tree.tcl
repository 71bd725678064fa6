# Engine clock tree set-up

set block [ord::get_db_block]
set core [$block getCoreArea]

# Estimate clock wires as M5, where the tree is routed, rather than at the
# platform's mean of all layers, which is nearly three times as resistive
set_wire_rc -clock -layer M5

# Build the tree from RVT buffers
set_cts_config -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# Find the clock gates and the banks
set gates {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates $inst
  } elseif {$master eq $::env(MACRO_MASTER)} {
    lappend banks $inst
  }
}

proc sink_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

# Take the banks' clock pins off the root-gated net. The tree builder
# would otherwise put them on a macro tree of their own, clocked well before
# the registers beside them, and hold repair would pay for the difference.
# They are hung on the register tree after it is built.
set ::engine_banks {}
foreach bank $banks {
  set pin [$bank findITerm $::env(MACRO_CLOCK_PIN)]
  if {[$pin getNet] eq "NULL"} {
    error "engine_clock_tree: [$bank getName] has no clock"
  }
  lappend ::engine_banks [$bank getName]
  $pin disconnect
}
puts "engine_clock_tree: [llength $banks] bank clock pins taken off the tree"

# Move each gate to the middle of its sinks, clamped to the core, so that
# its branch starts where its registers are. The root gate's sinks are the
# leaf gates and the registers of the core that have no leaf gate, and the
# tree builder sizes every gate.
set moved 0
foreach gate $gates {
  set centre [sink_centre [[$gate findITerm GCLK] getNet]]
  if {$centre eq {}} {
    continue
  }
  lassign $centre x y
  set box [$gate getBBox]
  set x [expr {min(max($x - [$box getDX] / 2, [$core xMin]), [$core xMax] - [$box getDX])}]
  set y [expr {min(max($y - [$box getDY] / 2, [$core yMin]), [$core yMax] - [$box getDY])}]
  $gate setLocation $x $y
  incr moved
}
puts "engine_clock_tree: $moved gates moved to their sinks"
detailed_placement
