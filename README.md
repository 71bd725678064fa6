# Carson-TM

Carson-TM is the hierarchical scheduler and shaper cluster of one traffic direction of an access-network processor. It takes one dequeue candidate per cycle from the buffer manager, checks and charges token buckets and deficit counters at the queue, subscriber-group and port levels, and returns grant or defer in request order. Four mirrored hardened engines (`tm_engine`, eight 256x64 SRAMs each) sit around a spine (`tm_spine`) in the top level `tm_cluster`, built in ASAP7 for 850 MHz at SS, 0.63 V, 100 C, and as a 1.0 GHz grade of the same cluster at the same corner.

<img src="doc/images/cluster_1ghz_final.png" width="260" alt="Routed cluster of the 1.0 GHz grade: four engines around the spine">

Release 1.2 adds STATUS.IDLE, a flag that tells software when the cluster holds no candidate and no result, as a functional ECO on release 1.1's routed top. Release 1.1's RTL and scripts are unchanged: the RTL and bench change is a patch in [eco/](eco), and a scripted make stage ports it into the released top's routed database (the ECO plan, [doc/eco.rst](doc/eco.rst)).

Release 1.3 adds the 1.0 GHz grade: the same cluster, with STATUS.IDLE synthesized in from the patched RTL, closed with clk at 1000 ps at SS for a line card that needs the faster clock, with every other target unchanged. Its levels `engine_1ghz` and `cluster_1ghz` keep release 1.2's outlines, pins, floorplan, grid and clock plan. Release 1.2 is still built, signed off and handed off from the same checkout. The plan derives the grade's budgets ([doc/plan.rst](doc/plan.rst), section 1.0 GHz grade), and its run record is [runs/grade_1ghz.rst](runs/grade_1ghz.rst).

Release 1.4 recovers standard-cell power and area that the grade spent in closing, with function, outline, pins, budgets and every target unchanged. The grade's trees use smaller buffers and slower leaves, the engine's repairs keep to RVT and LVT and a stage after the routed ECO moves cells to slower thresholds where paths keep 20 ps, and the grade's top walks its scan chains in the order of its tree. The engine's power goal and both area goals are met; the top's power goal and the full-load goal are missed and listed with their causes (plan, section Power and area recovery; run records [runs/recovery_engine.rst](runs/recovery_engine.rst) and [runs/recovery_cluster.rst](runs/recovery_cluster.rst)).

Release 1.5 is a derivative of release 1.2's cluster for a chip whose memory source offers only 32-bit words: each 256x64 bank of the engine is built from two `fakeram7_256x32` macros, 16 an engine and 64 in the cluster, with release 1.2's function (STATUS.IDLE synthesized in), outline, pins, pin order, budgets and clock arrival at the cluster's pins, so that it drops into the same slot of the chip. Its levels `engine_w32` and `cluster_w32` have their own settings, constraints, design descriptions and sign-off configurations (plan, section 32-bit memory derivative; run record [runs/derivative_w32.rst](runs/derivative_w32.rst)).

At release 1.5 the design is **signed off** at six of its seven configurations, and the grade's top is **open** on its power goal, as at release 1.4. One `make signoff` in a clean checkout of commit dfaf1cd routed release 1.2's engine and release 1.1's top to GDS and applied the ECO to that top, and built the grade's levels and then the derivative's beside them. The sign-off command gave SIGNOFF PASS for the engine, release 1.1's top, the top after the ECO, the grade's engine and both levels of the derivative, and SIGNOFF OPEN for the grade's top, whose only open item is its standard-cell power goal (1.275 mW against 1.165 mW), listed in [signoff/pending](signoff/pending). Every own check passed on the top after the ECO and on the derivative's top; on the grade's top every own check passed but the full-load power bound of `make power` (20.29 mW against 19.80 mW), which stays in as a listed miss. `make release` on that build passed the release bars of the six signed-off configurations and failed the grade's top on its open goal (runs E19, C17, P6, GE4, GC5, WE7 and WC4 in [runs/README.rst](runs/README.rst)). The layouts of releases 1.2 and 1.4 were rebuilt unchanged: their record checks passed with every recorded figure unchanged, and their final DEFs equal those of a build of release 1.4 byte for byte.

## Targets and measured results

