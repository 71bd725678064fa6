Carson-TM integration notes
===========================

Carson-TM is one hard block, the cluster ``tm_cluster``, which holds four copies of the hardened engine ``tm_engine`` around its spine. It takes dequeue candidates from the buffer manager at the north end of the spine and returns results there, and it is configured through APB at the south end. These notes are for you if you place the cluster in the chip, bring it up and program it, or assemble the top from the engine. The ports and registers are specified in the interface specification, and the sizes and budgets are derived in the plan.

Every figure below names the run that gave it. Runs E15 and C13 are the engine and the top of one ``make signoff`` in a clean checkout, whose commit the README names.

Cluster in the chip
-------------------

The die is 254.502 × 302.400 µm. Every signal pin is on M5, within the spine column between x = 118.0 and 136.5 µm, 78 on the north edge and 125 on the south edge. Signals route on M1 to M7 inside, and M8 and M9 carry the cluster's grid, whose supply pins are on M9.

===========================================================================  =====  =====  =====================
Ports                                                                        Edge   Clock  Budget in mode func
===========================================================================  =====  =====  =====================
cand_valid, cand_data[47:0], res_ready                                       north  clk    470 ps input delay
cand_ready, res_valid, res_data[23:0]                                        north  clk    530 ps output delay
clk, rst_n                                                                   north
apb_psel, apb_penable, apb_pwrite, apb_paddr[11:0], apb_pwdata[31:0]         south  pclk   4.0 ns input delay
apb_prdata[31:0], apb_pready, apb_pslverr                                    south  pclk   4.0 ns output delay
pclk, presetn                                                                south
scan_en, test_mode, scan_in[19:0], scan_out[19:0]                            south  both
===========================================================================  =====  =====  =====================

The budgets count from the mean clock arrival at the cluster's port registers, which is 473 ps after the clk pin at SS, 336 ps at TT and 257 ps at FF, and 176 ps, 126 ps and 97 ps after the pclk pin (run C13). The scan ports' budgets are given under Scan and test modes.

Clocks
------

=====  ======================  ==============  ===============================================
Clock  Mode func               Mode shift      Notes
=====  ======================  ==============  ===============================================
clk    1176 ps (850 MHz)       10 ns           Spine and engines
pclk   10 ns (100 MHz)         10 ns           APB slave, asynchronous to clk
=====  ======================  ==============  ===============================================

Connect clk and pclk from independent sources. In mode func, clk must run at least four times as fast as pclk, because the handshake between the domains counts on it (see the interface specification, section Clocks and resets). In mode shift both clocks run at 10 ns and the handshake is not used. Setup uncertainty is 35 ps and hold uncertainty 8 ps on both clocks in both modes.

Resets and bring-up
-------------------

=======  =======  ====================================================================
Reset    Domain   Synchronized by
=======  =======  ====================================================================
rst_n    clk      two flops in the clk domain, whose output also goes, registered
                  once more, to each engine
presetn  pclk     two flops in the pclk domain, and two more in the clk domain, where
                  it holds the clk side of the handshake idle
=======  =======  ====================================================================

Both resets are active low and synchronized inside, so you may drive them from any clock or none. Every flop resets synchronously, because no ASAP7 scan flop has an asynchronous reset, so the clocks must run while a reset is low. A pulse must cover at least one rising edge of its own clock to be seen. What a reset of one domain alone does is specified in the interface specification, section Resets of one domain alone. The node tables in the SRAMs are undefined after power-up and keep their contents through either reset.

Bring the cluster up in this order:

#. Start clk and pclk, with rst_n and presetn low and scan_en and test_mode at 0.
#. Hold presetn low for at least three rising edges of pclk and rst_n for at least one rising edge of clk. The testbench holds them for four and eight edges, and releases rst_n first. You may release them in either order.
#. Read STATUS until CLK_RESET reads 0.
#. Write TICK_SHIFT, and REFRESH_PERIOD if you want passes more often than its reset value gives. Both are answered during the restamp pass.
#. Write the configuration word and then the state word of every node that traffic can reach. Table commands wait until the restamp pass has ended.
#. Offer candidates once cand_ready is high. It rises when the restamp pass ends, about 1,040 cycles after rst_n is released (1,036 in the testbench's workload run).

Programming
-----------

==============  ======  ======  ============================================================
Register        Offset  Domain  Use
==============  ======  ======  ============================================================
TICK_SHIFT      0x000   clk     Tick length, 2^TICK_SHIFT cycles of clk. 10 in operation
REFRESH_PERIOD  0x004   clk     Ticks between refresh passes, minus one. The reset value
                                keeps elapsed times in range
STATUS          0x008   pclk    CLK_RESET, read before any access to a clk-domain register.
                                IDLE (release 1.2), read before clk is stopped
