# Clock lag of each bank macro behind its bank's registers, one corner

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner [lindex $::env(CORNERS) 0]
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
read_spef $::env(LAG_SPEF)

proc arrival {inst pin} {
  get_property [get_pins $inst/$pin] arrival_max_rise
}

# Compare each macro's clock with the mean clock of its bank's registers
set block [ord::get_db_block]
set limit $::env(BANK_LAG_LIMIT)
set worst {}
set over 0
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_MASTER)} {
    continue
  }
  incr macros
  set name [$inst getName]
  set prefix [string range $name 0 [string last . $name]]
  set sum 0.0
  set count 0
  foreach other [$block getInsts] {
    if {[string first $prefix [$other getName]] != 0 || [$other getMaster] eq [$inst getMaster]} {
      continue
    }
    set clock [$other findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set sum [expr {$sum + [arrival [$other getName] CLK]}]
    incr count
  }
  if {$count == 0} {
    puts "bank_clock_lag: FAIL no register clocks bank $name"
    incr over
    continue
  }
  set lag [expr {[arrival $name $::env(MACRO_CLOCK_PIN)] - $sum / $count}]
  puts [format "bank_clock_lag: %s %s %.1f ps after its %d registers" $corner $name $lag $count]
  if {$worst eq {} || $lag > $worst} {
    set worst $lag
  }
  if {$limit ne "" && $lag > $limit} {
    puts [format "bank_clock_lag: FAIL %s lags its registers by %.1f ps, more than %s ps" $name $lag $limit]
    incr over
  }
}
if {$macros == 0} {
  puts "bank_clock_lag: FAIL no macro of $::env(MACRO_MASTER)"
  exit 1
}
puts [format "bank_clock_lag: %s %d macros, largest lag %.1f ps" $corner $macros $worst]
if {$over} {
  exit 1
}
