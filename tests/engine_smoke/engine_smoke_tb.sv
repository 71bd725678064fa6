// Engine smoke test

module engine_smoke_tb;
  import tm_pkg::*;

  typedef struct {
    logic [1:0]  op;
    logic [4:0]  rob;
    logic        grant;
    logic [2:0]  token_short;
    logic [2:0]  deficit_short;
    logic        check_rdata;
    logic [63:0] rdata;
  } response_t;

  localparam int QUEUE_COUNT = 72;
  localparam int GROUP_COUNT = 48;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic [1:0]  req_op = '0;
  logic [8:0]  req_queue = '0;
  logic [7:0]  req_group = '0;
  logic [3:0]  req_port = '0;
  logic [15:0] req_length = '0;
  logic [4:0]  req_rob = '0;
  logic [2:0]  req_table = '0;
  logic [63:0] req_wdata = '0;
  logic [15:0] now_tick = '0;
  logic        resp_valid;
  logic [1:0]  resp_op;
  logic [4:0]  resp_rob;
  logic        resp_grant;
  logic [2:0]  resp_token_short;
  logic [2:0]  resp_deficit_short;
  logic [63:0] resp_rdata;
  logic [3:0]  scan_out;

  // Reference tables, indexed by level and node
  logic [63:0] state_table  [3][512];
  logic [63:0] config_table [3][512];

  response_t   expected [int];
  int          cycle = 0;
  int          checking = 0;
  int          errors = 0;
  int          responses = 0;
  int          grants = 0;
  int          last_op_cycle = -100;
  int          last_candidate_cycle = -100;
  int          queue_set [QUEUE_COUNT];
  int          group_set [GROUP_COUNT];
  int          seed = 1;

  always #588 clk = ~clk;

  tm_engine dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out),
    .req_valid          (req_valid),
    .req_op             (req_op),
    .req_queue          (req_queue),
    .req_group          (req_group),
    .req_port           (req_port),
    .req_length         (req_length),
    .req_rob            (req_rob),
    .req_table          (req_table),
    .req_wdata          (req_wdata),
    .now_tick           (now_tick),
    .resp_valid         (resp_valid),
    .resp_op            (resp_op),
    .resp_rob           (resp_rob),
    .resp_grant         (resp_grant),
    .resp_token_short   (resp_token_short),
    .resp_deficit_short (resp_deficit_short),
    .resp_rdata         (resp_rdata)
  );

  // Check the response of the current cycle
  task automatic check_response();
    response_t want;
    if (checking == 0) begin
      return;
    end
    if (!expected.exists(cycle)) begin
      if (resp_valid !== 1'b0) begin
        $error("cycle %0d: unexpected response valid=%b", cycle, resp_valid);
        errors++;
      end
      return;
    end
    want = expected[cycle];
    expected.delete(cycle);
    responses++;
    if (resp_valid !== 1'b1 || resp_op !== want.op || resp_rob !== want.rob) begin
      $error("cycle %0d: response valid=%b op=%0d rob=%0d, expected op=%0d rob=%0d",
             cycle, resp_valid, resp_op, resp_rob, want.op, want.rob);
      errors++;
    end else if (want.op == OP_CAND
                 && (resp_grant !== want.grant
                     || resp_token_short !== want.token_short
                     || resp_deficit_short !== want.deficit_short)) begin
      $error("cycle %0d: rob %0d grant=%b token_short=%b deficit_short=%b, expected %b %b %b",
             cycle, resp_rob, resp_grant, resp_token_short, resp_deficit_short,
             want.grant, want.token_short, want.deficit_short);
      errors++;
    end else if (want.check_rdata && resp_rdata !== want.rdata) begin
      $error("cycle %0d: rdata %h, expected %h", cycle, resp_rdata, want.rdata);
      errors++;
    end
    if (want.op == OP_CAND && want.grant) begin
      grants++;
    end
  endtask

  // Advance one cycle, drop the request and count ticks
  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    req_valid = 1'b0;
    req_op = 2'($urandom);
    req_wdata = {$urandom, $urandom};
    if ($urandom_range(99) < 30) begin
      now_tick = now_tick + 16'd1;
    end
    check_response();
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      next_cycle();
    end
  endtask

  // Reference model of one operation at one node
  function automatic void node_fields(input int level, input int index,
                                      output longint tokens, output longint deficit, output int last,
                                      output longint rate, output longint burst, output longint quantum);
    tokens = longint'(state_table[level][index][TOKENS_LSB +: TOKENS_W]);
    deficit = longint'(state_table[level][index][DEFICIT_LSB +: DEFICIT_W]);
    last = int'(state_table[level][index][LAST_LSB +: LAST_W]);
    rate = longint'(config_table[level][index][RATE_LSB +: RATE_W]);
    burst = longint'(config_table[level][index][BURST_LSB +: BURST_W]);
    quantum = longint'(config_table[level][index][QUANTUM_LSB +: QUANTUM_W]);
  endfunction

  function automatic logic [63:0] state_word(input longint tokens, input longint deficit, input int last);
    logic [63:0] word;
    word = '0;
    word[TOKENS_LSB +: TOKENS_W] = TOKENS_W'(tokens);
    word[DEFICIT_LSB +: DEFICIT_W] = DEFICIT_W'(deficit);
    word[LAST_LSB +: LAST_W] = LAST_W'(last);
    return word;
  endfunction

  function automatic void model_update(input int index [3], input longint length, input int tick,
                                       input bit candidate, input bit restamp, inout response_t result);
    longint tokens [3];
    longint deficit [3];
    int     last [3];
    longint rate;
    longint burst [3];
    longint quantum [3];
    longint capped [3];
    int     new_last [3];
    int     difference;
    longint elapsed;
    bit     token_ok [3];
    bit     deficit_ok [3];
    bit     grant;
    grant = candidate;
    for (int l = 0; l < 3; l++) begin
      node_fields(l, index[l], tokens[l], deficit[l], last[l], rate, burst[l], quantum[l]);
      difference = (tick - last[l]) & 16'hFFFF;
      if (restamp) begin
        elapsed = 0;
        new_last[l] = tick;
        capped[l] = tokens[l];
      end else begin
        elapsed = (difference < 32768) ? longint'(difference) : 0;
        new_last[l] = (difference < 32768) ? tick : last[l];
        capped[l] = tokens[l] + rate * elapsed;
        if (capped[l] > burst[l] * 4096) begin
          capped[l] = burst[l] * 4096;
        end
      end
      token_ok[l] = capped[l] >= length * 4096;
      deficit_ok[l] = deficit[l] >= length;
      grant = grant & token_ok[l] & deficit_ok[l];
      result.token_short[l] = candidate & ~token_ok[l];
      result.deficit_short[l] = candidate & ~deficit_ok[l];
    end
    result.grant = grant;
    for (int l = 0; l < 3; l++) begin
      if (grant) begin
        tokens[l] = capped[l] - length * 4096;
        deficit[l] = deficit[l] - length;
      end else begin
        tokens[l] = capped[l];
        if (candidate && !deficit_ok[l]) begin
          deficit[l] = deficit[l] + quantum[l];
          if (deficit[l] > 262143) begin
            deficit[l] = 262143;
          end
        end
      end
      state_table[l][index[l]] = state_word(tokens[l], deficit[l], new_last[l]);
    end
  endfunction

  // Present one operation and record its expected response
  task automatic present(input logic [1:0] op, input int queue, input int group, input int port,
                         input int length, input logic [2:0] table_code, input logic [63:0] word);
    response_t result;
    int        index [3];
    int        level;
    int        node;
    if ((cycle - last_op_cycle) % 2 != 0 || cycle - last_op_cycle < 2) begin
      $fatal(1, "testbench broke the spacing rule at cycle %0d", cycle);
    end
    req_valid = 1'b1;
    req_op = op;
    req_queue = 9'(queue);
    req_group = 8'(group);
    req_port = 4'(port);
    req_length = 16'(length);
    req_rob = 5'($urandom);
    req_table = table_code;
    req_wdata = word;
    result.op = op;
    result.rob = req_rob;
    result.grant = 1'b0;
    result.token_short = '0;
    result.deficit_short = '0;
    result.check_rdata = 1'b0;
    result.rdata = '0;
    level = int'(table_code) / 2;
    node = (level == 0) ? queue : (level == 1) ? group : port;
    case (op)
      OP_CAND: begin
        index = '{queue, group, port};
        model_update(index, longint'(length), int'(now_tick), 1'b1, 1'b0, result);
        last_candidate_cycle = cycle;
      end
      OP_REFRESH: begin
        index = '{queue, queue % 256, queue % 16};
        model_update(index, 0, int'(now_tick), 1'b0, table_code[0], result);
      end
      OP_READ: begin
        result.check_rdata = 1'b1;
        result.rdata = table_code[0] ? config_table[level][node] : state_table[level][node];
      end
      default: begin
        if (table_code[0]) begin
          config_table[level][node] = word;
        end else begin
          state_table[level][node] = state_word(longint'(word[TOKENS_LSB +: TOKENS_W]),
                                                longint'(word[DEFICIT_LSB +: DEFICIT_W]),
                                                int'(now_tick));
        end
      end
    endcase
    expected[cycle + 8] = result;
    last_op_cycle = cycle;
  endtask

  // Table operations wait for an empty engine and hold it
  task automatic table_operation(input logic [1:0] op, input int level, input int node,
                                 input bit config_word, input logic [63:0] word);
    int queue;
    int group;
    int port;
    queue = (level == 0) ? node : int'($urandom_range(511));
    group = (level == 1) ? node : int'($urandom_range(255));
    port = (level == 2) ? node : int'($urandom_range(15));
    while (cycle - last_op_cycle < 8 || (cycle - last_op_cycle) % 2 != 0) begin
      next_cycle();
    end
    present(op, queue, group, port, int'($urandom_range(65535)), 3'(level * 2 + int'(config_word)), word);
    next_cycle();
    idle(7);
  endtask

  // Random table words
  function automatic logic [63:0] random_config();
    logic [63:0] word;
    word = {$urandom, $urandom};
    case ($urandom_range(3))
      0: word[RATE_LSB +: RATE_W] = 24'($urandom_range(400000));
      1: word[RATE_LSB +: RATE_W] = 24'($urandom_range(4000));
      2: word[RATE_LSB +: RATE_W] = 24'($urandom);
      default: word[RATE_LSB +: RATE_W] = 24'd0;
    endcase
    if ($urandom_range(3) != 0) begin
      word[BURST_LSB +: BURST_W] = 18'($urandom_range(40000));
    end
    if ($urandom_range(3) != 0) begin
      word[QUANTUM_LSB +: QUANTUM_W] = 16'($urandom_range(3000));
    end
    return word;
  endfunction

  function automatic logic [63:0] random_state();
    logic [63:0] word;
    word = {$urandom, $urandom};
    if ($urandom_range(3) != 0) begin
      word[TOKENS_LSB +: TOKENS_W] = 30'($urandom_range(20000000));
    end
    if ($urandom_range(3) != 0) begin
      word[DEFICIT_LSB +: DEFICIT_W] = 18'($urandom_range(5000));
    end
    return word;
  endfunction

  // Load every node in use
  task automatic load_tables(input bit with_config);
    for (int i = 0; i < QUEUE_COUNT; i++) begin
      if (with_config) begin
        table_operation(OP_WRITE, 0, queue_set[i], 1'b1, random_config());
      end
      table_operation(OP_WRITE, 0, queue_set[i], 1'b0, random_state());
    end
    for (int i = 0; i < GROUP_COUNT; i++) begin
      if (with_config) begin
        table_operation(OP_WRITE, 1, group_set[i], 1'b1, random_config());
      end
      table_operation(OP_WRITE, 1, group_set[i], 1'b0, random_state());
    end
    for (int i = 0; i < 16; i++) begin
      if (with_config) begin
        table_operation(OP_WRITE, 2, i, 1'b1, random_config());
      end
      table_operation(OP_WRITE, 2, i, 1'b0, random_state());
    end
  endtask

  // Read every node back
  task automatic read_tables();
    for (int i = 0; i < QUEUE_COUNT; i++) begin
      table_operation(OP_READ, 0, queue_set[i], 1'b0, '0);
      table_operation(OP_READ, 0, queue_set[i], 1'b1, '0);
    end
    for (int i = 0; i < GROUP_COUNT; i++) begin
      table_operation(OP_READ, 1, group_set[i], 1'b0, '0);
      table_operation(OP_READ, 1, group_set[i], 1'b1, '0);
    end
    for (int i = 0; i < 16; i++) begin
      table_operation(OP_READ, 2, i, 1'b0, '0);
      table_operation(OP_READ, 2, i, 1'b1, '0);
    end
  endtask

  // Candidates and refreshes at random even spacings
  task automatic traffic(input int operations, input int hot_port, input int refresh_percent);
    int count;
    int port;
    count = 0;
    while (count < operations) begin
      if ((cycle - last_op_cycle) % 2 != 0 || cycle - last_op_cycle < 2) begin
        next_cycle();
        continue;
      end
      if (cycle - last_candidate_cycle >= 4 && $urandom_range(99) < 60) begin
        port = (hot_port >= 0) ? hot_port : int'($urandom_range(15));
        present(OP_CAND,
                queue_set[$urandom_range(QUEUE_COUNT - 1)],
                group_set[$urandom_range(GROUP_COUNT - 1)],
                port,
                ($urandom_range(9) == 0) ? 0 : int'($urandom_range(1600)),
                3'($urandom), {$urandom, $urandom});
        count++;
      end else if ($urandom_range(99) < refresh_percent) begin
        present(OP_REFRESH, queue_set[$urandom_range(QUEUE_COUNT - 1)], int'($urandom_range(255)),
                int'($urandom_range(15)), int'($urandom_range(65535)),
                3'($urandom_range(9) == 0), {$urandom, $urandom});
        count++;
      end else if ($urandom_range(99) < 3) begin
        idle(int'($urandom_range(40)));
      end
      next_cycle();
    end
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("engine_smoke: seed %0d, %0d contexts", seed, THREADS);
    for (int i = 0; i < 24; i++) begin
      queue_set[i] = i;
      queue_set[24 + i] = 256 + i;
      queue_set[48 + i] = 488 + i;
      group_set[i] = i;
      group_set[24 + i] = 232 + i;
    end

    // Reset
    idle(6);
    rst_n = 1'b1;
    checking = 1;

    $display("engine_smoke: loading tables at cycle %0d", cycle);
    load_tables(1'b1);
    $display("engine_smoke: reading tables back at cycle %0d", cycle);
    read_tables();

    $display("engine_smoke: mixed traffic at cycle %0d", cycle);
    traffic(3000, -1, 50);
    $display("engine_smoke: one hot port with refresh in every free slot at cycle %0d", cycle);
    traffic(2000, 5, 100);
    read_tables();

    $display("engine_smoke: long tick jumps at cycle %0d", cycle);
    for (int i = 0; i < 20; i++) begin
      idle(2);
      now_tick = now_tick + 16'($urandom_range(40000));
      traffic(50, -1, 30);
    end
    read_tables();

    $display("engine_smoke: reset in traffic at cycle %0d", cycle);
    traffic(100, -1, 50);
    rst_n = 1'b0;
    checking = 0;
    expected.delete();
    idle(3);
    rst_n = 1'b1;
    checking = 1;
    last_op_cycle = cycle - 8;
    load_tables(1'b0);
    traffic(1000, -1, 50);
    read_tables();

    idle(12);
    $display("engine_smoke: %0d responses, %0d grants, %0d errors at cycle %0d", responses, grants, errors, cycle);
    if (errors == 0 && expected.size() == 0 && grants > 100) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(1176 * 200000);
    $display("BENCH FAIL");
    $fatal(1, "watchdog expired");
  end

endmodule
