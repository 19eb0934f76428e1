// Power window wrapper

`timescale 1ns/1ps

module power_top;

  wenc_tb bench ();

  real   from_ns;
  real   to_ns;
  string dump_file;

  // Dump the block's activity over the window given by plusargs and end the run there
  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)
        && $value$plusargs("power_dump=%s", dump_file)) begin
      if (to_ns <= from_ns) begin
        $display("POWER WINDOW EMPTY");
        $finish;
      end
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      $display("POWER WINDOW START %0.3f", $realtime);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER WINDOW END %0.3f", $realtime);
      $finish;
    end
  end

endmodule
