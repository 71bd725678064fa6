// Spine smoke test

`timescale 1ps / 1ps

module tb_spine_smoke;

  import tm_pkg::*;

  localparam int CLK_PERIOD = 1176;
  localparam int PCLK_PERIOD = 10000;
  localparam int READY_LIMIT = 1200;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        cand_valid = 1'b0;
  logic        cand_ready;
  logic [47:0] cand_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic [23:0] res_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [19:0] scan_out;

  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  tm_cluster dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .cand_valid  (cand_valid),
    .cand_ready  (cand_ready),
    .cand_data   (cand_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Candidate source and result scoreboard
  typedef struct {
    logic [47:0] data;
    longint      accepted;
    bit          timed;
  } entry_t;

  logic [47:0] offer [$];
  entry_t      expected [$];
  bit          timing_checked = 1'b1;
  int          ready_low = 0;
  int          results = 0;
  int          late = 0;
  int          mismatches = 0;

  always @(posedge clk) begin
    if (cand_valid && cand_ready) begin
      expected.push_back('{cand_data, cycle, timing_checked});
      void'(offer.pop_front());
    end
    if (cand_valid && !cand_ready && rst_n)
      ready_low++;
    if (offer.size() > 0) begin
      cand_valid <= 1'b1;
      cand_data <= offer[0];
    end else begin
      cand_valid <= 1'b0;
    end
  end

  function automatic logic [23:0] predict(input logic [47:0] data);
    logic [1:0] engine;
    logic       misrouted;
    logic       short;
    engine = data[26:25];
    misrouted = (data[10:9] != engine) || (data[20:19] != engine);
    short = (data[42:27] > 16'd4000);
    if (misrouted)
      return {data[10:0], data[47:43], 6'd0, 1'b1, 1'b0};
    else if (short)
      return {data[10:0], data[47:43], 3'b111, 3'b111, 1'b0, 1'b0};
    else
      return {data[10:0], data[47:43], 6'd0, 1'b0, 1'b1};
  endfunction

  always @(posedge clk) begin
    if (res_valid && res_ready) begin
      entry_t head;
      results++;
      if (expected.size() == 0) begin
        mismatches++;
        $display("FAIL result with no candidate outstanding: %h", res_data);
      end else begin
        head = expected.pop_front();
        if (res_data !== predict(head.data)) begin
          mismatches++;
          $display("FAIL result %h, expected %h (candidate %h)", res_data, predict(head.data), head.data);
        end
        if (head.timed && cycle - head.accepted != longint'(LAT)) begin
          late++;
          $display("FAIL latency %0d cycles for candidate %h", cycle - head.accepted, head.data);
        end
      end
    end
  end

  // Control outputs are never unknown after reset
  bit reset_seen = 1'b0;
  int unknown = 0;

  always @(posedge clk) begin
    if (reset_seen && $isunknown({cand_ready, res_valid, apb_pready, apb_pslverr}))
      unknown++;
  end

  // APB master
  bit apb_abandoned = 1'b0;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error);
    int wait_cycles = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      wait_cycles++;
    end while (!apb_pready && presetn && wait_cycles < 5000);
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_abandoned = !presetn;
    if (!apb_pready && presetn) begin
      failed++;
      $display("FAIL APB access to %h never answered", address);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error);
    logic [31:0] rdata;
    bit          error;
    apb(1'b1, address, wdata, rdata, error);
    check(error == expect_error, $sformatf("write %h to %h: pslverr %0d", wdata, address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] value, input bit expect_error);
    logic [31:0] rdata;
    bit          error;
    apb(1'b0, address, '0, rdata, error);
    check(error == expect_error && (expect_error || rdata == value),
          $sformatf("read %h: %h pslverr %0d, expected %h", address, rdata, error, value));
  endtask

  function automatic logic [31:0] table_address(input int engine, input logic [2:0] code, input int index);
    return (32'(engine) << 20) | (32'(code) << 16) | 32'(index);
  endfunction

  task automatic table_write(input int engine, input logic [2:0] code, input int index, input logic [63:0] word);
    apb_write(REG_TABLE_ADDR, table_address(engine, code, index), 1'b0);
    apb_write(REG_TABLE_DATA_LO, word[31:0], 1'b0);
    apb_write(REG_TABLE_DATA_HI, word[63:32], 1'b0);
    apb_write(REG_TABLE_CMD, 32'd2, 1'b0);
  endtask

  task automatic table_check(input int engine, input logic [2:0] code, input int index, input logic [63:0] word);
    apb_write(REG_TABLE_ADDR, table_address(engine, code, index), 1'b0);
    apb_write(REG_TABLE_CMD, 32'd1, 1'b0);
    apb_read(REG_TABLE_DATA_LO, word[31:0], 1'b0);
    apb_read(REG_TABLE_DATA_HI, word[63:32], 1'b0);
  endtask

  // Candidate fields
  function automatic logic [47:0] candidate(input int engine, input int queue, input int length,
                                            input int tag);
    logic [10:0] q;
    logic [9:0]  g;
    logic [5:0]  p;
    q = 11'(engine * 512 + queue);
    g = 10'(engine * 256);
    p = 6'(engine * 16);
    return {5'(tag), 16'(length), p, g, q};
  endfunction

  function automatic logic [47:0] misrouted(input int engine, input int tag);
    logic [47:0] data;
    data = candidate(engine, 0, 0, tag);
    data[10:9] = 2'(engine + 1);
    return data;
  endfunction

  task automatic wait_drained(input int limit);
    int count = 0;
    while ((offer.size() > 0 || expected.size() > 0) && count < limit) begin
      @(posedge clk);
      count++;
    end
    check(offer.size() == 0 && expected.size() == 0, "traffic drained");
  endtask

  task automatic wait_ready(output int cycles);
    cycles = 0;
    while (!cand_ready && cycles < READY_LIMIT * 4) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  logic [63:0] config_word;
  logic [63:0] state_word;
  int          ready_cycles;

  initial begin
    // Reset both domains
    $display("spine smoke: reset");
    repeat (4) @(posedge pclk);
    @(negedge pclk) presetn = 1'b1;
    @(negedge clk) rst_n = 1'b1;
    reset_seen = 1'b1;
    wait_ready(ready_cycles);
    $display("spine smoke: cand_ready after %0d cycles", ready_cycles);
    check(cand_ready && ready_cycles > 1024 && ready_cycles < READY_LIMIT, "cand_ready rises after the restamp pass");

    // Registers
    $display("spine smoke: registers");
    apb_read(REG_STATUS, 32'd0, 1'b0);
    apb_read(REG_TICK_SHIFT, 32'd0, 1'b0);
    apb_read(REG_REFRESH_PERIOD, 32'h3FFF, 1'b0);
    apb_write(REG_TICK_SHIFT, 32'd2, 1'b0);
    apb_read(REG_TICK_SHIFT, 32'd2, 1'b0);
    apb_write(REG_TICK_SHIFT, 32'd11, 1'b1);
    apb_read(REG_TICK_SHIFT, 32'd2, 1'b0);
    apb_write(REG_REFRESH_PERIOD, 32'd300, 1'b0);
    apb_read(REG_REFRESH_PERIOD, 32'd300, 1'b0);
    apb_read(12'h020, 32'd0, 1'b1);
    apb_read(REG_TABLE_CMD, 32'd0, 1'b0);
    apb_write(REG_TABLE_ADDR, table_address(1, 2, 256), 1'b0);
    apb_write(REG_TABLE_CMD, 32'd1, 1'b1);
    apb_write(REG_TABLE_ADDR, table_address(1, 6, 0), 1'b0);
    apb_write(REG_TABLE_CMD, 32'd2, 1'b1);
    apb_write(REG_TABLE_CMD, 32'd3, 1'b1);

    // Give the nodes 1 byte per tick, a burst of 2000 and 1000 bytes of tokens and deficit
    $display("spine smoke: tables");
    config_word = (64'd500 << 42) | (64'd2000 << 24) | 64'h1000;
    state_word = (64'd1000 << 30) | (64'd1000 << 12);
    for (int e = 0; e < 4; e++) begin
      for (int q = 0; q < 2; q++) begin
        table_write(e, TBL_QUEUE_CONFIG, q, config_word);
        table_write(e, TBL_QUEUE_STATE, q, state_word);
      end
      table_write(e, TBL_GROUP_CONFIG, 0, config_word);
      table_write(e, TBL_GROUP_STATE, 0, state_word);
      table_write(e, TBL_PORT_CONFIG, 0, config_word);
      table_write(e, TBL_PORT_STATE, 0, state_word);
      table_check(e, TBL_QUEUE_CONFIG, 1, config_word);
    end

    // Rotating traffic at one candidate per cycle
    $display("spine smoke: rotating traffic");
    for (int i = 0; i < 96; i++) begin
      if (i % 16 == 7)
        offer.push_back(misrouted(i % 4, i));
      else
        offer.push_back(candidate(i % 4, i % 2, 0, i));
    end
    wait_drained(400);
    check(ready_low == 0, $sformatf("cand_ready stayed high in rotating traffic (%0d low cycles)", ready_low));

    // One short candidate
    $display("spine smoke: short candidate");
    offer.push_back(candidate(2, 1, 60000, 5));
    wait_drained(100);

    // Results held back for 40 cycles
    $display("spine smoke: result stall");
    timing_checked = 1'b0;
    for (int i = 0; i < 120; i++)
      offer.push_back(candidate(i % 4, 0, 0, i));
    repeat (30) @(posedge clk);
    @(negedge clk) res_ready = 1'b0;
    repeat (40) @(posedge clk);
    @(negedge clk) res_ready = 1'b1;
    wait_drained(600);

    // One engine only
    $display("spine smoke: single engine");
    for (int i = 0; i < 24; i++)
      offer.push_back(candidate(3, i % 2, 0, i));
    wait_drained(600);

    // Table read while candidates flow
    $display("spine smoke: table read under traffic");
    for (int i = 0; i < 200; i++)
      offer.push_back(candidate(i % 4, 0, 0, i));
    table_check(0, TBL_GROUP_CONFIG, 0, config_word);
    wait_drained(2000);

    // Clk reset in traffic
    $display("spine smoke: clk reset in traffic");
    for (int i = 0; i < 100; i++)
      offer.push_back(candidate(i % 4, 1, 0, i));
    repeat (40) @(posedge clk);
    @(negedge clk) rst_n = 1'b0;
    repeat (3) @(posedge clk);
    offer.delete();
    expected.delete();
    repeat (20) @(posedge clk);
    apb_read(REG_STATUS, 32'd1, 1'b0);
    apb_write(REG_TICK_SHIFT, 32'd1, 1'b1);
    @(negedge clk) rst_n = 1'b1;
    wait_ready(ready_cycles);
    check(cand_ready, "cand_ready returns after a clk reset");
    apb_read(REG_TICK_SHIFT, 32'd0, 1'b0);
    timing_checked = 1'b1;
    for (int i = 0; i < 40; i++)
      offer.push_back(candidate(i % 4, 1, 0, i));
    wait_drained(200);

    // Refresh passes back to back at one tick per cycle
    $display("spine smoke: refresh under traffic");
    apb_write(REG_TICK_SHIFT, 32'd0, 1'b0);
    apb_write(REG_REFRESH_PERIOD, 32'd0, 1'b0);
    for (int i = 0; i < 400; i++)
      offer.push_back(candidate(i % 4, i % 2, 0, i));
    wait_drained(1000);
    timing_checked = 1'b0;
    for (int i = 0; i < 300; i++)
      offer.push_back(candidate($urandom_range(3), $urandom_range(1), 0, i));
    wait_drained(3000);
    timing_checked = 1'b1;

    // Table write while the clk domain is held in reset
    $display("spine smoke: table write during clk reset");
    @(negedge clk) rst_n = 1'b0;
    repeat (20) @(posedge clk);
    apb_read(REG_STATUS, 32'd1, 1'b0);
    apb_write(REG_TABLE_ADDR, table_address(1, TBL_QUEUE_CONFIG, 0), 1'b0);
    apb_write(REG_TABLE_DATA_LO, 32'hFFFF_0000, 1'b0);
    apb_write(REG_TABLE_CMD, 32'd2, 1'b1);
    @(negedge clk) rst_n = 1'b1;

    // A short clk reset while a table write waits for the restamp pass
    $display("spine smoke: clk reset pulse during a pending table write");
    repeat (60) @(posedge clk);
    fork
      apb_write(REG_TABLE_CMD, 32'd2, 1'b1);
      begin
        repeat (300) @(posedge clk);
        @(negedge clk) rst_n = 1'b0;
        repeat (3) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
      end
    join
    wait_ready(ready_cycles);
    check(cand_ready, "cand_ready after a short clk reset");
    table_check(1, TBL_QUEUE_CONFIG, 0, config_word);

    // A pclk reset while a table write waits for the restamp pass
    $display("spine smoke: pclk reset during a pending table write");
    @(negedge clk) rst_n = 1'b0;
    repeat (20) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (60) @(posedge clk);
    apb_write(REG_TABLE_ADDR, table_address(1, TBL_QUEUE_CONFIG, 0), 1'b0);
    apb_write(REG_TABLE_DATA_LO, 32'hFFFF_0000, 1'b0);
    fork
      begin
        logic [31:0] rdata;
        bit          error;
        apb(1'b1, REG_TABLE_CMD, 32'd2, rdata, error);
      end
      begin
        repeat (300) @(posedge clk);
        @(negedge pclk) presetn = 1'b0;
        repeat (2) @(posedge pclk);
        @(negedge pclk) presetn = 1'b1;
      end
    join
    check(apb_abandoned, "pclk reset abandons the transfer");
    apb_read(REG_TABLE_DATA_LO, 32'd0, 1'b0);
    apb_write(REG_REFRESH_PERIOD, 32'd77, 1'b0);
    apb_read(REG_REFRESH_PERIOD, 32'd77, 1'b0);
    wait_ready(ready_cycles);
    check(cand_ready, "cand_ready after the restamp pass");
    table_check(1, TBL_QUEUE_CONFIG, 0, config_word);
    for (int i = 0; i < 40; i++)
      offer.push_back(candidate(i % 4, 0, 0, i));
    wait_drained(200);

    check(unknown == 0, $sformatf("control outputs unknown in %0d cycles", unknown));
    check(mismatches == 0, $sformatf("%0d result mismatches", mismatches));
    check(late == 0, $sformatf("%0d results off the fixed latency", late));
    $display("spine smoke: %0d results checked", results);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("spine smoke failed");
    $finish;
  end

  initial begin
    #(64'd400_000_000);
    $error("spine smoke timed out");
    $finish;
  end

endmodule
