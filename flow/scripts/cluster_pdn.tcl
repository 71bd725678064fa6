# Cluster power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw rails in the spine rows, and M5 and M6 straps at the engine's pitch,
# which stop at the engines
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Cross the whole die with M7 straps under the M8 and M9 grid. A 10.8 um
# pitch on M7 meets every strap pair of the engines and leaves most M7 tracks
# in the spine to the south links.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0

# Join the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts 80 nm apart, because the DRC deck wants 45 nm between
# them and the technology LEF only 34, which pdngen follows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
# Space the V8 cuts 114 nm apart, because the default array fails the
# sign-off's check of the wires in the GDS
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the engines' M6 supply pins from the M7 straps above them
define_pdn_grid -name engines -voltage_domains CORE -macro -cells $::env(MACRO_MASTER) \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.08
