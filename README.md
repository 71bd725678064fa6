# Carson-TM

Carson-TM is the hierarchical scheduler and shaper cluster of one traffic direction of an access-network processor. It takes one dequeue candidate per cycle from the buffer manager, checks and charges token buckets and deficit counters at the queue, subscriber-group and port levels, and returns grant or defer in request order. Four mirrored hardened engines (`tm_engine`, eight 256x64 SRAMs each) sit around a spine (`tm_spine`) in the top level `tm_cluster`, built in ASAP7 for 850 MHz at SS, 0.63 V, 100 C, and as a 1.0 GHz grade of the same cluster at the same corner.

<img src="doc/images/cluster_1ghz_final.png" width="260" alt="Routed cluster of the 1.0 GHz grade: four engines around the spine">

Release 1.2 adds STATUS.IDLE, a flag that tells software when the cluster holds no candidate and no result, as a functional ECO on release 1.1's routed top. Release 1.1's RTL and scripts are unchanged: the RTL and bench change is a patch in [eco/](eco), and a scripted make stage ports it into the released top's routed database (the ECO plan, [doc/eco.rst](doc/eco.rst)).

Release 1.3 adds the 1.0 GHz grade: the same cluster, with STATUS.IDLE synthesized in from the patched RTL, closed with clk at 1000 ps at SS for a line card that needs the faster clock, with every other target unchanged. Its levels `engine_1ghz` and `cluster_1ghz` keep release 1.2's outlines, pins, floorplan, grid and clock plan. Release 1.2 is still built, signed off and handed off from the same checkout. The plan derives the grade's budgets ([doc/plan.rst](doc/plan.rst), section 1.0 GHz grade), and its run record is [runs/grade_1ghz.rst](runs/grade_1ghz.rst).

Release 1.4 recovers standard-cell power and area that the grade spent in closing, with function, outline, pins, budgets and every target unchanged. The grade's trees use smaller buffers and slower leaves, the engine's repairs keep to RVT and LVT and a stage after the routed ECO moves cells to slower thresholds where paths keep 20 ps, and the grade's top walks its scan chains in the order of its tree. The engine's power goal and both area goals are met; the top's power goal and the full-load goal are missed and listed with their causes (plan, section Power and area recovery; run records [runs/recovery_engine.rst](runs/recovery_engine.rst) and [runs/recovery_cluster.rst](runs/recovery_cluster.rst)).

At release 1.4 the design is **signed off** at four of its five configurations, and the grade's top is **open** on its power goal. One `make signoff` in a clean checkout of commit da13907 routed release 1.2's engine and release 1.1's top to GDS, applied the ECO to that top, and built the grade's engine and top beside them. The sign-off command gave SIGNOFF PASS for the engine, release 1.1's top, the top after the ECO and the grade's engine, and SIGNOFF OPEN for the grade's top, whose only open item is its standard-cell power goal (1.275 mW against 1.165 mW), listed in [signoff/pending](signoff/pending). Every own check passed on the top after the ECO; on the grade's top every own check passed but the full-load power bound of `make power` (20.29 mW against 19.80 mW), which stays in as a listed miss. `make release` on that build passed the release bars of the four signed-off configurations and failed the grade's top on its open goal (runs E18, C16, P5, GE3 and GC4 in [runs/README.rst](runs/README.rst)). Release 1.2's layouts were rebuilt unchanged: their record checks passed with every recorded figure unchanged, and their final DEFs equal those of the clean-checkout build of release 1.2 byte for byte.

## Targets and measured results

Every figure comes from one `make signoff` in a clean checkout of commit da13907. Release 1.2's column comes from the engine of run E18 and the top of run P5, which is release 1.1's top (run C16) after the STATUS.IDLE ECO. The 1.0 GHz grade's column comes from runs GE3 and GC4, at a clk period of 1000 ps, with release 1.3's figures in brackets where they differ (runs GE2 and GC3, commit 6a0f391). The bench figures come from the bench runs of each configuration. Sign-off figures are the `signoff` command's; the others come from the project's own checks named in the last column.

