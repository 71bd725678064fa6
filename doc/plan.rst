Carson-TM plan
==============

Carson-TM is the hierarchical scheduler and shaper of one traffic direction of an access-network processor. The buffer manager offers one dequeue candidate per cycle, and the cluster answers each with grant or defer, in request order. A candidate is granted when its queue, its subscriber group and its port all have tokens and deficit for its length. The cluster serves 2,048 queues, 1,024 groups and 64 ports.

The design is built in ASAP7 for 850 MHz (1176 ps) at SS, 0.63 V and 100 C. The top level ``cluster`` (module ``tm_cluster``) holds four instances of one hardened engine ``engine`` (module ``tm_engine``) around a spine of its own logic (module ``tm_spine``). What you see at the ports and registers is specified in the interface document. This page gives the structure, the floorplan, the clocking and the budgets derived from them.

Levels and units
----------------

=============  ===========  =================================================================
Instance       Module       Contents
=============  ===========  =================================================================
u_spine        tm_spine     Input register, steering, four dispatch queues, phase slots,
                            request registers, south stations, reorder buffer, output
                            register, APB slave and handshake, control registers, time base,
                            refresh walkers, reset synchronizers, clock gates
u_engine_nw    tm_engine    Engine for port[5:4] = 0, placed R0
u_engine_ne    tm_engine    Engine for port[5:4] = 1, placed MY
u_engine_sw    tm_engine    Engine for port[5:4] = 2, placed MX
u_engine_se    tm_engine    Engine for port[5:4] = 3, placed R180
=============  ===========  =================================================================

Engine
~~~~~~

Each engine holds 512 queues, 256 groups and 16 ports in eight fakeram_256x64 banks, split by level so that one candidate reads six different banks in one cycle.

==========  ===========================  ===========================
Bank        Contents                     Index
==========  ===========================  ===========================
QS0, QS1    Queue state                  queue[8:0], bank by queue[8]
QC0, QC1    Queue configuration          queue[8:0], bank by queue[8]
GS, GC      Group state, configuration   group[7:0]
PS, PC      Port state, configuration    port[3:0]
==========  ===========================  ===========================

An operation passes through nine stages. It takes one of THREADS contexts from E0 until its response leaves in E7. Contexts are taken in turn, the first free one after the one taken last, so every context serves in ordinary traffic. THREADS, the RTL's context count, is 6: the first synthesis gave 18,701 cells at 4, 19,440 at 5 and 20,992 at 6 (runs E1 and E2), and 6 comes nearest the estimate of 22,000 cells per engine.

=====  =======================================================================================
Stage  Work
=====  =======================================================================================
E0     Request register; context allocated; ready count loaded
E1     Bank reads issued, state and configuration at each level
E2     Read data captured into the context
E3     Thread select; elapsed = tick − last, with last from the newest in-flight operation on
       the node, else the read-modify-write cache, else the bank word
E4     Refill multiply, first half (rate × elapsed)
E5     Refill multiply, second half; cache lookup
E6     Operand select, add refill, cap at burst, check, charge; result written to the cache
E7     Response register and write-data registers
E8     State write-back to three banks
=====  =======================================================================================

A context's ready count is loaded with its outstanding bank reads plus the older unissued contexts that share one of its nodes. The thread select issues the oldest context whose count is zero, one per cycle, which is the release rule of the Thread Synchronization Unit in G. Matheou, *Architectural and Software Support for Data-Driven Execution on Multi-Core Processors*, doctoral dissertation, University of Cyprus, 2017 (section 3.2.2.3, "Handling Ready Count (RC) values"). Because operations enter at least two cycles apart and the oldest context is never blocked, every context issues in its own E3 cycle, so the select never adds latency.

Reads fall in E1 and write-backs in E8, seven cycles apart. Operations start an even number of cycles apart, so a read and a write never meet on a single-port bank. The E6 update of one operation is in the cache before the next operation looks its node up in E5, because operations are at least two cycles apart.

The read-modify-write cache has 16 entries of node and state word, written through in E6. A hit updates its entry and makes it the newest; a miss replaces the least recently written entry. An update needs its entry only until its write-back three cycles later, which spans at most three later operations and nine entries, so 16 entries leave margin.

The E6 update must close in one cycle. The charged and the uncharged results are computed side by side from the capped tokens and selected by the grant, so the path is one 41-bit add, one 41-bit compare with burst, the length compares and a 2:1 select.

Spine
~~~~~

The input register takes a candidate when cand_valid and cand_ready are high, together with now_tick of that cycle. The steering stage allocates a reorder-buffer entry and writes the candidate into its engine's four-entry dispatch queue, or straight into the request register when the queue is empty. A misrouted candidate gets its error result in the reorder buffer at once.

A free-running phase bit lets the spine start engine operations only in even cycles, and an engine receives at most one candidate every four cycles. A refresh takes an even slot that no waiting candidate of that engine can use. A table command waits until its engine is empty and holds that engine's candidates meanwhile. The reorder buffer has 32 entries with results in flops and releases its head exactly LAT cycles after acceptance, or when a later result arrives. Results leave through a two-entry output register, so res_ready is registered.

