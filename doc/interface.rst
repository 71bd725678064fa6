Carson-TM interface
===================

Carson-TM answers every dequeue candidate that the buffer manager offers with grant or defer, in the order in which the candidates were accepted. A candidate is granted only when its queue, its subscriber group and its port each hold enough tokens and enough deficit for its length. You configure the cluster through APB: two control registers and an indirect port into the node tables of the four engines.

This page gives what you see at the ports and registers, and the outcome wherever two requests can meet on one node or resource. Internal structure is in the plan.

Clocks and resets
-----------------

============  =========  ============================================================
Port          Direction  Use
============  =========  ============================================================
clk           in         Main clock, 850 MHz (1176 ps), or 1.0 GHz (1000 ps) in the
                         1.0 GHz grade
rst_n         in         Reset of the clk domain, active low, asynchronous to clk
pclk          in         APB clock, 100 MHz, asynchronous to clk
presetn       in         Reset of the pclk domain, active low, asynchronous to pclk
============  =========  ============================================================

The 1.0 GHz grade behaves exactly as described here, cycle for cycle. Only the length of a cycle differs, and with it the length of a tick (2^TICK_SHIFT cycles), so the same rate field gives a rate 1000/850 times as high in bytes per second.

Each reset is synchronized in its own domain by two flops, so its effect starts and ends two rising edges of its clock after the pin changes. The handshake between the domains needs clk to run at least four times as fast as pclk. A low pulse must cover at least one rising edge of its clock to be seen. Node tables in the SRAMs keep their contents through either reset.

Candidate link
--------------

==========  ==========  ====================================================
Port        Direction   Use
==========  ==========  ====================================================
cand_valid  in          A candidate is offered
cand_ready  out         The cluster can accept a candidate (registered)
cand_data   in [47:0]   Candidate fields, below
==========  ==========  ====================================================

A candidate is accepted in every cycle in which cand_valid and cand_ready are both high. You may change or withdraw an offered candidate before it is accepted. cand_ready does not depend on cand_valid in the same cycle.

==========  ======  ================================================
Bits        Field   Meaning
==========  ======  ================================================
10:0        queue   Queue number, 0 to 2,047
20:11       group   Subscriber group, 0 to 1,023
26:21       port    Port, 0 to 63
42:27       length  Length in bytes, 0 to 65,535
47:43       tag     Opaque, returned with the result
==========  ======  ================================================

port[5:4] selects the engine (0 NW, 1 NE, 2 SW, 3 SE). The engine holds 512 queues, 256 groups and 16 ports, indexed by queue[8:0], group[7:0] and port[3:0]. Software must give a queue and its group the same top bits as their port. A candidate whose queue[10:9] or group[9:8] differs from port[5:4] is misrouted: it is not sent to an engine, its result has error set and grant clear, and nothing is charged.

cand_ready is low during a clk reset and during the restamp pass that follows it. Otherwise it drops only when a dispatch queue or the reorder buffer could overflow. With port[5:4] rotating over the four engines and res_ready held high, it stays high, and the cluster accepts one candidate every cycle.

Result link
-----------

==========  ==========  ====================================================
Port        Direction   Use
==========  ==========  ====================================================
res_valid   out         A result is presented
res_ready   in          The receiver takes the result
res_data    out [23:0]  Result fields, below
==========  ==========  ====================================================

A result is transferred in every cycle in which res_valid and res_ready are both high. While res_valid is high and res_ready is low, res_data holds its value. Results leave in the order in which their candidates were accepted.

==========  ===============  ===========================================================
Bits        Field            Meaning
==========  ===============  ===========================================================
0           grant            All three levels passed, and the candidate was charged
1           error            The candidate was misrouted; grant and the short bits are 0
4:2         token_short      Bit 2 queue, bit 3 group, bit 4 port: capped tokens below length
7:5         deficit_short    Bit 5 queue, bit 6 group, bit 7 port: deficit below length
12:8        tag              The candidate's tag
23:13       queue            The candidate's queue
==========  ===============  ===========================================================

If a candidate is accepted in cycle n, its result is presented first in cycle n + 16 (LAT), provided that res_ready has been high and no table command has held the candidate's engine. A result that is later because of a table command, or because of a backlog at one engine, holds the results behind it until it arrives. Results for misrouted candidates keep the same order and latency.

Shaping rules
-------------

Each node (a queue, a group or a port) has a state word and a configuration word.

