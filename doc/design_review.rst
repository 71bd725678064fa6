Carson-TM design review
=======================

The plan was reviewed against the requirements before design work, by reviewers who had no part in it and were given only the requirements and the plan. Each finding below has a concrete failing case. The plan was fixed as shown, and each fix has a test or run that covers it. A second reading of the plan added S1 to S3, and writing the interface added D1. A reading of the routed design added F1 to F6. The RTL change that F1 asked for was reviewed in the same way, by a reviewer who had no part in it and was given only the specification and the change, and its findings are A1 to A3. A reading of release 1.0 added G1 to G5, and a reading of release 1.1 added H1 to H3. The STATUS.IDLE ECO of release 1.2 was reviewed by a reviewer who had no part in it and was given the requirements, the interface description and the ECO plan, and its findings are E1 and E2. The plan of the 1.0 GHz grade (release 1.3) was reviewed before any RTL or floorplan change, by a reviewer who had no part in it and was given the requirements, the interface description, the plan with its section 1.0 GHz grade, the integration notes and the worst paths of the grade's first layouts (runs GE1 and GC1), and its findings are V1 to V5. The grade needed no RTL or floorplan change. The power and area recovery of the grade (release 1.4) was reviewed while its first trials ran and before any of its settings were committed, by a reviewer who had no part in it and was given the requirements, the plan, the integration notes, the proposed changes with the measured breakdown of release 1.3's power, and the CTS trials on release 1.3's placement, and its findings are P1 to P9. The plan of the 32-bit memory derivative (release 1.5) was reviewed before its RTL and floorplan change were committed, by a reviewer who had no part in it and was given the requirements, the interface description, the plan with its section 32-bit memory derivative and the integration notes, and its findings are W1 to W6.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two operations on one engine seven cycles apart: the first one's write-back (E8) and the second one's read (E1) hit the single-port GS and PS banks in one cycle, so a charge or a read is lost.
     - serious
     - Engine operations start only in even cycles, from a free-running phase bit, so E1 and E8 never meet. LAT rises from 14 to 16. The SRAM wrapper asserts that no bank sees a read and a write in one cycle.
     - Bench run hazards (one engine at every spacing from 2 to 9 cycles); engine pipeline model; wrapper assertion in every run.
   * - R2
     - cand_ready computed from last cycle's occupancy with room for one: eight candidates to one engine in cycles 0 to 7 overfill its dispatch queue by two, and with res_ready low the reorder buffer reaches 34 entries.
     - serious
     - cand_ready counts the input-register candidate and the one being accepted against each dispatch queue and the reorder buffer.
     - Bench runs hotport (every candidate on one port, res_ready low for 40 and 200 cycles, a table read holding the engine) and random (res_ready low for 40 cycles twice); message model.
   * - R3
     - A cache that replaces the oldest allocation: a hot port keeps its old slot, a refresh miss evicts it between its update and its write-back, and the next candidate on that port reads a stale bank word and loses a charge.
     - serious
     - Replace the least recently written entry, and make a hit the newest.
     - Bench runs hotport (one hot port, 1,000 candidates on distinct queues and groups, refresh at TICK_SHIFT 0), refresh and readback (all 16 cache entries filled and read back); engine pipeline model with the replacement rule.
   * - R4
     - Refresh in any free slot pushes a later candidate one cycle past LAT. Refresh only between candidates never runs on an idle engine, and elapsed time wraps.
     - serious
     - Refresh takes an even slot that no waiting candidate can use, and runs on idle engines.
     - Bench runs workload, hotport and refresh (4,000 single candidates to idle engines in both phases across pass starts) check every latency against LAT while refresh runs at TICK_SHIFT 0.
   * - R5
     - A synchronous reset behind a closed root gate never reaches the pclk flops, so a table read pending at presetn completes with old data. At time 0 the gate enables are unknown, and four-state simulation leaves cand_ready and res_valid unknown.
     - serious
     - Synchronizers and the engines' reset copy on the ungated tree. Each domain's synchronized reset is in every root-gate enable of that domain.
     - Four-state reset check (tests/xcheck, in CI); bench runs clk_reset, apb_reset and their table variants with each reset during a table access; four-state netlist runs of the workload.
   * - R6
     - An idle, gated spine cannot clock the handshake or load refresh operations: the first table write after reset hangs PREADY, and overnight elapsed time wraps (a bucket idle 2^16 + 100 ticks gets 100 ticks of refill).
     - serious
     - The clk side of the handshake is ungated. A synchronized APB request and a pending refresh are in the spine's root enable.
     - Bench runs clk_reset (table write before any candidate after reset) and idle (66,232 ticks idle at TICK_SHIFT 0, then candidates checked against the model).
   * - R7
     - The pclk side never learns of a clk reset: a table write while rst_n is held hangs the bus, and a short rst_n pulse during a pending write lets it execute later as a new request.
     - serious
     - A synchronized clk-reset status ends every clk-domain access at once with PSLVERR. A request found raised on leaving reset is answered with an error and not executed.
     - Bench runs clk_reset (table write while rst_n is held; pulse during a pending write, then a read-back) and clk_reset_table (one-cycle pulses at every offset); handshake model.
   * - R8
     - With LVT flops and 25% SLVT, leakage at SS and 100 C is about 1.9 mW against about 13 mW at full load, so idle power is 13 to 16%, over the 15% limit once refresh wakes the clocks.
     - serious
     - RVT flops and clock buffers, SLVT near 10% and off flops. Refresh passes of all engines run together as one burst.
     - make power (idle 6.80% of full load, run C4) and make vt-share (4.02% flat, run C5).
   * - R9
     - An IR split of 2% top and 1% engine fails: with bump points as sources the top reads about 2.2 to 2.5% at 1.3 W/mm², while an engine's own drop is near 0.2%.
     - serious
     - Split 2.5% for the cluster and 0.5% for the engine. Sources are the strap segments under each bump pad on a 50 µm pitch per rail.
     - Sign-off ir at each level and make ir-sum (VDD 2.01%, VSS 1.33%, run C5).
   * - R10
     - presetn reset TICK_SHIFT under live traffic (refill 256 times too fast), and the 4-bit field crossed to clk unsynchronized, so 7 to 8 could read as 15.
     - minor
     - Control fields used by clk are clk-domain registers written through the handshake.
     - Bench run apb_reset (presetn in traffic with TICK_SHIFT 3).
   * - R11
     - A clk reset restarts now_tick while last survives in the banks, so the first refill after reset is anything from 0 to burst.
     - minor
     - After a clk reset the walkers make one restamp pass before cand_ready rises. The time base stays at 0 until it ends.
     - Bench run clk_reset (rst_n in traffic, then candidates on known nodes refill from tick 0).
   * - R12
     - The assertion that one context is always free fails at THREADS 4 in normal traffic, although allocation works.
     - minor
     - Assert a free context at each E0, counting the one that leaves E7 in that cycle.
     - Every bench run at THREADS 4.
   * - R13
     - One candidate per cycle holds only when port[5:4] rotates. With random ports each engine's backlog drifts and the rate falls below 1,000 per 1,000 cycles.
     - minor
     - The workload rotates port[5:4]. The random-port rate is recorded as a measured figure.
     - Bench runs workload (1,000 per 1,000 cycles) and random (717 per 1,000 cycles at seed 2).
   * - R14
     - The latency count left the north response register and the south return path unclear, so a reorder buffer releasing at a fixed LAT could release an empty entry.
     - minor
     - Counts written out for both pairs, with LAT = 16.
     - Every result's latency checked against LAT in every run (16 for every candidate).
   * - R15
     - The kit's fakeram_256x64 model ORs write data into the old word, so token and deficit bits could never clear in simulation.
     - minor
     - The SRAM wrapper and the sign-off configuration use the project's own macro model with a plain write, which keeps unknown read data after a cycle without ce.
     - Every bench run; unit test of the macro model (tests/sram_model_tb.sv).
   * - S1
     - A table write stores software's last. At TICK_SHIFT 0 software cannot know the tick, so a queue written with tokens 0 and last 0 at tick 40,000 refills to full burst on its next candidate.
     - serious
     - A table write of a state word stores the operation's tick as last, in the bank and the cache, and ignores the written field.
     - Bench run apb (state write, then a candidate checked against the model).
   * - S2
     - The engine link has no code for the restamp pass, so an engine built from the plan refills during it: a node with tokens 0 and last 20,000 fills to burst after a reset.
     - serious
     - req_table[0] set on a refresh marks a restamp, which sets last and keeps tokens and deficit.
     - Bench run clk_reset (nodes with known state after rst_n in traffic).
   * - S3
     - A write of TICK_SHIFT while rst_n is held waits for an acknowledge that cannot come. If software releases rst_n through the same bus, the system deadlocks.
     - serious
     - Every access that uses the handshake ends at once with PSLVERR while the clk domain is in reset, not only table commands.
     - Bench runs clk_reset and clk_reset_table (TICK_SHIFT accesses while rst_n is held and at every pclk offset after a pulse).
   * - D1
     - With the tick taken at E3, a candidate's refill depends on how long it waited in its dispatch queue, which no model at the ports can predict, and a refresh that overtakes waiting candidates would make ticks run backwards on a node.
     - minor
     - A candidate takes the tick of its acceptance cycle. A refresh or table operation takes the tick of the oldest candidate waiting for its engine, else the current tick. An elapsed time of 2^15 or more counts as 0.
     - Every bench run checks results against the model with ticks from acceptance.
   * - F1
     - Operations reach an engine at least two cycles apart, a context is freed as it leaves E7, and allocation took the lowest free context, so at THREADS 6 contexts 4 and 5 never held an operation. Table operations wait for an empty engine, so they always ran in context 0, and the table field of contexts 1 to 5 was never read.
     - serious
     - Allocation takes the first free context after the one allocated last, so the contexts serve in turn. The lane of a table operation is kept once for the engine, because table operations run alone, and each context keeps only bit 0 of the table field. THREADS, rate, latency, hazard rules and outline are unchanged.
     - Engine pipeline model (cover properties that every context and the last context's table operation are reached; variants with the old rule must fail); bench run hazards, which now catches the mutants on contexts 4 and 5; review rows A1 to A3.
   * - F2
     - The engine's mutant check caught 22 of 30 against 26 needed (run E6).
     - serious
     - F1 raised it to 24 of 30, and the draw on the final RTL catches 25 with one more proved equivalent. Each survivor was probed against the response link of all four engines and changes no output under the spine's operation rules, so no bench run can catch it. The miss is listed with its figure and cause.
     - Mutant check of every engine sign-off run (runs E8 to E12); the survivor table in the mutant record.
   * - F3
     - Two pending rows named no miss: the size check passes against the locked cell counts.
     - minor
     - Rows removed. The plan's section Cell counts gives each level's estimate, synthesized count and size-check ceiling.
     - Size check of every sign-off run (runs E12 and C10).
   * - F4
     - The make variable THREADS (threads of the tools) shared its name with the RTL parameter THREADS (contexts per engine).
     - minor
     - The make variable is CORES.
     - Continuous integration, which runs the test target with CORES set.
   * - F5
     - The plan gave power only as an estimate (95 mW), while the sign-off measured 117.4 mW (run C5).
     - minor
     - The plan gives the measured split beside the estimate and marks the SRAMs' 2.5 mW each as an estimate. The drop checks rest on the sign-off's measured power, averaged over the workload run with the 2.5 mW added to every SRAM, which is above the requirement's basis of 2.5 mW per SRAM and full-load standard cells. The idle share rests on the measured standard-cell power in the load window.
     - Power and drop checks of every sign-off run; ``make power`` and ``make ir-sum``.
   * - F6
     - The README opened with two layout pictures, where one small picture is asked for.
     - minor
     - The README shows the cluster, and the plan shows the engine.
     - The README and the plan's section Floorplan.
   * - A1
     - After a group or port table operation, the E3 table field kept that operation's lane for every later candidate and refresh, so a candidate's response word followed the last table command.
     - minor
     - The lane appears in E3 only for a table operation.
     - Every bench run; the pipeline model's check that the lane in E3 belongs to the operation that issues.
   * - A2
     - Bit 0 of the allocation pointer could never be set, and synthesis kept it as a constant flop.
     - minor
     - The pointer has no bit for context 0.
     - Synthesis of runs E9 to E12 reports no constant register in the contexts.
   * - A3
     - The comment above the table lane register described a word that it does not hold and bits that the contexts keep.
     - minor
     - Comment corrected.
     - Not applicable.
   * - G1
     - The interface left the clk-reset outcome of a candidate in flight open ("any of its levels, or none"), although the design fixes it for a candidate alone in the cluster. Two engine mutants that keep a cache entry valid across a clk reset charged a dropped candidate at one level only, which that sentence allowed, so they survived.
     - serious
     - The interface description gives the first reset edge, counted from the acceptance edge, from which a lone candidate is charged at all three levels, by engine and acceptance parity (Resets of one domain alone, Candidates in flight at a clk reset). The outcome stays open only with other traffic in flight. The clk_reset run ends with a sweep of 57 resets that reads the three levels back after the restamp pass and checks them exactly, with one to five candidates ahead so that the levels take every cache entry. No RTL change.
     - Run clk_reset of the bench; the engine's mutant check, 26 of 30 and 17 of 20 with draws 22 and 104 caught (run record Mutants and the tests that answer them, section Clk reset sweep).
   * - G2
     - No repair after detailed routing: hold was repaired at global route only, to 8 ps, and routing left 1.9 ps at FF in the engine and 2.2 ps at the top, on SRAM inputs whose Liberty is typical only.
     - serious
     - A scripted ECO stage after fill at each level extracts the routed wires, repairs slew, capacitance and hold at both corners to 15 ps, routes the changed nets again and fails on any violation left. The plan derives the margin (Budgets, Hold margin after routing).
     - Runs E14 and C12 (run record ECO after detailed routing): hold at FF +15.0 ps in the engine and +13.7 ps at the top at sign-off, setup unchanged; the clean-checkout runs E15 and C13.
   * - G3
     - The README named release 1.0 by a tag that does not reach a checkout of the repository.
     - minor
     - The README and the release note name each release by its commit.
     - The README, section Release, and the release note.
   * - G4
     - The standalone hand-off constraints resolved each budget's reference pin at SS only, while hold is signed off at FF.
     - minor
     - The reference pins are resolved with the SS, TT and FF views loaded, as the register nearest the mean clock arrival at all three, and the offset of the chosen pin from the mean is printed for each corner. The integration notes give the figures.
     - ``make handoff`` in the clean-checkout runs E15 and C13.
   * - G5
     - Under the sender rules every context issues in its own E3, so the dependency part of the ready count never holds an issue, and its mutants survive for that reason.
     - minor
     - Recorded as the known cost of the thread-select scheme that the specification takes from the reference thesis. ``make dependency-cost`` synthesizes the engine again with the dependency list tied off. On commit 97470ff, whose RTL release 1.1 keeps, the list cost 472 of the 20,379 cells that synthesis reports, 36 registers and 50.5 µm² of 8,868 µm² of cell area in each engine. The logic is unchanged.
     - ``make dependency-cost``; the engine's surviving mutants 14, 31 and 103 (run record Mutants and the tests that answer them).
   * - H1
     - The interface left the charge of a dropped candidate open under contention ("any of its levels, or none"), although the design writes a candidate's three levels in one cycle and an engine's operations leave in issue order. A fault that charges one level of a dropped candidate would pass a bench written from that text, and the bench checked all-or-none only for a candidate alone in the cluster.
     - serious
     - The interface description states the rule (Resets of one domain alone, Candidates in flight at a clk reset): each dropped candidate has updated all three of its nodes or none, and on each engine the candidates that did are the first ones in acceptance order, every delivered one among them. The clk_reset run ends with 12 resets in traffic of one candidate per cycle on all four engines, with queues, groups and ports shared back to back, reads every node back after the restamp pass and requires some prefix of each engine's candidates, replayed in the reference model, to give every node exactly. Refresh is kept out of the window by the reset value of REFRESH_PERIOD. No RTL change.
     - Run clk_reset of the bench (65 dropped candidates charged and 107 not over the 12 resets); it failed on a copy of the bench that left one level of a charged candidate uncharged, and on one that held the NW group bank's write enable low after the reset. Mutants unchanged at 26 of 30 and 17 of 20 in the engine and 28 of 30 and 17 of 20 at the top (run record Mutants and the tests that answer them, section Clk resets in contended traffic).
   * - H2
     - Every synthesis of the engine warns that ``reset_cycles`` and ``checks_armed`` have start values, which cells do not hold.
     - minor
     - The RTL is frozen, so the warnings stand. The tool notes say why: the registers only arm the RTL's assertions after reset, feed nothing else, and synthesis removes them.
     - The engine's synthesis log and netlist, which holds no cell of either register (clean-checkout run E15).
   * - H3
     - The must-fail copies of the floorplan, abstract and hand-off checks were written to a build folder whose name said nothing of them.
     - minor
     - They are written under build/faults.
     - ``make own-checks`` (check-floorplan-fails, check-floorplan-abstract-fails, handoff-fails).
   * - E1
     - The plan took a STATUS read's sampling edge as the first pclk cycle with apb_psel high. A read offered during a pclk reset, while waiting results drained, returned IDLE 1 where that edge gave 0, because the slave takes the read only after the reset, and a read right after another transfer with apb_psel held high is taken later too.
     - minor
     - The interface description defines the edge as the one at which the slave takes the read: the first pclk edge with apb_psel high, no transfer in progress and the pclk domain out of reset (Bringing the cluster to rest). The read is only ever newer than the plan gave, so the software sequence was safe.
     - Run apb_reset of the ECO configuration's bench: a STATUS read offered during a pclk reset while waiting results drain (IDLE 1), stay (0) or arrive (0), judged at the edge the slave takes it. A copy of the bench that took the first cycle with apb_psel high failed it.
   * - E2
     - The plan did not list the release bench's whole-word STATUS checks or the interface's STATUS row among the things that change. With the patch applied the readback run failed on a STATUS read returning 2, and the apb run passed only because its read came before IDLE rose.
     - minor
     - The patch changes the bench's STATUS checks to compare bit 0 exactly and bit 1 against the rule, and the interface description gives the IDLE bit, marked as added in release 1.2.
     - The ECO configuration's bench runs readback and apb.
   * - V1
     - The plan said that the engine's longest input path, about 260 ps at SS, fits in the 365 ps left inside the engine at 1000 ps, which suggests about 100 ps of margin. The sign-off path from now_tick[7] keeps 26 ps, because the capture register's setup (23 ps) and the derate on the insertion between the reference register and the capture register (55 ps, with no shared clock path to credit) come off the 365 ps too. One more hold delay cell of 33 ps on these inputs would make the five worst fail.
     - minor
     - The plan derives the room inside the engine with the setup and the unshared derate, and gives the input window of about 26 ps between the SS maximum and the FF minimum (section 1.0 GHz grade, Budgets at 1.0 GHz). No layout change: the ECO after routing fails on any setup miss that its hold repair leaves, so a further delay cell cannot pass unseen.
     - Sign-off of engine_1ghz (run GE1): every input keeps at least +26.3 ps of setup at SS, and hold at FF is at least +14.9 ps on every endpoint. The ECO stage's own timing after its hold repair (+20.7 ps at SS).
   * - V2
     - The plan said that the top's later clock (spine registers near 596 ps at SS, against 502 ps at 850 MHz) costs each path only a derate. The enable of the spine's root clock gate loses the full 293 ps by which the gate's clock pin leads the registers, and cand_valid into it keeps 49.7 ps. A further 51 ps of engine insertion, as much as the 46 ps that the engine gained from 850 MHz to 1.0 GHz, would fail it.
     - minor
     - The plan states the cost at the root gate and the slack, and that the engine's insertion is fixed by its views for the release, so a change to the engine that raises it means a new top layout and sign-off (section 1.0 GHz grade, Clock insertion). No change to the tree, because the path meets.
     - Sign-off of cluster_1ghz (runs GC1 and GC2): worst setup at SS +49.7 ps, cand_valid into u_spine.u_clk_gate.u_icg. Flat timing of the grade's top (make flat-timing TOP=cluster_1ghz).
   * - V3
     - The plan gave no figure at 1.0 GHz for the SLVT share or the idle share, and the two limits bind together through leakage. Release 1.2's dynamic power scaled to 1000 ps keeps idle within 15% only while full-load leakage stays below about 2.5 mW, and a mix of 25% SLVT and 35% LVT cells, which the SLVT limit allows, would pass it. The plan also gave SLVT at 850 MHz as near 10% in one section and near 4% in another.
     - minor
     - The plan states the joint bound on leakage, that 10% was the plan's aim and 3.95% the measured share at 850 MHz, and gives both shares measured at 1.0 GHz, with the workload and idle benches run at 1000 ps and their windows set in cycles (section 1.0 GHz grade, Idle power and SLVT).
     - make vt-share and make power with TOP=cluster_1ghz on the routed grade (runs GE1 and GC2): SLVT 3.84% flat, 4.22% in the engine and 0.59% in the top; LVT 15.2% flat; idle 1.417 mW against 22.005 mW at full load, 6.44%; full-load leakage 0.73 mW.
   * - V4
     - The plan cited +49.7 ps as the top's worst setup at SS without its path, and the paths given with the plan listed only the sign-off's first path group, the bounded crossings at +354.6 ps, while the flow's own timing showed the candidate link near +45 ps. Either the sign-off did not time the link ports against their 470 ps budget, or the figure could not be traced.
     - minor
     - The sign-off's setup report lists every path group. Its clk group holds cand_valid into the spine's root gate at +49.7 ps and cand_data[25] into the input register at +51.5 ps, so the link ports are timed. The plan names the path with the figure.
     - Sign-off of cluster_1ghz (run GC2), timing report of mode func at SS, path group clk.
   * - V5
     - The interface description and the integration notes described only the 850 MHz block. Software that programs the documented rate for 1 Gbit/s would shape at 1.176 Gbit/s on the grade, and a chip tree balanced to release 1.2's cluster would reach the grade's registers 94 ps late at SS and 54 ps late at FF, against the 530 ps output budget and the 0 ps minimum input delay.
     - minor
     - The interface gives the grade's clock and says that a tick, and so a rate, scales with it. The integration notes give the grade's budgets, insertion delays, reference registers, rate conversion, boundary timing and views (section The 1.0 GHz grade), and say that the chip's tree is balanced with the grade's views.
     - make handoff (release 1.3): the hand-off check on the grade's 22 files. The integration figures come from runs GE1 and GC2.
   * - P1
     - The proposal expected the slower clock leaves to save about 13% of the engine's tree power, from trials at the timer's default activity, which toggles every gated leaf each cycle. At the sign-off workload most of the tree's power is in the root-gated trunk (0.241 mW) and the buffers from the clk port (0.045 mW), against 0.138 mW in the gated subtrees, so about 0.05 mW could be expected, and the sign-off's clock figure alone does not show where the tree draws.
     - major
     - The tree's power is judged at the sign-off workload, and the run record gives the tree by region, cell and size before and after each attempt (runs, Engine recovery).
     - Runs RE1 to RE4: the sign-off's power table at SS. The slower leaves took the engine's tree from 0.424 to 0.345 mW (run RE1), and BUFx4 and BUFx8 below the root to 0.310 mW (run RE4).
   * - P2
     - The proposed power recovery after the global-route repair gave no setup margin, so it could spend the slack that the plan relies on: the engine's register paths near +25 ps, the 4 to 6 ps that flat timing loses inside a block, and the +49.7 ps of cand_valid into the spine's root clock gate.
     - major
     - The global-route recovery was tried and dropped: it changed no cell in the engine and took the top's worst slack from +30.9 to +12.3 ps. Threshold recovery on the routed engine moves a cell only where every path through it and through its drivers keeps 20 ps, and fails on a worse setup or hold than the timing ECO left. It stays off at the top, where it took the worst slack from +49.4 to +20.2 ps for 261 cells.
     - The recovery stage's log in runs RE2 to RE4, and sign-off setup at SS of engine_1ghz (+24.2 ps, run RE4). Trial RC3 at the top.
   * - P3
     - The proposed slower leaves at the top (75 ps) had no cause shown and no trial: the top's gated subtrees draw 0.033 mW, and most of its tree power is in the ungated part and the root-gated trunk that hold the spine's registers about 350 ps after the engine pins.
     - major
     - The slower leaves were dropped. Trials of the top's tree on its placement showed the cause: BUFx12f along the spine. Without them the clock group fell by 22%, against 14% for the slower leaves, so the spine's trees are built from BUFx4 and BUFx8 below the root buffer.
     - Runs RC3 to RC5: tree power of the top at the sign-off workload.
   * - P4
     - On the measured breakdown the goals looked out of reach: the engine needs 0.169 mW, the top 0.129 mW and full load 2.2 mW, and nothing proposed touches the top's flops or the full-load sequential group. The reviewer named shallower gated branches as the next step, a clock-plan change whose insertion, balance and root-gate slack the plan would have to derive first.
     - major
     - Shallower gated branches were tried by letting the tree builder copy the clock gates: the engine's insertion fell by about 50 ps, but 238 copies of its 45 gates drew 0.085 mW more than the tree saved, so the clock plan was not changed. The next steps taken were at the causes that the reports showed: the tree's cells and the SLVT cells that the repairs added. The engine's goal is met. The top's and the full-load goals are listed with their best figures and causes.
     - Trial runs RT2 (gate copies) and RE4. The record lists the missed goals (runs, Cluster recovery).
   * - P5
     - Clocking the banks ahead of their registers and deriving the engine's minimum input delay again would each remove hold cells (435 and 231 in the engine) but save no power, since all 1,161 of its hold cells draw 0.024 mW. The first changes the clock plan and the second a port budget.
     - minor
     - Neither was made. Both stay proposals for a later release, with their gains in area and in the engine's input window (runs, Engine recovery).
     - No run.
   * - P6
     - The slower leaves change the engine's insertion, so the insertion table and reference registers of the integration notes change, and the records should keep the bank against register arrivals, the hold cells at banks and inputs, the worst input setup, hold at FF and the clock slew at typical.
     - minor
     - The run record and the integration notes (section The 1.0 GHz grade) give the new figures from the release run.
     - Run RE4 and the release run.
   * - P7
     - The tree-order walk of the top's chains changes the script that release 1.2's engine also runs, so that engine's DEFs must be shown unchanged, and only make scan and the shift-mode timing check the new order.
     - minor
     - The walk takes a list of chains and several clock ports, and keeps the engine's path unchanged. Release 1.2's engine built the same CTS database, byte for byte, with the changed script. The plan's grade section says that the top's chains are reordered.
     - The trial rebuild of release 1.2's engine (4_cts.odb and the chain report equal the clean build's), the record check of the clean-checkout run, make scan TOP=cluster_1ghz, and sign-off timing in mode shift.
   * - P8
     - The RVT delay cells at the top change in delay from SS to FF by 1.84 to 1.92 times, against 1.81 for BUFx2, so a hold fix costs slightly more setup on the 595 candidate input paths.
     - minor
     - The record gives cand_data setup at SS and hold at FF before and after.
     - Runs RC1 and RC5.
   * - P9
     - Threshold recovery lowers leakage, which is most of the idle power, while the tree changes lower mostly full-load power, so the idle share must be measured again.
     - minor
     - make power on the routed grade measures both.
     - make power TOP=cluster_1ghz on the release build.
   * - W1
     - Scaled by the current, the top's drop reaches 2.47% against its share of 2.5%, too close for a linear estimate, and the proposed fallback of wider M8 and M9 straps would change the top's M9 supply pins, which a drop-in must keep. Nothing showed on which layer the top's drop lies.
     - serious
     - The derivative's top is signed off with each engine at the derivative engine's own measured power, and a fix, if one is needed, goes on the layer of the worst node and keeps the M9 pin shapes and the bump points. The plan calls the macros' power figures the specification's estimates.
     - Sign-off of cluster_w32, check ir, and make ir-sum TOP=cluster_w32 on both rails.
   * - W2
     - An 8.36 µm macro is crossed by only one or two M5 straps of each rail at the 5.4 µm pitch, against three or four on a 256x64 macro, so each crossing carries up to twice the current, and the engine's drop could pass its share of 0.5%. The placed checks only caught a supply pin with no net.
     - major
     - The engine's drop was measured before any grid change: 0.280% at 40.44 mW, so the grid stays. The placed level's check now also fails on a macro supply pin that no via of the grid reaches.
     - Sign-off of engine_w32, check ir (run WE4 and the release run). The placed check's run on a copy with one macro's vias removed, where it fails.
   * - W3
     - Release 1.4's tree settings, which the plan took, moved the mean clock arrival at the cluster's port registers from 473, 336 and 257 ps to 560, 392 and 296 ps at SS, TT and FF. A chip tree balanced to release 1.2 would lose up to 87 ps at SS on the result links and up to 39 ps of hold at FF on the candidate inputs, so the derivative would not be a drop-in, for a saving of about 0.5 mW of 164 mW.
     - major
     - The derivative keeps release 1.2's trees in the engine and the spine, and takes only the repairs without SLVT, threshold recovery, the tree-order scan walk and the RVT delay cells. Its mean arrival at the port registers must stay within 25 ps of release 1.2's at each corner.
     - make arrival TOP=cluster_w32: the mean clk arrival over the top's registers at SS, TT and FF against release 1.2's top after the ECO, from both hand-offs, with make arrival-fails, which must fail. Flat timing of the cluster's ports (make flat-timing TOP=cluster_w32).
   * - W4
     - The macros were clocked 15 to 35 ps after their registers in the first runs, against 14 to 23 ps in release 1.2, and with release 1.4's trees the skew over both levels had already reached 74.6 ps, so the margin to 100 ps would shrink. The lag was measured before routing and under settings that the plan then changed.
     - major
     - Each macro keeps a leaf buffer of its own, and with release 1.2's tree the macros are clocked 1 ps before to 9 ps after their registers (run WE5). A lag of at most 25 ps at SS is the plan's bound, and the run record gives it on the routed engine at SS and FF.
     - The run record of the routed engine, and make skew TOP=cluster_w32 over every clk sink of both levels at SS and FF.
   * - W5
     - The bank timing table gave hold at FF under a heading of SS and took over release 1.2's numbers without the new lag, so the read and write paths were not derived.
     - minor
     - The table gives each item's corner, states that only late checks are derated, adds the lag, and the run record gives the read paths' setup at SS and the hold at the macros' pins at FF.
     - Sign-off of engine_w32, check slack, mode func at SS and FF.
   * - W6
     - The idle share of release 1.2 was given as 6.54% where the plan elsewhere gives release 1.1's 6.53%, and the logic strip east of the bands compared a width with a channel against one without.
     - minor
     - Both rows were corrected. 6.54% is release 1.2's figure.
     - None needed.

