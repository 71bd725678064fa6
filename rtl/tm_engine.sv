// Carson-TM engine

module tm_engine
  import tm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // Operation link
  input  logic        req_valid,
  input  logic [1:0]  req_op,
  input  logic [8:0]  req_queue,
  input  logic [7:0]  req_group,
  input  logic [3:0]  req_port,
  input  logic [15:0] req_length,
  input  logic [4:0]  req_rob,
  input  logic [2:0]  req_table,
  input  logic [63:0] req_wdata,
  input  logic [15:0] now_tick,

  // Response link
  output logic        resp_valid,
  output logic [1:0]  resp_op,
  output logic [4:0]  resp_rob,
  output logic        resp_grant,
  output logic [2:0]  resp_token_short,
  output logic [2:0]  resp_deficit_short,
  output logic [63:0] resp_rdata
);

endmodule
