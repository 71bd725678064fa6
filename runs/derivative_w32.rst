32-bit memory derivative
========================

The derivative builds release 1.2's function, with STATUS.IDLE synthesized in from the patched copy, with each 256x64 bank of the engine made of two ``fakeram7_256x32`` macros (plan, section 32-bit memory derivative). Its levels are ``engine_w32`` and ``cluster_w32``. Their settings start from release 1.2's and take from release 1.4 only the repairs without SLVT, threshold recovery, the tree-order scan walk at the top and the RVT delay cells, because the trees of release 1.4 would move the clock arrival at the cluster's pins (design review, W3).

Runs WE1 to WE6 are the engine and WC1 to WC3 the top, each laid out from synthesis with 8 threads, the thread count of ``make signoff``. Trials WT1 to WT10 are variants of one setting, each taken from a saved database of the run they start from to global route (WT1 to WT3) or to the clock tree (WT4 to WT10), and judged there. WE6 and WC3 are the committed settings, and their sign-off record is in runs/signoff.csv. The release figures come from the clean-checkout run (runs/closure.rst, "Release 1.5 clean-checkout run").

.. image:: ../doc/images/engine_w32_floorplan.png
   :width: 300
   :alt: Placed derivative engine: eight macro pairs in two bands, each pair with its channel between the halves

The engine after global placement (WE6). Each bank is a pair of macros with an 8 µm channel between the halves, whose pins face it. The pairs stand back to back, four along the north edge and four along the south edge, and the logic fills the middle band and the strip east of the bands, where the pins are.

Engine
------

Bank clocks
~~~~~~~~~~~

Release 1.2 takes each macro's clock pin off the tree before it is built and hangs it after the tree on a leaf buffer beside its bank's registers. WE1 gave both halves of a pair one buffer. Each half's clock pin loads it with 25 fF, so the buffer's output slowed, and the tree's estimate after CTS clocked the pairs 45 to 60 ps after their registers, against a bound of 25 ps. From WE2 on each macro has a buffer of its own (``engine_w32_post_cts.tcl``), sized and placed as in release 1.2. With release 1.4's trees (WE2 and WE4) the macros came 15 to 35 ps after their registers. With release 1.2's trees (WE5 on) they came 1 ps before to 9 ps after.

The lag on the routed engine, from ``make bank-lag`` on WE6 (the last figure of each corner)::

  bank_clock_lag: slow 16 macros, largest lag 19.5 ps
  bank_clock_lag: fast u_bank_qs1.u_macro_lo 13.1 ps after its 10 registers
  bank_clock_lag: fast 16 macros, largest lag 13.1 ps

At SS the macros are clocked 6.8 ps before to 19.5 ps after their registers, and at FF 3.9 ps before to 13.1 ps after. The largest lag is in QS1, whose halves sit at the east end of the north band. ``make bank-lag-fails`` runs the same check with a bound of 0 ps and fails, as it must.

The bank paths keep ample setup slack. In WE6's sign-off, mode func, the worst endpoint whose path starts at a macro's rd_out is ``u_contexts.g_context[1].words[112]`` from QC0's high half, at +577.1 ps at SS, and the worst write into a macro reaches QS0's low half at +598.4 ps. Hold at the macros' pins is the tight side: +15.6 ps at FF on ``u_bank_pc.u_macro_hi/wd_in[9]``, within 1 ps of the engine's worst hold of +14.7 ps.

Congestion under QC1's channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every run before WT2 left one overflowing M4 edge at global route, below the mouth of QC1's channel, where the channel's address and data nets turn into the middle band. The layout picture of WE1 showed the cache's wide read mux settled right under the mouth, and the congestion map put the tightest area at 104% of what detailed routing can fill.

=======  ==================================================  ========  ==============
Run      Change against the run before                       Overflow  Tightest area
=======  ==================================================  ========  ==============
WE1      first layout, one clock buffer a pair               1         104%
WE2      a clock buffer a macro, release 1.4's trees         1         106%
WE3      placement density 0.60 over the whole core          6         110%
WE4      density held to 50% over 10 µm below each mouth     0         109%
WE5      release 1.2's trees, with WE4's blockage            1         —
WT1      the blockage 16 µm deep                             1         —
WT2      the blockage and one site of padding in placement   0         100%
WT3      the padding alone                                   0         99%
WE6      the padding alone, committed                        0         99%
=======  ==================================================  ========  ==============

A lower density over the whole core spread the logic into the channels' mouths and made it worse (WE3). A soft blockage at the mouths cleared the edge in WE4 but came back with release 1.2's trees in WE5 and with a deeper blockage in WT1, because it only pushed the mux to the blockage's edge. One site of padding on every cell in global placement (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1``) spreads the middle band evenly, and it cleared the edge with and without the blockage. WT3 left setup at +30.8 ps at global route, so the padding alone was committed.

The routed engine
~~~~~~~~~~~~~~~~~