================  =======  ===========================================================
Word and bits     Field    Meaning
================  =======  ===========================================================
state 29:0        tokens   Bytes with 12 fraction bits
state 47:30       deficit  Bytes
state 63:48       last     Tick of the node's last update
config 23:0       rate     Bytes per tick with 12 fraction bits
config 41:24      burst    Bytes
config 57:42      quantum  Bytes
config 63:58      unused   Stored and read back as written
================  =======  ===========================================================

A candidate of length L with tick t is processed at each of its three nodes as follows, in exact integer arithmetic on the fields (tokens and rate in units of 1/4096 byte).

#. Take d = (t − last) modulo 2^16. If d is below 2^15, elapsed is d and the new last is t. Otherwise elapsed is 0 and last is kept.
#. Refill and cap: capped = min(tokens + rate × elapsed, burst × 4096).
#. The level passes when capped ≥ L × 4096 and deficit ≥ L.
#. If all three levels pass, the candidate is granted, and at every level tokens = capped − L × 4096 and deficit = deficit − L.
#. Otherwise nothing is charged. At every level tokens = capped, and a level whose deficit was below L gains its quantum. Because that deficit is below L, and L and quantum are below 2^16, the sum stays below 2^17 and never overflows the field.

token_short and deficit_short report, for each level, whether capped was below L × 4096 and whether deficit was below L. A length of 0 always passes and charges nothing, but it still refills and writes last, so a zero-length candidate is a way to set a node's last to a known tick.

Time base
---------

now_tick is a 16-bit count of ticks. It advances once every 2^TICK_SHIFT cycles of clk, using a 10-bit prescaler: in a cycle in which prescaler bits TICK_SHIFT−1 to 0 are all ones (every cycle when TICK_SHIFT is 0), now_tick increments at the next edge. The prescaler increments every cycle. Both are 0 during a clk reset and the restamp pass after it, and start counting in the cycle in which cand_ready first rises, with now_tick and the prescaler both 0 in that cycle.

A candidate takes now_tick of the cycle in which it is accepted. A refresh or table operation takes the tick of the oldest candidate waiting for the same engine, or now_tick when none is waiting. Along the operations of one engine the ticks therefore never decrease.

Refresh
-------

For each engine a refresh walker visits every node index, so that elapsed time never reaches 2^15 ticks. A refresh operation with index i refills and caps queue i, group i mod 256 and port i mod 16 at its tick, and writes last. It checks and charges nothing. A pass is 512 operations per engine, and the walkers of all four engines run their passes together. A pass starts REFRESH_PERIOD + 1 ticks after the start of the previous one, or when the previous one ends if that is later.

A refresh never changes a result while the node's configuration is unchanged, because refill adds linearly over time and the cap commutes with it. It only keeps elapsed below 2^15. A refresh takes only an even slot that no waiting candidate of its engine can use, so it never delays a candidate.

After a clk reset the walkers first make a restamp pass. It sets last to 0 (the tick during the pass) at every node and leaves tokens and deficit unchanged. cand_ready rises when it ends, about 1,030 cycles after the reset is released.

APB registers
-------------

The APB slave follows APB4 with a 12-bit byte address and 32-bit data. apb_pprot and apb_pstrb are not provided: every write writes the whole register. Registers are word aligned.

======  ===============  ======  ======  =====================================================
Offset  Name             Access  Domain  Fields
======  ===============  ======  ======  =====================================================
0x000   TICK_SHIFT       RW      clk     [3:0] tick length as a power of two in cycles, 0 to 10. Reset 0
0x004   REFRESH_PERIOD   RW      clk     [13:0] ticks between refresh passes, minus one. Reset 0x3FFF
0x008   STATUS           RO      pclk    [0] CLK_RESET: the clk domain is in reset.
                                         [1] IDLE: the cluster holds no candidate or result
                                         (release 1.2; release 1.1 reads 0)
0x010   TABLE_ADDR       RW      pclk    [8:0] index, [18:16] table, [21:20] engine. Reset 0
0x014   TABLE_DATA_LO    RW      pclk    Word bits 31:0. Reset 0
0x018   TABLE_DATA_HI    RW      pclk    Word bits 63:32. Reset 0
0x01C   TABLE_CMD        WO      clk     [1:0] 1 read, 2 write. Reads return 0 at once,
                                         without error, also during a clk reset
======  ===============  ======  ======  =====================================================

Unlisted bits read as 0 and are ignored on write, and a write to STATUS is ignored without an error. The table codes are 0 queue state, 1 queue configuration, 2 group state, 3 group configuration, 4 port state and 5 port configuration. An index must fit its table: 0 to 511 for queues, 0 to 255 for groups and 0 to 15 for ports.

