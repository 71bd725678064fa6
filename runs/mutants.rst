Mutants and the tests that answer them
======================================

The sign-off command draws 30 mutants over all modules and 20 more in control logic, and the bench must catch 26 and 14 of them. The first draw at the top caught 22 of 30 and 17 of 20, and the engine's, tested where it stands, 18 of 30 with the workload run alone and 22 of 30 with every run.

Three rounds of bench work followed. The engine's design description was given every run of the top bench instead of the workload alone. The protocol models' counterexamples became three runs (refresh, clk_reset_table, apb_reset_table). A twelfth run, readback, answers four survivors that changed observable behaviour:

=====  ==============================================  ===================================================
Draw   Mutant                                          Check in the readback run
=====  ==============================================  ===================================================
7      APB ready not reset by presetn                  a STATUS read offered while presetn is low gets no
                                                       ready, and the next access waits for its own answer
8      QC1 write enable stuck at 1                     write queue 256 + k, then k, and read both back
11     one bit of cache entry 4 inverted               sixteen nodes per engine fill every cache entry,
                                                       three rounds of candidates, each node read back
23     one bit of REFRESH_PERIOD stuck at 1            patterns written to both control registers and read
                                                       back
=====  ==============================================  ===================================================

With these the top caught 26 of 30 and 17 of 20 (build of commit b971eac). The survivors left at the top change no output under traffic that the interface allows, for these reasons, each confirmed by probing the clean design across all twelve runs:

- the abandon flag of the clk side of the handshake matters only if the request falls and rises again while a table command is with its engine, which lasts at most 14.1 ns, against at least 30 ns for a pclk reset and a new access;
- an invalid cache entry is looked up only in the restamp pass after a reset, whose restamp ignores the looked-up last;
- a table command issued with operations still outstanding finds them through the cache forwarding, which gives the order the interface allows, only earlier;
- the request value register reloads pwdata, which APB holds steady through the transfer.

Contexts 4 and 5 were never allocated then, and their bits left two more survivors at each level.

Round-robin allocation
----------------------

Commit 8d9d9aa allocates engine contexts round-robin and keeps the table lane in one register for the engine, so every context now serves in ordinary traffic. The sign-off mutant check was repeated at both levels on that commit with the same twelve runs and no bench change, as checks lock, design, bench, coverage and mutants only:

=======  ========================  =============  ==================
Level    Build                     All, of 30     Control, of 20
=======  ========================  =============  ==================
engine   run E6 (3dfb2c3)          22             17
engine   8d9d9aa                   24             16
cluster  b971eac                   26             17
cluster  8d9d9aa                   28             17
=======  ========================  =============  ==================

The old survivors on contexts 4 and 5 (issued stuck at 1, the allocation term of the ready test, a record bit of context 5, a ready count bit) now hang or fail the hazards run, and the table-code bits of the contexts are gone from the draw. The engine's check still reports::

  OPEN  mutants  1 of 2 items passed
        fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)

The top passes (93.3%, 28 of 30, and 85%, 17 of 20). Its survivors are the abandon flag, the invalid cache entry in the E3 lookup, the table command with operations outstanding and the request value register, for the reasons above, and the request bit of the clk side's arrival test, a control survivor that was not analysed further.

Engine survivors
----------------

None of the ten engine survivors changes an output beyond what the interface allows, so no bench run can catch them.

=====  ====================================================  =====================================================
Draw   Mutant                                                Why no output changes
=====  ====================================================  =====================================================
1      port level of a miss placed in the third-oldest       Only the choice of the replaced entry changes. No
       cache entry whenever it is free this cycle            other level takes that entry in the same cycle, so the
                                                             ranks stay a permutation, and an update needs its
                                                             entry only among the nine newest
12     a configuration write copies the table word into      Only the addressed lane's bank is written, and the
       the write data of all three lanes                     next operation reloads the other lanes first, because
                                                             a table operation runs alone
13     context 0's bit of the dependency list cleared one    A context depends only on the operation two cycles
       cycle late                                            older, which issues in the next cycle. Context 0 cannot
                                                             issue again while the bit lingers
30     one bit of the dependency list forced on after        The extra bit counts only if context 3 issues in the
       allocation                                            waiting context's E2, which needs operations an odd
                                                             number of cycles apart
104    context 3's dependency list reloaded every cycle      The reload can match only context 3 itself in its own
                                                             issue cycle, after which its count is unused, or a
                                                             context issuing in its E2 (odd spacing again)
100    the allocation pointer cleared in every cycle         Allocation falls back to the lowest free context.
       without an allocation                                 Contexts are identical, so only which one serves
                                                             changes