TABLE_ADDR      0x010   pclk    Engine, table and index of the next table command
TABLE_DATA_LO   0x014   pclk    Word bits 31:0 of a table write, or of a table read's result
TABLE_DATA_HI   0x018   pclk    Word bits 63:32
TABLE_CMD       0x01C   clk     Writing 2 writes the word, and writing 1 reads it
==============  ======  ======  ============================================================

The fields, codes and error cases are specified in the interface specification, section APB registers, and the word layouts in section Shaping rules. An access to a clk-domain register holds apb_pready low until the clk side answers, and a table command also waits until its engine has no operation in flight, holding that engine's candidates meanwhile.

Each node lives in the engine that port[5:4] selects, so give a queue and its group the same top bits as their port:

=====  ==============  ==========  ============
Node   Engine          Index       Table codes
=====  ==============  ==========  ============
Queue  queue[10:9]     queue[8:0]  0 state, 1 configuration
Group  group[9:8]      group[7:0]  2 state, 3 configuration
Port   port[5:4]       port[3:0]   4 state, 5 configuration
=====  ==============  ==========  ============

To write a node's word, write TABLE_ADDR, then TABLE_DATA_LO and TABLE_DATA_HI, then 2 to TABLE_CMD. To read it, write TABLE_ADDR, then 1 to TABLE_CMD, and read the word from TABLE_DATA_LO and TABLE_DATA_HI once the command has ended. For a state word the engine stamps last with the operation's tick and ignores the last field that you wrote.

The rate field holds bytes per tick in units of 1/4096 byte. With clk at 850 MHz and TICK_SHIFT at 10 a tick lasts 1,024 cycles (1.204 µs), so 1 Gbit/s is 150.53 bytes per tick and a rate of 616,563. The largest rate at that setting is about 27 Gbit/s. Write TICK_SHIFT before the tables, or while no candidates flow, because the cycle at which a new value applies is set by the handshake. Table commands may run while candidates flow, and the interface specification, section Requests that meet, gives the outcome of each overlap.

Stopping clk
------------

Release 1.2 adds STATUS.IDLE, which reads 1 when the cluster holds no candidate and no result. Before you stop clk for an idle period, or reprogram the rates:

#. Stop the buffer manager, so that cand_valid stays low.
#. Wait at least four pclk cycles, so that no read reports the cluster as it stood before the last acceptance.
#. Read STATUS until IDLE reads 1, with res_ready high. A result that waits for res_ready keeps IDLE at 0.
#. Stop clk, or write the tables. A refresh pass may still be running and goes on when clk restarts.

IDLE reports the cluster as it stood two to three pclk periods before the read is taken. The exact rule, and what it reads during and after each reset, is given in the interface specification, section Bringing the cluster to rest. Release 1.1's layout reads IDLE as 0, so software that polls it must know which release it runs on.

Bumps and IR drop
-----------------

The cluster's grid expects supply from the bumps of the chip above it, on a 50 µm pitch for each rail with VSS offset from VDD by half a pitch in both directions, and the array centred on the die. The top's drop check models each bump as points along the M9 straps of its rail under a 16 µm pad. On the present die that gives 30 VDD bumps with 240 points and 35 VSS bumps with 217 points (run C13). If your bump map differs, the top's drop must be checked again with it.

The static drop limit of 3% per rail is shared between the levels, because their drops add. Each engine is fed over its M6 straps, which the top reaches with M7 straps.

==========================  =====  ================  ================  ======================
Level                       Limit  VDD               VSS               Run
==========================  =====  ================  ================  ======================
Engine, from its M6 pins    0.5%   0.247%            0.239%            E15
Top, from the bumps         2.5%   1.766% (11.1 mV)  1.087% (6.85 mV)  C13
Both levels summed          3%     2.013%            1.326%            E15 and C13, make ir-sum
==========================  =====  ================  ================  ======================

The drops rest on the sign-off power of 117.4 mW at SS (run C13), with each engine at 29.07 mW (run E15). That power includes the estimate of 2.5 mW for every SRAM and is averaged over the whole workload run of the testbench, not taken at full load (see the plan, section Power and IR drop).

Idle power
----------

The idle-power check (``make power``) measures the standard-cell power of the cluster in two bench runs and compares them. Both run on the routed netlists of the top and of the engine in its four copies, with extracted parasitics of both levels, and the power is computed with the SS Liberty of the three Vt flavours.

========  ==============================  ==========================================================
Run       Bench                           Window
========  ==============================  ==========================================================
Workload  The top testbench, workload     Its load phase, 18,174 to 27,582 ns: 8,000 candidates, one
                                          per cycle with port[5:4] rotating, res_ready high
Idle      The idle bench                  8,192 cycles (8 ticks at TICK_SHIFT 10), 2,833 to
                                          12,467 ns: no candidates, APB quiet, res_ready high
