// Engine contexts and thread select

module tm_engine_contexts
  import tm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Operation in E0
  input  logic         e0_valid,
  input  logic [1:0]   e0_op,
  input  logic [2:0]   e0_table,
  input  logic [8:0]   e0_queue,
  input  logic [7:0]   e0_group,
  input  logic [3:0]   e0_port,
  input  logic [15:0]  e0_length,
  input  logic [4:0]   e0_rob,
  input  logic [15:0]  e0_tick,
  input  logic [2:0]   e0_reads,

  // Bank words in E2, ordered QS, QC, GS, GC, PS, PC from bit 0
  input  logic [383:0] e2_words,

  // Stage occupancy
  output logic         e1_valid,
  output logic         e2_valid,
  output logic         e3_valid,
  output logic         e4_valid,
  output logic         e5_valid,
  output logic         e6_valid,
  output logic         e7_valid,
  output logic         e8_valid,

  // Record in E3
  output logic [1:0]   e3_op,
  output logic [2:0]   e3_table,
  output logic [15:0]  e3_tick,
  output logic [8:0]   e3_queue,
  output logic [7:0]   e3_group,
  output logic [3:0]   e3_port,
  output logic [47:0]  e3_last,

  // Record in E4
  output logic [71:0]  e4_rate,

  // Record in E5
  output logic [8:0]   e5_queue,
  output logic [7:0]   e5_group,
  output logic [3:0]   e5_port,
  output logic [15:0]  e5_length,
  output logic [89:0]  e5_tokens,
  output logic [53:0]  e5_deficit,
  output logic [53:0]  e5_burst,
  output logic [47:0]  e5_quantum,

  // Record in E6
  output logic [1:0]   e6_op,
  output logic [4:0]   e6_rob,

  // Record in E7
  output logic [8:0]   e7_queue,
  output logic [7:0]   e7_group,
  output logic [3:0]   e7_port
);

  // Context records
  logic [1:0]   record_op     [THREADS];
  logic         record_flag   [THREADS];
  logic [8:0]   record_queue  [THREADS];
  logic [7:0]   record_group  [THREADS];
  logic [3:0]   record_port   [THREADS];
  logic [15:0]  record_length [THREADS];
  logic [4:0]   record_rob    [THREADS];
  logic [15:0]  record_tick   [THREADS];
  logic [383:0] record_words  [THREADS];

  // Context state
  logic [THREADS-1:0] busy;
  logic [THREADS-1:0] issued;
  logic [3:0]         ready_count [THREADS];
  logic [THREADS-1:0] waits_on    [THREADS];
  logic [THREADS-1:0] elders      [THREADS];

  // Stage pointers, one-hot over the contexts
  logic [THREADS-1:0] e1_context;
  logic [THREADS-1:0] e2_context;
  logic [THREADS-1:0] e3_context;
  logic [THREADS-1:0] e4_context;
  logic [THREADS-1:0] e5_context;
  logic [THREADS-1:0] e6_context;
  logic [THREADS-1:0] e7_context;
  logic [2:0]         e1_reads;
  logic [2:0]         e2_reads;

  logic [THREADS-1:0] free;
  logic [THREADS-1:0] free_after;
  logic [THREADS-1:0] above_alloc;
  logic [THREADS-1:1] after_last;
  logic [THREADS-1:0] alloc;
  logic [1:0]         table_lane;
  logic [THREADS-1:0] shares;
  logic [3:0]         dependencies;
  logic [THREADS-1:0] busy_next;
  logic [THREADS-1:0] issued_next;
  logic [3:0]         count_next  [THREADS];
  logic [3:0]         count_kept  [THREADS];
  logic [THREADS-1:0] elders_next [THREADS];
  logic [THREADS-1:0] ready_next;
  logic [THREADS-1:0] select_next;

  // Allocate the first free context after the one allocated last, wrapping
  // to the lowest free one, so that the contexts take operations in turn and
  // every context serves in ordinary traffic
  assign free = ~busy | e7_context;
  assign free_after = free & {after_last, 1'b0};
  assign alloc = !e0_valid ? '0
               : (|free_after) ? (free_after & (~free_after + 1'b1))
               : (free & (~free + 1'b1));

  // Contexts above the one allocated last; none after reset, so that the
  // first operation takes context 0. Context 0 is never above another.
  assign above_alloc = ~(alloc | (alloc - 1'b1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (|alloc) begin
      after_last <= above_alloc[THREADS-1:1];
    end
  end

  // Keep the lane of a table operation once for the engine, since table
  // operations run alone. Each context keeps bit 0 of the table field, the
  // configuration-word flag of a table operation or the restamp flag of a
  // refresh.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_lane <= '0;
    end else if (e0_valid && (e0_op == OP_READ || e0_op == OP_WRITE)) begin
      table_lane <= e0_table[2:1];
    end
  end

  // Older unissued contexts on a common node
  always_comb begin
    for (int c = 0; c < THREADS; c++) begin
      shares[c] = busy[c]
                & ~issued[c]
                & ~e3_context[c]
                & ((record_queue[c] == e0_queue) | (record_group[c] == e0_group) | (record_port[c] == e0_port));
    end
  end

  always_comb begin
    dependencies = '0;
    for (int c = 0; c < THREADS; c++) begin
      dependencies = dependencies + 4'(shares[c]);
    end
  end

  // Next state of each context
  always_comb begin
    for (int c = 0; c < THREADS; c++) begin
      busy_next[c] = alloc[c] | (busy[c] & ~e7_context[c]);
      issued_next[c] = ~alloc[c] & (issued[c] | e3_context[c]);
      count_kept[c] = ready_count[c]
                    - (e2_context[c] ? 4'(e2_reads) : 4'd0)
                    - 4'(|(waits_on[c] & e3_context));
      if (alloc[c]) begin
        count_next[c] = 4'(e0_reads) + dependencies;
        elders_next[c] = busy & ~e7_context;
      end else begin
        count_next[c] = count_kept[c];
        elders_next[c] = elders[c] & ~alloc;
      end

      // Keep a context that is allocated now out of the select: it always has
      // a read outstanding, and this keeps the E0 compare off the select path
      ready_next[c] = busy[c] & ~e7_context[c] & ~issued_next[c] & ~alloc[c] & (count_kept[c] == 4'd0);
    end
  end

  // Issue the oldest ready context in the next cycle
  always_comb begin
    for (int c = 0; c < THREADS; c++) begin
      select_next[c] = ready_next[c] & ~|(ready_next & elders_next[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      issued <= '0;
      e1_context <= '0;
      e2_context <= '0;
      e3_context <= '0;
      e4_context <= '0;
      e5_context <= '0;
      e6_context <= '0;
      e7_context <= '0;
      e8_valid <= 1'b0;
    end else begin
      busy <= busy_next;
      issued <= issued_next;
      e1_context <= alloc;
      e2_context <= e1_context;
      e3_context <= select_next;
      e4_context <= e3_context;
      e5_context <= e4_context;
      e6_context <= e5_context;
      e7_context <= e6_context;
      e8_valid <= |e7_context;
    end
  end

  always_ff @(posedge clk) begin
    e1_reads <= e0_reads;
    e2_reads <= e1_reads;
    for (int c = 0; c < THREADS; c++) begin
      ready_count[c] <= count_next[c];
      elders[c] <= elders_next[c];
      if (alloc[c]) begin
        waits_on[c] <= shares;
      end else begin
        waits_on[c] <= waits_on[c] & ~e3_context;
      end
    end
  end

  assign e1_valid = |e1_context;
  assign e2_valid = |e2_context;
  assign e3_valid = |e3_context;
  assign e4_valid = |e4_context;
  assign e5_valid = |e5_context;
  assign e6_valid = |e6_context;
  assign e7_valid = |e7_context;

  // Record storage
  for (genvar c = 0; c < THREADS; c++) begin : g_context
    logic         record_clk;
    logic         word_clk;
    logic [1:0]   op;
    logic         flag;
    logic [8:0]   queue;
    logic [7:0]   group;
    logic [3:0]   port;
    logic [15:0]  length;
    logic [4:0]   rob;
    logic [15:0]  tick;
    logic [383:0] words;

    tm_clock_gate u_record_gate (
      .clk_in    (clk),
      .enable    (alloc[c]),
      .test_mode (test_mode),
      .clk_out   (record_clk)
    );

    tm_clock_gate u_word_gate (
      .clk_in    (clk),
      .enable    (e2_context[c]),
      .test_mode (test_mode),
      .clk_out   (word_clk)
    );

    always_ff @(posedge record_clk) begin
      op <= e0_op;
      flag <= e0_table[0];
      queue <= e0_queue;
      group <= e0_group;
      port <= e0_port;
      length <= e0_length;
      rob <= e0_rob;
      tick <= e0_tick;
    end

    always_ff @(posedge word_clk) begin
      words <= e2_words;
    end

    assign record_op[c] = op;
    assign record_flag[c] = flag;
    assign record_queue[c] = queue;
    assign record_group[c] = group;
    assign record_port[c] = port;
    assign record_length[c] = length;
    assign record_rob[c] = rob;
    assign record_tick[c] = tick;
    assign record_words[c] = words;
  end

  // Read the issuing context in E3
  always_comb begin
    e3_op = '0;
    e3_table = '0;
    e3_tick = '0;
    e3_queue = '0;
    e3_group = '0;
    e3_port = '0;
    e3_last = '0;
    for (int c = 0; c < THREADS; c++) begin
      if (e3_context[c]) begin
        e3_op |= record_op[c];
        e3_table[0] |= record_flag[c];
        e3_table[2:1] |= record_op[c][1] ? table_lane : 2'b00;
        e3_tick |= record_tick[c];
        e3_queue |= record_queue[c];
        e3_group |= record_group[c];
        e3_port |= record_port[c];
        for (int l = 0; l < 3; l++) begin
          e3_last[l*16 +: 16] |= record_words[c][l*128 + LAST_LSB +: LAST_W];
        end
      end
    end
  end

  // Read rates in E4
  always_comb begin
    e4_rate = '0;
    for (int c = 0; c < THREADS; c++) begin
      if (e4_context[c]) begin
        for (int l = 0; l < 3; l++) begin
          e4_rate[l*24 +: 24] |= record_words[c][l*128 + 64 + RATE_LSB +: RATE_W];
        end
      end
    end
  end

  // Read operands in E5
  always_comb begin
    e5_queue = '0;
    e5_group = '0;
    e5_port = '0;
    e5_length = '0;
    e5_tokens = '0;
    e5_deficit = '0;
    e5_burst = '0;
    e5_quantum = '0;
    for (int c = 0; c < THREADS; c++) begin
      if (e5_context[c]) begin
        e5_queue |= record_queue[c];
        e5_group |= record_group[c];
        e5_port |= record_port[c];
        e5_length |= record_length[c];
        for (int l = 0; l < 3; l++) begin
          e5_tokens[l*30 +: 30] |= record_words[c][l*128 + TOKENS_LSB +: TOKENS_W];
          e5_deficit[l*18 +: 18] |= record_words[c][l*128 + DEFICIT_LSB +: DEFICIT_W];
          e5_burst[l*18 +: 18] |= record_words[c][l*128 + 64 + BURST_LSB +: BURST_W];
          e5_quantum[l*16 +: 16] |= record_words[c][l*128 + 64 + QUANTUM_LSB +: QUANTUM_W];
        end
      end
    end
  end

  // Read the response fields in E6
  always_comb begin
    e6_op = '0;
    e6_rob = '0;
    for (int c = 0; c < THREADS; c++) begin
      if (e6_context[c]) begin
        e6_op |= record_op[c];
        e6_rob |= record_rob[c];
      end
    end
  end

  // Read the write-back indices in E7
  always_comb begin
    e7_queue = '0;
    e7_group = '0;
    e7_port = '0;
    for (int c = 0; c < THREADS; c++) begin
      if (e7_context[c]) begin
        e7_queue |= record_queue[c];
        e7_group |= record_group[c];
        e7_port |= record_port[c];
      end
    end
  end

  // Arm the checks once the reset has been held for four cycles. A random
  // start can leave the registered reset high before the first edge, or low
  // for a cycle or two while the logic that drives the ports is not yet reset.
  logic [1:0] reset_cycles = 2'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1)
      reset_cycles <= 2'd0;
    else if (reset_cycles != 2'd3)
      reset_cycles <= reset_cycles + 2'd1;
    else
      checks_armed <= 1'b1;
  end

  // A context is free for every operation, counting the one leaving E7
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) e0_valid |-> |free)
    else $error("no free context in E0");

  // Each operation issues in the cycle after its words arrive. Require the
  // reset high in both cycles, because a one-cycle reset clears E3 between
  // them and some simulators test the disable only at the end of the attempt.
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
                   (e2_valid && rst_n === 1'b1) |=> (rst_n !== 1'b1) || (e3_context == $past(e2_context)))
    else $error("operation did not issue in E3");

endmodule
