// Traces a testbench's dut over one window, as a second top level beside the testbench.
module mrg_activity_window;

  string activity_file;
  real from_ns;
  real to_ns;

  // The window comes from the FIGURE lines of an earlier run with the same
  // plusargs. The run stops at the window's end, since nothing after it is
  // traced.
  initial begin
    if ($value$plusargs("activity_file=%s", activity_file)) begin
      if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns) || to_ns <= from_ns) begin
        $fatal(1, "an activity window needs +from_ns and +to_ns, with from_ns below to_ns");
      end
      #(from_ns);
      $dumpfile(activity_file);
      $dumpvars(0, `BENCH.dut);
      #(to_ns - from_ns);
      $display("ACTIVITY WINDOW %0.1f %0.1f", from_ns, to_ns);
      $finish;
    end
  end

endmodule