Registers of the pclk domain answer at once, with no wait state. An access to a clk-domain register (any access to TICK_SHIFT or REFRESH_PERIOD, and a write of TABLE_CMD) is handed to the clk domain through a four-phase request and acknowledge handshake, and apb_pready stays low until the clk side answers. A read command copies the word into TABLE_DATA_LO and TABLE_DATA_HI. A write command writes the word in TABLE_DATA_LO and TABLE_DATA_HI. For a state word, the engine stores the tokens and deficit from the command and sets last to the operation's tick, ignoring the last field that you wrote, because software cannot know the current tick.

The access ends with apb_pslverr high, and changes nothing, in these cases:

- the address is not listed above (reads return 0);
- a write of TABLE_CMD with a code other than 1 or 2, a table code above 5, or an index outside its table;
- a write of TICK_SHIFT above 10;
- any access to a clk-domain register while STATUS.CLK_RESET is 1, or while the clk domain enters reset before answering (see below).

A table command waits in the clk domain until its engine has no operation in flight, holding that engine's candidates meanwhile, and no other operation enters the engine until the command's response has returned.

Resets of one domain alone
--------------------------

A clk reset (rst_n low):

- drops every candidate and result in flight; cand_ready and res_valid are low from the second edge after rst_n falls. No result is delivered for a dropped candidate, and whether it was charged is given below;
- returns TICK_SHIFT, REFRESH_PERIOD, now_tick and the prescaler to their reset values, and invalidates each engine's read-modify-write cache;
- sets STATUS.CLK_RESET (through a synchronizer), and from then every access to a clk-domain register ends at once with apb_pslverr, including one that was already waiting. A table write that was waiting may or may not have been written. STATUS.CLK_RESET rises and falls a few pclk cycles after the reset, and it stays set for at least two pclk cycles, so STATUS reads taken back to back see even a pulse that covers one clk edge. A poll that puts another access between its STATUS reads can miss such a pulse. Wait until the flag reads 0 before you access a clk-domain register;
- is followed, once released, by the restamp pass, and cand_ready rises when it ends. An APB request that the clk side finds already raised when it leaves reset is not executed after the reset. If the clk side had not answered it before the reset, it answers it with an error. If it had, that answer stands and is not given again, so the access ends with its own result, or with apb_pslverr if STATUS.CLK_RESET reaches the pclk side first.

A pclk reset (presetn low):

- abandons the APB transfer in progress, which gets no apb_pready;
- returns TABLE_ADDR, TABLE_DATA_LO and TABLE_DATA_HI to 0;
- leaves TICK_SHIFT, REFRESH_PERIOD and all candidate traffic unchanged. The clk side drops a table command that is still waiting for its engine, finishes one already sent to an engine and returns its handshake to idle. A table write already sent may or may not have been written, and a result for the pclk side is dropped.

The first access after a reset ends behaves as follows. After a clk reset, cand_ready rises at the end of the restamp pass, and a candidate offered in that first cycle is accepted. A TICK_SHIFT or REFRESH_PERIOD access in the restamp pass is answered at once, and a table command waits for the pass to end. After a pclk reset, the first access to a pclk register is answered at once. An access to a clk-domain register waits, with apb_pready low, until the clk side has returned to idle, and then proceeds normally.

Candidates in flight at a clk reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each engine carries out its operations one after another in the order in which it receives them, and it receives its own candidates in acceptance order. An operation writes the state words of its three levels back to the node tables in one cycle, and the reset invalidates the engines' read-modify-write caches, so the restamp pass finds the tables as the reset left them. The reset therefore stops each engine between two of its operations, and after the restamp pass you see the following:

- every dropped candidate has updated all three of its nodes or none of them, where the update is the whole step given under Shaping rules (the charge of a grant, or the refill and any quantum of a defer);
- on each engine, the candidates that made their update are the first ones in acceptance order up to some point, and none after that point did. Every candidate whose result was delivered is among them.

The tokens and deficit of every node are therefore the state before the traffic with, on each engine, some number of its first candidates applied in order, each at the tick of its acceptance.

Refresh operations take their place in the same order and refill their nodes at their own ticks, which shows in the tokens of a node with a rate above 0 that is below its burst. To predict the state exactly, keep refresh passes away from the traffic before the reset, or give the nodes rate 0 and tokens no higher than their burst, so that a refresh changes nothing. The testbench takes the first way. It leaves REFRESH_PERIOD at its reset value and TICK_SHIFT at 0, so that no pass starts before tick 16,384 after cand_ready rises, and it resets within the first few thousand ticks.

