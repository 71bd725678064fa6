// Read-modify-write cache

module tm_engine_cache
  import tm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Lookup of last in E3
  input  logic [8:0]   e3_queue,
  input  logic [7:0]   e3_group,
  input  logic [3:0]   e3_port,
  output logic [2:0]   e3_hit,
  output logic [47:0]  e3_last,

  // Lookup and replacement choice in E5
  input  logic         e5_valid,
  input  logic [8:0]   e5_queue,
  input  logic [7:0]   e5_group,
  input  logic [3:0]   e5_port,
  input  logic [2:0]   e5_write,

  // Hit data and write-through in E6
  input  logic         e6_valid,
  input  logic [191:0] e6_word,
  output logic [2:0]   e6_hit,
  output logic [89:0]  e6_tokens,
  output logic [53:0]  e6_deficit
);

  localparam int ENTRIES = CACHE_ENTRIES;

  // Entries
  logic               entry_valid [ENTRIES];
  logic [3:0]         entry_rank  [ENTRIES];
  logic [1:0]         entry_level [ENTRIES];
  logic [8:0]         entry_index [ENTRIES];
  logic [63:0]        entry_word  [ENTRIES];

  // E5 lookup
  logic [8:0]         e3_key [3];
  logic [8:0]         e5_key [3];
  logic [ENTRIES-1:0] match     [3];
  logic [ENTRIES-1:0] rewrite   [3];
  logic [ENTRIES-1:0] oldest    [3];
  logic [ENTRIES-1:0] rewritten;
  logic [2:0]         miss;
  logic [2:0]         usable;
  logic [1:0]         usable_order [3];
  logic [1:0]         miss_order   [3];
  logic [ENTRIES-1:0] plan_entry   [3];
  logic [3:0]         plan_rank    [3];
  logic [89:0]        hit_tokens;
  logic [53:0]        hit_deficit;

  // E6 write
  logic               e6_clk;
  logic [2:0]         e6_write;
  logic [8:0]         e6_queue;
  logic [7:0]         e6_group;
  logic [3:0]         e6_port;
  logic [8:0]         e6_key [3];
  logic [ENTRIES-1:0] e6_entry  [3];
  logic [3:0]         e6_rank   [3];
  logic [1:0]         e6_newest [3];
  logic [ENTRIES-1:0] written;
  logic [3:0]         rank_next [ENTRIES];

  // Widen each level's index to a key
  assign e3_key[0] = e3_queue;
  assign e3_key[1] = {1'b0, e3_group};
  assign e3_key[2] = {5'd0, e3_port};
  assign e5_key[0] = e5_queue;
  assign e5_key[1] = {1'b0, e5_group};
  assign e5_key[2] = {5'd0, e5_port};
  assign e6_key[0] = e6_queue;
  assign e6_key[1] = {1'b0, e6_group};
  assign e6_key[2] = {5'd0, e6_port};

  // Look up last in E3
  always_comb begin
    e3_hit = '0;
    e3_last = '0;
    for (int l = 0; l < 3; l++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_valid[e] && entry_level[e] == 2'(l) && entry_index[e] == e3_key[l]) begin
          e3_hit[l] = 1'b1;
          e3_last[l*16 +: 16] |= entry_word[e][LAST_LSB +: LAST_W];
        end
      end
    end
  end

  // Look up each level in E5
  always_comb begin
    hit_tokens = '0;
    hit_deficit = '0;
    for (int l = 0; l < 3; l++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        match[l][e] = entry_valid[e] && entry_level[e] == 2'(l) && entry_index[e] == e5_key[l];
        if (match[l][e]) begin
          hit_tokens[l*30 +: 30] |= entry_word[e][TOKENS_LSB +: TOKENS_W];
          hit_deficit[l*18 +: 18] |= entry_word[e][DEFICIT_LSB +: DEFICIT_W];
        end
      end
      rewrite[l] = e5_write[l] ? match[l] : '0;
      miss[l] = e5_write[l] & ~|match[l];
    end
  end

  // Find the three least recently written entries, oldest first
  always_comb begin
    rewritten = rewrite[0] | rewrite[1] | rewrite[2];
    for (int k = 0; k < 3; k++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        oldest[k][e] = entry_rank[e] == 4'(ENTRIES - 1 - k);
      end
      usable[k] = ~|(oldest[k] & rewritten);
    end
  end

  // Hand the usable entries to the missing levels in level order
  always_comb begin
    usable_order[0] = 2'd0;
    usable_order[1] = 2'(usable[0]);
    usable_order[2] = 2'(usable[0]) + 2'(usable[1]);
    miss_order[0] = 2'd0;
    miss_order[1] = 2'(miss[0]);
    miss_order[2] = 2'(miss[0]) + 2'(miss[1]);
    for (int l = 0; l < 3; l++) begin
      plan_entry[l] = rewrite[l];
      plan_rank[l] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (rewrite[l][e]) begin
          plan_rank[l] |= entry_rank[e];
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (miss[l] && usable[k] && usable_order[k] == miss_order[l]) begin
          plan_entry[l] = oldest[k];
          plan_rank[l] = 4'(ENTRIES - 1 - k);
        end
      end
    end
  end

  // Register the lookup for E6
  tm_clock_gate u_lookup_gate (
    .clk_in    (clk),
    .enable    (e5_valid),
    .test_mode (test_mode),
    .clk_out   (e6_clk)
  );

  always_ff @(posedge e6_clk) begin
    e6_write <= e5_write;
    e6_queue <= e5_queue;
    e6_group <= e5_group;
    e6_port <= e5_port;
    e6_tokens <= hit_tokens;
    e6_deficit <= hit_deficit;
    for (int l = 0; l < 3; l++) begin
      e6_hit[l] <= |match[l];
      e6_entry[l] <= plan_entry[l];
      e6_rank[l] <= plan_rank[l];
    end
  end

  // Rank the written entries with the port level newest
  assign e6_newest[0] = 2'(e6_write[1]) + 2'(e6_write[2]);
  assign e6_newest[1] = 2'(e6_write[2]);
  assign e6_newest[2] = 2'd0;

  // Move the written entries to the front and age the rest
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      written[e] = 1'b0;
      rank_next[e] = entry_rank[e];
      for (int l = 0; l < 3; l++) begin
        if (e6_valid && e6_write[l] && e6_rank[l] > entry_rank[e]) begin
          rank_next[e] = rank_next[e] + 4'd1;
        end
      end
      for (int l = 0; l < 3; l++) begin
        if (e6_valid && e6_write[l] && e6_entry[l][e]) begin
          written[e] = 1'b1;
          rank_next[e] = 4'(e6_newest[l]);
        end
      end
    end
  end

  // Ranks stay a permutation with 0 the newest, so entries not written since
  // the reset always hold the oldest ranks and are replaced first.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_rank[e] <= 4'(e);
      end else begin
        entry_valid[e] <= entry_valid[e] | written[e];
        entry_rank[e] <= rank_next[e];
      end
    end
  end

  // Entry storage
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [1:0]  level;
    logic [8:0]  index;
    logic [63:0] word;
    logic [1:0]  level_next;
    logic [8:0]  index_next;
    logic [63:0] word_next;

    tm_clock_gate u_entry_gate (
      .clk_in    (clk),
      .enable    (written[e]),
      .test_mode (test_mode),
      .clk_out   (entry_clk)
    );

    always_comb begin
      level_next = '0;
      index_next = '0;
      word_next = '0;
      for (int l = 0; l < 3; l++) begin
        if (e6_write[l] && e6_entry[l][e]) begin
          level_next |= 2'(l);
          index_next |= e6_key[l];
          word_next |= e6_word[l*64 +: 64];
        end
      end
    end

    always_ff @(posedge entry_clk) begin
      level <= level_next;
      index <= index_next;
      word <= word_next;
    end

    assign entry_level[e] = level;
    assign entry_index[e] = index;
    assign entry_word[e] = word;
  end

endmodule
