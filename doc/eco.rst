STATUS.IDLE functional ECO
==========================

Release 1.2 adds STATUS bit 1, IDLE, to the released cluster top as a functional ECO on its routed database. Before the line card stops clk for its idle period, or reprograms rates, software stops the buffer manager and then needs to know that the cluster holds no candidate and no result. IDLE tells it. No port is added and the engines are not touched. Release 1.1's layout reads the bit as 0.

The flag
--------

The flag is a clk-domain register in the spine, on the free-running clk, set at each edge from the state after the previous one: the candidate link open (out of reset and past the restamp pass), no candidate in the input register, an empty reorder buffer and an empty output register. The reorder buffer's entry is allocated in the cycle after acceptance and retired when its result moves to the output register, so it covers the dispatch queues, the stations and the engines, and an engine writes a candidate's levels in the same cycle as it answers. The flag crosses to pclk through the project's two-flop synchronizer on the free-running pclk, and STATUS bit 1 returns the synchronizer's output. The rule that software relies on, the delay of a read, the behaviour at each reset and the sequence that uses the bit are given in the interface description, section "Bringing the cluster to rest".

RTL change
----------

The change is a patch in the project's eco folder that the build applies to a copy of the RTL and bench. It adds the flag register ``idle_flag`` and the synchronizer ``u_idle_sync`` to ``tm_spine``, passes ``idle_status`` to ``tm_spine_apb``, and returns it in STATUS bit 1. Release 1.1's RTL and scripts are left as they are, so the build still makes release 1.1's databases, and the record check against the recorded sign-off figures shows that they are unchanged.

Layout change
-------------

The ECO starts from the released top's routed database after the timing ECO, and works as follows:

1. Synthesize the patched RTL with the release's settings. Flop names match the release netlist.
2. Find the registers that are new or whose data input changed function, by comparing the two netlists over their common registers and ports. ``u_spine.idle_flag``, ``u_spine.u_idle_sync.stage1`` and ``stage2`` are new, and ``u_spine.u_apb.apb_prdata[1]`` changed. A net is taken as equal only when structure or a proof shows it, since random patterns almost never hit the STATUS address decode.
3. Copy each one's fan-in cone from the new netlist into the database, cut wherever a net is proven equal to one that the release netlist already has, so that only logic that really differs is added.
4. Move the changed register's data input to the new cone, and remove the start cells that this leaves without loads.
5. Connect each new flop's clock pin to the leaf net of the nearest start flop on the same ungated clock (clk for the flag, pclk for the synchronizer), make each new flop a scan flop on scan_en, and stitch it into a chain of its own clock where it adds the least wire. The synchronizer's two stages stay together, so that the first stage feeds only the second and no chain ends on it.
6. Place the new cells near their connections and legalize them with every start cell locked.
7. Repair slew, capacitance and timing at the slow and fast corners to the release's ECO hold margin of 15 ps, with every start cell set dont_touch so that repair only adds cells, route the changed nets, and extract again. The new flops' loads on the two clock leaves move their other sinks by a few ps, which the first repair estimates from placement, so a second round on the extracted wires follows while hold misses the margin.
8. Refill the rows and finish the database as the release did.

The stage is a make stage with its own input stamp, and make signoff runs it after the base build. Its sign-off configuration includes the locked cluster limits unchanged, names the patched RTL and the resynthesized netlist, and compares the layout with the released top under a frozen table. Ports, pins, pin order, outline, placement and the clock tree are kept. The only changes allowed are the three new flops, which are new sinks of the clock tree, and the two start cells of the old STATUS bit 1 read mux that the new cone leaves without loads. The goals on the ECO's size are derived from the patch in the ECO's run record.

Tests
-----

The patched testbench checks IDLE exactly against the rule in the interface description, skipping only a read whose sampled clk edge coincides with a pclk edge:

- reads while candidates flow, at several rates, and after the last result is transferred;
- reads with res_ready held low so that results wait, and after res_ready rises;
- a clk reset alone and a pclk reset alone, each in mid-traffic, with reads during each and a STATUS read in the first cycle after each ends, and a read offered during a pclk reset, which the slave takes only after it;
- the stale read after an acceptance, as step 2 of the sequence allows for.

The release bench compared the whole STATUS word, so the patch also changes those checks to compare bit 0 exactly and bit 1 against the rule. Scan shift through every chain and the four-state reset check run on the ECO'd top and include the new flops. Mutants and coverage run on the patched design under the ECO's sign-off configuration.
