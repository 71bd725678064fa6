// Refresh walkers

module tm_spine_refresh (
  input  logic            clk,
  input  logic            clk_reset,
  input  logic            settled,
  input  logic            tick_advance,
  input  logic [13:0]     refresh_period,
  input  logic [3:0]      refresh_issue,
  output logic [3:0]      refresh_pending,
  output logic [3:0][8:0] refresh_index,
  output logic            restamp,
  output logic            pass_active,
  output logic            open,
  output logic            open_next
);

  logic [3:0][9:0] walker;
  logic [3:0]      walker_done;
  logic            pass_start;
  logic            pass_end;
  logic            pass_due;
  logic            due_base;
  logic [13:0]     period_count;
  logic [13:0]     period_base;

  for (genvar e = 0; e < 4; e++) begin : g_walker
    assign walker_done[e] = walker[e][9];
    assign refresh_pending[e] = pass_active && !walker_done[e];
    assign refresh_index[e] = walker[e][8:0];
  end

  // The restamp pass waits for the engines to leave reset
  assign pass_start = !pass_active && (restamp ? settled : pass_due);
  assign pass_end = pass_active && (&walker_done);

  // Walk every index once per pass
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (clk_reset || pass_start)
        walker[e] <= '0;
      else if (refresh_issue[e])
        walker[e] <= walker[e] + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset)
      pass_active <= 1'b0;
    else if (pass_start)
      pass_active <= 1'b1;
    else if (pass_end)
      pass_active <= 1'b0;
  end

  // Restamp once after reset, then open the candidate link
  always_ff @(posedge clk) begin
    if (clk_reset)
      restamp <= 1'b1;
    else if (pass_end)
      restamp <= 1'b0;
  end

  assign open_next = !clk_reset && (open || (restamp && pass_end));

  always_ff @(posedge clk) begin
    open <= open_next;
  end

  // Count ticks from the start of the last pass
  assign period_base = pass_start ? 14'd0 : period_count;
  assign due_base = pass_start ? 1'b0 : pass_due;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      period_count <= '0;
      pass_due <= 1'b0;
    end else if (tick_advance && !due_base && period_base >= refresh_period) begin
      period_count <= period_base;
      pass_due <= 1'b1;
    end else if (tick_advance && !due_base) begin
      period_count <= period_base + 14'd1;
      pass_due <= 1'b0;
    end else begin
      period_count <= period_base;
      pass_due <= due_base;
    end
  end

  // Check walker handshakes
  for (genvar e = 0; e < 4; e++) begin : g_check
    a_issue_pending: assert property (@(posedge clk) disable iff (clk_reset !== 1'b0)
      refresh_issue[e] |-> refresh_pending[e])
      else $error("refresh issued to engine %0d with no refresh pending", e);
  end

endmodule
