// Records the switching activity of the top-level testbench from time zero.
`timescale 1ns/1ps
module rast_power_dump;

  // ACTIVITY DUMP
  string dump_file;
  real stop_ns;

  // The simulator traces from time zero and ignores $dumpoff. A window is
  // therefore taken as the difference of two runs that stop at its two ends.
  initial begin
    if ($value$plusargs("power_dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, rast_top_tb.dut);
    end
  end

  // EARLY STOP
  initial begin
    if ($value$plusargs("power_stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("POWER stop_ns %0.3f", $realtime);
      $finish;
    end
  end

endmodule

// The testbench stays the top module, because the simulator fails on its forked
// tasks once it is instantiated inside another module.
bind rast_top_tb rast_power_dump u_power_dump ();