WE4 was the first routed engine. A sign-off of its power, drop and slack gave 40.44 mW, a drop of 0.280% from the engine's M6 pins, setup +19.1 ps at SS and hold +14.1 ps at FF. The drop, measured before any grid change, keeps 0.22 points of the engine's share of 0.5%, so the grid stays release 1.2's (design review, W2). The placed check fails on a macro supply pin that no via reaches: on a copy of WE6 with the 110 VDD vias on M4 under ``u_bank_qc1.u_macro_hi`` removed it reported ``placed: FAIL u_bank_qc1.u_macro_hi VDD is not reached by the grid``.

WE6 is the committed engine, with release 1.2's trees, a clock buffer for each macro, repairs without SLVT, threshold recovery at a margin of 20 ps and the padding. The routed ECO and threshold recovery logged::

  eco: hold cells 1376 to 1384, cells 23974 to 23982, 0 routing violations, 0 antenna faults
  recover_vt: before setup WNS 36.8 hold WNS 15.5, cells R 21250 L 2490 SL 242
  recover_vt: 1620 cells moved to a slower threshold; after setup WNS 20.0 hold WNS 15.5, cells R 22837 L 973 SL 172, 0 limit violators

Its sign-off passed all 28 checks that apply (SIGNOFF PASS): setup +25.3 ps at SS, hold +14.7 ps at FF, 40.51 mW (1.44 mW in standard cells, 39.07 mW in the macros), a drop of 0.279%, and a clock arrival at the engine's port registers of 307.7, 215.3 and 163.6 ps at SS, TT and FF, against release 1.2's 304, 213 and 162 ps.

Top
---

The trunk
~~~~~~~~~

WC1, the first top, on the views of WE4, passed every sign-off check but the levels check, because WE4 had no sign-off run of its own, and the record check, which had no row yet. Its static drop at the bumps was 2.46% on VDD and 1.51% on VSS, against the top's share of 2.5%. But the clock reached the spine's registers about 591 ps after the clk pin at SS at the tree's estimate, against release 1.2's 502 ps, and sign-off measured the mean arrival at the port registers at 565.7, 395 and 299 ps at SS, TT and FF, against 473, 336 and 257 ps. A chip balanced to release 1.2 would lose over 90 ps at SS on the result links, so WC1 was no drop-in (design review, W3).

The engine's insertion is release 1.2's within 4 ps, so the trials went to the top's tree, each from WC1's placement to CTS, with the spine's registers' mean arrival at SS as the figure:

=======  ======================================================================  ============
Trial    Change                                                                  Spine (ps)
=======  ======================================================================  ============
WT4      release 1.2's engine and top, rebuilt at the same commit                502
WT5      the derivative's top on release 1.2's engine views                      509
WT6      release 1.2's RTL without the patch, on the derivative's views          600.7
WT7      tree buffers BUFx8 and BUFx12f                                          576
WT8      tree buffers BUFx12f alone                                              538
WT9      BUFx16f on the first trunk level (both levels: 533)                     539
WT10     BUFx16f on the trunk down to the root gate's path, its leaf included    476.5
=======  ======================================================================  ============

WT5 and WT6 show that neither the patch nor the derivative's logic moves the arrival, and that the derivative engine's views make the builder size the trunk down the spine with BUFx4, where it had chosen larger cells for release 1.2's views. Larger cells on the trunk alone (WT7 to WT9) brought the spine to 533 ps at best. WT10 sized the path to the spine's root gate as well and took the spine to 476.5 ps, but its leaf then drove the root gate faster than the engines' pins, which came 31 ps earlier than the spine and which the script's balance can only delay. WC2 keeps that leaf's cell and sizes the rest: the trunk from the root to the leaves of the ungated branches and down to the leaf of the root gate gets BUFx16f (``CLOCK_TRUNK_BUFFER``, ``CLOCK_TRUNK_LEVELS`` and ``CLOCK_TRUNK_TO_GATE``, which only this top sets).

WC2 clocked the spine's registers at 499 ps at SS and 266 ps at FF at CTS, with the engines within 10.8 ps of it and a skew over both levels of 67.2 and 36.8 ps at the tree's estimate. Global route had no overflow, setup +151.2 ps and hold +12.4 ps, with 10,674 cells of which 309 hold cells.

The slew on test_mode
~~~~~~~~~~~~~~~~~~~~~

WC2's sign-off failed the electrical check alone::

  fail slew/func/SS: 2 pins over; worst rebuffer341/A 0.3437 ns (at most 0.32), rebuffer345/A 0.3263 ns (at most 0.32)

Both buffers hang on one net, driven by ``rebuffer340``, a BUFx2 that the timing repair placed beside the test_mode pin at the south edge and that drives about 200 µm of wire up the spine to three buffers of the test_mode tree. Both modes hold test_mode constant by case analysis, so the flow's timer carried no slew on that net and its limits repair never saw it, as in the engine's run E9 (runs, Closure after the allocation change, Slew on the test_mode net). The top's scripted test_mode tree starts at the pin, but the timing repair had moved the branches to three engines' test_mode pins off it onto this buffer of its own, beside the tree's root. With the case analysis lifted, the flow read 363.8, 347.5 and 327.4 ps on the three inputs. The routed ECO now counts and repairs the limits with the case analysis of the ports that a level names in ``LIMITS_FREE_PORTS`` lifted, and the derivative's top names test_mode and scan_en. In WC3 the ECO logged::

  eco: before 3 slew, 0 capacitance, 0 fanout violators; 10674 cells, 309 hold cells
  eco: 7 cells added, 1 resized, 15 nets to route again
  eco: after 0 slew, 0 capacitance, 0 fanout violators; 10681 cells, 315 hold cells

