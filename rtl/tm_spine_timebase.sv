// Spine time base

module tm_spine_timebase (
  input  logic        clk,
  input  logic        clk_reset,
  input  logic        running,
  input  logic [3:0]  tick_shift,
  output logic [15:0] now_tick,
  output logic        tick_advance,
  output logic        phase
);

  logic [9:0] prescaler;
  logic [9:0] tick_mask;

  // Slot phase
  always_ff @(posedge clk) begin
    if (clk_reset)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  // Prescaler
  always_ff @(posedge clk) begin
    if (clk_reset || !running)
      prescaler <= '0;
    else
      prescaler <= prescaler + 10'd1;
  end

  // Select the prescaler bits below tick_shift
  always_comb begin
    for (int i = 0; i < 10; i++)
      tick_mask[i] = 4'(i) < tick_shift;
  end

  assign tick_advance = running && (&(prescaler | ~tick_mask));

  // Tick counter
  always_ff @(posedge clk) begin
    if (clk_reset)
      now_tick <= '0;
    else if (tick_advance)
      now_tick <= now_tick + 16'd1;
  end

endmodule