The APB slave keeps TABLE_ADDR and TABLE_DATA in the pclk domain and reaches TICK_SHIFT, REFRESH_PERIOD and the table commands through a four-phase request and acknowledge handshake. Each request carries a sequence bit that the clk side returns with its answer, so the pclk side completes an access only with the answer to that request, and the clk side never answers one request twice, even when a clk reset drops the acknowledge in the middle of the exchange. Control fields used by the clk domain are clk-domain registers, so a pclk reset leaves them unchanged.

Cell counts
~~~~~~~~~~~

The specification estimates about 22,000 cells for each engine and about 12,000 for the top level's own logic. The sign-off's size check holds the synthesized netlist of each level to 1.5 times the cell count planned in the locked limits. That count is twice the estimate, because synthesis settings alone can move a count by about half.

=============================  ============  ====================  =======  =================
Level                          Estimate      Synthesized           Planned  Size check limit
=============================  ============  ====================  =======  =================
Engine                         about 22,000  20,371 (run E15)      44,000   66,000
Top level, own logic           about 12,000  8,550 (run C13)       24,000   36,000
=============================  ============  ====================  =======  =================

The size check leaves buffers and tie cells out, and counts 20,366 and 8,546 cells of these netlists. At the top it leaves the engines out. Taking the contexts in turn added 163 synthesized cells to the engine against run E7 (20,208).

Latency
-------

Counting the handshake cycle as 0, a north candidate moves as follows.

=====  ==========================================================
Cycle  Where
=====  ==========================================================
1      Input register
2      Request register (3 after a phase wait)
3–10   Engine E0 to E7
11     Spine response register beside the reorder buffer
12     Reorder buffer
13     Output register, res_valid
=====  ==========================================================

A south candidate passes one station each way, so res_valid rises in cycle 15, or 16 after a phase wait. LAT is therefore 16 for every candidate, two cycles inside the limit of 18, and earlier results wait in the reorder buffer. The cluster accepts one candidate per cycle and each engine one per four cycles, so with ports rotating over the engines the rate is 1,000 candidates per 1,000 cycles.

Clocks and modes
----------------

=====  =====  ==========================  ==================
Clock  Port   Period                      Used by
=====  =====  ==========================  ==================
clk    clk    1176 ps (850 MHz)           Spine and engines
pclk   pclk   10 ns, asynchronous to clk  APB slave
=====  =====  ==========================  ==================

In mode ``func`` both clocks run as above, and scan_en and test_mode are 0. In mode ``shift`` scan_en and test_mode are 1, and both clocks run at 10 ns. Setup uncertainty is 35 ps and hold uncertainty 8 ps on every clock in both modes.

clk enters at the north end of the spine. The time base, the refresh walkers, the reset synchronizers, the registered reset copy sent to each engine and the clk side of the handshake are on the ungated tree. A root clock gate at the spine's clk input is enabled while a candidate is offered or anything is in flight, by a synchronized APB request, by a pending refresh and by the clk reset. Each engine has its own root gate, enabled by req_valid, its busy state and its reset. The pclk domain's gate closes while APB is quiet and presetn is released. Register banks with a common enable have leaf gates. Every gate is an ICG cell behind the wrapper tm_clock_gate, with its test pin on test_mode.

The top tree balances each engine's clk pin against the spine's registers using the insertion delay of the engine's timing view. Skew over every clk sink of both levels is held to 100 ps, measured flat.

Resets
------

rst_n and presetn are each synchronized in their own domain, and all other flops use a synchronous reset, because no ASAP7 scan flop has an asynchronous reset. Each domain's synchronized reset is part of every root-gate enable in that domain, so a reset acts while the cluster is idle. After a clk reset the walkers make one restamp pass, which sets every node's last to the tick 0 without refilling, before cand_ready rises.

Floorplan
---------

Engine
~~~~~~

The engine is drawn for the north-west position, with every pin on its east edge, facing the spine. The outline is sized at 54% starting utilization, counted as synthesized standard-cell area plus the SRAM area over the core, with the aspect ratio 1:1.3 (width to height).

=====================================  ==========================
Item                                   Planned
=====================================  ==========================
SRAM area, 8 × 16.72 × 42.0 µm         5,618 µm²
Standard-cell area (22,000 cells)      about 2,700 µm²
Core area at 54%                       15,400 µm²
Core, width × height                   109 × 142 µm
=====================================  ==========================

The first synthesis sets the real figure, and the floorplan script computes the outline from it. Four banks lie in a band along the north edge (QS0, QS1, QC0, QC1) and four along the south edge (GS, GC, PS, PC). Each bank is mirrored so that its pins, which the macro has on one edge, face east, with channels of about 8 µm between banks for their address and data registers. The contexts, the cache and the three update units fill the middle band, the queue unit toward the north band and the group and port units toward the south band. The request and response registers sit at the east edge. The engine routes on M1 to M6, and its supply pins are M6 straps.

.. figure:: images/engine_final.png
   :width: 200px
   :alt: Routed engine, SRAM bands north and south, logic between

   The routed engine of run E15. The banks lie in bands along the north and south edges with the logic between them, and the pins are on the east edge.

Cluster
~~~~~~~

The cluster places NW at R0, NE at MY, SW at MX and SE at R180. Because the engine abstract is used in all four orientations, the south pair sees the pin order of the north pair reversed. A plain channel of 4 µm separates the north and south engines (the limit is 12 µm), and a spine about 24 µm wide separates the two columns.