Every figure comes from one `make signoff` in a clean checkout of commit dfaf1cd. Release 1.2's column comes from the engine of run E19 and the top of run P6, which is release 1.1's top (run C17) after the STATUS.IDLE ECO. The 1.0 GHz grade's column comes from runs GE4 and GC5, at a clk period of 1000 ps, with release 1.3's figures in brackets where they differ (runs GE2 and GC3, commit 6a0f391). The derivative's column comes from runs WE7 and WC4, at 850 MHz. The bench figures come from the bench runs of each configuration. Sign-off figures are the `signoff` command's; the others come from the project's own checks named in the last column.

| Target | Limit | Release 1.2, 850 MHz | 1.0 GHz grade, release 1.4 (release 1.3) | 32-bit memory derivative, release 1.5 | Source |
|---|---|---|---|---|---|
| Main clock at SS, engine | 1176 ps; 1000 ps in the grade | setup +50.8 ps, TNS 0; hold +15.0 ps at FF | setup +24.2 ps, TNS 0; hold +14.0 ps at FF (+26.3, +14.9) | setup +25.3 ps, TNS 0; hold +14.7 ps at FF | sign-off |
| Main clock at SS, top | 1176 ps; 1000 ps in the grade | setup +187.0 ps; hold +13.4 ps at FF | setup +23.7 ps, TNS 0; hold +13.9 ps at FF (+49.7, +13.9) | setup +159.9 ps; hold +14.3 ps at FF | sign-off |
| Flat timing, both levels, func and shift, SS and FF | ≥ 0 | worst setup +44.9 ps; worst hold +33.7 ps at SS and +15.1 ps at FF; TNS 0 | worst setup +14.6 ps; worst hold +39.6 ps at SS and +15.1 ps at FF; TNS 0 (+24.8, +27.8, +15.0) | worst setup +17.8 ps; worst hold +36.1 ps at SS and +15.2 ps at FF; TNS 0 | `make flat-timing` |
| Timing across the engine boundary, flat | ≥ 0 | setup ≥ +464.1 ps at SS; hold ≥ +70.4 ps at FF | setup ≥ +285.9 ps at SS; hold ≥ +70.2 ps at FF (+336.9, +82.8) | setup ≥ +461.1 ps at SS; hold ≥ +90.5 ps at FF | `make flat-timing` |
| Throughput, ports rotating | 1,000 per 1,000 cycles | 1,000 | 1,000 | 1,000 | bench run workload |
| Throughput, random ports (recorded) | none | 717 per 1,000 cycles | 717 per 1,000 cycles | 717 per 1,000 cycles | bench run random |
| Latency without contention | ≤ 18 cycles | 16 for every candidate | 16 for every candidate | 16 for every candidate | bench run workload |
| Mutants caught, engine | 85% of 30, 70% of 20 in control logic | 26 of 30 (86.7%), 17 of 20 | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 | sign-off |
| Mutants caught, top | 85% of 30, 70% of 20 in control logic | 28 of 30 (93.3%), 17 of 20, before and after the ECO | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | sign-off |
| Engine cells (THREADS 6) | about 22,000 | 20,371 synthesized | 21,598 synthesized | 20,372 synthesized | sign-off |
| Spine cells | about 12,000 | 8,547 synthesized with the ECO (8,550 before) | 8,540 synthesized (8,516) | 8,572 synthesized | sign-off |
| Engine outline | 1:1.3 at 54% | die 114.156 × 147.960 µm (16,891 µm²), core 113.076 × 146.880 µm, 54.1% at the start | the same outline and pins | the same outline and pins, 16 macros of 256x32 | sign-off |
| Cluster outline | frozen at 254.502 × 302.400 µm | 76,961 µm², unchanged by the ECO | the same outline and pins | the same outline and pins | sign-off |
| Channel between engines | ≤ 12 µm | 4.3 µm | 4.3 µm | 4.3 µm | `make check-floorplan` |
| Routing layers | engine M1–M6, top M7, M8/M9 power | engine to M6, top to M7, M8/M9 grid only | the same | the same | sign-off |
| Skew over every clk sink of both levels | 100 ps | 55.5 ps at SS, 32.4 ps at FF | 74.6 ps at SS, 41.2 ps at FF (54.5, 22.6) | 59.3 ps at SS, 32.9 ps at FF | `make skew` |
| Idle standard-cell power, both measured at the level's clock | ≤ 15% of full load | 6.54% (1.24 mW against 18.92 mW) | 5.60% (1.14 mW against 20.29 mW) (6.44%) | 4.84% (0.93 mW against 19.10 mW) | `make power` |
| Full-load standard-cell power of the grade | goal 19.80 mW, 90% of release 1.3's | 18.92 mW at 1176 ps, no goal | **20.29 mW, missed** (22.00 mW) | 19.10 mW at 1176 ps, no goal | `make power` |
| Standard-cell power at the workload, engine | goal 1.524 mW in the grade | 1.493 mW at 1176 ps, no goal | 1.510 mW (1.693 mW) | 1.439 mW, no goal; 40.51 mW with the macros | sign-off |
| Standard-cell power at the workload, top | goal 1.165 mW in the grade | 1.160 mW after the ECO, no goal | **1.275 mW, missed**, listed in signoff/pending (1.294 mW) | 1.167 mW, no goal; 163.21 mW for the cluster | sign-off |
| Cell area, engine and top | goal in the grade: no more than release 1.3's | 4,126.69 and 2,062.43 µm², no goal | 4,201.23 and 1,979.66 µm² (4,273.15 and 2,114.95 µm²) | 4,155.52 and 2,014.58 µm², no goal | sign-off |
| SLVT share | ≤ 25% of cells | 3.95% flat (engine 4.42%) | 1.77% flat (engine 1.90%, top 0.59%) (3.84%, 4.22%, 0.59%) | 0.65% flat (engine 0.72%, top 0.01%) | `make vt-share` |
| Static IR drop, engine | 0.5% | 0.25% | 0.29% | 0.28% | sign-off |
| Static IR drop, top at the bumps | 2.5% | VDD 1.77%, VSS 1.09% | VDD 2.03%, VSS 1.25% (2.04%, 1.26%) | VDD 2.46%, VSS 1.51% | sign-off |
| Static IR drop, both levels summed | 3% per rail | VDD 2.01%, VSS 1.33% | VDD 2.32%, VSS 1.53% (2.33%, 1.54%) | VDD 2.74%, VSS 1.78% | `make ir-sum` |
| Scan | every flop on a chain, shift at 100 MHz | 26,181 flops on 20 chains, each shifted end to end | 26,181 flops on 20 chains, each shifted end to end | 26,181 flops on 20 chains, each shifted end to end | `make scan` |
| ECO size (goals of the ECO configuration) | 13 to 50 cells added, 2 removed, ≤ 170 nets rerouted | 34 added, 2 removed, 99 nets rerouted, no start cell moved or resized | no ECO: STATUS.IDLE is synthesized in | no ECO: STATUS.IDLE is synthesized in | sign-off |
| Sign-off | SIGNOFF PASS at every level | engine PASS (29 checks), top PASS (30), top after the ECO PASS (31) | engine PASS (29); top **OPEN** (29 passed, open: its power goal) (both PASS) | engine PASS (29), top PASS (30) | sign-off |
| Release bars | SIGNOFF PASS at every level | engine, top and top after the ECO PASS | engine PASS; top **FAIL** on its open power goal (both PASS) | engine and top PASS | `make release` |