107    the table word reloaded from req_wdata while          The spine loads req_wdata only with a table write and
       req_op holds a write                                  holds req_op until the next operation, so the reload
                                                             writes the same word
28     bit 5 of the refill sum forced in the difference      Only bits 31:12 of the difference are used, and the
       with burst                                            burst term has 12 zero bits, so bit 5 never reaches
                                                             them
21     cache entry 2 valid again in the first cycle after    The entries match the banks except for an operation in
       a clk reset                                           E6 or E7 when the reset acts. The kept entry holds its
                                                             charge at one level, and the interface allows a dropped
                                                             candidate to have charged any of its levels
105    cache entry 0 not invalidated by a clk reset          As draw 21
=====  ====================================================  =====================================================

Each survivor was probed on the simulator with the engine's response link of all four engines recorded (valid, code, reorder entry, grant, short bits and the word of every table read) and compared with the unmutated design. Over the twelve bench runs every stream matched for all ten. A second probe ran 100 clk resets of two to four cycles in traffic whose engine 0 nodes were mostly queues, groups and ports 1 to 4, which the restamp pass reaches before it replaces a kept entry, and read every such node back after each reset. The streams of draws 1, 12, 13, 28, 30, 100, 104 and 107 matched again. Draws 21 and 105 left 15 and 12 nodes different, and each of them was a node of a candidate that the reset had dropped. The probes are not part of the bench.

The engine's mutant item therefore stayed open at 24 of 30, against 26 needed. Three attempts have missed it, each for a reason that the next did not remove: the read-back run and the model's counterexample runs (22 of 30, run E6), the round-robin allocation that put every context to work (24 of 30), and the survey above, which found no output that any of the survivors changes under the spine's rules. What limits the figure is logic whose effect those rules hide: the ready count and the dependency list that the architecture asks for, which never delay an issue when operations are an even number of cycles apart, the spare cache entries, and the writes of lanes that are not written back. The architecture fixes that logic, so it stays, and the miss is listed in signoff/pending with its figure.

Final draw
----------

The review of the allocation change took the lane out of the E3 table field for other operations and the constant bit out of the allocation pointer (commit 8833c94), which changed the draw. On runs E11 and E12 the engine's check reports::

  OPEN  mutants  1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The survivors are of the kinds in the table above: draw 1 (cache replacement order), 13 (lane compare of a configuration write), 14 and 31 (dependency list) and 22 (a cache entry valid in the first cycle after a clk reset), and in control logic 103 (dependency list), 104 (cache entry kept across a clk reset), 106 (table word reload) and 111 (allocation pointer cleared in idle cycles). The control quota passes at 16 of 20. The item stays in signoff/pending at 25 of 30.

Clk reset sweep
---------------

Draws 22 and 104 keep a cache entry valid across a clk reset. An entry differs from its bank word only for a candidate that has passed E6, where the cache is written, but not E8, where the banks are, when the reset acts. The restamp pass then takes that entry's tokens and deficit and writes them to the bank, so the candidate ends up charged at the levels whose entries were kept and not at the others. While the interface allowed a dropped candidate to have charged any of its levels, this was not an error. The interface description now gives the exact edge from which a candidate alone in the cluster is charged (Resets of one domain alone, Candidates in flight at a clk reset), so a partial charge, or a charge before that edge, is one.

The clk_reset run now ends with a sweep of 57 resets against a lone candidate, whose steps are listed in Protocol model cases, Clk reset against a lone candidate. The candidate uses queue, group and port 0, which the restamp pass visits first, before it replaces any cache entry. One to five candidates on other NW nodes ahead of it move its three levels through all sixteen entries, because each of them takes three new entries. The sweep was first tried on the simulator against each entry kept valid in turn, both stuck valid and not invalidated by the reset (32 variants), and every variant failed the run. That probe is not part of the bench. In the sign-off check draw 22 (entry 2 here) and draw 104 (entry 0) fail the run with these lines::

  clk reset sweep: engine NW, 4 other nodes first, accepted in an even cycle, rst_n first low at edge 6:
    group tokens 1012396032 deficit 247167 last 0, expected tokens 1018130432 deficit 248567 last 0 (not charged)
  clk reset sweep: engine NW, 5 other nodes first, accepted in an odd cycle, rst_n first low at edge 5:
    queue tokens 1009704960 deficit 246510 last 0, expected tokens 1013624832 deficit 247467 last 0 (not charged)