| Target | Limit | Release 1.2, 850 MHz | 1.0 GHz grade, release 1.4 (release 1.3) | Source |
|---|---|---|---|---|
| Main clock at SS, engine | 1176 ps; 1000 ps in the grade | setup +50.8 ps, TNS 0; hold +15.0 ps at FF | setup +24.2 ps, TNS 0; hold +14.0 ps at FF (+26.3, +14.9) | sign-off |
| Main clock at SS, top | 1176 ps; 1000 ps in the grade | setup +187.0 ps; hold +13.4 ps at FF | setup +23.7 ps, TNS 0; hold +13.9 ps at FF (+49.7, +13.9) | sign-off |
| Flat timing, both levels, func and shift, SS and FF | ≥ 0 | worst setup +44.9 ps; worst hold +33.7 ps at SS and +15.1 ps at FF; TNS 0 | worst setup +14.6 ps; worst hold +39.6 ps at SS and +15.1 ps at FF; TNS 0 (+24.8, +27.8, +15.0) | `make flat-timing` |
| Timing across the engine boundary, flat | ≥ 0 | setup ≥ +464.1 ps at SS; hold ≥ +70.4 ps at FF | setup ≥ +285.9 ps at SS; hold ≥ +70.2 ps at FF (+336.9, +82.8) | `make flat-timing` |
| Throughput, ports rotating | 1,000 per 1,000 cycles | 1,000 | 1,000 | bench run workload |
| Throughput, random ports (recorded) | none | 717 per 1,000 cycles | 717 per 1,000 cycles | bench run random |
| Latency without contention | ≤ 18 cycles | 16 for every candidate | 16 for every candidate | bench run workload |
| Mutants caught, engine | 85% of 30, 70% of 20 in control logic | 26 of 30 (86.7%), 17 of 20 | 26 of 30, 17 of 20 | sign-off |
| Mutants caught, top | 85% of 30, 70% of 20 in control logic | 28 of 30 (93.3%), 17 of 20, before and after the ECO | 28 of 30, 17 of 20 | sign-off |
| Engine cells (THREADS 6) | about 22,000 | 20,371 synthesized | 21,598 synthesized | sign-off |
| Spine cells | about 12,000 | 8,547 synthesized with the ECO (8,550 before) | 8,540 synthesized (8,516) | sign-off |
| Engine outline | 1:1.3 at 54% | die 114.156 × 147.960 µm (16,891 µm²), core 113.076 × 146.880 µm, 54.1% at the start | the same outline and pins | sign-off |
| Cluster outline | frozen at 254.502 × 302.400 µm | 76,961 µm², unchanged by the ECO | the same outline and pins | sign-off |
| Channel between engines | ≤ 12 µm | 4.3 µm | 4.3 µm | `make check-floorplan` |
| Routing layers | engine M1–M6, top M7, M8/M9 power | engine to M6, top to M7, M8/M9 grid only | the same | sign-off |
| Skew over every clk sink of both levels | 100 ps | 55.5 ps at SS, 32.4 ps at FF | 74.6 ps at SS, 41.2 ps at FF (54.5, 22.6) | `make skew` |
| Idle standard-cell power, both measured at the level's clock | ≤ 15% of full load | 6.54% (1.24 mW against 18.92 mW) | 5.60% (1.14 mW against 20.29 mW) (6.44%) | `make power` |
| Full-load standard-cell power of the grade | goal 19.80 mW, 90% of release 1.3's | 18.92 mW at 1176 ps, no goal | **20.29 mW, missed** (22.00 mW) | `make power` |
| Standard-cell power at the workload, engine | goal 1.524 mW in the grade | 1.493 mW at 1176 ps, no goal | 1.510 mW (1.693 mW) | sign-off |
| Standard-cell power at the workload, top | goal 1.165 mW in the grade | 1.160 mW after the ECO, no goal | **1.275 mW, missed**, listed in signoff/pending (1.294 mW) | sign-off |
| Cell area, engine and top | goal in the grade: no more than release 1.3's | 4,126.69 and 2,062.43 µm², no goal | 4,201.23 and 1,979.66 µm² (4,273.15 and 2,114.95 µm²) | sign-off |
| SLVT share | ≤ 25% of cells | 3.95% flat (engine 4.42%) | 1.77% flat (engine 1.90%, top 0.59%) (3.84%, 4.22%, 0.59%) | `make vt-share` |
| Static IR drop, engine | 0.5% | 0.25% | 0.29% | sign-off |
| Static IR drop, top at the bumps | 2.5% | VDD 1.77%, VSS 1.09% | VDD 2.03%, VSS 1.25% (2.04%, 1.26%) | sign-off |
| Static IR drop, both levels summed | 3% per rail | VDD 2.01%, VSS 1.33% | VDD 2.32%, VSS 1.53% (2.33%, 1.54%) | `make ir-sum` |
| Scan | every flop on a chain, shift at 100 MHz | 26,181 flops on 20 chains, each shifted end to end | 26,181 flops on 20 chains, each shifted end to end | `make scan` |
| ECO size (goals of the ECO configuration) | 13 to 50 cells added, 2 removed, ≤ 170 nets rerouted | 34 added, 2 removed, 99 nets rerouted, no start cell moved or resized | no ECO: STATUS.IDLE is synthesized in | sign-off |
| Sign-off | SIGNOFF PASS at every level | engine PASS (29 checks), top PASS (30), top after the ECO PASS (31) | engine PASS (29); top **OPEN** (29 passed, open: its power goal) (both PASS) | sign-off |
| Release bars | SIGNOFF PASS at every level | engine, top and top after the ECO PASS | engine PASS; top **FAIL** on its open power goal (both PASS) | `make release` |

