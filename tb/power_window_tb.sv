// ============================================================================
// power_window_tb.sv  Bench run with a switching-activity window
// ============================================================================
`timescale 1ns/1ps

module power_window_tb;

  saumur_vbr_tb bench ();

  real   from_ns;
  real   to_ns;
  string path = "activity.vcd";

  // Without a window the run goes to its own end, for its FIGURE lines.
  initial begin
    if ($value$plusargs("window_from_ns=%f", from_ns) && $value$plusargs("window_to_ns=%f", to_ns)) begin
      void'($value$plusargs("window_vcd=%s", path));
      #(from_ns);
      $dumpfile(path);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("WINDOW %0.3f %0.3f", from_ns, $realtime);
      $finish;
    end
  end

endmodule