========  ==============================  ==========================================================

Before its window the idle bench releases both resets, sets TICK_SHIFT to 10, waits for the restamp pass and writes one queue in each engine. Each run is simulated without delays from a random two-state start, so that no unknown value counts as activity, and its window is dumped down to the cells' ports. Every pin of the netlists gets its activity from the dump in both runs. Standard-cell power is the sum of the sequential, combinational and clock groups. The SRAMs are left out, because their power is an estimate.

=========================  =========  ======
Power at SS (mW)           Full load  Idle
=========================  =========  ======
Sequential                 6.763      0.276
Combinational              7.586      0.611
Clock                      4.568      0.348
Standard cells             18.917     1.235
Of which leakage           0.624      0.730
SRAMs, left out            78.50      4.12
=========================  =========  ======

Idle standard-cell power is 6.53% of full load, against the limit of 15% (run C13, on the engine of run E15). When the cluster is idle the root gates stop the spine and engine trees, so leakage is most of what remains. The idle window holds no refresh pass, which at TICK_SHIFT 10 runs for about 1,030 cycles every 2^14 ticks.

Scan and test modes
-------------------

=====  =======  =========  ========================================  ==========================
Mode   scan_en  test_mode  Clocks                                    Timed by the sign-off
=====  =======  =========  ========================================  ==========================
func   0        0          clk 1176 ps, pclk 10 ns                   Yes, at SS, TT and FF
shift  1        1          Both 10 ns, 4.0 ns budget each way on     Yes, at SS, TT and FF
                           every port
=====  =======  =========  ========================================  ==========================

test_mode holds every clock gate open. In mode func the scan ports of chains 0 to 18 have 470 ps each way on clk, and those of chain 19 have 4.0 ns on pclk. Every flop is an SDFH scan flop with only an inverting output, so a chain of odd length returns its data inverted.

=========  ============================  ====================  =====
Chains     Through                       Flops per chain       Clock
=========  ============================  ====================  =====
3:0        u_engine_nw                   1,414 each            clk
7:4        u_engine_ne                   the same              clk
11:8       u_engine_sw                   the same              clk
15:12      u_engine_se                   the same              clk
18:16      spine, clk flops              1,136, 1,137, 1,137   clk
19         spine, pclk flops             144                   pclk
=========  ============================  ====================  =====

The chains hold all 26,178 flops (run C13), and the shift simulation through every chain (``make scan``) passed on the same build.

Engine partition
----------------

This section is for you if you assemble the top from the engine. One engine abstract is used in all four positions, with every signal pin on its spine-facing edge.

===========  ===========  ===========  ==========  =====================
Instance     Position     Orientation  Pin edge    Pin order
===========  ===========  ===========  ==========  =====================
u_engine_nw  north-west   R0           east        as drawn
u_engine_ne  north-east   MY           west        as drawn
u_engine_sw  south-west   MX           east        reversed
u_engine_se  south-east   R180         west        reversed
===========  ===========  ===========  ==========  =====================

The 219 signal pins are on M4, 0.624 µm apart, from y = 141.948 µm down to 5.916 µm in the abstract, which is 147.960 µm tall. Mirroring about the x axis puts a pin at y in the abstract at 147.960 − y above the instance's south edge, so the south pair sees the order reversed, with every bus from bit 0 up.

=====  ==========================  ==========================
Place  North pair, from north      South pair, from north
=====  ==========================  ==========================
1      resp_valid                  scan_out[0:3]
2      resp_op[1:0]                scan_in[0:3]
3      resp_rob[4:0]               test_mode
4      resp_grant                  scan_en
5      resp_token_short[2:0]       req_wdata[0:63]
6      resp_deficit_short[2:0]     req_port[0:3]
7      resp_rdata[63:0]            req_group[0:7]
8      req_valid                   now_tick[0:15]
9      req_op[1:0]                 req_length[0:15]
10     req_rob[4:0]                rst_n
11     req_table[2:0]              clk
12     req_queue[8:0]              req_queue[0:8]
13     clk                         req_table[0:2]
14     rst_n                       req_rob[0:4]
15     req_length[15:0]            req_op[0:1]
16     now_tick[15:0]              req_valid
17     req_group[7:0]              resp_rdata[0:63]
18     req_port[3:0]               resp_deficit_short[0:2]
19     req_wdata[63:0]             resp_token_short[0:2]
20     scan_en                     resp_grant
21     test_mode                   resp_rob[0:4]
22     scan_in[3:0]                resp_op[0:1]
23     scan_out[3:0]               resp_valid
=====  ==========================  ==========================

Engine budgets
~~~~~~~~~~~~~~

