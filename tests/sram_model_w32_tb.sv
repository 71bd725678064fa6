// 256x32 RAM model unit test

module sram_model_w32_tb;

  logic        clk = 1'b0;
  logic        ce_in = 1'b0;
  logic        we_in = 1'b0;
  logic [7:0]  addr_in = '0;
  logic [31:0] wd_in = '0;
  logic [31:0] rd_out;
  int          errors = 0;

  always #588 clk = ~clk;

  fakeram7_256x32 dut (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  // Drive one access for one cycle
  task automatic access(input logic enable, input logic write, input logic [7:0] address, input logic [31:0] data);
    @(negedge clk);
    ce_in = enable;
    we_in = write;
    addr_in = address;
    wd_in = data;
    @(negedge clk);
    ce_in = 1'b0;
    we_in = 1'b0;
  endtask

  task automatic expect_word(input string what, input logic [31:0] expected);
    if (rd_out !== expected) begin
      $error("%s: read %h, expected %h", what, rd_out, expected);
      errors++;
    end else begin
      $display("sram_model_w32: %s ok", what);
    end
  endtask

  task automatic expect_unknown(input string what);
    if (!$isunknown(rd_out)) begin
      $error("%s: read %h, expected unknown", what, rd_out);
      errors++;
    end else begin
      $display("sram_model_w32: %s ok", what);
    end
  endtask

  initial begin
    // Write two words and read them back
    access(1'b1, 1'b1, 8'd5, 32'hFFFF_0000);
    access(1'b1, 1'b1, 8'd6, 32'h89AB_CDEF);
    access(1'b1, 1'b0, 8'd5, '0);
    expect_word("read back", 32'hFFFF_0000);
    access(1'b1, 1'b0, 8'd6, '0);
    expect_word("second word", 32'h89AB_CDEF);

    // Overwrite with fewer ones, which an ORing model would miss
    access(1'b1, 1'b1, 8'd5, 32'h0000_0001);
    access(1'b1, 1'b0, 8'd5, '0);
    expect_word("plain write", 32'h0000_0001);

    // Read and write one word in one access returns the old word
    access(1'b1, 1'b1, 8'd6, 32'hAAAA_5555);
    expect_word("read during write", 32'h89AB_CDEF);
    access(1'b1, 1'b0, 8'd6, '0);
    expect_word("written word", 32'hAAAA_5555);

    // A cycle without ce leaves the read data unknown
    @(negedge clk);
    expect_unknown("unknown after a cycle without ce");

    // Other words keep their contents
    access(1'b1, 1'b0, 8'd5, '0);
    expect_word("neighbour kept", 32'h0000_0001);

    // Write the top and bottom words of the array
    access(1'b1, 1'b1, 8'd0, 32'h1234_5678);
    access(1'b1, 1'b1, 8'd255, 32'hFEDC_BA98);
    access(1'b1, 1'b0, 8'd0, '0);
    expect_word("word 0", 32'h1234_5678);
    access(1'b1, 1'b0, 8'd255, '0);
    expect_word("word 255", 32'hFEDC_BA98);

    // An unknown address with ce spoils every word
    access(1'b1, 1'b0, 8'bxxxx_xxxx, '0);
    access(1'b1, 1'b0, 8'd5, '0);
    expect_unknown("spoiled by an unknown address");

    // So does an unknown write enable
    access(1'b1, 1'b1, 8'd5, 32'h0000_00FF);
    access(1'b1, 1'b0, 8'd5, '0);
    expect_word("rewritten after spoiling", 32'h0000_00FF);
    access(1'b1, 1'bx, 8'd6, '0);
    access(1'b1, 1'b0, 8'd5, '0);
    expect_unknown("spoiled by an unknown write enable");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
