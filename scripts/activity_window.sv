`timescale 1ns / 1ps
// Runs the bench and dumps the design's activity over one window of it.
module activity_window;

  igloo_ifu_tb bench ();

  real   from_ns;
  real   to_ns;
  string file;

  initial begin
    if ($value$plusargs("activity_from_ns=%f", from_ns) &&
        $value$plusargs("activity_to_ns=%f", to_ns) &&
        $value$plusargs("activity_file=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("ACTIVITY WINDOW %0.1f to %0.1f ns written", from_ns, to_ns);
      $finish;
    end
  end

endmodule
