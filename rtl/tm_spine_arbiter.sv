// Engine phase and slot arbiter

module tm_spine_arbiter
  import tm_pkg::*;
#(
  parameter logic SLOT_PHASE = 1'b1
) (
  input  logic        clk,
  input  logic        clk_reset,
  input  logic        phase,
  input  logic [15:0] now_tick,

  input  logic        queue_empty,
  input  logic [57:0] queue_head,
  input  logic        candidate_hit,
  input  logic [57:0] candidate_entry,
  output logic        candidate_direct,
  output logic        queue_pop,

  input  logic        refresh_pending,
  input  logic [8:0]  refresh_index,
  input  logic        restamp,
  output logic        refresh_issue,

  input  logic        table_hold,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [2:0]  table_code,
  input  logic [8:0]  table_index,
  output logic        table_issue,

  input  logic        response_valid,

  output logic        issue,
  output logic [1:0]  issue_op,
  output logic [8:0]  issue_queue,
  output logic [7:0]  issue_group,
  output logic [3:0]  issue_port,
  output logic [15:0] issue_length,
  output logic [4:0]  issue_rob,
  output logic [2:0]  issue_table,
  output logic [15:0] issue_tick,
  output logic        busy
);

  logic        slot;
  logic        candidate_waiting;
  logic        candidate_recent;
  logic        candidate_issue;
  logic [57:0] source;
  logic [2:0]  outstanding;
  logic [8:0]  index;

  // Oldest waiting candidate
  assign slot = (phase == SLOT_PHASE);
  assign candidate_waiting = !queue_empty || candidate_hit;
  assign source = queue_empty ? candidate_entry : queue_head;

  // Choose the operation for this slot
  assign candidate_issue = slot && candidate_waiting && !candidate_recent && !table_hold;
  assign candidate_direct = candidate_issue && queue_empty;
  assign queue_pop = candidate_issue && !queue_empty;
  assign table_issue = slot && table_request && (outstanding == 3'd0);
  assign refresh_issue = slot && refresh_pending && !candidate_issue && !table_hold;
  assign issue = candidate_issue || table_issue || refresh_issue;

  // Build the operation
  always_comb begin
    if (candidate_issue)
      issue_op = OP_CAND;
    else if (table_issue && table_write)
      issue_op = OP_WRITE;
    else if (table_issue)
      issue_op = OP_READ;
    else
      issue_op = OP_REFRESH;
  end

  assign index = table_issue ? table_index : refresh_index;
  assign issue_queue = candidate_issue ? source[8:0] : index;
  assign issue_group = candidate_issue ? source[16:9] : index[7:0];
  assign issue_port = candidate_issue ? source[20:17] : index[3:0];
  assign issue_length = source[36:21];
  assign issue_rob = source[41:37];
  assign issue_table = table_issue ? table_code : {2'b00, restamp};

  // Refresh and table operations take the tick of the oldest waiting candidate
  // so that ticks never go backwards along one engine's operations.
  assign issue_tick = candidate_waiting ? source[57:42] : now_tick;

  // Space candidates four cycles apart
  always_ff @(posedge clk) begin
    if (clk_reset)
      candidate_recent <= 1'b0;
    else
      candidate_recent <= candidate_issue || (candidate_recent && !slot);
  end

  // Count operations until their responses return
  always_ff @(posedge clk) begin
    if (clk_reset)
      outstanding <= '0;
    else
      outstanding <= outstanding + 3'(issue) - 3'(response_valid);
  end

  assign busy = (outstanding != 3'd0);

  // Engine operation rules
  a_even_slots: assert property (@(posedge clk) disable iff (clk_reset !== 1'b0)
    issue |-> phase == SLOT_PHASE)
    else $error("operation issued in an odd slot");

  for (genvar k = 1; k < 4; k++) begin : g_candidate_spacing
    a_candidate_spacing: assert property (@(posedge clk) disable iff (clk_reset !== 1'b0)
      candidate_issue |-> !$past(candidate_issue, k))
      else $error("candidates %0d cycles apart", k);
  end

  a_table_empty: assert property (@(posedge clk) disable iff (clk_reset !== 1'b0)
    table_issue |-> outstanding == 3'd0)
    else $error("table operation with operations outstanding");

  for (genvar k = 1; k <= 8; k++) begin : g_table_alone
    a_table_alone: assert property (@(posedge clk) disable iff (clk_reset !== 1'b0)
      issue |-> !$past(table_issue, k))
      else $error("operation %0d cycles after a table operation", k);
  end

  a_no_stray_response: assert property (@(posedge clk) disable iff (clk_reset !== 1'b0)
    response_valid |-> outstanding != 3'd0)
    else $error("response with no operation outstanding");

endmodule