Every engine input ends at a register or at the enable of a clock gate (req_valid and req_op also enable the engine's root gate and its table-word gate), and every output leaves a register. The plan, section Budgets, derives each side's share of the cycle. The engine is closed against these delays on every port (req_*, now_tick and rst_n in, resp_* out, and the scan chains), counted from the mean clock arrival at its registers, with a BUFx2 driver and a load of 5 fF.

=====================  ==========  =========
Delay                  Mode func   Mode shift
=====================  ==========  =========
Input, maximum         700 ps      5.0 ns
Input, minimum         −20 ps      −20 ps
Output, maximum        700 ps      5.0 ns
Output, minimum        −60 ps      −60 ps
=====================  ==========  =========

At 1176 ps the maximum is 650 ps for the spine side of the boundary and 50 ps for the skew between the spine's clock tree and the engine's, which leaves 441 ps inside the engine. Your spine registers must therefore launch and capture within 650 ps of the engine's pins, and your tree must keep the two levels within 50 ps.

The sign-off measured the spread of clock arrival over the engine's 214 port registers (port skew) in mode func:

======  ==========  =========
Corner  Port skew   Limit
======  ==========  =========
SS      7.8 ps      58.8 ps
TT      5.7 ps      58.8 ps
FF      5.6 ps      58.8 ps
======  ==========  =========

These are from run E15. The worst register is a response data register at SS and TT, and a request register at FF.

Timing views and insertion delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine has timing views at SS (0.63 V, 100 C), TT and FF. Each view is written in a session of its own, from constraints without the driving cell, because with several corners loaded the fast view takes the slow clock-to-output and hides hold misses at the top. The SRAM inside has a typical-only view, which the engine's constraints derate by 10% at every corner.

======  ==================================================
Corner  Insertion delay, clk pin to the mean arrival at
        the engine's port registers
======  ==================================================
SS      304 ps
TT      213 ps
FF      162 ps
======  ==================================================

These are from run E15. Your tree must reach each engine's clk pin earlier than the spine's registers by these delays, at both corners. In run C13 the top's registers were clocked between 463.5 and 475.4 ps after the clk pin at SS, and the engines' registers and banks between 437.0 and 492.5 ps. At FF the figures were 243.4 to 258.2 ps and 241.2 to 273.6 ps.

Timing across the engine boundary
---------------------------------

The table gives the worst flat slack, in ps, of the paths that cross the engine boundary. The spine rows cover the paths from a spine register into an engine pin and from an engine pin to a spine register. The scan rows cover the chains that enter and leave the engines at the top's ports. Both levels are timed flat with their extracted parasitics and 5% OCV, with the mode's constraints of the top.

=================================  ========  ========  ========  ========
Path                               func SS   func FF   shift SS  shift FF
=================================  ========  ========  ========  ========
Spine to engine, setup             501.1     841.2     9325.1    9665.2
Spine to engine, hold              220.0     85.2      220.0     85.2
Engine to spine, setup             464.0     818.0     9288.0    9642.0
Engine to spine, hold              140.9     70.4      140.9     70.4
scan_in to engine, setup           238.3     454.3     5532.3    5748.3
scan_in to engine, hold            179.9     80.8      179.9     80.8
Engine to scan_out, setup          173.9     431.8     5467.9    5725.8
Engine to scan_out, hold           259.9     117.5     259.9     117.5
=================================  ========  ========  ========  ========

The figures come from the flat timing of run C13 on the engine of run E15. Each spine row covers 524 engine endpoints (into the engines) or 316 spine endpoints (out of them). The worst setup path into the engines runs from a north request register (req_op) to the enable of the engine's table clock gate. The worst hold path into them carries table write data from a south station to the engine's table word register at SS, and the engine's reset from the spine's reset register at FF. The worst setup path out of them carries resp_valid to a spine register, and the worst hold path resp_rdata.

The spine side uses far less than its 650 ps share of the cycle: the boundary keeps at least 464.0 ps of setup slack at SS in mode func, and at least 70.4 ps of hold slack at FF. ``make flat-timing`` prints these paths in each of its logs and gathers them in build/flat_checks_cluster_eco/flat/boundary.txt (build/flat_checks/flat/boundary.txt for release 1.1's top, with ``TOP=cluster``), and it fails if the timer finds no path between the spine's registers and the engine pins.

Hand-off files
--------------

``make handoff RELEASE=1.2`` builds the views of the engine and of the top of release 1.2, after the STATUS.IDLE ECO, and collects them under build/handoff/1.2, one folder for each level. ``make handoff RELEASE=1.1`` collects release 1.1's set, with the top before the ECO, under build/handoff/1.1, ``make handoff`` alone collects release 1.4, the 1.0 GHz grade (section The 1.0 GHz grade), and ``make handoff RELEASE=1.5`` the 32-bit memory derivative (section The 32-bit memory derivative). It runs the same stages as ``make signoff`` (the engine's ``final`` and ``views``, then the top's, then the ECO's), so after a sign-off run it only collects. It then checks the set against its list of files, and fails if a file is missing or empty, is not the view of its level or corner, or if the top's GDS holds the engines as empty cells.

In the table, ``<level>`` is ``engine`` or ``cluster``, and ``<build>`` is the level's build folder: ``engine``, and for the top ``cluster_eco`` in release 1.2 or ``cluster`` in release 1.1, whose flow is ``LEVEL=cluster_eco`` through ``make eco``. In releases 1.3 and 1.4 they are ``engine_1ghz`` and ``cluster_1ghz``, and in release 1.5 ``engine_w32`` and ``cluster_w32``. Every file lands in build/handoff/<release>/<level>/.

===========================  ==========================================================  ====================================
File                         Built by                                                    Copied from
===========================  ==========================================================  ====================================
tm_<level>.gds               ``make -f tools/flow.mk LEVEL=<level> final``               build/<build>/final.gds
tm_<level>.lef               ``make -f tools/flow.mk LEVEL=<level> views``               build/<build>/tm_<level>.lef
tm_<level>_slow.lib          ``make -f tools/flow.mk LEVEL=<level> views``               build/<build>/tm_<level>_slow.lib
tm_<level>_typical.lib       ``make -f tools/flow.mk LEVEL=<level> views``               build/<build>/tm_<level>_typical.lib
tm_<level>_fast.lib          ``make -f tools/flow.mk LEVEL=<level> views``               build/<build>/tm_<level>_fast.lib
tm_<level>.v                 ``make -f tools/flow.mk LEVEL=<level> views``               build/<build>/tm_<level>.v
tm_<level>_slow.spef         ``make -f tools/flow.mk LEVEL=<level> views``               build/<build>/tm_<level>_slow.spef
tm_<level>_typical.spef      ``make -f tools/flow.mk LEVEL=<level> views``               build/<build>/tm_<level>_typical.spef
tm_<level>_fast.spef         ``make -f tools/flow.mk LEVEL=<level> views``               build/<build>/tm_<level>_fast.spef
tm_<level>_func.sdc          ``make handoff``                                              build/<build>/standalone/tm_<level>_func.sdc
tm_<level>_shift.sdc         ``make handoff``                                              build/<build>/standalone/tm_<level>_shift.sdc
===========================  ==========================================================  ====================================

Each mode's constraints are written for you as standalone copies of the project's: the reference pin of every budget, which the sign-off tool picks near the mean clock arrival, is written in as it was resolved on the routed level with the SS, TT and FF views loaded together, as the register nearest the mean arrival at all three corners. Set the Tcl variable ``clock_tree_built`` to 1 before you read them, or the clocks stay ideal. The table gives the chosen register's clock arrival, and in brackets the mean over all registers of its clock, in mode func (run E15 for the engine, C13 for the top). Because the register lies within 0.1 ps of the mean at every corner, the same copy serves hold at FF as well as setup at SS. In mode shift the offsets are at most 0.16 ps.

======  =====  ========================================================  ===============  ===============  ===============
Level   Clock  Reference register                                        SS (ps)          TT (ps)          FF (ps)
======  =====  ========================================================  ===============  ===============  ===============
engine  clk    ``u_refill_port.e5_product_low[24]``                      304.65 (304.57)  213.15 (213.20)  161.68 (161.65)
top     clk    ``u_spine.g_engine[3].u_dispatch.g_entry[1].stored[36]``  469.49 (469.43)  332.03 (331.96)  253.04 (253.12)
top     pclk   ``u_spine.u_apb.apb_prdata[18]``                          174.27 (174.31)  124.35 (124.39)  95.96 (95.98)
======  =====  ========================================================  ===============  ===============  ===============

The set was last built in runs E15 and C13, where the hand-off check passed on all 22 files.

The top's GDS contains the engine's layout in each of the four instances. The kit's SRAM model has no layout, so the SRAM cells are empty in both GDS files. ``make handoff-fails`` shows the check failing on a copy of the set with one parasitics file removed, one timing view emptied and one mode's constraints still needing the sign-off helper.

The 1.0 GHz grade
-----------------

Release 1.3 is the same cluster closed with clk at 1000 ps (1.0 GHz) at SS, for a line card that needs the faster clock, and release 1.4 is that grade with its standard-cell power and area recovered. Its function is release 1.2's, STATUS.IDLE included, and everything above holds for it except the figures in this section, which are release 1.4's. The die, the engines' places and orientations, and every pin of both levels are release 1.2's: the abstracts of the grade's engine and top have the same size and the same pin shapes, layer for layer, as release 1.2's. The plan, section 1.0 GHz grade, derives the grade's budgets.

=====  ======================  ==============  ===============================================
Clock  Mode func               Mode shift      Notes
=====  ======================  ==============  ===============================================
clk    1000 ps (1.0 GHz)       10 ns           Spine and engines
pclk   10 ns (100 MHz)         10 ns           APB slave, asynchronous to clk
=====  ======================  ==============  ===============================================

The cluster's port budgets are unchanged in ns: 470 ps of input delay and 530 ps of output delay on the candidate and result links, and 4.0 ns on APB. The scan ports of chains 0 to 18 have 400 ps each way on clk in mode func. The budgets count from the mean clock arrival at the cluster's port registers, which is 560 ps after the clk pin at SS, 392 ps at TT and 296 ps at FF, and 181 ps, 130 ps and 100 ps after the pclk pin (run RC5). Release 1.3 had 562, 399 and 306 ps on clk and 176, 125 and 96 ps on pclk. The clk figures are about 90 ps later at SS and 40 ps later at FF than release 1.2's, so a chip's tree balanced against release 1.2's cluster must be balanced again with the grade's views, and one balanced against release 1.3's should be checked with release 1.4's.

A tick is still 2^TICK_SHIFT cycles, so it is shorter. With TICK_SHIFT at 10 a tick lasts 1.024 µs, 1 Gbit/s is 128 bytes per tick and a rate of 524,288, and the largest rate is about 32 Gbit/s.

The engine's budgets in mode func are 600 ps of maximum input and output delay, of which 550 ps is the spine's share and 50 ps the skew allowance between the two levels' trees, leaving 365 ps inside the engine. The minimum delays (−20 ps in, −60 ps out) and the budgets of mode shift are those of release 1.2. The sign-off measured a port skew of 20.3 ps at SS, 13.9 ps at TT and 11.2 ps at FF over the engine's port registers, against a limit of 50 ps (run RE4). The worst is rst_q, the registered reset copy, which its tree clocks about 20 ps ahead of the mean; release 1.3 had 6.2, 5.4 and 4.6 ps.

The grade's engine reaches its registers later than release 1.2's, so your tree must reach each engine's clk pin earlier by these delays.

======  ==================================================
Corner  Insertion delay, clk pin to the mean arrival at
        the engine's port registers
======  ==================================================
SS      341 ps
TT      234 ps
FF      174 ps
======  ==================================================

These are from run RE4; release 1.3's engine gave 350, 244 and 184 ps. In the flat skew check of runs RE4 and RC5 the top's registers were clocked between 541.4 and 572.4 ps after the clk pin at SS, and the engines' registers and banks between 529.0 and 603.6 ps, a spread of 74.6 ps over both levels. At FF the figures were 286.8 to 304.0 ps and 279.3 to 320.5 ps, 41.2 ps. Release 1.4's engine spreads its own registers and banks over 53.4 ps at SS. Its tree, built from BUFx4 and BUFx8, left 35.7 ps of skew at CTS, against 11.0 ps in release 1.3.

The table gives the worst flat slack, in ps, across the engine boundary of the grade, as in the section Timing across the engine boundary (runs RE4 and RC5).

=================================  ========  ========  ========  ========
Path                               func SS   func FF   shift SS  shift FF
=================================  ========  ========  ========  ========
Spine to engine, setup             285.9     653.2     9285.9    9653.2
Spine to engine, hold              190.4     77.5      190.4     77.5
Engine to spine, setup             309.9     658.2     9309.8    9658.2
Engine to spine, hold              187.6     89.3      187.6     89.3
scan_in to engine, setup           85.5      319.1     5485.5    5719.1
scan_in to engine, hold            147.1     70.2      147.1     70.2
Engine to scan_out, setup          45.7      309.5     5445.7    5709.6
Engine to scan_out, hold           208.1     101.9     208.1     101.9
=================================  ========  ========  ========  ========

The hand-off set of the grade is built with ``make handoff`` (release 1.4, the default), and collected under build/handoff/1.4 with the same 22 files, taken from build/engine_1ghz and build/cluster_1ghz. ``make handoff RELEASE=1.2`` and ``make handoff RELEASE=1.1`` still collect the earlier releases. Release 1.3's set is built from its own commit, 6a0f391, since release 1.4 changed the grade's layout settings. The standalone constraints name these reference registers (runs RE4 and RC5):

======  =====  ========================================================  ===============  ===============  ===============
Level   Clock  Reference register                                        SS (ps)          TT (ps)          FF (ps)
======  =====  ========================================================  ===============  ===============  ===============
engine  clk    ``u_cache.g_entry[9].word[44]``                           341.14 (341.11)  234.35 (234.24)  174.33 (174.30)
top     clk    ``u_spine.g_engine[1].u_request.req_wdata[9]``            560.38 (560.33)  392.11 (392.16)  295.58 (295.63)
top     pclk   ``u_spine.u_apb.apb_prdata[21]``                          180.58 (180.64)  129.62 (129.64)  100.53 (100.47)
======  =====  ========================================================  ===============  ===============  ===============

The grade's power, drop and idle figures are in the README and in the grade's run records. Both levels' own drops summed stay within 3% per rail (2.320% on VDD and 1.529% on VSS, runs GE3 and GC4), with every SRAM taken at 2.95 mW. At full load the grade's standard cells draw 20.29 mW at 1000 ps and 1.14 mW idle (5.60%).

The 32-bit memory derivative
----------------------------

Release 1.5 is a derivative of release 1.2's cluster for a chip whose memory source offers only 32-bit words. Each 256x64 bank of the engine is built from two ``fakeram7_256x32`` macros that share the bank's address, enable and write enable, one for each half of the word, so an engine holds 16 macros and the cluster 64. The function is release 1.2's, STATUS.IDLE included, the clocks, budgets, scan and test modes are release 1.2's, and everything above holds for the derivative except the figures in this section. The plan, section 32-bit memory derivative, gives the floorplan and clock plan, and the run record 32-bit memory derivative the runs.

The derivative is a drop-in for release 1.2's slot. The die, the engines' places and orientations, and every pin of both levels are release 1.2's: ``make check-floorplan TOP=cluster_w32`` compares the names, layers and shapes of the engine's 221 pins and the cluster's 205 pins, in the DEF and in the abstract, with release 1.2's placed levels, and ``make check-floorplan-pins-fails`` shows it failing on a moved pin. Your chip needs the LEF and the Liberty view of the 256x32 macro in place of the 256x64 one, because the engine's GDS holds the macros as empty cells, as before.

The mean clock arrival at the cluster's port registers stays within 10 ps of release 1.2's, so a chip tree balanced to release 1.2's cluster serves the derivative too. ``make arrival`` checks the mean arrival over the top's clk registers, which places the budgets' reference pin, against release 1.2's top after the ECO, from the logs of both hand-offs: 465.2, 335.6 and 261.6 ps at SS, TT and FF against 469.5, 332.0 and 253.1 ps, within its bound of 25 ps. ``make arrival-fails`` shows it failing when the reference is moved by 60 ps.

======  ==================  ==================  ==================  ==================
Corner  clk, release 1.2    clk, derivative     pclk, release 1.2   pclk, derivative
======  ==================  ==================  ==================  ==================
SS      473.4 ps            470.5 ps            176.9 ps            179.1 ps
TT      336.1 ps            340.8 ps            126.6 ps            127.9 ps
FF      257.1 ps            266.5 ps            97.9 ps             98.6 ps
======  ==================  ==================  ==================  ==================

The figures are the sign-off's mean arrival at the port registers (run P6 for release 1.2's top after the ECO, run WC4 for the derivative). The port skew over the cluster's 85 clk port registers is 16.9 ps at SS, 12.0 ps at TT and 9.0 ps at FF, against a limit of 58.8 ps.

