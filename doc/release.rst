Carson-TM release notes
=======================

Release 1.5
-----------

Release 1.5 is commit 4cf58a2, built from commit dfaf1cd: a derivative of release 1.2's cluster whose banks are each built from two ``fakeram7_256x32`` macros, for a chip whose memory source offers only 32-bit words, beside releases 1.2 and 1.4, which the same checkout still builds. One ``make signoff`` in a clean checkout of dfaf1cd (runs E19, C17 and P6 for release 1.2, GE4 and GC5 for the grade, WE7 and WC4 for the derivative) gave SIGNOFF PASS for the derivative's engine (29 checks) and top (30), and the same verdicts as release 1.4 for the other five configurations. Every own check passed on the derivative's top, with each run that must fail failing. ``make release`` passed the release bars of both derivative levels. The final DEFs of release 1.2's three levels and of the grade's two equal those of a layout-only build of da13907, and release 1.2's equal the digests recorded for the clean-checkout build of b6938af. ``make handoff RELEASE=1.5`` collects the derivative's set. Commit 4cf58a2 differs from dfaf1cd only in the arrival check's reference, which now takes release 1.2's mean over the top's clk registers from its hand-off log, like the derivative's figure, instead of its sign-off mean over the port registers, and ``make arrival`` and ``make arrival-fails`` were run again at 4cf58a2 on the same build. Later commits change only documents and run records.

Changes since 1.4
~~~~~~~~~~~~~~~~~

- Two new configurations, ``engine_w32`` and ``cluster_w32``, each with its own constraints, design description, layout settings, build folder and sign-off configuration on the locked limits of the derivative. They are synthesized from the patched RTL with the define ``TM_BANK_256X32``, under which the bank wrapper holds ``u_macro_lo`` and ``u_macro_hi`` in place of ``u_macro``. The netlists of the other levels do not change.
- The engine keeps release 1.2's outline, pins, bank bands and grid. Each bank is a pair of macros with its pins facing an 8 µm channel between the halves, each macro has a clock leaf buffer of its own, and global placement pads every cell by one site, which cleared the one overflowing edge below QC1's channel. From release 1.4 it takes the repairs without SLVT and threshold recovery, and keeps release 1.2's trees.
- The top keeps release 1.2's outline, pins, grid and trees. Its clk trunk is built from BUFx16f down to the leaves of the ungated branches and to the leaf of the spine's root gate, which holds the clock arrival at its pins to release 1.2's. It walks its scan chains in the order of its tree and pads hold with the RVT delay cells, as the grade's top does.
- The routed ECO counts and repairs slew and capacitance with the case analysis of test_mode and scan_en lifted on the derivative's top, because sign-off checks those nets too.
- Own checks for the derivative: the bank pairs and release 1.2's pin shapes in the floorplan check, the bank clock lag (``make bank-lag``), the clock arrival against release 1.2's top (``make arrival``), each with a run that must fail, and a placed check that fails on a macro supply pin that no via reaches. The simulation model of the 256x32 macro has a unit test that fails on the kit model's write behaviour.
- Design review rows W1 to W6 cover the plan. ``make signoff`` runs the derivative after the grade in its second half, ``make release`` takes seven configurations, and continuous integration adds the derivative's lock, design and bench checks, its engine through global placement with the early sign-off, and the equivalence of its placed netlist.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  =====================  =====================  =====================
Target                                         Limit                  Release 1.2            Derivative
=============================================  =====================  =====================  =====================
Main clock, engine (SS)                        1176 ps                setup +50.8 ps         setup +25.3 ps
Main clock, top (SS)                           1176 ps                setup +187.0 ps        setup +159.9 ps
Hold at FF, engine and top                     ≥ 0                    +15.0 ps, +13.4 ps     +14.7 ps, +14.3 ps
Flat timing, both levels, both modes           ≥ 0                    setup +44.9 ps         setup +17.8 ps
Flat hold, SS and FF                           ≥ 0                    +33.7 ps, +15.1 ps     +36.1 ps, +15.2 ps
Skew over both levels                          100 ps                 55.5 ps at SS          59.3 ps at SS
Mean clk arrival, top's registers (ps)         release 1.2's ± 25     469.5, 332.0, 253.1    465.2, 335.6, 261.6
Mean clk arrival, port registers (ps)          recorded               473.4, 336.1, 257.1    470.5, 340.8, 266.5
Idle standard-cell power                       15% of full load       6.54%                  4.84%
Full-load standard-cell power                  recorded               18.92 mW               19.10 mW
SLVT share                                     25% of cells           3.95%                  0.65%
Power at SS, engine and cluster                recorded               29.07, 117.4 mW        40.51, 163.21 mW
Static IR drop, engine                         0.5%                   0.25%                  0.28%
Static IR drop, top (VDD)                      2.5%                   1.77%                  2.46%
Static IR drop, both levels summed             3% per rail            VDD 2.01%, VSS 1.33%   VDD 2.74%, VSS 1.78%
Engine cells, synthesized                      about 22,000           20,371                 20,372
Cell area, engine and top                      recorded               4,126.69, 2,062.43     4,155.52, 2,014.58
Latency without contention                     18 cycles              16                     16
Throughput, ports rotating                     1,000 per 1,000        1,000                  1,000
Engine mutants caught                          26 of 30               26 of 30               26 of 30
Top mutants caught                             26 of 30               28 of 30               28 of 30
=============================================  =====================  =====================  =====================