=========================================  ======================
Item                                       Planned
=========================================  ======================
Die width, 2 × 109 + 24 + margins          about 250 µm
Die height, 2 × 142 + 4 + margins          about 290 µm
South links on M5 and M7                   about 430 wires
Tracks across 24 µm on M5 and M7           about 875
=========================================  ======================

From north to south the spine holds the candidate and result registers with their pins, the steering stage, the reorder buffer and response registers, the north request registers beside the north engines' pins, the south stations beside the south engines' pins, and the APB slave, synchronizers and scan pins. The top routes to M7. M8 and M9 carry the top grid, with M7 straps over the engines reaching their M6 pins.

Budgets
-------

Cluster ports
~~~~~~~~~~~~~

The candidate and result links have 470 ps of input delay and 530 ps of output delay, and APB has 4.0 ns each way on pclk. All are counted from the mean clock arrival at the registers. An input budget of 470 ps leaves 1176 − 470 − 35 = 671 ps for the wire from the north pins to the input register and its setup. An output budget of 530 ps leaves 611 ps for clock-to-output and the wire to the pins.

Engine ports
~~~~~~~~~~~~

Every engine port is registered on both sides, so each side of the boundary gets a share of one cycle. On the spine side the request registers sit beside the north engines' pins and the station registers beside the south engines' pins. The north engines' responses go to the response registers beside the reorder buffer, within one engine height. The spine's share therefore holds a register's clock-to-output (about 60 ps at SS) or setup, and a buffered wire of up to 150 µm. Because the spine's and the engine's clock trees are built separately, a further 50 ps is allowed for the skew between them.

=================================  ========
Item                               ps
=================================  ========
Period                             1176
Setup uncertainty                  35
Allowance for skew between trees   50
Spine share, each way              650
Engine port delay, maximum         700
Left inside the engine, each way   441
=================================  ========

The maximum input and output delay of every engine port is the spine's share plus the skew allowance, so 1176 − 35 − 650 − 50 = 441 ps remain inside the engine. For hold, the allowance is taken off the fastest clock-to-output of a spine register (about 30 ps at FF) on inputs, which gives a minimum input delay of −20 ps. On outputs it is added to the spine register's hold time (about 10 ps at FF), which gives a minimum output delay of −60 ps. In mode shift each port gets half the 10 ns cycle outside the engine (5.0 ns), which covers the cluster's 4.0 ns scan budget and the wire through the spine, and keeps the same minimum delays. All delays count from the mean clock arrival at the engine's registers.

The flat timing run across both levels checks these shares against the routed spine. Over both levels the clk sinks spread by 55.5 ps at SS and 32.3 ps at FF (run C13), within the limit of 100 ps.

Hold margin after routing
~~~~~~~~~~~~~~~~~~~~~~~~~

After detailed routing, an ECO repairs hold again at both corners on the extracted wires, to a margin of 15 ps at each level (``ECO_HOLD_MARGIN``). You should keep at least 10 ps of hold at FF at sign-off, and the other 5 ps cover what the ECO does not see:

* Its own extraction and timer read hold up to 1.3 ps above the sign-off command's (runs E13, E14 and C12).
* Flat timing across both levels can lose a few ps inside a block against the block timed alone. On runs E14 and C12 it lost nothing at FF.
* The SRAM's Liberty is typical only, so hold into the banks is an estimate. The banks' inputs were the worst hold paths before the ECO.

With this margin the engine kept 15.0 ps and the top 13.7 ps of hold at FF at sign-off, and flat timing 15.0 ps (runs E14 and C12). The ECO needed 4 hold cells in the engine and 478 at the top, and setup did not move.

Power and IR drop
-----------------

=================================  ===============  ==================================
Item                               Estimate         Measured
=================================  ===============  ==================================
SRAMs, 32 × 2.5 mW                 80 mW            not measured
Standard cells at full load        about 14 mW      18.92 mW (run C13, load window)
Total                              about 95 mW      117.4 mW by the sign-off (run C13)
Density over the die               about 1.3 W/mm²  1.53 W/mm² (run C13)
Density inside an engine           about 1.5 W/mm²  1.72 W/mm² (run E15)
=================================  ===============  ==================================

The SRAMs' 2.5 mW each is the specification's estimate. No SRAM power has been measured, because the kit's SRAM is an abstract whose only view is typical. The sign-off adds the 2.5 mW to every SRAM on top of the power that this view gives, so its SRAM figures below are estimates too.

The sign-off measures power at SS with the activity of the testbench's workload run, and splits it as follows. The top's run takes each engine at 29.07 mW, the figure of the engine's own run.

=========================================  ========  =========  =======  ======
Part (mW)                                  Internal  Switching  Leakage  Total
=========================================  ========  =========  =======  ======
Engine SRAMs, typical-only view            6.47      0.07       1.03     7.58
Engine SRAMs, 8 × 2.5 mW added                                           20.00
Engine standard cells                      0.80      0.53       0.16     1.49
One engine (run E15)                                                     29.07
Top level's own standard cells (run C13)   0.71      0.42       0.03     1.16
Cluster, four engines and the top (C13)                                  117.44
=========================================  ========  =========  =======  ======

