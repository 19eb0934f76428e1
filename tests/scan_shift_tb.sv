// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CHAIN_LIMIT = 500;
  localparam int SHIFT_LIMIT = 2 * CHAIN_LIMIT + 64;
  localparam real PERIOD = 10.0;

  logic        clk = 1'b0;
  logic [15:0] scan_in = 16'h0;
  logic [15:0] scan_out;

  int          length [CHAINS];
  int          inverted [CHAINS];
  bit          pattern [CHAINS][SHIFT_LIMIT];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          longest = 0;
  int          shifts;
  int          errors = 0;

  // Hold every functional input at a defined value, with the block in shift mode
  wenc dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .s_axis_tdata   (64'h0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tlast   (),
    .m_axis_tready  (1'b0),
    .s_axil_aresetn (1'b1),
    .s_axil_awaddr  (12'h0),
    .s_axil_awprot  (3'h0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'h0),
    .s_axil_wstrb   (4'h0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'h0),
    .s_axil_arprot  (3'h0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .irq            (),
    .ctrl_phase     (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // 100 MHz shift clock
  always begin
    #(PERIOD / 2.0);
    clk = ~clk;
  end

  // Read the traced chain lengths and polarities
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int flops;
    int inversion;
    int count;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: ERROR: no +chains=FILE given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: ERROR: cannot open %s", path);
      $finish;
    end
    for (int index = 0; index < CHAINS; index++)
      length[index] = -1;
    count = 0;
    while ($fscanf(file, "%d %d %d", chain, flops, inversion) == 3) begin
      if (chain < 0 || chain >= CHAINS || flops < 1 || flops > CHAIN_LIMIT) begin
        $display("scan_shift: ERROR: bad line for chain %0d, %0d flops", chain, flops);
        $finish;
      end
      length[chain] = flops;
      inverted[chain] = inversion;
      count++;
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] < 0) begin
        $display("scan_shift: ERROR: %s has no line for chain %0d", path, index);
        $finish;
      end
      longest = length[index] > longest ? length[index] : longest;
    end
    $display("scan_shift: %0d chains from %s, longest %0d flops", count, path, longest);
  endtask

  // Fill each chain's pattern from its own LFSR
  task automatic make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'hACE1_0000 + 32'(chain) * 32'h9E37_79B9 + 1;
      for (int index = 0; index < SHIFT_LIMIT; index++) begin
        pattern[chain][index] = state[0];
        state = state[0] ? (state >> 1) ^ 32'hA300_0001 : state >> 1;
      end
    end
  endtask

  initial begin
    read_chains();
    make_patterns();
    shifts = 2 * longest + 16;
    $display("scan_shift: test_mode and scan_en high, shifting %0d cycles at 100 MHz", shifts);

    // Drive bit j ahead of edge j and compare scan_out, which then shows the bit of edge j - N
    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - length[chain]] ^ inverted[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              $display("scan_shift: ERROR: chain %0d gives %b at cycle %0d, expected %b", chain, scan_out[chain],
                       cycle, expected);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 200 == 199)
        $display("scan_shift: %0d cycles shifted", cycle + 1);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, polarity %0d, %0d bits compared, %0d wrong", chain, length[chain],
               inverted[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || compared[chain] <= longest)
        errors++;
    end
    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
