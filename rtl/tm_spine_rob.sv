// Reorder buffer

module tm_spine_rob
  import tm_pkg::*;
(
  input  logic            clk,
  input  logic            clk_reset,
  input  logic            test_mode,

  input  logic            allocate,
  input  logic            allocate_error,
  input  logic [4:0]      allocate_tag,
  input  logic [10:0]     allocate_queue,
  output logic [4:0]      allocate_index,

  input  logic [3:0]      result_valid,
  input  logic [3:0][4:0] result_index,
  input  logic [3:0]      result_grant,
  input  logic [3:0][2:0] result_token_short,
  input  logic [3:0][2:0] result_deficit_short,

  input  logic            retire_ready,
  output logic            retire,
  output logic [23:0]     retire_data,

  output logic [5:0]      count,
  output logic            busy
);

  // An entry is due LAT - 1 cycles after acceptance, LAT - 2 after allocation
  localparam int DUE_STAGES = LAT - 3;

  logic [4:0]                      head;
  logic [ROB_DEPTH-1:0]            head_select;
  logic [4:0]                      tail;
  logic [5:0]                      due_count;
  logic [DUE_STAGES-1:0]           due_line;
  logic [ROB_DEPTH-1:0]            filled;
  logic [ROB_DEPTH-1:0]            allocate_hit;
  logic [ROB_DEPTH-1:0]            error_hit;
  logic [ROB_DEPTH-1:0][3:0]       result_hit;
  logic [ROB_DEPTH-1:0]            outcome_write;
  logic [ROB_DEPTH-1:0]            origin_clk;
  logic [ROB_DEPTH-1:0]            outcome_clk;
  logic [ROB_DEPTH-1:0][15:0]      origin;
  logic [ROB_DEPTH-1:0][7:0]       outcome;
  logic [ROB_DEPTH-1:0][7:0]       outcome_next;

  assign allocate_index = tail;

  // Entries
  for (genvar i = 0; i < ROB_DEPTH; i++) begin : g_entry
    assign allocate_hit[i] = allocate && (tail == 5'(i));
    assign error_hit[i] = allocate_hit[i] && allocate_error;

    for (genvar e = 0; e < 4; e++) begin : g_port
      assign result_hit[i][e] = result_valid[e] && (result_index[e] == 5'(i));
    end

    assign outcome_write[i] = error_hit[i] || (|result_hit[i]);

    // Merge the result ports, at most one of which writes an entry
    always_comb begin
      outcome_next[i] = {6'b000000, error_hit[i], 1'b0};
      for (int e = 0; e < 4; e++)
        outcome_next[i] |= {8{result_hit[i][e]}} & {result_deficit_short[e], result_token_short[e], 1'b0, result_grant[e]};
    end

    tm_clock_gate u_origin_gate (
      .clk_in    (clk),
      .enable    (allocate_hit[i]),
      .test_mode (test_mode),
      .clk_out   (origin_clk[i])
    );

    tm_clock_gate u_outcome_gate (
      .clk_in    (clk),
      .enable    (outcome_write[i]),
      .test_mode (test_mode),
      .clk_out   (outcome_clk[i])
    );

    logic [15:0] stored_origin;
    logic [7:0]  stored_outcome;

    always_ff @(posedge origin_clk[i]) begin
      stored_origin <= {allocate_queue, allocate_tag};
    end

    always_ff @(posedge outcome_clk[i]) begin
      stored_outcome <= outcome_next[i];
    end

    assign origin[i] = stored_origin;
    assign outcome[i] = stored_outcome;

    always_ff @(posedge clk) begin
      if (clk_reset)
        filled[i] <= 1'b0;
      else if (outcome_write[i])
        filled[i] <= 1'b1;
      else if (retire && (head == 5'(i)))
        filled[i] <= 1'b0;
    end
  end

  // Retire the head once it is due and filled. A one-hot copy of the head
  // finds its filled bit quickly, because retire feeds the counters.
  assign retire = (|(filled & head_select)) && (due_count != 6'd0) && retire_ready;
  assign retire_data = {origin[head], outcome[head]};

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      head <= '0;
      head_select <= ROB_DEPTH'(1);
      tail <= '0;
    end else begin
      head <= head + 5'(retire);
      head_select <= retire ? {head_select[ROB_DEPTH-2:0], head_select[ROB_DEPTH-1]} : head_select;
      tail <= tail + 5'(allocate);
    end
  end

  // Apply retire last to counts prepared both ways
  always_ff @(posedge clk) begin
    if (clk_reset)
      count <= '0;
    else if (retire)
      count <= count + 6'(allocate) - 6'd1;
    else
      count <= count + 6'(allocate);
  end

  // Track how many allocated entries are due
  always_ff @(posedge clk) begin
    if (clk_reset)
      due_line <= '0;
    else
      due_line <= {due_line[DUE_STAGES-2:0], allocate};
  end

  always_ff @(posedge clk) begin
    if (clk_reset)
      due_count <= '0;
    else if (retire)
      due_count <= due_count + 6'(due_line[DUE_STAGES-1]) - 6'd1;
    else
      due_count <= due_count + 6'(due_line[DUE_STAGES-1]);
  end

  assign busy = (count != 6'd0);

  a_no_overflow: assert property (@(posedge clk) disable iff (clk_reset !== 1'b0)
    allocate |-> count < 6'(ROB_DEPTH))
    else $error("reorder buffer overflow");

  a_due_allocated: assert property (@(posedge clk) disable iff (clk_reset !== 1'b0)
    due_count <= count)
    else $error("reorder buffer due count exceeds occupancy");

  for (genvar i = 0; i < ROB_DEPTH; i++) begin : g_check
    a_result_once: assert property (@(posedge clk) disable iff (clk_reset !== 1'b0)
      (|result_hit[i]) |-> !filled[i])
      else $error("second result for reorder buffer entry %0d", i);
  end

endmodule