For a candidate alone in the cluster, with no other candidate, refresh or table command in flight or waiting, the edge at which the reset acts decides whether it is charged.

Count the rising edges of clk from the candidate's acceptance edge, at which cand_valid and cand_ready are both sampled high (edge 0), and let edge r be the first edge at which rst_n is sampled low, so that rst_n falls between edges r − 1 and r. Count the cycles from the first cycle in which cand_ready is high after the restamp pass, which is cycle 0 and even. The spine starts engine operations only in every other cycle, counted from the end of the reset, so the parity of the acceptance cycle decides whether the candidate waits one cycle for its engine's slot. The south engines' station adds one more cycle. The first value of r at which the candidate is charged is:

=================  ===================================  ===================================
Acceptance cycle   NW and NE (port[5:4] is 0 or 1)      SW and SE (port[5:4] is 2 or 3)
=================  ===================================  ===================================
Even               8                                    8
Odd                7                                    9
=================  ===================================  ===================================

The candidate is charged at every level when r is at least the edge in the table, and at no level when r is smaller. It is accepted only when r ≥ −1, and its result is delivered only when r ≥ 15, so a candidate whose result was dropped has been charged when r lies between the edge in the table and 14.

With other traffic in flight the edge is not given, because the candidate can wait for its engine behind other operations for a time that depends on that traffic. The two rules above still hold.

Bringing the cluster to rest
----------------------------

STATUS.IDLE (added in release 1.2) tells software that the cluster holds no candidate and no result, so that clk can be stopped or the rates reprogrammed. The cluster is empty after a clk edge when, in the state just after that edge, the clk domain is out of reset and past its restamp pass, and no accepted candidate is held in the input register, the dispatch queues, the stations, the engines, the reorder buffer or the output register. A candidate is held from its acceptance edge up to the edge at which its result is transferred (res_valid and res_ready both sampled high), so a result that waits with res_ready low keeps the cluster busy. A misrouted candidate is held until its error result is transferred. Refresh operations and table commands do not count.

A clk-domain flag is set at each clk edge from the emptiness after the previous edge, and crosses to pclk through a two-flop synchronizer. Let S be the pclk edge at which the APB slave takes the read, which is the first pclk edge at which apb_psel is high, no other transfer is in progress and the pclk domain is out of reset. The read returns in IDLE whether the cluster was empty just after clk edge e, where e + 1 is the last clk edge before pclk edge S − 2, two pclk periods before S. A clk edge that coincides with pclk edge S − 2 can be taken either way. Between edge e and S lie at least two pclk periods and one clk period, and at most two pclk periods and two clk periods. In silicon, the synchronizer can resolve a clk edge close to a pclk edge one pclk period late, which adds up to one pclk period.

It follows that a read taken three or more pclk edges after clk edge E + 1, where the cluster became empty at edge E and stayed empty, returns 1, and that with a candidate accepted every cycle every read returns 0. A read taken less than two pclk periods and two clk periods after an acceptance can still report the cluster as it stood before it.

During a clk reset the cluster counts as busy from edge r + 2, where r is the first clk edge at which rst_n is sampled low, until the restamp pass has ended, so IDLE reads 0 from then until after cand_ready has risen. The flag falls at edge r + 3, the edge at which the clk side raises the flag behind STATUS.CLK_RESET, so with an empty cluster both bits change in the same read (in silicon possibly one read apart). CLK_RESET returns to 0 well before the restamp pass ends, while IDLE stays 0. A clk reset drops every candidate, so no dropped candidate keeps IDLE at 0 afterwards. A pclk reset does not reset the flag or its synchronizer, which run on the free clocks, and candidate traffic goes on. No transfer is taken during a pclk reset, and the first STATUS read after it returns IDLE by the same rule.

To bring the cluster to rest:

1. Stop the buffer manager, so that cand_valid stays low.
2. Wait at least four pclk cycles after the last candidate could have been accepted, so that no read reports the cluster as it stood before that acceptance.
3. Poll STATUS until IDLE reads 1, with res_ready high, since a waiting result keeps IDLE at 0.
4. Stop clk, or reprogram the rates. A refresh pass may still be running, and a clock stop leaves it to go on when clk restarts.

Requests that meet
------------------

=================================================  ======================================================================
Case                                               Outcome
=================================================  ======================================================================
Two candidates on one queue, group or port         Processed in acceptance order. The second sees the first's charge or
                                                   quantum, even when they are accepted in consecutive cycles.
