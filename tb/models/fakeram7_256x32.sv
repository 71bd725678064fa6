// Single-port 256x32 RAM model

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];

  always @(posedge clk) begin
    if (ce_in) begin
      // Spoil the whole array on an unknown address or write enable
      if ($isunknown({we_in, addr_in})) begin
        for (int i = 0; i < 256; i++) begin
          memory[i] <= 'x;
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
