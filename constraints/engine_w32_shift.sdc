# Carson-TM engine, 32-bit memory derivative, scan shift mode

# Clock from the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Propagate the clock once the tree is built. Before that, hold the
# network latency at 0, so that synthesis counts port delays from the
# registers' clock, as the budgets do, and not from an estimated tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency 0 [all_clocks]
}

# Derates on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM view is typical only, so its delays and setup get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_256x32]

# Hold every flop on its scan input while the chains shift
set_case_analysis 1 [get_ports scan_en]
# Open every clock gate while the chains shift. OpenSTA then passes no clock
# through an ICG, so the flow's own timing leaves gated registers unclocked in
# this mode, and only the sign-off run times them.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
#
# Each port gets half the 10 ns cycle outside the engine, which covers the
# cluster's 4 ns scan budget and the wire through the spine. Hold keeps the
# functional mode's 50 ps allowance for skew between the two levels' trees.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tree_skew 50
set input_min [expr {30 - $tree_skew}]
set output_min [expr {-10 - $tree_skew}]

# Operation link and reset copy
set requests [get_ports {req_* now_tick[*] rst_n}]
set_input_delay {*}$outside -max 5000 $requests
set_input_delay {*}$outside -min $input_min $requests

# Response link
set responses [get_ports resp_*]
set_output_delay {*}$outside -max 5000 $responses
set_output_delay {*}$outside -min $output_min $responses

# Scan chains
set_input_delay {*}$outside -max 5000 [get_ports scan_in[*]]
set_input_delay {*}$outside -min $input_min [get_ports scan_in[*]]
set_output_delay {*}$outside -max 5000 [get_ports scan_out[*]]
set_output_delay {*}$outside -min $output_min [get_ports scan_out[*]]
