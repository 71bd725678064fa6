// Control outputs after reset

module xcheck_cluster;

  localparam real CLK_PERIOD_NS = 1.176;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int JUDGE_FROM_CYCLE = 4;
  localparam int RUN_CYCLES = 2000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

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

  int clk_cycle = 0;
  int pclk_cycle = 0;
  int unknown_count = 0;
  int ready_cycle = -1;

  // Generate clocks
  initial forever begin
    #(CLK_PERIOD_NS / 2.0);
    clk = ~clk;
  end

  initial begin
    #3.301;
    forever begin
      pclk = ~pclk;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // Check the clk-side outputs once the reset has acted
  always @(negedge clk) begin
    clk_cycle++;
    if (clk_cycle >= JUDGE_FROM_CYCLE) begin
      if ($isunknown({cand_ready, res_valid})) begin
        unknown_count++;
        if (unknown_count <= 5)
          $display("cycle %0d: cand_ready %b res_valid %b", clk_cycle, cand_ready, res_valid);
      end
      if (cand_ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = clk_cycle;
        $display("cand_ready rose in clk cycle %0d", clk_cycle);
      end
    end
  end

  // Check the APB outputs once the reset has acted
  always @(negedge pclk) begin
    pclk_cycle++;
    if (pclk_cycle >= JUDGE_FROM_CYCLE && $isunknown({apb_pready, apb_pslverr})) begin
      unknown_count++;
      if (unknown_count <= 5)
        $display("pclk cycle %0d: apb_pready %b apb_pslverr %b", pclk_cycle, apb_pready, apb_pslverr);
    end
  end

  // Read STATUS while the clk domain is in its restamp pass
  task automatic read_status();
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = 12'h008;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (4) @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    if ($test$plusargs("no_reset")) begin
      $display("resets are never applied");
      rst_n = 1'b1;
      presetn = 1'b1;
    end
    $display("resets low from time 0");
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge pclk);
        presetn = 1'b1;
      end
    join
    $display("resets released, running %0d clk cycles", RUN_CYCLES);
    repeat (20) @(posedge pclk);
    read_status();
    while (clk_cycle < RUN_CYCLES)
      @(posedge clk);

    if (ready_cycle < 0)
      $display("cand_ready did not rise");
    if (unknown_count != 0 || ready_cycle < 0) begin
      $display("XCHECK FAIL: %0d samples with an unknown control output", unknown_count);
      $error("control outputs unknown after reset");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
