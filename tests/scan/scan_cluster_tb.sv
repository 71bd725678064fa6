// Cluster scan shift testbench

module scan_cluster_tb;

  real period_ns = 10.0;
  logic clk = 1'b0;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // Both clocks come from the tester at the same period, so pclk is clk
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Shift mode, resets released, links and APB quiet
  tm_cluster dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (clk),
    .presetn     (1'b1),
    .cand_valid  (1'b0),
    .cand_ready  (),
    .cand_data   (48'd0),
    .res_valid   (),
    .res_ready   (1'b0),
    .res_data    (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift_check #(.CHAINS(20)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
