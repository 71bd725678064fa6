# Carson-TM

Carson-TM is the hierarchical scheduler and shaper cluster of one traffic direction of an access-network processor. It takes one dequeue candidate per cycle from the buffer manager, checks and charges token buckets and deficit counters at the queue, subscriber-group and port levels, and returns grant or defer in request order. Four mirrored hardened engines (`tm_engine`, eight 256x64 SRAMs each) sit around a spine (`tm_spine`) in the top level `tm_cluster`, built in ASAP7 for 850 MHz at SS, 0.63 V, 100 C.

<img src="doc/images/cluster_placed.png" width="240" alt="Placed cluster: four engines around the spine">
<img src="doc/images/engine_placed.png" width="200" alt="Placed engine: SRAM bands north and south, logic between">

The design is **not signed off**. Both levels are placed at 1176 ps; the clock tree, routing and the full sign-off run are open.

## Targets and measured results

Figures come from the runs named, on commit c42dc38 unless the run says otherwise. Runs are listed in [runs/README.rst](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock at SS | 850 MHz (1176 ps) | engine placed WNS +93.7 ps, TNS 0; top placed WNS +127.3 ps, TNS 0 | E4, C2 |
| Hold at FF (placed, ideal clocks) | ≥ 0 | engine −15.2 ps (repaired at the clock tree, open); top +3.3 ps | E4, C2 |
| Throughput, ports rotating | 1,000 candidates per 1,000 cycles | see bench | bench workload |
| Latency | ≤ 18 cycles | LAT = 16 by design; see bench | bench workload |
| Engine cells | about 22,000 | 20,216 synthesized at THREADS 6 (18,701 at 4) | E3, E1 |
| Spine cells | about 12,000 | 8,745 synthesized | C1 |
| Engine outline | 1:1.3 at 54% | 113.1 × 146.9 µm core, 1.300, 54.1% | E4 |
| Channel between engines | ≤ 12 µm | 4.3 µm | C2 |
| Routing layers | engine M1–M6, top M7, M8/M9 power | set in the flows; routing not yet run | E4, C2 |
| Skew over both levels | 100 ps | open: no clock tree yet | |
| Idle standard-cell power | ≤ 15% of full load | open | |
| SLVT share | ≤ 25% of cells | engine placed 7.4% | E4 |
| Static IR drop | 3% per rail (2.5% top, 0.5% engine) | open | |
| Sign-off | SIGNOFF PASS at every level | early run only: PARTIAL, all judged checks pass, both levels | E4, C2 |

## Using the repository

You need the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Verilator, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also lists their versions and which tool runs each step.

The test command, which continuous integration runs, is:

    make test

It runs the sign-off command's lock, design, bench and mutant checks, takes the engine and the top through synthesis and global placement with scan stitched, proves the placed engine netlist equal to the RTL, runs the early sign-off on both placed levels, and checks the placed levels against the floorplan and scan targets, including a run that must fail on a turned bank.

Other targets: `make model` runs the two Murphi protocol models (outside CI, needs the Debian package rumur), `make engine` and `make cluster` build one level through placement, and `make clean` empties the build folder.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification with its floorplan, clocking, budgets and estimates.
- [doc/interface.rst](doc/interface.rst): ports, fields, shaping rules, registers, resets, and the outcome where requests meet.
- [doc/design_review.rst](doc/design_review.rst): review findings, their fixes and the tests that cover them.

## Closed and open

Closed: specification and interface, RTL of both levels at full size, constraints by mode, sign-off configuration, layout flows of both levels through global placement with scan stitched at 1176 ps.

Open: the clock trees, routing, GDS and hand-off views of both levels, the full sign-off run, flat timing across both levels, skew, idle power, IR drop, coverage and RTL freeze.
