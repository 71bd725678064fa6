diff --git a/rtl/tm_spine.sv b/rtl/tm_spine.sv
index 076592b..b550a3c 100644
--- a/rtl/tm_spine.sv
+++ b/rtl/tm_spine.sv
@@ -173,6 +173,8 @@ module tm_spine
   logic [63:0]      word;
   logic             reset_flag;
   logic             clk_reset_status;
+  logic             idle_flag;
+  logic             idle_status;
   logic             table_pending;
   logic             table_active;
   logic [1:0]       table_engine;
@@ -487,6 +489,21 @@ module tm_spine
     .busy        (output_busy)
   );
 
+  // Quiescence flag for STATUS.IDLE, on the free clk: set from the state
+  // after each edge when the clk domain is out of reset, past its restamp
+  // pass, and holds no accepted candidate in the input register, the reorder
+  // buffer (which covers the dispatch queues, stations and engines from
+  // allocation to retire) or the output register
+  always_ff @(posedge clk) begin
+    idle_flag <= open && !clk_reset && !candidate_valid && !rob_busy && !output_busy;
+  end
+
+  tm_sync u_idle_sync (
+    .clk (pclk),
+    .d   (idle_flag),
+    .q   (idle_status)
+  );
+
   // APB slave and handshake
   tm_spine_apb u_apb (
     .pclk             (pclk_spine),
@@ -500,6 +517,7 @@ module tm_spine
     .apb_pready       (apb_pready),
     .apb_pslverr      (apb_pslverr),
     .clk_reset_status (clk_reset_status),
+    .idle_status      (idle_status),
     .launch           (launch),
     .launch_table     (launch_table),
     .launch_write     (launch_write),
diff --git a/rtl/tm_spine_apb.sv b/rtl/tm_spine_apb.sv
index 2cd6406..80ed482 100644
--- a/rtl/tm_spine_apb.sv
+++ b/rtl/tm_spine_apb.sv
@@ -16,6 +16,7 @@ module tm_spine_apb
   output logic        apb_pslverr,
 
   input  logic        clk_reset_status,
+  input  logic        idle_status,
 
   output logic        launch,
   output logic        launch_table,
@@ -80,7 +81,7 @@ module tm_spine_apb
         clk_access = 1'b1;
       end
       REG_STATUS: begin
-        read_value = {31'd0, clk_reset_status};
+        read_value = {30'd0, idle_status, clk_reset_status};
       end
       REG_TABLE_ADDR: begin
         read_value = {10'd0, table_engine, 1'b0, table_code, 7'd0, table_index};
diff --git a/tb/tb_cluster.sv b/tb/tb_cluster.sv
index 5e5e4fc..4d6b335 100644
--- a/tb/tb_cluster.sv
+++ b/tb/tb_cluster.sv
@@ -1247,6 +1247,610 @@ module tb_cluster;
     race_done.delete();
   endtask
 
+  // ---------------------------------------------------------------------------
+  // STATUS.IDLE
+
+  localparam int IDLE_CLOSE_EDGES = 2;
+  localparam int IDLE_POLL_LIMIT = 40;
+  localparam int IDLE_PHASES = 9;
+
+  // Last clk edge before each pclk edge, by pclk edge number, whether one falls on it, and presetn there
+  longint clk_edge_before [$];
+  bit clk_edge_on [$];
+  realtime pclk_edge_time [$];
+  bit presetn_high [$];
+  longint last_clk_edge = -1;
+  realtime last_clk_edge_time = -1.0;
+  bit link_open = 1'b0;
+
+  always @(posedge pclk) begin : idle_pclk_edges
+    clk_edge_before.push_back(last_clk_edge);
+    clk_edge_on.push_back(last_clk_edge_time == $realtime);
+    pclk_edge_time.push_back($realtime);
+    presetn_high.push_back(presetn === 1'b1);
+  end
+
+  // Record after every clk edge whether a candidate is held, and where the link opens and closes
+  always @(posedge clk) begin : idle_clk_edges
+    last_clk_edge = cycle - 1;
+    last_clk_edge_time = $realtime;
+    if (pclk_edge_time.size() != 0 && pclk_edge_time[pclk_edge_time.size() - 1] == $realtime)
+      clk_edge_on[clk_edge_on.size() - 1] = 1'b1;
+    if (last_clk_edge >= 0 && !model.idle_edge(last_clk_edge, pending.size() != 0))
+      fail($sformatf("bench: clk edge %0d recorded out of order", last_clk_edge));
+
+    // The link opens in the cycle in which cand_ready first rises, and closes two edges into a clk reset
+    if (epoch_started && !link_open) begin
+      model.idle_open(epoch_cycle - 1);
+      link_open = 1'b1;
+    end else if (!epoch_started && link_open) begin
+      model.idle_close(rst_fall_cycle + IDLE_CLOSE_EDGES);
+      link_open = 1'b0;
+    end
+  end
+
+  longint status_setup_edge = -1;
+  longint status_reads = 0;
+  longint status_idle_reads = 0;
+  longint status_skipped = 0;
+  longint status_sampled = 0;
+  bit status_expected = 1'b0;
+  bit status_tie = 1'b0;
+
+  function automatic void idle_fail(string message);
+    $error("IDLE: %s", message);
+    fail(message);
+  endfunction
+
+  function automatic void status_judge(logic [31:0] data);
+    longint reference;
+    string link;
+    string held;
+    status_reads++;
+    reference = status_setup_edge - 2;
+    if (reference < 0) begin
+      fail($sformatf("bench: STATUS read at pclk edge %0d, before the edges are recorded", status_setup_edge));
+      return;
+    end
+    status_tie = clk_edge_on[reference];
+    status_sampled = tm_ref_model::idle_sampled_edge(clk_edge_before[reference]);
+    status_expected = model.idle_empty(status_sampled);
+    if ($isunknown(data) || data[31:2] != '0)
+      idle_fail($sformatf("STATUS read at pclk edge %0d gave %08h", status_setup_edge, data));
+
+    // In the simulator the two bits change in the same read, so they are never both set
+    if (data[1:0] === 2'b11)
+      idle_fail($sformatf("STATUS read at pclk edge %0d gave CLK_RESET and IDLE both 1", status_setup_edge));
+    if (status_tie) begin
+      status_skipped++;
+      return;
+    end
+    if (data[1] === 1'b1)
+      status_idle_reads++;
+    if (data[1] !== status_expected) begin
+      link = model.link_open(status_sampled) ? "open" : "closed";
+      held = model.idle_known(status_sampled) && model.idle_held[status_sampled] ? "a candidate" : "nothing";
+      idle_fail($sformatf("STATUS read with its setup phase ending at pclk edge %0d reports clk edge %0d: IDLE %b, expected %b (link %s, %s held)",
+                          status_setup_edge, status_sampled, data[1], status_expected, link, held));
+    end
+  endfunction
+
+  // Judge every STATUS read at the master's sample point. The slave takes a transfer at the first
+  // pclk edge with apb_psel high, none in progress and presetn sampled high two edges before, so
+  // a read offered while presetn holds is judged from the edge after the reset that takes it.
+  bit status_taken = 1'b0;
+
+  initial begin : status_watch
+    forever begin
+      longint upcoming;
+      @(negedge pclk);
+      #(APB_SAMPLE_NS);
+      upcoming = pclk_edges;
+      if (upcoming < 2 || !presetn_high[upcoming - 2] || apb_psel !== 1'b1) begin
+        status_taken = 1'b0;
+      end else if (!status_taken) begin
+        status_taken = 1'b1;
+        status_setup_edge = upcoming;
+      end else if (apb_penable === 1'b1 && apb_pready === 1'b1) begin
+        status_taken = 1'b0;
+        if (apb_pwrite === 1'b0 && apb_paddr === REG_STATUS)
+          status_judge(apb_prdata);
+      end
+    end
+  end
+
+  task automatic status_read(output bit [31:0] data, output longint setup_edge);
+    longint reads_before;
+    reads_before = status_reads;
+    reg_access(1'b0, REG_STATUS, '0, data, 1'b0, 0);
+    if (status_reads != reads_before + 1)
+      fail("bench: a STATUS read was not judged");
+    setup_edge = status_setup_edge;
+  endtask
+
+  task automatic status_check(bit clk_reset_value);
+    bit [31:0] data;
+    longint setup_edge;
+    status_read(data, setup_edge);
+    if (data[0] !== clk_reset_value)
+      fail($sformatf("STATUS read at pclk edge %0d: CLK_RESET %b, expected %b", setup_edge, data[0], clk_reset_value));
+  endtask
+
+  // Read STATUS back to back until IDLE reads 1
+  task automatic idle_settle(string label);
+    bit [31:0] data;
+    longint setup_edge;
+    for (int attempt = 0; attempt < IDLE_POLL_LIMIT; attempt++) begin
+      status_read(data, setup_edge);
+      if (data[1] === 1'b1) begin
+        if (label != "" && prev_transfer_cycle < 0)
+          note($sformatf("%s: no result since the reset, first IDLE of 1 read at pclk edge %0d, reporting clk edge %0d",
+                         label, setup_edge, status_sampled));
+        else if (label != "")
+          note($sformatf("%s: last result transferred at clk edge %0d, first IDLE of 1 read at pclk edge %0d, reporting clk edge %0d",
+                         label, prev_transfer_cycle, setup_edge, status_sampled));
+        return;
+      end
+    end
+    idle_fail($sformatf("IDLE still 0 after %0d reads, %0d candidates outstanding", IDLE_POLL_LIMIT, pending.size()));
+  endtask
+
+  function automatic void idle_read_zero(bit [31:0] data, longint setup_edge, string situation);
+    if (data[1] !== 1'b0 || status_expected)
+      idle_fail($sformatf("STATUS read at pclk edge %0d reports clk edge %0d: IDLE %b (rule %b), expected 0 %s",
+                          setup_edge, status_sampled, data[1], status_expected, situation));
+  endfunction
+
+  // Candidates to rotating engines at gaps drawn between the bounds, until stopped
+  task automatic spaced_traffic(int count, int gap_low, int gap_high, bit with_misrouted);
+    for (int number = 0; number < count && !traffic_stop; number++) begin
+      bit [47:0] data;
+      if (with_misrouted && random_range(0, 7) == 0)
+        data = misrouted_candidate(number % 4, random_range(64, 1518));
+      else
+        data = pool_candidate(number % 4, random_range(64, 1518));
+      send(data);
+      clk_cycles(random_range(gap_low, gap_high));
+    end
+  endtask
+
+  // Read STATUS back to back while candidates flow at one rate
+  task automatic idle_rate(int count, int gap_low, int gap_high, bit never_empty);
+    longint reads;
+    longint ones;
+    bit done;
+    reads = status_reads;
+    ones = status_idle_reads;
+    done = 1'b0;
+    traffic_stop = 1'b0;
+    fork
+      begin
+        spaced_traffic(count, gap_low, gap_high, !never_empty);
+        done = 1'b1;
+      end
+      begin
+        clk_cycles(40);
+        while (!done) begin
+          bit [31:0] data;
+          longint setup_edge;
+          status_read(data, setup_edge);
+          if (never_empty)
+            idle_read_zero(data, setup_edge, $sformatf("with a candidate every %0d cycles", gap_low + 1));
+        end
+      end
+    join
+    reads = status_reads - reads;
+    ones = status_idle_reads - ones;
+    if (gap_low == gap_high)
+      note($sformatf("IDLE with a candidate every %0d cycles: %0d reads, %0d of them 1", gap_low + 1, reads, ones));
+    else
+      note($sformatf("IDLE with a candidate every %0d to %0d cycles: %0d reads, %0d of them 1", gap_low + 1, gap_high + 1,
+                     reads, ones));
+    if (reads < 10)
+      fail("bench: too few reads while candidates flow");
+    if (!never_empty && (ones == 0 || ones == reads))
+      fail("bench: the reads did not see the cluster both empty and busy");
+  endtask
+
+  task automatic idle_wait_case();
+    bit [31:0] data;
+    longint setup_edge;
+    bit [8:0] offsets;
+    note("IDLE with 6 results waiting on res_ready low");
+    want_res_ready = 1'b0;
+    for (int number = 0; number < 6; number++)
+      send(pool_candidate(number % 4, random_range(64, 1518)));
+
+    // Leave the last acceptance out of the reads' reach first
+    clk_cycles(40);
+    repeat (8) begin
+      status_read(data, setup_edge);
+      idle_read_zero(data, setup_edge, "with results waiting");
+    end
+    if (!holding || pending.size() != 6)
+      fail("bench: the results did not wait on res_ready");
+    want_res_ready = 1'b1;
+    idle_settle("res_ready released");
+
+    // One result waiting in the output register alone, released so that a read reports edge
+    // X + k - 1 for the transfer edge X and k from 0 to 8
+    note("IDLE with one result waiting, released on each edge around a read");
+    offsets = '0;
+    for (int phase = 0; phase < IDLE_PHASES; phase++) begin
+      realtime sample_time;
+      longint transfer_edge;
+      want_res_ready = 1'b0;
+      send(pool_candidate(phase % 4, random_range(64, 1518)));
+      clk_cycles(40);
+      repeat (2) begin
+        status_read(data, setup_edge);
+        idle_read_zero(data, setup_edge, "with a result waiting");
+      end
+      if (!holding || pending.size() != 1)
+        fail("bench: the result did not wait on res_ready");
+
+      @(posedge pclk);
+      sample_time = pclk_edge_ahead($realtime + 2 * PCLK_PERIOD_NS);
+      transfer_edge = clk_edge_ahead(sample_time) - phase;
+      wait_cycle(transfer_edge);
+      want_res_ready = 1'b1;
+      while ($realtime < sample_time + PCLK_PERIOD_NS - 1.0)
+        @(posedge pclk);
+      status_read(data, setup_edge);
+      if (prev_transfer_cycle != transfer_edge)
+        fail($sformatf("bench: result transferred at edge %0d, not %0d", prev_transfer_cycle, transfer_edge));
+      if (status_sampled >= transfer_edge - 1 && status_sampled <= transfer_edge + 7)
+        offsets[status_sampled - transfer_edge + 1] = 1'b1;
+      idle_settle("");
+    end
+    note($sformatf("edges X + 7 down to X - 1 reported, for the transfer at edge X: %b", offsets));
+    if (offsets != '1)
+      fail("bench: the reads missed an edge next to a transfer");
+  endtask
+
+  // Accept one candidate into an empty cluster, timed so that a read reports edge A + k - 1 for
+  // the acceptance edge A and k from 0 to 8, with routed and misrouted candidates
+  task automatic idle_stale_case();
+    bit [8:0] offsets;
+    int stale;
+    note("IDLE read on each edge around an acceptance into an empty cluster");
+    offsets = '0;
+    stale = 0;
+    for (int misrouted = 0; misrouted < 2; misrouted++)
+      for (int phase = 0; phase < IDLE_PHASES; phase++) begin
+        bit [31:0] data;
+        bit [47:0] offer;
+        longint setup_edge;
+        longint accept_edge;
+        realtime sample_time;
+        realtime accept_time;
+        idle_settle("");
+
+        // A read launched one pclk period after pclk edge q samples the flag at q
+        @(posedge pclk);
+        sample_time = pclk_edge_ahead($realtime + 2 * PCLK_PERIOD_NS);
+        accept_edge = clk_edge_ahead(sample_time) - phase;
+        if (misrouted)
+          offer = misrouted_candidate(phase % 4, random_range(64, 1518));
+        else
+          offer = pool_candidate(phase % 4, random_range(64, 1518));
+        wait_cycle(accept_edge);
+        send(offer);
+        accept_time = $realtime;
+        if (pending[pending.size() - 1].accept_cycle != accept_edge)
+          fail($sformatf("bench: candidate accepted at edge %0d, not %0d", pending[pending.size() - 1].accept_cycle,
+                         accept_edge));
+        while ($realtime < sample_time + PCLK_PERIOD_NS - 1.0)
+          @(posedge pclk);
+        status_read(data, setup_edge);
+        if (status_sampled >= accept_edge - 1 && status_sampled <= accept_edge + 7)
+          offsets[status_sampled - accept_edge + 1] = 1'b1;
+        if (data[1] === 1'b1) begin
+          stale++;
+          if (pclk_edge_time[setup_edge] - accept_time >= 2 * PCLK_PERIOD_NS + 2 * clk_period_ns)
+            fail($sformatf("bench: a read at pclk edge %0d returned IDLE from before the acceptance at clk edge %0d",
+                           setup_edge, accept_edge));
+        end
+      end
+    idle_settle("");
+    note($sformatf("edges A + 7 down to A - 1 reported, for acceptance at edge A: %b, %0d reads of IDLE 1 from before A",
+                   offsets, stale));
+    if (offsets != '1 || stale == 0)
+      fail("bench: the reads missed an edge next to an acceptance");
+  endtask
+
+  task automatic idle_traffic_cases();
+    note("IDLE while candidates flow");
+    idle_settle("");
+    idle_rate(600, 0, 0, 1'b1);
+    idle_rate(300, 3, 3, 1'b1);
+    idle_rate(80, 8, 30, 1'b0);
+    idle_rate(50, 20, 60, 1'b0);
+    idle_settle("after the last result");
+    idle_wait_case();
+    idle_stale_case();
+  endtask
+
+  // A clk reset in full traffic, with STATUS read before, during and after it
+  task automatic idle_clk_reset_traffic();
+    int low_cycles;
+    int during;
+    low_cycles = 200;
+    note($sformatf("IDLE: rst_n low for %0d cycles in full traffic", low_cycles));
+    traffic_stop = 1'b0;
+    fork
+      known_traffic();
+      begin
+        bit [31:0] data;
+        longint setup_edge;
+        clk_cycles(200);
+        repeat (4) begin
+          status_read(data, setup_edge);
+          idle_read_zero(data, setup_edge, "in full traffic");
+        end
+
+        // Read through the reset, up to a read's length before its end
+        fork
+          arm_sentinel();
+        join_none
+        @(posedge clk);
+        want_rst_n = 1'b0;
+        clk_cycles(1);
+        during = 0;
+        while (cycle < rst_fall_cycle + low_cycles - 40) begin
+          status_read(data, setup_edge);
+          if (status_sampled >= rst_fall_cycle) begin
+            idle_read_zero(data, setup_edge, "in a clk reset");
+            during++;
+          end
+        end
+        wait_cycle(rst_fall_cycle + low_cycles);
+        want_rst_n = 1'b1;
+        clk_cycles(1);
+
+        // First pclk cycle after the reset ends, then the restamp pass
+        wait_cycle(rst_rise_cycle + RESET_OUTPUT_EDGES);
+        status_read(data, setup_edge);
+        idle_read_zero(data, setup_edge, "just after a clk reset");
+        note($sformatf("STATUS %0h in the first pclk cycle after the reset, after %0d reads in it", data, during));
+        wait_clk_status(1'b0);
+        set_tick_shift(2);
+        wait_epoch();
+        status_read(data, setup_edge);
+        idle_read_zero(data, setup_edge, "just after the restamp pass");
+        note($sformatf("STATUS %0h in the first pclk cycle after the restamp pass", data));
+        if (first_accept_cycle != epoch_cycle)
+          fail("first candidate after the reset not accepted in the first cycle of cand_ready");
+        pool_repair();
+        clk_cycles(300);
+        traffic_stop = 1'b1;
+      end
+    join
+    drain();
+    idle_settle("after the clk reset");
+  endtask
+
+  // Number of the last clk edge before a time to come, with clk running steadily
+  function automatic longint clk_edge_ahead(realtime when);
+    return last_clk_edge + longint'($floor((when - last_clk_edge_time) / clk_period_ns));
+  endfunction
+
+  // First pclk edge after a time to come
+  function automatic realtime pclk_edge_ahead(realtime when);
+    realtime last;
+    last = pclk_edge_time[pclk_edge_time.size() - 1];
+    return last + PCLK_PERIOD_NS * $ceil((when - last) / PCLK_PERIOD_NS);
+  endfunction
+
+  // Empty clusters put through clk resets. Reset number k is timed so that a read reports edge
+  // r + k - 1, where r is the first edge to sample rst_n low, and IDLE and CLK_RESET must change
+  // in the same read. Its release is timed so that a read aimed at the rise of cand_ready, with
+  // a candidate waiting, reports edge c + k - 1, where cand_ready is first high after edge c.
+  // Together the reads find both edges of the restamp pass exactly.
+  task automatic idle_reset_edges();
+    bit [8:0] offsets;
+    bit [8:0] rise_offsets;
+    note("IDLE and CLK_RESET across clk resets of an empty cluster, and IDLE as cand_ready rises");
+    offsets = '0;
+    rise_offsets = '0;
+    for (int phase = 0; phase < IDLE_PHASES; phase++) begin
+      bit [31:0] data;
+      longint setup_edge;
+      longint fall;
+      longint release_cycle;
+      longint rise;
+      longint sampled;
+      int reads;
+      idle_settle("");
+
+      // The third of the back-to-back reads from here samples the flag three pclk edges on
+      @(posedge pclk);
+      fall = clk_edge_ahead($realtime + 3 * PCLK_PERIOD_NS) - phase;
+      fork
+        begin
+          wait_cycle(fall);
+          want_rst_n = 1'b0;
+        end
+        begin
+          reads = 0;
+          do begin
+            status_read(data, setup_edge);
+            if (status_sampled >= rst_fall_cycle - 1 && status_sampled <= rst_fall_cycle + 7)
+              offsets[status_sampled - rst_fall_cycle + 1] = 1'b1;
+            if (data[1] !== !data[0])
+              idle_fail($sformatf("STATUS read at pclk edge %0d: CLK_RESET %b and IDLE %b, expected them to change in the same read",
+                                  setup_edge, data[0], data[1]));
+            reads++;
+            if (reads > IDLE_POLL_LIMIT) begin
+              fail("STATUS.CLK_RESET never became 1");
+              break;
+            end
+          end while (data[0] !== 1'b1);
+        end
+      join
+      if (rst_fall_cycle != fall)
+        fail($sformatf("bench: rst_n first sampled low at edge %0d, not %0d", rst_fall_cycle, fall));
+
+      // Pick the release whose rise of cand_ready puts the aimed read on the wanted edge
+      release_cycle = -1;
+      for (longint option = cycle + 2; option < cycle + 24 && release_cycle < 0; option++) begin
+        realtime edge_time;
+        rise = option + last_restamp_cycles - 1;
+        edge_time = last_clk_edge_time + (rise - last_clk_edge) * clk_period_ns;
+        if (clk_edge_ahead(pclk_edge_ahead(edge_time)) - 1 == rise + phase - 1)
+          release_cycle = option;
+      end
+      if (release_cycle < 0) begin
+        fail("bench: no release puts the aimed read on its edge");
+        release_cycle = cycle + 2;
+      end
+      wait_cycle(release_cycle);
+      want_rst_n = 1'b1;
+      clk_cycles(1);
+      if (rst_rise_cycle != release_cycle)
+        fail($sformatf("bench: rst_n released in cycle %0d, not %0d", rst_rise_cycle, release_cycle));
+      wait_cycle(rst_rise_cycle + RESET_OUTPUT_EDGES);
+      status_read(data, setup_edge);
+      idle_read_zero(data, setup_edge, "just after a clk reset");
+      wait_clk_status(1'b0);
+
+      // A read launched 15 ns after edge c samples the flag at the first pclk edge after c
+      rise = rst_rise_cycle + last_restamp_cycles - 1;
+      fork
+        send(candidate(sentinel[0], sentinel[1], sentinel[2], random_range(64, 1518)));
+        begin
+          wait_cycle(rise + 1);
+          #(1.5 * PCLK_PERIOD_NS);
+          status_read(data, setup_edge);
+          sampled = status_sampled;
+        end
+      join
+      if (epoch_cycle - 1 != rise)
+        fail($sformatf("bench: cand_ready rose in cycle %0d, not %0d", epoch_cycle, rise + 1));
+      if (sampled >= rise - 1 && sampled <= rise + 7)
+        rise_offsets[sampled - rise + 1] = 1'b1;
+    end
+    note($sformatf("edges r + 7 down to r - 1 reported, for rst_n first sampled low at edge r: %b", offsets));
+    note($sformatf("edges c + 7 down to c - 1 reported, for cand_ready first high after edge c: %b", rise_offsets));
+    if (offsets != '1 || rise_offsets != '1)
+      fail("bench: the reads missed an edge next to a clk reset or the rise of cand_ready");
+
+    note("IDLE across the end of the restamp pass with no candidate");
+    idle_settle("");
+    clk_reset_pulse(4);
+    wait_clk_status(1'b0);
+    wait_cycle(rst_rise_cycle + last_restamp_cycles - 40);
+    idle_settle("restamp pass with no candidate");
+  endtask
+
+  // Presetn pulses with the cluster empty, in sparse traffic and in full traffic, each followed
+  // by a STATUS read in the first cycle after it
+  task automatic idle_apb_reset_case();
+    string mode_name [3] = '{"with the cluster empty", "in sparse traffic", "in full traffic"};
+    for (int mode = 0; mode < 3; mode++) begin
+      note($sformatf("IDLE: presetn pulses %s", mode_name[mode]));
+      traffic_stop = 1'b0;
+      fork
+        case (mode)
+          1: spaced_traffic(1000000, 5, 30, 1'b0);
+          2: known_traffic();
+          default: ;
+        endcase
+        begin
+          for (int pulse = 0; pulse < 4; pulse++) begin
+            bit [31:0] data;
+            longint setup_edge;
+            longint accepted_before;
+            repeat (random_range(5, 15)) @(posedge pclk);
+            accepted_before = accepted_count;
+            apb_reset_pulse(3 + pulse);
+            wait_apb_reset_end();
+            status_read(data, setup_edge);
+            if (setup_edge != presetn_rise_edge + 2)
+              fail($sformatf("bench: STATUS read at pclk edge %0d, presetn rose before edge %0d", setup_edge,
+                             presetn_rise_edge));
+            if (mode != 0 && accepted_count == accepted_before)
+              fail("no candidate accepted across a presetn pulse");
+            if (mode == 0 && data[1] !== 1'b1)
+              fail("bench: the cluster was not empty around presetn");
+            note($sformatf("presetn for %0d cycles, first read STATUS %0h, reporting clk edge %0d", 3 + pulse, data,
+                           status_sampled));
+          end
+          traffic_stop = 1'b1;
+        end
+      join
+      drain();
+    end
+  endtask
+
+  // STATUS reads offered while presetn holds, with results released in the reset, results still
+  // waiting, and candidates accepted in the reset. In the first and third, the cluster's state
+  // at the read's own S differs from that at the first cycle with apb_psel high.
+  task automatic idle_apb_reset_offer_case();
+    string situation [3] = '{"results released in the reset", "results still waiting",
+                             "candidates accepted in the reset"};
+    int seen [2];
+    note("IDLE: STATUS reads offered while presetn holds");
+    seen = '{0, 0};
+    for (int variant = 0; variant < 3; variant++) begin
+      bit [31:0] data;
+      longint reads_before;
+      longint offer_sampled;
+      bit offer_value;
+      idle_settle("");
+
+      // Leave the results waiting on res_ready low
+      want_res_ready = 1'b0;
+      if (variant != 2) begin
+        for (int number = 0; number < 8; number++)
+          send(pool_candidate(number % 4, random_range(64, 1518)));
+        clk_cycles(40);
+        if (!holding || pending.size() != 8)
+          fail("bench: the results did not wait on res_ready");
+      end
+
+      // Change the cluster's state once the read is up in the reset
+      reads_before = status_reads;
+      fork
+        apb_read_in_reset(REG_STATUS, 4, data);
+        begin
+          wait (apb_psel === 1'b1);
+          if (variant == 0)
+            want_res_ready = 1'b1;
+          if (variant == 2)
+            for (int number = 0; number < 8; number++)
+              send(pool_candidate(number % 4, random_range(64, 1518)));
+        end
+      join
+      want_res_ready = 1'b1;
+      if (status_reads != reads_before + 1)
+        fail("bench: the STATUS read offered in presetn was not judged");
+      if (status_expected != (variant == 0))
+        fail($sformatf("bench: the cluster was not as intended at S with %s", situation[variant]));
+
+      // A read taken at the first cycle with apb_psel high would report this edge
+      offer_sampled = tm_ref_model::idle_sampled_edge(clk_edge_before[apb_offer_edge - 2]);
+      offer_value = model.idle_empty(offer_sampled);
+      if (variant != 1 && offer_value == status_expected)
+        fail($sformatf("bench: with %s the first cycle with apb_psel high gives the same IDLE as S", situation[variant]));
+      if (!status_tie)
+        seen[data[1]]++;
+      note($sformatf("%s: read offered at pclk edge %0d, taken at %0d, IDLE %b from clk edge %0d (%b from edge %0d)",
+                     situation[variant], apb_offer_edge, status_setup_edge, data[1], status_sampled, offer_value,
+                     offer_sampled));
+      drain();
+    end
+    idle_settle("");
+    note($sformatf("reads offered in presetn: IDLE 1 in %0d, IDLE 0 in %0d", seen[1], seen[0]));
+    if (seen[0] == 0 || seen[1] == 0)
+      idle_fail("a STATUS read offered in presetn did not give both values of IDLE");
+  endtask
+
+  function automatic void idle_summary();
+    note($sformatf("%0d STATUS reads judged by the IDLE rule, %0d of them 1, %0d skipped for a clk edge on pclk edge S - 2",
+                   status_reads - status_skipped, status_idle_reads, status_skipped));
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Run start and end
 
@@ -1289,6 +1893,7 @@ module tb_cluster;
                    outcome_count[0], outcome_count[1], outcome_count[2], outcome_count[3], outcome_count[4],
                    outcome_count[5], outcome_count[6], outcome_count[7]));
     note($sformatf("%0d APB transfers, %0d clk resets", apb_transfers, clk_resets));
+    idle_summary();
     $display("FIGURE cycles %0d", cycle);
     if (errors != 0) begin
       $display("BENCH FAIL");
@@ -1467,6 +2072,7 @@ module tb_cluster;
       end
     join
     drain();
+    idle_traffic_cases();
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1772,6 +2378,7 @@ module tb_cluster;
     note("TICK_SHIFT 2 from the restamp pass");
     pool_setup(8, 4, 4, 100, 200, 200);
     sentinel_setup();
+    idle_clk_reset_traffic();
 
     note("rst_n low for 300 cycles in full traffic");
     traffic_stop = 1'b0;
@@ -2333,6 +2940,8 @@ module tb_cluster;
       end
     join
     drain();
+    idle_apb_reset_case();
+    idle_apb_reset_offer_case();
 
     // The restamp pass holds a table command long enough for presetn to catch it
     note("presetn while a table read waits for the restamp pass");
@@ -2456,7 +3065,7 @@ module tb_cluster;
     wait_epoch();
 
     note("pclk registers at reset and their fields");
-    reg_expect(REG_STATUS, 0, 1'b0, 0);
+    status_check(1'b0);
     reg_expect(REG_TABLE_ADDR, 0, 1'b0, 0);
     reg_expect(REG_TABLE_DATA_LO, 0, 1'b0, 0);
     reg_expect(REG_TABLE_DATA_HI, 0, 1'b0, 0);
@@ -2815,6 +3424,7 @@ module tb_cluster;
       end
     join
     drain();
+    idle_reset_edges();
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2969,8 +3579,10 @@ module tb_cluster;
   // ---------------------------------------------------------------------------
   // Register fields, bank pairs and cache entries read back
 
-  // Offer an APB read while presetn holds, and see it answered once presetn ends
-  task automatic read_across_apb_reset(bit [11:0] addr, bit [31:0] expected);
+  longint apb_offer_edge = -1;
+
+  // Offer an APB read while presetn holds, keep it up for some cycles, and take its answer once presetn ends
+  task automatic apb_read_in_reset(input bit [11:0] addr, input int hold_cycles, output bit [31:0] data);
     int waits;
     @(posedge pclk);
     #2;
@@ -2978,6 +3590,7 @@ module tb_cluster;
     presetn_fall_edge = pclk_edges;
     repeat (3) @(posedge pclk);
     @(negedge pclk);
+    apb_offer_edge = pclk_edges;
     apb_psel = 1'b1;
     apb_penable = 1'b0;
     apb_pwrite = 1'b0;
@@ -2985,7 +3598,7 @@ module tb_cluster;
     apb_pwdata = '0;
     @(negedge pclk);
     apb_penable = 1'b1;
-    repeat (2) begin
+    repeat (hold_cycles) begin
       #(APB_SAMPLE_NS);
       if (apb_pready !== 1'b0)
         fail($sformatf("apb_pready is %b while presetn holds", apb_pready));
@@ -3013,9 +3626,12 @@ module tb_cluster;
     end
     if (pclk_edges < presetn_rise_edge + 2)
       fail($sformatf("APB read of %03h answered before presetn had ended", addr));
-    if (apb_pslverr !== 1'b0 || apb_prdata !== expected)
-      fail($sformatf("APB read of %03h offered in presetn: pslverr %b data %08h, expected %08h",
-                     addr, apb_pslverr, apb_prdata, expected));
+    if (addr == REG_STATUS && pclk_edges != status_setup_edge + 1)
+      fail($sformatf("STATUS read offered in presetn answered before pclk edge %0d, taken at edge %0d", pclk_edges,
+                     status_setup_edge));
+    if (apb_pslverr !== 1'b0)
+      fail($sformatf("APB read of %03h offered in presetn ended with pslverr %b", addr, apb_pslverr));
+    data = apb_prdata;
     @(negedge pclk);
     apb_psel = 1'b0;
     apb_penable = 1'b0;
@@ -3023,6 +3639,13 @@ module tb_cluster;
     apb_transfers++;
   endtask
 
+  task automatic read_across_apb_reset(bit [11:0] addr, bit [31:0] expected);
+    bit [31:0] data;
+    apb_read_in_reset(addr, 2, data);
+    if (data !== expected)
+      fail($sformatf("APB read of %03h offered in presetn gave %08h, expected %08h", addr, data, expected));
+  endtask
+
   task automatic run_readback();
     int pattern [4];
     int lower;
@@ -3175,9 +3798,9 @@ module tb_cluster;
       fail("bench: the cache rounds ran into a refresh pass");
 
     // Follow each one with a clk-domain read, which must wait for its own answer and not take
-    // a reply left over from the reset
+    // a reply left over from the reset. The cluster has long been empty, so STATUS.IDLE is 1.
     note("APB reads offered while presetn holds");
-    read_across_apb_reset(REG_STATUS, 0);
+    read_across_apb_reset(REG_STATUS, 32'h2);
     reg_expect(REG_TICK_SHIFT, 3);
     read_across_apb_reset(REG_TICK_SHIFT, 3);
     reg_expect(REG_REFRESH_PERIOD, 32'(REFRESH_PERIOD_RESET));
diff --git a/tb/tm_ref_model.sv b/tb/tm_ref_model.sv
index 8f4e309..1276df9 100644
--- a/tb/tm_ref_model.sv
+++ b/tb/tm_ref_model.sv
@@ -332,4 +332,51 @@ class tm_ref_model;
     node[level][index] = state;
   endfunction
 
+  // STATUS.IDLE: whether a candidate is held just after each clk edge, by edge
+  // number from 0, and the edges after which the candidate link is open
+  localparam longint STILL_OPEN = 64'sh3FFF_FFFF_FFFF_FFFF;
+
+  bit     idle_held [$];
+  longint idle_open_from [$];
+  longint idle_open_until [$];
+
+  function bit idle_edge(longint edge_number, bit held);
+    if (edge_number != idle_held.size())
+      return 1'b0;
+    idle_held.push_back(held);
+    return 1'b1;
+  endfunction
+
+  function void idle_open(longint edge_number);
+    idle_open_from.push_back(edge_number);
+    idle_open_until.push_back(STILL_OPEN);
+  endfunction
+
+  function void idle_close(longint edge_number);
+    if (idle_open_until.size() != 0)
+      idle_open_until[idle_open_until.size() - 1] = edge_number;
+  endfunction
+
+  function bit link_open(longint edge_number);
+    for (int number = idle_open_from.size() - 1; number >= 0; number--)
+      if (edge_number >= idle_open_from[number])
+        return edge_number < idle_open_until[number];
+    return 1'b0;
+  endfunction
+
+  function bit idle_known(longint edge_number);
+    return edge_number >= 0 && edge_number < idle_held.size();
+  endfunction
+
+  // The cluster is empty after an edge when the link is open and holds no candidate
+  function bit idle_empty(longint edge_number);
+    return idle_known(edge_number) && link_open(edge_number) && !idle_held[edge_number];
+  endfunction
+
+  // A read reports the cluster as it stood after edge e, where e + 1 is the
+  // last clk edge before pclk edge S - 2
+  static function longint idle_sampled_edge(longint last_edge_before);
+    return last_edge_before - 1;
+  endfunction
+
 endclass
diff --git a/tests/xcheck/xcheck_cluster.sv b/tests/xcheck/xcheck_cluster.sv
index ba28137..e7336a9 100644
--- a/tests/xcheck/xcheck_cluster.sv
+++ b/tests/xcheck/xcheck_cluster.sv
@@ -37,7 +37,9 @@ module xcheck_cluster;
   int clk_cycle = 0;
   int pclk_cycle = 0;
   int unknown_count = 0;
+  int status_errors = 0;
   int ready_cycle = -1;
+  logic [31:0] status;
 
   // Generate clocks
   initial forever begin
@@ -79,18 +81,39 @@ module xcheck_cluster;
     end
   end
 
-  // Read STATUS while the clk domain is in its restamp pass
-  task automatic read_status();
+  // Read STATUS, taking the data where the access phase ends
+  task automatic read_status(output logic [31:0] data);
     @(negedge pclk);
     apb_psel = 1'b1;
     apb_paddr = 12'h008;
     @(negedge pclk);
     apb_penable = 1'b1;
-    repeat (4) @(negedge pclk);
+    data = 'x;
+    for (int waits = 0; waits < 4; waits++) begin
+      #4.5;
+      if (apb_pready === 1'b1) begin
+        data = apb_prdata;
+        break;
+      end
+      @(negedge pclk);
+    end
+    @(negedge pclk);
     apb_psel = 1'b0;
     apb_penable = 1'b0;
   endtask
 
+  // Fail on unknown CLK_RESET or IDLE, or on IDLE other than expected
+  function automatic void check_status(string phase, logic expected_idle);
+    $display("STATUS %s: %h", phase, status);
+    if ($isunknown(status[1:0])) begin
+      status_errors++;
+      $display("STATUS %s: CLK_RESET %b IDLE %b unknown", phase, status[0], status[1]);
+    end else if (status[1] !== expected_idle) begin
+      status_errors++;
+      $display("STATUS %s: IDLE %b, expected %b", phase, status[1], expected_idle);
+    end
+  endfunction
+
   initial begin
     if ($test$plusargs("no_reset")) begin
       $display("resets are never applied");
@@ -110,15 +133,26 @@ module xcheck_cluster;
     join
     $display("resets released, running %0d clk cycles", RUN_CYCLES);
     repeat (20) @(posedge pclk);
-    read_status();
+    read_status(status);
+    check_status("in the restamp pass", 1'b0);
+
+    // Read again once the pass has ended, with no candidate offered
+    while (clk_cycle < RUN_CYCLES && ready_cycle < 0)
+      @(posedge clk);
+    if (ready_cycle >= 0) begin
+      repeat (4) @(posedge pclk);
+      read_status(status);
+      check_status("after the restamp pass", 1'b1);
+    end
     while (clk_cycle < RUN_CYCLES)
       @(posedge clk);
 
     if (ready_cycle < 0)
       $display("cand_ready did not rise");
-    if (unknown_count != 0 || ready_cycle < 0) begin
-      $display("XCHECK FAIL: %0d samples with an unknown control output", unknown_count);
-      $error("control outputs unknown after reset");
+    if (unknown_count != 0 || status_errors != 0 || ready_cycle < 0) begin
+      $display("XCHECK FAIL: %0d samples with an unknown control output, %0d STATUS reads wrong", unknown_count,
+               status_errors);
+      $error("control outputs unknown or STATUS wrong after reset");
     end else begin
       $display("XCHECK PASS");
     end
