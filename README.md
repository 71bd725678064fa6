# Carson-TM

Carson-TM is the hierarchical scheduler and shaper cluster of one traffic direction of an access-network processor. It takes one dequeue candidate per cycle from the buffer manager, checks and charges token buckets and deficit counters at the queue, subscriber-group and port levels, and returns grant or defer in request order. Four mirrored hardened engines (`tm_engine`, eight 256x64 SRAMs each) sit around a spine (`tm_spine`) in the top level `tm_cluster`, built in ASAP7 for 850 MHz at SS, 0.63 V, 100 C.

<img src="doc/images/cluster_final.png" width="260" alt="Routed cluster: four engines around the spine">

The design is **not signed off**. Both levels are routed to GDS, every own check passes, and the sign-off command passes every check at both levels but one: the engine's mutant check catches 25 of 30 mutants where 26 are needed, so the engine is OPEN and the top, whose levels check waits for the engine, is OPEN too. The five survivors change no output under the spine's operation rules ([runs/mutants.rst](runs/mutants.rst)). The item stands in [signoff/pending](signoff/pending).

## Targets and measured results

Every figure comes from one `make signoff` in a clean checkout of commit 5f82d5f (runs E12 and C10 in [runs/README.rst](runs/README.rst)); the bench figures come from its bench runs. Sign-off figures are the `signoff` command's; the others come from the project's own checks named in the last column.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Main clock at SS, engine | 1176 ps | setup +50.8 ps, TNS 0; hold +1.9 ps at FF | sign-off, E12 |
| Main clock at SS, top | 1176 ps | setup +178.3 ps; hold +2.2 ps at FF | sign-off, C10 |
| Flat timing, both levels, func and shift, SS and FF | ≥ 0 | worst setup +44.9 ps; worst hold +12.3 ps at SS and +2.6 ps at FF; TNS 0 | `make flat-timing`, C10 |
| Hold across the engine boundary, flat | ≥ 0 | +75.3 ps at FF, worst of both directions | `make flat-timing`, C10 |
| Throughput, ports rotating | 1,000 per 1,000 cycles | 1,000 | bench run workload |
| Throughput, random ports (recorded) | none | 717 per 1,000 cycles | bench run random |
| Latency without contention | ≤ 18 cycles | 16 for every candidate | bench run workload |
| Engine cells (THREADS 6) | about 22,000 | 20,371 synthesized | sign-off, E12 |
| Spine cells | about 12,000 | 8,552 synthesized | sign-off, C10 |
| Engine outline | 1:1.3 at 54% | die 114.156 × 147.960 µm (16,891 µm²), core 113.076 × 146.880 µm, 54.1% at the start | E12 |
| Cluster outline | frozen at 254.502 × 302.400 µm | 76,961 µm² | C10 |
| Channel between engines | ≤ 12 µm | 4.3 µm | C10 |
| Routing layers | engine M1–M6, top M7, M8/M9 power | engine to M6, top to M7, M8/M9 grid only | sign-off, E12 and C10 |
| Skew over every clk sink of both levels | 100 ps | 52.3 ps at SS, 35.5 ps at FF | `make skew`, C10 |
| Idle standard-cell power | ≤ 15% of full load | 6.59% (1.25 mW against 18.96 mW) | `make power`, C10 |
| SLVT share | ≤ 25% of cells | 3.99% flat (engine 4.44%) | `make vt-share`, C10 |
| Static IR drop, engine | 0.5% | 0.25% | sign-off, E12 |
| Static IR drop, top at the bumps | 2.5% | VDD 1.77%, VSS 1.09% | sign-off, C10 |
| Static IR drop, both levels summed | 3% per rail | VDD 2.01%, VSS 1.33% | `make ir-sum`, C10 |
| Scan | every flop on a chain, shift at 100 MHz | 26,178 flops on 20 chains, each shifted end to end | `make scan`, C10 |
| Sign-off | SIGNOFF PASS at every level | engine OPEN (mutants 25 of 30), top OPEN (levels) | E12, C10 |

## Using the repository

You need the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, KLayout with its Python module, Verilator, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also gives their versions and which tool runs each step.

The test command, which continuous integration runs, is:

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks, takes the engine and the top through synthesis and global placement with scan stitched, proves the placed engine netlist equal to the RTL, runs the early sign-off on both placed levels, checks the placed levels against the floorplan and scan targets (with a turned bank that must fail), and runs the four-state reset check (with a run without reset that must fail).

`make signoff` rebuilds every level from the RTL to GDS, runs the sign-off command on the engine and then on the top, and runs the project's own checks (`make own-checks`: floorplan and engine pin order, flat timing with the boundary paths, skew, SLVT share, the sum of both levels' IR drop, the scan shift through every chain, idle power, the four-state check and the hand-off set, each with a run that must fail). From a clean checkout it took 73 minutes on eight threads on this machine. `make release` then runs the sign-off command's release bars on both built levels. `make handoff` builds and collects the hand-off views of both levels under build/handoff, as listed in the integration notes. `make model` runs the three Murphi protocol models (Debian package rumur). `make clean` empties the build folder. The make variable `CORES` sets the tools' thread count.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification with its floorplan, clocking, budgets, estimates and the RTL freeze.
- [doc/interface.rst](doc/interface.rst): ports, fields, shaping rules, registers, resets, and the outcome where requests meet.
- [doc/integration.rst](doc/integration.rst): the block in the chip, bring-up and programming, budgets, pin order, views, idle power and what was not run.
- [doc/design_review.rst](doc/design_review.rst): review findings, their fixes and the tests that cover them.
- [doc/release.rst](doc/release.rst): the release note of 1.0.
- [models/README.rst](models/README.rst): the protocol models, what they cover and leave out.

## Release 1.0

Release 1.0 is commit e9c04db. Its figures are those of the table above, from the clean-checkout run of commit 5f82d5f. On that build the sign-off command's release bars give SIGNOFF FAIL (mutants) at the engine and SIGNOFF FAIL (levels) at the top, because the engine's mutant item is open ([doc/release.rst](doc/release.rst)).

## Closed and open

Closed: the specification and its reviews, RTL at full size with every engine context in use, the self-checking bench (twelve runs; the engine's lines and branches fully covered, the top's mutants 28 of 30 and 17 of 20), three protocol models, constraints by mode, both levels routed to GDS at their frozen outlines with hand-off views and standalone constraints, every sign-off check at both levels but the engine's mutants and the top's levels check, which waits for them, and every own check: flat timing in both modes at SS and FF, boundary hold, skew, idle power, SLVT share, summed IR drop, scan shift, the four-state reset check and the hand-off set.

Open: the engine's mutants, 25 of 30 against 26 ([signoff/pending](signoff/pending)), after three attempts, and limited by logic whose effect the spine's rules hide. The hold margin at FF is thin: +1.9 ps inside the engine and +2.6 ps flat, on the write data of the GC bank. It meets the limit with its uncertainty and derates, and it was not widened after the runs, because that needs a new layout of both levels.

Figures in this file come from commit 5f82d5f.