## Using the repository

You need the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, KLayout with its Python module, Verilator, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also gives their versions and which tool runs each step.

The test command, which continuous integration runs, is:

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks, applies the ECO patch to a copy (`make eco-src`) and runs the lock, design and bench checks of the ECO's configuration on it (`make eco-bench`), takes the engine and the top through synthesis and global placement with scan stitched, proves the placed engine netlist equal to the RTL, runs the early sign-off on both placed levels, checks the placed levels against the floorplan and scan targets (with a turned bank that must fail), and runs the four-state reset check on the patched RTL, with its STATUS reads (with a run without reset that must fail). For the 1.0 GHz grade it runs the lock, design and bench checks of both grade configurations (`make grade-bench`), takes the grade's engine through global placement with its early sign-off (`make grade-early`), and proves its placed netlist equal to the RTL (`make grade-equiv`), and it does the same for the 32-bit memory derivative (`make w32-bench`, `make w32-early` and `make w32-equiv`). It also runs the unit tests of the simulation models of both RAM macros, each with faulty copies that must fail (`make model-tests` and `make model-tests-fails`). In a fresh clone of commit 4cf58a2 with an empty HOME it took 18 minutes on this machine, while the release bars of a `make signoff` ran beside it. The rest of the ECO configuration's checks, of the grade's and of the derivative's (coverage, mutants, gate simulation, equivalence of the top, the frozen table, timing, layout and decks) need the routed levels, so they run in `make signoff`.

