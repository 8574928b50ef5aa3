// Activity dump of the top testbench's design over one window of a run

`timescale 1ns / 1ps

module npd_power_dump;

  npd_top_tb bench ();

  // The bench writes no files, so the window is dumped from here. It is given
  // by +power_from_ns and +power_to_ns, and the file by +power_file.
  real from_ns;
  real to_ns;
  string file_name;
  bit dump_done = 1'b0;

  initial begin
    if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)
        || !$value$plusargs("power_file=%s", file_name) || to_ns <= from_ns) begin
      $display("POWER DUMP FAIL: window or file not given");
      $finish;
    end
    #(from_ns);
    $dumpfile(file_name);
    $dumpvars(0, bench.dut);
    #(to_ns - from_ns);
    $dumpflush;
    dump_done = 1'b1;
    $display("POWER DUMP DONE %0.1f to %0.1f ns into %s", from_ns, to_ns, file_name);
    $finish;
  end

  // A run that ends before the window does has no activity to give.
  final begin
    if (!dump_done) begin
      $display("POWER DUMP FAIL: the run ended at %0.1f ns, before the window", $realtime);
    end
  end

endmodule
