// Clock gate wrapper

module tm_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_mode,
  output logic clk_out
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk_in),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (clk_out)
  );

endmodule
