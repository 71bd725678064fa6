# Threshold recovery on the routed level

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Time both corners on the extracted wires, as the timing ECO does
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_vt.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_5_vt.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_5_vt.spef

proc worst_setup {inst} {
  set worst {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && ($worst eq {} || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Worst setup slack at the outputs of a cell's drivers, whose delay the
# cell's input capacitance sets
proc drivers_setup {inst} {
  set worst {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set slack [get_property $driver slack_max]
      if {$slack ne "" && ($worst eq {} || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc vt_count {} {
  set count [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt] && \
        ![regexp {^(FILL|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
      dict incr count $vt
    }
  }
  return $count
}

set margin $::env(VT_RECOVERY_MARGIN)
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "recover_vt: before setup WNS %.1f hold WNS %.1f, cells %s" $setup_before $hold_before [vt_count]]

# List the LVT and SLVT cells whose paths keep the margin, most slack first
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> base vt]} {
    continue
  }
  # RVT first, and LVT for an SLVT cell that RVT would slow too much
  set twins {}
  foreach step [expr {$vt eq "SL" ? {R L} : {R}}] {
    set twin [$db findMaster ${base}_ASAP7_75t_$step]
    if {$twin ne "NULL"} {
      lappend twins $twin
    }
  }
  if {$twins eq {}} {
    continue
  }
  set slack [worst_setup $inst]
  if {$slack eq {} || $slack < $margin} {
    continue
  }
  lappend candidates [list $slack $inst $twins [$inst getMaster]]
}
puts "recover_vt: [llength $candidates] cells keep $margin ps or more"

# Move each to a slower threshold, and back where its paths then fall under
# the margin. The twins share the footprint and pins, so no wire changes.
set moved [dict create]
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slack inst twins master
  set drivers [drivers_setup $inst]
  foreach twin $twins {
    $inst swapMaster $twin
    set after [worst_setup $inst]
    set drivers_after [drivers_setup $inst]
    if {$after eq {} || $after < $margin || \
        ($drivers ne {} && $drivers_after < min($drivers, $margin))} {
      $inst swapMaster $master
    } else {
      dict set moved [$inst getName] $master
      break
    }
  }
}

# Take the move back on every cell of the worst paths while the timer,
# updated in full, reads them under the floor
set floor [expr {min($setup_before, $margin)}]
for {set round 0} {$round < 50} {incr round} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$worst >= $floor} {
    break
  }
  set undone 0
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -slack_max $floor] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set names {}
      if {![catch {get_full_name [get_property $pin instance]} name]} {
        lappend names $name
      }
      # Cells beside the path load its nets
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          lappend names [get_full_name [get_property $load instance]]
        }
      }
      foreach name $names {
        if {[dict exists $moved $name]} {
          [$block findInst $name] swapMaster [dict get $moved $name]
          dict unset moved $name
          incr undone
        }
      }
    }
  }
  puts [format "recover_vt: setup WNS %.1f under %.1f, %d moves taken back" $worst $floor $undone]
  if {$undone == 0} {
    break
  }
}
set kept [dict size $moved]

set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_5_vt_limits.rpt
set limits [open $::env(REPORTS_DIR)/5_5_vt_limits.rpt]
set violators [regexp -all {VIOLATED} [read $limits]]
close $limits
puts [format "recover_vt: %d cells moved to a slower threshold; after setup WNS %.1f hold WNS %.1f, cells %s, %s limit violators" \
  $kept $setup_after $hold_after [vt_count] $violators]

# Fail on a worse setup or hold than before, or on a limit that breaks
if {$setup_after < $floor - 0.5 || $hold_after < $hold_before - 0.5 || $violators > 0} {
  puts "recover_vt: FAIL"
  exit 1
}
puts "recover_vt: PASS"
orfs_write_db $::env(RESULTS_DIR)/5_5_vt.odb
