// Clk-domain control registers

module tm_spine_control
  import tm_pkg::*;
(
  input  logic        clk,
  input  logic        clk_reset,
  input  logic        write_tick_shift,
  input  logic        write_refresh_period,
  input  logic [13:0] write_value,
  output logic [3:0]  tick_shift,
  output logic [13:0] refresh_period
);

  always_ff @(posedge clk) begin
    if (clk_reset)
      tick_shift <= TICK_SHIFT_RESET;
    else if (write_tick_shift)
      tick_shift <= write_value[3:0];
  end

  always_ff @(posedge clk) begin
    if (clk_reset)
      refresh_period <= REFRESH_PERIOD_RESET;
    else if (write_refresh_period)
      refresh_period <= write_value;
  end

endmodule