This power is the average over the whole workload run of 31.1 µs, which holds the bring-up and table writes, 8,000 candidates in 9.4 µs and an idle tail. Its standard-cell power over both levels (7.13 mW) is therefore well below full load. The idle-power check takes the load window alone, in which the standard cells draw 18.92 mW and the SRAMs' view gives 78.50 mW for all 32 banks, close to the estimate of 80 mW (run C13). Taken the requirement's way, 2.5 mW for each SRAM and the standard cells at full load, the cluster draws about 99 mW, so the 117.4 mW behind the drop checks is the larger figure.

The static drop budget of 3% per rail is shared between the levels because their drops add: 2.5% for the cluster and 0.5% inside an engine, whose own drop from its M6 pins is expected near 0.2%. The top's sources are the bumps of the chip above, modelled as the M9 strap segments under each bump pad, on a 50 µm pitch per rail. The engine's drop check takes its current from the engine's 29.07 mW above, and the top's from 29.07 mW for each engine and the top's own cells. The drops therefore rest on the measured power with the 2.5 mW estimate added for every SRAM, averaged over the whole workload run and not taken at full load. The integration notes, section Bumps and IR drop, give the measured drops.

Idle power
~~~~~~~~~~

At SS and 100 C an SDFHx1 leaks about 3.4 nW in RVT, 23 nW in LVT and 148 nW in SLVT. Flops and clock buffers are therefore RVT, LVT and SLVT go only on paths that need them, and SLVT stays near 10% of cells against the limit of 25%. With about 14 mW of standard-cell power at full load, leakage is then near 0.9 mW, about 6% of full load. When the cluster is idle, the root gates stop the spine and engine trees, and only the time base, the walkers and the synchronizers keep toggling. Refresh passes of all engines run together as one burst. At the operating TICK_SHIFT of 10, one pass of about 1,030 cycles runs every 2^14 ticks (about 19.7 ms), so refresh adds little, and idle power is expected near 7% of full load against the limit of 15%. The idle-power check measured 1.23 mW idle against 18.92 mW at full load, 6.53% (run C13), and the integration notes, section Idle power, describe how.

RTL freeze
----------

The RTL is frozen at commit 3dfb2c3. A later change needs a reason from a report, a review or a failing test, and is recorded in the runs. Release 1.2 leaves the frozen RTL as it is and adds STATUS.IDLE as a functional ECO, whose RTL and bench change is a patch that the build applies to a copy (STATUS.IDLE functional ECO). The outlines that the specification's utilization gives from the frozen RTL are:

==========  ==========================  ==========================  ============
Level       Core (µm)                   Die (µm)                    Die area
==========  ==========================  ==========================  ============
engine      113.076 × 146.880 at 54.1%  114.156 × 147.960           16,891 µm²
cluster     252.342 × 300.240           254.502 × 302.400           76,961 µm²
==========  ==========================  ==========================  ============

The engine's core follows from its synthesized standard-cell area (3,360 µm² by the cells' outlines) and the 5,618 µm² of SRAM at 54% and 1:1.3. The cluster's die follows from four engines, a spine 24.0 µm wide and a channel of 4.3 µm between the engine rows, with a margin of 1.08 µm. The die is 302 µm tall against about 290 µm at plan, because the engine came out 148 µm tall against 142 µm.

Test
----

Every flop is scanned. Each engine has four chains, and the spine has four, three on clk and one on pclk, giving scan_in[19:0] and scan_out[19:0]. Flops are swapped to SDFH cells after the floorplan, and chains are stitched by location after global placement. No chain ends on a synchronizer's first stage.

Verification
------------

A reference model in SystemVerilog computes every result from the same table contents and candidate order. The top testbench checks every result against it, covers each reset alone in mid-traffic and an access in the first cycle after each reset, and runs a sustained workload with port[5:4] rotating over the four engines, which reports the rate and the latency. Two Murphi models check the protocols: the engine's read-modify-write pipeline cycle by cycle, and the messages between spine, engines, reorder buffer and the APB handshake under both resets.

1.0 GHz grade
-------------

The 1.0 GHz grade is the same cluster for a line card that runs clk at 1000 ps at SS, 0.63 V and 100 C. Every other target of the specification stands. Its function is release 1.2's, with STATUS.IDLE synthesized in from the patched RTL, and it has two levels of its own: ``engine_1ghz``, the engine closed at 1000 ps, and ``cluster_1ghz``, the top with four instances of it in the same four orientations. Each has its own constraints, design description, layout settings, build folder and sign-off configuration, so release 1.2's levels build as before from the same checkout.

Outlines, bank and engine placement, the pin order, the channels, the power grid, scan and the clock plan are release 1.2's. Release 1.4 changes the cells and leaf slew of the trees, the order of the top's scan chains and the thresholds that the repairs may use, to recover power and area (section Power and area recovery below). The settings file of each grade level takes the 850 MHz level's settings whole. What changes is in the constraints: the period is 1000 ps in mode func, and every bound that follows it (the clk and pclk crossing bounds and the reset bounds, in both modes) is 1000 ps too. Synthesis reads the period from the constraints and builds wider carry networks where the clock asks for them, so the update's sums, which were ripple chains of full adders at 1176 ps, close at 1000 ps without an RTL change (section Closing below).

Budgets at 1.0 GHz
~~~~~~~~~~~~~~~~~~

