// Engine dispatch queue

module tm_spine_dispatch
  import tm_pkg::*;
#(
  parameter int WIDTH = 58
) (
  input  logic             clk,
  input  logic             clk_reset,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic [WIDTH-1:0] head_entry,
  output logic             empty,
  output logic [2:0]       count
);

  logic [1:0]                           write_pointer;
  logic [1:0]                           read_pointer;
  logic [DISPATCH_DEPTH-1:0]            entry_clk;
  logic [DISPATCH_DEPTH-1:0][WIDTH-1:0] entry;

  // Entries
  for (genvar i = 0; i < DISPATCH_DEPTH; i++) begin : g_entry
    tm_clock_gate u_entry_gate (
      .clk_in    (clk),
      .enable    (push && (write_pointer == 2'(i))),
      .test_mode (test_mode),
      .clk_out   (entry_clk[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_entry;
    end

    assign entry[i] = stored;
  end

  assign head_entry = entry[read_pointer];

  // Pointers
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
    end
  end

  // Keep empty as its own flop, because it selects the arbiter's source
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      count <= '0;
      empty <= 1'b1;
    end else if (push && !pop) begin
      count <= count + 3'd1;
      empty <= 1'b0;
    end else if (pop && !push) begin
      count <= count - 3'd1;
      empty <= (count == 3'd1);
    end
  end

  a_no_overflow: assert property (@(posedge clk) disable iff (clk_reset !== 1'b0)
    push && !pop |-> count < 3'(DISPATCH_DEPTH))
    else $error("dispatch queue overflow");

  a_no_underflow: assert property (@(posedge clk) disable iff (clk_reset !== 1'b0)
    pop |-> !empty)
    else $error("dispatch queue popped while empty");

endmodule