The derivative's engine reaches its registers within 6 ps of release 1.2's engine, and your tree must reach each engine's clk pin earlier than the spine's registers by these delays:

======  ==================  ==================
Corner  Release 1.2 (E19)   Derivative (WE7)
======  ==================  ==================
SS      304 ps              308 ps
TT      213 ps              215 ps
FF      162 ps              164 ps
======  ==================  ==================

The engine's port skew over its 214 port registers is 19.9 ps at SS, 14.2 ps at TT and 10.8 ps at FF, against a limit of 58.8 ps. The worst is ``u_contexts.e4_context[0]``, which its leaf clocks about 20 ps after the mean at SS. In the flat skew check of runs WE7 and WC4 the top's registers were clocked between 446.4 and 477.5 ps after the clk pin at SS, and the engines' registers and banks between 450.7 and 505.6 ps, a spread of 59.3 ps over both levels. At FF the figures were 252.6 to 268.1 ps and 249.7 to 282.6 ps, 32.9 ps. Each macro is clocked by a leaf buffer of its own, at most 19.5 ps after its bank's registers at SS and 13.1 ps at FF (``make bank-lag``).

The table gives the worst flat slack, in ps, across the engine boundary of the derivative, as in the section Timing across the engine boundary (runs WE7 and WC4).

