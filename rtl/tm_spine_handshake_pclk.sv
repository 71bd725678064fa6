// APB handshake, pclk side

module tm_spine_handshake_pclk (
  input  logic        pclk,
  input  logic        pclk_free,
  input  logic        preset,

  input  logic        launch,
  input  logic        launch_table,
  input  logic        launch_write,
  input  logic        launch_select,
  input  logic [13:0] launch_value,
  output logic        done,
  output logic        done_error,
  output logic        done_table_read,
  output logic [63:0] done_word,
  output logic        busy,

  output logic        request,
  output logic        request_sequence,
  output logic        request_table,
  output logic        request_write,
  output logic        request_select,
  output logic [13:0] request_value,
  input  logic        ack,
  input  logic        answer_sequence,
  input  logic        response_error,
  input  logic [63:0] response_word,

  input  logic        reset_flag,
  output logic        clk_reset_status
);

  logic       ack_sync;
  logic       answer_sync;
  logic [1:0] request_low;
  logic       pending;
  logic       orphan;
  logic       answered;
  logic       raise;
  logic       answer;
  logic       abort;
  logic       adopt;

  // Synchronizers stay on the free-running pclk
  tm_sync u_ack_sync (
    .clk (pclk_free),
    .d   (ack),
    .q   (ack_sync)
  );

  tm_sync u_answer_sync (
    .clk (pclk_free),
    .d   (answer_sequence),
    .q   (answer_sync)
  );

  tm_sync u_reset_sync (
    .clk (pclk_free),
    .d   (reset_flag),
    .q   (clk_reset_status)
  );

  // Raise a request only after it has been low for two edges. By then the
  // clk side can no longer answer the previous one, even if a clk reset
  // dropped ack early, and answer_sync holds its final sequence bit.
  always_ff @(posedge pclk_free) begin
    request_low <= {request_low[0], !request};
  end

  // Hold the access for the clk side
  always_ff @(posedge pclk) begin
    if (launch) begin
      request_table <= launch_table;
      request_write <= launch_write;
      request_select <= launch_select;
      request_value <= launch_value;
    end
  end

  // A clk reset ends the access at once. A request already raised stays up
  // as an orphan until the clk side answers it, so it is never executed later.
  // Only an answer that carries the request's own sequence bit counts,
  // because a clk reset can drop ack before the four-phase return.
  assign answered = request && (answer_sync == request_sequence);
  assign abort = pending && clk_reset_status;
  assign answer = pending && !clk_reset_status && !orphan && answered;
  assign raise = pending && !clk_reset_status && !request && !orphan && !ack_sync && (&request_low);
  assign adopt = orphan && answered;

  assign done = abort || answer;
  assign done_error = abort || response_error;
  assign done_table_read = answer && request_table && !request_write && !response_error;
  assign done_word = response_word;

  always_ff @(posedge pclk) begin
    if (preset)
      pending <= 1'b0;
    else if (launch)
      pending <= 1'b1;
    else if (done)
      pending <= 1'b0;
  end

  always_ff @(posedge pclk) begin
    if (preset)
      request <= 1'b0;
    else if (raise)
      request <= 1'b1;
    else if (answer || adopt)
      request <= 1'b0;
  end

  // Tag the request so that the clk side sees it as new
  always_ff @(posedge pclk) begin
    if (raise)
      request_sequence <= !answer_sync;
  end

  always_ff @(posedge pclk) begin
    if (preset)
      orphan <= 1'b0;
    else if (abort && request && !orphan)
      orphan <= 1'b1;
    else if (adopt)
      orphan <= 1'b0;
  end

  assign busy = pending || request || orphan;

  a_one_access: assert property (@(posedge pclk) disable iff (preset !== 1'b0)
    launch |-> !pending)
    else $error("APB access launched while another is pending");

endmodule
