# Slew and capacitance after timing repair

# The stock global-route step repairs slew and capacitance before it repairs
# setup and hold, so buffers added by the timing repair are never checked
# against the limits. Repair the limits again, with a margin for the
# extracted wires.
global_route -start_incremental
repair_design -slew_margin $::env(LIMITS_SLEW_MARGIN) -cap_margin $::env(LIMITS_CAP_MARGIN) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
