// ----------------------------------------------------------------------------
// power_trace_tb.sv : switching activity of one testbench run
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module power_trace_tb;

  harq_combiner_tb bench ();

  // --------------------------------------------------------------------------
  // Activity window
  // --------------------------------------------------------------------------

  real   trace_start_ns = -1.0;
  real   trace_end_ns   = -1.0;
  string trace_file     = "activity.saif";

  // The run ends at the window's end, so the activity file covers exactly
  // the window that the testbench reported in an earlier run without it.
  initial begin : trace
    if ($value$plusargs("trace_start_ns=%f", trace_start_ns)
        && $value$plusargs("trace_end_ns=%f", trace_end_ns)) begin
      void'($value$plusargs("trace_file=%s", trace_file));
      if (trace_end_ns <= trace_start_ns) begin
        $display("TRACE FAIL: empty window %0.3f to %0.3f ns", trace_start_ns, trace_end_ns);
        $finish;
      end
      #(trace_start_ns);
      $dumpfile(trace_file);
      $dumpvars(0, bench.dut);
      #(trace_end_ns - trace_start_ns + 0.001);
      $dumpflush;

      // same window as the run without the trace
      if (bench.window_start_ns < trace_start_ns - 0.01 || bench.window_start_ns > trace_start_ns + 0.01
          || bench.window_end_ns < trace_end_ns - 0.01 || bench.window_end_ns > trace_end_ns + 0.01) begin
        $display("TRACE FAIL: the window moved to %0.3f to %0.3f ns", bench.window_start_ns, bench.window_end_ns);
      end else begin
        $display("TRACE window %0.3f %0.3f", trace_start_ns, trace_end_ns);
      end
      $finish;
    end
  end

  // exact window of a run without the trace, at its end
  final begin
    if (trace_end_ns < 0.0)
      $display("TRACE bench_window %0.3f %0.3f", bench.window_start_ns, bench.window_end_ns);
  end

endmodule