The check was run at both levels as lock, design, bench, coverage and mutants only, on commit 0971994 with the sweep added and the RTL and the draw unchanged. The engine's check reports::

  FAIL  mutants      2 of 3 items passed, 366 s
        pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
        pass control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
        fail pending/*: nothing fails under the pending row engine:mutants: remove the row

Both quotas are met. The item failed only on the pending row for the old miss, which was still in signoff/pending for this run and has nothing left to cover. The top reports::

  PASS  mutants      2 of 2 items passed, 418 s

=======  ==========================  =============  ==================
Level    Build                       All, of 30     Control, of 20
=======  ==========================  =============  ==================
engine   runs E11 and E12            25             16
engine   0971994 and the sweep       26             17
cluster  8d9d9aa                     28             17
cluster  0971994 and the sweep       28             17
=======  ==========================  =============  ==================

The engine's survivors are now draws 1, 13, 14 and 31 and, in control logic, 103, 106 and 111, all of the kinds in the table of engine survivors above. The top's are the abandon flag (draw 0), the E3 lookup of an invalid cache entry (29), the table issue with operations outstanding (92), the request bit of the clk side's arrival test (100) and the request value register (107).

The sweep makes the clk_reset run about 121,000 cycles long instead of 34,000, because each reset is followed by a restamp pass of about 1,040 cycles. In the sign-off bench item the run took 4.8 s at the engine and 5.3 s at the top, and all twelve runs together 22.5 s and 21.7 s, against the 30 s stated in the design description. The machine was heavily loaded during both checks. Run alone on it, the same Verilator build took 3.6 to 4.1 s and the simulator 3.0 to 5.1 s with elaboration, and the simulator ran all twelve runs in 21 s. The gate-level simulations repeat every run, so they grow by the same 87,000 cycles per start. They were not run here.

Clk resets in contended traffic
-------------------------------

The sweep covers a candidate alone in the cluster. With other traffic in flight the interface description still allowed a dropped candidate to have charged any of its levels, or none, so a fault that charges one level of a dropped candidate in busy traffic could pass. The RTL gives more than that. An engine writes the three state banks of an operation together, from its E7 stage and under one registered reset, and its operations pass E3 to E8 in the order in which they arrive, which for candidates is acceptance order. The cache is written in E6 but invalidated by the reset, and the restamp pass reads only the banks. No forward path or cache entry outlives the reset. The interface description now states the rule (Resets of one domain alone, Candidates in flight at a clk reset). Every dropped candidate has updated all three of its nodes or none, on each engine the candidates that did are the first ones in acceptance order, and every candidate whose result was delivered is among them. The lone-candidate edges are kept.

The clk_reset run now ends with 12 resets in traffic of one candidate per cycle. Each engine has four queues, two groups and two ports, so its candidates share groups and ports back to back, and port[5:4] rotates so that all four engines are busy. At every other reset one engine takes two candidates in five, so its dispatch queue fills. rst_n falls 6 to 52 cycles into the traffic, for 1 to 4 cycles. After the restamp pass every node is read over APB. For each engine the bench then replays its candidates in acceptance order in the reference model, from the state before the traffic and at their own ticks, and looks for a number of them, no fewer than its delivered results, that gives the tokens and deficit of every node exactly. Refresh is kept out of the window rather than made harmless. REFRESH_PERIOD stays at its reset value with TICK_SHIFT 0, so no pass starts before tick 16,384, and each reset lands within about 4,000 ticks of cand_ready rising. The contended nodes are indices 0 to 3, which the restamp pass visits before it replaces the cache entries that the reset left, and zero to five lead candidates on other nodes before each reset move them to other entries. The run reports, for example::

  contention reset 9 (crowded): rst_n low in cycle 52 of the traffic for 2, 26 results delivered, charged NW 12 of 16 NE 7 of 8 SW 6 of 8 SE 6 of 7
  65 dropped candidates charged and 107 not

A probe outside the bench counted every number of candidates that fits, and exactly one fitted for every engine at every reset.

The check was shown to fail twice on the simulator, each time with a temporary copy of the bench that was not kept. In the first copy, the expected state left the group of the last dropped and charged candidate uncharged, and the run failed at the first such reset. In the second, the NW group bank's write enable was forced low for six cycles from the fall of rst_n, which leaves a real candidate charged at its queue and port only. Ten of the twelve resets failed, the first with::

  contention reset 1, engine NW: no prefix of its 6 candidates (0 delivered) gives the nodes read.
    The nearest, 2 charged, differs at 1 of them, first group 0 tokens 566324323 deficit 127905,
    expected tokens 564444576 deficit 127446

With the sweep left out of the run, the 32 cache variants of the sweep's probe (each entry not invalidated by the reset, or valid again in the first cycle after it) each failed the contention resets, and so did draws 22 and 104 in the sign-off's mutant build, both on NW at contention reset 3. The first contended nodes tried were at mid-table indices, which the restamp pass reaches only after it has replaced every entry, and they caught none of the 32. The probes are not part of the bench.

The mutant check was run at both levels as mutants only, on release 1.1 with the contention resets added and the RTL and the draw unchanged:

=======  ==============================  =============  ==================
Level    Build                           All, of 30     Control, of 20
=======  ==============================  =============  ==================
engine   0971994 and the sweep           26             17
engine   release 1.1, contention resets  26             17
cluster  0971994 and the sweep           28             17
cluster  release 1.1, contention resets  28             17
=======  ==============================  =============  ==================

No draw is newly caught. Draws 22 and 104, the only ones that keep a cache entry across a clk reset, were already caught by the sweep, which runs first. The survivors at both levels are those listed in the Clk reset sweep section above. Only one of them acts at a clk reset, the E3 lookup of an invalid entry at the top (draw 29), and it changes only a last that the restamp pass ignores.

The contention resets make the clk_reset run 200,351 cycles long instead of 121,397, and 235.6 µs of simulated time against the bench's watchdog of 300 µs. The sign-off bench item (lock, design, bench and coverage) passed three times with the contention resets. It gave all twelve runs together 21.8 s, 23.4 s and 22.5 s of simulation time, against the 30 s stated in the design description, and the clk_reset run took 6.0 s to 7.6 s of wall time, with the machine's load average between 6 and 16. Without the change the bench item gave 20.3 s and 4.4 s earlier in the same session, under a lighter load. Run alternately three times each, the two builds of the clk_reset run took 2.9 to 3.7 s before and 4.1 to 6.4 s after. The gate-level simulations were not run.

STATUS.IDLE ECO
---------------

The ECO configuration draws its mutants from the patched RTL and runs them against the patched bench (run P2)::

  PASS  mutants      2 of 2 items passed, 1832 s

It caught 28 of 30, with one more proved equivalent, and 17 of 20 in control logic. The survivors are draws 0, 29, 92, 100 and 107, the same five that survive at the top of release 1.1, for the reasons above. No draw fell in the new flag, its synchronizer or the STATUS read mux. The bench's IDLE checks were therefore also run against twelve mutants made by hand in copies of the patched RTL, outside the sign-off command, and each one failed the bench: each of the five terms of the flag dropped in turn (link open, clk reset, input register, reorder buffer, output register), the flag made combinational, the flag on the gated clock, a synchronizer of one and of three flops, the synchronizer on the gated pclk, STATUS bits 0 and 1 swapped, and IDLE in bit 2. The clk reset term is caught only by the check of edge r + 2 in the clk_reset_table run.

The 1.0 GHz grade
-----------------

The grade's configurations draw their mutants from the same RTL, the patched copy, with the same locked bench. The engine_1ghz run caught 26 of 30 and 17 of 20, with the survivors of the 850 MHz engine (draws 1, 13, 14 and 31, and 103, 106 and 111 in control logic), and the cluster_1ghz run 28 of 30 and 17 of 20, with those of the top after the ECO (draws 0, 29, 92, 100 and 107) (runs GE1 and GC2). A faster netlist cannot change what a mutant of the RTL does in simulation, so no survivor is new.

Draw 100, the request bit of the clk side's arrival test stuck at 1, had not been analysed. Its test is ``(state == IDLE) && request_sync && request_seen && ... && fresh``, and ``request_seen`` is ``request_sync`` one cycle later, so the mutant differs only in a cycle in which a request that is fresh, not yet answered, has just been seen to drop. The pclk side holds each request until it sees the answer with the request's sequence bit, so a fresh request drops unanswered only at a pclk reset. The clk side sees presetn through two clk flops, while the pclk side drops the request only after its own reset synchronizer, two pclk edges later. In the cycle of the drop ``presetn_sync`` is therefore already low, or, after a presetn pulse short enough to have ended by then, ``preset_settled`` is still low until the request has been seen low, and the arrival test fails either way. A clk reset clears ``request_seen``. No traffic that the interface allows therefore reaches the difference, and no bench run can catch the draw. This was reasoned from the RTL, not probed on the simulator.

The 32-bit memory derivative
----------------------------

The derivative's configurations draw their mutants from the patched copy with the define ``TM_BANK_256X32``, against the same locked bench. The engine_w32 run caught 26 of 30 and 17 of 20, with the survivors of the 850 MHz engine (draws 1, 13, 14 and 31, and 103, 106 and 111), and the cluster_w32 run 28 of 30 and 17 of 20, with those of the top after the ECO (draws 0, 29, 92, 100 and 107) (runs WE6 and WC3). Two draws fell in the bank wrapper's registers, which both halves share, and both were caught. The engine's run set 16 draws aside by rule and drew others, against one in release 1.2's engine, each of them a change to a RAM's idle pins, unused reads, the order of words or scan mode. The run record of the derivative gives the details.
