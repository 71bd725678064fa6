// Input register and steering

module tm_spine_input
  import tm_pkg::*;
(
  input  logic            clk,
  input  logic            clk_reset,
  input  logic            link_enable,
  input  logic            open_next,

  input  logic            cand_valid,
  output logic            cand_ready,
  input  logic [47:0]     cand_data,
  input  logic [15:0]     now_tick,

  input  logic [3:0][2:0] queue_count,
  input  logic [5:0]      rob_count,

  output logic            candidate_valid,
  output logic            candidate_misrouted,
  output logic [3:0]      candidate_hit,
  output logic [10:0]     candidate_queue,
  output logic [7:0]      candidate_group,
  output logic [3:0]      candidate_port,
  output logic [15:0]     candidate_length,
  output logic [4:0]      candidate_tag,
  output logic [15:0]     candidate_tick,
  output logic            busy
);

  logic        cand_ready_q;
  logic        accept;
  logic [1:0]  engine;
  logic        misrouted;
  logic [3:0]  queue_room;
  logic        rob_room;

  // Accept and stamp
  assign cand_ready = cand_ready_q && link_enable;
  assign accept = cand_valid && cand_ready;

  // Steer by port and catch misrouted candidates ahead of the register
  assign engine = cand_data[26:25];
  assign misrouted = (cand_data[10:9] != engine) || (cand_data[20:19] != engine);

  always_ff @(posedge clk) begin
    candidate_valid <= accept;
    candidate_misrouted <= misrouted;
    candidate_queue <= cand_data[10:0];
    candidate_group <= cand_data[18:11];
    candidate_port <= cand_data[24:21];
    candidate_length <= cand_data[42:27];
    candidate_tag <= cand_data[47:43];
    candidate_tick <= now_tick;
  end

  for (genvar e = 0; e < 4; e++) begin : g_hit
    always_ff @(posedge clk) begin
      candidate_hit[e] <= accept && !misrouted && (engine == 2'(e));
    end
  end

  // Leave room for the held candidate, the one accepted now and the next one.
  // Counts are taken before this cycle's pops and retires, which only adds margin.
  for (genvar e = 0; e < 4; e++) begin : g_room
    assign queue_room[e] = 4'(queue_count[e]) + 4'(candidate_hit[e]) + 4'(cand_ready_q) < 4'(DISPATCH_DEPTH);
  end

  assign rob_room = 7'(rob_count) + 7'(candidate_valid) + 7'(cand_ready_q) < 7'(ROB_DEPTH);

  always_ff @(posedge clk) begin
    if (clk_reset)
      cand_ready_q <= 1'b0;
    else
      cand_ready_q <= open_next && (&queue_room) && rob_room;
  end

  // A low cand_ready keeps the clock running so that it is reevaluated
  assign busy = candidate_valid || !cand_ready_q;

endmodule