## Using the repository

You need the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, KLayout with its Python module, Verilator, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also gives their versions and which tool runs each step.

The test command, which continuous integration runs, is:

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks, applies the ECO patch to a copy (`make eco-src`) and runs the lock, design and bench checks of the ECO's configuration on it (`make eco-bench`), takes the engine and the top through synthesis and global placement with scan stitched, proves the placed engine netlist equal to the RTL, runs the early sign-off on both placed levels, checks the placed levels against the floorplan and scan targets (with a turned bank that must fail), and runs the four-state reset check on the patched RTL, with its STATUS reads (with a run without reset that must fail). For the 1.0 GHz grade it runs the lock, design and bench checks of both grade configurations (`make grade-bench`), takes the grade's engine through global placement with its early sign-off (`make grade-early`), and proves its placed netlist equal to the RTL (`make grade-equiv`). In a fresh clone of commit da13907 with an empty HOME it took 9 minutes on this machine, while a `make signoff` ran beside it. The rest of the ECO configuration's checks and of the grade's (coverage, mutants, gate simulation, equivalence of the top, the frozen table, timing, layout and decks) need the routed levels, so they run in `make signoff`.

`make signoff` rebuilds every level from the RTL to GDS in two halves that run side by side, each line of its output marked with its half. The first half runs the sign-off command on the engine and then on release 1.1's top. After detailed routing each level runs a scripted ECO stage that repairs hold to 15 ps at both corners on the extracted wires and routes the changed nets again. It then applies the STATUS.IDLE ECO to the routed top (`make eco`: the patched copy, its synthesis, and the patch stage that ports the changed logic into the routed database, places, stitches, repairs and routes it, then finish and views), runs the sign-off command on the ECO's configuration, and runs the project's own checks on the top after the ECO (`make own-checks TOP=cluster_eco`: floorplan and engine pin order, flat timing with the boundary paths, skew, SLVT share, the sum of both levels' IR drop, the scan shift through every chain, idle power, the four-state check and the hand-off set, each with a run that must fail). The second half builds the 1.0 GHz grade's engine and top, runs the sign-off command on each, and runs the same own checks on the grade's top (`make own-checks TOP=cluster_1ghz`). From a clean checkout it took 68 minutes on eight threads a half on this machine, with the release bars of the first levels running beside it (runs E18, C16, P5, GE3 and GC4). `make release` then runs the sign-off command's release bars on the five configurations, and `make release-NAME` one of them. `make handoff` builds and collects the hand-off views of release 1.4, the 1.0 GHz grade, under build/handoff/1.4, and `make handoff RELEASE=1.2` and `RELEASE=1.1` those of the earlier releases, as listed in the integration notes. Release 1.3's set is built from its own commit, 6a0f391, and `RELEASE=1.3` stops with that commit's name. The own checks take the grade's top unless you give `TOP=cluster_eco` or `TOP=cluster`. `make grade` takes the grade's two levels to GDS and views without sign-off. `make model` runs the three Murphi protocol models (Debian package rumur). `make dependency-cost` synthesizes the engine again with its dependency list tied off and prints what the list costs. `make images` redraws the pictures in doc/images from the routed levels. `make clean` empties the build folder. The make variable `CORES` sets the tools' thread count.

`make -n signoff` prints the recipes and stops: make runs every recipe line that calls make even in a dry run, and the sign-off recipes would start the sign-off command, so they return at once when make is given -n.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification with its floorplan, clocking, budgets, estimates, the RTL freeze and the 1.0 GHz grade.
- [doc/interface.rst](doc/interface.rst): ports, fields, shaping rules, registers, resets, bringing the cluster to rest, and the outcome where requests meet.
- [doc/eco.rst](doc/eco.rst): the STATUS.IDLE ECO of release 1.2, from the RTL patch to its sign-off configuration.
- [doc/integration.rst](doc/integration.rst): the block in the chip, bring-up and programming, budgets, pin order, views, idle power and what was not run.
- [doc/design_review.rst](doc/design_review.rst): review findings, their fixes and the tests that cover them.
- [doc/release.rst](doc/release.rst): the release notes of 1.4, 1.3, 1.2, 1.1 and 1.0.
- [runs/README.rst](runs/README.rst): every run that decided something, with its record.
- [models/README.rst](models/README.rst): the protocol models, what they cover and leave out.