The hand-off set of release 1.5 (``make handoff RELEASE=1.5``) holds the same 22 files as release 1.2's, taken from build/engine_w32 and build/cluster_w32, under build/handoff/1.5. The abstracts of both levels have release 1.2's size and pin shapes. The chip needs the 256x32 macro's LEF and Liberty view in place of the 256x64 one.

Known limits
~~~~~~~~~~~~

- The top's static drop on VDD is 2.461% against its share of 2.5%, with the derivative's 64 macros taken at the specification's estimate of 1.5 mW each. A bump map with fewer VDD bumps than release 1.2's, or a higher macro power in the memory source's own views, would need more metal in the top's grid over the engines, which was not built.
- The 256x32 macro, like the 256x64 one, has typical-only views, so its timing at SS and FF rests on a 10% derate and its power is an estimate.
- Hold at the macros' write pins keeps +15.6 ps at FF, and the worst flat setup is +17.8 ps, inside an engine.
- The limits of release 1.2 below hold for the derivative too.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- The items of release 1.2 below, except those of its ECO, hold for the derivative.
- The derivative's views were not timed against a chip's clock tree.

Release 1.4
-----------

Release 1.4 is commit da13907: the 1.0 GHz grade with standard-cell power and area recovered, beside release 1.2, which the same checkout still builds. Release 1.3's grade is built from its own commit, 6a0f391, because release 1.4 changed the grade's layout settings. One ``make signoff`` in a clean checkout of da13907 (runs E18, C16 and P5 for release 1.2, GE3 and GC4 for the grade, 68 minutes on eight threads a half) gave SIGNOFF PASS for the engine, release 1.1's top, the top after the STATUS.IDLE ECO and the grade's engine, and SIGNOFF OPEN for the grade's top, whose only open item is its power goal, listed in signoff/pending. Every own check passed on the top after the ECO. On the grade's top every own check passed but the full-load power bound, which is a listed miss. ``make release`` passed the release bars of the four signed-off configurations, and failed the grade's top on its open goal. Release 1.2's record checks passed with every recorded figure unchanged, and its three final DEFs equal those of the clean-checkout build of b6938af byte for byte. ``make handoff RELEASE=1.1`` still collects release 1.1's set on that build. Later commits change only documents, run records and the grade's pictures.

Changes since 1.3
~~~~~~~~~~~~~~~~~

