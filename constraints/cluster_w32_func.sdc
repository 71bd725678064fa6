# Carson-TM cluster, 32-bit memory derivative, functional mode

# Clocks
create_clock -name clk -period 1176 [get_ports clk]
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

# Hold scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Let the clock gates follow their enables in functional mode
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# clk: candidate and result links
set clk_outside [at_mean_arrival clk]
set link_inputs [get_ports {cand_valid cand_data[*] res_ready}]
set link_outputs [get_ports {cand_ready res_valid res_data[*]}]
set_input_delay {*}$clk_outside -max 470 $link_inputs
set_input_delay {*}$clk_outside -min 0 $link_inputs
set_output_delay {*}$clk_outside -max 530 $link_outputs
set_output_delay {*}$clk_outside -min 0 $link_outputs

# clk: scan chains 0 to 18, at 40% of the cycle each way
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$clk_outside -max 470 [get_ports $clk_scan_in]
set_input_delay {*}$clk_outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_outside -max 470 [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_out]

# pclk: APB
set pclk_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 4000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 4000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# pclk: scan chain 19
set_input_delay {*}$pclk_outside -max 4000 [get_ports {scan_in[19]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$pclk_outside -max 4000 [get_ports {scan_out[19]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[19]}]

# Resets
set resets [get_ports {rst_n presetn}]
# Give each reset a start point on its own clock, so that the bound below
# times its wire and the first synchronizer stage is not left unconstrained
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
# Bound the asynchronous resets to one clk period on their way to the
# synchronizers
set_max_delay -ignore_clock_latency 1176 -from $resets
# Drop hold on the asynchronous resets, which have no clock edge to hold against
set_false_path -hold -from $resets

# Crossings between clk and pclk
# Bound pclk to clk to one clk period, so that a held address or data word
# settles before its synchronized request is seen
set_max_delay -ignore_clock_latency 1176 -from [get_clocks pclk] -to [get_clocks clk]
# Drop hold from pclk to clk, which are asynchronous
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Bound clk to pclk to one clk period, so that a held result word settles
# before its synchronized acknowledge is seen
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks pclk]
# Drop hold from clk to pclk, which are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
