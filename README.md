# Carson-TM

Carson-TM is the hierarchical scheduler and shaper cluster of one traffic direction of an access-network processor. It takes one dequeue candidate per cycle from the buffer manager, checks and charges token buckets and deficit counters at the queue, subscriber-group and port levels, and returns grant or defer in request order. Four mirrored hardened engines (`tm_engine`, eight 256x64 SRAMs each) sit around a spine (`tm_spine`) in the top level `tm_cluster`, built in ASAP7 for 850 MHz at SS, 0.63 V, 100 C.

<img src="doc/images/cluster_final.png" width="260" alt="Routed cluster: four engines around the spine">

Release 1.2 adds STATUS.IDLE, a flag that tells software when the cluster holds no candidate and no result, as a functional ECO on release 1.1's routed top. Release 1.1's RTL and scripts are unchanged: the RTL and bench change is a patch in [eco/](eco), and a scripted make stage ports it into the released top's routed database (the ECO plan, [doc/eco.rst](doc/eco.rst)).

The design is **signed off** at release 1.2. One `make signoff` in a clean checkout of commit b6938af routed the engine and release 1.1's top to GDS, applied the ECO to that top, and the sign-off command gave SIGNOFF PASS at the engine, at the top and at the top after the ECO, with every own check passing on the top after the ECO. `make release` on that build passed the release bars for all three (runs E16, C14 and P3 in [runs/README.rst](runs/README.rst)). Release 1.1's databases were rebuilt unchanged: their record checks passed with every recorded figure equal to release 1.1's, and the final DEFs of both levels equal those of a layout-only rebuild of commit 3312bd6 byte for byte. [signoff/pending](signoff/pending) is empty.

## Targets and measured results

Every figure comes from one `make signoff` in a clean checkout of commit b6938af: the engine from run E16, the top from run P3, which is release 1.1's top (run C14) after the STATUS.IDLE ECO. The bench figures come from its bench runs. Sign-off figures are the `signoff` command's; the others come from the project's own checks named in the last column.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Main clock at SS, engine | 1176 ps | setup +50.8 ps, TNS 0; hold +15.0 ps at FF | sign-off, E16 |
| Main clock at SS, top | 1176 ps | setup +187.0 ps; hold +13.4 ps at FF | sign-off, P3 |
| Flat timing, both levels, func and shift, SS and FF | ≥ 0 | worst setup +44.9 ps; worst hold +33.7 ps at SS and +15.1 ps at FF; TNS 0 | `make flat-timing`, P3 |
| Hold across the engine boundary, flat | ≥ 0 | +70.4 ps at FF, worst of both directions | `make flat-timing`, P3 |
| Throughput, ports rotating | 1,000 per 1,000 cycles | 1,000 | bench run workload |
| Throughput, random ports (recorded) | none | 717 per 1,000 cycles | bench run random |
| Latency without contention | ≤ 18 cycles | 16 for every candidate | bench run workload |
| Mutants caught, engine | 85% of 30, 70% of 20 in control logic | 26 of 30 (86.7%), 17 of 20 | sign-off, E16 |
| Mutants caught, top | 85% of 30, 70% of 20 in control logic | 28 of 30 (93.3%), 17 of 20, before and after the ECO | sign-off, C14 and P3 |
| Engine cells (THREADS 6) | about 22,000 | 20,371 synthesized | sign-off, E16 |
| Spine cells | about 12,000 | 8,547 synthesized with the ECO (8,550 before) | sign-off, P3 and C14 |
| Engine outline | 1:1.3 at 54% | die 114.156 × 147.960 µm (16,891 µm²), core 113.076 × 146.880 µm, 54.1% at the start | E16 |
| Cluster outline | frozen at 254.502 × 302.400 µm | 76,961 µm², unchanged by the ECO | P3 |
| Channel between engines | ≤ 12 µm | 4.3 µm | P3 |
| Routing layers | engine M1–M6, top M7, M8/M9 power | engine to M6, top to M7, M8/M9 grid only | sign-off, E16 and P3 |
| Skew over every clk sink of both levels | 100 ps | 55.5 ps at SS, 32.4 ps at FF | `make skew`, P3 |
| Idle standard-cell power | ≤ 15% of full load | 6.54% (1.24 mW against 18.92 mW) | `make power`, P3 |
| SLVT share | ≤ 25% of cells | 3.95% flat (engine 4.42%) | `make vt-share`, P3 |
| Static IR drop, engine | 0.5% | 0.25% | sign-off, E16 |
| Static IR drop, top at the bumps | 2.5% | VDD 1.77%, VSS 1.09% | sign-off, P3 |
| Static IR drop, both levels summed | 3% per rail | VDD 2.01%, VSS 1.33% | `make ir-sum`, P3 |
| Scan | every flop on a chain, shift at 100 MHz | 26,181 flops on 20 chains, each shifted end to end | `make scan`, P3 |
| ECO size (goals of the ECO configuration) | 13 to 50 cells added, 2 removed, ≤ 170 nets rerouted | 34 added, 2 removed, 99 nets rerouted, no start cell moved or resized | sign-off, P3 |
| Sign-off | SIGNOFF PASS at every level | engine PASS (29 checks), top PASS (30), top after the ECO PASS (31) | E16, C14, P3 |
| Release bars | SIGNOFF PASS at every level | engine PASS, top PASS, top after the ECO PASS | `make release`, E16, C14, P3 |

## Using the repository

You need the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, KLayout with its Python module, Verilator, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also gives their versions and which tool runs each step.

