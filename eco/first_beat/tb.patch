--- a/tb/wenc_tb.sv
+++ b/tb/wenc_tb.sv
@@ -40,6 +40,7 @@
   localparam int IDLE_CYCLES = 4000;
   localparam int REST_CYCLES = 1000;
   localparam int STALL_LIMIT = 20000;
+  localparam int WRITE_HANDSHAKE = 12;
 
   // ports
   logic        clk = 1'b0;
@@ -80,6 +81,7 @@
   real         period = 0.909;
   real         skew = 0.2;
   string       test = "";
+  string       part = "";
   string       cases = "tests/cases";
   int          seed = 1;
   logic [31:0] cycle = 0;
@@ -207,6 +209,8 @@
   event never;
 
   task automatic fail(input string message);
+    if (part != "")
+      message = {part, ": ", message};
     $display("ERROR: %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
     $display("BENCH FAIL");
     $finish;
@@ -216,7 +220,7 @@
   endtask
 
   task automatic note(input string message);
-    $display("%10.1f ns  %s: %s", $realtime, test, message);
+    $display("%10.1f ns  %s: %s", $realtime, part != "" ? part : test, message);
   endtask
 
   task automatic step(input int count = 1);
@@ -286,6 +290,14 @@
     end
   end
 
+  // Note the edge of each CTRL write's handshake, at which ENABLE takes the written value
+  int unsigned ctrl_write_cycle = 0;
+
+  always @(posedge clk) begin
+    if (ctrl_phase && s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready && s_axil_awaddr == CTRL)
+      ctrl_write_cycle = cycle;
+  end
+
   // Register access
 
   function automatic string response_name(input logic [1:0] response);
@@ -1136,6 +1148,285 @@
     check_counters(24'h00A5C3, 16, 16, 2);
   endtask
 
+  // Stops with ENABLE cleared
+
+  // Wait for the rest of a codeword whose first beat was taken, and report the block if it stalls
+  task automatic wait_codeword(input int count, input int limit, input string what);
+    logic [31:0] status;
+    logic [31:0] codewords;
+    int unsigned start;
+    start = cycle;
+    while (source.accepted < count) begin
+      if (cycle - start > limit) begin
+        read_register(STATUS, status);
+        read_register(CW_COUNT, codewords);
+        fail($sformatf("%s: %0d of %0d s_axis beats taken after %0d cycles, s_axis_tready %0d, STATUS 0x%02h, CW_COUNT %0d",
+                       what, source.accepted, count, limit, s_axis_tready, status, codewords));
+      end
+      step();
+    end
+  endtask
+
+  // Check that an offered first beat is refused for the given cycles
+  task automatic hold_refused(input int count, input int cycles, input string what);
+    repeat (cycles) begin
+      if (s_axis_tready || source.accepted != count)
+        fail($sformatf("%s: s_axis_tready is high or a first beat was taken with ENABLE clear (%0d beats taken, %0d expected)",
+                       what, source.accepted, count));
+      step();
+    end
+  endtask
+
+  // generator words of a case, to compare with those in memory
+  logic [32:0] case_generator [0:GEN_WORDS-1];
+  bit          generator_written = 0;
+
+  // Start a part from the power-on order. The generator memory is not reset, so it is kept when
+  // it already holds the case's words, which saves the 896 writes of a load.
+  task automatic start_part(input string name, input string case_name, input logic [23:0] ds_next,
+                            input int input_beats, input int output_beats);
+    bit kept;
+    if (part != "")
+      master.align();
+    part = name;
+    power_on(3);
+    load_input(case_name, 0, input_beats);
+    load_expect(case_name, 0, output_beats);
+    sink.restart();
+
+    // load the generator unless the memory holds it
+    kept = generator_written;
+    if (kept) begin
+      for (int index = 0; index < GEN_WORDS; index++)
+        case_generator[index] = {1'b1, 32'h0};
+      $readmemh({cases, "/", case_name, "/gen.hex"}, case_generator);
+      for (int index = 0; index < GEN_WORDS; index++)
+        if (case_generator[index] !== generator[index])
+          kept = 0;
+    end
+    if (kept) begin
+      note($sformatf("generator of %s already in memory, kept over the power-on reset", case_name));
+    end else begin
+      load_generator(case_name);
+      generator_written = 1;
+    end
+
+    write_register(DS_NEXT, {8'h0, ds_next});
+    write_register(SET_LENGTH, 0);
+    enable_encoder();
+  endtask
+
+  // STATUS of a stopped block with the given codewords written since the core reset
+  function automatic logic [31:0] stopped_status(input int codewords);
+    if (codewords % 8 == 0)
+      return 0;
+    return FRAMES_PENDING | (32'h08 << (2 * ((codewords / 8) % 2)));
+  endfunction
+
+  // Codeword 5 of the length case is one beat long, so codeword 6's first beat is taken while
+  // codeword 5 is zero filled and waits about 870 cycles in the input register. ENABLE is
+  // cleared in that wait, by a CTRL write or by a control reset.
+  task automatic stop_after_short(input bit control_reset);
+    int          base;
+    int          first;
+    int          next;
+    int          total;
+    int unsigned taken;
+    logic [31:0] codewords;
+    first = 108 + 50 + 108 + 115 + 108 + 1;
+    next = first + BEATS_PER_CODEWORD;
+    total = next + BEATS_PER_CODEWORD;
+    start_part(control_reset ? "stop_reset" : "stop_short", "length", 24'h000101, total, BEATS_PER_FRAME);
+    base = source.accepted;
+    fork
+      source.send(0, total);
+      begin
+        wait_accepted(base + first + 1, 12000);
+        taken = source.accept_cycle[first];
+        note($sformatf("codeword 6's first beat taken %0d cycles after codeword 5's only beat",
+                       taken - source.accept_cycle[first - 1]));
+
+        // clear ENABLE with the beat waiting
+        if (control_reset) begin
+          master.align();
+          note($sformatf("control reset for 4 clk_ctrl edges from %0d cycles after the beat", cycle - taken));
+          s_axil_aresetn = 1'b0;
+          master.wait_ctrl_edges(4);
+          s_axil_aresetn = 1'b1;
+          check_register(CTRL, 32'hFFFF_FFFF, 0, "CTRL after the control reset");
+          write_register(DS_NEXT, 32'h000101);
+        end else begin
+          write_register(CTRL, 0);
+          note($sformatf("CTRL = 0 taken %0d cycles after the beat", ctrl_write_cycle - taken));
+        end
+        read_register(CW_COUNT, codewords);
+        if (codewords != 6)
+          fail($sformatf("CW_COUNT is %0d right after ENABLE was cleared, so codeword 6's first beat did not wait", codewords));
+
+        // take codeword 6 whole
+        wait_codeword(base + next, 4000, "codeword 6 after ENABLE was cleared");
+        check_register(STATUS, BUSY, BUSY, "STATUS before codeword 6's parity is written");
+        note("codeword 6 taken whole with ENABLE clear");
+        wait_status(BUSY, 0, 2000, "codeword 6's parity");
+
+        // refuse codeword 7's first beat
+        hold_refused(base + next, 200, "codeword 7 with ENABLE clear");
+        check_register(STATUS, BUSY | FRAMES_PENDING | FRAME_STATES, stopped_status(7), "STATUS with seven codewords in frame A");
+        check_register(CW_COUNT, 32'hFFFF_FFFF, 7, "CW_COUNT after the stop");
+        note("stopped after codeword 6: STATUS shows frame A filling, CW_COUNT 7, codeword 7 refused");
+        write_register(CTRL, 1);
+      end
+    join
+    wait_received(BEATS_PER_FRAME, 20000);
+    note("frame matched after the stop");
+    wait_status(BUSY | FRAMES_PENDING | FRAME_STATES, 0, 4000, "the datapath to drain");
+    check_counters(24'h000101, 8, 8, 1);
+  endtask
+
+  // Describe a time from the write's handshake
+  function automatic string from_write(input int cycles);
+    string unit;
+    string side;
+    if (cycles == 0)
+      return "at the edge of the write's handshake";
+    unit = (cycles == 1 || cycles == -1) ? "cycle" : "cycles";
+    side = cycles < 0 ? "before" : "after";
+    return $sformatf("%0d %s %s the write's handshake", cycles < 0 ? -cycles : cycles, unit, side);
+  endfunction
+
+  // Offer the next codeword's first beat in the slot after the edge offset cycles from the
+  // handshake of a CTRL write that clears ENABLE, with the block enabled and idle. The stream runs
+  // on into the codeword after it, whose first beat must then be refused.
+  task automatic stop_point(input int offset, inout int done, inout int taken_points, inout int refused_points);
+    int          base;
+    int          first;
+    bit          written;
+    bit          offered;
+    int unsigned aligned;
+    int unsigned limit;
+    int          relative;
+    string       allowance;
+    first = done * BEATS_PER_CODEWORD;
+    wait_ready(1000);
+    base = source.accepted;
+    written = 0;
+    offered = 0;
+    master.align();
+    aligned = cycle;
+    fork
+      begin
+        step(8);
+        write_register(CTRL, 0);
+        written = 1;
+      end
+      begin
+        // the write's handshake is at the sixth clk_ctrl edge after the alignment
+        step(WRITE_HANDSHAKE + offset);
+        offered = 1;
+        source.send(first, 2 * BEATS_PER_CODEWORD);
+      end
+      begin
+        limit = cycle + 200;
+        while (!written || !offered) begin
+          if (cycle > limit)
+            fail($sformatf("offset %0d: the CTRL write or the beat did not go out", offset));
+          step();
+        end
+        if (ctrl_write_cycle != aligned + WRITE_HANDSHAKE - 1)
+          fail($sformatf("offset %0d: the CTRL write's handshake came %0d cycles after the alignment, %0d expected",
+                         offset, ctrl_write_cycle - aligned + 1, WRITE_HANDSHAKE));
+        step(4);
+
+        if (source.accepted == base) begin
+          if (offset < 0)
+            fail($sformatf("offset %0d: a first beat offered with ENABLE set was refused", offset));
+          hold_refused(base, 64, $sformatf("offset %0d", offset));
+          refused_points++;
+          note($sformatf("offset %0d: first beat offered %s, refused", offset, from_write(offset)));
+        end else begin
+          // s_axis_tready is registered, so a first beat can still be taken at the edge after the write's handshake
+          relative = int'(source.accept_cycle[first]) - int'(ctrl_write_cycle);
+          if (relative > 1)
+            fail($sformatf("offset %0d: a first beat was taken %s, and the registered s_axis_tready allows only 1 cycle",
+                           offset, from_write(relative)));
+          wait_codeword(base + BEATS_PER_CODEWORD, 3000,
+                        $sformatf("offset %0d, codeword %0d, first beat taken %s", offset, done, from_write(relative)));
+          wait_status(BUSY, 0, 3000, $sformatf("codeword %0d's parity", done));
+          hold_refused(base + BEATS_PER_CODEWORD, 1, $sformatf("codeword %0d after a stop", done + 1));
+          allowance = "";
+          if (relative == 1)
+            allowance = ", the one cycle that the registered s_axis_tready allows";
+          note($sformatf("offset %0d: first beat taken %s%s, codeword %0d completed", offset, from_write(relative),
+                         allowance, done));
+          done++;
+          taken_points++;
+        end
+        source.stop = 1;
+      end
+    join
+
+    // drain the whole frames
+    wait_received((done / 8) * BEATS_PER_FRAME, 20000);
+    check_register(STATUS, BUSY | FRAMES_PENDING | FRAME_STATES, stopped_status(done),
+                   $sformatf("STATUS after offset %0d with %0d codewords", offset, done));
+    write_register(CTRL, 1);
+  endtask
+
+  task automatic run_stop_sweep();
+    int done;
+    int taken_points;
+    int refused_points;
+    start_part("stop_sweep", "random16", 24'h00A5C3, 16 * BEATS_PER_CODEWORD, 2 * BEATS_PER_FRAME);
+    done = 0;
+    taken_points = 0;
+    refused_points = 0;
+    for (int offset = -7; offset <= 4; offset++)
+      stop_point(offset, done, taken_points, refused_points);
+    if (taken_points == 0 || refused_points == 0)
+      fail($sformatf("the sweep never crossed the first beat (%0d taken, %0d refused)", taken_points, refused_points));
+
+    // fill the last frame
+    if (done % 8 != 0) begin
+      source.send(done * BEATS_PER_CODEWORD, (8 - done % 8) * BEATS_PER_CODEWORD);
+      done = done + 8 - done % 8;
+    end
+    wait_received((done / 8) * BEATS_PER_FRAME, 20000);
+    note($sformatf("%0d offsets taken and %0d refused, the output of %0d codewords matched",
+                   taken_points, refused_points, done));
+    wait_status(BUSY | FRAMES_PENDING | FRAME_STATES, 0, 4000, "the datapath to drain");
+    check_counters(24'h00A5C3, done, done, done / 8);
+  endtask
+
+  // Run the parts that +stop names, or all three in order
+  task automatic run_stop();
+    string       chosen;
+    int unsigned start;
+    chosen = "all";
+    void'($value$plusargs("stop=%s", chosen));
+    if (chosen != "all" && chosen != "short" && chosen != "reset" && chosen != "sweep")
+      fail($sformatf("unknown +stop=%s, expected short, reset, sweep or all", chosen));
+
+    if (chosen == "all" || chosen == "short") begin
+      start = cycle;
+      stop_after_short(0);
+      note($sformatf("passed in %0d cycles", cycle - start));
+    end
+    if (chosen == "all" || chosen == "reset") begin
+      start = cycle;
+      stop_after_short(1);
+      note($sformatf("passed in %0d cycles", cycle - start));
+    end
+    if (chosen == "all" || chosen == "sweep") begin
+      start = cycle;
+      run_stop_sweep();
+      note($sformatf("passed in %0d cycles", cycle - start));
+    end
+    part = "";
+    if (chosen == "all")
+      chosen = "short, reset and sweep";
+    note($sformatf("parts run: %s", chosen));
+  endtask
+
   // Reduce with XOR to find unknown bits, because Icarus reports any concatenation as unknown to $isunknown
   function automatic bit unknown(input logic [127:0] value);
     return (^value) === 1'bx;
@@ -1231,6 +1522,8 @@
       run_ctrl_reset();
     else if (test == "power_on")
       run_power_on();
+    else if (test == "stop")
+      run_stop();
     else
       fail($sformatf("unknown test %s", test));
     note($sformatf("%0d codeword headers divided by g(x) at m_axis", sink.headers_checked));
