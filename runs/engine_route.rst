Engine from clock tree to sign-off
==================================

Run E5 took the engine of run E4 through the clock tree, routing, fill, GDS and the hand-off views, and then through the full sign-off run. A clean rebuild from synthesis to the views takes about three minutes and gives the same DEF and netlist.

The first clock-tree run repaired hold with 4,562 cells, most of them on scan-in pins. The SI hold check of the scan flop has no condition in the library, so it is timed in mode func too, and the chains had been stitched in location stripes, so neighbouring flops on a chain sat on different branches of the gated tree and the skew between them ate the hold slack. The chains are now walked again in clock-tree order after the tree, the hold margin is 8 ps, and the HB delay cells are free for repair from the tree on. The eight SRAM clock pins are taken off the tree and each bank gets a leaf buffer beside its own address registers, which lands the banks within 6 ps of their registers.

===============================  ======================  ==========================
Run                              Hold cells              Result
===============================  ======================  ==========================
First tree, stripe chains        4,562                   setup +26.9 ps at SS
Margin 8 ps, stripe chains       3,131 at the tree       1,468 ending at SI pins
Tree-order chains, delay cells   538 at the tree         9 ending at SI pins
Skew limit 20 ps                 1,368                   latency +60 ps, reverted
E5                               1,048                   signed-off run below
===============================  ======================  ==========================

Sign-off on the routed engine (report excerpt)::

  setup_slack_func_SS_ns 0.044086   hold_slack_func_FF_ns 0.012036
  setup_slack_shift_SS_ns 4.600824  hold_slack_shift_FF_ns 0.012036
  clock_skew_ns 0.032389  clock_latency_ns 0.3089  port_skew_ns 0.0126  clock_slew_ps 27.6
  ir_drop_pct 0.2475  drc_violations 0  router_violations 0
  lines_percent 99.4  branches_percent 98.0
  FAIL  mutants  60 % (at least 85), 18 of 30 caught
  FAIL  record   runs/signoff.csv has no engine row

Every other check passed, among them equiv, rtl, crossings, routing, drc, lvs, ir, power, slack, clocks and electrical. The engine's mutants ran against the workload run alone, because the engine's design description listed only that run. It now lists every run of the top bench. The fakeram has no layout in the kit, so it is an empty cell in the GDS and a black box to the decks.

Run E6 repeated the sign-off run on the frozen RTL, with the engine's mutants drawn against all eleven bench runs and its figures recorded in runs/signoff.csv. The layout was unchanged, because the only RTL change in the engine since E5 arms its assertions, and synthesis wrote the same netlist. Every check passed but mutants, which caught 22 of 30 (73%, at least 85) and 17 of 20 in control logic, and the verdict was SIGNOFF OPEN with that item pending.

Run E7 repeated it once more after the engine's assertions were armed only after four cycles of reset, which synthesis ignores: the netlist and the GDS stayed the same, every check but mutants passed again, and the verdict was SIGNOFF OPEN.
