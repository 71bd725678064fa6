Closure after the allocation change
===================================

The engine's contexts are now allocated in turn (commits 8d9d9aa and 8833c94), so both levels were rebuilt from synthesis and signed off again. Four engine runs and two top runs followed, each on a worktree of the commit named and an empty build folder.

Outline
-------

Run E8 took commit 0d0c4a7 through ``make signoff``. The new contexts added 213 cells (20,421 synthesized), and the floorplan script, which sized the core from the synthesized area, grew the die to 16,899 µm² against the goal of 16,891 µm² that the outline frozen with the RTL sets::

  FAIL  goals   fail die_area_um2: 16899 (at most 16891)
  FAIL  record  fail wire_length_um: 2.2416e+05, recorded as 2.1923e+05

The engine's flow now holds the core at the frozen 113.076 × 146.880 µm (commit e73b74d), so a larger netlist raises the utilization (54.1% of the core at the start) and leaves the die at 16,891 µm². The top of run C6 passed every check it reached; its DRC run was stopped once the engine had to be rebuilt.

Slew on the test_mode net
-------------------------

Run E9 (commit ffb8f90) met the outline and failed one electrical item::

  FAIL  electrical  fail slew/func/SS: 10 pins over; worst u_contexts.g_context[3].u_word_gate.u_icg/SE 0.3229 ns (at most 0.32)

The ten pins hang on one net, a buffer that the setup repair inserted on test_mode to drive the SE pins of 24 clock gates spread across the engine. test_mode is held by case analysis in both modes, so the flow's timing never computes a slew on it and no repair looks at the net. A second repair of slew and capacitance after the timing repair at global route (commit 461a033, run E10) resized five other cells and left this net unchanged, with the same 0.3229 ns, which showed the cause. The engine's scan stitching now builds a tree for test_mode as the top's does, one BUFx8 at the pin and a BUFx4 beside each group of twelve clock gates (commit f991e66). The second limits repair stays, because the stock step never checks the buffers that its timing repair adds.

Signed-off runs
---------------

==================================  ==============  ==============  ==============
Figure                              E9 (ffb8f90)    E11 (f991e66)   Limit
==================================  ==============  ==============  ==============
Die area (µm²)                      16,891          16,891          16,891
Synthesized cells                   20,371          20,371          66,000
Setup slack, func SS (ps)           +35.9           +50.8           0
Hold slack, func FF (ps)            +13.4           +1.9            0
Slew, test_mode enables (ns)        0.3229          passes          0.32
Mutants caught, of 30               25              25              26
Verdict                             FAIL            OPEN            PASS
==================================  ==============  ==============  ==============

Run E11 passes every check but mutants: 27 checks pass, IR drop is 0.25%, clock skew 24.9 ps and port skew 7.8 ps. Its hold margin at FF fell from 13.4 to 1.9 ps. The worst paths carry the write data of the GC bank from the response registers into the SRAM, whose Liberty asks 50 ps of hold. The flow repairs hold to 8 ps with global-route parasitics, and detailed routing took 6 ps of that on these paths. No margin was added after the run, because a larger hold margin means a new layout of both levels.

Port buffers at the top
-----------------------

Run C7 (commit a077045) built the top on the engine of run E11 and failed two checks::

  FAIL  electrical  fail port_buffers: 3 ports meet logic with no buffer or pad between: cand_data[10], cand_data[20], cand_data[26]
  FAIL  slack       fail hold/func/FF: -0.001121 ns (at least 0), cand_data[26] to u_spine.u_input.candidate_hit[3]$_SDFF_PP0_/D

The databases of each placement step showed the cause. The stock step inserts a buffer on every port and then runs timing-driven global placement, whose rebuffering kept its own buffers on most ports and took them off these three, which left the pin tied to the input register and to the decode logic. Run C5 had kept all of them. Holding the port nets before the repairs (commit 3488d67, run C8, sign-off slack and electrical only) kept the loss and turned the hold miss into 54 ps at SS and 36 ps at FF on cand_data[10], since no repair could then add delay there. The top now puts a buffer back on every signal input whose net reaches a cell other than a buffer or an engine pin (cand_data 10, 20 and 26 and cand_valid), and then holds the port nets, so that all later repairs act behind the buffer (commit 2e95fea). Run C9 passes slack and electrical with setup +178.3 ps and hold +2.2 ps.