The cluster's port budgets are the specification's in ns and do not move: 470 ps of input delay and 530 ps of output delay on the candidate and result links, and 4.0 ns each way on APB. At 1000 ps an input leaves 1000 − 470 − 35 = 495 ps for the wire from the north pins to the input register and its setup, and an output leaves 435 ps for clock-to-output and the wire to the pins. The scan ports of chains 0 to 18 keep 40% of the cycle each way in mode func, which is 400 ps.

The engine's share of the cycle is derived again as at 850 MHz.

=================================  ========  ========
Item (ps)                          850 MHz   1.0 GHz
=================================  ========  ========
Period                             1176      1000
Setup uncertainty                  35        35
Allowance for skew between trees   50        50
Spine share, each way              650       550
Engine port delay, maximum         700       600
Left inside the engine, each way   441       365
Engine port delay, minimum in      −20       −20
Engine port delay, minimum out     −60       −60
=================================  ========  ========

The spine's share falls by 100 ps and the engine's by 76 ps. At 850 MHz every path across the boundary kept at least 464 ps of setup slack at SS in flat timing (run C13), so the spine side used under 200 ps of its 650 ps. The 550 ps share still holds a register's clock-to-output, a buffered wire of 150 µm and its setup with wide margin. The minimum delays follow the spine register's clock-to-output and hold time at FF and the skew allowance, not the period, so they stay.

Inside the engine every port is registered, but not all of the 365 ps is left for the path. The capture register's setup (about 23 ps at SS) comes off it. So does the derate on the insertion delay between the register that the port delays count from and the capture register, because the timer shares no clock path with an input delay: about 55 ps at SS in run GE1. The longest input path is the port's buffer followed by the delay cells that the minimum input delay of −20 ps asks for at FF, 261 ps at SS on now_tick[7], which keeps 26 ps (run GE1). An input that ends on a clock gate's enable (req_valid and req_op) has less room again, because the gate's clock pin leads the registers, but no hold cells, and keeps more. Every input therefore has a window of about 26 ps between its SS maximum and its FF minimum, and a further delay cell on an input would close it. The ECO after routing fails on any setup miss that its hold repair leaves, so such a cell cannot pass unseen.

South candidates and their results pass one station register each way, and the stations sit beside the south engines' pins. The south pair is placed MX and R180, so it sees the pin order reversed, but its pins face the spine on the same edge and the stations sit level with them. The wire from a station to an engine pin is therefore no longer than the one from a north request register, and the same 550 ps share serves both pairs. Flat timing checks every path across the boundary of all four engines.

Clock insertion
~~~~~~~~~~~~~~~

This section gives release 1.3's figures; release 1.4's follow in section Power and area recovery. The top balances each engine's clk pin against the spine's registers with the insertion delay of the engine's timing view, as at 850 MHz, and skew over every clk sink of both levels is held to 100 ps, measured flat. The grade's engine reaches its registers later than the 850 MHz engine does, 350 ps after its clk pin at SS and 184 ps at FF on average against 304 and 162 ps (runs GE1 and E15), because the setup repair at 1000 ps leaves more cells and longer wires under its tree. The top's tree therefore reaches the engine pins about 250 ps after the clk pin at SS, and it holds the spine's registers near 596 ps to match, against 502 ps at 850 MHz (run GC1). Between two registers the later clock costs only the derate on the part of the tree that launch and capture do not share. It costs more at the spine's root clock gate, whose clock pin sits near the root while the enable's budget counts from the registers' mean arrival: cand_valid into that enable loses the 293 ps by which the gate's clock leads the registers, and keeps 49.7 ps at SS (run GC1). The engine's insertion is fixed by its views for this release. A change to the engine that raises it comes straight off this slack, so the top is then built and signed off again.

Idle power and SLVT
~~~~~~~~~~~~~~~~~~~

Full-load power scales with the clock, so the standard cells of the grade draw about 1000/850 of release 1.2's 18.92 mW at full load, plus what the larger engine adds. When the cluster is idle, the root gates stop the trees, and leakage and the ungated tree make up most of what is left. The ungated part scales with the clock as full load does, so the idle share grows only with the leakage that faster cells bring. The two limits bind together through that leakage. With release 1.2's dynamic power scaled to 1000 ps, idle stays within 15% of full load only while full-load leakage at SS stays below about 2.5 mW, and a mix of 25% SLVT and 35% LVT cells, which the SLVT limit alone allows, would reach that. The grade therefore keeps synthesis' price on leaky cells, which gave 3.95% SLVT at 850 MHz against the plan's aim of about 10%, and lets the layout's repairs spend LVT and SLVT only on the paths that need them.

Both shares were measured on the routed grade, with both the workload and the idle bench run at 1000 ps and their windows set by the benches in cycles. SLVT is 3.84% of the cells flat, 4.22% in the engine and 0.59% in the top's own cells, and LVT is 15.2% flat. Full-load leakage is 0.73 mW, and idle standard-cell power is 1.417 mW against 22.005 mW at full load, 6.44% (runs GE1 and GC2).

Hold after upsizing
~~~~~~~~~~~~~~~~~~~