- Goals in the grade's sign-off configurations: standard-cell power at most 90% of release 1.3's at each level (1.524 mW for the engine, 1.165 mW for the top), cell area no larger, and the tree's power recorded. ``make power`` on the grade's top also holds full-load standard-cell power to 19.80 mW, 90% of release 1.3's, and ``make power-load-fails`` shows that bound failing.
- The grade's engine aims its clock leaves at 60 ps at SS in clusters of up to 64 registers within 40 µm, builds its tree from BUFx4 and BUFx8 below the BUFx12f root, keeps the repairs from the tree on to RVT and LVT cells, and after the timing ECO moves LVT and SLVT cells to a slower threshold where every path through them keeps 20 ps (a new layout stage that routes nothing). The grade's top builds its trees from BUFx4 and BUFx8, walks its scan chains in the order of its tree after CTS, and pads hold with the RVT delay cells. Release 1.2's levels set none of these, and their layouts are unchanged.
- No RTL, outline, pin, budget or clock-plan change. Design review rows P1 to P9 cover the changes, and the run records Engine recovery and Cluster recovery give each attempt, what it gained and what failed on the way.
- ``make handoff`` collects release 1.4 under build/handoff/1.4, ``RELEASE=1.2`` and ``RELEASE=1.1`` still collect the earlier sets, and ``RELEASE=1.3`` stops with the commit that builds it.

Figures against the goals
~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  =====================  =====================  =====================
Figure                                         Goal or limit          Release 1.3            Release 1.4
=============================================  =====================  =====================  =====================
Engine standard-cell power                     1.524 mW               1.693 mW               1.510 mW
Engine cell area                               4,273.15 µm²           4,273.15 µm²           4,201.23 µm²
Top standard-cell power                        1.165 mW               1.294 mW               1.275 mW (missed)
Top cell area                                  2,114.95 µm²           2,114.95 µm²           1,979.66 µm²
Full-load standard-cell power                  19.80 mW               22.005 mW              20.291 mW (missed)
Idle standard-cell power                       15% of full load       6.44%                  5.60%
Engine tree power                              recorded               0.441 mW               0.338 mW
Top tree power                                 recorded               0.460 mW               0.460 mW
Main clock, engine (SS)                        1000 ps                setup +26.3 ps         setup +24.2 ps
Main clock, top (SS)                           1000 ps                setup +49.7 ps         setup +23.7 ps
Hold at FF, engine and top                     ≥ 0                    +14.9 ps, +13.9 ps     +14.0 ps, +13.9 ps
Flat timing, both levels, both modes           ≥ 0                    setup +24.8 ps         setup +14.6 ps
Skew over both levels                          100 ps                 54.5 ps at SS          74.6 ps at SS
=============================================  =====================  =====================  =====================

The hand-off set of release 1.4 holds the same 22 files, with the abstracts' size and pin shapes of releases 1.2 and 1.3. Only the timing views, parasitics and constraints change: the engine reaches its registers 341 ps after its clk pin at SS (350 ps in release 1.3), and the top's port registers 560 ps after the cluster's (562 ps).

Known limits
~~~~~~~~~~~~

- The top's power goal is missed by 0.110 mW and the full-load goal by 0.49 mW. The top's flops and tree are three quarters of its power, and the flops of both levels 38% of full load, and both follow the registers that the RTL keeps clocked (runs, Cluster recovery). The gains left are proposals for a later release: leaf gates on the engine's ungated registers (RTL), and clocking the banks ahead of their registers (clock plan).
- Margins are thinner than in release 1.3: cand_valid into the spine's root clock gate keeps +34.2 ps, the worst flat setup is +14.6 ps, and skew over both levels is 74.6 ps of 100 ps, because the engine's tree of smaller buffers spreads its insertion over 285 to 360 ps at SS.
- The limits of release 1.3 below hold, but for the input window, which keeps about the same width.

Release 1.3
-----------

