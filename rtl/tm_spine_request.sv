// Engine request register

module tm_spine_request
  import tm_pkg::*;
(
  input  logic        clk,
  input  logic        clk_reset,
  input  logic        test_mode,

  input  logic        issue,
  input  logic [1:0]  issue_op,
  input  logic [8:0]  issue_queue,
  input  logic [7:0]  issue_group,
  input  logic [3:0]  issue_port,
  input  logic [15:0] issue_length,
  input  logic [4:0]  issue_rob,
  input  logic [2:0]  issue_table,
  input  logic [15:0] issue_tick,
  input  logic [63:0] issue_wdata,

  output logic        req_valid,
  output logic [1:0]  req_op,
  output logic [8:0]  req_queue,
  output logic [7:0]  req_group,
  output logic [3:0]  req_port,
  output logic [15:0] req_length,
  output logic [4:0]  req_rob,
  output logic [2:0]  req_table,
  output logic [15:0] req_tick,
  output logic [63:0] req_wdata
);

  logic field_clk;
  logic word_clk;

  tm_clock_gate u_field_gate (
    .clk_in    (clk),
    .enable    (issue),
    .test_mode (test_mode),
    .clk_out   (field_clk)
  );

  tm_clock_gate u_word_gate (
    .clk_in    (clk),
    .enable    (issue && (issue_op == OP_WRITE)),
    .test_mode (test_mode),
    .clk_out   (word_clk)
  );

  always_ff @(posedge clk) begin
    if (clk_reset)
      req_valid <= 1'b0;
    else
      req_valid <= issue;
  end

  always_ff @(posedge field_clk) begin
    req_op <= issue_op;
    req_queue <= issue_queue;
    req_group <= issue_group;
    req_port <= issue_port;
    req_length <= issue_length;
    req_rob <= issue_rob;
    req_table <= issue_table;
    req_tick <= issue_tick;
  end

  always_ff @(posedge word_clk) begin
    req_wdata <= issue_wdata;
  end

endmodule
