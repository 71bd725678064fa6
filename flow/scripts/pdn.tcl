# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the level's
# supply pins, which the straps of the level above cross. At a 5.4 um pitch
# each 16.72 um bank is crossed by three pairs of M5 straps, each of which
# meets an M6 strap every 5.4 um, so a bank's 4 mA (2.5 mW) and a row's
# current never run more than a few microns on a thin layer.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the banks' M4 supply pins from the M5 straps above them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $::env(MACRO_MASTER) \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid banks -layers {M4 M5}
