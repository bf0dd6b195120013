// Activity dump around the top-level testbench

`timescale 1ns/1ps

module sfu_power_tb;

  real   start_ns;
  real   end_ns;
  string dump_file;

  sfu_top_tb bench ();

  // Dump the design from the window's start and stop the run at its end, so that the file holds exactly the
  // window. Without the window arguments the bench runs to its own end.
  initial begin
    if ($value$plusargs("dump_start_ns=%f", start_ns) && $value$plusargs("dump_end_ns=%f", end_ns)) begin
      if (!$value$plusargs("dump_file=%s", dump_file))
        dump_file = "activity.vcd";
      #(start_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      $display("power-dump: window opens at %0.3f ns", $realtime);
      #(end_ns - start_ns);
      $display("power-dump: window closes at %0.3f ns, %s written", $realtime, dump_file);
      $finish;
    end
  end

endmodule
