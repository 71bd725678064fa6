// South station

module tm_spine_station
  import tm_pkg::*;
(
  input  logic        clk,
  input  logic        clk_reset,
  input  logic        test_mode,

  input  logic        in_req_valid,
  input  logic [1:0]  in_req_op,
  input  logic [8:0]  in_req_queue,
  input  logic [7:0]  in_req_group,
  input  logic [3:0]  in_req_port,
  input  logic [15:0] in_req_length,
  input  logic [4:0]  in_req_rob,
  input  logic [2:0]  in_req_table,
  input  logic [15:0] in_req_tick,
  input  logic [63:0] in_req_wdata,

  output logic        out_req_valid,
  output logic [1:0]  out_req_op,
  output logic [8:0]  out_req_queue,
  output logic [7:0]  out_req_group,
  output logic [3:0]  out_req_port,
  output logic [15:0] out_req_length,
  output logic [4:0]  out_req_rob,
  output logic [2:0]  out_req_table,
  output logic [15:0] out_req_tick,
  output logic [63:0] out_req_wdata,

  input  logic        in_resp_valid,
  input  logic [1:0]  in_resp_op,
  input  logic [4:0]  in_resp_rob,
  input  logic        in_resp_grant,
  input  logic [2:0]  in_resp_token_short,
  input  logic [2:0]  in_resp_deficit_short,
  input  logic [63:0] in_resp_rdata,

  output logic        out_resp_valid,
  output logic [1:0]  out_resp_op,
  output logic [4:0]  out_resp_rob,
  output logic        out_resp_grant,
  output logic [2:0]  out_resp_token_short,
  output logic [2:0]  out_resp_deficit_short,
  output logic [63:0] out_resp_rdata
);

  logic req_field_clk;
  logic req_word_clk;
  logic resp_field_clk;
  logic resp_word_clk;

  // Outbound
  tm_clock_gate u_req_field_gate (
    .clk_in    (clk),
    .enable    (in_req_valid),
    .test_mode (test_mode),
    .clk_out   (req_field_clk)
  );

  tm_clock_gate u_req_word_gate (
    .clk_in    (clk),
    .enable    (in_req_valid && (in_req_op == OP_WRITE)),
    .test_mode (test_mode),
    .clk_out   (req_word_clk)
  );

  always_ff @(posedge clk) begin
    if (clk_reset)
      out_req_valid <= 1'b0;
    else
      out_req_valid <= in_req_valid;
  end

  always_ff @(posedge req_field_clk) begin
    out_req_op <= in_req_op;
    out_req_queue <= in_req_queue;
    out_req_group <= in_req_group;
    out_req_port <= in_req_port;
    out_req_length <= in_req_length;
    out_req_rob <= in_req_rob;
    out_req_table <= in_req_table;
    out_req_tick <= in_req_tick;
  end

  always_ff @(posedge req_word_clk) begin
    out_req_wdata <= in_req_wdata;
  end

  // Return
  tm_clock_gate u_resp_field_gate (
    .clk_in    (clk),
    .enable    (in_resp_valid),
    .test_mode (test_mode),
    .clk_out   (resp_field_clk)
  );

  tm_clock_gate u_resp_word_gate (
    .clk_in    (clk),
    .enable    (in_resp_valid && (in_resp_op == OP_READ)),
    .test_mode (test_mode),
    .clk_out   (resp_word_clk)
  );

  always_ff @(posedge clk) begin
    if (clk_reset)
      out_resp_valid <= 1'b0;
    else
      out_resp_valid <= in_resp_valid;
  end

  always_ff @(posedge resp_field_clk) begin
    out_resp_op <= in_resp_op;
    out_resp_rob <= in_resp_rob;
    out_resp_grant <= in_resp_grant;
    out_resp_token_short <= in_resp_token_short;
    out_resp_deficit_short <= in_resp_deficit_short;
  end

  always_ff @(posedge resp_word_clk) begin
    out_resp_rdata <= in_resp_rdata;
  end

endmodule