Candidates on different engines                    They share no node. Results still leave in acceptance order.
A refresh and a candidate on one node              The order is free, and the result is the same either way.
A configuration write and a refresh on one node    The order is free. The new rate and burst apply from the node's last
                                                   update, which a refresh may have made at any tick since the previous
                                                   pass. To start the new rate from a known tick, write the node's state
                                                   word after its configuration word: that write sets tokens and deficit
                                                   as written and last to its own tick.
A table command and candidates of the same engine  The clk side takes the command, and holds the engine's candidates from
                                                   then on, between one pclk period plus three clk cycles and one pclk
                                                   period plus four clk cycles after the APB slave takes the write of
                                                   TABLE_CMD. In silicon it can be one clk cycle later, where a
                                                   synchronizer resolves late, and it is later when the previous
                                                   clk-domain access has not yet returned the handshake to idle.
                                                   Candidates dispatched to the engine before then come first, and those
                                                   still waiting come after it. Each candidate's result is that of one
                                                   such order.
A table write of a state word, then a candidate    The candidate refills from the write's tick. The write took the tick of
                                                   the oldest candidate waiting for its engine, so a candidate that waited
                                                   behind it has the same tick or a later one.
A table read of a node with updates in flight      Cannot happen: the command waits until the engine is empty. The read
                                                   returns the word as the last operation left it.
TICK_SHIFT written while candidates flow           The new value applies from a cycle that the handshake decides. Ticks
                                                   already counted stay.
res_ready held low                                 Results wait in the reorder buffer's 32 entries and the output
                                                   register's two, so the cluster takes at most 34 candidates while
                                                   res_ready is low. cand_ready drops before either could overflow,
                                                   and nothing is lost.
Accesses to clk-domain registers                   One at a time, because APB has one transfer in flight.
=================================================  ======================================================================

Scan
----

=========  ===========  ========================================================
Port       Direction    Use
=========  ===========  ========================================================
scan_en    in           Shift enable, 0 in functional mode
test_mode  in           Clock gates open and test control, 0 in functional mode
scan_in    in [19:0]    Chain inputs
scan_out   out [19:0]   Chain outputs
=========  ===========  ========================================================

Chains 3:0 run through NW, 7:4 through NE, 11:8 through SW and 15:12 through SE. Chains 18:16 run through the spine's clk flops, and chain 19 through its pclk flops. Scan shift runs at 10 ns on both clocks.

Engine operation link
---------------------

The engine is a hardened block with these ports. Every input ends at a register or at the enable of a clock gate inside the engine, and every output leaves a register.

==================  ==========  ==========================================================
Port                Direction   Use
==================  ==========  ==========================================================
clk                 in          Main clock
rst_n               in          Registered copy of the synchronized clk reset, active low
req_valid           in          An operation is presented
req_op              in [1:0]    0 candidate, 1 refresh, 2 table read, 3 table write
req_queue           in [8:0]    Queue index. On a refresh, the walker index i, from which
                                the engine takes group i mod 256 and port i mod 16
req_group           in [7:0]    Group index, not used on a refresh
req_port            in [3:0]    Port index, not used on a refresh
req_length          in [15:0]   Candidate length in bytes
req_rob             in [4:0]    Reorder-buffer entry, returned unchanged
req_table           in [2:0]    Table code for table operations. On a refresh, bit 0 set
                                marks a restamp: last = tick, tokens and deficit unchanged
req_wdata           in [63:0]   Word for a table write
now_tick            in [15:0]   The operation's tick, valid with req_valid
resp_valid          out         A response is presented
resp_op             out [1:0]   The operation code
resp_rob            out [4:0]   The reorder-buffer entry
resp_grant          out         Candidate granted
resp_token_short    out [2:0]   Bit 0 queue, 1 group, 2 port
resp_deficit_short  out [2:0]   Bit 0 queue, 1 group, 2 port
resp_rdata          out [63:0]  Word of a table read. Not defined for other operations
scan_en, test_mode  in          As at the cluster
scan_in, scan_out   in, out     Four chains
==================  ==========  ==========================================================

An operation presented in cycle n gets its response presented in cycle n + 8, for every operation code. For a table operation only the index of the addressed table's level is used. A table read of a state word returns the read-modify-write cache's copy when the node is in it. A table write of a state word goes through the cache like an update.

The engine has no flow control, so the sender must keep these rules, which assertions in the engine check:

- operations are presented an even number of cycles apart, at least two;
- candidates are at least four cycles apart;
- a table operation is presented only after the last outstanding response has been presented, and nothing is presented after it until its own response.
