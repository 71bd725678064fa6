// Engine scan shift testbench

module scan_engine_tb;

  real period_ns = 10.0;
  logic clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Shift mode, reset released, operation link quiet
  tm_engine dut (
    .clk                (clk),
    .rst_n              (1'b1),
    .req_valid          (1'b0),
    .req_op             (2'd0),
    .req_queue          (9'd0),
    .req_group          (8'd0),
    .req_port           (4'd0),
    .req_length         (16'd0),
    .req_rob            (5'd0),
    .req_table          (3'd0),
    .req_wdata          (64'd0),
    .now_tick           (16'd0),
    .resp_valid         (),
    .resp_op            (),
    .resp_rob           (),
    .resp_grant         (),
    .resp_token_short   (),
    .resp_deficit_short (),
    .resp_rdata         (),
    .scan_en            (1'b1),
    .test_mode          (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  scan_shift_check #(.CHAINS(4)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
