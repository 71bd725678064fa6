// Node table bank

// The bank is one 256x64 macro, or, where the design description defines
// TM_BANK_256X32 (the 32-bit memory derivative), two 256x32 macros.

module tm_sram_bank #(
  parameter int ADDRESS_BITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read,
  input  logic        write,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic       enable_q;
  logic       write_q;
  logic [ADDRESS_BITS-1:0] address_q;

  // Register the access beside the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= read | write;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= write;
    address_q <= address;
  end

  // write_data is not registered here. The caller must hold it for the cycle
  // after the write request, when the macro samples it.
`ifdef TM_BANK_256X32
  // 32-bit memory derivative: two 256x32 macros side by side, which share
  // the address, enable and write enable, each holding one half of the word
  fakeram7_256x32 u_macro_lo (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (8'(address_q)),
    .wd_in   (write_data[31:0]),
    .rd_out  (read_data[31:0])
  );

  fakeram7_256x32 u_macro_hi (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (8'(address_q)),
    .wd_in   (write_data[63:32]),
    .rd_out  (read_data[63:32])
  );
`else
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (8'(address_q)),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );
`endif

  // Arm the checks once the reset has been held for four cycles. A random
  // start can leave the registered reset high before the first edge, or low
  // for a cycle or two while the logic that drives the ports is not yet reset.
  logic [1:0] reset_cycles = 2'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1)
      reset_cycles <= 2'd0;
    else if (reset_cycles != 2'd3)
      reset_cycles <= reset_cycles + 2'd1;
    else
      checks_armed <= 1'b1;
  end

  // One port only
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(read && write))
    else $error("read and write requested in one cycle");

endmodule
