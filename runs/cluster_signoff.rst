Cluster sign-off on the frozen RTL
==================================

Run C5 laid out the top on the frozen RTL with a buffer tree on test_mode, and ran the full sign-off with the twelve bench runs and the engine's run E7 beside it. An earlier attempt on the same RTL without that tree failed two checks, which led to the last two changes before this run::

  FAIL  electrical  slew/func/SS: 7 pins over; worst u_spine.g_engine[3].u_response.u_field_gate.u_icg/SE 0.3438 ns (at most 0.32)
  FAIL  gatesim     fails from seed3: %Error: tm_engine.sv:699: Assertion failed in tb_cluster.dut.u_u_engine_sw: operations an odd number of cycles apart

test_mode is held constant in both modes, so the timing repair left a single buffer on the 106 clock-gate test pins of the spine. The scan stitching now builds a tree for it as for scan_en (nine leaf buffers). The engine's assertions, simulated as RTL at the top, were armed by a spurious low cycle of the registered reset from a random start while the spine still sent requests from its unreset state. They are now armed only after four cycles of reset, which synthesis ignores.

Run C5 (report excerpt)::

  PASS  slack  36 of 36      PASS  electrical  13 of 13   PASS  clocks  16 of 16
  PASS  gatesim  24 of 24    PASS  mutants  2 of 2        PASS  coverage  3 of 3
  PASS  ir  2 of 2           PASS  drc  3 of 3            PASS  lvs  7 of 7
  OPEN  levels  0 of 1       (the engine's run E7 is OPEN on its mutants)
  setup_slack_ns=0.17195 hold_slack_ns=0.00861 power_mw=117.36 die_area_um2=76961
  SIGNOFF OPEN cluster (not signed off): 28 passed; open: levels

The figures were recorded in runs/signoff.csv. The project's own checks on the same layouts:

::

  flat timing: func SS setup +33.4 ps, hold +32.4 ps; func FF setup +405.2 ps, hold +8.6 ps
               shift SS setup +439.5 ps, hold +32.4 ps; shift FF setup +824.3 ps, hold +8.6 ps
  skew over 26,086 clk sinks: 34.4 ps at SS, 24.4 ps at FF (limit 100)
  SLVT share: 4.02% of 104,391 cells flat (limit 25%)
  IR drop summed over both levels: VDD 0.247% + 1.765% = 2.012%, VSS 0.239% + 1.086% = 1.325% (limit 3%)

=====================  ==========================  =========
Check                  Attempt before the fixes    C5
=====================  ==========================  =========
electrical             7 pins over the slew limit  pass
gatesim                11 of 22                    24 of 24
mutants                22 of 30 (eleven runs)      26 of 30
Verdict                FAIL                        OPEN
=====================  ==========================  =========

The top's DRC ran on a sample of its windows, as the command does on a die of this size; the others were not checked.