Setup repair at 1000 ps upsizes cells and moves them to faster flavours, which shortens their short paths at FF too. Hold is repaired after the tree at both corners and again after routing on the extracted wires, to the margins of release 1.2 (8 ps in the engine and 5 ps at the top before routing, 15 ps at both levels after it). The engine kept 14.9 ps and the top 13.9 ps of hold at FF at sign-off (runs GE1 and GC1).

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The grade changes no RTL, so the pipeline, LAT = 16 (limit 18) and the forwarding rules of the engine are release 1.2's. A later change to the pipeline would need its own review and an updated pipeline model first.

Closing
~~~~~~~

At 1176 ps the engine's worst path ran from ``e6_flags[3]`` through a ripple of 13 full-adder carry cells into the cache, about 1,030 ps of data path (run E16). At 1000 ps synthesis built the same sums with carry-lookahead cells, and the path from ``e6_flags[3]`` into the cache took 844 ps and kept 51 ps (run GE1). The engine's worst paths are now the request ports at +26 ps. At the top the worst setup slack is +49.7 ps at SS, on cand_valid into the enable of the spine's root clock gate, with cand_data[25] into the input register at +51.5 ps (run GC1). The grade's run record gives the paths and figures against release 1.2's.

Power and area recovery
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 recovers standard-cell power and area that closing at 1000 ps spent. Function, outline, pins, budgets, the clock period, uncertainty, derates, the repair stages' hold margins and every limit stay. The goals below derive from release 1.3's sign-off figures (runs GE2 and GC3) and stand as goals in the grade's sign-off configurations, and the full-load bound is an own check (make power). The figures of release 1.4 are from runs RE4 and RC5.

======================================  ============  ============  ============
Figure                                  Release 1.3   Goal          Release 1.4
======================================  ============  ============  ============
Engine standard-cell power (mW)         1.693         1.524         1.510
Engine cell area (µm²)                  4,273.15      4,273.15      4,201.23
Top standard-cell power (mW)            1.294         1.165         1.275
Top cell area (µm²)                     2,114.95      2,114.95      1,979.66
Full-load standard-cell power (mW)      22.005        19.80         20.291
Idle share of full load                 6.44%         15%           5.60%
======================================  ============  ============  ============

The engine's goal and both area goals are met. The top's power goal and the full-load goal are missed. Three quarters of the top's power is its flops and its tree, and 38% of full load is the flops of both levels, which follow the RTL's registers and gating. The run records (runs, Engine recovery and Cluster recovery) give each attempt and what limits the two.

The engine's tree leaves aim at 60 ps at SS, which is about 40 ps at typical against the sign-off's limit of 60 ps, and take up to 64 registers within 40 µm. With the library's 37.5 ps each leaf had driven about eight registers. Below its BUFx12f root the tree is built from BUFx4 and BUFx8, and the spine's trees from BUFx4 and BUFx8 below their BUFx16f roots. The engine's tree fell from 829 to 462 buffers and from 0.424 to 0.310 mW at the workload. Its insertion in the engine's timing view is 285 to 360 ps at SS and 147 to 185 ps at FF, against 313 to 353 ps and 165 to 189 ps, and the top holds the spine's registers near 588 ps at SS to match. cand_valid into the spine's root gate keeps +34.2 ps at SS, and the worst setup at the top is cand_data[26] into the input register at +23.7 ps.

The repairs from the engine's tree on use RVT and LVT cells only, and after the timing ECO a recovery stage moves an LVT or SLVT cell to a slower threshold where every path through it and through its drivers keeps 20 ps of setup slack. The engine has 467 SLVT and 2,033 LVT cells of 24,632, against 1,066 and 4,250. Recovery stays off at the top, where it would spend the slack of the root gate's enable.

The top's scan chains are walked leaf by leaf in the order of the tree after CTS, as the engine's are, and its hold repair may use the RVT delay cells. The top's hold cells fell from 1,913 to 287. In the engine the hold cells rose from 1,161 to 1,255, most of them on the bank inputs, whose clock buffers now come from the smaller cells. At sign-off, hold at FF keeps +14.0 ps in the engine and +13.9 ps at the top, after the ECO's repair to 15 ps on the flow's extraction, and skew over both levels is 74.6 ps at SS and 41.2 ps at FF, against 54.5 and 22.6 ps, because the engine's tree of smaller buffers spreads its registers and banks over 53.4 ps.


32-bit memory derivative
------------------------

The derivative is the cluster for a chip whose memory source offers only 32-bit words. Each 256x64 bank of the engine is built from two ``fakeram7_256x32`` macros of the ASAP7 platform, and the cluster stays a drop-in for the same slot: release 1.2's outline, pins and pin order at both levels, and every target of the specification at 850 MHz. Its function is release 1.2's with STATUS.IDLE synthesized in from the patched RTL, as in the 1.0 GHz grade. It has two levels of its own, ``engine_w32`` and ``cluster_w32``, each with its own constraints, design description, layout settings, build folder and sign-off configuration, so the five levels of releases 1.2 and 1.4 build as before from the same checkout.

Memory organisation
~~~~~~~~~~~~~~~~~~~

The bank wrapper ``tm_sram_bank`` takes its organisation from the define ``TM_BANK_256X32``, which only the derivative's design descriptions set. Without it the wrapper holds the one 256x64 macro ``u_macro`` as before, and release 1.2's and the grade's netlists do not change.

