# Carson-TM

Carson-TM is the hierarchical scheduler and shaper cluster of one traffic direction of an access-network processor. It takes one dequeue candidate per cycle from the buffer manager, checks and charges token buckets and deficit counters at the queue, subscriber-group and port levels, and returns grant or defer in request order. Four mirrored hardened engines (`tm_engine`, eight 256x64 SRAMs each) sit around a spine (`tm_spine`) in the top level `tm_cluster`, built in ASAP7 for 850 MHz at SS, 0.63 V, 100 C.

<img src="doc/images/cluster_final.png" width="260" alt="Routed cluster: four engines around the spine">

The design is **not signed off**. Both levels are routed to GDS and pass every check of the sign-off command but one: the engine's mutants (22 of 30 caught, 26 needed). It is listed in [signoff/pending](signoff/pending).

## Targets and measured results

Runs are listed in [runs/README.rst](runs/README.rst), each with its commit. Sign-off figures come from the `signoff` command; the others from the project's own checks named in the last column.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS, engine | 1176 ps | setup +44.1 ps, TNS 0; hold +12.0 ps at FF (sign-off) | E5 |
| Main clock at SS, top | 1176 ps | setup +172.0 ps; hold +8.6 ps at FF (sign-off) | C5 |
| Flat timing, both levels, func and shift, SS and FF | ≥ 0 | worst setup +33.4 ps (func, SS), worst hold +8.6 ps (FF), TNS 0 | C5, `make flat-timing` |
| Throughput, ports rotating | 1,000 per 1,000 cycles | 1,000 | bench workload |
| Throughput, random ports (recorded) | none | 717 per 1,000 cycles | bench random |
| Latency without contention | ≤ 18 cycles | 16 for every candidate | bench workload |
| Engine cells (THREADS 6) | about 22,000 | 20,216 synthesized, 23,343 placed | E3, E5 |
| Spine cells | about 12,000 | 8,544 synthesized, about 11,450 placed | C4, C5 |
| Engine outline | 1:1.3 at 54% | core 113.1 × 146.9 µm, 1.300, 54.1% | E4 |
| Channel between engines | ≤ 12 µm | 4.3 µm | C2 |
| Routing layers | engine M1–M6, top M7, M8/M9 power | engine to M6, top to M7, M8/M9 grid only | E5, C3 |
| Skew over every clk sink of both levels | 100 ps | 34.4 ps at SS, 24.4 ps at FF | C5, `make skew` |
| Idle standard-cell power | ≤ 15% of full load | 6.80% of the workload's | C4, `make power` |
| SLVT share | ≤ 25% of cells | 4.02% flat (engine 4.49%) | C5, `make vt-share` |
| Static IR drop, engine | 0.5% | 0.25% | E5 |
| Static IR drop, top at the bumps | 2.5% | VDD 1.77%, VSS 1.09% | C5 |
| Static IR drop, both levels summed | 3% per rail | VDD 2.01%, VSS 1.33% | C5, `make ir-sum` |
| Scan | every flop on 20 chains | 26,188 flops; engine chains 1,415/1,416, spine 1,135 and 139 (pclk) | C4, `make scan` |
| Sign-off | SIGNOFF PASS at every level | engine OPEN (mutants); top OPEN, 28 checks pass and only levels is open, on the engine's mutants | E7, C5 |

## Using the repository

You need the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, KLayout, Verilator, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also gives their versions and which tool runs each step.

The test command, which continuous integration runs, is:

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant checks, takes the engine and the top through synthesis and global placement with scan stitched, proves the placed engine netlist equal to the RTL, runs the early sign-off on both placed levels, checks the placed levels against the floorplan and scan targets (with a turned bank that must fail), and runs the four-state reset check (with a run without reset that must fail).

`make signoff` rebuilds every level from the RTL to GDS, runs the sign-off command on the engine and then on the top, and runs the project's own checks (`make own-checks`: floorplan, flat timing, skew, SLVT share, the sum of both levels' IR drop, the scan shift through every chain, idle power and the four-state check, each with a run that must fail). It takes about an hour and stays outside CI. `make model` runs the three Murphi protocol models (Debian package rumur). `make clean` empties the build folder.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification with its floorplan, clocking, budgets, estimates and the RTL freeze.
- [doc/interface.rst](doc/interface.rst): ports, fields, shaping rules, registers, resets, and the outcome where requests meet.
- [doc/integration.rst](doc/integration.rst): the block in the chip, programming, the engine's pin order and views.
- [doc/design_review.rst](doc/design_review.rst): review findings, their fixes and the tests that cover them.
- [models/README.rst](models/README.rst): the protocol models, what they cover and leave out.

## Closed and open

Closed: the specification, RTL at full size (frozen at 3dfb2c3, with two later changes for failing tests recorded in the runs), the self-checking bench (twelve runs, lines 99.4% and branches 98.0% covered, the top's mutants 26 of 30 and 17 of 20), three protocol models, constraints by mode, both levels routed to GDS with hand-off views, the engine's sign-off on every check but mutants, flat timing, skew, idle power, SLVT share and scan shift within their targets.

Open, with its figure in [signoff/pending](signoff/pending): the engine's mutants (22 of 30 caught; the survivors change no output under legal traffic or need a reset mid-update, see [runs/mutants.rst](runs/mutants.rst)). The plan's section Cell counts compares the locked cell counts, twice the specification's estimates, with the synthesized counts. `make signoff` has not yet been run end to end from a clean checkout; its steps were run one by one.

Figures in this file come from the runs named; the last layout and sign-off runs are on commit b971eac.
