// Scan chain shift check

module scan_shift_check #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MARKER_BITS = 12;
  localparam int MARGIN = 64;

  int expected [CHAINS];
  int extra_inversion [CHAINS];
  int longest;
  int flush_cycles;
  int total_cycles;
  logic observed [CHAINS][$];
  int failures = 0;

  // Every chain starts its marker with a 1 after the zeros of the flush, and
  // carries its own number in it, so that swapped chains are told apart
  function automatic logic [MARKER_BITS-1:0] marker(int chain);
    return {4'b1101, 8'(chain) ^ 8'h5A};
  endfunction

  // Zeros before position 0, then the marker, then 0011 repeated
  function automatic logic stream(int chain, int position);
    int offset;
    if (position < 0)
      return 1'b0;
    if (position < MARKER_BITS)
      return marker(chain)[MARKER_BITS - 1 - position];
    offset = (position - MARKER_BITS + chain) % 4;
    return offset >= 2;
  endfunction

  function automatic void fail(int chain, string message);
    failures++;
    $display("scan: chain %0d FAIL %s", chain, message);
  endfunction

  // Find where the marker comes out, then compare every cycle after the flush
  function automatic void judge(int chain);
    logic flushed;
    int arrival;
    int length;
    int mismatches;
    int first_mismatch;
    string expect_text;

    flushed = observed[chain][flush_cycles];
    if ($isunknown(flushed)) begin
      fail(chain, $sformatf("output is %b after %0d cycles of zeros, so the chain is open or longer than that",
                            flushed, flush_cycles));
      return;
    end

    arrival = -1;
    for (int cycle = flush_cycles + 1; cycle < total_cycles; cycle++)
      if (observed[chain][cycle] !== flushed) begin
        arrival = cycle;
        break;
      end
    if (arrival < 0) begin
      fail(chain, $sformatf("output stays at %b, no marker within %0d cycles", flushed,
                            total_cycles - flush_cycles));
      return;
    end
    length = arrival - flush_cycles;

    // An SDFH chain inverts once at each flop
    if (flushed !== 1'((length + extra_inversion[chain]) % 2))
      fail(chain, $sformatf("marker after %0d cycles, but the output is %s", length,
                            flushed ? "inverted" : "true"));

    mismatches = 0;
    first_mismatch = -1;
    for (int cycle = flush_cycles; cycle < total_cycles; cycle++)
      if (observed[chain][cycle] !== (stream(chain, cycle - flush_cycles - length) ^ flushed)) begin
        mismatches++;
        if (first_mismatch < 0)
          first_mismatch = cycle;
      end
    if (mismatches != 0)
      fail(chain, $sformatf("%0d of %0d cycles differ from the pattern delayed by %0d, first in cycle %0d",
                            mismatches, total_cycles - flush_cycles, length, first_mismatch));

    expect_text = expected[chain] > 0 ? $sformatf("%0d", expected[chain]) : "not given";
    if (expected[chain] <= 0)
      fail(chain, "no expected length given");
    else if (length != expected[chain])
      fail(chain, $sformatf("length %0d, expected %0d", length, expected[chain]));

    $display("scan: chain %0d length %0d (expected %s), output %s, %0d cycles compared",
             chain, length, expect_text, flushed ? "inverted" : "true", total_cycles - flush_cycles);
  endfunction

  initial begin
    scan_in = '0;

    // Read the expected lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = 0;
      extra_inversion[chain] = 0;
      void'($value$plusargs($sformatf("scan_length%0d=%%d", chain), expected[chain]));
      void'($value$plusargs($sformatf("scan_invert%0d=%%d", chain), extra_inversion[chain]));
      if (expected[chain] > longest)
        longest = expected[chain];
    end
    void'($value$plusargs("scan_longest=%d", longest));
    if (longest <= 0) begin
      $display("scan: FAIL no expected chain lengths given");
      $fatal(1, "no expected chain lengths");
    end
    flush_cycles = longest + MARGIN;
    total_cycles = 2 * flush_cycles + MARKER_BITS;
    $display("scan: %0d chains, longest expected %0d, %0d cycles of zeros, then %0d of pattern",
             CHAINS, longest, flush_cycles, total_cycles - flush_cycles);

    // Drive and sample away from the rising edge
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
        scan_in[chain] = stream(chain, cycle - flush_cycles);
      end
      if (cycle % 1000 == 0)
        $display("scan: cycle %0d of %0d", cycle, total_cycles);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      judge(chain);
    if (failures != 0) begin
      $display("scan: SCAN FAIL, problems: %0d", failures);
      $fatal(1, "scan shift failed");
    end
    $display("scan: SCAN PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
