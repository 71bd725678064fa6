Reset gap at the clk side of the handshake
==========================================

The idle-power measurement runs the testbench's workload on the routed netlists. From an all-unknown start in four states it stopped in cycle 41 after the clk reset::

  cand_ready is x during a clk reset   (48.216 ns)

The unknown was traced back through the netlist, cycle by cycle. The bench releases rst_n before presetn has acted on the pclk side, so the clk side of the APB handshake left reset while the pclk side's request flop and its echo of the clk-reset flag were still undefined. The clk side took the undefined request (its state, TICK_SHIFT and REFRESH_PERIOD went unknown in cycle 13), cleared its reset flag on an undefined echo, and the unknown reached the table hold of the arbiter, the refresh walkers and finally cand_ready. The four-state RTL check passed because an unknown condition in RTL falls through to the else branch.

In silicon the same order at power-up can write a random TICK_SHIFT or REFRESH_PERIOD. The clk side now synchronizes presetn in its own domain with one more two-flop synchronizer, takes no request and keeps its reset flag while presetn is low. Nothing that the interface specifies changes.

===========================================  ======================  ======================
Run                                          Before                  After
===========================================  ======================  ======================
Workload on the netlist, four states         fails at 48.216 ns      passes
Four-state check on the netlist              1,962 unknown samples   passes
Bench on RTL, Verilator and the simulator    8 of 8 pass             8 of 8 pass
Four-state check on RTL                      passes                  passes
===========================================  ======================  ======================

The netlist runs after the fix used a scratch synthesis of the spine with the routed engine, without scan or placement. The committed layouts pick up the fix at their next run. The fix assumes that presetn is held low at power-up for at least three pclk edges, as the bench does.
