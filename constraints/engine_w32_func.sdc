# Carson-TM engine, 32-bit memory derivative, functional mode

# Clock
create_clock -name clk -period 1176 [get_ports clk]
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

# Hold scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Let the clock gates follow their enables in functional mode
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
#
# Every engine port is registered inside. On the spine side the registers sit
# beside the engine's pins, except the north pair's response registers, which
# sit beside the reorder buffer within one engine height. The spine's share of
# 650 ps each way holds a register's clock-to-output (about 60 ps at SS) or
# setup, and a buffered wire of up to 150 um, with margin. The two levels'
# trees are built apart, so 50 ps more is allowed for their skew, which leaves
# 1176 - 35 - 650 - 50 = 441 ps inside the engine. For hold, the same 50 ps is
# taken off the spine register's fastest clock-to-output (about 30 ps at FF)
# on inputs, and added to its hold time (about 10 ps at FF) on outputs.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tree_skew 50
set input_max [expr {650 + $tree_skew}]
set input_min [expr {30 - $tree_skew}]
set output_max [expr {650 + $tree_skew}]
set output_min [expr {-10 - $tree_skew}]

# Operation link and reset copy
set requests [get_ports {req_* now_tick[*] rst_n}]
set_input_delay {*}$outside -max $input_max $requests
set_input_delay {*}$outside -min $input_min $requests

# Response link
set responses [get_ports resp_*]
set_output_delay {*}$outside -max $output_max $responses
set_output_delay {*}$outside -min $output_min $responses

# Scan chains, wired straight through the spine to the cluster's pins
set_input_delay {*}$outside -max $input_max [get_ports scan_in[*]]
set_input_delay {*}$outside -min $input_min [get_ports scan_in[*]]
set_output_delay {*}$outside -max $output_max [get_ports scan_out[*]]
set_output_delay {*}$outside -min $output_min [get_ports scan_out[*]]
