// Activity capture around a bench

module power_capture;

  `POWER_BENCH bench ();

  real from_ns = -1.0;
  real to_ns = -1.0;
  string vcd_file = "";

  // Dump down to the cells' ports, because the power tool reads activity
  // onto pins and not onto nets
  initial begin
    void'($value$plusargs("power_from_ns=%f", from_ns));
    void'($value$plusargs("power_to_ns=%f", to_ns));
    void'($value$plusargs("power_vcd=%s", vcd_file));
    if (vcd_file == "") begin
      $display("power_capture: no window given, nothing dumped");
    end else begin
      if (from_ns < 0.0 || to_ns <= from_ns)
        $fatal(1, "power_capture: window %0.3f to %0.3f ns is not valid", from_ns, to_ns);
      #(from_ns);
      $display("power_capture: dumping from %0.3f ns to %0.3f ns into %s", from_ns, to_ns, vcd_file);
      $dumpfile(vcd_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("power_capture: window ended at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
