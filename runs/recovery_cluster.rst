Cluster recovery at 1.0 GHz
===========================

Release 1.4's goals for the grade's top (``cluster_1ghz``) are in signoff/cluster_1ghz.toml: the top's own standard-cell power (``power_mw - macro_power_mw``) at most 1.165 mW, 90% of release 1.3's 1.294 mW, and cell area no larger than its 2,114.95 µm² (run GC3). The own checks hold the whole cluster's full-load standard-cell power at 1.0 GHz (``make power TOP=cluster_1ghz``) to 19.80 mW, 90% of release 1.3's 22.005 mW, with idle within 15% of it. The engine's side is in the engine's record (runs, Engine recovery).

The cell-area goal is met, the top's power goal and the full-load goal are not. Both stand as misses, with their best figures and causes, after the attempts below.

Power figures are the sign-off's at SS over the workload run, from its power table. Runs RC1 to RC3 were laid out in a scratch checkout with 4 threads and judged with ``signoff run --only power`` (and ``slack``). RC4 and RC5 are layouts of the committed settings with 8 threads, and RC5 had a whole sign-off run.

Where the power and area went
-----------------------------

In release 1.3 the top's 313 tree buffers drew 0.420 mW and its 3,557 flops 0.552 mW, three quarters of its 1.294 mW. The 221 registers on the ungated clk tree (the time base, the refresh walkers, the reset synchronizers, the registered reset copies and the clk side of the handshake) drew 0.205 mW, and the 276 directly under the spine's root gate 0.166 mW. The tree is long, because it runs the length of the spine to reach the four engine pins, and it holds the spine's registers near 596 ps after the clk pin at SS to match the engines' insertion.

The top's 1,913 hold cells were 7.1% of its cell area. By their endpoints, 1,268 sat on scan inputs (SI), 587 on the candidate inputs into the input queue, whose minimum input delay of 0 ps is the specification's, and 58 elsewhere. The engine walks its chains leaf by leaf in the tree's order after CTS, and kept 28 hold cells on SI in 5,656 flops. The top's chains were stitched by location after global placement and never walked again, so neighbouring flops on different branches needed padding. The top's hold repair also could not use the delay cells (every ``*xp*`` cell was barred), so it padded with BUFx2 and BUFx4.

Attempts
--------