==================  ==========================  ==========================
Item                Release 1.2                 Derivative
==================  ==========================  ==========================
Macros of a bank    ``u_macro``, 256x64         ``u_macro_lo`` (bits 31:0), ``u_macro_hi`` (bits 63:32), 256x32
Macro size          16.72 × 42.0 µm             8.36 × 42.0 µm
Signal pins         139 on M4, 0.144 µm apart   75 on M4, 0.528 µm apart
Macros              8 an engine, 32 in all      16 an engine, 64 in all
SRAM area           5,618 µm² an engine         5,618 µm² an engine
SRAM power          2.5 mW a macro (estimate)   1.5 mW a macro (estimate)
==================  ==========================  ==========================

The two halves share the bank's address, enable and write enable registers, and each holds one half of the word. Every access reads or writes both halves, so the bank split by level and the access pattern are release 1.2's. The macro's Liberty differs from the 256x64 one only in its word width and area: clk to rd_out is 218 ps, and setup and hold on every input are 50 ps, in a typical-only view. The project's simulation model of the macro is written from its Liberty and LEF pin list, because the kit's model ORs write data into the old word, as the 256x64 one does.

Engine floorplan
~~~~~~~~~~~~~~~~

The engine keeps release 1.2's die of 114.156 × 147.960 µm, core of 113.076 × 146.880 µm and pin order on the east edge. The banks keep their bands and order: QS0, QS1, QC0 and QC1 along the north edge and GS, GC, PS and PC along the south edge, west to east. Each bank is a pair. Its low half is mirrored so that its pins face east, its high half is placed as drawn so that its pins face west, and the channel of 8 µm between them holds the bank's address, control and data registers. Pairs stand back to back, 24.72 µm apart, as release 1.2's banks did, and the west pair sits flush with the core edge.

=============================================  =======================  ======================
Item                                           Release 1.2              Derivative
=============================================  =======================  ======================
Bank pitch, west to east                       24.72 µm                 24.72 µm
Channel beside a bank's pins                   8.0 µm, east of it       8.0 µm, between halves
Rows in a channel, inside the halos            5.84 µm                  5.84 µm
Pins facing one channel                        139                      150 (139 nets)
Vertical tracks across a channel, M3 and M5    222 and 166              222 and 166
Logic strip east of the bands                  14.2 µm, with a channel  14.2 µm
Placed cells (synthesized area, µm²)           21,934 (3,933.6)         22,164 (3,933.5)
Utilization with the macros, placed            57.5%                    57.5%
=============================================  =======================  ======================

A pair faces 150 pins into one channel, 11 more than release 1.2's bank, because the address, enable, write enable and clock reach both halves. The pins of the 256x32 macro stand 0.528 µm apart, 11 M4 tracks, so pin access is easier than on the 256x64 macro with its 0.144 µm. The bank's data leave the channel on M3 and M5 toward the middle band, as before. The macros cut the rows into more segments, so the derivative takes 4,076 tap cells against 3,444. Global placement pads every cell by one site. Without it, the cache's wide read mux settled under the mouth of QC1's channel, where the channel's nets turn, and one M4 edge there overflowed at global route. A lower density over the whole core and a density limit at the channels' mouths only moved the overflow (runs WE1 to WE5). With the padding the tightest area of the global route is at 99% of what detailed routing can fill (run WT3).

Bank access timing
~~~~~~~~~~~~~~~~~~

Every path to and from a bank is release 1.2's in logic, and the macro's timing equals the 256x64 macro's. The SRAM view is typical only, so at SS its delays and its setup check get a derate of 10%, as in release 1.2. The constraints derate only the late checks, so hold at the macro's pins is checked at FF against the view's 50 ps.

=============================================  ===========  ===========
Item (ps)                                      Release 1.2  Derivative
=============================================  ===========  ===========
Macro clk to rd_out at SS, derated             240          240
Setup at the macro's pins at SS, derated       55           55
Hold at the macro's pins at FF                 50           50
Macro clock after its bank's registers, SS     14 to 23     −1 to 9
=============================================  ===========  ===========

The read path runs from rd_out into the cache and the update units, and the write path from the bank's registers and the write data into the macro's pins. A macro clocked after its registers gives the write path that time and takes it from the read path, and hold into the macro needs 50 ps beyond it at FF, which the repairs give with delay cells on the bank inputs, as in release 1.2. The last row is the tree's estimate after CTS (runs E15 and WE5). A macro may lag its registers by at most 25 ps at SS. On the routed engine the macros are clocked 6.8 ps before to 19.5 ps after their registers at SS, and 3.9 ps before to 13.1 ps after at FF (run WE6, ``make bank-lag``). In the engine's sign-off the worst endpoint reached from a macro's rd_out keeps +577.1 ps of setup at SS, the worst write into a macro +598.4 ps, and the worst hold at a macro's pins is +15.6 ps at FF, on a write data pin of PC's high half.

Power, IR drop and idle power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's estimate for a 256x32 macro is 1.5 mW, 24 mW for the sixteen of an engine against 20 mW for the eight 256x64 macros. The sign-off adds this estimate to the power of the macro's typical view, and that view draws the same power per access as the 256x64 one, about 0.95 mW a macro at the workload (run E15), because its tables are equal. An engine therefore draws about 1.5 + 16 × (0.95 + 1.5) = 40.7 mW against 29.07 mW, and the cluster about 164 mW against 117.4 mW, 1.40 times the current.

