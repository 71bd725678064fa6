// Engine response and write data

module tm_engine_response (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Result in E6
  input  logic         e6_valid,
  input  logic [1:0]   e6_op,
  input  logic [4:0]   e6_rob,
  input  logic         e6_candidate,
  input  logic         e6_grant,
  input  logic [2:0]   e6_token_ok,
  input  logic [2:0]   e6_deficit_ok,
  input  logic         e6_config_read,
  input  logic [1:0]   e6_lane,
  input  logic [2:0]   e6_config_write,
  input  logic [191:0] e6_word,
  input  logic [63:0]  table_word,

  // Response link
  output logic         resp_valid,
  output logic [1:0]   resp_op,
  output logic [4:0]   resp_rob,
  output logic         resp_grant,
  output logic [2:0]   resp_token_short,
  output logic [2:0]   resp_deficit_short,
  output logic [63:0]  resp_rdata,

  // Bank write data, held through E8
  output logic [191:0] write_data
);

  logic        e7_clk;
  logic [63:0] read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= e6_valid;
    end
  end

  tm_clock_gate u_response_gate (
    .clk_in    (clk),
    .enable    (e6_valid),
    .test_mode (test_mode),
    .clk_out   (e7_clk)
  );

  // Pick the word of a table read
  always_comb begin
    if (e6_config_read) begin
      read_word = table_word;
    end else begin
      case (e6_lane)
        2'd1: read_word = e6_word[64 +: 64];
        2'd2: read_word = e6_word[128 +: 64];
        default: read_word = e6_word[0 +: 64];
      endcase
    end
  end

  // Register the response
  always_ff @(posedge e7_clk) begin
    resp_op <= e6_op;
    resp_rob <= e6_rob;
    resp_grant <= e6_grant;
    resp_token_short <= e6_candidate ? ~e6_token_ok : 3'b000;
    resp_deficit_short <= e6_candidate ? ~e6_deficit_ok : 3'b000;
    resp_rdata <= read_word;
  end

  // Register the state words, or the table word for a configuration write
  always_ff @(posedge e7_clk) begin
    for (int l = 0; l < 3; l++) begin
      write_data[l*64 +: 64] <= e6_config_write[l] ? table_word : e6_word[l*64 +: 64];
    end
  end

endmodule
