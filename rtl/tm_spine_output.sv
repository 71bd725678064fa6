// Result output register

module tm_spine_output (
  input  logic        clk,
  input  logic        clk_reset,
  input  logic        link_enable,

  input  logic        push,
  input  logic [23:0] push_data,
  output logic        push_ready,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [23:0] res_data,
  output logic        busy
);

  logic        main_valid;
  logic [23:0] main_data;
  logic        skid_valid;
  logic [23:0] skid_data;
  logic        advance;

  // The skid entry takes a push while the receiver stalls
  assign push_ready = !skid_valid;
  assign advance = !main_valid || res_ready;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      main_valid <= skid_valid || push;
      skid_valid <= skid_valid && push;
    end else begin
      skid_valid <= skid_valid || push;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && skid_valid)
      main_data <= skid_data;
    else if (advance)
      main_data <= push_data;
  end

  // Load the empty skid entry every cycle, so that retire drives no data enables
  always_ff @(posedge clk) begin
    if (!skid_valid)
      skid_data <= push_data;
  end

  assign res_valid = main_valid && link_enable;
  assign res_data = main_data;
  assign busy = main_valid;

endmodule