=============================================  ======  ==================  ==================
Drop, VDD                                      Limit   Release 1.2 (run)   Derivative, estimate
=============================================  ======  ==================  ==================
Engine, from its M6 pins                       0.5%    0.247% (E15)        0.35%
Top, from the bumps                            2.5%    1.766% (C13)        2.47%
Both levels summed                             3%      2.013%              2.82%
=============================================  ======  ==================  ==================

The estimate scales release 1.2's drops by the current. The engine's own drop was measured on the first routed engine: 0.280% at 40.44 mW (run WE4). The sixteen macros of an engine are each crossed by one or two M5 straps of each rail at their 5.4 µm pitch, against three or four for a 256x64 macro, so each crossing carries up to twice the current. The measured drop keeps 0.22 points of the engine's share, so the engine grid stays release 1.2's. The placed level's check fails on a macro supply pin that no via of the grid reaches.

The top's drop is close to its share of 2.5%, so the derivative's sign-off of the top decides whether its grid needs more metal, with each engine at its own measured power. If it does, the fix goes on the layer that holds the worst drop, for example the M7 straps over the engines and their vias to the engines' M6 pins, and keeps the top's M9 pin shapes and the bump points of release 1.2. The sign-off measured 2.461% on VDD and 1.515% on VSS at the top, with each engine at 40.51 mW, and 2.740% and 1.781% summed over both levels (runs WE7 and WC4), so release 1.2's grid stays at the top too. The worst node lies over the north-east engine, in the M7 straps that feed its M6 pins, and the VDD margin of 0.04 points is the derivative's thinnest.

The idle share counts standard-cell power only. The derivative adds eight bank clock buffers an engine and the same registers, so its idle share is expected near release 1.2's 6.54%, and a little below it where threshold recovery cuts leakage. It measured 4.84% of 19.10 mW (``make power TOP=cluster_w32``, runs WE7 and WC4).

Clock tree
~~~~~~~~~~

An engine has 16 macro clock pins against 8, and the cluster 64. As in release 1.2 the macros' clock pins are taken off the tree before it is built and hung after it on leaf buffers beside their banks' registers, each macro on a buffer of its own whose cell and place are chosen so that the macro is clocked where its registers are. One buffer for both halves of a pair was tried first (run WE1) and clocked the pair 45 to 60 ps after its registers, because each macro's clock pin loads it with 25 fF. With a buffer each and release 1.2's tree, the macros are clocked 1 ps before to 9 ps after their registers (run WE5). Skew over every clk sink of both levels is held to 100 ps, measured flat: 59.3 ps at SS and 32.9 ps at FF (runs WE7 and WC4).

Settings taken from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative starts from release 1.2's settings and takes those recovery settings of release 1.4 that leave its clock arrival at the cluster's pins as it is.

* Repairs from the engine's tree on use RVT and LVT cells only, and a recovery stage on the routed engine moves LVT and SLVT cells to a slower threshold where every path through them keeps 20 ps of setup slack. This keeps leakage, and with it the idle and SLVT shares, low.
* At the top, the scan chains are walked in the order of the tree, and hold repair may use the RVT delay cells. These took the grade's top from 1,913 to 287 hold cells.

The trees themselves stay release 1.2's. Release 1.4's tree cells and leaf slew moved the mean clock arrival at the cluster's port registers from 473, 336 and 257 ps at SS, TT and FF (run C13) to 560, 392 and 296 ps (run RC5). A chip tree balanced to release 1.2 would then lose up to 87 ps at SS on the result links, and the tree's power that they save is 0.5 mW of 164 mW. The derivative's mean clock arrival over the top's clk registers, which places the reference pin of the port budgets, must stay within 25 ps of release 1.2's at each corner, and ``make arrival`` compares the two hand-offs. With the derivative engine's views, the top's tree builder sized the clk trunk down the spine with BUFx4 and held the spine's registers near 591 ps at SS against release 1.2's 502 ps (run WC1), although the engine's insertion is release 1.2's within 4 ps. The same top built on release 1.2's engine views came out at 509 ps (trial WT5), so the difference lies in how the builder sized the trunk, not in the derivative's logic. The derivative's top therefore gives the trunk BUFx16f from the root down to the leaves of the ungated branches and to the leaf that drives the spine's root gate, which takes the spine's registers to 499 ps at the tree's estimate (run WC2). That leaf keeps its cell, so the engines stay a little earlier than the spine, and the script's balance, which can only delay an engine, brings them within 10.8 ps.

Budgets and insertion
~~~~~~~~~~~~~~~~~~~~~

The engine's port budgets are release 1.2's: 700 ps maximum each way, −20 ps minimum on inputs and −60 ps on outputs, counted from the mean clock arrival at the engine's registers. They rest on the period, the spine's share and the skew allowance, none of which the derivative changes. The engine's insertion delay does change with its tree, and the top balances each engine's clk pin with the insertion of the derivative's own timing view. The flat timing run across both levels then checks every boundary path of all four engines against the routed spine, and the derivative's insertion, budgets and boundary slacks are in the integration notes.

Scan
~~~~

Scan is release 1.2's: every flop is scanned, each engine has four chains and the spine four, on the same 20 ports. The macros are not on a chain, and the engine's 5,656 flops are the same.
