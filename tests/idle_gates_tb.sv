// Root clock gates at rest

`timescale 1ns/1ps

module wenc_idle_gates;

  localparam int GATES = 7;
  localparam int WINDOWS = 2;

  wenc_tb bench ();

  // gated clocks, in the order of the names below
  logic [GATES-1:0] gated;
  string            names [GATES] = '{"input", "engine", "parity", "write", "read", "frame_a", "frame_b"};

  assign gated = {bench.dut.u_clocking.clk_frame_b, bench.dut.u_clocking.clk_frame_a, bench.dut.u_clocking.clk_read,
                  bench.dut.u_clocking.clk_write, bench.dut.u_clocking.clk_parity, bench.dut.u_clocking.clk_engine,
                  bench.dut.u_clocking.clk_input};

  int edges_inside [GATES];
  int edges_outside [GATES];
  int windows = 0;
  int passed = 0;
  int unsigned window_start = 0;

  task automatic note(input string message);
    $display("%10.1f ns  idle gates: %s", $realtime, message);
  endtask

  // Count the edges of each gated clock inside and outside the idle windows
  for (genvar gate = 0; gate < GATES; gate++) begin : counters
    always @(posedge gated[gate]) begin
      if (bench.idle_window) begin
        if (edges_inside[gate] == 0)
          note($sformatf("gate %s gave an edge at cycle %0d, %0d cycles into window %0d",
                         names[gate], bench.cycle, bench.cycle - window_start, windows));
        edges_inside[gate] = edges_inside[gate] + 1;
      end else begin
        edges_outside[gate] = edges_outside[gate] + 1;
      end
    end
  end

  // Judge each window as it closes
  initial begin
    string counts;
    string open;
    forever begin
      @(posedge bench.idle_window);
      windows++;
      window_start = bench.cycle;

      // Require an edge of every gate before the first window, since all gates open in the core
      // reset. A gate that never toggled means the probe is not on its clock.
      for (int gate = 0; gate < GATES; gate++)
        if (edges_outside[gate] == 0)
          bench.fail($sformatf("idle gates: gate %s never gave an edge before window %0d", names[gate], windows));
      for (int gate = 0; gate < GATES; gate++)
        edges_inside[gate] = 0;
      note($sformatf("window %0d opens at cycle %0d, all %0d root gates must stay closed", windows, window_start, GATES));

      @(negedge bench.idle_window);
      counts = "";
      open = "";
      for (int gate = 0; gate < GATES; gate++) begin
        counts = {counts, $sformatf(" %s %0d", names[gate], edges_inside[gate])};
        if (edges_inside[gate] != 0)
          open = {open, " ", names[gate]};
      end
      note($sformatf("window %0d closes after %0d cycles, edges:%s", windows, bench.cycle - window_start, counts));
      if (open != "")
        bench.fail($sformatf("idle gates: root gates open in idle window %0d:%s", windows, open));
      passed++;
    end
  end

  // Give a verdict of its own, so that a run that skipped a window cannot pass
  final begin
    if (passed == WINDOWS)
      $display("IDLE GATES PASS");
    else
      $display("IDLE GATES FAIL: %0d of %0d idle windows passed", passed, WINDOWS);
  end

endmodule
