# Carson-TM cluster, 32-bit memory derivative, scan shift mode

# Clocks from the tester
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the trees are built. Before that, hold the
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

# The SRAM view is typical only, so its delays and setup get twice the
# derate. The SRAMs are seen here only when both levels are timed flat.
set sram [get_lib_cells -quiet */fakeram7_256x32]
if {[llength $sram]} {
  set_timing_derate -early -cell_delay 0.90 $sram
  set_timing_derate -late -cell_delay 1.10 $sram
  set_timing_derate -late -cell_check 1.10 $sram
}

# Hold every flop on its scan input while the chains shift
set_case_analysis 1 [get_ports scan_en]
# Open every clock gate while the chains shift. OpenSTA then passes no clock
# through an ICG, so the flow's own timing leaves gated registers unclocked in
# this mode, and only the sign-off run times them.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
#
# The tester takes 40% of the 10 ns cycle on every port, each way.
source /opt/signoff/sdc.tcl

# clk: candidate and result links, scan chains 0 to 18
set clk_outside [at_mean_arrival clk]
set clk_inputs {cand_valid cand_data[*] res_ready}
set clk_outputs {cand_ready res_valid res_data[*]}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend clk_inputs "scan_in\[$chain\]"
  lappend clk_outputs "scan_out\[$chain\]"
}
set clk_inputs [get_ports $clk_inputs]
set clk_outputs [get_ports $clk_outputs]
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# pclk: APB and scan chain 19
set pclk_outside [at_mean_arrival pclk]
set pclk_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[19]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[19]}]
set_input_delay {*}$pclk_outside -max 4000 $pclk_inputs
set_input_delay {*}$pclk_outside -min 0 $pclk_inputs
set_output_delay {*}$pclk_outside -max 4000 $pclk_outputs
set_output_delay {*}$pclk_outside -min 0 $pclk_outputs

# Resets
set resets [get_ports {rst_n presetn}]
# Give each reset a start point on its own clock, so that the bound below
# times its wire and the first synchronizer stage is not left unconstrained
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
# Bound the asynchronous resets to one functional clk period on their way to
# the synchronizers
set_max_delay -ignore_clock_latency 1176 -from $resets
# Drop hold on the asynchronous resets, which have no clock edge to hold against
set_false_path -hold -from $resets

# Crossings between clk and pclk
# Bound pclk to clk to one functional clk period, so that a held address or
# data word settles before its synchronized request is seen
set_max_delay -ignore_clock_latency 1176 -from [get_clocks pclk] -to [get_clocks clk]
# Drop hold from pclk to clk, which are asynchronous
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Bound clk to pclk to one functional clk period, so that a held result word
# settles before its synchronized acknowledge is seen
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks pclk]
# Drop hold from clk to pclk, which are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