=================================  ========  ========  ========  ========
Path                               func SS   func FF   shift SS  shift FF
=================================  ========  ========  ========  ========
Spine to engine, setup             461.1     815.8     9285.1    9639.8
Spine to engine, hold              212.6     95.6      212.6     95.6
Engine to spine, setup             473.4     819.5     9297.4    9643.5
Engine to spine, hold              204.9     92.3      204.9     92.3
scan_in to engine, setup           186.5     433.9     5480.5    5727.9
scan_in to engine, hold            198.5     90.5      198.5     90.5
Engine to scan_out, setup          176.7     427.9     5470.7    5721.9
Engine to scan_out, hold           246.9     130.7     246.9     130.7
=================================  ========  ========  ========  ========

The derivative draws more supply current than release 1.2, because the specification takes each 256x32 macro at 1.5 mW against 2.5 mW for a 256x64 one, and an engine holds twice as many. The sign-off's power at SS is 40.51 mW an engine (39.07 mW of it in the macros) and 163.21 mW for the cluster, against 29.07 mW and 117.4 mW. The drops stay within their limits on the same bump map and grid as release 1.2, but the top's drop on VDD is close to its share.

==========================  ======  ==========================  ==========================
Level                       Limit   VDD                         VSS
==========================  ======  ==========================  ==========================
Engine, from its M6 pins    0.5%    0.279% (1.76 mV)            0.267% (1.68 mV)
Top, from the bumps         2.5%    2.461% (15.5 mV)            1.515% (9.54 mV)
Both levels summed          3%      2.740%                      1.781%
==========================  ======  ==========================  ==========================

