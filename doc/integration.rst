Carson-TM integration notes
===========================

These notes are for you if you place the cluster in the chip, or build the top from the hardened engine. The ports and registers are specified in the interface document, and the sizes and budgets are derived in the plan.

Cluster in the chip
-------------------

The cluster is one hard block with its pins on two edges of its spine. The buffer-manager links (cand_*, res_*), clk and rst_n are on the north edge, and APB, pclk, presetn, scan_en, test_mode and the scan chains are on the south edge. Signals route on M1 to M7 inside. M8 and M9 carry the cluster's grid, which expects supply from bumps above it, about one per 50 µm per rail. The static drop budget is 2.5% of the supply for the cluster and 0.5% inside each engine.

Connect clk and pclk from independent sources. The handshake between them needs clk to run at least four times as fast as pclk. Both resets are synchronized inside, so you may drive them from any clock or none.

Programming
-----------

After a clk reset, wait until STATUS.CLK_RESET reads 0. cand_ready rises when the restamp pass ends, about 1,040 cycles after the reset is released. To bring up a node:

#. Write its configuration word with the rate you want and its state word with the starting tokens and deficit. The engine stamps last with the operation's tick.
#. Set TICK_SHIFT to the tick length of your rate table (10 for rates up to about 27 Gbit/s).

Write TICK_SHIFT during the restamp pass, or while no candidates flow, because the cycle at which a new value applies is set by the handshake. Table commands may run while candidates flow, and the interface document gives the outcome of each overlap.

Engine partition
----------------

The engine abstract is used in four orientations: NW at R0, NE at MY, SW at MX and SE at R180. Every signal pin is on the east edge on M4, in this order from north to south, with buses from their top bit down:

#. resp_valid, resp_op, resp_rob, resp_grant, resp_token_short, resp_deficit_short, resp_rdata
#. req_valid, req_op, req_rob, req_table, req_queue
#. clk, rst_n
#. req_length, now_tick, req_group, req_port
#. req_wdata
#. scan_en, test_mode, scan_in, scan_out

The south pair sees this order reversed. The supply pins are the engine's M6 straps, which the top reaches with M7 straps.

Every engine port is registered inside the engine. The engine's constraints carry 700 ps of input and output delay at 1176 ps, which is 650 ps for the spine side of the boundary and 50 ps for the skew between the spine's clock tree and the engine's. The spine's request registers sit beside the north engines' pins and its station registers beside the south engines' pins.

Engine views
------------

``make -f tools/flow.mk LEVEL=engine views`` writes the engine's hand-off views under build/engine:

==========================  ==============================================
File                        Content
==========================  ==============================================
tm_engine.lef               Abstract with pins and M6 supply straps
tm_engine_slow.lib          Timing view at SS, 0.63 V, 100 C
tm_engine_typical.lib       Timing view at TT
tm_engine_fast.lib          Timing view at FF
tm_engine.v                 Routed netlist
tm_engine_slow.spef         Parasitics for the slow corner
tm_engine_typical.spef      Parasitics for the typical corner
tm_engine_fast.spef         Parasitics for the fast corner
tm_engine_func.sdc          Constraints in mode func
tm_engine_shift.sdc         Constraints in mode shift
final.gds                   Layout
==========================  ==============================================

Each timing view is written in a session of its own, from constraints without the driving cell, because with several corners loaded the fast view takes the slow clock-to-output and hides hold misses at the top. The top's clock tree must meet the engine's clk pin early by the insertion delay that the views give: 309 ps at SS, 215 ps at TT and 162 ps at FF for the routed engine of run E5.

Scan
----

Every flop is a scan flop with only an inverting output, so each chain inverts once per flop. Shift at 10 ns with scan_en and test_mode at 1. Chains 0 to 15 run through the engines (four each: NW 3:0, NE 7:4, SW 11:8, SE 15:12), chains 16 to 18 through the spine's clk flops and chain 19 through its pclk flops.
