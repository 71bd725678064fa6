Engine recovery at 1.0 GHz
==========================

Release 1.4 recovers standard-cell power and area that the 1.0 GHz engine (``engine_1ghz``) spent in closing, with its function, outline, pins, budgets and every target of the specification unchanged. The goals are in signoff/engine_1ghz.toml: standard-cell power (``power_mw - macro_power_mw``) at most 1.524 mW, 90% of release 1.3's 1.693 mW, and cell area no larger than its 4,273.15 µm² (run GE2, the clean-checkout run of release 1.3). The changes were reviewed before any setting was committed (design review, P1 to P9).

Every power figure here is the sign-off's at SS, averaged over the workload run, from its power table (build/signoff/NAME/power/instances.tsv). Runs RE1 to RE3 and the trials were laid out in scratch checkouts with 4 or 6 threads and judged with ``signoff run --only power`` (and ``slack`` where a slack is given). Run RE4 is the layout of commit 7a338a7's settings with 8 threads and a whole sign-off run. Its final DEF equals, byte for byte, that of its trial with 4 threads.

Where the power went
--------------------

In release 1.3 the tree's 829 buffers drew 0.424 mW against 0.550 mW for all 5,656 flops. The CTS log gave the cause: the leaves aimed at the library's slew of 37.5 ps, so each leaf buffer drove about eight registers (679 leaves), and the tree was 9 to 11 levels deep::

  [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 37.5 ps at the registers
    (the libraries' pace and -load_ratio; -max_slew sets another) and drive 24 pin(s) at most
  [INFO CTS-0100]  Leaf buffers 679
  [INFO CTS-0901]  Latency 368.0 - 379.0 ps, skew 11.0 ps, largest slew at a register 37.1 ps

By region, at the workload, the root-gated trunk (169 buffers, driving 367 ungated flops, the 8 bank clock buffers and the 45 leaf gates) drew 0.238 mW, the 12 buffers from the clk port to the root gate 0.045 mW, and all gated subtrees together about 0.14 mW. The latest clock path ran through eight buffer stages after the root gate, several with a fanout of one or two, which balance the ungated registers against the gated branches.

Synthesis placed 4,496 LVT and 202 SLVT cells. The repairs after the tree then moved cells to faster thresholds until 4,250 LVT and 1,066 SLVT cells stood in the final layout, 0.134 mW of leakage and dynamic power between them. Most of them ended on paths that kept far more than the worst slack.

Synthesis clock gating was tried on the engine's netlist: it found one enable shared by 5 bits, because the RTL's banks with a common enable already have leaf gates. The 367 ungated registers (``u_cache.entry_rank``, ``u_contexts.elders``, ``u_contexts.waits_on``, ``u_contexts.ready_count`` and the pipeline's context registers) have no common enable, so clock gating is not a setting of this release.

Attempts
--------

Attempt 1 (run RE1) aimed the leaves at 60 ps at SS and let them take up to 64 registers within 40 µm. Sign-off's limit is 60 ps at typical, and typical slews run about 0.65 of SS. The trials on release 1.3's placement had shown fewer buffers for the same latency. Power recovery after the global-route repair (the stock flow's ``repair_timing -recover_power``) was tried with it: the repair took every move back in the engine, and at the top it took the worst slack from +30.9 to +12.3 ps, so it was dropped (design review, P2). The tree fell to 548 buffers and 0.345 mW, but the slower edges cost setup after the tree (the repair started at −52.8 ps against −20.6 ps), and the repairs moved about 600 more cells to SLVT. The engine gained only 0.030 mW.

Attempt 2 (run RE2) added a threshold-recovery stage after the timing ECO on the routed level (flow/scripts/recover_vt.tcl). It moves an LVT or SLVT cell to its RVT twin, which has the same footprint and pins, so no wire changes. It keeps the move only where every path through the cell and through its drivers keeps 20 ps, then times the level again in full and takes back the moves on and beside the paths that fall under the lower of 20 ps and the ECO's own worst slack. It fails on a worse setup or hold than the ECO left, or on a broken limit. On RE1's layout it moved 3,418 cells, left the worst setup at +14.7 ps and hold at +15.2 ps in the flow's extraction, and took the engine to 1.597 mW.

Attempt 3 (runs RE3 and RE4) went to the two causes that the breakdown still showed. Trials of the tree on the same placement showed that BUFx12f and BUFx6f drew more internal power for the same leaves, so the tree below its BUFx12f root is built from BUFx4 and BUFx8 (run RE3, 1.562 mW). The repairs from the tree on may no longer use SLVT cells, because they had added about 750 SLVT cells on paths that RVT and LVT close as well. The recovery stage also tries LVT for an SLVT cell that RVT would slow too much. Run RE4 has both, 1.510 mW, and meets the goal.

=======================================  ==============  ==============  ==============  ==============  ==============
Figure                                   GE2 (rel. 1.3)  RE1             RE2             RE3             RE4
=======================================  ==============  ==============  ==============  ==============  ==============
Standard-cell power (mW)                 1.693           1.663           1.597           1.562           1.510
Clock group, clock_power_mw (mW)         0.441           0.363           0.363           0.340           0.338
Tree buffers (mW)                        0.424           0.345           0.345           0.312           0.310
Flops (mW)                               0.550           0.551           0.551           0.548           0.549
Clock gates (mW)                         0.018           0.018           0.018           0.029           0.028
Hold and delay cells (mW)                0.027           0.030           0.028           0.027           0.030
Other cells (mW)                         0.675           0.719           0.655           0.646           0.592
Cell area (µm²)                          4,273.15        4,196.81        4,196.81        4,236.23        4,201.23
Sign-off setup at SS (ps)                +26.3                           +25.1           +24.9           +24.2
Sign-off hold at FF (ps)                 +14.9                           +14.8           +15.0           +14.0
=======================================  ==============  ==============  ==============  ==============  ==============

RE1 was judged for power only. Cell area is summed from each final DEF with the kit's LEF sizes, fillers, taps and decaps left out, which gives the sign-off's figure for GE2 and RE4.

=======================================  ====================================  ====================================  ====================================
Cells                                    GE2 (release 1.3)                     RE2                                   RE4
=======================================  ====================================  ====================================  ====================================
Tree buffers                             829: 552 BUFx6f, 125 BUFx4,           548: 270 BUFx6f, 147 BUFx12f,         462: 284 BUFx8, 162 BUFx4,
                                         100 BUFx12f, 52 BUFx8                 70 BUFx4, 61 BUFx8                    16 BUFx12f
Flops by size (x1, x2, x3, x4)           5,254, 342, 23, 37                    5,390, 186, 28, 52                    5,256, 318, 35, 47
Cells by threshold (RVT, LVT, SLVT)      19,942, 4,250, 1,066                  22,082, 1,323, 1,207                  22,132, 2,033, 467
Hold cells on bank inputs                435                                   506                                   565
Hold cells on input-port paths           231                                   193                                   181
Hold cells, register to register         358                                   328                                   392
Hold cells on output ports               121                                   122                                   93
Hold cells on scan inputs (SI)           16                                    17                                    24
Hold cells in all                        1,161                                 1,166                                 1,255
=======================================  ====================================  ====================================  ====================================

Hold cells are counted by tracing each one forward to its endpoint and back to its start through buffers and delay cells. The bank inputs took more hold cells in RE4, because the banks' own clock buffers are now BUFx8 and BUFx4, which the flow places so that a bank's clock lands where its registers' does, and the arrivals at the bank pins moved by a few ps. All hold cells together draw about 0.025 mW.

What moved
----------

The tree's insertion, as the engine's timing view gives it at SS, went from 313 to 353 ps (GE2) to 285 to 360 ps (RE4), and at FF from 165 to 189 ps to 147 to 185 ps. The CTS log of RE4 gives::

  [INFO CTS-0901]  Latency 348.2 - 383.9 ps, skew 35.7 ps, largest slew at a register 59.4 ps, wire 17560 um

The worst setup paths at sign-off are now register paths of the refill queue, ``u_refill_queue.e5_product_high[0]`` into ``e6_refill_minus_burst[18]`` at +24.2 ps, and ``e6_flags[3]`` into the cache at +25.5 ps. On the inputs, in the flow's extraction of RE4, req_op[1] into the table's clock gate keeps +21.4 ps at SS and the register inputs +24.8 ps, against about +26 ps in release 1.3, and the inputs' worst hold at FF is +22.9 ps, so the input window is about as wide as before. The clock slew at the registers stays under 60 ps at SS, and the sign-off's clock check, which holds it to 60 ps at typical, passed.

What failed on the way
----------------------

======  ===============================================================  ==============================================================
Trial   Settings                                                          Result
======  ===============================================================  ==============================================================
RT1     Release 1.3's tree, threshold recovery (RVT only)                 1.647 mW: recovery alone gains 0.047 mW
RT2     Leaves at 50 ps, 32 registers within 30 µm, clock gates copied    1.717 mW: the tree builder turned the 45 gates into 238,
        by the tree builder, threshold recovery                           which drew 0.103 mW against 0.018 mW, and the insertion fell
                                                                          by about 50 ps
RT3     Leaves at 50 ps, 32 registers within 30 µm, threshold recovery    the recovery stage failed: after its moves the full timing
                                                                          read 1.1 ps under the ECO's worst slack, on a path beside the
                                                                          moved cells, which led to the take-back step
RT4     Gate copies with a skew limit of 45 ps                            the ECO's hold repair left a setup miss of −4.0 ps and failed
GR      Power recovery after the global-route repair                      no cell changed in the engine, and the top lost 18.6 ps
======  ===============================================================  ==============================================================

Copying the clock gates makes the gated branches shallower, which the review named as the next step (P4), but each copy's clock pin toggles on every cycle, and in this design that costs more than the buffers it saves. The clock plan was therefore not changed.

Proposals for a later release
-----------------------------

- The 367 ungated registers under the engine's root gate draw 0.15 mW at the workload with their leaf buffers about 0.09 mW more. ``u_cache.entry_rank`` (64 bits), ``u_contexts.elders`` and ``u_contexts.waits_on`` (36 bits each) and ``u_contexts.ready_count`` change only on an issue or a retire, and a leaf gate on each would stop them in between. This is an RTL change.
- Clocking each bank a little ahead of its address and data registers would remove most of the 565 hold cells on the bank inputs at the cost of the same time on the write paths' setup. This changes the clock plan.
- Deriving the engine's minimum input delay from the built trees, rather than from the 50 ps skew allowance, would remove most of the 181 hold cells on the input paths and widen the input window. This changes a port budget.