Checked and found sound
-----------------------

The reviewers also checked these and found them sound: the SRAM area of 5,618 µm² and the 109 × 142 µm core at 54%; bank orientation with pins east by mirroring; 219 engine pins on one edge; spine routing (about 414 south wires against about 875 tracks on M5 and M7 in 24 µm); the field widths of the state, configuration, candidate and result words; the rate range from about 1.6 kbit/s to 27 Gbit/s at TICK_SHIFT 10; the SRAM read path (about 0.45 ns of 1.176 ns); port budgets leaving about 600 ps inside; the engine root-gate enable path; 20 scan chains of at most about 1,250 flops; and the cache depth of 16 against at most 9 entries needed. The reviewer of the 1.0 GHz grade found these sound: the cluster's link budgets (495 ps and 435 ps left inside at 1000 ps) and the scan ports' 400 ps in mode func; the engine boundary arithmetic (1000 − 35 − 550 − 50 = 365 ps) and the minimum delays, which do not follow the period; the boundary of both engine pairs, with the engines' registers within 10 ps of the spine's at SS and 4 ps at FF (run GC1); the crossing and reset bounds of 1000 ps in both modes, whose worst path keeps +354.6 ps; skew over both levels (51.5 ps at SS and 25.6 ps at FF in the top's tree, run GC1); hold after upsizing (+14.9 ps in the engine and +13.9 ps at the top at FF); that no pipeline change is needed, with LAT at 16 against 18; static drop near 2.3% summed; and the grade's limits files. The reviewer of the derivative found these sound: 5,618 µm² of SRAM in each engine; four pairs of 24.72 µm in the 113.076 µm core; 75 pins a macro and 150 pins on 139 nets in each channel, with the pins 11 M4 tracks apart; 222 M3 and 166 M5 tracks across a channel; the macro's clk to rd_out of 218 ps, its 50 ps checks and its clock pin of 25 fF; 128.9 µW of leakage a macro; 40.7 mW an engine and 164 mW for the cluster; the unchanged latency, throughput, channels and engine port budgets; 5,656 flops an engine on four chains; and the idle share, from which the SRAMs are left out.