Release 1.3 is commit 6a0f391: the 1.0 GHz grade of the cluster, closed with clk at 1000 ps at SS, 0.63 V and 100 C, beside release 1.2, which the same checkout still builds. One ``make signoff`` in a clean checkout of that commit (runs E17, C15 and P4 for release 1.2, GE2 and GC3 for the grade, 90 minutes on eight threads a half) gave SIGNOFF PASS for all five configurations: the engine (29 checks), release 1.1's top (30), the top after the STATUS.IDLE ECO (31), the grade's engine (29) and the grade's top (30). Every own check passed on both tops after the ECO and of the grade, and ``make release`` on the same build passed the release bars for all five (50 minutes as ``make -j5 release CORES=3``). Release 1.2's record checks passed with every recorded figure unchanged, and the final DEFs of its engine, release 1.1's top and the top after the ECO equal those of the clean-checkout build of b6938af byte for byte. Later commits change only documents and run records, the grade's pictures and the ``make images`` target that draws them, and a guard that stops ``make signoff`` in a dry run.

Changes since 1.2
~~~~~~~~~~~~~~~~~

- The 1.0 GHz grade: levels ``engine_1ghz`` and ``cluster_1ghz``, synthesized from the patched RTL, so that STATUS.IDLE is built in rather than ported, with their own constraints, design descriptions, settings and sign-off configurations on the grade's locked limits. Outlines, pins, floorplan, grid, scan and the clock plan are release 1.2's. The constraints set the period to 1000 ps, the engine's port budgets to 600 ps outside the engine (365 ps left inside), the scan ports of the top to 400 ps in mode func, and the crossing and reset bounds to 1000 ps in both modes. No RTL, floorplan or layout setting changed: synthesis at 1000 ps builds the update's sums with carry-lookahead logic where it built ripple chains at 1176 ps (plan, section 1.0 GHz grade, and run record 1.0 GHz grade).
- ``make signoff`` runs release 1.2's three configurations and the grade's two side by side, and ``make release`` takes all five. ``make handoff`` collects release 1.3 under build/handoff/1.3, and ``RELEASE=1.2`` and ``RELEASE=1.1`` collect the earlier sets.
- The interface gives the grade's clock and its effect on ticks and rates, and the integration notes give the grade's budgets, insertion delays, reference registers, boundary timing and views.
- Continuous integration adds the lock, design and bench checks of both grade configurations, the grade's engine through global placement with its early sign-off, and the equivalence of its placed netlist.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  =====================  ==========================================
Target                                         Limit                  Release 1.3, 1.0 GHz grade
=============================================  =====================  ==========================================
Main clock, engine (SS)                        1000 ps                setup +26.3 ps, hold +14.9 ps at FF
Main clock, top (SS)                           1000 ps                setup +49.7 ps, hold +13.9 ps at FF
Flat timing, both levels, both modes           ≥ 0                    setup +24.8 ps, hold +15.0 ps
Skew over both levels                          100 ps                 54.5 ps at SS
Idle standard-cell power, at 1000 ps           15% of full load       6.44%
SLVT share                                     25% of cells           3.84% flat, 4.22% in the engine
Static IR drop, both levels summed             3% per rail            VDD 2.33%, VSS 1.54%
Latency without contention                     18 cycles              16
Throughput, ports rotating                     1,000 per 1,000        1,000
Engine mutants caught                          26 of 30               26 of 30
Top mutants caught                             26 of 30               28 of 30
=============================================  =====================  ==========================================

The hand-off set of release 1.3 (``make handoff``) holds the same 22 files as release 1.2's, taken from the grade's engine and top, under build/handoff/1.3. The abstracts of both levels have release 1.2's size and pin shapes.

Known limits
~~~~~~~~~~~~

- The grade's engine inputs keep about 26 ps between their SS maximum and their FF minimum, and cand_valid into the spine's root clock gate keeps 49.7 ps, which a later rise of the engine's insertion delay would take one for one (plan, section 1.0 GHz grade).
- The SRAM is the kit's abstract, with typical-only views, and the grade takes each SRAM at 2.95 mW, the specification's 2.5 mW scaled with the clock, so its power and drop figures are estimates.
- The limits of release 1.2 below hold for the grade too.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- The items of release 1.2 below, except those of its ECO, hold for the grade.
- The grade's views were not timed against a chip's clock tree.

