`timescale 1ns/1ps

module power_window_tb;

  sdl_top_tb bench ();

  real from_ns = 0.0;
  real to_ns = 0.0;
  string saif = "";

  // the saif writer counts toggles from $dumpvars to the end of the run and
  // ignores $dumpoff, so each window is a run of its own that stops at its end
  initial begin
    if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns) ||
        !$value$plusargs("saif=%s", saif) || to_ns <= from_ns) begin
      $display("WINDOW FAIL plusargs from_ns, to_ns and saif are needed");
      $finish;
    end
    #(from_ns);
    $dumpfile(saif);
    $dumpvars(0, bench.dut);
    $display("WINDOW START %0.1f", $realtime);
    #(to_ns - from_ns);
    $display("WINDOW END %0.1f", $realtime);
    $finish;
  end

endmodule
