// Spine clk reset

module tm_spine_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic       clk_reset,
  output logic       link_enable,
  output logic [3:0] engine_rst_n,
  output logic       settled
);

  logic       rst_sync_n;
  logic [2:0] settle_count;

  tm_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  // Close the links straight from the synchronizer, and keep them closed while
  // the spine's own flops take the reset from one more register. A reset of one
  // cycle would otherwise reopen the links before those flops are cleared.
  assign link_enable = rst_sync_n && !clk_reset;

  always_ff @(posedge clk) begin
    clk_reset <= !rst_sync_n;
  end

  // Give every engine its own copy so that each can sit beside its engine
  always_ff @(posedge clk) begin
    engine_rst_n <= {4{rst_sync_n}};
  end

  // Wait out the engines' later reset release
  always_ff @(posedge clk) begin
    if (clk_reset)
      settle_count <= '0;
    else if (!settled)
      settle_count <= settle_count + 3'd1;
  end

  assign settled = &settle_count;

endmodule
