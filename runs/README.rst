Runs
====

Each row is one run of a level's flow that decided something. Setup and hold are worst slacks at the slow and the fast corner in mode func, with ideal clocks before the clock tree. A record of each run is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (µm²)
     - Record
   * - E1
     - 73ab659
     - engine, THREADS 4
     - synthesis
     - −83 (estimate)
     - −2,056
     - n/a
     - n/a
     - n/a
     - 2,902
     - engine_threads.rst
   * - E2
     - 73ab659 + THREADS 6
     - engine
     - synthesis
     - −112 (estimate)
     - −4,106
     - n/a
     - n/a
     - n/a
     - 3,285
     - engine_threads.rst
   * - E3
     - f01b581
     - engine
     - synthesis
     - −65 (estimate)
     - −2,777
     - n/a
     - n/a
     - n/a
     - 3,246
     - engine_threads.rst
   * - E4
     - 60ebd91
     - engine
     - global placement, scan stitched
     - +93.7
     - 0
     - −15.2
     - 0
     - not run
     - 3,934
     - engine_place.rst
   * - C1
     - 60ebd91
     - cluster
     - global placement, scan stitched
     - +127.3
     - 0
     - +3.3
     - 0
     - not run
     - 1,916
     - cluster_place.rst
   * - C2
     - c42dc38
     - cluster
     - global placement, scan stitched
     - +127.3
     - 0
     - +3.3
     - 0
     - not run
     - 1,916
     - cluster_place.rst
   * - E5
     - b03fbca, cd7f6a1
     - engine
     - routed, GDS, views, full sign-off
     - +44.1 (sign-off, SS)
     - 0
     - +12.0 (sign-off, FF)
     - 0
     - 0
     - 4,089
     - engine_route.rst
   * - C3
     - cd7f6a1
     - cluster
     - routed, GDS, full sign-off
     - +160.9 (sign-off, SS)
     - 0
     - +8.4 (sign-off, FF)
     - 0
     - 0
     - 2,098
     - cluster_route.rst
   * - C4
     - 3d260ea
     - cluster, frozen RTL
     - routed, GDS, views
     - +171.3 (flow, SS)
     - 0
     - +5.5 (flow, FF)
     - 0
     - 0
     - 2,087
     - short_reset.rst
   * - E6
     - 3dfb2c3
     - engine, frozen RTL
     - full sign-off, OPEN (mutants)
     - +44.1 (sign-off, SS)
     - 0
     - +12.0 (sign-off, FF)
     - 0
     - 0
     - 4,089
     - engine_route.rst
   * - E7
     - e8ee323
     - engine, assertions armed after four reset cycles
     - full sign-off, OPEN (mutants)
     - +44.1 (sign-off, SS)
     - 0
     - +12.0 (sign-off, FF)
     - 0
     - 0
     - 4,089
     - engine_route.rst
   * - C5
     - b971eac
     - cluster, test_mode tree, twelve bench runs
     - routed, GDS, views, full sign-off
     - +159.3 (flow, SS)
     - 0
     - +8.6 (flow, FF)
     - 0
     - 0
     - 2,087
     - cluster_signoff.rst
   * - E8
     - 0d0c4a7
     - engine, contexts in turn
     - full sign-off, FAIL (die area, record)
     - +47.7 (sign-off, SS)
     - 0
     - +11.8 (sign-off, FF)
     - 0
     - 0
     - 4,107
     - closure.rst
   * - C6
     - 0d0c4a7
     - cluster, on E8
     - full sign-off, stopped in DRC
     - not recorded
     - 0
     - not recorded
     - 0
     - not finished
     - not recorded
     - closure.rst
   * - E9
     - ffb8f90
     - engine, core held at the frozen outline
     - full sign-off, FAIL (electrical)
     - +35.9 (sign-off, SS)
     - 0
     - +13.4 (sign-off, FF)
     - 0
     - 0
     - 4,168
     - closure.rst
   * - E10
     - 461a033
     - engine, limits repair after timing repair
     - sign-off stopped after electrical
     - not recorded
     - 0
     - not recorded
     - 0
     - not run
     - not recorded
     - closure.rst
   * - E11
     - f991e66
     - engine, test_mode tree
     - full sign-off, OPEN (mutants)
     - +50.8 (sign-off, SS)
     - 0
     - +1.9 (sign-off, FF)
     - 0
     - 0
     - 4,126
     - closure.rst
   * - C7
     - a077045
     - cluster, on E11
     - sign-off stopped after slack, FAIL (electrical, hold)
     - not recorded
     - 0
     - −1.1 (sign-off, FF)
     - 0
     - not run
     - not recorded
     - closure.rst
   * - C8
     - 3488d67
     - cluster, port nets held
     - slack and electrical only, FAIL
     - +154.6 (sign-off, SS)
     - 0
     - −35.5 (sign-off, FF)
     - 0
     - not run
     - not recorded
     - closure.rst
   * - C9
     - 2e95fea
     - cluster, port buffers restored
     - full sign-off, OPEN (levels)
     - +178.3 (sign-off, SS)
     - 0
     - +2.2 (sign-off, FF)
     - 0
     - 0
     - 2,037
     - closure.rst
   * - E12
     - 5f82d5f
     - engine, clean checkout, make signoff
     - full sign-off, OPEN (mutants); release FAIL (mutants)
     - +50.8 (sign-off, SS)
     - 0
     - +1.9 (sign-off, FF)
     - 0
     - 0
     - 4,126
     - closure.rst
   * - C10
     - 5f82d5f
     - cluster, clean checkout, make signoff
     - full sign-off, OPEN (levels), own checks
     - +178.3 (sign-off, SS)
     - 0
     - +2.2 (sign-off, FF)
     - 0
     - 0
     - 2,037
     - closure.rst
   * - E13
     - 7bf4e9f, hold repair keeping slack in hand
     - engine, ECO after routing
     - slack and electrical only, PASS
     - +50.8 (sign-off, SS)
     - 0
     - +18.4 (sign-off, FF)
     - 0
     - not run
     - not recorded
     - eco.rst
   * - C11
     - 7bf4e9f, hold repair keeping slack in hand
     - cluster, on E13, ECO after routing
     - ECO only, sign-off not run
     - +152.9 (ECO, SS)
     - 0
     - +20.1 (ECO, FF)
     - 0
     - not run
     - not recorded
     - eco.rst
   * - E14
     - 7bf4e9f
     - engine, ECO after routing
     - slack, electrical, routing and drc, PASS
     - +50.8 (sign-off, SS)
     - 0
     - +15.0 (sign-off, FF)
     - 0
     - 0
     - 4,127
     - eco.rst
   * - C12
     - 7bf4e9f
     - cluster, on E14, ECO after routing
     - slack, electrical, routing, clocks and drc, PASS
     - +187.3 (sign-off, SS)
     - 0
     - +13.7 (sign-off, FF)
     - 0
     - 0
     - 2,059
     - eco.rst
   * - E15
     - 3312bd6
     - engine, clean checkout, make signoff, release 1.1
     - full sign-off, PASS; release PASS
     - +50.8 (sign-off, SS)
     - 0
     - +15.0 (sign-off, FF)
     - 0
     - 0
     - 4,127
     - closure.rst
   * - C13
     - 3312bd6
     - cluster, clean checkout, make signoff, release 1.1
     - full sign-off, PASS, own checks; release PASS
     - +187.3 (sign-off, SS)
     - 0
     - +13.7 (sign-off, FF)
     - 0
     - 0
     - 2,059
     - closure.rst
   * - P1
     - ff1573b on the build of C13
     - cluster after the STATUS.IDLE ECO
     - patch stage, finish and views
     - +178.0 (patch stage extraction, SS)
     - 0
     - +15.1 (patch stage extraction, FF)
     - 0
     - 0
     - 2,062
     - eco_idle.rst
   * - P2
     - f0dbbf3 on the layout of P1
     - cluster after the STATUS.IDLE ECO
     - sign-off of the ECO configuration, PASS; own checks
     - +187.0 (sign-off, SS)
     - 0
     - +13.4 (sign-off, FF)
     - 0
     - 0 (162 of 806 windows)
     - 2,062
     - eco_idle.rst
   * - E16
     - b6938af
     - engine, clean checkout, make signoff, release 1.2
     - full sign-off, PASS; release PASS
     - +50.8 (sign-off, SS)
     - 0
     - +15.0 (sign-off, FF)
     - 0
     - 0
     - 4,127
     - closure.rst
   * - C14
     - b6938af
     - cluster (release 1.1's top), clean checkout, make signoff, release 1.2
     - full sign-off, PASS; release PASS
     - +187.3 (sign-off, SS)
     - 0
     - +13.7 (sign-off, FF)
     - 0
     - 0
     - 2,059
     - closure.rst
   * - P3
     - b6938af
     - cluster after the STATUS.IDLE ECO, clean checkout, make signoff, release 1.2
     - patch stage, full sign-off of the ECO configuration, PASS, own checks; release PASS
     - +187.0 (sign-off, SS)
     - 0
     - +13.4 (sign-off, FF)
     - 0
     - 0
     - 2,062
     - closure.rst
   * - GE1
     - 6c0d172
     - engine_1ghz, the 1.0 GHz grade's engine
     - full sign-off, PASS after the record run
     - +26.3 (sign-off, SS)
     - 0
     - +14.9 (sign-off, FF)
     - 0
     - 0
     - 4,273
     - grade_1ghz.rst
   * - GC1
     - 6c0d172, 6 threads
     - cluster_1ghz, the 1.0 GHz grade's top
     - full sign-off; failed only record and levels before the record runs
     - +49.7 (sign-off, SS)
     - 0
     - +13.9 (sign-off, FF)
     - 0
     - 0
     - 2,115
     - grade_1ghz.rst
   * - GC2
     - 6c0d172, 8 threads
     - cluster_1ghz, the 1.0 GHz grade's top, final DEF equal to GC1's
     - full sign-off, PASS, own checks
     - +49.7 (sign-off, SS)
     - 0
     - +13.9 (sign-off, FF)
     - 0
     - 0
     - 2,115
     - grade_1ghz.rst
   * - E17
     - 6a0f391
     - engine, clean checkout, make signoff, release 1.3
     - full sign-off, PASS; release PASS; final DEF equal to E16's
     - +50.8 (sign-off, SS)
     - 0
     - +15.0 (sign-off, FF)
     - 0
     - 0
     - 4,127
     - closure.rst
   * - C15
     - 6a0f391
     - cluster (release 1.1's top), clean checkout, make signoff, release 1.3
     - full sign-off, PASS; release PASS; final DEF equal to C14's
     - +187.3 (sign-off, SS)
     - 0
     - +13.7 (sign-off, FF)
     - 0
     - 0
     - 2,059
     - closure.rst
   * - P4
     - 6a0f391
     - cluster after the STATUS.IDLE ECO, clean checkout, make signoff, release 1.3
     - patch stage, full sign-off of the ECO configuration, PASS, own checks; release PASS; final DEF equal to P3's
     - +187.0 (sign-off, SS)
     - 0
     - +13.4 (sign-off, FF)
     - 0
     - 0
     - 2,062
     - closure.rst
   * - GE2
     - 6a0f391
     - engine_1ghz, clean checkout, make signoff, release 1.3
     - full sign-off, PASS; release PASS; final DEF equal to GE1's
     - +26.3 (sign-off, SS)
     - 0
     - +14.9 (sign-off, FF)
     - 0
     - 0
     - 4,273
     - closure.rst
   * - GC3
     - 6a0f391
     - cluster_1ghz, clean checkout, make signoff, release 1.3
     - full sign-off, PASS, own checks; release PASS; final DEF equal to GC2's
     - +49.7 (sign-off, SS)
     - 0
     - +13.9 (sign-off, FF)
     - 0
     - 0
     - 2,115
     - closure.rst
   * - RE1
     - scratch (attempt 1 settings)
     - engine_1ghz, 4 threads
     - GDS, sign-off power
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 4,197
     - recovery_engine.rst
   * - RE2
     - scratch (attempt 2 settings)
     - engine_1ghz, 4 and 6 threads
     - GDS, threshold recovery, sign-off power, slack, clocks
     - +25.1 (sign-off, SS)
     - 0
     - +14.8 (sign-off, FF)
     - 0
     - 0
     - 4,197
     - recovery_engine.rst
   * - RE3
     - scratch (first settings, BUFx4 and BUFx8 tree)
     - engine_1ghz, 4 threads
     - GDS, sign-off power and slack
     - +24.9 (sign-off, SS)
     - 0
     - +15.0 (sign-off, FF)
     - 0
     - 0
     - 4,236
     - recovery_engine.rst
   * - RE4
     - 7a338a7
     - engine_1ghz, 8 threads
     - full sign-off, all checks but record pass (record written from it); final DEF equal to its 4-thread trial
     - +24.2 (sign-off, SS)
     - 0
     - +14.0 (sign-off, FF)
     - 0
     - 0
     - 4,201
     - recovery_engine.rst
   * - RT1
     - scratch
     - engine_1ghz, release 1.3 tree with threshold recovery
     - GDS, sign-off power
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - recovery_engine.rst
   * - RT2
     - scratch
     - engine_1ghz, clock gates copied by the tree builder
     - GDS, sign-off power and equivalence
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - recovery_engine.rst
   * - RT3
     - scratch
     - engine_1ghz, leaves at 50 ps in clusters of 32
     - threshold recovery FAIL (−1.1 ps under its floor)
     - +17.9 (flow, SS)
     - 0
     - +15.1 (flow, FF)
     - 0
     - 0
     - n/a
     - recovery_engine.rst
   * - RT4
     - scratch
     - engine_1ghz, clock gates copied, skew limit 45 ps
     - timing ECO FAIL
     - −4.0 (flow, SS)
     - −4.4
     - +15.1 (flow, FF)
     - 0
     - 0
     - n/a
     - recovery_engine.rst
   * - RC1
     - scratch (attempt 1 settings)
     - cluster_1ghz on GE2's views, 4 threads
     - GDS, sign-off power
     - +18.0 (flow, SS)
     - 0
     - +13.6 (flow, FF)
     - 0
     - 0
     - n/a
     - recovery_cluster.rst
   * - RC2
     - scratch (attempt 2 settings)
     - cluster_1ghz on RE2's views, 4 threads
     - GDS, threshold recovery, sign-off power
     - +21.0 (flow, SS)
     - 0
     - +15.6 (flow, FF)
     - 0
     - 0
     - n/a
     - recovery_cluster.rst
   * - RC3
     - scratch (attempt 3 settings with recovery)
     - cluster_1ghz on RE2's views, 4 threads
     - GDS, sign-off power and slack
     - +16.7 (sign-off, SS)
     - 0
     - +12.3 (sign-off, FF)
     - 0
     - 0
     - 1,976
     - recovery_cluster.rst
   * - RC4
     - 6b1b328
     - cluster_1ghz on RE3's views, 8 threads
     - GDS, sign-off power and slack
     - +8.9 (sign-off, SS)
     - 0
     - +14.5 (sign-off, FF)
     - 0
     - 0
     - n/a
     - recovery_cluster.rst
   * - RC5
     - 7a338a7
     - cluster_1ghz on RE4's views, 8 threads
     - full sign-off: goals (top power) and record fail, levels waits on RE4's record; flat timing and scan
     - +23.7 (sign-off, SS)
     - 0
     - +13.9 (sign-off, FF)
     - 0
     - 0
     - 1,980
     - recovery_cluster.rst
   * - E18
     - da13907
     - engine, clean checkout, make signoff, release 1.4
     - full sign-off, PASS; release PASS; final DEF equal to E17's
     - +50.8 (sign-off, SS)
     - 0
     - +15.0 (sign-off, FF)
     - 0
     - 0
     - 4,127
     - closure.rst
   * - C16
     - da13907
     - cluster, clean checkout, make signoff, release 1.4
     - full sign-off, PASS; final DEF equal to C15's
     - +187.3 (sign-off, SS)
     - 0
     - +13.7 (sign-off, FF)
     - 0
     - 0
     - 2,059
     - closure.rst
   * - P5
     - da13907
     - cluster_eco, clean checkout, make signoff, release 1.4
     - patch stage, full sign-off, PASS, own checks; final DEF equal to P4's
     - +187.0 (sign-off, SS)
     - 0
     - +13.4 (sign-off, FF)
     - 0
     - 0
     - 2,062
     - closure.rst
   * - GE3
     - da13907
     - engine_1ghz, clean checkout, make signoff, release 1.4
     - full sign-off, PASS; release PASS; final DEF equal to RE4's
     - +24.2 (sign-off, SS)
     - 0
     - +14.0 (sign-off, FF)
     - 0
     - 0
     - 4,201
     - closure.rst
   * - GC4
     - da13907
     - cluster_1ghz, clean checkout, make signoff, release 1.4
     - full sign-off, OPEN (power goal listed), own checks but the full-load bound; final DEF equal to RC5's
     - +23.7 (sign-off, SS)
     - 0
     - +13.9 (sign-off, FF)
     - 0
     - 0
     - 1,980
     - closure.rst
   * - WE1
     - working tree before 5da9e11
     - engine_w32, one clock buffer a bank pair, release 1.4's trees
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 1 (104%)
     - not run
     - n/a
     - derivative_w32.rst
   * - WE2
     - working tree before 5da9e11
     - engine_w32, a clock buffer a macro, release 1.4's trees
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 1 (106%)
     - not run
     - n/a
     - derivative_w32.rst
   * - WE3
     - working tree before 5da9e11
     - engine_w32 as WE2, placement density 0.60
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 6 (110%)
     - not run
     - n/a
     - derivative_w32.rst
   * - WE4
     - working tree before 5da9e11
     - engine_w32 as WE2, density 50% at the channels' mouths
     - GDS, sign-off power, ir and slack
     - +19.1 (sign-off, SS)
     - 0
     - +14.1 (sign-off, FF)
     - 0 (109%)
     - 0
     - n/a
     - derivative_w32.rst
   * - WE5
     - working tree before 5da9e11
     - engine_w32, release 1.2's trees, density at the mouths
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 1
     - not run
     - n/a
     - derivative_w32.rst
   * - WE6
     - 5da9e11
     - engine_w32, release 1.2's trees, one site of padding, 8 threads
     - full sign-off, PASS (28 checks); record written
     - +25.3 (sign-off, SS)
     - 0
     - +14.7 (sign-off, FF)
     - 0 (99%)
     - 0
     - 4,156
     - derivative_w32.rst
   * - WC1
     - 5da9e11
     - cluster_w32 on WE4's views
     - full sign-off: levels (WE4 unsigned) and record fail; clock arrival 93 ps late at SS
     - not recorded
     - 0
     - not recorded
     - 0
     - 0
     - n/a
     - derivative_w32.rst
   * - WC2
     - 545f6cb
     - cluster_w32 on WE6's views, BUFx16f trunk
     - full sign-off: electrical fails (slew on the test_mode net)
     - +159.9 (sign-off, SS)
     - 0
     - +14.3 (sign-off, FF)
     - 0
     - 0
     - 2,015
     - derivative_w32.rst
   * - WC3
     - 6176acd
     - cluster_w32 as WC2, limits repaired with test_mode and scan_en free
     - full sign-off: every check but levels (engine signed off elsewhere); record written
     - +159.9 (sign-off, SS)
     - 0
     - +14.3 (sign-off, FF)
     - 0
     - 0
     - 2,015
     - derivative_w32.rst
   * - E19
     - dfaf1cd
     - engine, clean checkout, make signoff, release 1.5
     - full sign-off, PASS; release PASS; final DEF equal to da13907's build
     - +50.8 (sign-off, SS)
     - 0
     - +15.0 (sign-off, FF)
     - 0
     - 0
     - 4,127
     - closure.rst
   * - C17
     - dfaf1cd
     - cluster, clean checkout, make signoff, release 1.5
     - full sign-off, PASS; release PASS; final DEF equal to da13907's build
     - +187.3 (sign-off, SS)
     - 0
     - +13.7 (sign-off, FF)
     - 0
     - 0
     - 2,059
     - closure.rst
   * - P6
     - dfaf1cd
     - cluster_eco, clean checkout, make signoff, release 1.5
     - patch stage, full sign-off, PASS, own checks; release PASS; final DEF equal to da13907's build
     - +187.0 (sign-off, SS)
     - 0
     - +13.4 (sign-off, FF)
     - 0
     - 0
     - 2,062
     - closure.rst
   * - GE4
     - dfaf1cd
     - engine_1ghz, clean checkout, make signoff, release 1.5
     - full sign-off, PASS; release PASS; final DEF equal to da13907's build
     - +24.2 (sign-off, SS)
     - 0
     - +14.0 (sign-off, FF)
     - 0
     - 0
     - 4,201
     - closure.rst
   * - GC5
     - dfaf1cd
     - cluster_1ghz, clean checkout, make signoff, release 1.5
     - full sign-off, OPEN (power goal listed); release FAIL on the goal; own checks but the full-load bound; final DEF equal to da13907's build
     - +23.7 (sign-off, SS)
     - 0
     - +13.9 (sign-off, FF)
     - 0
     - 0
     - 1,980
     - closure.rst
   * - WE7
     - dfaf1cd
     - engine_w32, clean checkout, make signoff, release 1.5
     - full sign-off, PASS; release PASS; final DEF equal to WE6's
     - +25.3 (sign-off, SS)
     - 0
     - +14.7 (sign-off, FF)
     - 0
     - 0
     - 4,156
     - closure.rst
   * - WC4
     - dfaf1cd
     - cluster_w32, clean checkout, make signoff, release 1.5
     - full sign-off, PASS; release PASS; own checks; final DEF equal to WC3's
     - +159.9 (sign-off, SS)
     - 0
     - +14.3 (sign-off, FF)
     - 0
     - 0
     - 2,015
     - closure.rst