The repair put a BUFx2 (``load_slew1750``) 45 µm up the spine, which splits the wire, and resized the first buffer to an HB1xp67, which now drives only that stretch. The other six new cells are hold cells. The other levels do not set the variable, and their final DEFs stayed byte for byte those of a build of da13907. WC3's sign-off passed every check but the levels check, which needs the engine's sign-off in the same build folder and which the clean-checkout run passes: setup +159.9 ps at SS, hold +14.3 ps at FF and 163.21 mW.

Figures against release 1.2
---------------------------

Both columns come from the clean-checkout run of dfaf1cd: release 1.2's engine E19 and top after the ECO P6, and the derivative's WE7 and WC4, whose final DEFs equal WE6's and WC3's. Power is the sign-off's at SS over the workload run, with every macro at the specification's estimate, and the standard-cell figures leave the macros out.

==============================================  =================  =================  ==============
Figure                                          Release 1.2        Derivative         Limit
==============================================  =================  =================  ==============
Engine setup WNS at SS, sign-off (ps)           +50.8              +25.3              0
Engine setup TNS at SS (ps)                     0                  0
Engine hold at FF, sign-off (ps)                +15.0              +14.7              0
Top setup WNS at SS, sign-off (ps)              +187.0             +159.9             0
Top hold at FF, sign-off (ps)                   +13.4              +14.3              0
Flat setup, func SS (ps)                        +44.9              +17.8              0
Flat hold, func FF (ps)                         +15.1              +15.2              0
Engine cells, synthesized and placed            20,371; 23,758     20,372; 23,982
Engine hold cells after the routed ECO          1,213              1,384
Top cells, synthesized and placed               8,547; 11,228      8,572; 10,681
Top hold cells after the routed ECO             1,338              315
SLVT share, flat                                3.95%              0.65%              25%
Engine power at SS (mW)                         29.07              40.51
of which macros (mW)                            27.58              39.07
Engine standard cells (mW)                      1.493              1.439
Cluster power at SS (mW)                        117.4              163.21
Top standard cells (mW)                         1.160              1.167
Full-load standard cells, make power (mW)       18.917             19.100
Idle share                                      6.54%              4.84%              15%
Static drop, engine, VDD                        0.247%             0.279%             0.5%
Static drop, top at the bumps, VDD              1.766%             2.461%             2.5%
Static drop, summed, VDD and VSS                2.013%, 1.326%     2.740%, 1.781%     3%
Skew over both levels, SS and FF (ps)           55.5, 32.4         59.3, 32.9         100
Engine insertion at SS, TT and FF (ps)          304, 213, 162      308, 215, 164
Mean clk arrival, port registers (ps)           473.4, 336.1,      470.5, 340.8,
                                                257.1              266.5
Engine global-route overflow                    0                  0
==============================================  =================  =================  ==============

The derivative's engine keeps half of release 1.2's setup margin, because threshold recovery moves cells to slower thresholds until every path through them keeps 20 ps, and its worst path is the refill product inside the engine (``u_refill_group.e5_product_low[8]`` into ``e6_refill_minus_length[19]``), not a bank path. The top has fewer cells than release 1.2's, because its scan walk in tree order and the RVT delay cells took it from 1,338 hold cells to 315. The engine has 171 more hold cells than release 1.2's.

Mutants
-------

The derivative's mutants are drawn from the patched RTL with the derivative's define, and run against the locked bench. The engine's check caught 26 of 30 and 17 of 20 in control logic (WE6), with the survivors of release 1.2's engine, draws 1, 13, 14 and 31, and 103, 106 and 111, whose reasons are in the mutants record (runs, Mutants and the tests that answer them). Two draws fell in the bank wrapper, an address register bit stuck at 1 (draw 6) and the write enable register stuck at 1 (draw 90), and both were caught. The sign-off set 16 draws aside by rule, without proof, and drew others in their place, against one in release 1.2's engine. Its note says that each changed only a RAM's idle pins, unused reads, the order of words or scan mode, and the derivative has twice as many macros as release 1.2. The top's check caught 28 of 30 and 17 of 20 (WC3), with the survivors of release 1.2's top after the ECO, draws 0, 29, 92, 100 and 107.

A change that exchanged the two halves of a bank on both the write and the read side would not be seen at the engine's pins, because each half returns exactly the bits that it stored. This was reasoned from the RTL and not probed on the simulator.

What was not run
----------------

- The derivative's macros have typical views only, like release 1.2's, so their timing at SS and FF rests on the 10% derate and their power is the specification's estimate.
- The trials WT1 to WT10 were judged at global route or CTS and not routed.
- Full-load power was measured on the release build only.
