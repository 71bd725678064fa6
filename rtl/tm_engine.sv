// Carson-TM engine

module tm_engine
  import tm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // Operation link
  input  logic        req_valid,
  input  logic [1:0]  req_op,
  input  logic [8:0]  req_queue,
  input  logic [7:0]  req_group,
  input  logic [3:0]  req_port,
  input  logic [15:0] req_length,
  input  logic [4:0]  req_rob,
  input  logic [2:0]  req_table,
  input  logic [63:0] req_wdata,
  input  logic [15:0] now_tick,

  // Response link
  output logic        resp_valid,
  output logic [1:0]  resp_op,
  output logic [4:0]  resp_rob,
  output logic        resp_grant,
  output logic [2:0]  resp_token_short,
  output logic [2:0]  resp_deficit_short,
  output logic [63:0] resp_rdata
);

  typedef struct packed {
    logic       candidate;
    logic       refill;
    logic       updates;
    logic       table_write;
    logic       config_word;
    logic [1:0] lane;
  } flags_t;

  // Request side
  logic        rst_q;
  logic        e0_valid;
  logic        request_clk;
  logic [1:0]  e0_op;
  logic [8:0]  e0_queue;
  logic [7:0]  e0_group;
  logic [3:0]  e0_port;
  logic [15:0] e0_length;
  logic [4:0]  e0_rob;
  logic [2:0]  e0_table;
  logic [15:0] e0_tick;
  logic        table_load;
  logic        table_clk;
  logic [63:0] table_word;
  logic        core_clk;
  logic        busy;

  // E0 decode and bank access
  logic        e0_table_op;
  logic        e0_restamp;
  logic [7:0]  e0_group_index;
  logic [3:0]  e0_port_index;
  logic [5:0]  e0_read_words;
  logic [2:0]  e0_reads;
  logic [2:0]  e7_state_write;
  logic [2:0]  e7_config_write;
  logic        write_queue_bank;
  logic        write_group_bank;
  logic        write_port_bank;
  logic [7:0]  queue_address;
  logic [7:0]  group_address;
  logic [3:0]  port_address;
  logic [63:0] qs0_data;
  logic [63:0] qs1_data;
  logic [63:0] qc0_data;
  logic [63:0] qc1_data;
  logic [63:0] gs_data;
  logic [63:0] gc_data;
  logic [63:0] ps_data;
  logic [63:0] pc_data;
  logic [191:0] write_data;

  // E1 and E2
  logic        e1_queue_high;
  logic        e1_config_read;
  logic [1:0]  e1_lane;
  logic        e2_queue_high;
  logic        e2_config_read;
  logic [1:0]  e2_lane;
  logic [63:0] e2_queue_state;
  logic [63:0] e2_queue_config;
  logic [383:0] e2_words;
  logic [63:0] e2_config_word;

  // Stage occupancy and context records
  logic        e1_valid;
  logic        e2_valid;
  logic        e3_valid;
  logic        e4_valid;
  logic        e5_valid;
  logic        e6_valid;
  logic        e7_valid;
  logic        e8_valid;
  logic [1:0]  e3_op;
  logic [2:0]  e3_table;
  logic [15:0] e3_tick;
  logic [8:0]  e3_queue;
  logic [7:0]  e3_group;
  logic [3:0]  e3_port;
  logic [47:0] e3_last;
  logic [71:0] e4_rate;
  logic [8:0]  e5_queue;
  logic [7:0]  e5_group;
  logic [3:0]  e5_port;
  logic [15:0] e5_length;
  logic [89:0] e5_tokens;
  logic [53:0] e5_deficit;
  logic [53:0] e5_burst;
  logic [47:0] e5_quantum;
  logic [1:0]  e6_op;
  logic [4:0]  e6_rob;
  logic [8:0]  e7_queue;
  logic [7:0]  e7_group;
  logic [3:0]  e7_port;

  // E3 to E7
  flags_t      e3_flags;
  flags_t      e4_flags;
  flags_t      e5_flags;
  flags_t      e6_flags;
  logic        e7_updates;
  logic        e7_table_write;
  logic        e7_config_word;
  logic [1:0]  e7_lane;
  logic        e3_stamp;
  logic [2:0]  e3_forward;
  logic [2:0]  e3_cache_hit;
  logic [47:0] e3_cache_last;
  logic [2:0]  e5_write;
  logic [89:0] e5_operand_tokens;
  logic [53:0] e5_operand_deficit;
  logic [15:0] e6_length;
  logic [2:0]  e6_cache_hit;
  logic [89:0] e6_cache_tokens;
  logic [53:0] e6_cache_deficit;
  logic [47:0] e6_last;
  logic [89:0] e6_refill;
  logic [2:0]  e6_refill_big;
  logic [59:0] e6_refill_minus_burst;
  logic [59:0] e6_refill_minus_length;
  logic [53:0] e6_burst;
  logic [56:0] e6_burst_minus_length;
  logic [2:0]  e6_token_ok;
  logic [2:0]  e6_deficit_ok;
  logic        e6_grant;
  logic [191:0] e6_word;
  logic [2:0]  e6_config_write;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Register the reset and the request
  // e0_valid has no reset because the sender holds req_valid low while rst_n
  // is low. An operation in the first cycle with rst_n high is then taken.
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    e0_valid <= req_valid;
  end

  tm_clock_gate u_request_gate (
    .clk_in    (clk),
    .enable    (req_valid),
    .test_mode (test_mode),
    .clk_out   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    e0_op <= req_op;
    e0_queue <= req_queue;
    e0_group <= req_group;
    e0_port <= req_port;
    e0_length <= req_length;
    e0_rob <= req_rob;
    e0_table <= req_table;
    e0_tick <= now_tick;
  end

  // Table word, from a write request or a configuration read
  assign table_load = (req_valid & (req_op == OP_WRITE)) | e2_config_read;

  tm_clock_gate u_table_gate (
    .clk_in    (clk),
    .enable    (table_load),
    .test_mode (test_mode),
    .clk_out   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (e2_config_read) begin
      table_word <= e2_config_word;
    end else begin
      table_word <= req_wdata;
    end
  end

  // Root clock gate
  assign busy = e1_valid | e2_valid | e3_valid | e4_valid | e5_valid | e6_valid | e7_valid | e8_valid;

  tm_clock_gate u_root_gate (
    .clk_in    (clk),
    .enable    (e0_valid | busy | ~rst_q),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  // Decode the operation in E0
  assign e0_table_op = (e0_op == OP_READ) | (e0_op == OP_WRITE);
  assign e0_restamp = (e0_op == OP_REFRESH) & e0_table[REFRESH_RESTAMP_BIT];

  // A refresh visits group i mod 256 and port i mod 16
  assign e0_group_index = (e0_op == OP_REFRESH) ? e0_queue[7:0] : e0_group;
  assign e0_port_index = (e0_op == OP_REFRESH) ? e0_queue[3:0] : e0_port;

  // Choose the bank reads
  // A table write also reads its own word, which nothing uses, so that every
  // operation waits for one arriving word and issues in E3.
  always_comb begin
    if (e0_table_op) begin
      e0_read_words = 6'b000001 << e0_table;
      e0_reads = 3'd1;
    end else if (e0_restamp) begin
      e0_read_words = 6'b010101;
      e0_reads = 3'd3;
    end else begin
      e0_read_words = 6'b111111;
      e0_reads = 3'd6;
    end
  end

  // Write back the state in E8, or a table word
  always_comb begin
    for (int l = 0; l < 3; l++) begin
      e7_state_write[l] = e7_valid & (e7_updates | (e7_table_write & ~e7_config_word & (e7_lane == 2'(l))));
      e7_config_write[l] = e7_valid & e7_table_write & e7_config_word & (e7_lane == 2'(l));
    end
  end

  assign write_queue_bank = e7_state_write[0] | e7_config_write[0];
  assign write_group_bank = e7_state_write[1] | e7_config_write[1];
  assign write_port_bank = e7_state_write[2] | e7_config_write[2];
  assign queue_address = write_queue_bank ? e7_queue[7:0] : e0_queue[7:0];
  assign group_address = write_group_bank ? e7_group : e0_group_index;
  assign port_address = write_port_bank ? e7_port : e0_port_index;

  // Node table banks
  tm_sram_bank u_bank_qs0 (
    .clk        (core_clk),
    .rst_n      (rst_q),
    .read       (e0_valid & e0_read_words[0] & ~e0_queue[8]),
    .write      (e7_state_write[0] & ~e7_queue[8]),
    .address    (queue_address),
    .write_data (write_data[0 +: 64]),
    .read_data  (qs0_data)
  );

  tm_sram_bank u_bank_qs1 (
    .clk        (core_clk),
    .rst_n      (rst_q),
    .read       (e0_valid & e0_read_words[0] & e0_queue[8]),
    .write      (e7_state_write[0] & e7_queue[8]),
    .address    (queue_address),
    .write_data (write_data[0 +: 64]),
    .read_data  (qs1_data)
  );

  tm_sram_bank u_bank_qc0 (
    .clk        (core_clk),
    .rst_n      (rst_q),
    .read       (e0_valid & e0_read_words[1] & ~e0_queue[8]),
    .write      (e7_config_write[0] & ~e7_queue[8]),
    .address    (queue_address),
    .write_data (write_data[0 +: 64]),
    .read_data  (qc0_data)
  );

  tm_sram_bank u_bank_qc1 (
    .clk        (core_clk),
    .rst_n      (rst_q),
    .read       (e0_valid & e0_read_words[1] & e0_queue[8]),
    .write      (e7_config_write[0] & e7_queue[8]),
    .address    (queue_address),
    .write_data (write_data[0 +: 64]),
    .read_data  (qc1_data)
  );

  tm_sram_bank u_bank_gs (
    .clk        (core_clk),
    .rst_n      (rst_q),
    .read       (e0_valid & e0_read_words[2]),
    .write      (e7_state_write[1]),
    .address    (group_address),
    .write_data (write_data[64 +: 64]),
    .read_data  (gs_data)
  );

  tm_sram_bank u_bank_gc (
    .clk        (core_clk),
    .rst_n      (rst_q),
    .read       (e0_valid & e0_read_words[3]),
    .write      (e7_config_write[1]),
    .address    (group_address),
    .write_data (write_data[64 +: 64]),
    .read_data  (gc_data)
  );

  tm_sram_bank #(
    .ADDRESS_BITS (4)
  ) u_bank_ps (
    .clk        (core_clk),
    .rst_n      (rst_q),
    .read       (e0_valid & e0_read_words[4]),
    .write      (e7_state_write[2]),
    .address    (port_address),
    .write_data (write_data[128 +: 64]),
    .read_data  (ps_data)
  );

  tm_sram_bank #(
    .ADDRESS_BITS (4)
  ) u_bank_pc (
    .clk        (core_clk),
    .rst_n      (rst_q),
    .read       (e0_valid & e0_read_words[5]),
    .write      (e7_config_write[2]),
    .address    (port_address),
    .write_data (write_data[128 +: 64]),
    .read_data  (pc_data)
  );

  // Follow the queue bank and table reads to E2
  always_ff @(posedge core_clk) begin
    e1_queue_high <= e0_queue[8];
    e1_lane <= e0_table[2:1];
    e2_queue_high <= e1_queue_high;
    e2_lane <= e1_lane;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      e1_config_read <= 1'b0;
      e2_config_read <= 1'b0;
    end else begin
      e1_config_read <= e0_valid & (e0_op == OP_READ) & e0_table[0];
      e2_config_read <= e1_config_read;
    end
  end

  // Gather the words in E2
  assign e2_queue_state = e2_queue_high ? qs1_data : qs0_data;
  assign e2_queue_config = e2_queue_high ? qc1_data : qc0_data;
  assign e2_words = {pc_data, ps_data, gc_data, gs_data, e2_queue_config, e2_queue_state};

  // Pick the configuration word of a table read
  always_comb begin
    case (e2_lane)
      2'd1: e2_config_word = gc_data;
      2'd2: e2_config_word = pc_data;
      default: e2_config_word = e2_queue_config;
    endcase
  end

  // Contexts
  tm_engine_contexts u_contexts (
    .clk        (core_clk),
    .rst_n      (rst_q),
    .test_mode  (test_mode),
    .e0_valid   (e0_valid),
    .e0_op      (e0_op),
    .e0_table   (e0_table),
    .e0_queue   (e0_queue),
    .e0_group   (e0_group_index),
    .e0_port    (e0_port_index),
    .e0_length  (e0_length),
    .e0_rob     (e0_rob),
    .e0_tick    (e0_tick),
    .e0_reads   (e0_reads),
    .e2_words   (e2_words),
    .e1_valid   (e1_valid),
    .e2_valid   (e2_valid),
    .e3_valid   (e3_valid),
    .e4_valid   (e4_valid),
    .e5_valid   (e5_valid),
    .e6_valid   (e6_valid),
    .e7_valid   (e7_valid),
    .e8_valid   (e8_valid),
    .e3_op      (e3_op),
    .e3_table   (e3_table),
    .e3_tick    (e3_tick),
    .e3_queue   (e3_queue),
    .e3_group   (e3_group),
    .e3_port    (e3_port),
    .e3_last    (e3_last),
    .e4_rate    (e4_rate),
    .e5_queue   (e5_queue),
    .e5_group   (e5_group),
    .e5_port    (e5_port),
    .e5_length  (e5_length),
    .e5_tokens  (e5_tokens),
    .e5_deficit (e5_deficit),
    .e5_burst   (e5_burst),
    .e5_quantum (e5_quantum),
    .e6_op      (e6_op),
    .e6_rob     (e6_rob),
    .e7_queue   (e7_queue),
    .e7_group   (e7_group),
    .e7_port    (e7_port)
  );

  // Decode the issued operation in E3
  assign e3_flags.candidate = e3_op == OP_CAND;
  assign e3_flags.refill = (e3_op == OP_CAND) | ((e3_op == OP_REFRESH) & ~e3_table[REFRESH_RESTAMP_BIT]);
  assign e3_flags.updates = (e3_op == OP_CAND) | (e3_op == OP_REFRESH);
  assign e3_flags.table_write = e3_op == OP_WRITE;
  assign e3_flags.config_word = e3_table[0];
  assign e3_flags.lane = e3_table[2:1];
  assign e3_stamp = ((e3_op == OP_REFRESH) & e3_table[REFRESH_RESTAMP_BIT]) | (e3_op == OP_WRITE);

  always_ff @(posedge core_clk) begin
    e4_flags <= e3_flags;
    e5_flags <= e4_flags;
    e6_flags <= e5_flags;
    e7_updates <= e6_flags.updates;
    e7_table_write <= e6_flags.table_write;
    e7_config_word <= e6_flags.config_word;
    e7_lane <= e6_flags.lane;
    e6_length <= e5_length;
  end

  // Forward last from the operation in E5
  // Only the operation two stages ahead can hold a node that the cache does
  // not have yet, because operations start an even number of cycles apart.
  assign e3_forward[0] = e5_valid & e5_flags.updates & (e3_queue == e5_queue);
  assign e3_forward[1] = e5_valid & e5_flags.updates & (e3_group == e5_group);
  assign e3_forward[2] = e5_valid & e5_flags.updates & (e3_port == e5_port);

  // Levels written through in E6
  always_comb begin
    for (int l = 0; l < 3; l++) begin
      e5_write[l] = e5_valid & (e5_flags.updates | (e5_flags.table_write & ~e5_flags.config_word & (e5_flags.lane == 2'(l))));
    end
  end

  // A state table write takes tokens and deficit from the table word
  always_comb begin
    for (int l = 0; l < 3; l++) begin
      if (e5_flags.table_write) begin
        e5_operand_tokens[l*30 +: 30] = table_word[TOKENS_LSB +: TOKENS_W];
        e5_operand_deficit[l*18 +: 18] = table_word[DEFICIT_LSB +: DEFICIT_W];
      end else begin
        e5_operand_tokens[l*30 +: 30] = e5_tokens[l*30 +: 30];
        e5_operand_deficit[l*18 +: 18] = e5_deficit[l*18 +: 18];
      end
    end
  end

  tm_engine_cache u_cache (
    .clk        (core_clk),
    .rst_n      (rst_q),
    .test_mode  (test_mode),
    .e3_queue   (e3_queue),
    .e3_group   (e3_group),
    .e3_port    (e3_port),
    .e3_hit     (e3_cache_hit),
    .e3_last    (e3_cache_last),
    .e5_valid   (e5_valid),
    .e5_queue   (e5_queue),
    .e5_group   (e5_group),
    .e5_port    (e5_port),
    .e5_write   (e5_write),
    .e6_valid   (e6_valid),
    .e6_word    (e6_word),
    .e6_hit     (e6_cache_hit),
    .e6_tokens  (e6_cache_tokens),
    .e6_deficit (e6_cache_deficit)
  );

  // Refill units
  tm_engine_refill u_refill_queue (
    .clk                    (core_clk),
    .test_mode              (test_mode),
    .e3_valid               (e3_valid),
    .e3_refill              (e3_flags.refill),
    .e3_stamp               (e3_stamp),
    .e3_tick                (e3_tick),
    .e3_bank_last           (e3_last[0 +: 16]),
    .e3_cache_hit           (e3_cache_hit[0]),
    .e3_cache_last          (e3_cache_last[0 +: 16]),
    .e3_forward             (e3_forward[0]),
    .e4_valid               (e4_valid),
    .e4_rate                (e4_rate[0 +: 24]),
    .e5_valid               (e5_valid),
    .e5_burst               (e5_burst[0 +: 18]),
    .e5_length              (e5_length),
    .e6_last                (e6_last[0 +: 16]),
    .e6_refill              (e6_refill[0 +: 30]),
    .e6_refill_big          (e6_refill_big[0]),
    .e6_refill_minus_burst  (e6_refill_minus_burst[0 +: 20]),
    .e6_refill_minus_length (e6_refill_minus_length[0 +: 20]),
    .e6_burst               (e6_burst[0 +: 18]),
    .e6_burst_minus_length  (e6_burst_minus_length[0 +: 19])
  );

  tm_engine_refill u_refill_group (
    .clk                    (core_clk),
    .test_mode              (test_mode),
    .e3_valid               (e3_valid),
    .e3_refill              (e3_flags.refill),
    .e3_stamp               (e3_stamp),
    .e3_tick                (e3_tick),
    .e3_bank_last           (e3_last[16 +: 16]),
    .e3_cache_hit           (e3_cache_hit[1]),
    .e3_cache_last          (e3_cache_last[16 +: 16]),
    .e3_forward             (e3_forward[1]),
    .e4_valid               (e4_valid),
    .e4_rate                (e4_rate[24 +: 24]),
    .e5_valid               (e5_valid),
    .e5_burst               (e5_burst[18 +: 18]),
    .e5_length              (e5_length),
    .e6_last                (e6_last[16 +: 16]),
    .e6_refill              (e6_refill[30 +: 30]),
    .e6_refill_big          (e6_refill_big[1]),
    .e6_refill_minus_burst  (e6_refill_minus_burst[20 +: 20]),
    .e6_refill_minus_length (e6_refill_minus_length[20 +: 20]),
    .e6_burst               (e6_burst[18 +: 18]),
    .e6_burst_minus_length  (e6_burst_minus_length[19 +: 19])
  );

  tm_engine_refill u_refill_port (
    .clk                    (core_clk),
    .test_mode              (test_mode),
    .e3_valid               (e3_valid),
    .e3_refill              (e3_flags.refill),
    .e3_stamp               (e3_stamp),
    .e3_tick                (e3_tick),
    .e3_bank_last           (e3_last[32 +: 16]),
    .e3_cache_hit           (e3_cache_hit[2]),
    .e3_cache_last          (e3_cache_last[32 +: 16]),
    .e3_forward             (e3_forward[2]),
    .e4_valid               (e4_valid),
    .e4_rate                (e4_rate[48 +: 24]),
    .e5_valid               (e5_valid),
    .e5_burst               (e5_burst[36 +: 18]),
    .e5_length              (e5_length),
    .e6_last                (e6_last[32 +: 16]),
    .e6_refill              (e6_refill[60 +: 30]),
    .e6_refill_big          (e6_refill_big[2]),
    .e6_refill_minus_burst  (e6_refill_minus_burst[40 +: 20]),
    .e6_refill_minus_length (e6_refill_minus_length[40 +: 20]),
    .e6_burst               (e6_burst[36 +: 18]),
    .e6_burst_minus_length  (e6_burst_minus_length[38 +: 19])
  );

  // Update units
  tm_engine_update u_update_queue (
    .clk                    (core_clk),
    .test_mode              (test_mode),
    .e5_valid               (e5_valid),
    .e5_tokens              (e5_operand_tokens[0 +: 30]),
    .e5_deficit             (e5_operand_deficit[0 +: 18]),
    .e5_quantum             (e5_quantum[0 +: 16]),
    .e6_candidate           (e6_flags.candidate),
    .e6_cap_enable          (e6_flags.refill),
    .e6_bank_only           (e6_flags.table_write),
    .e6_length              (e6_length),
    .e6_cache_hit           (e6_cache_hit[0]),
    .e6_cache_tokens        (e6_cache_tokens[0 +: 30]),
    .e6_cache_deficit       (e6_cache_deficit[0 +: 18]),
    .e6_last                (e6_last[0 +: 16]),
    .e6_refill              (e6_refill[0 +: 30]),
    .e6_refill_big          (e6_refill_big[0]),
    .e6_refill_minus_burst  (e6_refill_minus_burst[0 +: 20]),
    .e6_refill_minus_length (e6_refill_minus_length[0 +: 20]),
    .e6_burst               (e6_burst[0 +: 18]),
    .e6_burst_minus_length  (e6_burst_minus_length[0 +: 19]),
    .e6_grant               (e6_grant),
    .e6_token_ok            (e6_token_ok[0]),
    .e6_deficit_ok          (e6_deficit_ok[0]),
    .e6_word                (e6_word[0 +: 64])
  );

  tm_engine_update u_update_group (
    .clk                    (core_clk),
    .test_mode              (test_mode),
    .e5_valid               (e5_valid),
    .e5_tokens              (e5_operand_tokens[30 +: 30]),
    .e5_deficit             (e5_operand_deficit[18 +: 18]),
    .e5_quantum             (e5_quantum[16 +: 16]),
    .e6_candidate           (e6_flags.candidate),
    .e6_cap_enable          (e6_flags.refill),
    .e6_bank_only           (e6_flags.table_write),
    .e6_length              (e6_length),
    .e6_cache_hit           (e6_cache_hit[1]),
    .e6_cache_tokens        (e6_cache_tokens[30 +: 30]),
    .e6_cache_deficit       (e6_cache_deficit[18 +: 18]),
    .e6_last                (e6_last[16 +: 16]),
    .e6_refill              (e6_refill[30 +: 30]),
    .e6_refill_big          (e6_refill_big[1]),
    .e6_refill_minus_burst  (e6_refill_minus_burst[20 +: 20]),
    .e6_refill_minus_length (e6_refill_minus_length[20 +: 20]),
    .e6_burst               (e6_burst[18 +: 18]),
    .e6_burst_minus_length  (e6_burst_minus_length[19 +: 19]),
    .e6_grant               (e6_grant),
    .e6_token_ok            (e6_token_ok[1]),
    .e6_deficit_ok          (e6_deficit_ok[1]),
    .e6_word                (e6_word[64 +: 64])
  );

  tm_engine_update u_update_port (
    .clk                    (core_clk),
    .test_mode              (test_mode),
    .e5_valid               (e5_valid),
    .e5_tokens              (e5_operand_tokens[60 +: 30]),
    .e5_deficit             (e5_operand_deficit[36 +: 18]),
    .e5_quantum             (e5_quantum[32 +: 16]),
    .e6_candidate           (e6_flags.candidate),
    .e6_cap_enable          (e6_flags.refill),
    .e6_bank_only           (e6_flags.table_write),
    .e6_length              (e6_length),
    .e6_cache_hit           (e6_cache_hit[2]),
    .e6_cache_tokens        (e6_cache_tokens[60 +: 30]),
    .e6_cache_deficit       (e6_cache_deficit[36 +: 18]),
    .e6_last                (e6_last[32 +: 16]),
    .e6_refill              (e6_refill[60 +: 30]),
    .e6_refill_big          (e6_refill_big[2]),
    .e6_refill_minus_burst  (e6_refill_minus_burst[40 +: 20]),
    .e6_refill_minus_length (e6_refill_minus_length[40 +: 20]),
    .e6_burst               (e6_burst[36 +: 18]),
    .e6_burst_minus_length  (e6_burst_minus_length[38 +: 19]),
    .e6_grant               (e6_grant),
    .e6_token_ok            (e6_token_ok[2]),
    .e6_deficit_ok          (e6_deficit_ok[2]),
    .e6_word                (e6_word[128 +: 64])
  );

  // Grant only when all three levels pass
  assign e6_grant = e6_flags.candidate & (&(e6_token_ok & e6_deficit_ok));

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      e6_config_write[l] = e6_flags.table_write & e6_flags.config_word & (e6_flags.lane == 2'(l));
    end
  end

  // Response and write data
  tm_engine_response u_response (
    .clk                (core_clk),
    .rst_n              (rst_q),
    .test_mode          (test_mode),
    .e6_valid           (e6_valid),
    .e6_op              (e6_op),
    .e6_rob             (e6_rob),
    .e6_candidate       (e6_flags.candidate),
    .e6_grant           (e6_grant),
    .e6_token_ok        (e6_token_ok),
    .e6_deficit_ok      (e6_deficit_ok),
    .e6_config_read     (~e6_flags.table_write & e6_flags.config_word),
    .e6_lane            (e6_flags.lane),
    .e6_config_write    (e6_config_write),
    .e6_word            (e6_word),
    .table_word         (table_word),
    .resp_valid         (resp_valid),
    .resp_op            (resp_op),
    .resp_rob           (resp_rob),
    .resp_grant         (resp_grant),
    .resp_token_short   (resp_token_short),
    .resp_deficit_short (resp_deficit_short),
    .resp_rdata         (resp_rdata),
    .write_data         (write_data)
  );

  // Arm the checks once the reset has been held for four cycles. A random
  // start can leave the registered reset high before the first edge, or low
  // for a cycle or two while the logic that drives the ports is not yet reset.
  logic [1:0] reset_cycles = 2'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_q === 1'b1)
      reset_cycles <= 2'd0;
    else if (reset_cycles != 2'd3)
      reset_cycles <= reset_cycles + 2'd1;
    else
      checks_armed <= 1'b1;
  end

  // Sender rules, checked against the operations in flight
  // The request register keeps the fields of the latest operation, which is
  // the one in the earliest occupied stage.
  assert property (@(posedge clk) disable iff (!checks_armed || rst_q !== 1'b1)
                   req_valid |-> !(e0_valid | e2_valid | e4_valid | e6_valid))
    else $error("operations an odd number of cycles apart");

  assert property (@(posedge clk) disable iff (!checks_armed || rst_q !== 1'b1)
                   (req_valid && req_op == OP_CAND && e1_valid) |-> e0_op != OP_CAND)
    else $error("candidates two cycles apart");

  assert property (@(posedge clk) disable iff (!checks_armed || rst_q !== 1'b1)
                   (req_valid && (req_op == OP_READ || req_op == OP_WRITE))
                   |-> !(e0_valid | e1_valid | e2_valid | e3_valid | e4_valid | e5_valid | e6_valid))
    else $error("table operation with a response outstanding");

  assert property (@(posedge clk) disable iff (!checks_armed || rst_q !== 1'b1)
                   (req_valid && (e0_valid | e1_valid | e2_valid | e3_valid | e4_valid | e5_valid | e6_valid))
                   |-> !e0_table_op)
    else $error("operation before a table response");

  assert property (@(posedge clk) disable iff (!checks_armed || rst_q !== 1'b1)
                   (req_valid && (req_op == OP_READ || req_op == OP_WRITE)) |-> req_table <= TBL_PORT_CONFIG)
    else $error("table code %0d out of range", req_table);

endmodule