The worst node of the top lies over the north-east engine, in the M7 straps that feed its M6 pins. If your bump map gives the cluster fewer VDD bumps than the 30 of the section Bumps and IR drop, the top's drop must be checked again with it.

The idle standard-cell power is 0.925 mW against 19.10 mW at full load, 4.84%, with the SRAMs left out as before (``make power TOP=cluster_w32``).

The hand-off set of the derivative is built with ``make handoff RELEASE=1.5`` and collected under build/handoff/1.5, with the same 22 files, taken from build/engine_w32 and build/cluster_w32. The standalone constraints name these reference registers (runs WE7 and WC4), and in mode shift the offsets are at most 0.13 ps:

======  =====  ========================================================  ===============  ===============  ===============
Level   Clock  Reference register                                        SS (ps)          TT (ps)          FF (ps)
======  =====  ========================================================  ===============  ===============  ===============
engine  clk    ``u_contexts.g_context[3].words[61]``                     308.76 (308.70)  215.64 (215.60)  163.48 (163.51)
top     clk    ``u_spine.g_engine[3].u_request.req_port[0]``             465.37 (465.22)  335.56 (335.65)  261.46 (261.57)
top     pclk   ``u_spine.u_handshake_pclk.request_value[3]``             178.41 (178.44)  126.87 (126.89)  97.54 (97.50)
======  =====  ========================================================  ===============  ===============  ===============

