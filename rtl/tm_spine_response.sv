// Engine response register

module tm_spine_response
  import tm_pkg::*;
(
  input  logic        clk,
  input  logic        clk_reset,
  input  logic        test_mode,
  input  logic        settled,

  input  logic        resp_valid,
  input  logic [1:0]  resp_op,
  input  logic [4:0]  resp_rob,
  input  logic        resp_grant,
  input  logic [2:0]  resp_token_short,
  input  logic [2:0]  resp_deficit_short,
  input  logic [63:0] resp_rdata,

  output logic        response_valid,
  output logic [1:0]  response_op,
  output logic [4:0]  response_rob,
  output logic        response_grant,
  output logic [2:0]  response_token_short,
  output logic [2:0]  response_deficit_short,
  output logic [63:0] response_rdata
);

  logic field_clk;
  logic word_clk;

  tm_clock_gate u_field_gate (
    .clk_in    (clk),
    .enable    (resp_valid),
    .test_mode (test_mode),
    .clk_out   (field_clk)
  );

  tm_clock_gate u_word_gate (
    .clk_in    (clk),
    .enable    (resp_valid && (resp_op == OP_READ)),
    .test_mode (test_mode),
    .clk_out   (word_clk)
  );

  // Drop responses that an engine still sends while it leaves reset
  always_ff @(posedge clk) begin
    if (clk_reset)
      response_valid <= 1'b0;
    else
      response_valid <= resp_valid && settled;
  end

  always_ff @(posedge field_clk) begin
    response_op <= resp_op;
    response_rob <= resp_rob;
    response_grant <= resp_grant;
    response_token_short <= resp_token_short;
    response_deficit_short <= resp_deficit_short;
  end

  always_ff @(posedge word_clk) begin
    response_rdata <= resp_rdata;
  end

endmodule
