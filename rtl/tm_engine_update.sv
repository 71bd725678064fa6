// Counter update

module tm_engine_update (
  input  logic        clk,
  input  logic        test_mode,

  // Bank operands in E5
  input  logic        e5_valid,
  input  logic [29:0] e5_tokens,
  input  logic [17:0] e5_deficit,
  input  logic [15:0] e5_quantum,

  // Operation in E6
  input  logic        e6_candidate,
  input  logic        e6_cap_enable,
  input  logic        e6_bank_only,
  input  logic [15:0] e6_length,
  input  logic        e6_cache_hit,
  input  logic [29:0] e6_cache_tokens,
  input  logic [17:0] e6_cache_deficit,
  input  logic [15:0] e6_last,
  input  logic [29:0] e6_refill,
  input  logic        e6_refill_big,
  input  logic [19:0] e6_refill_minus_burst,
  input  logic [19:0] e6_refill_minus_length,
  input  logic [17:0] e6_burst,
  input  logic [18:0] e6_burst_minus_length,
  input  logic        e6_grant,
  output logic        e6_token_ok,
  output logic        e6_deficit_ok,
  output logic [63:0] e6_word
);

  logic        e6_clk;
  logic [29:0] bank_tokens;
  logic [17:0] bank_deficit;
  logic [15:0] quantum;

  logic [29:0] tokens;
  logic [17:0] deficit;
  logic [29:0] sum;
  logic [31:0] cap_test;
  logic [31:0] length_test;
  logic        cap_hit;
  logic [29:0] capped;
  logic [29:0] charged_tokens;
  logic [18:0] deficit_left;
  logic [17:0] deficit_gain;
  logic [17:0] uncharged_deficit;
  logic [29:0] new_tokens;
  logic [17:0] new_deficit;

  tm_clock_gate u_e6_gate (
    .clk_in    (clk),
    .enable    (e5_valid),
    .test_mode (test_mode),
    .clk_out   (e6_clk)
  );

  always_ff @(posedge e6_clk) begin
    bank_tokens <= e5_tokens;
    bank_deficit <= e5_deficit;
    quantum <= e5_quantum;
  end

  // Select the operands
  assign tokens = (e6_cache_hit & ~e6_bank_only) ? e6_cache_tokens : bank_tokens;
  assign deficit = (e6_cache_hit & ~e6_bank_only) ? e6_cache_deficit : bank_deficit;

  // Add the refill, test the cap and the length side by side
  assign sum = tokens + e6_refill;
  assign cap_test = {2'b00, tokens} + {e6_refill_minus_burst, e6_refill[11:0]};
  assign length_test = {2'b00, tokens} + {e6_refill_minus_length, e6_refill[11:0]};
  assign cap_hit = e6_cap_enable & (e6_refill_big | ~cap_test[31]);

  assign capped = cap_hit ? {e6_burst, 12'd0} : sum;
  assign charged_tokens = cap_hit ? {e6_burst_minus_length[17:0], 12'd0} : length_test[29:0];
  assign e6_token_ok = cap_hit ? ~e6_burst_minus_length[18] : ~length_test[31];

  // Check and charge the deficit, or add the quantum
  assign deficit_left = {1'b0, deficit} - {3'b000, e6_length};
  assign e6_deficit_ok = ~deficit_left[18];

  // A level gains only while its deficit is below the length, so the sum
  // stays below 2^17 and the saturation at 2^18 - 1 can never act.
  assign deficit_gain = deficit + {2'b00, quantum};
  assign uncharged_deficit = (e6_candidate & ~e6_deficit_ok) ? deficit_gain : deficit;

  // Choose the charged or uncharged result
  assign new_tokens = e6_grant ? charged_tokens : capped;
  assign new_deficit = e6_grant ? deficit_left[17:0] : uncharged_deficit;
  assign e6_word = {e6_last, new_deficit, new_tokens};

endmodule
