// RAM model unit test

module sram_model_tb;

  logic        clk = 1'b0;
  logic        ce_in = 1'b0;
  logic        we_in = 1'b0;
  logic [7:0]  addr_in = '0;
  logic [63:0] wd_in = '0;
  logic [63:0] rd_out;
  int          errors = 0;

  always #588 clk = ~clk;

  fakeram_256x64 dut (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  // Drive one access for one cycle
  task automatic access(input logic enable, input logic write, input logic [7:0] address, input logic [63:0] data);
    @(negedge clk);
    ce_in = enable;
    we_in = write;
    addr_in = address;
    wd_in = data;
    @(negedge clk);
    ce_in = 1'b0;
    we_in = 1'b0;
  endtask

  task automatic expect_word(input string what, input logic [63:0] expected);
    if (rd_out !== expected) begin
      $error("%s: read %h, expected %h", what, rd_out, expected);
      errors++;
    end else begin
      $display("sram_model: %s ok", what);
    end
  endtask

  initial begin
    // Write two words and read them back
    access(1'b1, 1'b1, 8'd5, 64'hFFFF_0000_FFFF_0000);
    access(1'b1, 1'b1, 8'd6, 64'h0123_4567_89AB_CDEF);
    access(1'b1, 1'b0, 8'd5, '0);
    expect_word("read back", 64'hFFFF_0000_FFFF_0000);

    // Overwrite with fewer ones, which an ORing model would miss
    access(1'b1, 1'b1, 8'd5, 64'h0000_0000_0000_0001);
    access(1'b1, 1'b0, 8'd5, '0);
    expect_word("plain write", 64'h0000_0000_0000_0001);

    // Read and write one word in one access returns the old word
    access(1'b1, 1'b1, 8'd6, 64'hAAAA_AAAA_AAAA_AAAA);
    expect_word("read during write", 64'h0123_4567_89AB_CDEF);
    access(1'b1, 1'b0, 8'd6, '0);
    expect_word("written word", 64'hAAAA_AAAA_AAAA_AAAA);

    // A cycle without ce leaves the read data unknown
    @(negedge clk);
    if (!$isunknown(rd_out)) begin
      $error("read data known after a cycle without ce: %h", rd_out);
      errors++;
    end else begin
      $display("sram_model: unknown after idle ok");
    end

    // Other words keep their contents
    access(1'b1, 1'b0, 8'd5, '0);
    expect_word("neighbour kept", 64'h0000_0000_0000_0001);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