The test command, which continuous integration runs, is:

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks, applies the ECO patch to a copy (`make eco-src`) and runs the lock, design and bench checks of the ECO's configuration on it (`make eco-bench`), takes the engine and the top through synthesis and global placement with scan stitched, proves the placed engine netlist equal to the RTL, runs the early sign-off on both placed levels, checks the placed levels against the floorplan and scan targets (with a turned bank that must fail), and runs the four-state reset check on the patched RTL, with its STATUS reads (with a run without reset that must fail). In a fresh clone of commit ec883a6 with an empty HOME it took 9 minutes on this machine. The rest of the ECO configuration's checks (coverage, mutants, gate simulation, equivalence, the frozen table, timing, layout and decks) need the routed top, so they run in `make signoff`.

`make signoff` rebuilds every level from the RTL to GDS and runs the sign-off command on the engine and then on release 1.1's top. After detailed routing each level runs a scripted ECO stage that repairs hold to 15 ps at both corners on the extracted wires and routes the changed nets again. `make signoff` then applies the STATUS.IDLE ECO to the routed top (`make eco`: the patched copy, its synthesis, and the patch stage that ports the changed logic into the routed database, places, stitches, repairs and routes it, then finish and views), runs the sign-off command on the ECO's configuration, and runs the project's own checks on the top after the ECO (`make own-checks`: floorplan and engine pin order, flat timing with the boundary paths, skew, SLVT share, the sum of both levels' IR drop, the scan shift through every chain, idle power, the four-state check and the hand-off set, each with a run that must fail). From a clean checkout it took 79 minutes on eight threads on this machine (runs E16, C14 and P3). `make release` then runs the sign-off command's release bars on the three configurations, and `make release-NAME` one of them. `make handoff` builds and collects the hand-off views of release 1.2 under build/handoff/1.2, and `make handoff RELEASE=1.1` those of release 1.1 under build/handoff/1.1, as listed in the integration notes. The own checks take the top after the ECO unless you give `TOP=cluster`. `make model` runs the three Murphi protocol models (Debian package rumur). `make dependency-cost` synthesizes the engine again with its dependency list tied off and prints what the list costs. `make images` redraws the pictures in doc/images from the routed levels. `make clean` empties the build folder. The make variable `CORES` sets the tools' thread count.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification with its floorplan, clocking, budgets, estimates and the RTL freeze.
- [doc/interface.rst](doc/interface.rst): ports, fields, shaping rules, registers, resets, bringing the cluster to rest, and the outcome where requests meet.
- [doc/eco.rst](doc/eco.rst): the STATUS.IDLE ECO of release 1.2, from the RTL patch to its sign-off configuration.
- [doc/integration.rst](doc/integration.rst): the block in the chip, bring-up and programming, budgets, pin order, views, idle power and what was not run.
- [doc/design_review.rst](doc/design_review.rst): review findings, their fixes and the tests that cover them.
- [doc/release.rst](doc/release.rst): the release notes of 1.2, 1.1 and 1.0.
- [models/README.rst](models/README.rst): the protocol models, what they cover and leave out.

## Releases

Release 1.2 is commit b6938af. Its figures are those of the table above, from the clean-checkout run of that commit (runs E16, C14 and P3), on which `make signoff` gave SIGNOFF PASS for all three configurations with every own check passing, and `make release` passed the release bars for all three (47 minutes, as `make -j3 release CORES=4`). Later commits change only documents, the pictures and the `make images` target that draws them. The release note is [doc/release.rst](doc/release.rst).

Release 1.1 is commit 3312bd6 (runs E15 and C13). It was signed off at both levels, and `make release` passed its release bars. Its layout reads STATUS.IDLE as 0. `make handoff RELEASE=1.1` still builds its hand-off set.

Release 1.0 is commit e9c04db, built from commit 5f82d5f (runs E12 and C10). It was not signed off: the engine's mutant check caught 25 of 30 against 26, and the release bars gave SIGNOFF FAIL at both levels.

## Closed and open

Closed: the specification and its reviews, RTL at full size with every engine context in use, the self-checking bench (twelve runs, with the exact clk-reset outcome of a lone candidate swept and of contended traffic checked in the clk_reset run, and STATUS.IDLE checked against its rule on every STATUS read in the patched bench; the engine's lines and branches fully covered; mutants 26 of 30 and 17 of 20 at the engine, 28 of 30 and 17 of 20 at the top before and after the ECO), three protocol models, constraints by mode, both levels routed to GDS at their frozen outlines through the post-route ECO stage, the STATUS.IDLE ECO on the routed top with its own configuration, frozen table and goals, hand-off views of releases 1.2 and 1.1 with standalone constraints resolved at SS, TT and FF, every sign-off check of the three configurations, and every own check on the top after the ECO: flat timing in both modes at SS and FF, boundary hold, skew, idle power, SLVT share, summed IR drop, scan shift, the four-state reset check and the hand-off set.

Open, none of them a missed target: DRC runs on a sample of windows at each level, as the sign-off command does on dies of this size; the SRAM's views are typical only, so SRAM timing at SS and FF and all SRAM power are estimates; the engine's dependency list never delays an issue under the sender rules and costs 472 cells in each engine, the known cost of the specification's thread-select scheme; no mutant of the sign-off draw fell in the ECO's new logic, which twelve hand-made mutants cover instead; the synchronizer behind STATUS.IDLE is simulated without the one pclk period of uncertainty that the interface allows for in silicon. The integration notes list everything that was not run.

Figures in this file come from commit b6938af, except the test command's time, which comes from commit ec883a6.