Attempt 1 (run RC1, with release 1.3's engine views) walks the top's chains 16 to 19 in tree order after CTS, with the same script as the engine, which now takes a list of chains and both clock ports. Each chain keeps its flops, its ports and its end rule for synchronizer first stages. Hold repair may use the RVT delay cells HB1 to HB4, as in the engine. Power recovery after the global-route repair and slower leaves (75 ps) were tried with it. The recovery took the top's worst slack from +30.9 to +12.3 ps at global route, and the slower leaves had no cause behind them (design review, P2 and P3), so both were dropped. Hold cells fell from 1,913 to 348 and cells from 11,941 to 10,351, but power only to 1.266 mW.

Attempt 2 (run RC2, engine views of RE2) added threshold recovery on the routed top. With the engine's new views the tree builder reached the engine pins at about 165 ps instead of 250 ps, with 85 BUFx12f along the spine, and the tree rose to 0.532 mW, so the top drew 1.362 mW.

Attempt 3 (runs RC3 to RC5) went to the tree's cells. Trials of the top's tree on its placement at the timer's default activity gave 1.05 mW for the clock group as built, 0.91 mW with leaves at 75 ps and 0.82 mW with BUFx4 and BUFx8 alone below the BUFx16f root. The spine's trees are now built from BUFx4 and BUFx8. Threshold recovery, tried on this layout (RC3), took the worst setup at the ECO from +49.4 to +20.2 ps for 261 cells, which draw under 0.03 mW in all, so it stays off at the top (design review, P2). RC4 was built on the engine of RE3, whose insertion reached 358 ps, and held the spine's registers at 615 ps, which left cand_valid into the root gate at +8.9 ps. RC5 is built on the released engine (RE4).

=======================================  ============  ============  ============  ============  ============  ============
Figure                                   GC3 (1.3)     RC1           RC2           RC3           RC4           RC5
=======================================  ============  ============  ============  ============  ============  ============
Engine views from run                    GE2           GE2           RE2           RE2           RE3           RE4
Top standard-cell power (mW)             1.294         1.266         1.362         1.246         1.287         1.275
Clock group, clock_power_mw (mW)         0.460         0.464         0.560         0.439         0.469         0.460
Tree buffers (mW)                        0.420         0.413         0.532         0.387         0.421         0.410
Flops (mW)                               0.552         0.557         0.558         0.562         0.556         0.556
Hold and delay cells (mW)                0.027         0.013         0.014         0.014         0.018         0.016
Other buffers (mW)                       0.148         0.130         0.115         0.139         0.143         0.146
Hold cells                               1,913         348           147           235           430           287
Cells                                    11,941        10,351        10,261        10,393        10,587        10,467
Cell area (µm²)                          2,114.95                                  1,975.85                    1,979.66
Spine registers' mean clock at SS (ps)   596                           483           577           615           588
Sign-off setup at SS (ps)                +49.7                                     +16.7         +8.9          +23.7
Sign-off hold at FF (ps)                 +13.9                                     +12.3         +14.5         +13.9
=======================================  ============  ============  ============  ============  ============  ============

RC3 includes threshold recovery. Cell area is summed from each final DEF with the kit's LEF sizes, fillers, taps and decaps left out, which gives the sign-off's figure for GC3 and RC5.

RC5 in detail, against GC3: the tree has 411 buffers (296 BUFx4, 75 BUFx8, 40 BUFx16f) where it had 313 (122 BUFx4, 83 BUFx8, 75 BUFx12f, 33 BUFx16f). The flops are 3,462 SDFHx1, 78 SDFHx2, 9 SDFHx3 and 8 SDFHx4 against 3,504, 40, 7 and 6. By threshold there are 10,219 RVT, 186 LVT and 62 SLVT cells against 11,656, 214 and 71. Its 287 hold cells sit on the candidate inputs (206), scan inputs (40) and register paths (41).

What moved
----------

The worst setup at sign-off in RC5 is cand_data[26] into ``u_spine.u_input.candidate_hit[1]`` at +23.7 ps. cand_valid into the enable of the spine's root clock gate keeps +34.2 ps, against +49.7 ps in release 1.3, because the released engine's view spreads its insertion wider (285 to 360 ps at SS, against 313 to 353 ps) and the spine's registers sit near 588 ps. Hold at FF is +13.9 ps, and the clock slew at the registers 38.3 ps at typical.

Full load
---------

``make power TOP=cluster_1ghz`` on RC5 and RE4 measured 20.291 mW of standard-cell power at full load, against 22.005 mW in release 1.3, and idle 1.136 mW, 5.60% of it. The goal of 19.80 mW is missed by 0.49 mW.

======================  ==============  ==============
Group (mW)              Release 1.3     Release 1.4
======================  ==============  ==============
Sequential              7.647           7.639
Combinational           8.783           8.259
Clock                   5.575           4.394
Leakage (in the above)  0.733           0.479
Standard cells          22.005          20.291
Idle                    1.417           1.136
======================  ==============  ==============

The same run split by level (a timer session on the same activity, with each cell's power) gives 4.417 mW for each engine and 2.622 mW for the top. In each engine the flops draw 1.632 mW, logic 1.264 mW, the tree 0.840 mW, inverters 0.351 mW and hold and delay cells 0.099 mW. The flops and their clock pins are the largest share, 38% of the whole, and they moved by 0.01 mW, because the registers and their gating are the RTL's.

What limits the missed goals
----------------------------

The top's power is three quarters clock: its flops (0.556 mW, of which the 497 registers on the ungated tree and directly under the root gate drew two thirds in release 1.3) and its tree (0.410 mW), which must run the length of the spine and hold the registers about 300 ps after the engine pins to match the engines' insertion. Neither the registers that the plan keeps running nor the spine's length is a setting of the layout. The best figure is RC3's 1.246 mW, which threshold recovery reached by spending the root-gate enable's slack, and the best without it RC5's 1.275 mW.

At full load the flops' 7.64 mW did not move, and the tree changes and threshold recovery took 1.7 mW off the rest. A further 0.49 mW would need the engines' ungated registers gated (about 0.15 mW an engine at the workload, more at full load) or fewer hold cells in the engines, which draw 0.40 mW at full load, 0.26 mW of it in the 565 cells of each engine on the bank inputs (the same timer session, each hold cell traced to its endpoint). These are an RTL change and a clock-plan change, and even together with them the bound would be close. Both are proposals in the engine's record.

What failed on the way
----------------------

- The stock flow's power recovery after global route asks for a power report that names no corner, which stops a session with two corners loaded. The recovery was called from the flow's own hook instead, and then dropped for the reasons above.
- The first threshold recovery on a trial engine failed its own check: the full timing read 0.7 ps under the floor of 20 ps after moves that each had kept their own paths above it. The stage now takes back moves on and beside the paths under the floor, and fails if that does not restore them.
