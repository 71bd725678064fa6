STATUS.IDLE ECO on the released top
===================================

Release 1.2 adds STATUS bit 1, IDLE, as a functional ECO on release 1.1's routed top (the ECO plan, STATUS.IDLE functional ECO). Release 1.1's RTL and scripts are unchanged, and the change is the patch ``eco/idle.patch``, which ``make eco-src`` applies to a copy under ``build/eco/src``. The patch adds 18 lines to ``tm_spine`` and changes 3 in ``tm_spine_apb``, and the rest of it is the bench (``tb_cluster``, ``tm_ref_model``) and the four-state check.

Run P1 is the first run of the patch stage, on the routed top of the clean-checkout build of release 1.1 (runs E15 and C13), with the scripts of commit ff1573b and 8 threads. Run P2 is the sign-off of that layout under ``signoff/cluster_eco.toml``, at commit f0dbbf3, whose patch stage found its inputs unchanged and left the layout of P1 as it was. The own checks ran on the same layout.

The port
--------

Synthesis of the patched RTL with the release's settings gave 8,551 cells against the release's 8,554, with every release register under its old name. ``scripts/eco_port.py`` compared the two netlists over their common registers and ports and found:

================================  ===========================================================
Item                              Found
================================  ===========================================================
New flops                         ``u_spine.idle_flag``, ``u_spine.u_idle_sync.stage1``, ``stage2``
Changed register inputs           ``u_spine.u_apb.apb_prdata[1]`` (D)
Register inputs synthesized       1,077, each proven equal to the release's
differently
Gates copied                      10 (3 for the flag, 2 inverters into the synchronizer, 5 for
                                  the read mux of bit 1)
Release nets reused               14, each proven equal (the address decode and the flag's
                                  open and reset term)
Release gates left without loads  2 (``_09960_``, ``_09962_``, AO332x1, bit 1 of the old read mux)
================================  ===========================================================

Goals
-----

The goals were set from the port report, before the layout run, and stand in the ECO's configuration:

- cells added, 13 to 50: the 13 ported cells, and at most one hold buffer at each of the 30 sinks of the two clock leaves that the new flops join (19 on the clk leaf, 11 on the pclk leaf), whose arrival the new loads move, and at each of the 7 new or changed endpoints (three D pins, three SI pins and the changed D pin);
- cells removed, exactly 2: the gates that the port leaves dead;
- nets rerouted, at most 170: about 60 nets whose pins the port changes, two more for each allowed buffer, and a quarter more for wires of neighbouring nets that the router moves.

Results
-------

==========================================  ==================  ==================  ========
Top, mode func unless named (ps)            Release 1.1 (C13)   After the ECO (P2)  Limit
==========================================  ==================  ==================  ========
Setup slack, SS, sign-off                   +187.3              +187.0              0
Setup slack, FF, sign-off                   +420.5              +420.4              0
Hold slack, FF, sign-off                    +13.7               +13.4               0
Hold slack, SS, sign-off                    +26.0               +26.0               0
Setup slack, mode shift, SS, sign-off       +439.5              +440.9              0
Hold slack, mode shift, FF, sign-off        +13.7               +13.4               0
Setup WNS, SS, patch stage extraction       +178.0              +178.0              0
Hold WNS, FF, patch stage extraction        +15.0               +15.1               0
Flat setup, func SS                         +44.9               +44.9               0
Flat hold, func and shift FF                +15.0               +15.1               0
Skew over every clk sink, SS / FF           55.5 / 32.3         55.5 / 32.4         100
==========================================  ==================  ==================  ========

==================  =====  ===========
Frozen figure       P2     Goal
==================  =====  ===========
cells_added         34     13 to 50
cells_removed       2      2
cells_resized       0
cells_moved         0
nets_rerouted       99     at most 170
==================  =====  ===========

Run P2 gave SIGNOFF PASS, with every check of the ECO configuration run::

  PASS  frozen       7 of 7 items passed, 90 s
  PASS  equiv        6 of 6 items passed, 208 s
  PASS  mutants      2 of 2 items passed, 1832 s
  PASS  drc          3 of 3 items passed, 2854 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its record item wrote the configuration's figures to the recorded sign-off figures instead of comparing them, and they were committed after a partial run of the same layout. The own checks on the P1 layout passed: flat timing, skew, SLVT share, summed drop, scan shift, idle power, the four-state check with its STATUS reads, and the hand-off sets of releases 1.2 and 1.1.

The 34 added cells are the 10 copied gates, the 3 flops and 21 hold buffers. The patch stage's own count of rerouted nets is 85. The sign-off command counts 99, which includes neighbours whose wires the router moved. The frozen check kept ports, pins, pin order, outline, placement and the clock tree::

  PASS  frozen       7 of 7 items passed, 52 s
          note: placement: frozen.except allows 2 changes
          note: clock_tree: frozen.except allows 3 changes

The flag sits on ``clknet_leaf_6_clk``, whose nearest sink is ``u_timebase.now_tick[1]`` (19.2 µm away), and the two synchronizer stages on ``clknet_leaf_1_pclk``, whose nearest sink is ``u_handshake_pclk.u_ack_sync.stage1`` (32.7 and 8.5 µm away); that leaf also clocks ``u_presetn_sync``. The flag went into scan chain 17 (1,137 to 1,138 flops) and the two stages, in order, into chain 19 (144 to 146 flops), so that the first stage feeds only the second. ``make scan`` on the ECO'd top shifted through all 20 chains (26,181 flops with the engines).

.. figure:: ../doc/images/eco_cells.png
   :width: 300

   The spine of the top after the ECO (run P3), cells only, with fill and decap hidden. The 34 new cells are highlighted; they lie between 119.8 and 133.0 µm across and 74.0 and 187.7 µm up the die (``make images``).

What failed on the way
----------------------

- Random simulation alone, with 8,192 patterns, found no change at ``apb_prdata[1]``, because the STATUS address decode is almost never hit at random. The port now takes a net as equal only where structure or a proof shows it, and as changed where a pattern differs. An end that neither settles is copied.
- After the first route, hold at FF was +11.3 ps against the 15 ps margin. The two new loads on ``clknet_leaf_1_pclk`` delayed the capture clock of ``u_presetn_sync.stage1`` by a few ps, on the path from ``scan_in[19]``, and the repair had estimated that net from placement. The stage now repairs again on extracted wires while hold misses the margin, up to three rounds. The second round added 2 buffers and gave +15.1 ps.
- The port nets are dont_touch, so the edits could not connect new flops to ``clk``, ``pclk`` or ``scan_en`` (ODB-0373). The edits now only name the root, and the stage joins the nearest leaf net.
- The extraction between the edits and the route refused nets whose wires had been taken off (RCX-0577). That one extraction runs with ``-allow_connection_faults``. The final extraction has none.
- A frozen table that kept no clock tree and listed the new flops failed: the flops were no change under it, and an entry that matches no change fails. The table now keeps the clock tree too, where the flops are the only new sinks.
- With the patch applied, the release bench failed its readback run on a STATUS read that returned 2, because it compared the whole word (design review E2). The patched bench compares bit 0 exactly and bit 1 by the rule.

Not run or not checked
----------------------

The timing figures of the patch stage are on its own extraction. The sign-off figures come from run P2. The design was not run in silicon, so the synchronizer's resolution of a clk edge near a pclk edge, which the interface description allows one more pclk period for, is not tested. The bench's clock phases never place a clk edge on the pclk edge that a read samples, so the skip path of the bench's rule check ran only in a trial at another clk period.