Not run or not checked
----------------------

- DRC ran on a sample of windows, as the sign-off does on dies of this size: 162 of the top's 806 windows (run C13) and 36 of the engine's 180 (run E15). Markers in rules that stock blocks break too are not judged (107,854 at the top, 16,596 in the engine).
- ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells' pins, and no device was extracted. At the top the engine was traced to its pins and not checked inside.
- The kit's SRAM has no layout. It is an empty cell in the GDS and a black box, taken as its LEF pins, to DRC and LVS.
- The SRAM's timing and power views are typical only. SRAM timing at SS and FF rests on a 10% derate, and every SRAM power figure, with the drops that rest on it, is an estimate.
- The sign-off's power, and both drop checks, use the activity averaged over the whole workload run, not full load. Glitches are not counted in any power figure, because every activity comes from a simulation without delays.
- The drop checks are static. Dynamic drop and current density were not checked.
- The kit has no antenna rules, so antennas were not checked.
- One set of RC rules serves the slow and the fast corner, so wire capacitance is the same at both.
- No crosstalk or noise analysis was run, and the router's crosstalk repair is off at the top.
- Equivalence was proved with scan_en at 0, and the scan outputs were not compared. In the engine, 180 of 17,648 compare points between netlist and RTL rest on 20,000 random cycles instead of a proof (run E15).
- The crossing check searched mode func only and checks structure. Gray coding, pulse widths and data stability are left to the testbench.
- Capture, with test_mode at 1 and scan_en at 0, is neither timed as a mode of its own nor simulated. No test patterns or fault coverage have been produced, and the shift simulation has no delays.
- The idle window holds no refresh pass, and the SRAMs are left out of the idle share.
- STATUS.IDLE's synchronizer can take a clk edge near a pclk edge one pclk period late in silicon. The interface allows for it, but no simulation models it, and the testbench never placed a clk edge on the pclk edge that a read samples.
- Hold at FF keeps 15.0 ps inside the engine (run E15), 13.7 ps at the top (run C13) and 15.0 ps flat, after the ECO stage that repairs it to 15 ps on extracted wires. The engine's worst hold paths end on scan inputs and on the inputs of the QC1 bank, whose Liberty is typical only.
