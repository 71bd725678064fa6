ECO after detailed routing
==========================

Release 1.0 (runs E12 and C10) met hold at FF by 1.9 ps in the engine and 2.2 ps at the top, and flat timing across both levels by 2.6 ps. The flow repairs hold on global-route parasitics, to 8 ps in the engine, and detailed routing took about 6 ps of that on the GC bank's write data into the SRAM. Nothing repaired timing after detailed routing, so the wires that sign-off extracts were never repaired against.

Each level now has a timing ECO between fill and the finish step (commits 22dadff and 7bf4e9f). It reads the filled database ``5_3_fillcell.odb`` with the level's functional constraints, extracts the routed wires with the kit's rules and reads the SPEF once for each corner, so that the fast corner is timed on extracted wires too. It then:

1. reports setup and hold at both corners, slew, capacitance and fanout violators, and the cell count,
2. removes the fillers and repairs slew and capacitance, hold at both corners to ``ECO_HOLD_MARGIN``, and setup only where it misses,
3. legalizes the new and resized cells with every unchanged cell locked, and unlocks them again,
4. takes the wires off every net whose pins changed or whose cells were added, resized or moved, and routes those nets again by an incremental global route and a detailed route,
5. fills the rows again, joins the supplies, extracts again and reports the same figures,
6. writes ``5_4_eco.odb``, which becomes ``5_route.odb`` for the finish step.

The stage fails on a router violation, an antenna fault, or a negative setup or hold slack or a limit violator left after it. Make reruns it when the route stage's inputs, the script or the hold options change. ``ECO_HOLD_MARGIN`` is 15 ps at both levels. The plan derives it under Budgets, Hold margin after routing.

Slack kept in hand
------------------

Runs E13 and C11 let the router's hold repair keep slack in hand at ends that already met the margin, as it does by default. The engine then took 413 hold cells and the top 2,052 (18% of the top's cells), and the repair reached the margin after 74 and 1,038 of them. Run E13 passed sign-off's slack and electrical items with hold +18.4 ps at FF. Runs E14 and C12 stop the repair at the margin (commit 7bf4e9f). The engine then needs 4 hold cells and 5 resized cells, and the top 478 hold cells.

Results
-------

Runs E13 and C11 started from an empty build folder on a worktree, with 8 threads. Run E14 reran the engine from the ECO on, because nothing before it had changed, and run C12 reran the top from synthesis on the engine's new views. The ECO's own figures are on its extraction, read once for each corner. The sign-off figures come from ``signoff run --only slack,electrical`` on the final DEF and GDS, and the hold slack at FF is the worst of modes func and shift, which agreed in runs E12, E14 and C12. The engine's database before the ECO is the same as that of run E12 (23,754 cells, identical figures at global route), so E12's sign-off figures stand for it. The top's is not the same as that of C10, because its netlist follows the engine's views.

===================================  ==========  ==========  ==========  ==========
Engine                               Before      E13         E14         Limit
===================================  ==========  ==========  ==========  ==========
Setup WNS, SS, ECO (ps)              +44.9       +44.9       +44.9       0
Setup WNS, FF, ECO (ps)              +263.9      +264.0      +263.9      0
Hold WNS, SS, ECO (ps)               +40.7       +52.5       +49.4       0
Hold WNS, FF, ECO (ps)               +3.4        +18.5       +15.7       0
Slew and capacitance violators       0           0           0           0
Setup slack, func SS, sign-off (ps)  +50.8       +50.8       +50.8       0
Hold slack, FF, sign-off (ps)        +1.9        +18.4       +15.0       0
Electrical items passed              13 of 13    13 of 13    13 of 13
Router violations after the ECO      0           0           0           0
Sign-off drc and routing             pass        not run     pass
Cells (no fill or taps)              23,754      24,167      23,758
Hold cells                           1,209       1,622       1,213
Nets routed again                                830         18
===================================  ==========  ==========  ==========  ==========

