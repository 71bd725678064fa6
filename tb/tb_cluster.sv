// Carson-TM cluster testbench

module tb_cluster;
  import tm_pkg::*;

  // Clock timing
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real APB_SAMPLE_NS = 4.5;

  // Start pclk on an odd picosecond so that its edges never meet clk edges,
  // because simulators order coincident edges of a crossing differently
  localparam real PCLK_PHASE_NS = 3.301;

  // Limits of the checks
  localparam int RESET_OUTPUT_EDGES = 2;
  localparam int INITIAL_RESET_CYCLES = 8;
  localparam int RESTAMP_MIN_CYCLES = 1000;
  localparam int RESTAMP_MAX_CYCLES = 1100;
  localparam int APB_WAIT_LIMIT = 300;
  localparam int RESULT_WAIT_LIMIT = 3000;
  localparam int MAX_OUTSTANDING = ROB_DEPTH + 2;
  localparam int COMMAND_SETTLE_CYCLES = 40;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // Word fields
  localparam longint FRACTION = 64'd1 << FRACTION_W;
  localparam longint TOKENS_FULL = (64'd1 << TOKENS_W) - 1;
  localparam int DEFICIT_FULL = (1 << DEFICIT_W) - 1;
  localparam longint RATE_FULL = (64'd1 << RATE_W) - 1;
  localparam int BURST_FULL = (1 << BURST_W) - 1;
  localparam int QUANTUM_FULL = (1 << QUANTUM_W) - 1;

  // Run options
  real clk_period_ns = 1.176;
  string test_name = "workload";
  int seed = 1;
  bit keep_going = 1'b0;
  bit trace = 1'b0;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Cluster ports
  logic        cand_valid = 1'b0;
  logic        cand_ready;
  logic [47:0] cand_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [23:0] res_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  tm_cluster dut (.*);

  tm_ref_model model = new();

  // Generate clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      pclk = ~pclk;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  longint pclk_edges = 0;
  always @(posedge pclk)
    pclk_edges <= pclk_edges + 1;

  // ---------------------------------------------------------------------------
  // Reporting

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("MISMATCH at %0.3f ns: %s", $realtime, message);
    if (!keep_going || errors >= 20) begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f us] %s", $realtime / 1000.0, message);
  endfunction

  // Own generator, so that every simulator sees the same stimulus
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Clk side: the sequence sets its intent at rising edges, and the monitor
  // drives it and samples the registered outputs at falling edges.

  typedef struct packed {
    bit [47:0] data;
    bit [23:0] expected;
    longint    accept_cycle;
    longint    tick;
    longint    first_present;
    bit        on_time;
    bit        deferred;
  } pending_t;

  pending_t pending [$];

  longint cycle = 0;
  bit offer_valid = 1'b0;
  bit [47:0] offer_data = '0;
  bit want_res_ready = 1'b1;
  bit want_rst_n = 1'b0;
  bit accept_flag = 1'b0;

  // Reset and time base
  bit clk_reset_acted = 1'b1;
  bit flush_pending = 1'b0;
  longint rst_fall_cycle = 0;
  longint rst_rise_cycle = 0;
  longint judge_from_cycle = INITIAL_RESET_CYCLES;
  bit epoch_started = 1'b0;
  longint epoch_cycle = 0;
  int tick_shift = 0;
  int refresh_period = int'(REFRESH_PERIOD_RESET);
  int refresh_period_min = int'(REFRESH_PERIOD_RESET);
  int clk_resets = 0;
  int last_restamp_cycles = 0;

  // Result timing
  longint prev_transfer_cycle = -NEVER;
  longint res_ready_low_cycle = -NEVER;
  longint progress_cycle = 0;
  bit holding = 1'b0;
  bit [23:0] held_data = '0;

  // Engine schedule for both phases of the even-cycle rule, and table holds
  longint slot [4][2];
  longint hold_from [4];
  longint hold_until [4];

  // Counters
  longint accepted_count = 0;
  longint checked_count = 0;
  longint exact_count = 0;
  longint late_count = 0;
  longint latency_max = 0;
  longint table_reads_checked = 0;
  int outstanding_max = 0;
  longint outcome_count [8];
  longint first_accept_cycle = -1;
  longint node_accept_cycle [3][2048];

  // Race window: candidates on one node triple wait for the table command
  bit race_active = 1'b0;
  int race_queue = 0;
  int race_group = 0;
  int race_port = 0;
  pending_t race_done [$];
  bit race_op_valid = 1'b0;
  bit race_op_write = 1'b0;
  int race_op_engine = 0;
  int race_op_code = 0;
  int race_op_index = 0;
  bit [63:0] race_op_word = '0;
  longint race_op_start = 0;
  longint race_op_end = 0;
  longint race_op_tick = 0;
  longint race_op_tick_high = 0;

  initial begin
    foreach (slot[engine, phase])
      slot[engine][phase] = -NEVER;
    foreach (hold_from[engine]) begin
      hold_from[engine] = NEVER;
      hold_until[engine] = -NEVER;
    end
    foreach (node_accept_cycle[level, index])
      node_accept_cycle[level][index] = -NEVER;
    foreach (outcome_count[bit_index])
      outcome_count[bit_index] = 0;
  end

  function automatic longint now_tick();
    if (!epoch_started)
      return 0;
    return (cycle - epoch_cycle) >>> tick_shift;
  endfunction

  function automatic bit refresh_possible();
    return epoch_started && now_tick() + 2 >= longint'(refresh_period_min) + 1;
  endfunction

  // Latest engine slot under either phase; on time when neither is delayed
  function automatic bit schedule(int engine);
    bit on_time;
    on_time = 1'b1;
    for (int phase = 0; phase < 2; phase++) begin
      longint base;
      base = cycle + 2;
      if (base % 2 != phase)
        base++;
      if (slot[engine][phase] + 4 > base) begin
        slot[engine][phase] = slot[engine][phase] + 4;
        on_time = 1'b0;
      end else begin
        slot[engine][phase] = base;
      end
    end
    return on_time;
  endfunction

  function automatic bit race_touch(bit [47:0] data);
    if (tm_ref_model::misrouted(data))
      return 1'b0;
    return int'(data[10:0]) == race_queue || int'(data[20:11]) == race_group || int'(data[26:21]) == race_port;
  endfunction

  function automatic void accept(bit [47:0] data);
    pending_t entry;
    int index [3];
    int engine;
    entry = '0;
    entry.data = data;
    entry.accept_cycle = cycle;
    entry.tick = now_tick();
    entry.first_present = -1;
    engine = int'(data[26:25]);

    if (tm_ref_model::misrouted(data)) begin
      entry.on_time = 1'b1;
    end else begin
      entry.on_time = schedule(engine);
      if (cycle >= hold_from[engine] && cycle <= hold_until[engine])
        entry.on_time = 1'b0;
      tm_ref_model::candidate_nodes(data, index);
      for (int level = 0; level < 3; level++)
        node_accept_cycle[level][index[level]] = cycle;
    end

    if (race_active && race_touch(data)) begin
      if (int'(data[10:0]) != race_queue || int'(data[20:11]) != race_group || int'(data[26:21]) != race_port)
        fail($sformatf("bench: race candidate %012h leaves the race nodes", data));
      entry.deferred = 1'b1;
    end else if (!model.candidate(data, entry.tick, entry.expected)) begin
      fail($sformatf("bench: candidate %012h uses a node whose state the model does not know", data));
    end

    if (pending.size() == 0)
      progress_cycle = cycle;
    if (first_accept_cycle < 0)
      first_accept_cycle = cycle;
    pending.push_back(entry);
    accepted_count++;
    if (pending.size() > outstanding_max)
      outstanding_max = pending.size();
    if (pending.size() > MAX_OUTSTANDING)
      fail($sformatf("%0d candidates outstanding, more than the reorder buffer and output register hold", pending.size()));
  endfunction

  function automatic void check_result();
    pending_t head;
    longint latency;
    bit exact;

    if (res_valid !== 1'b1) begin
      if (holding)
        fail("res_valid fell before the held result was taken");
      holding = 1'b0;
      return;
    end
    if (pending.size() == 0) begin
      fail($sformatf("result %06h presented with no candidate outstanding", res_data));
      return;
    end
    head = pending[0];
    if (holding && res_data !== held_data)
      fail($sformatf("res_data changed from %06h to %06h while held", held_data, res_data));

    // Latency at first presentation
    if (head.first_present < 0) begin
      head.first_present = cycle;
      latency = cycle - head.accept_cycle;
      exact = head.on_time && res_ready_low_cycle < head.accept_cycle
              && prev_transfer_cycle < head.accept_cycle + LAT;
      if (exact) begin
        exact_count++;
        if (latency != LAT)
          fail($sformatf("candidate %012h accepted in cycle %0d: result after %0d cycles, expected %0d",
                         head.data, head.accept_cycle, latency, LAT));
      end else begin
        late_count++;
        if (latency < LAT)
          fail($sformatf("candidate %012h accepted in cycle %0d: result after %0d cycles, before LAT",
                         head.data, head.accept_cycle, latency));
      end
      if (latency > latency_max)
        latency_max = latency;
      pending[0] = head;
    end

    if (!want_res_ready) begin
      holding = 1'b1;
      held_data = res_data;
      return;
    end

    // Transfer
    holding = 1'b0;
    void'(pending.pop_front());
    prev_transfer_cycle = cycle;
    progress_cycle = cycle;
    checked_count++;
    if (head.deferred) begin
      head.expected = res_data;
      race_done.push_back(head);
    end else if (res_data !== head.expected) begin
      fail($sformatf("candidate %012h (tick %0d): result %06h, expected %06h", head.data, head.tick, res_data, head.expected));
    end
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (res_data[bit_index] === 1'b1)
        outcome_count[bit_index]++;
  endfunction

  // A clk reset drops everything in flight
  function automatic void clk_reset_flush();
    if (epoch_started && refresh_possible())
      model.forget_refills();
    foreach (pending[position])
      model.forget(pending[position].data);
    pending.delete();
    race_done.delete();
    epoch_started = 1'b0;
    clk_reset_acted = 1'b1;
    judge_from_cycle = cycle;
    tick_shift = 0;
    refresh_period = int'(REFRESH_PERIOD_RESET);
    refresh_period_min = int'(REFRESH_PERIOD_RESET);
    holding = 1'b0;
    clk_resets++;
  endfunction

  function automatic void start_epoch();
    epoch_started = 1'b1;
    epoch_cycle = cycle;
    clk_reset_acted = 1'b0;
    last_restamp_cycles = int'(cycle - rst_rise_cycle);
    if (last_restamp_cycles < RESTAMP_MIN_CYCLES || last_restamp_cycles > RESTAMP_MAX_CYCLES)
      fail($sformatf("cand_ready rose %0d cycles after rst_n, outside %0d to %0d",
                     last_restamp_cycles, RESTAMP_MIN_CYCLES, RESTAMP_MAX_CYCLES));
    model.restamp();
    first_accept_cycle = -1;
    prev_transfer_cycle = -NEVER;
    progress_cycle = cycle;
    foreach (slot[engine, phase])
      slot[engine][phase] = -NEVER;
    foreach (hold_from[engine]) begin
      hold_from[engine] = NEVER;
      hold_until[engine] = -NEVER;
    end
  endfunction

  always @(negedge clk) begin : monitor
    bit accepted;
    accepted = 1'b0;

    // Drive rst_n for this cycle
    if (rst_n !== want_rst_n) begin
      if (!want_rst_n) begin
        rst_fall_cycle = cycle;
        flush_pending = 1'b1;
      end else begin
        rst_rise_cycle = cycle;
      end
      rst_n = want_rst_n;
    end

    if (flush_pending && cycle >= rst_fall_cycle + RESET_OUTPUT_EDGES) begin
      flush_pending = 1'b0;
      clk_reset_flush();
    end

    // In reset and in the restamp pass
    if (clk_reset_acted && cycle >= judge_from_cycle) begin
      if (res_valid !== 1'b0)
        fail($sformatf("res_valid is %b during a clk reset or restamp pass", res_valid));
      if (cand_ready === 1'b1 && rst_n === 1'b1 && !flush_pending && cycle - rst_rise_cycle >= RESTAMP_MIN_CYCLES)
        start_epoch();
      else if (cand_ready !== 1'b0)
        fail($sformatf("cand_ready is %b during a clk reset or its restamp pass (rst_n fell in cycle %0d, rose in %0d)",
                       cand_ready, rst_fall_cycle, rst_rise_cycle));
    end

    // Normal operation
    if (!clk_reset_acted) begin
      if (cand_ready !== 1'b0 && cand_ready !== 1'b1)
        fail("cand_ready unknown");
      if (res_valid !== 1'b0 && res_valid !== 1'b1)
        fail("res_valid unknown");
      check_result();
      if (offer_valid && cand_ready === 1'b1) begin
        accepted = 1'b1;
        accept(offer_data);
      end
      if (pending.size() == 0)
        progress_cycle = cycle;
      else if (cycle - progress_cycle > RESULT_WAIT_LIMIT)
        fail($sformatf("no result for %0d cycles with %0d outstanding", RESULT_WAIT_LIMIT, pending.size()));
    end

    if (trace)
      $display("cycle %0d: offer %b %012h ready %b accepted %b result %b %06h res_ready %b pending %0d",
               cycle, offer_valid, offer_data, cand_ready, accepted, res_valid, res_data, want_res_ready,
               pending.size());

    // Drive inputs for this cycle
    accept_flag = accepted;
    if (!want_res_ready)
      res_ready_low_cycle = cycle;
    cand_valid = offer_valid;
    cand_data = offer_data;
    res_ready = want_res_ready;
    cycle++;
  end

  // ---------------------------------------------------------------------------
  // Clk-side sequence steps, called from any time

  int tag_counter = 0;

  function automatic bit [47:0] candidate(int queue, int group, int port, int length);
    bit [47:0] data;
    data[10:0] = 11'(queue);
    data[20:11] = 10'(group);
    data[26:21] = 6'(port);
    data[42:27] = 16'(length);
    data[47:43] = 5'(tag_counter);
    tag_counter++;
    return data;
  endfunction

  // Offer a candidate until it is accepted
  task automatic send(bit [47:0] data);
    offer_valid = 1'b1;
    offer_data = data;
    do
      @(posedge clk);
    while (!accept_flag);
    offer_valid = 1'b0;
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_epoch();
    @(posedge clk);
    while (!epoch_started)
      @(posedge clk);
  endtask

  task automatic drain();
    @(posedge clk);
    while (pending.size() != 0)
      @(posedge clk);
    clk_cycles(4);
  endtask

  // Return once the reset has released in the clk domain and its copy in
  // STATUS has settled, because a short pulse can reach STATUS late
  task automatic clk_reset_pulse(int low_cycles);
    @(posedge clk);
    want_rst_n = 1'b0;
    clk_cycles(low_cycles);
    want_rst_n = 1'b1;
    clk_cycles(RESET_OUTPUT_EDGES + 2);
    repeat (4) @(posedge pclk);
  endtask

  // ---------------------------------------------------------------------------
  // APB master: one process drives the bus at pclk falling edges and samples
  // just before rising ones. Sequences hand it requests through the stubs below.

  localparam int APB_TRANSFER = 0;
  localparam int APB_LOAD = 1;
  localparam int APB_TABLE_WRITE = 2;
  localparam int APB_TABLE_READ = 3;
  localparam int APB_TABLE_READ_RAW = 4;

  realtime apb_edge_time = -1.0;
  longint presetn_fall_edge = 0;
  longint presetn_rise_edge = 0;
  bit [31:0] shadow_addr = '0;
  bit [31:0] shadow_lo = '0;
  bit [31:0] shadow_hi = '0;
  longint apb_transfers = 0;

  // Request and answer
  int apb_requests = 0;
  int apb_served = 0;
  int request_kind = 0;
  bit request_write = 1'b0;
  bit [11:0] request_addr = '0;
  bit [31:0] request_wdata = '0;
  bit request_expect_error = 1'b0;
  bit request_checked = 1'b0;
  int request_max_waits = -1;
  int request_engine = 0;
  int request_code = 0;
  int request_index = 0;
  bit [63:0] request_word = '0;
  bit request_with_data = 1'b0;
  bit [31:0] answer_rdata = '0;
  bit answer_error = 1'b0;
  int answer_waits = 0;
  bit answer_abandoned = 1'b0;
  bit [63:0] answer_word = '0;
  longint answer_end_cycle = 0;

  function automatic bit apb_reset_acted();
    return presetn === 1'b0 && pclk_edges >= presetn_fall_edge + 2;
  endfunction

  task automatic apb_do_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                                 output bit [31:0] rdata, output bit error, output int waits,
                                 output bit abandoned);
    if ($realtime != apb_edge_time)
      @(negedge pclk);

    // Setup and access phases
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;

    waits = 0;
    abandoned = 1'b0;
    rdata = '0;
    error = 1'b0;
    forever begin
      #(APB_SAMPLE_NS);
      if (apb_reset_acted()) begin
        abandoned = 1'b1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0)
        fail("apb_pready unknown");
      @(negedge pclk);
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB %s of %03h waits more than %0d cycles", write ? "write" : "read", addr, APB_WAIT_LIMIT));
        abandoned = 1'b1;
        break;
      end
    end

    if (abandoned) begin
      // Keep the abandoned access up while presetn holds, to see that it gets no apb_pready
      repeat (2) begin
        @(negedge pclk);
        #(APB_SAMPLE_NS);
        if (apb_pready === 1'b1)
          fail("apb_pready for a transfer abandoned by presetn");
      end
    end else begin
      rdata = apb_prdata;
      error = apb_pslverr;
      if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
        fail($sformatf("apb_pslverr unknown on access to %03h", addr));
      if (!write && $isunknown(apb_prdata))
        fail($sformatf("apb_prdata %h unknown on read of %03h", apb_prdata, addr));
    end

    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_edge_time = $realtime;
    apb_transfers++;
  endtask

  // A transfer with its expected outcome; max_waits below 0 means any
  task automatic apb_checked(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                             output bit [31:0] rdata, input bit expect_error, input int max_waits);
    bit error;
    int waits;
    bit abandoned;
    apb_do_transfer(write, addr, wdata, rdata, error, waits, abandoned);
    if (abandoned)
      fail($sformatf("APB access to %03h abandoned", addr));
    else if (error != expect_error)
      fail($sformatf("APB %s of %03h: pslverr %b, expected %b", write ? "write" : "read", addr, error, expect_error));
    if (max_waits >= 0 && waits > max_waits)
      fail($sformatf("APB %s of %03h took %0d wait states, expected at most %0d",
                     write ? "write" : "read", addr, waits, max_waits));
  endtask

  function automatic bit [31:0] table_address(int engine, int code, int index);
    return (32'(engine) << 20) | (32'(code) << 16) | 32'(index);
  endfunction

  task automatic serve_load(int engine, int code, int index, bit [63:0] word, bit with_data);
    bit [31:0] address;
    bit [31:0] unused;
    address = table_address(engine, code, index);
    if (shadow_addr != address) begin
      apb_checked(1'b1, REG_TABLE_ADDR, address, unused, 1'b0, 0);
      shadow_addr = address;
    end
    if (with_data && shadow_lo != word[31:0]) begin
      apb_checked(1'b1, REG_TABLE_DATA_LO, word[31:0], unused, 1'b0, 0);
      shadow_lo = word[31:0];
    end
    if (with_data && shadow_hi != word[63:32]) begin
      apb_checked(1'b1, REG_TABLE_DATA_HI, word[63:32], unused, 1'b0, 0);
      shadow_hi = word[63:32];
    end
  endtask

  // No candidate on the node outstanding when the command began, nor accepted since
  function automatic bit node_quiet(int engine, int code, int index, longint start_cycle, bit busy_at_start);
    int level;
    level = code / 2;
    if (code > 5)
      return 1'b1;
    return !busy_at_start && node_accept_cycle[level][tm_ref_model::global_index(engine, level, index)] < start_cycle;
  endfunction

  function automatic bit node_outstanding(int engine, int code, int index);
    int level;
    int node_index;
    int nodes [3];
    if (code > 5)
      return 1'b0;
    level = code / 2;
    node_index = tm_ref_model::global_index(engine, level, index);
    foreach (pending[position])
      if (!tm_ref_model::misrouted(pending[position].data)) begin
        tm_ref_model::candidate_nodes(pending[position].data, nodes);
        if (nodes[level] == node_index)
          return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic bit race_node(int engine, int code, int index);
    int level;
    int node_index;
    level = code / 2;
    node_index = tm_ref_model::global_index(engine, level, index);
    return race_active && (level == 0 && node_index == race_queue || level == 1 && node_index == race_group
                           || level == 2 && node_index == race_port);
  endfunction

  // Hold the engine in the latency bookkeeping until a table command ends,
  // and return the oldest tick that the command can take
  function automatic longint hold_engine(int engine);
    longint tick_low;
    tick_low = now_tick();
    foreach (pending[position])
      if (int'(pending[position].data[26:25]) == engine && !tm_ref_model::misrouted(pending[position].data)) begin
        if (pending[position].tick < tick_low)
          tick_low = pending[position].tick;
        if (pending[position].accept_cycle >= cycle - 4)
          pending[position].on_time = 1'b0;
      end
    hold_from[engine] = cycle - 4;
    hold_until[engine] = NEVER;
    return tick_low;
  endfunction

  // Issue TABLE_CMD, holding the engine in the latency bookkeeping meanwhile
  task automatic serve_command(input int command, input int engine, output longint start_cycle,
                               output longint tick_low);
    bit [31:0] unused;
    bit error;
    int waits;
    bit abandoned;
    start_cycle = cycle;
    tick_low = hold_engine(engine);
    apb_do_transfer(1'b1, REG_TABLE_CMD, 32'(command), unused, error, waits, abandoned);
    hold_until[engine] = cycle + COMMAND_SETTLE_CYCLES;
    if (abandoned)
      fail($sformatf("TABLE_CMD %0d on engine %0d abandoned", command, engine));
    else if (error)
      fail($sformatf("TABLE_CMD %0d on engine %0d ended with pslverr", command, engine));
  endtask

  task automatic serve_table_write(int engine, int code, int index, bit [63:0] word);
    longint start_cycle;
    longint tick_low;
    bit busy;
    serve_load(engine, code, index, word, 1'b1);
    busy = node_outstanding(engine, code, index);
    serve_command(2, engine, start_cycle, tick_low);
    if (race_node(engine, code, index)) begin
      race_op_valid = 1'b1;
      race_op_write = 1'b1;
      race_op_engine = engine;
      race_op_code = code;
      race_op_index = index;
      race_op_word = word;
      race_op_start = start_cycle;
      race_op_end = cycle;
      race_op_tick = tick_low;
      race_op_tick_high = now_tick();
      return;
    end
    if (!node_quiet(engine, code, index, start_cycle, busy))
      fail($sformatf("bench: table write of engine %0d table %0d index %0d met a candidate", engine, code, index));
    model.table_write(engine, code, index, word, tick_low, now_tick(), refresh_possible());
  endtask

  task automatic serve_table_read(int engine, int code, int index, bit judge);
    longint start_cycle;
    longint tick_low;
    bit [31:0] low;
    bit [31:0] high;
    string why;
    bit busy;
    serve_load(engine, code, index, '0, 1'b0);
    busy = node_outstanding(engine, code, index);
    serve_command(1, engine, start_cycle, tick_low);
    answer_end_cycle = cycle;
    apb_checked(1'b0, REG_TABLE_DATA_LO, '0, low, 1'b0, 0);
    apb_checked(1'b0, REG_TABLE_DATA_HI, '0, high, 1'b0, 0);
    shadow_lo = low;
    shadow_hi = high;
    answer_word = {high, low};
    if (!judge)
      return;
    if (race_node(engine, code, index)) begin
      race_op_valid = 1'b1;
      race_op_write = 1'b0;
      race_op_engine = engine;
      race_op_code = code;
      race_op_index = index;
      race_op_word = answer_word;
      race_op_start = start_cycle;
      race_op_end = cycle;
      race_op_tick = now_tick();
      race_op_tick_high = race_op_tick;
      return;
    end
    if (!node_quiet(engine, code, index, start_cycle, busy))
      fail($sformatf("bench: table read of engine %0d table %0d index %0d met a candidate", engine, code, index));
    if (!model.table_read(engine, code, index, answer_word, now_tick(), refresh_possible(), why))
      fail($sformatf("table read of engine %0d table %0d index %0d: %s", engine, code, index, why));
    table_reads_checked++;
  endtask

  initial begin : apb_master
    forever begin
      wait (apb_served != apb_requests);
      case (request_kind)
        APB_TRANSFER: begin
          apb_do_transfer(request_write, request_addr, request_wdata, answer_rdata, answer_error, answer_waits,
                          answer_abandoned);
          if (request_checked) begin
            if (answer_abandoned)
              fail($sformatf("APB access to %03h abandoned", request_addr));
            else if (answer_error != request_expect_error)
              fail($sformatf("APB %s of %03h: pslverr %b, expected %b", request_write ? "write" : "read",
                             request_addr, answer_error, request_expect_error));
            if (request_max_waits >= 0 && answer_waits > request_max_waits)
              fail($sformatf("APB %s of %03h took %0d wait states, expected at most %0d",
                             request_write ? "write" : "read", request_addr, answer_waits, request_max_waits));
          end
        end
        APB_LOAD: serve_load(request_engine, request_code, request_index, request_word, request_with_data);
        APB_TABLE_WRITE: serve_table_write(request_engine, request_code, request_index, request_word);
        APB_TABLE_READ: serve_table_read(request_engine, request_code, request_index, 1'b1);
        default: serve_table_read(request_engine, request_code, request_index, 1'b0);
      endcase
      apb_served++;
    end
  end

  // Request stubs
  task automatic apb_call(int kind);
    request_kind = kind;
    apb_requests++;
    wait (apb_served == apb_requests);
  endtask

  task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error, output int waits,
                              output bit abandoned);
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_checked = 1'b0;
    apb_call(APB_TRANSFER);
    rdata = answer_rdata;
    error = answer_error;
    waits = answer_waits;
    abandoned = answer_abandoned;
  endtask

  task automatic reg_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, input bit expect_error, input int max_waits);
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_checked = 1'b1;
    request_expect_error = expect_error;
    request_max_waits = max_waits;
    apb_call(APB_TRANSFER);
    rdata = answer_rdata;
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit expect_error = 1'b0, int max_waits = -1);
    bit [31:0] unused;
    reg_access(1'b1, addr, data, unused, expect_error, max_waits);
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] expected, bit expect_error = 1'b0, int max_waits = -1);
    bit [31:0] data;
    reg_access(1'b0, addr, '0, data, expect_error, max_waits);
    if (data !== expected)
      fail($sformatf("APB read of %03h gave %08h, expected %08h", addr, data, expected));
  endtask

  task automatic load_table_registers(int engine, int code, int index, bit [63:0] word, bit with_data);
    request_engine = engine;
    request_code = code;
    request_index = index;
    request_word = word;
    request_with_data = with_data;
    apb_call(APB_LOAD);
  endtask

  task automatic table_write(int engine, int code, int index, bit [63:0] word);
    request_engine = engine;
    request_code = code;
    request_index = index;
    request_word = word;
    apb_call(APB_TABLE_WRITE);
  endtask

  task automatic check_node(int engine, int code, int index);
    request_engine = engine;
    request_code = code;
    request_index = index;
    apb_call(APB_TABLE_READ);
  endtask

  // Read a table word without judging it
  task automatic table_read_raw(input int engine, input int code, input int index, output bit [63:0] word,
                                output longint end_cycle);
    request_engine = engine;
    request_code = code;
    request_index = index;
    apb_call(APB_TABLE_READ_RAW);
    word = answer_word;
    end_cycle = answer_end_cycle;
  endtask

  task automatic wait_clk_status(bit value);
    bit [31:0] data;
    for (int attempt = 0; attempt < 100; attempt++) begin
      reg_access(1'b0, REG_STATUS, '0, data, 1'b0, 0);
      if (data[0] == value)
        return;
    end
    fail($sformatf("STATUS.CLK_RESET never became %b", value));
  endtask

  task automatic set_tick_shift(int value);
    reg_write(REG_TICK_SHIFT, 32'(value));
    if (epoch_started)
      fail("bench: TICK_SHIFT write ended after the restamp pass");
    tick_shift = value;
  endtask

  task automatic set_refresh_period(int value);
    reg_write(REG_REFRESH_PERIOD, 32'(value));
    refresh_period = value;
    if (value < refresh_period_min)
      refresh_period_min = value;
  endtask

  task automatic apb_reset_pulse(int low_cycles);
    @(posedge pclk);
    #2;
    presetn = 1'b0;
    presetn_fall_edge = pclk_edges;
    repeat (low_cycles) @(posedge pclk);
    #2;
    presetn = 1'b1;
    presetn_rise_edge = pclk_edges;
    shadow_addr = '0;
    shadow_lo = '0;
    shadow_hi = '0;
  endtask

  // Place the next APB setup phase in the first cycle after presetn has ended
  task automatic wait_apb_reset_end();
    do begin
      @(posedge pclk);
      #1;
    end while (pclk_edges < presetn_rise_edge + 2);
    @(negedge pclk);
    apb_edge_time = $realtime;
  endtask

  // ---------------------------------------------------------------------------
  // Words and node pools

  function automatic bit [63:0] config_word(longint rate, longint burst, longint quantum, bit [5:0] spare = '0);
    bit [63:0] word;
    word = '0;
    word[RATE_LSB +: RATE_W] = RATE_W'(rate);
    word[BURST_LSB +: BURST_W] = BURST_W'(burst);
    word[QUANTUM_LSB +: QUANTUM_W] = QUANTUM_W'(quantum);
    word[63:58] = spare;
    return word;
  endfunction

  // Fill last with a value that the engine must ignore
  int stale_last = 16'h5A5A;

  function automatic bit [63:0] state_word(longint tokens, longint deficit);
    bit [63:0] word;
    word = '0;
    word[TOKENS_LSB +: TOKENS_W] = TOKENS_W'(tokens);
    word[DEFICIT_LSB +: DEFICIT_W] = DEFICIT_W'(deficit);
    word[LAST_LSB +: LAST_W] = LAST_W'(stale_last);
    stale_last = stale_last + 40503;
    return word;
  endfunction

  function automatic int level_code(int level, bit configuration);
    return level * 2 + int'(configuration);
  endfunction

  // Write a node's configuration and then its state
  task automatic node_setup(int level, int node_index, bit [63:0] configuration, bit [63:0] state);
    int size;
    size = tm_ref_model::level_size(level);
    table_write(node_index / size, level_code(level, 1'b1), node_index % size, configuration);
    table_write(node_index / size, level_code(level, 1'b0), node_index % size, state);
  endtask

  task automatic node_config(int level, int node_index, bit [63:0] configuration);
    int size;
    size = tm_ref_model::level_size(level);
    table_write(node_index / size, level_code(level, 1'b1), node_index % size, configuration);
  endtask

  task automatic node_state(int level, int node_index, bit [63:0] state);
    int size;
    size = tm_ref_model::level_size(level);
    table_write(node_index / size, level_code(level, 1'b0), node_index % size, state);
  endtask

  task automatic node_check(int level, int node_index, bit configuration);
    int size;
    size = tm_ref_model::level_size(level);
    check_node(node_index / size, level_code(level, configuration), node_index % size);
  endtask

  int pool [3][4][32];
  int pool_size [3] = '{8, 4, 4};

  // Fill the pools and give every node a configuration near its demand in bytes per tick.
  // Offset 0 of every stride stays out of the pools, for nodes that traffic must not touch.
  task automatic pool_setup(int queues, int groups, int ports, int queue_demand, int group_demand, int port_demand);
    int count [3];
    int demand [3];
    int nodes;
    count[0] = queues;
    count[1] = groups;
    count[2] = ports;
    demand[0] = queue_demand;
    demand[1] = group_demand;
    demand[2] = port_demand;
    nodes = 0;
    for (int level = 0; level < 3; level++) begin
      int size;
      int stride;
      size = tm_ref_model::level_size(level);
      stride = size / count[level];
      pool_size[level] = count[level];
      for (int engine = 0; engine < 4; engine++)
        for (int member = 0; member < count[level]; member++)
          pool[level][engine][member] = engine * size + member * stride + random_range(1, stride - 1);
    end
    note($sformatf("setting up %0d queues, %0d groups and %0d ports on each engine", queues, groups, ports));
    for (int level = 0; level < 3; level++)
      for (int engine = 0; engine < 4; engine++)
        for (int member = 0; member < count[level]; member++) begin
          longint rate;
          longint burst;
          longint quantum;
          bit [5:0] spare;
          bit [63:0] state;
          rate = longint'(demand[level]) * FRACTION * random_range(20, 100) / 100;
          burst = random_range(2000, 16000);
          quantum = random_range(800, 3000);
          spare = 6'(random_word());
          state = state_word(TOKENS_FULL, random_range(0, 4000));
          node_setup(level, pool[level][engine][member], config_word(rate, burst, quantum, spare), state);
          nodes++;
        end
    note($sformatf("%0d nodes written", nodes));
  endtask

  function automatic int reserved(int level, int engine, int member);
    int size;
    size = tm_ref_model::level_size(level);
    return engine * size + member * (size / pool_size[level]);
  endfunction

  // Draw one random number per statement, because argument order differs between simulators
  function automatic bit [47:0] pool_candidate(int engine, int length);
    int member [3];
    for (int level = 0; level < 3; level++)
      member[level] = random_range(0, pool_size[level] - 1);
    return candidate(pool[0][engine][member[0]], pool[1][engine][member[1]], pool[2][engine][member[2]], length);
  endfunction

  function automatic bit candidate_known(bit [47:0] data);
    int index [3];
    if (tm_ref_model::misrouted(data))
      return 1'b1;
    tm_ref_model::candidate_nodes(data, index);
    for (int level = 0; level < 3; level++)
      if (!model.usable(level, index[level]))
        return 1'b0;
    return 1'b1;
  endfunction

  // Restore every pool node whose state a clk reset left unknown
  task automatic pool_repair();
    int repaired;
    repaired = 0;
    for (int level = 0; level < 3; level++)
      for (int engine = 0; engine < 4; engine++)
        for (int member = 0; member < pool_size[level]; member++)
          if (!model.node[level][pool[level][engine][member]].known) begin
            node_state(level, pool[level][engine][member], state_word(TOKENS_FULL, random_range(0, 4000)));
            repaired++;
          end
    note($sformatf("%0d pool nodes rewritten after the reset", repaired));
  endtask

  // ---------------------------------------------------------------------------
  // Traffic

  longint window_start = 0;
  longint window_end = 0;

  // One candidate per cycle with port[5:4] rotating, or drawn at random
  task automatic traffic(int count, bit rotate, bit known_only = 1'b0);
    window_start = -1;
    for (int number = 0; number < count; number++) begin
      bit [47:0] data;
      int engine;
      engine = rotate ? number % 4 : random_range(0, 3);
      data = pool_candidate(engine, random_range(64, 1518));
      if (known_only)
        while (!candidate_known(data)) begin
          engine = random_range(0, 3);
          data = pool_candidate(engine, random_range(64, 1518));
        end
      send(data);
      if (window_start < 0)
        window_start = cycle - 1;
    end
    window_end = cycle - 1;
  endtask

  // Traffic that keeps to nodes the model knows, and switches over while a clk reset drops it.
  // An armed sentinel is offered next, so that a candidate stands when cand_ready rises.
  bit traffic_stop = 1'b0;
  bit sentinel_armed = 1'b0;
  int sentinel [3];

  task automatic sentinel_setup();
    for (int level = 0; level < 3; level++) begin
      sentinel[level] = reserved(level, 0, 0);
      node_setup(level, sentinel[level], config_word(64 * FRACTION, 8000, 1000), state_word(TOKENS_FULL, 6000));
    end
  endtask

  task automatic arm_sentinel();
    wait (clk_reset_acted === 1'b1);
    sentinel_armed = 1'b1;
  endtask

  task automatic known_traffic();
    while (!traffic_stop) begin
      bit [47:0] data;
      int tries;
      tries = 0;
      if (sentinel_armed) begin
        data = candidate(sentinel[0], sentinel[1], sentinel[2], random_range(64, 1518));
        sentinel_armed = 1'b0;
      end else begin
        do begin
          int engine;
          engine = tries < 8 ? tag_counter % 4 : random_range(0, 3);
          data = pool_candidate(engine, random_range(64, 1518));
          tries++;
        end while (!candidate_known(data) && tries < 200);
      end
      if (!candidate_known(data)) begin
        @(posedge clk);
        continue;
      end
      offer_valid = 1'b1;
      offer_data = data;
      do begin
        @(posedge clk);
        if (!accept_flag && !candidate_known(offer_data)) begin
          offer_valid = 1'b0;
          break;
        end
      end while (!accept_flag && !traffic_stop);
      offer_valid = 1'b0;
    end
  endtask

  function automatic int rate_per_kcycle(longint count);
    return int'(count * 1000 / (window_end - window_start + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Race between a table command and candidates on one node triple

  task automatic race_begin(int queue, int group, int port);
    race_queue = queue;
    race_group = group;
    race_port = port;
    race_done.delete();
    race_op_valid = 1'b0;
    race_active = 1'b1;
  endtask

  // Find an order allowed by the interface that explains every result
  task automatic race_resolve();
    tm_ref_model::node_t saved [3];
    bit [63:0] saved_config [3];
    int nodes [3];
    int count;
    bit found;

    drain();
    race_active = 1'b0;
    if (!race_op_valid) begin
      fail("bench: race without a table command");
      return;
    end
    nodes[0] = race_queue;
    nodes[1] = race_group;
    nodes[2] = race_port;
    for (int level = 0; level < 3; level++) begin
      saved[level] = model.get_node(level, nodes[level]);
      saved_config[level] = model.config_word[level][nodes[level]];
    end
    count = race_done.size();
    found = 1'b0;

    for (int position = 0; position <= count && !found; position++) begin
      bit ok;
      string why;
      ok = 1'b1;
      // Candidates accepted before the command began go first, those after its end go last
      for (int number = 0; number < count; number++) begin
        if (number < position && race_done[number].accept_cycle > race_op_end)
          ok = 1'b0;
        if (number >= position && race_done[number].accept_cycle < race_op_start - 4)
          ok = 1'b0;
      end
      if (!ok)
        continue;
      for (int level = 0; level < 3; level++) begin
        model.set_node(level, nodes[level], saved[level]);
        model.config_word[level][nodes[level]] = saved_config[level];
      end
      for (int number = 0; number <= count && ok; number++) begin
        if (number == position) begin
          if (race_op_write)
            model.table_write(race_op_engine, race_op_code, race_op_index, race_op_word, race_op_tick,
                              race_op_tick_high, refresh_possible());
          else
            ok = model.table_read(race_op_engine, race_op_code, race_op_index, race_op_word, race_op_tick,
                                  refresh_possible(), why);
        end
        if (number < count && ok) begin
          bit [23:0] expected;
          void'(model.candidate(race_done[number].data, race_done[number].tick, expected));
          ok = expected === race_done[number].expected;
        end
      end
      if (ok) begin
        found = 1'b1;
        note($sformatf("race: table %s after %0d of %0d candidates", race_op_write ? "write" : "read", position, count));
      end
    end

    if (!found) begin
      foreach (race_done[number])
        $display("  race candidate %012h accepted in cycle %0d tick %0d: result %06h",
                 race_done[number].data, race_done[number].accept_cycle, race_done[number].tick,
                 race_done[number].expected);
      $display("  table %s %016h in cycles %0d to %0d", race_op_write ? "write" : "read", race_op_word,
               race_op_start, race_op_end);
      fail("no order allowed for a table command among candidates explains the results");
    end
    race_done.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Run start and end

  task automatic initial_resets();
    note($sformatf("run %s, clk period %0.3f ns, seed %0d", test_name, clk_period_ns, seed));
    fork
      begin
        repeat (4) @(posedge pclk);
        #2;
        presetn = 1'b1;
        presetn_rise_edge = pclk_edges;
      end
      begin
        @(posedge clk);
        clk_cycles(INITIAL_RESET_CYCLES);
        want_rst_n = 1'b1;
      end
    join
    wait_apb_reset_end();
  endtask

  task automatic start_run(int shift = 0, int period = int'(REFRESH_PERIOD_RESET));
    initial_resets();
    wait_clk_status(1'b0);
    if (shift != 0)
      set_tick_shift(shift);
    if (period != int'(REFRESH_PERIOD_RESET))
      set_refresh_period(period);
    wait_epoch();
    note($sformatf("cand_ready rose %0d cycles after rst_n", last_restamp_cycles));
  endtask

  task automatic finish_run();
    drain();
    if (race_active)
      fail("bench: race left open");
    note($sformatf("%0d candidates accepted, %0d results checked (%0d at exactly LAT, %0d later), %0d table reads checked",
                   accepted_count, checked_count, exact_count, late_count, table_reads_checked));
    note($sformatf("results with grant %0d, error %0d, token short %0d %0d %0d, deficit short %0d %0d %0d",
                   outcome_count[0], outcome_count[1], outcome_count[2], outcome_count[3], outcome_count[4],
                   outcome_count[5], outcome_count[6], outcome_count[7]));
    note($sformatf("%0d APB transfers, %0d clk resets", apb_transfers, clk_resets));
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    longint limit_us;
    limit_us = 300;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("watchdog: run %s still going after %0d us, cycle %0d, %0d accepted, %0d outstanding, offer %b",
             test_name, limit_us, cycle, accepted_count, pending.size(), offer_valid);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Runs


  function automatic bit [47:0] misrouted_candidate(int engine, int length);
    int other;
    other = (engine + random_range(1, 3)) % 4;
    case (random_range(0, 2))
      0: return candidate(pool[0][other][0], pool[1][engine][0], pool[2][engine][0], length);
      1: return candidate(pool[0][engine][0], pool[1][other][0], pool[2][engine][0], length);
      default: return candidate(pool[0][engine][0], pool[1][engine][0], pool[2][other][0], length);
    endcase
  endfunction

  // Expected result of the newest accepted candidate
  function automatic bit [23:0] last_expected();
    return pending[pending.size() - 1].expected;
  endfunction

  task automatic wait_cycle(longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  function automatic void figure_ns(string name, realtime value);
    $display("FIGURE %s %0d", name, longint'(value));
  endfunction

  // A state word that the model should hold, or, where the interface leaves
  // it open, the word that a write in doubt would have left
  task automatic check_state_either(int level, int node_index, bit [63:0] written, longint tick_low, longint tick_high);
    tm_ref_model::node_t saved;
    bit [63:0] word;
    string why;
    int size;
    int engine;
    int index;
    size = tm_ref_model::level_size(level);
    engine = node_index / size;
    index = node_index % size;
    saved = model.get_node(level, node_index);
    table_read_raw(engine, level_code(level, 1'b0), index, word, tick_high);
    if (model.table_read(engine, level_code(level, 1'b0), index, word, now_tick(), refresh_possible(), why)) begin
      note("the write in doubt was not done");
      return;
    end
    model.set_node(level, node_index, saved);
    model.table_write(engine, level_code(level, 1'b0), index, written, tick_low, now_tick(), 1'b0);
    if (model.table_read(engine, level_code(level, 1'b0), index, word, now_tick(), refresh_possible(), why)) begin
      note("the write in doubt was done");
      return;
    end
    fail($sformatf("state %016h of level %0d node %0d is neither the old word nor the written one (%s)",
                   word, level, node_index, why));
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload

  task automatic run_workload();
    int count;
    longint late_before;
    realtime load_start;
    realtime load_end;
    realtime idle_start;
    count = 8000;
    void'($value$plusargs("candidates=%d", count));
    start_run();
    pool_setup(8, 4, 4, 25, 50, 50);

    note($sformatf("workload: %0d candidates, port[5:4] rotating, res_ready high", count));
    clk_cycles(COMMAND_SETTLE_CYCLES + 8);
    late_before = late_count;
    latency_max = 0;
    load_start = $realtime;
    traffic(count, 1'b1);
    load_end = $realtime;
    drain();
    if (late_count != late_before)
      fail($sformatf("%0d workload results were later than LAT", late_count - late_before));
    if (window_end - window_start + 1 != count)
      fail($sformatf("%0d candidates took %0d cycles", count, window_end - window_start + 1));
    $display("FIGURE candidates_per_kcycle %0d", rate_per_kcycle(count));
    $display("FIGURE latency_cycles %0d", latency_max);
    figure_ns("load_start_ns", load_start);
    figure_ns("load_end_ns", load_end);

    // Leave the cluster idle with APB quiet
    note("idle: no candidates, APB quiet");
    idle_start = $realtime;
    clk_cycles(3000);
    figure_ns("idle_start_ns", idle_start);
    figure_ns("idle_end_ns", $realtime);
  endtask

  // ---------------------------------------------------------------------------
  // Random ports, stalls and misrouted candidates

  task automatic run_random();
    int count;
    count = 3000;
    void'($value$plusargs("candidates=%d", count));
    start_run();
    pool_setup(8, 4, 4, 25, 50, 50);

    note($sformatf("random ports: %0d candidates offered every cycle", count));
    traffic(count, 1'b0);
    $display("FIGURE random_candidates_per_kcycle %0d", rate_per_kcycle(count));
    drain();

    note("res_ready low for 40 cycles, twice, in full traffic");
    outstanding_max = 0;
    fork
      traffic(800, 1'b1);
      begin
        clk_cycles(200);
        want_res_ready = 1'b0;
        clk_cycles(40);
        want_res_ready = 1'b1;
        clk_cycles(200);
        want_res_ready = 1'b0;
        clk_cycles(40);
        want_res_ready = 1'b1;
      end
    join
    drain();
    note($sformatf("at most %0d results outstanding", outstanding_max));

    note("random gaps, lengths from 0, res_ready at random, misrouted candidates");
    traffic_stop = 1'b0;
    fork
      begin
        for (int number = 0; number < 1500; number++) begin
          bit [47:0] data;
          int engine;
          engine = random_range(0, 3);
          if (random_range(0, 15) == 0)
            data = misrouted_candidate(engine, random_range(0, 1518));
          else
            data = pool_candidate(engine, random_range(0, 1518));
          if (random_range(0, 3) == 0)
            clk_cycles(random_range(1, 6));
          send(data);
        end
        traffic_stop = 1'b1;
      end
      begin
        while (!traffic_stop) begin
          @(posedge clk);
          want_res_ready = random_range(0, 3) != 0;
        end
        want_res_ready = 1'b1;
      end
    join
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Read-modify-write hazards and misrouted candidates

  task automatic run_hazards();
    int queue [4];
    int queue_far [4];
    int group [4];
    int port [4];
    start_run(0, 0);
    note("REFRESH_PERIOD 0, so refresh passes run back to back");

    // Use the same low index bits on every engine, so that misrouting hits live nodes
    for (int engine = 0; engine < 4; engine++) begin
      queue[engine] = engine * 512 + 3;
      queue_far[engine] = engine * 512 + 300;
      group[engine] = engine * 256 + 7;
      port[engine] = engine * 16 + 2;
      node_setup(0, queue[engine], config_word(60 * FRACTION, 3000, 500), state_word(TOKENS_FULL, 1500));
      node_setup(0, queue_far[engine], config_word(12 * FRACTION, 2500, 400), state_word(TOKENS_FULL, 1200));
      node_setup(1, group[engine], config_word(20 * FRACTION, 5000, 3000), state_word(TOKENS_FULL, 2500));
      node_setup(2, port[engine], config_word(30 * FRACTION, 6000, 4000), state_word(TOKENS_FULL, 3500));
    end

    note("back-to-back candidates on one queue, group and port");
    for (int engine = 0; engine < 4; engine += 3) begin
      for (int number = 0; number < 24; number++)
        send(candidate(queue[engine], group[engine], port[engine], random_range(100, 700)));
      drain();
    end

    note("every fourth cycle on each engine's own queue, group and port");
    for (int number = 0; number < 400; number++) begin
      int engine;
      engine = number % 4;
      send(candidate(queue[engine], group[engine], port[engine], random_range(100, 700)));
    end
    drain();

    note("one engine at every spacing from 2 to 9 cycles");
    for (int spacing = 2; spacing <= 9; spacing++)
      for (int engine = 1; engine <= 2; engine++) begin
        for (int number = 0; number < 12; number++) begin
          send(candidate(number % 3 == 2 ? queue_far[engine] : queue[engine], group[engine], port[engine],
                         random_range(100, 700)));
          clk_cycles(spacing - 1);
        end
        clk_cycles(24);
      end
    drain();

    note("misrouted candidates among candidates on the nodes they name");
    for (int number = 0; number < 120; number++) begin
      int engine;
      int other;
      engine = number % 4;
      other = (engine + 1 + number / 4 % 3) % 4;
      case (number % 6)
        1: send(candidate(queue[other], group[engine], port[engine], random_range(300, 900)));
        3: send(candidate(queue[engine], group[other], port[engine], random_range(300, 900)));
        5: send(candidate(queue[engine], group[engine], port[other], random_range(300, 900)));
        default: send(candidate(queue[engine], group[engine], port[engine], random_range(300, 900)));
      endcase
    end
    drain();

    note("zero lengths among full traffic");
    for (int number = 0; number < 200; number++) begin
      int engine;
      int length;
      engine = number % 4;
      length = random_range(0, 1) == 0 ? 0 : random_range(100, 900);
      send(candidate(number % 8 < 4 ? queue[engine] : queue_far[engine], group[engine], port[engine], length));
    end
    drain();

    note("reading back every node");
    for (int engine = 0; engine < 4; engine++) begin
      node_check(0, queue[engine], 1'b0);
      node_check(0, queue_far[engine], 1'b0);
      node_check(1, group[engine], 1'b0);
      node_check(2, port[engine], 1'b0);
      node_check(2, port[engine], 1'b1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // One hot port, refresh at full speed

  task automatic run_hotport();
    int hot_port;
    int hot_queue [32];
    int hot_group [16];
    longint late_before;
    longint exact_before;
    start_run(0, 0);
    note("REFRESH_PERIOD 0, so refresh passes run back to back");
    pool_setup(4, 2, 2, 25, 50, 50);

    // Hot nodes on engine 0 away from its pool
    hot_port = reserved(2, 0, 1);
    for (int member = 0; member < 32; member++)
      hot_queue[member] = member * 16 + 8;
    for (int member = 0; member < 16; member++)
      hot_group[member] = member * 16 + 8;
    note("setting up the hot port with 32 queues and 16 groups");
    node_setup(2, hot_port, config_word(150 * FRACTION, 4000, 600, 6'h2A), state_word(TOKENS_FULL, 2000));
    foreach (hot_queue[member]) begin
      longint rate;
      bit [63:0] state;
      rate = longint'(random_range(4, 9)) * FRACTION;
      state = state_word(TOKENS_FULL, random_range(500, 3000));
      node_setup(0, hot_queue[member], config_word(rate, 3000, 800), state);
    end
    foreach (hot_group[member]) begin
      longint rate;
      bit [63:0] state;
      rate = longint'(random_range(9, 16)) * FRACTION;
      state = state_word(TOKENS_FULL, random_range(500, 3000));
      node_setup(1, hot_group[member], config_word(rate, 3000, 800), state);
    end

    note("hot port on engine 0, port[5:4] rotating, every latency checked");
    clk_cycles(COMMAND_SETTLE_CYCLES + 8);
    late_before = late_count;
    exact_before = exact_count;
    for (int number = 0; number < 4000; number++) begin
      int engine;
      engine = number % 4;
      if (engine == 0)
        send(candidate(hot_queue[number / 4 % 32], hot_group[number / 4 * 5 % 16], hot_port, random_range(64, 1518)));
      else
        send(pool_candidate(engine, random_range(64, 1518)));
    end
    drain();
    if (late_count != late_before)
      fail($sformatf("%0d results were later than LAT while refresh ran", late_count - late_before));
    note($sformatf("%0d results at exactly LAT", exact_count - exact_before));

    note("every candidate on the hot port, one offered each cycle");
    outstanding_max = 0;
    for (int number = 0; number < 200; number++)
      send(candidate(hot_queue[number % 32], hot_group[number % 16], hot_port, random_range(64, 1518)));
    drain();

    note("engine 0 offered a candidate every cycle, res_ready low for 40 cycles and then for 200");
    outstanding_max = 0;
    fork
      for (int number = 0; number < 160; number++)
        send(candidate(hot_queue[number % 32], hot_group[number * 3 % 16], hot_port, random_range(64, 1518)));
      begin
        clk_cycles(20);
        want_res_ready = 1'b0;
        clk_cycles(40);
        want_res_ready = 1'b1;
        clk_cycles(60);
        want_res_ready = 1'b0;
        clk_cycles(200);
        want_res_ready = 1'b1;
      end
    join
    drain();
    note($sformatf("at most %0d results outstanding", outstanding_max));

    // One engine takes a candidate every four cycles, so only the long stall fills the reorder buffer
    if (outstanding_max < ROB_DEPTH - DISPATCH_DEPTH)
      fail($sformatf("cand_ready held back with only %0d results outstanding", outstanding_max));

    // A table command stops the engine taking candidates, which fills its dispatch queue from the link alone
    note("engine 0 offered a candidate every cycle while table reads hold it");
    fork
      for (int number = 0; number < 120; number++)
        send(candidate(hot_queue[number % 32], hot_group[number * 5 % 16], hot_port, random_range(64, 1518)));
      for (int number = 0; number < 4; number++) begin
        clk_cycles(30);
        node_check(2, pool[2][0][number % pool_size[2]], 1'b1);
      end
    join
    drain();

    node_check(2, hot_port, 1'b0);
    node_check(0, hot_queue[0], 1'b0);
    node_check(1, hot_group[0], 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Field limits, then an idle gap of more than 2^16 ticks

  task automatic run_idle();
    int open_group [4];
    int open_port [4];
    int queue_zero;
    int queue_full;
    int queue_fast;
    int queue_stuck;
    int queue_slow;
    int queue_long;
    bit [63:0] open_config;
    longint start;
    longint gap;
    start_run();

    // Groups and ports that never hold a candidate back for long
    open_config = config_word(RATE_FULL, BURST_FULL, QUANTUM_FULL);
    for (int engine = 1; engine <= 2; engine++) begin
      open_group[engine] = engine * 256 + 100;
      open_port[engine] = engine * 16 + 9;
      node_setup(1, open_group[engine], open_config, state_word(TOKENS_FULL, DEFICIT_FULL));
      node_setup(2, open_port[engine], open_config, state_word(TOKENS_FULL, DEFICIT_FULL));
    end

    note("zero burst, rate and quantum");
    queue_zero = 2 * 512 + 10;
    node_setup(0, queue_zero, config_word(0, 0, 0), state_word(0, 0));
    send(candidate(queue_zero, open_group[2], open_port[2], 0));
    send(candidate(queue_zero, open_group[2], open_port[2], 1));
    send(candidate(queue_zero, open_group[2], open_port[2], 0));
    send(candidate(queue_zero, open_group[2], open_port[2], 65535));
    drain();
    node_check(0, queue_zero, 1'b0);

    note("full tokens, burst, deficit and quantum with maximum lengths");
    queue_full = 2 * 512 + 20;
    node_setup(0, queue_full, config_word(0, BURST_FULL, QUANTUM_FULL, 6'h3F), state_word(TOKENS_FULL, DEFICIT_FULL));
    node_check(0, queue_full, 1'b0);
    node_check(0, queue_full, 1'b1);
    for (int number = 0; number < 6; number++)
      send(candidate(queue_full, open_group[2], open_port[2], 65535));
    drain();
    node_check(0, queue_full, 1'b0);

    note("quantum 0 keeps a short deficit short");
    queue_stuck = 2 * 512 + 40;
    node_setup(0, queue_stuck, config_word(100 * FRACTION, 5000, 0), state_word(TOKENS_FULL, 100));
    for (int number = 0; number < 3; number++)
      send(candidate(queue_stuck, open_group[2], open_port[2], 500));
    drain();

    // Set last with a zero-length candidate while the rate is 0, then give the rate
    note("maximum rate: the refill product must not wrap");
    queue_fast = 2 * 512 + 30;
    node_setup(0, queue_fast, config_word(0, 70000, 1000), state_word(0, 65535));
    send(candidate(queue_fast, open_group[2], open_port[2], 0));
    start = cycle - 1;
    node_config(0, queue_fast, config_word(RATE_FULL, 70000, 1000));

    // After 64n + 1 ticks a product cut to 30 bits holds only about 4,096 bytes
    gap = ((cycle - start + 8) / 64 + 1) * 64 + 1;
    wait_cycle(start + gap);
    send(candidate(queue_fast, open_group[2], open_port[2], 65535));
    note($sformatf("refill over %0d ticks at the maximum rate", gap));
    if (last_expected()[2] !== 1'b0)
      fail("bench: the maximum-rate case does not tell a wrapped product from a correct one");
    drain();
    node_check(0, queue_fast, 1'b0);

    // Two nodes whose refill over the gap differs from a wrapped one
    note("setting up for the idle gap");
    queue_slow = 1 * 512 + 50;
    queue_long = 1 * 512 + 60;
    node_setup(0, queue_slow, config_word(0, 100, 100), state_word(0, 60000));
    node_setup(0, queue_long, config_word(0, 200000, 100), state_word(0, 65535));
    send(candidate(queue_slow, open_group[1], open_port[1], 0));
    send(candidate(queue_long, open_group[1], open_port[1], 0));
    start = now_tick();
    node_config(0, queue_slow, config_word(1, 100, 100));
    node_config(0, queue_long, config_word(FRACTION, 200000, 100));
    if (refresh_possible())
      fail("bench: setup ran into the first refresh pass");
    drain();

    note("idle for 66,000 cycles at TICK_SHIFT 0");
    clk_cycles(66000);
    gap = now_tick() - start;
    note($sformatf("candidates after %0d ticks", gap));
    if (gap < 65536 || gap >= 2 * 65536)
      fail("bench: the idle gap does not separate a wrapped refill");
    send(candidate(queue_slow, open_group[1], open_port[1], 16));
    if (last_expected()[2] !== 1'b0)
      fail("bench: the slow queue would be short even with the full refill");
    send(candidate(queue_long, open_group[1], open_port[1], 60000));
    if (last_expected()[2] !== 1'b0)
      fail("bench: the long queue would be short even with the full refill");
    drain();
    node_check(0, queue_slow, 1'b0);
    node_check(0, queue_long, 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Clk resets

  task automatic run_clk_reset();
    int quiet_queue;
    bit [63:0] old_word;
    bit [63:0] new_word;
    bit [31:0] unused;
    bit error;
    bit abandoned;
    int waits;

    start_run(2);
    note("TICK_SHIFT 2 from the restamp pass");
    pool_setup(8, 4, 4, 100, 200, 200);
    sentinel_setup();

    note("rst_n low for 300 cycles in full traffic");
    traffic_stop = 1'b0;
    fork
      known_traffic();
      begin
        clk_cycles(1500);
        fork
          clk_reset_pulse(300);
          arm_sentinel();
          begin
            wait_clk_status(1'b1);
            note("clk-domain accesses while rst_n is held");
            load_table_registers(0, 1, pool[0][0][0] % 512, config_word(1, 1, 1), 1'b1);
            reg_access(1'b1, REG_TABLE_CMD, 2, unused, 1'b1, 0);
            reg_access(1'b0, REG_TICK_SHIFT, '0, unused, 1'b1, 0);
            reg_access(1'b1, REG_REFRESH_PERIOD, 5, unused, 1'b1, 0);
            reg_expect(REG_STATUS, 1, 1'b0, 0);
          end
        join

        // Restamp pass
        wait_clk_status(1'b0);
        set_tick_shift(1);
        wait_epoch();
        @(posedge clk);
        if (first_accept_cycle != epoch_cycle)
          fail($sformatf("first candidate after the reset accepted in cycle %0d, cand_ready rose in cycle %0d",
                         first_accept_cycle, epoch_cycle));
        note("candidate accepted in the first cycle of cand_ready");
        pool_repair();
        clk_cycles(1500);

        note("rst_n low for 3 cycles in full traffic");
        fork
          clk_reset_pulse(3);
          arm_sentinel();
        join
        wait_epoch();
        @(posedge clk);
        if (first_accept_cycle != epoch_cycle)
          fail("first candidate after the short reset not accepted in the first cycle of cand_ready");
        pool_repair();
        clk_cycles(1000);
        traffic_stop = 1'b1;
      end
    join
    drain();

    note("rst_n pulse while a table write waits");
    quiet_queue = reserved(0, 1, 2);
    old_word = state_word(TOKENS_FULL, 1234);
    new_word = state_word(5000 * FRACTION, 4321);
    node_setup(0, quiet_queue, config_word(50 * FRACTION, 8000, 500), old_word);
    load_table_registers(1, 0, quiet_queue % 512, new_word, 1'b1);
    fork
      apb_transfer(1'b1, REG_TABLE_CMD, 2, unused, error, waits, abandoned);
      begin
        wait (apb_psel === 1'b1 && apb_penable === 1'b1);
        clk_reset_pulse(6);
      end
    join
    if (abandoned)
      fail("table write abandoned by a clk reset");
    note($sformatf("the waiting write ended with pslverr %b", error));

    // A table command in the restamp pass waits for the pass to end
    wait_clk_status(1'b0);
    if (epoch_started)
      fail("bench: restamp pass over before the read-back");
    check_state_either(0, quiet_queue, new_word, 0, 0);
    if (!epoch_started)
      fail("table read ended inside the restamp pass");
    node_check(0, quiet_queue, 1'b1);

    note("traffic after the resets");
    pool_repair();
    traffic(1000, 1'b1, 1'b1);
    drain();
    run_reset_sweep();
    run_reset_contention();
  endtask

  // ---------------------------------------------------------------------------
  // Clk reset swept across the flight of a lone candidate

  localparam int SWEEP_OTHERS_MAX = 5;
  localparam int SWEEP_FIRST = -2;
  localparam int SWEEP_LAST = 18;

  string engine_name [4] = '{"NW", "NE", "SW", "SE"};
  string level_name [3] = '{"queue", "group", "port"};
  string parity_name [2] = '{"even", "odd"};
  bit [63:0] sweep_word [4][3];

  // The swept candidate uses index 0 at every level, which the restamp pass visits before it
  // replaces any cache entry. Indices 1 to 5 of NW are the other nodes.
  function automatic int sweep_node(int level, int engine, int member);
    return engine * tm_ref_model::level_size(level) + member;
  endfunction

  task automatic sweep_read(int engine, int level, output bit [63:0] word);
    longint unused;
    table_read_raw(engine, level_code(level, 1'b0), 0, word, unused);
  endtask

  task automatic sweep_fail(string message);
    $error("clk reset sweep: %s", message);
    fail(message);
  endtask

  // Offer one candidate with nothing else in flight, pull rst_n low so that it is first sampled
  // low offset edges after the acceptance edge, and read the three nodes after the restamp pass
  task automatic sweep_point(int engine, int others, int parity, int offset, int low_cycles, output int charged);
    tm_ref_model::node_t old_node [3];
    tm_ref_model::node_t new_node [3];
    tm_ref_model::node_t state;
    bit [47:0] data;
    bit [63:0] word;
    int node [3];
    longint start;
    longint fall;
    longint accepted_before;
    longint checked_before;
    bit offered;
    bit fallen;
    bit accepted;
    bit delivered;
    bit expect_charge;
    string label;

    label = $sformatf("engine %s, %0d other nodes first, accepted in an %s cycle, rst_n first low at edge %0d",
                      engine_name[engine], others, parity_name[parity], offset);

    // Touch other nodes first, so that the candidate's levels take other cache entries
    for (int member = 1; member <= others; member++)
      send(candidate(sweep_node(0, engine, member), sweep_node(1, engine, member), sweep_node(2, engine, member),
                     random_range(64, 1518)));
    drain();

    for (int level = 0; level < 3; level++) begin
      node[level] = sweep_node(level, engine, 0);
      old_node[level] = model.get_node(level, node[level]);
    end
    data = candidate(node[0], node[1], node[2], random_range(64, 1518));

    // Count the parity from the first cycle of cand_ready after the restamp pass
    start = cycle + 4;
    if ((start - epoch_cycle) % 2 != parity)
      start++;
    fall = start + offset;
    accepted_before = accepted_count;
    checked_before = checked_count;

    // Offer the candidate and pull rst_n low, in either order
    offered = 1'b0;
    fallen = 1'b0;
    wait_cycle(fall < start ? fall : start);
    while (!offered || !fallen) begin
      if (cycle == fall) begin
        want_rst_n = 1'b0;
        fallen = 1'b1;
      end
      if (cycle == start) begin
        offer_valid = 1'b1;
        offer_data = data;
      end
      @(posedge clk);
      if (offer_valid && (accept_flag || clk_reset_acted)) begin
        offer_valid = 1'b0;
        offered = 1'b1;
      end
    end
    clk_cycles(low_cycles);
    want_rst_n = 1'b1;

    // Let the reset act before waiting for the pass, because a short pulse ends first
    while (!clk_reset_acted)
      @(posedge clk);
    accepted = accepted_count != accepted_before;
    delivered = checked_count != checked_before;
    if (accepted != (offset >= -1))
      sweep_fail($sformatf("%s: candidate %s", label, accepted ? "accepted" : "not accepted"));
    if (delivered != (offset >= LAT - 1))
      sweep_fail($sformatf("%s: result %s", label, delivered ? "delivered" : "not delivered"));
    wait_epoch();

    // The model charged the candidate when it was accepted
    for (int level = 0; level < 3; level++) begin
      new_node[level] = model.get_node(level, node[level]);
      if (accepted && (new_node[level].tokens == old_node[level].tokens
                       || new_node[level].deficit == old_node[level].deficit))
        sweep_fail($sformatf("bench: %s: the candidate is not granted", label));
    end

    // Compare every level with the rule, and a node that saw only the restamp with its last read
    expect_charge = accepted && offset >= tm_ref_model::reset_charge_edge(engine, parity);
    charged = 0;
    for (int level = 0; level < 3; level++) begin
      longint tokens;
      int deficit;
      sweep_read(engine, level, word);
      tokens = longint'(word[TOKENS_LSB +: TOKENS_W]);
      deficit = int'(word[DEFICIT_LSB +: DEFICIT_W]);
      if (accepted && tokens == new_node[level].tokens && deficit == new_node[level].deficit)
        charged++;
      state = expect_charge ? new_node[level] : old_node[level];
      if (tokens != state.tokens || deficit != state.deficit || word[LAST_LSB +: LAST_W] != '0)
        sweep_fail($sformatf("%s: %s tokens %0d deficit %0d last %0d, expected tokens %0d deficit %0d last 0 (%s)",
                             label, level_name[level], tokens, deficit, word[LAST_LSB +: LAST_W], state.tokens,
                             state.deficit, expect_charge ? "charged" : "not charged"));
      if (!accepted && word[47:0] != sweep_word[engine][level][47:0])
        sweep_fail($sformatf("%s: %s read %016h after a restamp pass alone, %016h before it",
                             label, level_name[level], word, sweep_word[engine][level]));
      sweep_word[engine][level] = word;
      state.tokens = tokens;
      state.deficit = deficit;
      state.last = 0;
      state.last_high = 0;
      state.known = 1'b1;
      state.last_known = 1'b1;
      model.set_node(level, node[level], state);
    end
  endtask

  task automatic sweep_series(int engine, int others, int parity, int first, int last);
    int charged;
    int charged_from;
    charged_from = last + 1;
    for (int offset = first; offset <= last; offset++) begin
      sweep_point(engine, others, parity, offset, offset & 1, charged);
      if (charged == 3 && charged_from > last)
        charged_from = offset;
    end
    note($sformatf("engine %s, %0d other nodes first, %s cycle: rst_n first low at edges %0d to %0d, charged from %0d",
                   engine_name[engine], others, parity_name[parity], first, last, charged_from));
  endtask

  task automatic run_reset_sweep();
    int charge_edge;

    note("clk reset swept across the flight of a lone candidate");
    for (int engine = 0; engine < 4; engine++)
      for (int member = 0; member <= (engine == 0 ? SWEEP_OTHERS_MAX : 0); member++)
        for (int level = 0; level < 3; level++)
          node_setup(level, sweep_node(level, engine, member), config_word(0, BURST_FULL, 1000),
                     state_word(TOKENS_FULL, DEFICIT_FULL));
    for (int engine = 0; engine < 4; engine++)
      for (int level = 0; level < 3; level++)
        sweep_read(engine, level, sweep_word[engine][level]);

    // Sweep every offset on NW, and the edge at the other parity
    sweep_series(0, 0, 0, SWEEP_FIRST, SWEEP_LAST);
    charge_edge = tm_ref_model::reset_charge_edge(0, 1);
    sweep_series(0, 0, 1, charge_edge - 2, charge_edge);

    // Touch one to five other nodes first, so that the candidate's levels land in every cache entry
    for (int others = 1; others <= SWEEP_OTHERS_MAX; others++) begin
      charge_edge = tm_ref_model::reset_charge_edge(0, others % 2);
      sweep_series(0, others, others % 2, charge_edge - 2, charge_edge);
    end

    // Sweep the edge on the other engines at both parities
    for (int engine = 1; engine < 4; engine++)
      for (int parity = 0; parity < 2; parity++) begin
        charge_edge = tm_ref_model::reset_charge_edge(engine, parity);
        sweep_series(engine, 0, parity, charge_edge - 2, charge_edge);
      end
  endtask

  // ---------------------------------------------------------------------------
  // Clk resets in contended traffic on all four engines

  // Refresh stays out of the window: REFRESH_PERIOD keeps its reset value at TICK_SHIFT 0, so no
  // pass starts before tick 16,384 of an epoch, and every reset lands within a few thousand ticks.
  localparam int CONTENTION_POINTS = 12;
  localparam int CONTENTION_LEAD_MAX = 5;

  int contention_count [3] = '{4, 2, 2};
  int contention_fall [CONTENTION_POINTS] = '{6, 11, 14, 17, 20, 23, 27, 31, 38, 52, 16, 25};
  int dropped_charged = 0;
  int dropped_uncharged = 0;

  // The contended nodes take indices from 0, which the restamp pass visits before it has replaced
  // the cache entries that the reset left. Lead candidates on nodes from index 8 move the contended
  // nodes to other cache entries from one reset to the next.
  function automatic int contention_node(int level, int engine, int member);
    return engine * tm_ref_model::level_size(level) + member;
  endfunction

  function automatic int lead_node(int level, int engine, int member);
    return engine * tm_ref_model::level_size(level) + 8 + member;
  endfunction

  function automatic bit [47:0] contention_candidate(int engine);
    int member [3];
    for (int level = 0; level < 3; level++)
      member[level] = random_range(0, contention_count[level] - 1);
    return candidate(contention_node(0, engine, member[0]), contention_node(1, engine, member[1]),
                     contention_node(2, engine, member[2]), random_range(64, 1518));
  endfunction

  task automatic contention_read(int engine, int level, int member, output bit [63:0] word);
    longint unused;
    int size;
    size = tm_ref_model::level_size(level);
    table_read_raw(engine, level_code(level, 1'b0), contention_node(level, engine, member) % size, word, unused);
  endtask

  // Offer one candidate per cycle, pull rst_n low offset cycles into the traffic, and after the
  // restamp pass find, for each engine, how many of its first candidates explain every node read
  task automatic contention_point(int point, int offset, int low_cycles, bit crowd);
    tm_ref_model::node_t saved [4][3][4];
    bit [47:0] sent [4][$];
    longint sent_tick [4][$];
    int order [$];
    int delivered [4];
    int charged [4];
    bit [63:0] word [4][3][4];
    longint start;
    longint fall;
    longint checked_before;
    int hot;
    int number;
    string summary;

    // Take three new cache entries on each engine for each lead candidate
    for (int member = 0; member < point % (CONTENTION_LEAD_MAX + 1); member++)
      for (int engine = 0; engine < 4; engine++)
        send(candidate(lead_node(0, engine, member), lead_node(1, engine, member), lead_node(2, engine, member),
                       random_range(64, 1518)));
    drain();

    // Save the model's nodes
    for (int engine = 0; engine < 4; engine++)
      for (int level = 0; level < 3; level++)
        for (int member = 0; member < contention_count[level]; member++)
          saved[engine][level][member] = model.get_node(level, contention_node(level, engine, member));

    // One engine takes two candidates in five in a crowded point, so its dispatch queue fills
    hot = point / 2 % 4;
    start = cycle + 2;
    fall = start + offset;
    checked_before = checked_count;
    number = 0;
    wait_cycle(start);
    while (!clk_reset_acted) begin
      if (cycle == fall) begin
        if (refresh_possible())
          fail("bench: a refresh pass may fall inside the contention window");
        want_rst_n = 1'b0;
      end
      if (cycle == fall + low_cycles)
        want_rst_n = 1'b1;
      if (!offer_valid) begin
        int engine;
        if (crowd)
          engine = number % 5 == 0 ? hot : number % 5 - 1;
        else
          engine = number % 4;
        offer_data = contention_candidate(engine);
        offer_valid = 1'b1;
      end
      @(posedge clk);
      if (accept_flag) begin
        int engine;
        engine = int'(offer_data[26:25]);
        sent[engine].push_back(offer_data);
        sent_tick[engine].push_back(pending[pending.size() - 1].tick);
        order.push_back(engine);
        offer_valid = 1'b0;
        number++;
      end
    end
    offer_valid = 1'b0;
    wait_cycle(fall + low_cycles);
    want_rst_n = 1'b1;

    // Results leave in acceptance order, so the delivered ones are the first accepted
    delivered = '{0, 0, 0, 0};
    for (int position = 0; position < int'(checked_count - checked_before); position++)
      delivered[order[position]]++;

    // Read every node after the restamp pass
    wait_epoch();
    for (int engine = 0; engine < 4; engine++)
      for (int level = 0; level < 3; level++)
        for (int member = 0; member < contention_count[level]; member++)
          contention_read(engine, level, member, word[engine][level][member]);

    // Replay each engine's candidates in order from the state before the traffic
    summary = "";
    for (int engine = 0; engine < 4; engine++) begin
      int best;
      int best_wrong;
      string best_why;
      charged[engine] = -1;
      best = -1;
      best_wrong = 100;
      best_why = "";
      for (int count = delivered[engine]; count <= sent[engine].size() && charged[engine] < 0; count++) begin
        int wrong;
        string why;
        for (int level = 0; level < 3; level++)
          for (int member = 0; member < contention_count[level]; member++)
            model.set_node(level, contention_node(level, engine, member), saved[engine][level][member]);
        for (int position = 0; position < count; position++) begin
          bit [23:0] unused;
          void'(model.candidate(sent[engine][position], sent_tick[engine][position], unused));
        end
        wrong = 0;
        why = "";
        for (int level = 0; level < 3; level++)
          for (int member = 0; member < contention_count[level]; member++) begin
            tm_ref_model::node_t state;
            longint tokens;
            int deficit;
            state = model.get_node(level, contention_node(level, engine, member));
            tokens = longint'(word[engine][level][member][TOKENS_LSB +: TOKENS_W]);
            deficit = int'(word[engine][level][member][DEFICIT_LSB +: DEFICIT_W]);
            if (tokens != state.tokens || deficit != state.deficit) begin
              if (wrong == 0)
                why = $sformatf("%s %0d tokens %0d deficit %0d, expected tokens %0d deficit %0d", level_name[level],
                                contention_node(level, engine, member), tokens, deficit, state.tokens, state.deficit);
              wrong++;
            end
          end
        if (wrong == 0) begin
          charged[engine] = count;
        end else if (wrong < best_wrong) begin
          best = count;
          best_wrong = wrong;
          best_why = why;
        end
      end
      if (charged[engine] < 0) begin
        best_why = $sformatf("The nearest, %0d charged, differs at %0d of them, first %s", best, best_wrong, best_why);
        fail($sformatf("contention reset %0d, engine %s: no prefix of its %0d candidates (%0d delivered) gives the nodes read. %s",
                       point, engine_name[engine], sent[engine].size(), delivered[engine], best_why));
      end else begin
        dropped_charged += charged[engine] - delivered[engine];
        dropped_uncharged += sent[engine].size() - charged[engine];
      end
      summary = {summary, $sformatf(" %s %0d of %0d", engine_name[engine], charged[engine], sent[engine].size())};
    end

    // Take the nodes over as read, with last 0 from the restamp pass
    for (int engine = 0; engine < 4; engine++)
      for (int level = 0; level < 3; level++)
        for (int member = 0; member < contention_count[level]; member++) begin
          tm_ref_model::node_t state;
          if (word[engine][level][member][LAST_LSB +: LAST_W] != '0)
            fail($sformatf("contention reset %0d: %s %0d last %0d after the restamp pass", point, level_name[level],
                           contention_node(level, engine, member), word[engine][level][member][LAST_LSB +: LAST_W]));
          state = saved[engine][level][member];
          state.tokens = longint'(word[engine][level][member][TOKENS_LSB +: TOKENS_W]);
          state.deficit = int'(word[engine][level][member][DEFICIT_LSB +: DEFICIT_W]);
          state.last = 0;
          state.last_high = 0;
          state.known = 1'b1;
          state.last_known = 1'b1;
          model.set_node(level, contention_node(level, engine, member), state);
        end
    note($sformatf("contention reset %0d%s: rst_n low in cycle %0d of the traffic for %0d, %0d results delivered, charged%s",
                   point, crowd ? " (crowded)" : "", offset, low_cycles, int'(checked_count - checked_before), summary));
  endtask

  task automatic run_reset_contention();
    note("clk resets in contended traffic on all four engines");

    // Lead nodes have rate 0, so that a refresh pass during their setup changes nothing
    for (int engine = 0; engine < 4; engine++)
      for (int member = 0; member < CONTENTION_LEAD_MAX; member++)
        for (int level = 0; level < 3; level++)
          node_setup(level, lead_node(level, engine, member), config_word(0, BURST_FULL, 1000),
                     state_word(TOKENS_FULL, DEFICIT_FULL));

    // Set up four queues, two groups and two ports on each engine early in an epoch
    clk_reset_pulse(4);
    wait_epoch();
    for (int engine = 0; engine < 4; engine++)
      for (int level = 0; level < 3; level++)
        for (int member = 0; member < contention_count[level]; member++) begin
          longint rate;
          longint burst;
          longint tokens;
          longint deficit;
          longint quantum;
          rate = random_range(1, 400);
          burst = 240000;
          tokens = random_range(100000, 200000);
          deficit = random_range(100000, 200000);
          quantum = random_range(800, 3000);

          // Queue 2 runs short of tokens at its cap and queue 3 short of deficit
          if (level == 0 && member == 2) begin
            rate = FRACTION;
            burst = 3000;
            tokens = 1000;
          end
          if (level == 0 && member == 3) begin
            deficit = 300;
            quantum = 400;
          end
          node_setup(level, contention_node(level, engine, member), config_word(rate, burst, quantum),
                     state_word(tokens * FRACTION, deficit));
        end

    // Let the restamp pass give every node a known last
    clk_reset_pulse(4);
    wait_epoch();
    for (int point = 0; point < CONTENTION_POINTS; point++)
      contention_point(point, contention_fall[point], 1 + point % 4, point % 2);

    note($sformatf("%0d dropped candidates charged and %0d not", dropped_charged, dropped_uncharged));
    if (dropped_charged == 0 || dropped_uncharged == 0)
      fail("bench: the contention resets missed the window in which dropped candidates are charged");
  endtask

  // ---------------------------------------------------------------------------
  // APB resets

  task automatic run_apb_reset();
    int node_a;
    int node_b;
    int node_c;
    bit [63:0] new_word;
    bit [31:0] unused;
    bit error;
    bit abandoned;
    int waits;
    longint tick_low;

    start_run(3);
    note("TICK_SHIFT 3 from the restamp pass");
    pool_setup(8, 4, 4, 200, 400, 400);

    note("presetn pulse in full traffic");
    traffic_stop = 1'b0;
    fork
      known_traffic();
      begin
        repeat (50) @(posedge pclk);
        apb_reset_pulse(5);
        wait_apb_reset_end();
        reg_expect(REG_TABLE_ADDR, 0, 1'b0, 0);
        reg_expect(REG_TABLE_DATA_LO, 0, 1'b0, 0);
        reg_expect(REG_TABLE_DATA_HI, 0, 1'b0, 0);
        reg_expect(REG_TICK_SHIFT, 3);
        repeat (100) @(posedge pclk);

        note("presetn pulse, then a clk-domain access in the first cycle after it");
        apb_reset_pulse(4);
        wait_apb_reset_end();
        reg_expect(REG_TICK_SHIFT, 3);
        reg_expect(REG_REFRESH_PERIOD, 32'(REFRESH_PERIOD_RESET));
        repeat (100) @(posedge pclk);
        traffic_stop = 1'b1;
      end
    join
    drain();

    // The restamp pass holds a table command long enough for presetn to catch it
    note("presetn while a table read waits for the restamp pass");
    node_a = pool[2][0][0];
    node_b = pool[0][1][0];
    clk_reset_pulse(4);
    wait_clk_status(1'b0);
    set_tick_shift(3);
    load_table_registers(0, 5, node_a % 16, '0, 1'b0);
    fork
      apb_transfer(1'b1, REG_TABLE_CMD, 1, unused, error, waits, abandoned);
      begin
        wait (apb_psel === 1'b1 && apb_penable === 1'b1);
        apb_reset_pulse(4);
      end
    join
    if (!abandoned)
      fail("bench: table read ended before presetn acted");
    wait_apb_reset_end();
    reg_expect(REG_TABLE_DATA_LO, 0, 1'b0, 0);
    node_check(0, node_b, 1'b1);
    if (!epoch_started)
      fail("bench: restamp pass still running after the read-back");

    note("presetn while a table write waits for the restamp pass");
    node_c = reserved(0, 2, 3);
    node_setup(0, node_c, config_word(0, 9000, 300), state_word(TOKENS_FULL, 777));
    new_word = state_word(4000 * FRACTION, 888);
    clk_reset_pulse(4);
    wait_clk_status(1'b0);
    set_tick_shift(3);
    load_table_registers(2, 0, node_c % 512, new_word, 1'b1);
    tick_low = 0;
    fork
      apb_transfer(1'b1, REG_TABLE_CMD, 2, unused, error, waits, abandoned);
      begin
        wait (apb_psel === 1'b1 && apb_penable === 1'b1);
        apb_reset_pulse(4);
      end
    join
    if (!abandoned)
      fail("bench: table write ended before presetn acted");
    wait_apb_reset_end();
    reg_expect(REG_TABLE_ADDR, 0, 1'b0, 0);
    wait_epoch();
    check_state_either(0, node_c, new_word, tick_low, now_tick());

    note("traffic after the resets at TICK_SHIFT 3");
    pool_repair();
    traffic(1000, 1'b1, 1'b1);
    drain();
    reg_expect(REG_TICK_SHIFT, 3);
  endtask

  // ---------------------------------------------------------------------------
  // Registers, table commands, errors and races

  task automatic race_case(int engine, int code, bit write_op, bit [63:0] word, int delay);
    int queue;
    int group;
    int port;
    int level;
    int node_index;
    queue = reserved(0, engine, 1);
    group = reserved(1, engine, 1);
    port = reserved(2, engine, 1);
    node_setup(0, queue, config_word(0, 5000, 800), state_word(TOKENS_FULL, 3000));
    node_setup(1, group, config_word(0, 7000, 900), state_word(TOKENS_FULL, 4000));
    node_setup(2, port, config_word(0, 9000, 1000), state_word(TOKENS_FULL, 5000));
    level = code / 2;
    node_index = level == 0 ? queue : level == 1 ? group : port;
    if (write_op)
      load_table_registers(engine, code, node_index % tm_ref_model::level_size(level), word, 1'b1);
    else
      load_table_registers(engine, code, node_index % tm_ref_model::level_size(level), '0, 1'b0);

    race_begin(queue, group, port);
    fork
      begin
        for (int number = 0; number < 14; number++) begin
          send(candidate(queue, group, port, random_range(300, 900)));
          for (int other = 1; other < 6; other++)
            send(pool_candidate((engine + other) % 4 == engine ? (engine + 1) % 4 : (engine + other) % 4,
                                random_range(64, 1518)));
        end
      end
      begin
        clk_cycles(delay);
        if (write_op)
          table_write(engine, code, node_index % tm_ref_model::level_size(level), word);
        else
          check_node(engine, code, node_index % tm_ref_model::level_size(level));
      end
    join
    race_resolve();
  endtask

  task automatic run_apb();
    bit [31:0] unused;
    bit [63:0] word;
    int index_list [3][4];
    int group_zero;
    int port_zero;
    int queue_write;
    int open_group;
    int open_port;
    longint length;

    initial_resets();

    note("control registers in the restamp pass");
    wait_clk_status(1'b0);
    reg_expect(REG_TICK_SHIFT, 32'(TICK_SHIFT_RESET));
    reg_write(REG_TICK_SHIFT, 11, 1'b1);
    reg_write(REG_TICK_SHIFT, 32'hFFFF_FFF3);
    reg_expect(REG_TICK_SHIFT, 3);
    reg_write(REG_TICK_SHIFT, 15, 1'b1);
    reg_write(REG_TICK_SHIFT, 10);
    reg_expect(REG_TICK_SHIFT, 10);
    set_tick_shift(0);
    wait_epoch();

    note("pclk registers at reset and their fields");
    reg_expect(REG_STATUS, 0, 1'b0, 0);
    reg_expect(REG_TABLE_ADDR, 0, 1'b0, 0);
    reg_expect(REG_TABLE_DATA_LO, 0, 1'b0, 0);
    reg_expect(REG_TABLE_DATA_HI, 0, 1'b0, 0);
    reg_expect(REG_TABLE_CMD, 0, 1'b0, 0);
    reg_expect(REG_REFRESH_PERIOD, 32'(REFRESH_PERIOD_RESET));
    reg_write(REG_TABLE_ADDR, 32'hFFFF_FFFF, 1'b0, 0);
    reg_expect(REG_TABLE_ADDR, 32'h0037_01FF, 1'b0, 0);
    reg_write(REG_TABLE_DATA_LO, 32'hA5C3_0F96, 1'b0, 0);
    reg_write(REG_TABLE_DATA_HI, 32'h5A3C_F069, 1'b0, 0);
    reg_expect(REG_TABLE_DATA_LO, 32'hA5C3_0F96, 1'b0, 0);
    reg_expect(REG_TABLE_DATA_HI, 32'h5A3C_F069, 1'b0, 0);
    shadow_addr = 32'h0037_01FF;
    shadow_lo = 32'hA5C3_0F96;
    shadow_hi = 32'h5A3C_F069;
    set_refresh_period(32'h123);
    reg_write(REG_REFRESH_PERIOD, 32'hFFFF_C123);
    reg_expect(REG_REFRESH_PERIOD, 32'h0000_0123);
    set_refresh_period(int'(REFRESH_PERIOD_RESET));

    note("unmapped addresses");
    reg_expect(12'h00C, 0, 1'b1);
    reg_write(12'h00C, 32'hFFFF_FFFF, 1'b1);
    reg_expect(12'h020, 0, 1'b1);
    reg_expect(12'h800, 0, 1'b1);
    reg_write(12'hFFC, 32'h1, 1'b1);
    reg_expect(12'h002, 0, 1'b1);

    note("table words on every engine and table");
    index_list = '{'{0, 255, 256, 511}, '{0, 127, 128, 255}, '{0, 5, 10, 15}};
    for (int engine = 0; engine < 4; engine++)
      for (int level = 0; level < 3; level++)
        for (int member = 0; member < 4; member++) begin
          int index;
          longint field [6];
          index = index_list[level][member];
          foreach (field[number])
            field[number] = longint'(random_word());
          table_write(engine, level_code(level, 1'b1), index, config_word(field[0], field[1], field[2], 6'(field[3])));
          table_write(engine, level_code(level, 1'b0), index,
                      state_word(field[4] % TOKENS_FULL, field[5] % DEFICIT_FULL));
        end
    for (int engine = 0; engine < 4; engine++)
      for (int level = 0; level < 3; level++)
        for (int member = 0; member < 4; member++) begin
          check_node(engine, level_code(level, 1'b1), index_list[level][member]);
          check_node(engine, level_code(level, 1'b0), index_list[level][member]);
        end

    note("bad table commands change nothing");
    group_zero = 1 * 256;
    port_zero = 1 * 16;
    load_table_registers(1, 2, 256, state_word(12345, 678), 1'b1);
    reg_write(REG_TABLE_CMD, 2, 1'b1);
    load_table_registers(1, 4, 16, state_word(12345, 678), 1'b1);
    reg_write(REG_TABLE_CMD, 2, 1'b1);
    load_table_registers(1, 4, 511, state_word(12345, 678), 1'b1);
    reg_write(REG_TABLE_CMD, 2, 1'b1);
    load_table_registers(1, 6, 0, state_word(12345, 678), 1'b1);
    reg_write(REG_TABLE_CMD, 2, 1'b1);
    reg_write(REG_TABLE_CMD, 1, 1'b1);
    load_table_registers(1, 7, 0, state_word(12345, 678), 1'b1);
    reg_write(REG_TABLE_CMD, 1, 1'b1);
    load_table_registers(1, 1, 0, state_word(12345, 678), 1'b1);
    reg_write(REG_TABLE_CMD, 0, 1'b1);
    reg_write(REG_TABLE_CMD, 3, 1'b1);
    reg_expect(REG_TABLE_DATA_LO, shadow_lo, 1'b0, 0);
    reg_expect(REG_TABLE_DATA_HI, shadow_hi, 1'b0, 0);
    node_check(1, group_zero, 1'b0);
    node_check(2, port_zero, 1'b0);
    node_check(0, 1 * 512, 1'b1);

    pool_setup(8, 4, 4, 25, 50, 50);

    note("a candidate refills from the tick of a state write");
    queue_write = reserved(0, 3, 2);
    open_group = reserved(1, 3, 2);
    open_port = reserved(2, 3, 2);
    node_setup(1, open_group, config_word(RATE_FULL, BURST_FULL, QUANTUM_FULL), state_word(TOKENS_FULL, DEFICIT_FULL));
    node_setup(2, open_port, config_word(RATE_FULL, BURST_FULL, QUANTUM_FULL), state_word(TOKENS_FULL, DEFICIT_FULL));
    node_setup(0, queue_write, config_word(100 * FRACTION, 100000, 100), state_word(0, 60000));
    node_check(0, queue_write, 1'b0);
    clk_cycles(200);
    begin
      tm_ref_model::node_t state;
      state = model.get_node(0, queue_write);
      length = (100 * (now_tick() + 2 - state.last)) - 10;
    end
    send(candidate(queue_write, open_group, open_port, int'(length)));
    drain();

    note("table commands racing candidates on one node");
    for (int number = 0; number < 8; number++) begin
      bit [63:0] race_word [8];
      int race_engine [8];
      int race_code [8];
      int race_delay [8];
      race_engine = '{0, 1, 2, 3, 0, 1, 2, 3};
      race_code = '{0, 2, 4, 1, 5, 0, 2, 4};
      race_delay = '{30, 45, 60, 40, 50, 35, 55, 12};
      race_word[0] = state_word(TOKENS_FULL, 2500);
      race_word[1] = state_word(TOKENS_FULL, 100);
      race_word[2] = state_word(TOKENS_FULL, 6000);
      race_word[3] = config_word(0, 1500, 2000);
      race_word[4] = config_word(0, 2000, 3000);
      race_word[5] = '0;
      race_word[6] = '0;
      race_word[7] = '0;
      race_case(race_engine[number], race_code[number], number < 5, race_word[number], race_delay[number]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Candidates on the refresh walker's nodes, and across pass starts

  localparam int WALK_BASE = 100;
  localparam int WALK_SPAN = 9;

  // A refresh with walker index WALK_BASE + position touches exactly these three nodes
  function automatic int walk_node(int level, int engine, int position);
    int size;
    size = tm_ref_model::level_size(level);
    return engine * size + (WALK_BASE + position) % size;
  endfunction

  function automatic bit [47:0] walk_candidate(int engine, int position, int length);
    return candidate(walk_node(0, engine, position), walk_node(1, engine, position), walk_node(2, engine, position),
                     length);
  endfunction

  task automatic run_refresh();
    int count;
    longint late_before;
    longint exact_before;
    start_run(0, 0);
    note("REFRESH_PERIOD 0, so refresh passes run back to back");

    // Demand above the rates keeps tokens below burst, so that every refill shows in them
    note($sformatf("setting up %0d queues, groups and ports on each engine", WALK_SPAN));
    for (int engine = 0; engine < 4; engine++)
      for (int position = 0; position < WALK_SPAN; position++)
        for (int level = 0; level < 3; level++) begin
          longint rate;
          longint burst;
          longint quantum;
          int deficit;
          rate = longint'(random_range(12 * int'(FRACTION), 16 * int'(FRACTION)));
          burst = random_range(2000, 3000);
          quantum = random_range(500, 1500);
          deficit = random_range(150000, 250000);
          node_setup(level, walk_node(level, engine, position), config_word(rate, burst, quantum),
                     state_word(TOKENS_FULL, deficit));
        end

    // Each candidate of an engine leaves one even slot to the walker, which then steps one index
    // while the candidates step two positions. Every crossing of the window therefore puts a
    // refresh at each distance from a candidate on the same nodes, two cycles behind it included.
    count = 6144;
    void'($value$plusargs("candidates=%d", count));
    note($sformatf("%0d candidates stepping through the window against the walker, port[5:4] rotating", count));
    clk_cycles(COMMAND_SETTLE_CYCLES + 8);
    late_before = late_count;
    for (int number = 0; number < count; number++)
      send(walk_candidate(number % 4, number / 4 * 2 % WALK_SPAN, random_range(300, 1200)));
    drain();
    if (late_count != late_before)
      fail($sformatf("%0d results were later than LAT while the walkers ran", late_count - late_before));

    note("reading back every window node");
    for (int engine = 0; engine < 4; engine++)
      for (int position = 0; position < WALK_SPAN; position++)
        for (int level = 0; level < 3; level++)
          node_check(level, walk_node(level, engine, position), 1'b0);

    note("single candidates to idle engines across pass starts, accepted in either phase");
    clk_cycles(COMMAND_SETTLE_CYCLES + 8);
    late_before = late_count;
    exact_before = exact_count;
    for (int number = 0; number < 4000; number++) begin
      int position;
      clk_cycles(random_range(0, 2));
      position = random_range(0, WALK_SPAN - 1);
      send(walk_candidate(number % 4, position, random_range(300, 1200)));
    end
    drain();
    if (late_count != late_before)
      fail($sformatf("%0d single candidates were later than LAT", late_count - late_before));
    note($sformatf("%0d results at exactly LAT", exact_count - exact_before));
  endtask

  // ---------------------------------------------------------------------------
  // One-cycle clk resets against clk-domain accesses

  task automatic short_clk_reset();
    @(posedge clk);
    want_rst_n = 1'b0;
    @(posedge clk);
    want_rst_n = 1'b1;
    clk_cycles(RESET_OUTPUT_EDGES + 2);
  endtask

  task automatic run_clk_reset_table();
    int delay_list [8];
    int node_index;
    int read_node;
    int answered;
    int refused;
    bit [63:0] new_word;
    bit [63:0] marker;
    bit [63:0] word;
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] data;
    bit [31:0] unused;
    bit error;
    bit read_error;
    bit abandoned;
    int waits;

    start_run();
    pool_setup(2, 2, 2, 50, 100, 100);

    // A write waiting for the restamp pass has not reached its engine, so the pulse must drop it
    note("one-cycle rst_n pulse while a table write waits for the restamp pass");
    delay_list = '{0, 2, 4, 7, 11, 17, 30, 60};
    foreach (delay_list[number]) begin
      longint tokens;
      node_index = reserved(0, number % 4, number / 4);
      tokens = longint'(random_range(1000, 9000)) * FRACTION;
      node_setup(0, node_index, config_word(0, 20000, 300), state_word(tokens, random_range(100, 9000)));
      new_word = state_word(TOKENS_FULL, 60000 + number);
      clk_reset_pulse(4);
      wait_clk_status(1'b0);
      load_table_registers(number % 4, 0, node_index % 512, new_word, 1'b1);
      fork
        apb_transfer(1'b1, REG_TABLE_CMD, 2, unused, error, waits, abandoned);
        begin
          wait (apb_psel === 1'b1 && apb_penable === 1'b1);
          clk_cycles(delay_list[number]);
          short_clk_reset();
        end
      join
      if (epoch_started)
        fail("bench: restamp pass over before the pulse");
      if (abandoned || !error)
        fail($sformatf("table write waiting for the restamp pass, rst_n pulse %0d cycles into it: pslverr %b",
                       delay_list[number], error));
      wait_clk_status(1'b0);
      node_check(0, node_index, 1'b0);
    end

    // Marker words in TABLE_DATA tell a refused read from one that answered
    note("rst_n pulse of two or three cycles swept across a table read");
    read_node = pool[2][2][0];
    answered = 0;
    refused = 0;
    for (int delay = 0; delay <= 60; delay++) begin
      wait_epoch();
      marker = {16'hC0DE, 16'(delay), 16'h5EED, 16'(delay)};
      load_table_registers(2, 5, read_node % 16, marker, 1'b1);
      fork
        apb_transfer(1'b1, REG_TABLE_CMD, 1, unused, error, waits, abandoned);
        begin
          wait (apb_psel === 1'b1 && apb_penable === 1'b1);
          clk_cycles(delay);
          clk_reset_pulse(2 + delay % 2);
        end
      join
      reg_access(1'b0, REG_TABLE_DATA_LO, '0, low, 1'b0, 0);
      reg_access(1'b0, REG_TABLE_DATA_HI, '0, high, 1'b0, 0);
      shadow_lo = low;
      shadow_hi = high;
      word = {high, low};
      if (abandoned) begin
        fail("table read abandoned by a clk reset");
      end else if (error) begin
        refused++;
        if (word !== marker)
          fail($sformatf("table read refused with rst_n %0d cycles into it, but TABLE_DATA changed from %016h to %016h",
                         delay, marker, word));
      end else begin
        answered++;
        if (word !== model.config_word[2][read_node])
          fail($sformatf("table read answered with rst_n %0d cycles into it: word %016h, expected %016h",
                         delay, word, model.config_word[2][read_node]));
      end
      wait_clk_status(1'b0);
    end
    note($sformatf("%0d reads answered, %0d refused", answered, refused));
    if (answered == 0 || refused == 0)
      fail("bench: the sweep did not cross the answer of the table read");

    // Each pulse returns TICK_SHIFT to 0, so a refused write must leave it there
    note("one-cycle rst_n pulse, then a TICK_SHIFT write at each pclk offset");
    answered = 0;
    refused = 0;
    for (int phase = 0; phase < 9; phase++)
      for (int offset = 0; offset < 5; offset++) begin
        int value;
        bit [31:0] expected;
        value = 1 + (phase * 5 + offset) % 10;
        @(posedge pclk);
        clk_cycles(phase);
        @(posedge clk);
        want_rst_n = 1'b0;
        @(posedge clk);
        want_rst_n = 1'b1;
        repeat (offset + 1) @(negedge pclk);
        apb_edge_time = $realtime;
        apb_transfer(1'b1, REG_TICK_SHIFT, 32'(value), unused, error, waits, abandoned);
        if (abandoned)
          fail("TICK_SHIFT write abandoned by a clk reset");
        expected = error ? 32'(TICK_SHIFT_RESET) : 32'(value);
        if (error)
          refused++;
        else
          answered++;

        apb_transfer(1'b0, REG_TICK_SHIFT, '0, data, read_error, waits, abandoned);
        if (!abandoned && !read_error && data !== expected)
          fail($sformatf("TICK_SHIFT write of %0d at pclk offset %0d, phase %0d: pslverr %b, next read gave %0d",
                         value, offset, phase, error, data));
        wait_clk_status(1'b0);
        reg_expect(REG_TICK_SHIFT, expected);
        reg_expect(REG_REFRESH_PERIOD, 32'(REFRESH_PERIOD_RESET));
        if (epoch_started)
          fail("bench: restamp pass over before the TICK_SHIFT checks");
        tick_shift = int'(expected);
      end
    note($sformatf("%0d writes answered, %0d refused", answered, refused));
    if (answered == 0 || refused == 0)
      fail("bench: the offsets did not cross the end of the clk reset");

    note("traffic at the TICK_SHIFT left by the last write");
    wait_epoch();
    traffic(1000, 1'b1, 1'b1);
    drain();

    note("one-cycle rst_n pulse in full traffic");
    sentinel_setup();
    traffic_stop = 1'b0;
    fork
      known_traffic();
      begin
        clk_cycles(300);
        fork
          short_clk_reset();
          arm_sentinel();
        join
        wait_epoch();
        @(posedge clk);
        if (first_accept_cycle != epoch_cycle)
          fail("first candidate after the one-cycle reset not accepted in the first cycle of cand_ready");
        pool_repair();
        clk_cycles(500);
        traffic_stop = 1'b1;
      end
    join
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // APB resets against waiting table commands

  // Issue TABLE_CMD and pull presetn low a number of pclk cycles after the setup phase
  task automatic command_under_apb_reset(input int command, input int engine, input int delay,
                                         output bit abandoned, output longint tick_low);
    bit [31:0] unused;
    bit error;
    int waits;
    tick_low = hold_engine(engine);
    fork
      apb_transfer(1'b1, REG_TABLE_CMD, 32'(command), unused, error, waits, abandoned);
      begin
        wait (apb_psel === 1'b1);
        repeat (delay) @(posedge pclk);
        apb_reset_pulse(4);
      end
    join
    hold_until[engine] = cycle + COMMAND_SETTLE_CYCLES;
    if (!abandoned)
      note($sformatf("TABLE_CMD %0d ended with pslverr %b before presetn acted", command, error));
    wait_apb_reset_end();
  endtask

  task automatic run_apb_reset_table();
    bit [63:0] new_word;
    int read_node;
    bit abandoned;
    longint tick_low;

    start_run(5);
    note("TICK_SHIFT 5 from the restamp pass");
    pool_setup(4, 2, 2, 100, 200, 200);
    for (int member = 0; member < pool_size[0]; member++)
      if (pool[0][0][member] == 0 || pool[0][0][member] == 7)
        fail("bench: traffic uses queue 0 or 7 of engine 0");

    // A command built from the cleared TABLE_ADDR and data would write zeros to queue 0 of engine 0
    node_setup(0, 0, config_word(0, 20000, 300), state_word(12345 * FRACTION, 4321));
    node_setup(0, 7, config_word(0, 20000, 300), state_word(2222 * FRACTION, 1111));
    read_node = pool[2][0][0];

    // Offer one candidate to engine 0 later each time, so that the write waits longer or shorter
    // for the engine, and pull presetn low before, as or after the command reaches the clk side
    note("presetn while a table write to queue 7 waits for a busy engine");
    for (int delay = 6; delay <= 16; delay++) begin
      new_word = state_word(longint'(3000 + delay) * FRACTION, 500 + delay);
      load_table_registers(0, 0, 7, new_word, 1'b1);
      fork
        command_under_apb_reset(2, 0, delay % 3, abandoned, tick_low);
        begin
          wait (apb_psel === 1'b1);
          clk_cycles(delay);
          send(pool_candidate(0, random_range(64, 1518)));
        end
      join
      node_check(0, 0, 1'b0);
      check_state_either(0, 7, new_word, tick_low, now_tick());
    end
    drain();

    note("presetn while a table read waits for a busy engine, then TICK_SHIFT at once");
    traffic_stop = 1'b0;
    fork
      known_traffic();
      begin
        clk_cycles(200);
        for (int number = 0; number < 4; number++) begin
          load_table_registers(0, 5, read_node % 16, '0, 1'b0);
          command_under_apb_reset(1, 0, number % 2, abandoned, tick_low);
          reg_expect(REG_TICK_SHIFT, 5);
          reg_expect(REG_TABLE_DATA_LO, 0, 1'b0, 0);
          reg_expect(REG_TABLE_DATA_HI, 0, 1'b0, 0);
          clk_cycles(100);
        end
        traffic_stop = 1'b1;
      end
    join
    drain();
    reg_expect(REG_TABLE_DATA_LO, 0, 1'b0, 0);

    // The restamp pass holds a command for about 1,000 cycles, well past presetn
    note("presetn while a table write to queue 7 waits for the restamp pass");
    new_word = state_word(4444 * FRACTION, 2468);
    clk_reset_pulse(4);
    wait_clk_status(1'b0);
    set_tick_shift(5);
    load_table_registers(0, 0, 7, new_word, 1'b1);
    command_under_apb_reset(2, 0, 1, abandoned, tick_low);
    if (!abandoned)
      fail("bench: table write ended before presetn acted");
    node_check(0, 0, 1'b0);
    if (!epoch_started)
      fail("bench: restamp pass still running after the read-back");
    check_state_either(0, 7, new_word, 0, now_tick());

    // The pass ends a fixed number of cycles after rst_n rises, and the command issues about
    // 13 ns later, once the last restamp operations have left the engine. Releasing rst_n one
    // clk cycle later each time moves that issue across the pclk edge at which presetn clears
    // TABLE_ADDR and the data, 55 ns after the setup phase.
    note("presetn clearing a waiting table write as the restamp pass ends");
    for (int shift = 0; shift < 10; shift++) begin
      realtime pass_end;
      new_word = state_word(longint'(5000 + shift) * FRACTION, 700 + shift);
      @(posedge pclk);
      @(posedge clk);
      want_rst_n = 1'b0;
      clk_cycles(4 + shift);
      want_rst_n = 1'b1;
      pass_end = $realtime + (real'(last_restamp_cycles) + 0.5) * clk_period_ns;
      clk_cycles(RESET_OUTPUT_EDGES + 2);
      repeat (4) @(posedge pclk);
      wait_clk_status(1'b0);
      set_tick_shift(5);
      load_table_registers(0, 0, 7, new_word, 1'b1);
      do
        @(negedge pclk);
      while ($realtime + PCLK_PERIOD_NS + 55.0 <= pass_end + 17.0);
      apb_edge_time = $realtime;
      command_under_apb_reset(2, 0, 2, abandoned, tick_low);
      node_check(0, 0, 1'b0);
      check_state_either(0, 7, new_word, 0, now_tick());
    end

    note("presetn while a table read waits for the restamp pass, then TICK_SHIFT at once");
    clk_reset_pulse(4);
    wait_clk_status(1'b0);
    set_tick_shift(5);
    load_table_registers(0, 5, read_node % 16, '0, 1'b0);
    command_under_apb_reset(1, 0, 1, abandoned, tick_low);
    if (!abandoned)
      fail("bench: table read ended before presetn acted");
    reg_expect(REG_TICK_SHIFT, 5);
    if (epoch_started)
      fail("bench: restamp pass over before the TICK_SHIFT read");
    reg_expect(REG_TABLE_DATA_LO, 0, 1'b0, 0);
    reg_expect(REG_TABLE_DATA_HI, 0, 1'b0, 0);
    wait_epoch();
    clk_cycles(100);
    reg_expect(REG_TABLE_DATA_LO, 0, 1'b0, 0);
    reg_expect(REG_TABLE_DATA_HI, 0, 1'b0, 0);
    node_check(2, read_node, 1'b1);

    note("traffic after the resets at TICK_SHIFT 5");
    traffic(1000, 1'b1, 1'b1);
    drain();
    reg_expect(REG_TICK_SHIFT, 5);
  endtask

  // ---------------------------------------------------------------------------
  // Register fields, bank pairs and cache entries read back

  // Offer an APB read while presetn holds, and see it answered once presetn ends
  task automatic read_across_apb_reset(bit [11:0] addr, bit [31:0] expected);
    int waits;
    @(posedge pclk);
    #2;
    presetn = 1'b0;
    presetn_fall_edge = pclk_edges;
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = addr;
    apb_pwdata = '0;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (2) begin
      #(APB_SAMPLE_NS);
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready is %b while presetn holds", apb_pready));
      @(negedge pclk);
    end
    @(posedge pclk);
    #2;
    presetn = 1'b1;
    presetn_rise_edge = pclk_edges;
    shadow_addr = '0;
    shadow_lo = '0;
    shadow_hi = '0;

    waits = 0;
    forever begin
      @(negedge pclk);
      #(APB_SAMPLE_NS);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB read of %03h offered in presetn never answered", addr));
        break;
      end
    end
    if (pclk_edges < presetn_rise_edge + 2)
      fail($sformatf("APB read of %03h answered before presetn had ended", addr));
    if (apb_pslverr !== 1'b0 || apb_prdata !== expected)
      fail($sformatf("APB read of %03h offered in presetn: pslverr %b data %08h, expected %08h",
                     addr, apb_pslverr, apb_prdata, expected));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_edge_time = $realtime;
    apb_transfers++;
  endtask

  task automatic run_readback();
    int pattern [4];
    int lower;
    int upper;
    int cache_node [3][4][6];
    int cache_count [3];
    int pair_node [3][4][6];
    int pair_port [6] = '{0, 1, 3, 5, 7, 9};
    int product_queue [4];
    int product_group [4];
    int product_port [4];
    longint product_tick [4];

    initial_resets();

    note("TICK_SHIFT fields in the restamp pass");
    wait_clk_status(1'b0);
    pattern = '{5, 10, 4, 0};
    foreach (pattern[number]) begin
      reg_write(REG_TICK_SHIFT, 32'(pattern[number]), 1'b0);
      reg_expect(REG_TICK_SHIFT, 32'(pattern[number]));
    end
    set_tick_shift(3);
    wait_epoch();

    // A refill of 2^(30 + engine) units comes from one bit of the upper partial product alone,
    // so that it reaches the cap only if that bit is kept
    note("refill products with one bit at 2^30 and above");
    for (int engine = 0; engine < 4; engine++) begin
      product_queue[engine] = engine * 512 + 480;
      product_group[engine] = engine * 256 + 250;
      product_port[engine] = engine * 16 + 14;
      node_setup(1, product_group[engine], config_word(RATE_FULL, BURST_FULL, QUANTUM_FULL),
                 state_word(TOKENS_FULL, DEFICIT_FULL));
      node_setup(2, product_port[engine], config_word(RATE_FULL, BURST_FULL, QUANTUM_FULL),
                 state_word(TOKENS_FULL, DEFICIT_FULL));
      node_setup(0, product_queue[engine], config_word(0, BURST_FULL, 1000), state_word(0, DEFICIT_FULL));
    end
    for (int engine = 0; engine < 4; engine++) begin
      send(candidate(product_queue[engine], product_group[engine], product_port[engine], 0));
      product_tick[engine] = pending[pending.size() - 1].tick;
    end
    for (int engine = 0; engine < 4; engine++)
      node_config(0, product_queue[engine], config_word(longint'(1) << 22, BURST_FULL, 1000));
    for (int engine = 0; engine < 4; engine++) begin
      wait_cycle(epoch_cycle + ((product_tick[engine] + (longint'(256) << engine)) << tick_shift));
      send(candidate(product_queue[engine], product_group[engine], product_port[engine], 65535));
      if (pending[pending.size() - 1].tick - product_tick[engine] > (longint'(256) << engine) + 3)
        fail("bench: refill case sent too late");
      if (last_expected()[2] !== 1'b0)
        fail("bench: refill case does not reach the cap");
    end
    drain();

    // An index below 256 must leave the word at the same index of the upper bank alone
    note("queue words in both banks of each pair");
    for (int engine = 0; engine < 4; engine++) begin
      upper = engine * 512 + 256 + 64 + engine;
      lower = upper - 256;
      node_setup(0, upper, config_word(0, 3000 + engine, 700 + engine, 6'h15), state_word(1000 * FRACTION, 900));
      node_setup(0, lower, config_word(0, 5000 + engine, 300 + engine, 6'h2A), state_word(2000 * FRACTION, 400));
      node_check(0, upper, 1'b1);
      node_check(0, upper, 1'b0);
      node_check(0, lower, 1'b1);
      node_check(0, lower, 1'b0);
      node_setup(0, lower, config_word(0, 6000 + engine, 200 + engine, 6'h33), state_word(3000 * FRACTION, 500));
      node_setup(0, upper, config_word(0, 2000 + engine, 800 + engine, 6'h0C), state_word(4000 * FRACTION, 600));
      node_check(0, lower, 1'b1);
      node_check(0, lower, 1'b0);
    end

    // Two candidates four cycles apart on three nodes that all miss the cache, so that the
    // second one finds the first one's update only in the entries that it allocated
    note("candidate pairs on nodes that have left the cache");
    for (int engine = 0; engine < 4; engine++)
      for (int member = 0; member < 6; member++) begin
        pair_node[0][engine][member] = engine * 512 + member * 16 + 5;
        pair_node[1][engine][member] = engine * 256 + member * 8 + 3;
        pair_node[2][engine][member] = engine * 16 + pair_port[member];
        for (int level = 0; level < 3; level++) begin
          longint quantum;
          longint deficit;
          quantum = random_range(500, 3000);
          deficit = random_range(1000, 4000);
          node_setup(level, pair_node[level][engine][member], config_word(0, BURST_FULL, quantum),
                     state_word(TOKENS_FULL, deficit));
        end
      end
    for (int round = 0; round < 3; round++) begin
      for (int member = 0; member < 6; member++)
        for (int copy = 0; copy < 2; copy++)
          for (int engine = 0; engine < 4; engine++)
            send(candidate(pair_node[0][engine][member], pair_node[1][engine][member], pair_node[2][engine][member],
                           random_range(800, 2500)));
      drain();
    end
    for (int engine = 0; engine < 4; engine++)
      for (int member = 0; member < 6; member++)
        for (int level = 0; level < 3; level++)
          node_check(level, pair_node[level][engine][member], 1'b0);

    // Sixteen nodes per engine fill the read-modify-write cache, and a table read returns
    // an entry that hits, so reading every node back checks every entry
    cache_count = '{6, 5, 5};
    note("setting up 16 nodes on each engine with random state below burst");
    for (int level = 0; level < 3; level++)
      for (int engine = 0; engine < 4; engine++)
        for (int member = 0; member < cache_count[level]; member++) begin
          longint rate;
          longint burst;
          longint quantum;
          longint tokens;
          longint deficit;
          int size;
          size = tm_ref_model::level_size(level);
          cache_node[level][engine][member] = engine * size + (size / 8) * (member + 1) + 2;
          rate = random_range(1, 63);
          burst = random_range(1 << 16, BURST_FULL);
          quantum = random_range(1, QUANTUM_FULL);
          tokens = longint'(random_word()) << 8;
          tokens = (tokens | longint'(random_range(0, 255))) % (burst * FRACTION);
          deficit = random_range(0, DEFICIT_FULL);
          node_setup(level, cache_node[level][engine][member], config_word(rate, burst, quantum),
                     state_word(tokens, deficit));
        end

    // Read the written words back first, so that the model learns the tick that each write took
    for (int engine = 0; engine < 4; engine++)
      for (int level = 0; level < 3; level++)
        for (int member = 0; member < cache_count[level]; member++)
          node_check(level, cache_node[level][engine][member], 1'b0);

    for (int round = 0; round < 3; round++) begin
      note($sformatf("cache round %0d: candidates on the 16 nodes, then every node read back", round));
      for (int number = 0; number < 96; number++) begin
        int engine;
        int step;
        engine = number % 4;
        step = number / 4 + round;
        send(candidate(cache_node[0][engine][step % 6], cache_node[1][engine][step % 5],
                       cache_node[2][engine][(step + round) % 5], random_range(0, 65535)));
      end
      drain();
      for (int engine = 0; engine < 4; engine++)
        for (int level = 0; level < 3; level++)
          for (int member = 0; member < cache_count[level]; member++)
            node_check(level, cache_node[level][engine][member], 1'b0);
    end
    if (refresh_possible())
      fail("bench: the cache rounds ran into a refresh pass");

    // Follow each one with a clk-domain read, which must wait for its own answer and not take
    // a reply left over from the reset
    note("APB reads offered while presetn holds");
    read_across_apb_reset(REG_STATUS, 0);
    reg_expect(REG_TICK_SHIFT, 3);
    read_across_apb_reset(REG_TICK_SHIFT, 3);
    reg_expect(REG_REFRESH_PERIOD, 32'(REFRESH_PERIOD_RESET));

    note("REFRESH_PERIOD fields");
    pattern = '{32'h2AAA, 32'h1555, 0, int'(REFRESH_PERIOD_RESET)};
    foreach (pattern[number]) begin
      set_refresh_period(pattern[number]);
      reg_expect(REG_REFRESH_PERIOD, 32'(pattern[number]));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    keep_going = $test$plusargs("keep_going");
    trace = $test$plusargs("trace");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(random_word());
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "hazards": run_hazards();
      "hotport": run_hotport();
      "idle": run_idle();
      "clk_reset": run_clk_reset();
      "apb_reset": run_apb_reset();
      "apb": run_apb();
      "refresh": run_refresh();
      "clk_reset_table": run_clk_reset_table();
      "apb_reset_table": run_apb_reset_table();
      "readback": run_readback();
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $error("unknown test");
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
