// Idle cluster testbench

module power_idle_tb;
  import tm_pkg::*;

  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.3;
  localparam real APB_SAMPLE_NS = 4.5;
  localparam int RESET_CYCLES = 8;
  localparam int RESTAMP_LIMIT_CYCLES = 2000;
  localparam int APB_WAIT_LIMIT = 300;
  localparam int SETTLE_CYCLES = 200;

  // Run options
  real clk_period_ns = 1.176;
  int tick_shift = 10;
  int idle_cycles = 8192;
  bit gates_open = 1'b0;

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
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  tm_cluster dut (.*);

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

  longint clk_cycle = 0;
  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  function automatic void note(string message);
    $display("[%0.1f us] power_idle_tb: %s", $realtime / 1000.0, message);
  endfunction

  function automatic void fail(string message);
    $display("power_idle_tb: FAIL %s", message);
    $fatal(1, message);
  endfunction

  // One APB transfer, driven at falling edges and sampled just before rising ones
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #(APB_SAMPLE_NS);
      if (apb_pready === 1'b1)
        break;
      @(negedge pclk);
      waits++;
      if (waits > APB_WAIT_LIMIT)
        fail($sformatf("APB access to %03h waits more than %0d cycles", addr, APB_WAIT_LIMIT));
    end
    if (apb_pslverr !== 1'b0)
      fail($sformatf("APB %s of %03h ended with pslverr %b", write ? "write" : "read", addr, apb_pslverr));
    rdata = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] data;
    apb_access(1'b0, addr, '0, data);
    if (data !== expected)
      fail($sformatf("APB read of %03h gave %08h, expected %08h", addr, data, expected));
  endtask

  task automatic table_write(int engine, logic [2:0] code, int index, logic [63:0] word);
    reg_write(REG_TABLE_ADDR, (32'(engine) << 20) | (32'(code) << 16) | 32'(index));
    reg_write(REG_TABLE_DATA_LO, word[31:0]);
    reg_write(REG_TABLE_DATA_HI, word[63:32]);
    reg_write(REG_TABLE_CMD, 32'd2);
  endtask

  initial begin
    logic [31:0] status;
    logic [63:0] configuration;
    logic [63:0] state;
    realtime idle_start;

    void'($value$plusargs("tick_shift=%d", tick_shift));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    gates_open = $test$plusargs("gates_open");
    note($sformatf("clk period %0.3f ns, TICK_SHIFT %0d, %0d idle cycles%s", clk_period_ns, tick_shift,
                   idle_cycles, gates_open ? ", clock gates held open" : ""));

    // Release both resets
    fork
      begin
        repeat (4) @(posedge pclk);
        #2;
        presetn = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join

    // Wait for the clk domain to leave reset
    status = 32'd1;
    for (int attempt = 0; attempt < 100 && status[0] !== 1'b0; attempt++)
      apb_access(1'b0, REG_STATUS, '0, status);
    if (status[0] !== 1'b0)
      fail("STATUS.CLK_RESET never cleared");

    // Set the operating tick and keep the refresh period at its reset value
    reg_write(REG_TICK_SHIFT, 32'(tick_shift));
    reg_expect(REG_TICK_SHIFT, 32'(tick_shift));
    reg_expect(REG_REFRESH_PERIOD, 32'(REFRESH_PERIOD_RESET));

    // Wait for the restamp pass to end
    while (cand_ready !== 1'b1) begin
      @(negedge clk);
      if (clk_cycle > RESTAMP_LIMIT_CYCLES)
        fail($sformatf("cand_ready is %b after %0d cycles", cand_ready, clk_cycle));
    end
    note($sformatf("cand_ready rose in cycle %0d", clk_cycle));

    // Configure one queue in each engine
    configuration = '0;
    configuration[RATE_LSB +: RATE_W] = RATE_W'(25 << FRACTION_W);
    configuration[BURST_LSB +: BURST_W] = BURST_W'(8000);
    configuration[QUANTUM_LSB +: QUANTUM_W] = QUANTUM_W'(1500);
    state = '0;
    state[TOKENS_LSB +: TOKENS_W] = TOKENS_W'(8000 << FRACTION_W);
    state[DEFICIT_LSB +: DEFICIT_W] = DEFICIT_W'(1500);
    for (int engine = 0; engine < 4; engine++) begin
      table_write(engine, TBL_QUEUE_CONFIG, 1, configuration);
      table_write(engine, TBL_QUEUE_STATE, 1, state);
    end
    note("one queue written in each engine, APB quiet from here");

    // Let the handshake and the engines settle before the window
    repeat (SETTLE_CYCLES) @(negedge clk);
    if (gates_open)
      test_mode = 1'b1;

    // Idle window, on whole clk cycles
    idle_start = $realtime;
    for (int cycle = 0; cycle < idle_cycles; cycle++) begin
      @(negedge clk);
      if (cand_ready !== 1'b1 || res_valid !== 1'b0)
        fail($sformatf("cand_ready %b and res_valid %b in idle cycle %0d", cand_ready, res_valid, cycle));
    end
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    note("idle window passed");
    $display("power_idle_tb: PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(200_000.0);
    fail("watchdog at 200 us");
  end

endmodule
