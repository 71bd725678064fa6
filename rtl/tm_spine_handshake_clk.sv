// APB handshake, clk side

module tm_spine_handshake_clk
  import tm_pkg::*;
(
  input  logic        clk,
  input  logic        clk_reset,
  input  logic        presetn,
  input  logic        open,

  input  logic        request,
  input  logic        request_sequence,
  input  logic        request_table,
  input  logic        request_write,
  input  logic        request_select,
  input  logic [13:0] request_value,
  input  logic [1:0]  request_engine,
  input  logic [2:0]  request_code,
  input  logic [8:0]  request_index,
  input  logic [63:0] request_data,
  input  logic        clk_reset_status,

  output logic        ack,
  output logic        answer_sequence,
  output logic        response_error,
  output logic [63:0] word,
  output logic        reset_flag,

  input  logic [3:0]  tick_shift,
  input  logic [13:0] refresh_period,
  output logic        write_tick_shift,
  output logic        write_refresh_period,
  output logic [13:0] write_value,

  output logic        table_request,
  output logic        table_active,
  output logic [1:0]  table_engine,
  output logic        table_write,
  output logic [2:0]  table_code,
  output logic [8:0]  table_index,
  input  logic        table_issue,
  input  logic        table_response,
  input  logic [63:0] table_rdata,

  output logic        active
);

  typedef enum logic [1:0] {
    IDLE,
    TABLE_WAIT,
    TABLE_BUSY,
    ANSWER
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        request_seen;
  logic        low_seen;
  logic        presetn_sync;
  logic        preset_settled;
  logic        echo_sync;
  logic        fresh;
  logic        arrive;
  logic        refuse;
  logic        answer;
  logic        abandoned;
  logic [13:0] register_value;

  tm_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  tm_sync u_echo_sync (
    .clk (clk),
    .d   (clk_reset_status),
    .q   (echo_sync)
  );

  // Take no request and keep the reset flag while presetn is low. At power-up
  // the pclk side's request and reset echo are undefined until presetn acts
  // there, which can be several pclk edges after the clk reset has ended.
  tm_sync u_presetn_sync (
    .clk (clk),
    .d   (presetn),
    .q   (presetn_sync)
  );

  // Act on a request one cycle after it is seen, so that a clk reset that the
  // pclk side saw at the same time is already reflected in the echo.
  always_ff @(posedge clk) begin
    if (clk_reset)
      request_seen <= 1'b0;
    else
      request_seen <= request_sync;
  end

  // Ignore a request that was up when presetn came, until it has been seen
  // low. The pclk side drops it, and taking it would answer it a second time.
  always_ff @(posedge clk) begin
    preset_settled <= presetn_sync && (preset_settled || !request_sync);
  end

  // Take only a request whose sequence bit has not been answered yet
  assign fresh = (request_sequence != answer_sequence);
  assign arrive = (state == IDLE) && request_sync && request_seen && presetn_sync && preset_settled && fresh;

  // Keep the reset flag up until the pclk side has seen it
  always_ff @(posedge clk) begin
    if (clk_reset)
      reset_flag <= 1'b1;
    else if (echo_sync && presetn_sync)
      reset_flag <= 1'b0;
  end

  // Refuse a request that has not been seen low since the clk reset
  always_ff @(posedge clk) begin
    if (clk_reset)
      low_seen <= 1'b0;
    else if (!request_sync)
      low_seen <= 1'b1;
  end

  assign refuse = reset_flag || echo_sync || !low_seen;

  // Control register access
  assign write_value = request_value;
  assign write_tick_shift = arrive && !refuse && !request_table && request_write && !request_select;
  assign write_refresh_period = arrive && !refuse && !request_table && request_write && request_select;
  assign register_value = request_select ? refresh_period : {10'd0, tick_shift};

  // Sequence
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      state <= IDLE;
      ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (arrive && !refuse && request_table) begin
            state <= TABLE_WAIT;
          end else if (arrive) begin
            state <= ANSWER;
            ack <= 1'b1;
          end
        end
        TABLE_WAIT: begin
          if (table_issue)
            state <= TABLE_BUSY;
          else if (!request_sync)
            state <= IDLE;
        end
        TABLE_BUSY: begin
          if (table_response && (abandoned || !request_sync)) begin
            state <= IDLE;
          end else if (table_response) begin
            state <= ANSWER;
            ack <= 1'b1;
          end
        end
        ANSWER: begin
          if (!request_sync) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Return the request's sequence bit with every answer. It survives a clk
  // reset, so that a request answered before the reset is not answered again.
  assign answer = !clk_reset
               && ((state == IDLE && arrive && (refuse || !request_table))
                || (state == TABLE_BUSY && table_response && !abandoned && request_sync));

  always_ff @(posedge clk) begin
    if (!presetn_sync)
      answer_sequence <= 1'b0;
    else if (answer)
      answer_sequence <= request_sequence;
  end

  // Note a pclk reset that drops the request while the engine works
  always_ff @(posedge clk) begin
    if (clk_reset || state != TABLE_BUSY)
      abandoned <= 1'b0;
    else if (!request_sync)
      abandoned <= 1'b1;
  end

  // Capture the operation and its answer
  always_ff @(posedge clk) begin
    if (arrive) begin
      table_engine <= request_engine;
      table_write <= request_write;
      table_code <= request_code;
      table_index <= request_index;
      response_error <= refuse;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive && request_table)
      word <= request_data;
    else if (arrive)
      word <= {50'd0, register_value};
    else if (state == TABLE_BUSY && table_response && !table_write)
      word <= table_rdata;
  end

  assign table_request = (state == TABLE_WAIT) && open;
  assign table_active = table_request || (state == TABLE_BUSY);
  assign active = (state != IDLE) || request_sync;

endmodule
