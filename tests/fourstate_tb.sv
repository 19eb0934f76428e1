// Four-state reset testbench

`timescale 1ns/1ps

module fourstate_tb;

  import wenc_pkg::*;

  localparam real PERIOD = 0.909;
  localparam real DRIVE_DELAY = 0.1;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CONTROL_RESET_EDGES = 2;
  localparam int STREAM_BEATS = 24;
  localparam int RUN_CYCLES = 600;
  localparam int WAIT_LIMIT = 64;

  // ports, every input at a defined value from time 0
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] s_axis_tdata = 64'h0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        s_axil_aresetn = 1'b0;
  logic [11:0] s_axil_awaddr = 12'h0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = 32'h0;
  logic [3:0]  s_axil_wstrb = 4'h0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = 12'h0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        irq;
  logic        ctrl_phase;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = 16'h0;
  logic [15:0] scan_out;

  int          errors = 0;
  int          cycle = 0;
  bit          core_armed = 0;
  bit          control_armed = 0;

  // checked outputs, core domain first
  localparam int CHECKED = 14;
  localparam int CORE_CHECKED = 5;
  string       checked_name [CHECKED] = '{
    "s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "ctrl_phase", "scan_out",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp", "s_axil_arready",
    "s_axil_rvalid", "s_axil_rresp", "irq", "s_axil_rdata while rvalid"
  };
  logic [63:0] checked_value [CHECKED];
  int          unknown_count [CHECKED];

  wenc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (3'b000),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (3'b000),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .ctrl_phase     (ctrl_phase),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // core clock
  always begin
    #(PERIOD / 2.0);
    clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic error(input string message);
    $display("fourstate: ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    errors = errors + 1;
  endtask

  // Report the first unknown of each output and count the rest
  task automatic check_known(input int index);
    if ($isunknown(checked_value[index])) begin
      if (unknown_count[index] == 0)
        error($sformatf("%s is unknown", checked_name[index]));
      unknown_count[index] = unknown_count[index] + 1;
    end
  endtask

  // Check the control outputs in the middle of every core cycle
  always @(negedge clk) begin
    checked_value[0] = 64'(s_axis_tready);
    checked_value[1] = 64'(m_axis_tvalid);
    checked_value[2] = 64'(m_axis_tlast);
    checked_value[3] = 64'(ctrl_phase);
    checked_value[4] = 64'(scan_out);
    checked_value[5] = 64'(s_axil_awready);
    checked_value[6] = 64'(s_axil_wready);
    checked_value[7] = 64'(s_axil_bvalid);
    checked_value[8] = 64'(s_axil_bresp);
    checked_value[9] = 64'(s_axil_arready);
    checked_value[10] = 64'(s_axil_rvalid);
    checked_value[11] = 64'(s_axil_rresp);
    checked_value[12] = 64'(irq);
    checked_value[13] = s_axil_rvalid === 1'b1 ? 64'(s_axil_rdata) : 64'h0;
    for (int index = 0; index < CHECKED; index++)
      if (index < CORE_CHECKED ? core_armed : control_armed)
        check_known(index);
  end

  // Wait for the core cycle that ends on a clk_ctrl edge
  task automatic before_ctrl_edge();
    int count;
    count = 0;
    do begin
      @(negedge clk);
      count = count + 1;
      if (count > 4) begin
        error("ctrl_phase was not high within 4 core cycles");
        finish_run();
      end
    end while (ctrl_phase !== 1'b1);
  endtask

  // Pass that edge and drive a little after it
  task automatic after_ctrl_edge();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    bit done;
    int edges;
    before_ctrl_edge();
    after_ctrl_edge();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    edges = 0;
    do begin
      before_ctrl_edge();
      done = s_axil_awready === 1'b1 && s_axil_wready === 1'b1;
      after_ctrl_edge();
      edges = edges + 1;
    end while (!done && edges < WAIT_LIMIT);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (!done) begin
      error($sformatf("write to 0x%03h not taken in %0d clk_ctrl cycles", address, WAIT_LIMIT));
      return;
    end
    s_axil_bready = 1'b1;
    edges = 0;
    do begin
      before_ctrl_edge();
      done = s_axil_bvalid === 1'b1;
      if (done && s_axil_bresp !== expected)
        error($sformatf("write to 0x%03h answered %b, expected %b", address, s_axil_bresp, expected));
      after_ctrl_edge();
      edges = edges + 1;
    end while (!done && edges < WAIT_LIMIT);
    s_axil_bready = 1'b0;
    if (!done)
      error($sformatf("write to 0x%03h got no response in %0d clk_ctrl cycles", address, WAIT_LIMIT));
    else
      $display("fourstate: wrote 0x%08h to 0x%03h, response %b", data, address, expected);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] response);
    bit done;
    int edges;
    logic [31:0] data;
    logic [1:0] answer;
    before_ctrl_edge();
    after_ctrl_edge();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    edges = 0;
    do begin
      before_ctrl_edge();
      done = s_axil_arready === 1'b1;
      after_ctrl_edge();
      edges = edges + 1;
    end while (!done && edges < WAIT_LIMIT);
    s_axil_arvalid = 1'b0;
    if (!done) begin
      error($sformatf("read of 0x%03h not taken in %0d clk_ctrl cycles", address, WAIT_LIMIT));
      return;
    end
    s_axil_rready = 1'b1;
    edges = 0;
    do begin
      before_ctrl_edge();
      done = s_axil_rvalid === 1'b1;
      data = s_axil_rdata;
      answer = s_axil_rresp;
      after_ctrl_edge();
      edges = edges + 1;
    end while (!done && edges < WAIT_LIMIT);
    s_axil_rready = 1'b0;
    if (!done)
      error($sformatf("read of 0x%03h got no response in %0d clk_ctrl cycles", address, WAIT_LIMIT));
    else if (data !== expected || answer !== response)
      error($sformatf("read of 0x%03h gave 0x%08h (%b), expected 0x%08h (%b)", address, data, answer, expected, response));
    else
      $display("fourstate: read 0x%03h = 0x%08h, response %b", address, data, answer);
  endtask

  task automatic finish_run();
    for (int index = 0; index < CHECKED; index++)
      if (unknown_count[index] > 0)
        $display("fourstate: %s unknown in %0d checked cycles", checked_name[index], unknown_count[index]);
    if (errors == 0) begin
      $display("fourstate: control outputs known from reset to cycle %0d", cycle);
      $display("FOURSTATE PASS");
    end else begin
      $display("fourstate: %0d errors", errors);
      $display("FOURSTATE FAIL");
    end
    $finish;
  endtask

  initial begin
    int edges;
    $display("fourstate: both resets low, every input defined");

    // hold the core reset until it has acted
    repeat (4) @(posedge clk);
    #(DRIVE_DELAY);
    core_armed = 1;
    $display("fourstate: core outputs checked from cycle %0d", cycle);
    repeat (CORE_RESET_CYCLES - 4) @(posedge clk);
    #(DRIVE_DELAY);

    // Release rst_n first, then the control reset after two clk_ctrl edges
    rst_n = 1'b1;
    $display("fourstate: rst_n released at cycle %0d", cycle);
    for (edges = 0; edges < CONTROL_RESET_EDGES; edges++) begin
      before_ctrl_edge();
      after_ctrl_edge();
      if (edges == 0) begin
        control_armed = 1;
        $display("fourstate: control outputs checked from cycle %0d", cycle);
      end
    end
    s_axil_aresetn = 1'b1;
    $display("fourstate: s_axil_aresetn released at cycle %0d after %0d clk_ctrl edges", cycle, CONTROL_RESET_EDGES);

    // read registers of known value
    check_register(12'h000, 32'h5745_4E43, 2'b00);
    check_register(12'h004, {16'd1032, 8'd8, 8'(INFO_BITS_PER_CYCLE)}, 2'b00);
    check_register(12'h008, 32'h0, 2'b00);
    check_register(12'h00C, 32'h0, 2'b00);
    check_register(12'h010, 32'h0, 2'b00);
    check_register(12'h028, 32'h0, 2'b00);
    check_register(12'h0FC, 32'h0, 2'b11);
    write_register(12'h018, 32'h0000_2A5C, 2'b00);
    check_register(12'h018, 32'h0000_2A5C, 2'b00);

    // Enable the encoder and send the start of a codeword
    // Icarus takes about 40 ms a cycle once the parity engine runs, so the stream stops well
    // short of a whole codeword to keep the run short.
    write_register(12'h008, 32'h1, 2'b00);
    check_register(12'h008, 32'h1, 2'b00);
    fork
      begin
        int beat;
        beat = 0;
        while (beat < STREAM_BEATS) begin
          s_axis_tvalid = 1'b1;
          s_axis_tdata = {32'(2 * beat + 1), 32'(2 * beat)} ^ 64'h5A5A_3C3C_0F0F_9696;
          @(posedge clk);
          if (s_axis_tready === 1'b1)
            beat = beat + 1;
          #(DRIVE_DELAY);
        end
        s_axis_tvalid = 1'b0;
        $display("fourstate: %0d beats accepted by cycle %0d", STREAM_BEATS, cycle);
      end
      begin
        repeat (RUN_CYCLES) @(posedge clk);
        #(DRIVE_DELAY);
      end
    join_any
    disable fork;
    if (s_axis_tvalid) begin
      error($sformatf("the codeword was not accepted within %0d cycles", RUN_CYCLES));
      s_axis_tvalid = 1'b0;
    end
    check_register(12'h028, 32'h1, 2'b00);
    repeat (50) @(posedge clk);
    finish_run();
  end

  // stop a run that hangs
  initial begin
    #(PERIOD * 20000);
    error("watchdog: the run did not end within 20,000 core cycles");
    finish_run();
  end

endmodule