`make signoff` rebuilds every level from the RTL to GDS in two halves that run side by side, each line of its output marked with its half. The first half runs the sign-off command on the engine and then on release 1.1's top. After detailed routing each level runs a scripted ECO stage that repairs hold to 15 ps at both corners on the extracted wires and routes the changed nets again. It then applies the STATUS.IDLE ECO to the routed top (`make eco`: the patched copy, its synthesis, and the patch stage that ports the changed logic into the routed database, places, stitches, repairs and routes it, then finish and views), runs the sign-off command on the ECO's configuration, and runs the project's own checks on the top after the ECO (`make own-checks TOP=cluster_eco`: floorplan and engine pin order, flat timing with the boundary paths, skew, SLVT share, the sum of both levels' IR drop, the scan shift through every chain, idle power, the four-state check and the hand-off set, each with a run that must fail). The second half builds the 1.0 GHz grade's engine and top, runs the sign-off command on each, and runs the same own checks on the grade's top (`make own-checks TOP=cluster_1ghz`), and then does the same for the 32-bit memory derivative (`make own-checks TOP=cluster_w32`, which adds the bank pairs and release 1.2's pins to the floorplan check, the clock lag of each macro behind its bank's registers, `make bank-lag`, and the clock arrival against release 1.2's top, `make arrival`, each with a run that must fail). From a clean checkout it took 126 minutes on eight threads a half on this machine, with the release bars running beside it (runs E19, C17, P6, GE4, GC5, WE7 and WC4). `make release` then runs the sign-off command's release bars on the seven configurations, and `make release-NAME` one of them. `make handoff` builds and collects the hand-off views of release 1.4, the 1.0 GHz grade, under build/handoff/1.4, `make handoff RELEASE=1.5` those of the derivative under build/handoff/1.5, and `RELEASE=1.2` and `RELEASE=1.1` those of the earlier releases, as listed in the integration notes. Release 1.3's set is built from its own commit, 6a0f391, and `RELEASE=1.3` stops with that commit's name. The own checks take the grade's top unless you give `TOP=cluster_w32`, `TOP=cluster_eco` or `TOP=cluster`. `make grade` and `make derivative` take the grade's or the derivative's two levels to GDS and views without sign-off. `make model` runs the three Murphi protocol models (Debian package rumur). `make dependency-cost` synthesizes the engine again with its dependency list tied off and prints what the list costs. `make images` redraws the pictures in doc/images from the routed levels. `make clean` empties the build folder. The make variable `CORES` sets the tools' thread count.

`make -n signoff` prints the recipes and stops: make runs every recipe line that calls make even in a dry run, and the sign-off recipes would start the sign-off command, so they return at once when make is given -n.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification with its floorplan, clocking, budgets, estimates, the RTL freeze, the 1.0 GHz grade and the 32-bit memory derivative.
- [doc/interface.rst](doc/interface.rst): ports, fields, shaping rules, registers, resets, bringing the cluster to rest, and the outcome where requests meet.
- [doc/eco.rst](doc/eco.rst): the STATUS.IDLE ECO of release 1.2, from the RTL patch to its sign-off configuration.
- [doc/integration.rst](doc/integration.rst): the block in the chip, bring-up and programming, budgets, pin order, views, idle power and what was not run.
- [doc/design_review.rst](doc/design_review.rst): review findings, their fixes and the tests that cover them.
- [doc/release.rst](doc/release.rst): the release notes of 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0.
- [runs/README.rst](runs/README.rst): every run that decided something, with its record.
- [models/README.rst](models/README.rst): the protocol models, what they cover and leave out.

## Releases

Release 1.5 is commit 4cf58a2, built from commit dfaf1cd, the 32-bit memory derivative beside releases 1.2 and 1.4. Its figures are those of the table above, from the clean-checkout run of dfaf1cd (runs E19, C17, P6, GE4, GC5, WE7 and WC4). `make signoff` gave SIGNOFF PASS for both levels of the derivative, every own check passed on its top, and `make release` passed their release bars. Commit 4cf58a2 changes only the reference of the arrival check, which was run again on the same build. `make handoff RELEASE=1.5` builds its hand-off set. Later commits change only documents and run records. The release note is [doc/release.rst](doc/release.rst).

Release 1.4 is commit da13907, the 1.0 GHz grade with its power and area recovered, beside release 1.2 (runs E18, C16, P5, GE3 and GC4). `make signoff` gave SIGNOFF PASS for four configurations and SIGNOFF OPEN for the grade's top, whose power goal is listed, and every own check passed but the grade's full-load power bound, which is a listed miss. `make release` passed the release bars of the four signed-off configurations, each as `make release-NAME CORES=4` beside the sign-off run, and failed the grade's top on its open goal. `make handoff` builds its hand-off set. Release 1.5 rebuilds its layouts unchanged.

Release 1.3 is commit 6a0f391 (runs E17, C15, P4, GE2 and GC3), the 1.0 GHz grade as first closed. It was signed off at all five configurations, and `make release` passed the release bars for all five. Its grade is built, and its hand-off set collected, from its own commit, because release 1.4 changed the grade's layout settings.

Release 1.2 is commit b6938af (runs E16, C14 and P3). It was signed off at all three of its configurations, and `make release` passed its release bars. Releases 1.3, 1.4 and 1.5 rebuild its layouts unchanged, and `make handoff RELEASE=1.2` still builds its hand-off set.

Release 1.1 is commit 3312bd6 (runs E15 and C13). It was signed off at both levels, and `make release` passed its release bars. Its layout reads STATUS.IDLE as 0. `make handoff RELEASE=1.1` still builds its hand-off set.

Release 1.0 is commit e9c04db, built from commit 5f82d5f (runs E12 and C10). It was not signed off: the engine's mutant check caught 25 of 30 against 26, and the release bars gave SIGNOFF FAIL at both levels.

## Closed and open

Closed: the specification and its reviews, RTL at full size with every engine context in use, the self-checking bench (twelve runs, with the exact clk-reset outcome of a lone candidate swept and of contended traffic checked in the clk_reset run, and STATUS.IDLE checked against its rule on every STATUS read in the patched bench; the engine's lines and branches fully covered; mutants 26 of 30 and 17 of 20 at the engine, 28 of 30 and 17 of 20 at the top before and after the ECO, and the same in the grade), three protocol models, constraints by mode, both levels routed to GDS at their frozen outlines through the post-route ECO stage, the STATUS.IDLE ECO on the routed top with its own configuration, frozen table and goals, the 1.0 GHz grade's engine and top at 1000 ps with their design review (rows V1 to V5) and run record, its power and area recovery in release 1.4 with its design review (rows P1 to P9) and run records, the grade engine's power goal (1.510 mW against 1.524 mW) and both levels' area goals, the 32-bit memory derivative at 850 MHz with its design review (rows W1 to W6) and run record, a drop-in with release 1.2's outline, pins and clock arrival, hand-off views of releases 1.5, 1.4, 1.2 and 1.1 with standalone constraints resolved at SS, TT and FF, every sign-off check of the seven configurations but the grade top's power goal, and every own check on the top after the ECO, on the grade's top but the grade's full-load power bound, and on the derivative's top: flat timing in both modes at SS and FF, boundary timing, skew, idle power, SLVT share, summed IR drop, scan shift, the four-state reset check and the hand-off set.

Missed after three attempts each, listed with their best figures and causes (runs, Cluster recovery): the grade top's standard-cell power goal, 1.275 mW against 1.165 mW (signoff/pending), and the grade's full-load standard-cell power, 20.29 mW against 19.80 mW (`make power` fails on it). Three quarters of the top's power is its flops and tree, and 38% of full load is the flops of both levels, which follow the registers that the RTL keeps clocked. The proposals for a later release are leaf gates on the engine's ungated registers and clocking the banks ahead of their registers.

Open, none of them a missed target: DRC runs on a sample of windows at each level, as the sign-off command does on dies of this size; the SRAM's views are typical only, so SRAM timing at SS and FF and all SRAM power are estimates; the engine's dependency list never delays an issue under the sender rules and costs 472 cells in each engine, the known cost of the specification's thread-select scheme; no mutant of the sign-off draw fell in the ECO's new logic, which twelve hand-made mutants cover instead; the synchronizer behind STATUS.IDLE is simulated without the one pclk period of uncertainty that the interface allows for in silicon; in the grade, the engine's inputs keep about 21 to 25 ps between their SS maximum and FF minimum, the spine's root-gate enable keeps 34.2 ps, which a later rise of the engine's insertion delay would take one for one, the worst flat setup is +14.6 ps, and skew over both levels is 74.6 ps of its 100 ps (plan, section 1.0 GHz grade); in the derivative, the top's static drop on VDD is 2.461% of its 2.5% with the 256x32 macros at the specification's estimate of 1.5 mW, and the macro's views are typical only, like the 256x64 macro's. The integration notes list everything that was not run.

Figures in this file come from commit dfaf1cd, and the test command's time from commit 4cf58a2, except those in brackets, which are release 1.3's (commit 6a0f391).
