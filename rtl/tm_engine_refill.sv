// Elapsed time and refill

module tm_engine_refill (
  input  logic        clk,
  input  logic        test_mode,

  // Elapsed time in E3
  input  logic        e3_valid,
  input  logic        e3_refill,
  input  logic        e3_stamp,
  input  logic [15:0] e3_tick,
  input  logic [15:0] e3_bank_last,
  input  logic        e3_cache_hit,
  input  logic [15:0] e3_cache_last,
  input  logic        e3_forward,

  // Multiply in E4 and E5
  input  logic        e4_valid,
  input  logic [23:0] e4_rate,
  input  logic        e5_valid,
  input  logic [17:0] e5_burst,
  input  logic [15:0] e5_length,

  // Terms for the update in E6
  output logic [15:0] e6_last,
  output logic [29:0] e6_refill,
  output logic        e6_refill_big,
  output logic [19:0] e6_refill_minus_burst,
  output logic [19:0] e6_refill_minus_length,
  output logic [17:0] e6_burst,
  output logic [18:0] e6_burst_minus_length
);

  logic [15:0] last;
  logic [15:0] difference;
  logic        advance;

  logic        e4_clk;
  logic        e4_refill;
  logic [14:0] e4_elapsed;
  logic [15:0] e4_last;
  logic [23:0] rate;
  logic [31:0] product_low;
  logic [30:0] product_high;

  logic        e5_clk;
  logic [15:0] e5_last;
  logic [31:0] e5_product_low;
  logic [30:0] e5_product_high;
  logic [38:0] refill;
  logic [31:0] refill_minus_burst;
  logic [31:0] refill_minus_length;

  logic        e6_clk;

  // Take last from the newest copy
  always_comb begin
    if (e3_forward) begin
      last = e5_last;
    end else if (e3_cache_hit) begin
      last = e3_cache_last;
    end else begin
      last = e3_bank_last;
    end
  end

  // Count elapsed ticks unless last lies ahead, so elapsed stays below 2^15
  assign difference = e3_tick - last;
  assign advance = e3_refill & ~difference[15];

  tm_clock_gate u_e4_gate (
    .clk_in    (clk),
    .enable    (e3_valid),
    .test_mode (test_mode),
    .clk_out   (e4_clk)
  );

  always_ff @(posedge e4_clk) begin
    e4_refill <= e3_refill;
    e4_elapsed <= advance ? difference[14:0] : 15'd0;
    e4_last <= (e3_stamp | advance) ? e3_tick : last;
  end

  // Multiply by each byte of elapsed
  // The rate is forced to zero rather than relying on a zero elapsed time,
  // because operations that read no configuration word carry an unknown rate.
  assign rate = e4_refill ? e4_rate : 24'd0;
  assign product_low = 32'(rate) * 32'(e4_elapsed[7:0]);
  assign product_high = 31'(rate) * 31'(e4_elapsed[14:8]);

  tm_clock_gate u_e5_gate (
    .clk_in    (clk),
    .enable    (e4_valid),
    .test_mode (test_mode),
    .clk_out   (e5_clk)
  );

  always_ff @(posedge e5_clk) begin
    e5_product_low <= product_low;
    e5_product_high <= product_high;
    e5_last <= e4_last;
  end

  // Sum the products, and take the burst and length from them side by side
  // The differences are cut to 32 bits, which is exact whenever the refill
  // is below 2^30. A larger refill reaches the cap and leaves them unused.
  assign refill = 39'(e5_product_low) + {e5_product_high, 8'd0};
  assign refill_minus_burst = e5_product_low + {e5_product_high[23:0], 8'd0} - {2'b00, e5_burst, 12'd0};
  assign refill_minus_length = e5_product_low + {e5_product_high[23:0], 8'd0} - {4'd0, e5_length, 12'd0};

  tm_clock_gate u_e6_gate (
    .clk_in    (clk),
    .enable    (e5_valid),
    .test_mode (test_mode),
    .clk_out   (e6_clk)
  );

  always_ff @(posedge e6_clk) begin
    e6_last <= e5_last;
    e6_refill <= refill[29:0];
    e6_refill_big <= |refill[38:30];
    e6_refill_minus_burst <= refill_minus_burst[31:12];
    e6_refill_minus_length <= refill_minus_length[31:12];
    e6_burst <= e5_burst;
    e6_burst_minus_length <= {1'b0, e5_burst} - {3'b000, e5_length};
  end

endmodule