## Releases

Release 1.4 is commit da13907, the 1.0 GHz grade with its power and area recovered, beside release 1.2. Its figures are those of the table above, from the clean-checkout run of that commit (runs E18, C16, P5, GE3 and GC4). `make signoff` gave SIGNOFF PASS for four configurations and SIGNOFF OPEN for the grade's top, whose power goal is listed, and every own check passed but the grade's full-load power bound, which is a listed miss. `make release` passed the release bars of the four signed-off configurations, each as `make release-NAME CORES=4` beside the sign-off run, and failed the grade's top on its open goal. `make handoff` builds its hand-off set. Later commits change only documents, run records and the grade's pictures. The release note is [doc/release.rst](doc/release.rst).

Release 1.3 is commit 6a0f391 (runs E17, C15, P4, GE2 and GC3), the 1.0 GHz grade as first closed. It was signed off at all five configurations, and `make release` passed the release bars for all five. Its grade is built, and its hand-off set collected, from its own commit, because release 1.4 changed the grade's layout settings.

Release 1.2 is commit b6938af (runs E16, C14 and P3). It was signed off at all three of its configurations, and `make release` passed its release bars. Releases 1.3 and 1.4 rebuild its layouts unchanged, and `make handoff RELEASE=1.2` still builds its hand-off set.

Release 1.1 is commit 3312bd6 (runs E15 and C13). It was signed off at both levels, and `make release` passed its release bars. Its layout reads STATUS.IDLE as 0. `make handoff RELEASE=1.1` still builds its hand-off set.

Release 1.0 is commit e9c04db, built from commit 5f82d5f (runs E12 and C10). It was not signed off: the engine's mutant check caught 25 of 30 against 26, and the release bars gave SIGNOFF FAIL at both levels.

## Closed and open

Closed: the specification and its reviews, RTL at full size with every engine context in use, the self-checking bench (twelve runs, with the exact clk-reset outcome of a lone candidate swept and of contended traffic checked in the clk_reset run, and STATUS.IDLE checked against its rule on every STATUS read in the patched bench; the engine's lines and branches fully covered; mutants 26 of 30 and 17 of 20 at the engine, 28 of 30 and 17 of 20 at the top before and after the ECO, and the same in the grade), three protocol models, constraints by mode, both levels routed to GDS at their frozen outlines through the post-route ECO stage, the STATUS.IDLE ECO on the routed top with its own configuration, frozen table and goals, the 1.0 GHz grade's engine and top at 1000 ps with their design review (rows V1 to V5) and run record, its power and area recovery in release 1.4 with its design review (rows P1 to P9) and run records, the grade engine's power goal (1.510 mW against 1.524 mW) and both levels' area goals, hand-off views of releases 1.4, 1.2 and 1.1 with standalone constraints resolved at SS, TT and FF, every sign-off check of the five configurations but the grade top's power goal, and every own check on the top after the ECO and on the grade's top but the grade's full-load power bound: flat timing in both modes at SS and FF, boundary timing, skew, idle power, SLVT share, summed IR drop, scan shift, the four-state reset check and the hand-off set.

Missed after three attempts each, listed with their best figures and causes (runs, Cluster recovery): the grade top's standard-cell power goal, 1.275 mW against 1.165 mW (signoff/pending), and the grade's full-load standard-cell power, 20.29 mW against 19.80 mW (`make power` fails on it). Three quarters of the top's power is its flops and tree, and 38% of full load is the flops of both levels, which follow the registers that the RTL keeps clocked. The proposals for a later release are leaf gates on the engine's ungated registers and clocking the banks ahead of their registers.

Open, none of them a missed target: DRC runs on a sample of windows at each level, as the sign-off command does on dies of this size; the SRAM's views are typical only, so SRAM timing at SS and FF and all SRAM power are estimates; the engine's dependency list never delays an issue under the sender rules and costs 472 cells in each engine, the known cost of the specification's thread-select scheme; no mutant of the sign-off draw fell in the ECO's new logic, which twelve hand-made mutants cover instead; the synchronizer behind STATUS.IDLE is simulated without the one pclk period of uncertainty that the interface allows for in silicon; in the grade, the engine's inputs keep about 21 to 25 ps between their SS maximum and FF minimum, the spine's root-gate enable keeps 34.2 ps, which a later rise of the engine's insertion delay would take one for one, the worst flat setup is +14.6 ps, and skew over both levels is 74.6 ps of its 100 ps (plan, section 1.0 GHz grade). The integration notes list everything that was not run.

Figures in this file come from commit da13907, including the test command's time, except those in brackets, which are release 1.3's (commit 6a0f391).
