# Placed timing and checks

# Load the placed design with the level's own constraints, as the sign-off
# reads them, in place of the copy that the flow carries
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
set problems 0

# Report setup at the slow corner and hold at the fast one
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/3_placed_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  -digits 1 > $reports/3_placed_hold.rpt
puts [format "placed: setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps, TNS %.1f ps (fast)" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
  [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]

# Count cells by kind
set block [ord::get_db_block]
set cells 0
set flops 0
set area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    incr flops
  }
}
set core [$block getCoreArea]
puts [format "placed: %d cells, %d flops, %.1f um2 of cells, %.1f%% of the core with the macros" \
  $cells $flops $area [expr {100.0 * ($area + $macro_area) / ([$core dx] * [$core dy]) * $dbu * $dbu}]]

# Check for unconstrained endpoints and loops
check_setup -verbose > $reports/3_placed_check_setup.rpt
set in [open $reports/3_placed_check_setup.rpt]
set text [read $in]
close $in
puts "placed: check_setup\n$text"
if {[regexp {unconstrained endpoint} $text]} {
  puts "placed: FAIL unconstrained endpoints"
  incr problems
}

# Check legal cells and macros
if {[catch {check_placement -verbose} message]} {
  puts "placed: FAIL $message"
  incr problems
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] || ![$inst isFixed]} {
    puts "placed: FAIL macro [$inst getName] outside the core or not fixed"
    incr problems
  }
}

# Check that every supply pin is on its net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  puts "placed: FAIL $open supply pins without a net"
  incr problems
}
# Check that the grid reaches every macro's supply pins with a via on the
# pins' own layer, inside the macro
set reached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    set vias 0
    foreach swire [[$iterm getNet] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] || [$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax] \
            || [$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax]} {
          continue
        }
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        if {[[$via getBottomLayer] getName] in $layers} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      puts "placed: FAIL [$inst getName] [[$iterm getMTerm] getName] is not reached by the grid"
      incr problems
    } else {
      incr reached
    }
  }
}
puts "placed: $reached macro supply pins reached by the grid"

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "placed: FAIL $net: $message"
    incr problems
  }
}

puts "placed: $problems problems"
if {$problems} {
  exit 1
}