===================================  ==========  ==========  ==========  ==========
Cluster top                          C11 before  C11         C12 before  C12
===================================  ==========  ==========  ==========  ==========
Setup WNS, SS, ECO (ps)              +152.8      +152.9      +178.0      +178.0
Setup WNS, FF, ECO (ps)              +414.5      +414.6      +421.5      +421.5
Hold WNS, SS, ECO (ps)               +25.8       +50.7       +33.2       +33.7
Hold WNS, FF, ECO (ps)               +7.3        +20.1       +9.4        +15.0
Slew and capacitance violators       0           0           0           0
Setup slack, func SS, sign-off (ps)  not run     not run     not run     +187.3
Hold slack, FF, sign-off (ps)        not run     not run     not run     +13.7
Electrical items passed              not run     not run     not run     13 of 13
Router violations after the ECO                  0                       0
Sign-off drc, routing and clocks     not run     not run     not run     pass
Cells (no fill or taps)              11,101      13,153      10,718      11,196
Hold cells                           1,004       3,056       839         1,317
Nets routed again                                4,461                   960
===================================  ==========  ==========  ==========  ==========

The sign-off lines of runs E14 and C12::

  figures: period_ns=1.176 setup_slack_ns=0.050762 hold_slack_ns=0.014993
  figures: period_ns=1.176 setup_slack_ns=0.18734 hold_slack_ns=0.01366

Sign-off's drc item passed on the engine, on 36 of the die's 180 windows, with 16,596 markers in rules that stock blocks break too, which it does not judge. Its routing item passed all 6 items. The marker count is the same as in run E12. On the top, drc, routing and the 16 items of clocks passed, with the deck on 162 of 806 windows and 107,854 markers in the stock rules (107,054 in run C10). The top's drc item took 41 minutes, the engine's 9.5.

The ECO's own hold figure at FF read 0.1 to 0.7 ps above sign-off's in the engine and 1.3 ps above it at the top. Its setup figure in the engine read 5.9 ps below sign-off's. Setup did not move at either level. In the engine the worst hold path at FF is now a scan shift path into an SI pin, which the functional mode also times (``u_contexts.g_context[3].words[54]`` to ``words[59]``, +15.0 ps), next to the inputs of the QC1 bank's SRAM (+15.1 ps). At the top the worst are paths between the spine's own registers (+13.7 ps).

The ECO took about 25 s in the engine and 15 s at the top, of which detailed routing took 1 to 2 s. From an empty build to the views, the engine took about 4 minutes and the top 3 minutes. The slack and electrical items took 3.6 minutes on the engine and 1.6 on the top.

Flat timing
-----------

``make flat-timing`` on runs E14 and C12, compared with each level's sign-off figures:

=====  ======  ==========  =========  =================================
Mode   Corner  Setup (ps)  Hold (ps)  Hold, flat minus alone (ps)
=====  ======  ==========  =========  =================================
func   SS      +44.9       +33.7      engine −14.1, top +7.7
func   FF      +422.2      +15.0      engine 0.0, top +1.3
shift  SS      +424.8      +33.7      engine −14.1, top +7.7
shift  FF      +817.5      +15.0      engine 0.0, top +1.3
=====  ======  ==========  =========  =================================

Every mode and corner passes. At SS the flat worst hold path lies at the top, so the engine's own worst path (+47.8 ps) is not the one compared. The paths across the engine boundary keep at least 70.4 ps of hold at FF. ``make skew`` gave a spread of 55.5 ps at SS and 32.3 ps at FF over all 26,066 clk sinks, within 100 ps. The top's tree differs from that of run C10 (52.3 ps at SS), because its netlist and placement follow the engine's new views.

What was not run
----------------

The whole sign-off was not run on these layouts. Only the slack and electrical items ran on both levels, with drc, routing and antenna on the engine and drc, routing, antenna and clocks on the top. The kit has no antenna rules, so that item was not applicable. Equivalence, power, IR drop and the own checks other than flat timing were not run again. The figures that rest on the SRAM's typical-only Liberty are estimates. The handling of DRT-1231, which takes the wires off the nets of a pin without an access point and routes once more, was never exercised, because no run stopped on it. The recorded sign-off figures held the release's hold slack (1.9 and 2.2 ps) and the top's setup slack (+178.3 ps), so they were recorded again from runs E14 and C12 with the sign-off command's bench, size, placement, routing, power, slack, constrained and exceptions checks, before the clean-checkout run of release 1.1 (runs E15 and C13), whose record check passed.