Release 1.2
-----------

Release 1.2 is commit b6938af: release 1.1's cluster with STATUS.IDLE added as a functional ECO on its routed top, as built by one ``make signoff`` in a clean checkout of that commit (runs E16, C14 and P3, 79 minutes on eight threads). The sign-off command gave SIGNOFF PASS at the engine (29 checks), at release 1.1's top (30 checks) and at the top after the ECO (31 checks, the frozen table and the ECO's goals included), every own check passed on the top after the ECO, and ``make release`` on the same build passed the release bars for all three. Release 1.1's databases were rebuilt unchanged: their final DEFs equal those of a layout-only rebuild of commit 3312bd6 byte for byte. Later commits change only documents, the pictures and the ``make images`` target that draws them.

Changes since 1.1
~~~~~~~~~~~~~~~~~

- STATUS bit 1, IDLE, reads 1 when the cluster holds no candidate and no result, so that software can stop clk or reprogram the rates (interface description, Bringing the cluster to rest). It is added as a functional ECO on release 1.1's routed top: 13 cells ported from the patched netlist (the flag, a two-flop synchronizer and the new read mux of bit 1), 21 hold buffers, 2 gates of the old read mux removed, and no start cell moved or resized. Release 1.1's layout reads the bit as 0.
- The interface description states the outcome of a clk reset in contended traffic: each dropped candidate has updated all three of its nodes or none, and on each engine the candidates that did are the first ones in acceptance order. The clk_reset run checks it with 12 resets in traffic on all four engines. The RTL is unchanged.
- The must-fail copies of the own checks are written under build/faults, and the tool notes say why the engine's synthesis warns about the assertion-arming registers.
- ``make handoff`` collects release 1.2 under build/handoff/1.2, and ``make handoff RELEASE=1.1`` collects release 1.1's set.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  =====================  ==========================================
Target                                         Limit                  Release 1.2
=============================================  =====================  ==========================================
Main clock, engine (SS)                        1176 ps                setup +50.8 ps, hold +15.0 ps at FF
Main clock, top (SS)                           1176 ps                setup +187.0 ps, hold +13.4 ps at FF
Flat timing, both levels, both modes           ≥ 0                    setup +44.9 ps, hold +15.1 ps
Skew over both levels                          100 ps                 55.5 ps at SS
Idle standard-cell power                       15% of full load       6.54%
SLVT share                                     25% of cells           3.95%
Static IR drop, both levels summed             3% per rail            VDD 2.01%, VSS 1.33%
Latency without contention                     18 cycles              16
Throughput, ports rotating                     1,000 per 1,000        1,000
Engine mutants caught                          26 of 30               26 of 30
Top mutants caught, after the ECO              26 of 30               28 of 30
ECO cells added, removed; nets rerouted        13 to 50, 2; ≤ 170     34, 2; 99
=============================================  =====================  ==========================================

The hand-off set of release 1.2 (``make handoff``) holds the same 22 files as release 1.1's, with the top's GDS, LEF, Liberty, netlist, SPEF and SDC taken from the top after the ECO, under build/handoff/1.2. ``make handoff RELEASE=1.1`` builds release 1.1's set under build/handoff/1.1.

Known limits
~~~~~~~~~~~~

- The SRAM is the kit's abstract: it has no layout, and its timing and power views are typical only. SRAM timing at SS and FF rests on a 10% derate, and every SRAM power figure, with the IR drops that rest on it, is an estimate.
- The dependency list never delays an issue under the sender rules. It is kept as the specification's thread-select scheme asks, and three of the engine's seven surviving mutants lie in it.
- IDLE reports the cluster as it stood two to three pclk periods before the read, so software must wait four pclk cycles after the last acceptance before it trusts a 1.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- DRC ran on a sample of windows at each level, as the sign-off command does on dies of this size, and ASAP7 has no LVS deck, so LVS traced metal and vias to the cells' pins.
- No dynamic IR drop, current density, crosstalk or noise analysis was run, and the kit has no antenna rules.
- Capture mode is neither timed on its own nor simulated, and no test patterns or fault coverage were produced.
- No mutant of the sign-off command's draw fell in the ECO's new logic. Twelve mutants made by hand, outside the sign-off command, cover it, and each failed the bench.
- The synchronizer behind IDLE is simulated without the pclk period of uncertainty that the interface allows for in silicon.
- The retry of both ECO stages on a pin without an access point was never exercised, because no run stopped on it.

Release 1.1
-----------

Release 1.1 is commit 3312bd6: the cluster ``tm_cluster`` with its four engine instances, routed to GDS in ASAP7 at 850 MHz, as built by one ``make signoff`` in a clean checkout of that commit (runs E15 and C13, 88 minutes on eight threads). The sign-off command gave SIGNOFF PASS at the engine (29 checks) and at the top (30 checks), every own check passed, and ``make release`` on the same build passed the release bars at both levels. Commits up to 6835a62 change only documents; release 1.2's later commits keep release 1.1's RTL and scripts, so that its databases are rebuilt unchanged (see Release 1.2).

Changes since 1.0
~~~~~~~~~~~~~~~~~

- The interface description gives the exact clk-reset outcome of a candidate alone in the cluster: from which reset edge, counted from its acceptance edge, it is charged at all three levels, by engine and acceptance parity (Resets of one domain alone, Candidates in flight at a clk reset). The clk_reset run sweeps it with 57 resets, and the engine's mutant check now catches 26 of 30 and 17 of 20. The RTL is unchanged.
- Each level runs a scripted ECO stage after detailed routing, which repairs slew, capacitance and hold at both corners on the extracted wires, to a hold margin of 15 ps, and routes the changed nets again. Hold at FF rose from 1.9 to 15.0 ps in the engine and from 2.2 to 13.7 ps at the top, and setup did not move.
- The standalone hand-off constraints resolve each reference pin with the SS, TT and FF views loaded, and the chosen register lies within 0.16 ps of the mean clock arrival at every corner.
- ``make dependency-cost`` measures what the engine's dependency list costs (472 cells, 36 registers and 50.5 µm² in each engine).
- Releases are named by commit.

Hand-off
~~~~~~~~

``make handoff`` builds the same set as for release 1.0, which its section Hand-off lists, and the hand-off check passed on all 22 files in run C13. The integration notes, section Hand-off files, list each file with the target that builds it.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  =====================  ==========================================
Target                                         Limit                  Release 1.1
=============================================  =====================  ==========================================
Main clock, engine (SS)                        1176 ps                setup +50.8 ps, hold +15.0 ps at FF
Main clock, top (SS)                           1176 ps                setup +187.3 ps, hold +13.7 ps at FF
Flat timing, both levels, both modes           ≥ 0                    setup +44.9 ps, hold +15.0 ps
Skew over both levels                          100 ps                 55.5 ps at SS
Idle standard-cell power                       15% of full load       6.53%
SLVT share                                     25% of cells           3.96%
Static IR drop, both levels summed             3% per rail            VDD 2.01%, VSS 1.33%
Latency without contention                     18 cycles              16
Throughput, ports rotating                     1,000 per 1,000        1,000
Engine mutants caught                          26 of 30               26 of 30
=============================================  =====================  ==========================================

Known limits
~~~~~~~~~~~~

- The SRAM is the kit's abstract: it has no layout, and its timing and power views are typical only. SRAM timing at SS and FF rests on a 10% derate, and every SRAM power figure, with the IR drops that rest on it, is an estimate.
- The IR drops rest on the sign-off's power averaged over the workload run, with 2.5 mW added to every SRAM (117.4 mW for the cluster).
- With other traffic in flight, the interface leaves open whether a candidate dropped by a clk reset was charged. The design writes a candidate's three levels back in one cycle in every case, but the bench checks the all-or-none outcome only for a lone candidate.
- The dependency list never delays an issue under the sender rules. It is kept as the specification's thread-select scheme asks, and three of the engine's seven surviving mutants lie in it.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- DRC ran on a sample of windows at each level, as the sign-off command does on dies of this size, and ASAP7 has no LVS deck, so LVS traced metal and vias to the cells' pins.
- No dynamic IR drop, current density, crosstalk or noise analysis was run, and the kit has no antenna rules.
- Capture mode is neither timed on its own nor simulated, and no test patterns or fault coverage were produced.
- The ECO stage's retry on a pin without an access point was never exercised, because no run stopped on it.

Release 1.0
-----------

Release 1.0 is commit e9c04db: the cluster ``tm_cluster`` with its four engine instances, routed to GDS in ASAP7 at 850 MHz, as built by one ``make signoff`` in a clean checkout of commit 5f82d5f (runs E12 and C10). The design is not signed off: the engine's mutant check is open, and the sign-off command's release bars give SIGNOFF FAIL (mutants) at the engine and SIGNOFF FAIL (levels) at the top.

Hand-off
~~~~~~~~

``make handoff`` builds the set below for each level and collects it under build/handoff. The integration notes, section Hand-off files, list each file with the target that builds it.

======================  ===================================================================
View                    Files
======================  ===================================================================
Layout                  GDS of the cluster with the four engines merged, GDS of the engine
Abstract                LEF of each level
Timing                  Liberty at SS, TT and FF of each level
Netlist                 routed Verilog of each level
Parasitics              SPEF at SS, TT and FF of each level
Constraints             standalone SDC for modes func and shift of each level
======================  ===================================================================

The engine budgets, the engine pin order with the reversed order of the south pair, the idle-power measurement and the bring-up order are in the integration notes.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  =====================  ==========================================
Target                                         Limit                  Release 1.0
=============================================  =====================  ==========================================
Main clock, engine (SS)                        1176 ps                setup +50.8 ps, hold +1.9 ps at FF
Main clock, top (SS)                           1176 ps                setup +178.3 ps, hold +2.2 ps at FF
Flat timing, both levels, both modes           ≥ 0                    setup +44.9 ps, hold +2.6 ps
Skew over both levels                          100 ps                 52.3 ps at SS
Idle standard-cell power                       15% of full load       6.59%
SLVT share                                     25% of cells           3.99%
Static IR drop, both levels summed             3% per rail            VDD 2.01%, VSS 1.33%
Latency without contention                     18 cycles              16
Throughput, ports rotating                     1,000 per 1,000        1,000
Engine mutants caught                          26 of 30               25 of 30
=============================================  =====================  ==========================================

Known limits
~~~~~~~~~~~~

- The engine's mutant check catches 25 of 30 against 26. The five survivors change no output under the spine's operation rules: two bits of the dependency list, which never delays an issue when operations are an even number of cycles apart, the cache replacement order, the lane compare of a configuration write and a cache entry kept valid across a clk reset, which the interface allows.
- The hold margin at FF is thin: +1.9 ps inside the engine and +2.6 ps flat, on the write data of the GC bank.
- The SRAM is the kit's abstract: it has no layout, and its timing and power views are typical only. SRAM timing at SS and FF rests on a 10% derate, and every SRAM power figure, with the IR drops that rest on it, is an estimate.
- The IR drops rest on the sign-off's power averaged over the workload run, with 2.5 mW added to every SRAM (117.5 mW for the cluster).

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- DRC ran on a sample of windows at each level, as the sign-off command does on dies of this size, and ASAP7 has no LVS deck, so LVS traced metal and vias to the cells' pins.
- No dynamic IR drop, current density, crosstalk or noise analysis was run, and the kit has no antenna rules.
- Capture mode is neither timed on its own nor simulated, and no test patterns or fault coverage were produced.
- The hand-off constraints resolve each budget's reference pin at SS only.