Flat timing on run E11 with the top of run C7 gave +1.1 ps of hold at SS and +3.2 ps at FF, on the cand_data input path above. The final flat figures are those of the clean-checkout run in the table of runs/README.rst.

Mutants
-------

The engine's draw on run E11 catches 25 of 30, with one more proved equivalent by the sign-off command, against 26 needed. The five survivors are the cache replacement order, the lane compare of a configuration write, two bits of the dependency list and a cache entry kept valid across a clk reset, each argued in the mutant record. The item stays in signoff/pending.

Clean-checkout run
------------------

Runs E12 and C10 are one ``make signoff`` in a fresh clone of commit 5f82d5f with an empty build folder, on eight threads. It took 73 minutes, and every sign-off figure equals that of runs E11 and C9, which were built from the same inputs. The verdict lines::

  SIGNOFF OPEN engine (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN cluster (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults

The record check passed at both levels (22 and 23 figures within 2% of runs/signoff.csv). The own checks that followed::

  CHECK PASS                                   floorplan and pin order, engine and top
  flat_timing: PASS func SS, func FF, shift SS, shift FF
  check_skew: PASS SS spread 52.3 ps over 26066 sinks, limit 100.0 ps
  check_skew: PASS FF spread 35.5 ps over 26066 sinks, limit 100.0 ps
  check_vt_share: PASS flat SLVT 3.99% of 105927 cells, limit 25%
  check_ir_sum: PASS every rail at most 3% summed over both levels
  run_scan engine: PASS, 4 chains
  run_scan cluster: PASS, 20 chains
  power_share: Idle share 6.59% of the workload's standard-cell power, limit 15%
  XCHECK PASS
  check_handoff: PASS 22 files in build/handoff

Each check's run that must fail failed. Flat timing gave setup +44.9 ps and hold +12.3 ps at SS, and hold +2.6 ps at FF on the GC bank's write data; the boundary paths keep at least 479.2 ps of setup slack at SS and 75.3 ps of hold slack at FF. The make target printed that every level had passed, although both verdicts were OPEN, because the sign-off command exits 0 on OPEN; it now reports each verdict and fails unless both are SIGNOFF PASS.

The release bars (``make release``, run by hand on the same build with the two levels side by side) gave::

  SIGNOFF FAIL engine (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL cluster (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

Under the release bars an open item fails, so the engine fails on its mutants and the top on its levels check, which waits for the engine.

Release 1.1 clean-checkout run
------------------------------

Runs E15 and C13 are one ``make signoff`` in a fresh clone of commit 3312bd6 with an empty build folder, on eight threads. It took 88 minutes, 15 more than run E12 and C10, because the clk_reset run of the bench is longer and the hand-off constraints are now resolved with three corners loaded. Both levels pass through the ECO stage after detailed routing. The engine's ECO log equals that of run E14 line for line (4 hold cells added, 5 resized, 18 nets routed again), and every sign-off figure of both levels equals that of runs E14 and C12. The verdict lines::

  SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The engine's mutant check caught 26 of 30 and 17 of 20, the top's 28 of 30 and 17 of 20, and the record check passed at both levels (22 and 23 figures within 2% of runs/signoff.csv, which was recorded from runs E14 and C12). The own checks that followed::

  CHECK PASS                                   floorplan and pin order, engine and top
  flat_timing: PASS func SS, func FF, shift SS, shift FF
  check_skew: PASS SS spread 55.5 ps over 26066 sinks, limit 100.0 ps
  check_skew: PASS FF spread 32.3 ps over 26066 sinks, limit 100.0 ps
  check_vt_share: PASS flat SLVT 3.96% of 106228 cells, limit 25%
  check_ir_sum: PASS every rail at most 3% summed over both levels
  run_scan engine: PASS, 4 chains
  run_scan cluster: PASS, 20 chains
  power_share: Idle share 6.53% of the workload's standard-cell power, limit 15%
  XCHECK PASS
  check_handoff: PASS 22 files in build/handoff
  signoff: both levels SIGNOFF PASS and every own check passed

Each check's run that must fail failed. Flat timing gave setup +44.9 ps and hold +33.7 ps at SS, and hold +15.0 ps at FF, and the boundary paths keep at least 464.0 ps of setup slack at SS and 70.4 ps of hold slack at FF.

The release bars (``make release``, on the same build) gave::

  SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  release: both levels passed the release bars

It took 64 minutes. Nothing is open under the release bars, so signoff/pending is empty.

Release 1.2 clean-checkout run
------------------------------

Runs E16, C14 and P3 are one ``make signoff`` in a fresh clone of commit b6938af with an empty build folder and an empty HOME, on eight threads. It built the engine and release 1.1's top from the RTL to GDS, ran the sign-off command on both, applied the STATUS.IDLE ECO to the routed top, ran the sign-off command on the ECO's configuration and then the own checks on the top after the ECO. It took 79 minutes: the engine's verdict came at 15 minutes, the top's at 44, the ECO configuration's at 68. The verdict lines::

  SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
  signoff: every configuration SIGNOFF PASS and every own check passed

The record check passed for all three (22, 23 and 23 items), and every recorded figure of the engine and of release 1.1's top equals the value recorded from release 1.1's runs. Release 1.1's databases were rebuilt unchanged: a layout-only rebuild of both levels from a fresh clone of commit 3312bd6 on eight threads gave final DEFs equal to this run's byte for byte, and GDS files that differ only in the date records of the library and its structures (compared record by record with those left out). The final DEFs' SHA-256 digests begin 6c546ab10395fc40 (engine), b3f666bb5c54e966 (release 1.1's top) and 68a2b85117298f8b (the top after the ECO).

The patch stage repeated run P1: 10 copied gates, 3 new flops, 14 cuts on release nets and 2 swept gates in the port; 34 cells added (21 of them repair and hold buffers), 2 removed, no start cell moved or resized, 85 nets routed again in two rounds; hold at FF +15.1 ps after the second round. The ECO configuration's frozen and goals items::

  frozen placement pass 0 changes
  frozen clock_tree pass 0 changes
  goals cells_added/max pass 34 (at most 50)
  goals cells_removed/max pass 2 (at most 2)
  goals nets_rerouted pass 99 (at most 170)

The mutant check caught 26 of 30 and 17 of 20 at the engine, and 28 of 30 and 17 of 20 at the top both before and after the ECO; the top's five survivors (mutants 0, 29, 92, 100 and 107) are those of runs C13 and P2. The own checks on the top after the ECO::

  CHECK PASS                                   floorplan and pin order, engine and top
  flat_timing: PASS func SS, func FF, shift SS, shift FF
  check_skew: PASS SS spread 55.5 ps over 26067 sinks, limit 100.0 ps
  check_skew: PASS FF spread 32.4 ps over 26067 sinks, limit 100.0 ps
  check_vt_share: PASS flat SLVT 3.95% of 106260 cells, limit 25%
  check_ir_sum: PASS every rail at most 3% summed over both levels
  run_scan engine: PASS, 4 chains
  run_scan cluster: PASS, 20 chains
  power_share: Idle share 6.54% of the workload's standard-cell power, limit 15%
  XCHECK PASS
  check_handoff: PASS 22 files in build/handoff/1.2

Each check's run that must fail failed. Flat timing gave setup +44.9 ps and hold +33.7 ps at SS, and hold +15.1 ps at FF; the paths between the spine and the engines keep at least 464.1 ps of setup slack at SS and 70.4 ps of hold slack at FF. The scan shift passed all 26,181 flops on 20 chains. The summed drop was VDD 2.013% and VSS 1.326%, idle power 1.237 mW against 18.920 mW.

On the same build, ``make handoff RELEASE=1.1`` collected release 1.1's set under build/handoff/1.1 (``check_handoff: PASS 22 files in build/handoff/1.1``, 6 minutes); its top netlist holds no ``idle_flag``, and its engine GDS equals that of release 1.2's set.

The release bars ran on the same build, each configuration as ``make release-NAME`` on four threads as soon as its sign-off report existed, beside the rest of ``make signoff``::

  SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

They took 25, 43 and 44 minutes. Once ``make signoff`` had ended, ``make -j3 release CORES=4`` ran the three again as one target on the same build, with the same verdict lines, in 47 minutes::

  release: every configuration passed the release bars

Nothing is open under the release bars, so signoff/pending is empty.

Release 1.5 clean-checkout run
------------------------------

Runs E19, C17 and P6 (release 1.2's three configurations), GE4 and GC5 (the 1.0 GHz grade's two) and WE7 and WC4 (the 32-bit memory derivative's two) are one ``make signoff`` in a fresh clone of commit dfaf1cd with an empty build folder and an empty HOME, on eight threads in each of its two halves, which ran side by side. The grade's levels and then the derivative's ran in the second half. It took 126 minutes, with the release bars running beside it, at most two at a time, from its 17th minute. A first start of the same run, in a clone that had no locked limits beside it, gave the lock item as not applicable at both engines and was stopped after 17 minutes; this is the second start, with the lock in place. The verdicts came at about 16 minutes (engine), 19 (grade's engine), 54 (release 1.1's top), 56 (grade's top), 85 (top after the ECO), 89 (derivative's engine) and 116 (derivative's top)::

  [850 MHz] SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  [1.0 GHz] SIGNOFF PASS engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  [850 MHz] SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  [1.0 GHz] SIGNOFF OPEN cluster_1ghz (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
  [850 MHz] SIGNOFF PASS cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
  [32-bit] SIGNOFF PASS engine_w32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  [32-bit] SIGNOFF PASS cluster_w32: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: not signed off: signoff-1ghz-or-w32 cluster_1ghz-OPEN

The grade's top is open on its standard-cell power goal alone, which signoff/pending lists, and the grade's half reports the full-load bound of its own checks, the listed miss, as in release 1.4. The derivative's part passed (``signoff-w32: the derivative's levels built, signed off and checked``). The record check passed for all seven, and every recorded figure of the five earlier configurations is unchanged. The final DEFs of those five equal those of a layout-only build of da13907 on the same machine, byte for byte, and release 1.2's three have the SHA-256 digests recorded for the clean-checkout build of b6938af (6c546ab10395fc40, b3f666bb5c54e966 and 68a2b85117298f8b). The grade's are e1f384a92fcd4c87 and d8c5c7d7234e85ec. The derivative's final DEFs equal those of runs WE6 and WC3 byte for byte (1aa46fa8abc32369 and 055d8343a865832c).

The own checks passed on the top after the ECO with release 1.2's figures, and on the grade's top every check passed but the full-load bound (20.291 mW against 19.80 mW). On the derivative's top every check passed and every run that must fail failed::

  CHECK PASS                                   floorplan, bank pairs and release 1.2's pins, engine and top
  flat_timing: PASS func SS, func FF, shift SS, shift FF
  check_skew: PASS SS spread 59.3 ps over 26099 sinks, limit 100.0 ps
  check_skew: PASS FF spread 32.9 ps over 26099 sinks, limit 100.0 ps
  check_vt_share: PASS flat SLVT 0.65% of 106609 cells, limit 25%
  check_ir_sum: PASS every rail at most 3% summed over both levels
  run_scan engine: PASS, 4 chains
  run_scan cluster: PASS, 20 chains
  power_share: Idle share 4.84% of the workload's standard-cell power, limit 15%
  XCHECK PASS
  check_handoff: PASS 22 files in build/handoff/1.5
  bank_clock_lag: slow 16 macros, largest lag 19.5 ps
  bank_clock_lag: fast 16 macros, largest lag 13.1 ps
  check_arrival: PASS

Flat timing of the derivative gave setup +17.8 ps and hold +36.1 ps at SS, and hold +15.2 ps at FF, and the paths between the spine and the engines keep at least 461.1 ps of setup slack at SS and 90.5 ps of hold slack at FF. The summed drop was VDD 2.740% and VSS 1.781%, the SLVT share 0.65% flat (0.72% in the engine, 0.01% in the top), and 26,181 flops shift on 20 chains. Full-load standard-cell power is 19.100 mW and idle 0.925 mW.

The arrival check in this run still compared the hand-off's mean over the top's clk registers with release 1.2's sign-off mean over its port registers (473, 336 and 257 ps) and passed within 7.8 ps. Commit 4cf58a2 takes release 1.2's own hand-off mean as the reference (469.47, 331.98 and 253.14 ps, from this run's P6), and ``make arrival`` and ``make arrival-fails`` were run again at that commit in the same clone::

  check_arrival: ok clk slow mean arrival 465.2 ps, reference 469.5 ps, -4.2 ps (tolerance 25 ps)
  check_arrival: ok clk typical mean arrival 335.6 ps, reference 332.0 ps, +3.7 ps (tolerance 25 ps)
  check_arrival: ok clk fast mean arrival 261.6 ps, reference 253.1 ps, +8.4 ps (tolerance 25 ps)
  check_arrival: PASS
  arrival-fails: the check failed on a reference 60 ps later, as it must

On the same build ``make handoff RELEASE=1.1``, ``RELEASE=1.2``, ``RELEASE=1.4`` and ``RELEASE=1.5`` each passed the hand-off check (``check_handoff: PASS 22 files``), in 4 to 5 minutes each, after the release bars.

The release bars ran on the same build, each configuration as ``make release-NAME`` on four threads once its sign-off report existed::

  SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF FAIL cluster_1ghz (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS engine_w32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS cluster_w32: 30 passed; not applicable: frozen, antenna, rebuilt, faults

They took 34, 36, 53, 53, 22, 40 and 35 minutes, in that order of starting. The grade's top fails the release bars on its open goal, the only failing check, and the other six pass.

Continuous integration's command, ``.ci/run``, passed on a fresh clone of commit 4cf58a2 with an empty HOME in 18 minutes, while this run's release bars ran beside it.

Release 1.4 clean-checkout run
------------------------------

Runs E18, C16 and P5 (release 1.2's three configurations) and GE3 and GC4 (the 1.0 GHz grade's two, with its power and area recovered) are one ``make signoff`` in a fresh clone of commit da13907 with an empty build folder and an empty HOME, on eight threads in each of its two halves, which ran side by side. It took 68 minutes, with the release bars of the first levels running beside it from its 12th minute. The verdicts came at about 12 minutes (engine), 14 (grade's engine), 40 (release 1.1's top), 43 (grade's top) and 61 (top after the ECO)::

  [850 MHz] SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  [1.0 GHz] SIGNOFF PASS engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  [850 MHz] SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  [1.0 GHz] SIGNOFF OPEN cluster_1ghz (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
  [850 MHz] SIGNOFF PASS cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
  signoff: not signed off: signoff-1ghz cluster_1ghz-OPEN

The grade's top is open on its standard-cell power goal alone (1.2747 mW against 1.165 mW), which signoff/pending lists. The record check passed for all five, and every figure recorded for release 1.2's configurations is unchanged. Release 1.2's final DEFs equal those of release 1.3's clean-checkout run (runs E17, C15 and P4), and so those of b6938af's, byte for byte. The grade's final DEFs equal those of runs RE4 and RC5 byte for byte.

The own checks passed on the top after the ECO with release 1.2's figures. On the grade's top every check passed and every run that must fail failed, but for the full-load bound of the power check::

  flat_timing: PASS func SS, func FF, shift SS, shift FF
  check_skew: PASS SS spread 74.6 ps over 26067 sinks, limit 100.0 ps
  check_skew: PASS FF spread 41.2 ps over 26067 sinks, limit 100.0 ps
  check_vt_share: PASS flat SLVT 1.77% of 108995 cells, limit 25%
  check_ir_sum: PASS every rail at most 3% summed over both levels
  run_scan engine: PASS, 4 chains
  run_scan cluster: PASS, 20 chains
  power_share: Idle share 5.60% of the workload's standard-cell power, limit 15%
  power_share: FAIL workload standard-cell power is 20.291 mW, over 19.800 mW
  power-load-fails: a bound of 18.262 mW failed, as it must
  check_handoff: PASS 22 files in build/handoff/1.4

Flat timing of the grade gave setup +14.6 ps (``u_contexts.e4_context[3]`` into ``u_refill_group.e5_product_low[25]`` inside an engine) and hold +39.6 ps at SS, and hold +15.1 ps at FF, and the paths between the spine and the engines keep at least 285.9 ps of setup slack at SS and 70.2 ps of hold slack at FF. The summed drop was VDD 2.320% and VSS 1.529%, the SLVT share 1.77% flat (1.90% in the engine, 0.59% in the top), and 26,181 flops shift on 20 chains.

On the same build ``make handoff RELEASE=1.1`` collected release 1.1's set (``check_handoff: PASS 22 files in build/handoff/1.1``), and ``make handoff RELEASE=1.3`` stopped with ``handoff: FAIL release 1.3 is built from its own commit, 6a0f391``. The own checks had collected release 1.2's set under build/handoff/1.2 and release 1.4's under build/handoff/1.4.

The release bars ran on the same build, each configuration as ``make release-NAME`` on four threads as soon as its sign-off report existed, beside the rest of ``make signoff``::

  SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF FAIL cluster_1ghz (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

They took 25, 28, 34, 34 and 31 minutes. The grade's top fails the release bars on its open goal, the only failing check, and the other four pass. ``make handoff`` had collected release 1.4 in the own checks (``check_handoff: PASS 22 files in build/handoff/1.4``).

Continuous integration's command, ``.ci/run``, passed on a fresh clone of the same commit with an empty HOME in 9 minutes, while this run was going on beside it.

Release 1.3 clean-checkout run
------------------------------

Runs E17, C15 and P4 (release 1.2's three configurations) and GE2 and GC3 (the 1.0 GHz grade's two) are one ``make signoff`` in a fresh clone of commit 6a0f391 with an empty build folder and an empty HOME, on eight threads in each of its two halves, which ran side by side. It took 90 minutes, against 79 for release 1.2's three alone. The verdicts came at 18 minutes (engine), 20 (grade's engine), 57 (release 1.1's top), 59 (grade's top) and 81 (top after the ECO)::

  [850 MHz] SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  [1.0 GHz] SIGNOFF PASS engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  [850 MHz] SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  [1.0 GHz] SIGNOFF PASS cluster_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  [850 MHz] SIGNOFF PASS cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
  signoff: every configuration SIGNOFF PASS and every own check passed

The record check passed for all five (22, 23, 23, 22 and 23 items), and every figure recorded for release 1.2's configurations is unchanged. Release 1.2's layouts were rebuilt unchanged: the final DEFs of the engine, release 1.1's top and the top after the ECO equal those of the clean-checkout run of b6938af (runs E16, C14 and P3) byte for byte, with SHA-256 digests beginning 6c546ab10395fc40, b3f666bb5c54e966 and 68a2b85117298f8b. The grade's final DEFs equal those of runs GE1 and GC2 byte for byte (6bf761083f8d2d62 and 22d71d6cf0a7a358).

The own checks passed on both tops, each with its run that must fail failing. On the top after the ECO they repeated release 1.2's figures exactly. On the grade's top::

  CHECK PASS                                   floorplan and pin order, engine and top
  flat_timing: PASS func SS, func FF, shift SS, shift FF
  check_skew: PASS SS spread 54.5 ps over 26067 sinks, limit 100.0 ps
  check_skew: PASS FF spread 22.6 ps over 26067 sinks, limit 100.0 ps
  check_vt_share: PASS flat SLVT 3.84% of 112973 cells, limit 25%
  check_ir_sum: PASS every rail at most 3% summed over both levels
  run_scan engine: PASS, 4 chains
  run_scan cluster: PASS, 20 chains
  power_share: Idle share 6.44% of the workload's standard-cell power, limit 15%
  XCHECK PASS
  check_handoff: PASS 22 files in build/handoff/1.3

Flat timing of the grade gave setup +24.8 ps and hold +27.8 ps at SS, and hold +15.0 ps at FF, and the paths between the spine and the engines keep at least 336.9 ps of setup slack at SS and 82.8 ps of hold slack at FF. The summed drop was VDD 2.331% and VSS 1.535%, and idle power 1.417 mW against 22.005 mW, both runs at 1000 ps.

On the same build ``make handoff RELEASE=1.1`` collected release 1.1's set (``check_handoff: PASS 22 files in build/handoff/1.1``), whose top netlist holds no ``idle_flag``. The own checks had collected release 1.2's set under build/handoff/1.2 and release 1.3's under build/handoff/1.3.

The release bars ran on the same build, each configuration as ``make release-NAME`` on four threads as soon as its sign-off report existed, beside the rest of ``make signoff``::

  SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS cluster_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

They took 35, 38, 40, 40 and 37 minutes, the last three beside the end of ``make signoff``. Once ``make signoff`` had ended, ``make -j5 release CORES=3`` ran the five again as one target on the same build, with the same verdict lines, in 50 minutes::

  release: every configuration passed the release bars

``make handoff`` then collected release 1.3 again (``check_handoff: PASS 22 files in build/handoff/1.3``). Nothing is open under the release bars, so signoff/pending stays empty.

Continuous integration's command, ``.ci/run``, passed on a fresh clone of the same commit with an empty HOME in 13 minutes, while this run was going on beside it.
