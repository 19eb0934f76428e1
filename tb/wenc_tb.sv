// Manaslu-WENC testbench

`timescale 1ns/1ps

module wenc_tb;

  // register offsets
  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] CONFIG      = 12'h004;
  localparam logic [11:0] CTRL        = 12'h008;
  localparam logic [11:0] STATUS      = 12'h00C;
  localparam logic [11:0] IRQ_STATUS  = 12'h010;
  localparam logic [11:0] IRQ_ENABLE  = 12'h014;
  localparam logic [11:0] DS_NEXT     = 12'h018;
  localparam logic [11:0] DS_CURRENT  = 12'h01C;
  localparam logic [11:0] SET_LENGTH  = 12'h020;
  localparam logic [11:0] CW_INDEX    = 12'h024;
  localparam logic [11:0] CW_COUNT    = 12'h028;
  localparam logic [11:0] FRAME_COUNT = 12'h02C;
  localparam logic [11:0] GEN_ADDR    = 12'h040;
  localparam logic [11:0] GEN_DATA    = 12'h044;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // STATUS and IRQ_STATUS bits
  localparam logic [31:0] BUSY = 32'h01;
  localparam logic [31:0] FRAMES_PENDING = 32'h02;
  localparam logic [31:0] GEN_CURRENT = 32'h04;
  localparam logic [31:0] FRAME_STATES = 32'h78;
  localparam logic [31:0] SHORT = 32'h1;
  localparam logic [31:0] LONG = 32'h2;
  localparam logic [31:0] SET_START = 32'h4;
  localparam logic [31:0] FRAME_SENT = 32'h8;

  localparam int BEATS_PER_CODEWORD = 108;
  localparam int BEATS_PER_FRAME = 1032;
  localparam int GEN_WORDS = 896;
  localparam int IDLE_CYCLES = 4000;
  localparam int REST_CYCLES = 1000;
  localparam int STALL_LIMIT = 20000;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic        s_axil_aresetn = 1'b0;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        irq;
  logic        ctrl_phase;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = 16'h0;
  logic [15:0] scan_out;

  real         period = 0.909;
  real         skew = 0.2;
  string       test = "";
  int          seed = 1;
  logic [31:0] cycle = 0;
  int unsigned cycle_limit = 400000;

  // generator words of the case loaded last, bit 32 marking a word missing from the file
  logic [32:0] generator [0:GEN_WORDS-1];

  // checks armed once the core reset has acted
  bit          armed = 0;
  logic [1:0]  reset_history = 2'b00;
  logic        model_hold = 1'b0;
  logic        model_divider = 1'b0;
  logic        model_phase = 1'b0;

  // s_axis_tready must stay low until the encoder is first enabled
  bit          closed = 1;

  // power-on order
  bit          order_pending = 1;
  int          order_edges = 0;

  // Mark the spans in which every unit is idle. The root clock gate check watches this flag from
  // a wrapper, because the bench itself drives the design through its ports alone.
  bit          idle_window = 0;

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

  wenc_axil_master master (
    .clk            (clk),
    .ctrl_phase     (ctrl_phase),
    .aresetn        (s_axil_aresetn),
    .checks_enabled (armed),
    .cycle          (cycle),
    .awaddr         (s_axil_awaddr),
    .awvalid        (s_axil_awvalid),
    .awready        (s_axil_awready),
    .wdata          (s_axil_wdata),
    .wstrb          (s_axil_wstrb),
    .wvalid         (s_axil_wvalid),
    .wready         (s_axil_wready),
    .bresp          (s_axil_bresp),
    .bvalid         (s_axil_bvalid),
    .bready         (s_axil_bready),
    .araddr         (s_axil_araddr),
    .arvalid        (s_axil_arvalid),
    .arready        (s_axil_arready),
    .rdata          (s_axil_rdata),
    .rresp          (s_axil_rresp),
    .rvalid         (s_axil_rvalid),
    .rready         (s_axil_rready),
    .irq            (irq)
  );

  wenc_stream_source source (
    .clk    (clk),
    .cycle  (cycle),
    .tdata  (s_axis_tdata),
    .tvalid (s_axis_tvalid),
    .tlast  (s_axis_tlast),
    .tready (s_axis_tready)
  );

  wenc_stream_sink sink (
    .clk            (clk),
    .rst_n          (rst_n),
    .checks_enabled (armed),
    .cycle          (cycle),
    .tdata          (m_axis_tdata),
    .tvalid         (m_axis_tvalid),
    .tlast          (m_axis_tlast),
    .tready         (m_axis_tready)
  );

  // Run the clock from +period_ns
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period));
    high = $floor(period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period - high);
      clk = 1'b1;
      #(high);
      clk = 1'b0;
    end
  end

  event never;

  task automatic fail(input string message);
    $display("ERROR: %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
    $display("BENCH FAIL");
    $finish;

    // Block the caller, since $finish lets the time step run on.
    @(never);
  endtask

  task automatic note(input string message);
    $display("%10.1f ns  %s: %s", $realtime, test, message);
  endtask

  task automatic step(input int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(skew);
    end
  endtask

  // Check the ports against the reset and clocking rules at every edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= cycle_limit)
      fail($sformatf("watchdog: the run did not end within %0d cycles", cycle_limit));

    if (armed) begin
      if (reset_history == 2'b11 && s_axis_tready)
        fail("s_axis_tready is high during the core reset");
      if (reset_history == 2'b11 && m_axis_tvalid)
        fail("m_axis_tvalid is high during the core reset");
      if (ctrl_phase !== model_phase)
        fail($sformatf("ctrl_phase is %0d, and the divider rule gives %0d", ctrl_phase, model_phase));
      if (closed && s_axis_tready)
        fail("s_axis_tready is high before the encoder was ever enabled");
    end

    // power-on order: count clk_ctrl edges that see the control reset after rst_n
    if (ctrl_phase && rst_n && !s_axil_aresetn)
      order_edges = order_edges + 1;
    if (ctrl_phase && rst_n && s_axil_aresetn && order_pending) begin
      if (order_edges < 2)
        fail($sformatf("s_axil_aresetn rose after %0d clk_ctrl edges of the running core, 2 are needed", order_edges));
      order_pending = 0;
    end

    // mirror the divider rule
    model_phase <= rst_n & ~(model_hold ? ~model_divider : 1'b0);
    model_divider <= model_hold ? ~model_divider : 1'b0;
    model_hold <= rst_n;

    if (reset_history == 2'b11 && !rst_n)
      armed = 1;
    reset_history = {reset_history[0], !rst_n};
  end

  // Stop a run that makes no transfer on any port for too long
  initial begin
    int last_accepted;
    int last_received;
    int last_transfers;
    int unsigned last_cycle;
    last_accepted = 0;
    last_received = 0;
    last_transfers = 0;
    last_cycle = 0;
    forever begin
      @(posedge clk);
      #(skew);
      if (source.accepted != last_accepted || sink.received != last_received || master.transfers != last_transfers) begin
        last_accepted = source.accepted;
        last_received = sink.received;
        last_transfers = master.transfers;
        last_cycle = cycle;
      end else if (cycle - last_cycle > STALL_LIMIT) begin
        fail($sformatf("no transfer on any port for %0d cycles", STALL_LIMIT));
      end
    end
  end

  // Register access

  function automatic string response_name(input logic [1:0] response);
    case (response)
      OKAY: return "OKAY";
      2'b01: return "EXOKAY";
      SLVERR: return "SLVERR";
      default: return "DECERR";
    endcase
  endfunction

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    master.write(address, data, strobe, response);
    if (response !== expected)
      fail($sformatf("write of 0x%08h (strobes %04b) to 0x%03h got %s, expected %s",
                     data, strobe, address, response_name(response), response_name(expected)));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    write_expect(address, data, 4'hF, OKAY);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [1:0] expected, output logic [31:0] data);
    logic [1:0] response;
    master.read(address, data, response);
    if (response !== expected)
      fail($sformatf("read of 0x%03h got %s, expected %s", address, response_name(response), response_name(expected)));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    read_expect(address, OKAY, data);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                input string name);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", name, data, expected, mask));
  endtask

  // Poll STATUS until the masked bits match
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] status;
    int unsigned start;
    start = cycle;
    forever begin
      read_register(STATUS, status);
      if ((status & mask) == value)
        break;
      if (cycle - start > limit)
        fail($sformatf("STATUS is 0x%08h after %0d cycles, waiting for %s", status, limit, what));
      step(16);
    end
  endtask

  task automatic wait_received(input int count, input int limit);
    int unsigned start;
    start = cycle;
    while (sink.received < count) begin
      if (cycle - start > limit)
        fail($sformatf("%0d of %0d m_axis beats after %0d cycles", sink.received, count, limit));
      step();
    end
  endtask

  task automatic wait_accepted(input int count, input int limit);
    int unsigned start;
    start = cycle;
    while (source.accepted < count) begin
      if (cycle - start > limit)
        fail($sformatf("%0d of %0d s_axis beats accepted after %0d cycles", source.accepted, count, limit));
      step();
    end
  endtask

  task automatic wait_ready(input int limit);
    int unsigned start;
    start = cycle;
    while (!s_axis_tready) begin
      if (cycle - start > limit)
        fail($sformatf("s_axis_tready stayed low for %0d cycles with the encoder enabled and idle", limit));
      step();
    end
  endtask

  task automatic wait_irq(input int limit, input string what);
    int unsigned start;
    start = cycle;
    do begin
      master.wait_ctrl_edge();
      if (cycle - start > limit)
        fail($sformatf("irq did not rise within %0d cycles, waiting for %s", limit, what));
    end while (!master.irq_level);
  endtask

  // Bring-up

  // Release rst_n first and the control reset after the given clk_ctrl edges
  task automatic power_on(input int control_edges);
    order_pending = 1;
    order_edges = 0;
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    step(8);
    closed = 1;
    rst_n = 1'b1;
    master.wait_ctrl_edges(control_edges);
    s_axil_aresetn = 1'b1;
    master.wait_ctrl_edge();
    note($sformatf("power-on: rst_n released, s_axil_aresetn after %0d clk_ctrl edges", control_edges));
  endtask

  // Pull rst_n low so that the first edge that samples it is, or is not, a clk_ctrl edge
  task automatic core_reset(input int cycles, input bit on_ctrl_edge);
    while (ctrl_phase !== on_ctrl_edge)
      step();
    rst_n = 1'b0;
    source.stop = 1;
    step(cycles);
    rst_n = 1'b1;
  endtask

  task automatic load_generator(input string name);
    string path;
    int file;
    path = {"tests/cases/", name, "/gen.hex"};
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(file);
    for (int index = 0; index < GEN_WORDS; index++)
      generator[index] = {1'b1, 32'h0};
    $readmemh(path, generator);
    for (int index = 0; index < GEN_WORDS; index++)
      if (generator[index][32])
        fail($sformatf("%s has no word %0d", path, index));
    write_register(GEN_ADDR, 0);
    for (int index = 0; index < GEN_WORDS; index++)
      write_register(GEN_DATA, generator[index][31:0]);
    check_register(GEN_ADDR, 32'h3FF, 0, "GEN_ADDR after a whole load");
    note($sformatf("generator of %s loaded, %0d words", name, GEN_WORDS));
  endtask

  // Read back generator words first to last and compare with the case
  task automatic verify_generator(input int first, input int last);
    logic [31:0] data;
    write_register(GEN_ADDR, first);
    for (int index = first; index <= last; index++) begin
      read_register(GEN_DATA, data);
      if (data !== generator[index][31:0])
        fail($sformatf("generator word %0d (row %0d, word %0d) reads 0x%08h, expected 0x%08h",
                       index, index / 8, index % 8, data, generator[index][31:0]));
    end
    note($sformatf("generator words %0d to %0d read back", first, last));
  endtask

  // Rewrite a row of the loaded generator with a refused partial write to every staged word
  task automatic rewrite_row_partial(input int row);
    int first;
    logic [3:0] strobe;
    first = 8 * row;
    write_register(GEN_ADDR, first);
    for (int index = first; index < first + 7; index++)
      write_register(GEN_DATA, generator[index][31:0]);

    // offer other data to each staged word on three strobes
    for (int word = 0; word < 7; word++) begin
      strobe = 4'hF ^ (4'b0001 << (word % 4));
      write_register(GEN_ADDR, first + word);
      write_expect(GEN_DATA, ~generator[first + word][31:0], strobe, SLVERR);
      check_register(GEN_ADDR, 32'hFFFF_FFFF, first + word, "GEN_ADDR after a partial GEN_DATA write");
    end

    // commit the row with word 7 and read it back
    write_register(GEN_ADDR, first + 7);
    write_register(GEN_DATA, generator[first + 7][31:0]);
    verify_generator(first, first + 7);
    note($sformatf("row %0d kept its staged words over partial GEN_DATA writes", row));
  endtask

  task automatic load_input(input string name, input int offset, input int expected);
    int count;
    source.load({"tests/cases/", name, "/input.hex"}, offset, count);
    if (count != expected)
      fail($sformatf("%s/input.hex holds %0d beats, the case has %0d", name, count, expected));
  endtask

  task automatic load_expect(input string name, input int offset, input int expected);
    int count;
    sink.load({"tests/cases/", name, "/expect.hex"}, offset, count);
    if (count != expected)
      fail($sformatf("%s/expect.hex holds %0d beats, the case has %0d", name, count, expected));
  endtask

  task automatic enable_encoder();
    closed = 0;
    write_register(CTRL, 1);
  endtask

  // Load a case's generator and vectors and write its registers
  task automatic start_case(input string name, input logic [23:0] ds_next, input logic [11:0] set_length,
                            input int input_beats, input int output_beats);
    load_input(name, 0, input_beats);
    load_expect(name, 0, output_beats);
    sink.restart();
    load_generator(name);
    write_register(DS_NEXT, {8'h0, ds_next});
    write_register(SET_LENGTH, {20'h0, set_length});
    enable_encoder();
  endtask

  task automatic check_counters(input logic [23:0] ds_current, input int index, input int codewords, input int frames);
    check_register(DS_CURRENT, 32'hFFFF_FFFF, {8'h0, ds_current}, "DS_CURRENT");
    check_register(CW_INDEX, 32'hFFFF_FFFF, index, "CW_INDEX");
    check_register(CW_COUNT, 32'hFFFF_FFFF, codewords, "CW_COUNT");
    check_register(FRAME_COUNT, 32'hFFFF_FFFF, frames, "FRAME_COUNT");
  endtask

  // Runs

  task automatic run_workload();
    int first;
    int last;
    int shortest;
    int longest;
    real cycles_per_codeword;
    power_on(3);
    start_case("random16", 24'h00A5C3, 12'd0, 16 * BEATS_PER_CODEWORD, 2 * BEATS_PER_FRAME);
    note("streaming 16 codewords at full rate");
    source.send(0, 16 * BEATS_PER_CODEWORD);
    note("all 1,728 beats accepted");
    wait_received(2 * BEATS_PER_FRAME, 20000);
    note("2 frames received and matched");

    // measure over the second frame's codewords, when every unit is busy
    first = 7 * BEATS_PER_CODEWORD;
    last = 15 * BEATS_PER_CODEWORD;
    cycles_per_codeword = real'(source.accept_cycle[last] - source.accept_cycle[first]) / 8.0;
    shortest = 1 << 30;
    longest = 0;
    for (int codeword = 2; codeword < 16; codeword++) begin
      int interval;
      interval = source.accept_cycle[codeword * BEATS_PER_CODEWORD] - source.accept_cycle[(codeword - 1) * BEATS_PER_CODEWORD];
      shortest = interval < shortest ? interval : shortest;
      longest = interval > longest ? interval : longest;
    end
    note($sformatf("codeword starts %0d to %0d cycles apart from codeword 1 on", shortest, longest));
    $display("FIGURE cycles_per_codeword %0.2f", cycles_per_codeword);
    $display("FIGURE workload_start_ns %0.3f", source.accept_time[first]);
    $display("FIGURE workload_end_ns %0.3f", source.accept_time[last]);

    wait_status(BUSY | FRAMES_PENDING | FRAME_STATES, 0, 4000, "the datapath to drain");
    check_counters(24'h00A5C3, 16, 16, 2);
    check_register(STATUS, 32'h7F, GEN_CURRENT, "STATUS after the case");
    check_register(IRQ_STATUS, 32'hF, SET_START | FRAME_SENT, "IRQ_STATUS after the case");
  endtask

  // Hold every port still with the datapath drained and the encoder enabled
  task automatic rest(input int cycles, input bit power_window);
    int accepted;
    int received;
    int transfers;
    accepted = source.accepted;
    received = sink.received;
    transfers = master.transfers;
    if (power_window)
      $display("FIGURE idle_start_ns %0.3f", $realtime);
    idle_window = 1;
    step(cycles);
    idle_window = 0;
    if (power_window)
      $display("FIGURE idle_end_ns %0.3f", $realtime);
    if (source.accepted != accepted || sink.received != received || master.transfers != transfers)
      fail("a port moved during the idle window");
    if (!s_axis_tready)
      fail("s_axis_tready is low while the encoder is enabled and empty");
    note($sformatf("idle for %0d cycles with the stream paused", cycles));
  endtask

  // Pause after frame 0 and again after frame 1, so that the writers rest once on each frame
  task automatic run_idle();
    power_on(3);
    start_case("random16", 24'h00A5C3, 12'd0, 16 * BEATS_PER_CODEWORD, 2 * BEATS_PER_FRAME);
    source.send(0, 8 * BEATS_PER_CODEWORD);
    wait_received(BEATS_PER_FRAME, 20000);
    note("frame 0 written and sent");
    wait_status(BUSY | FRAMES_PENDING | FRAME_STATES, 0, 4000, "the datapath to drain");
    step(64);
    rest(IDLE_CYCLES, 1);

    source.send(8 * BEATS_PER_CODEWORD, 8 * BEATS_PER_CODEWORD);
    wait_received(2 * BEATS_PER_FRAME, 20000);
    note("frame 1 written and sent after the pause");
    wait_status(BUSY | FRAMES_PENDING | FRAME_STATES, 0, 4000, "the datapath to drain");
    step(64);
    rest(REST_CYCLES, 0);
    check_counters(24'h00A5C3, 16, 16, 2);
  endtask

  // random16 and then zeros on one generator, with a long refusal on m_axis so that the
  // information writer must wait for frame A to drain
  task automatic run_stalls();
    int accepted;
    int unsigned still;
    power_on(3);
    load_input("random16", 0, 16 * BEATS_PER_CODEWORD);
    load_input("zeros", 16 * BEATS_PER_CODEWORD, 8 * BEATS_PER_CODEWORD);
    load_expect("random16", 0, 2 * BEATS_PER_FRAME);
    load_expect("zeros", 2 * BEATS_PER_FRAME, BEATS_PER_FRAME);
    sink.restart();
    load_generator("random16");

    // a set of 16 gives random16 its own headers and starts zeros at index 0
    write_register(DS_NEXT, 32'h00A5C3);
    write_register(SET_LENGTH, 16);
    enable_encoder();
    source.gaps = 1;
    sink.ready_random();
    note($sformatf("streaming 24 codewords with random gaps and refusals, seed %0d", seed));
    fork
      source.send(0, 24 * BEATS_PER_CODEWORD);
      begin
        wait_accepted(1, 4000);
        write_register(DS_NEXT, 0);
        wait_received(400, 40000);
        sink.ready_never();
        note("m_axis refused in the middle of frame 0");

        // keep refusing until the input has been blocked for a while
        accepted = source.accepted;
        still = cycle;
        while (cycle - still < 2000) begin
          step();
          if (source.accepted != accepted) begin
            accepted = source.accepted;
            still = cycle;
          end
          if (accepted >= 24 * BEATS_PER_CODEWORD)
            fail("the whole input was accepted while frame 0 could not drain");
        end
        if (accepted < 16 * BEATS_PER_CODEWORD)
          fail($sformatf("the input stopped at beat %0d, before the second frame was complete", accepted));
        note($sformatf("input held at beat %0d while frame 0 waited", accepted));
        sink.ready_random();
      end
    join
    note("all 2,592 beats accepted");
    wait_received(3 * BEATS_PER_FRAME, 60000);
    note("3 frames received and matched");
    sink.ready_always();
    wait_status(BUSY | FRAMES_PENDING | FRAME_STATES, 0, 4000, "the datapath to drain");
    check_counters(24'h000000, 8, 24, 3);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [11:0] unused [0:8];
    int cleared;
    int kept;
    power_on(3);

    // reset values
    check_register(ID, 32'hFFFF_FFFF, 32'h5745_4E43, "ID");
    check_register(CONFIG, 32'hFFFF_FFFF, {16'd1032, 8'd8, 8'(wenc_pkg::INFO_BITS_PER_CYCLE)}, "CONFIG");
    check_register(CTRL, 32'hFFFF_FFFF, 0, "CTRL at reset");
    check_register(STATUS, 32'hFFFF_FFFF, 0, "STATUS at reset");
    check_register(IRQ_STATUS, 32'hFFFF_FFFF, 0, "IRQ_STATUS at reset");
    check_register(IRQ_ENABLE, 32'hFFFF_FFFF, 0, "IRQ_ENABLE at reset");
    check_register(DS_NEXT, 32'hFFFF_FFFF, 0, "DS_NEXT at reset");
    check_register(SET_LENGTH, 32'hFFFF_FFFF, 0, "SET_LENGTH at reset");
    check_register(GEN_ADDR, 32'hFFFF_FFFF, 0, "GEN_ADDR at reset");
    check_counters(0, 0, 0, 0);
    if (irq)
      fail("irq is high after reset");
    note("reset values read");

    // address bits 1:0
    check_register(12'h001, 32'hFFFF_FFFF, 32'h5745_4E43, "ID at 0x001");
    check_register(12'h003, 32'hFFFF_FFFF, 32'h5745_4E43, "ID at 0x003");
    check_register(12'h01B, 32'hFFFF_FFFF, 0, "DS_NEXT at 0x01B");

    // writable bits
    write_register(CTRL, 32'hFFFF_FFFE);
    check_register(CTRL, 32'hFFFF_FFFF, 0, "CTRL after writing all but ENABLE");
    write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
    check_register(IRQ_ENABLE, 32'hFFFF_FFFF, 32'hF, "IRQ_ENABLE after writing ones");
    write_register(DS_NEXT, 32'hFFFF_FFFF);
    check_register(DS_NEXT, 32'hFFFF_FFFF, 32'h00FF_FFFF, "DS_NEXT after writing ones");
    write_register(SET_LENGTH, 32'hFFFF_FFFF);
    check_register(SET_LENGTH, 32'hFFFF_FFFF, 32'hFFF, "SET_LENGTH after writing ones");
    write_register(GEN_ADDR, 32'hFFFF_FFFF);
    check_register(GEN_ADDR, 32'hFFFF_FFFF, 32'h3FF, "GEN_ADDR after writing ones");
    if (irq)
      fail("irq is high with IRQ_STATUS clear");
    note("writable bits checked");

    // byte strobes
    write_register(DS_NEXT, 0);
    write_expect(DS_NEXT, 32'hAABB_CCDD, 4'b0010, OKAY);
    check_register(DS_NEXT, 32'hFFFF_FFFF, 32'h0000_CC00, "DS_NEXT after strobe 0010");
    write_expect(DS_NEXT, 32'h1122_3344, 4'b0101, OKAY);
    check_register(DS_NEXT, 32'hFFFF_FFFF, 32'h0022_CC44, "DS_NEXT after strobe 0101");
    write_expect(DS_NEXT, 32'hFFFF_FFFF, 4'b1000, OKAY);
    write_expect(DS_NEXT, 32'hFFFF_FFFF, 4'b0000, OKAY);
    check_register(DS_NEXT, 32'hFFFF_FFFF, 32'h0022_CC44, "DS_NEXT after strobes 1000 and 0000");
    write_register(SET_LENGTH, 0);
    write_expect(SET_LENGTH, 32'h0000_0ABC, 4'b0001, OKAY);
    check_register(SET_LENGTH, 32'hFFFF_FFFF, 32'h0BC, "SET_LENGTH after strobe 0001");
    write_expect(SET_LENGTH, 32'h0000_0F00, 4'b0010, OKAY);
    check_register(SET_LENGTH, 32'hFFFF_FFFF, 32'hFBC, "SET_LENGTH after strobe 0010");
    write_register(GEN_ADDR, 0);
    write_expect(GEN_ADDR, 32'h0000_03FF, 4'b0010, OKAY);
    check_register(GEN_ADDR, 32'hFFFF_FFFF, 32'h300, "GEN_ADDR after strobe 0010");
    write_expect(IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1110, OKAY);
    check_register(IRQ_ENABLE, 32'hFFFF_FFFF, 32'hF, "IRQ_ENABLE after strobe 1110");
    write_expect(IRQ_ENABLE, 32'h0000_0000, 4'b0001, OKAY);
    check_register(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after strobe 0001");
    write_expect(CTRL, 32'h0000_0001, 4'b0010, OKAY);
    check_register(CTRL, 32'hFFFF_FFFF, 0, "CTRL after strobe 0010");
    note("byte strobes checked");

    // read-only registers ignore writes
    write_register(ID, 32'h0);
    write_register(CONFIG, 32'h0);
    write_register(STATUS, 32'hFFFF_FFFF);
    write_register(DS_CURRENT, 32'hFFFF_FFFF);
    write_register(CW_INDEX, 32'hFFFF_FFFF);
    write_register(CW_COUNT, 32'hFFFF_FFFF);
    write_register(FRAME_COUNT, 32'hFFFF_FFFF);
    write_register(IRQ_STATUS, 32'hFFFF_FFFF);
    check_register(ID, 32'hFFFF_FFFF, 32'h5745_4E43, "ID after a write");
    check_register(CONFIG, 32'hFFFF_FFFF, {16'd1032, 8'd8, 8'(wenc_pkg::INFO_BITS_PER_CYCLE)}, "CONFIG after a write");
    check_register(STATUS, 32'hFFFF_FFFF, 0, "STATUS after a write");
    check_register(IRQ_STATUS, 32'hFFFF_FFFF, 0, "IRQ_STATUS after writing ones");
    check_counters(0, 0, 0, 0);
    note("read-only registers checked");

    // offsets outside the map
    unused = '{12'h030, 12'h034, 12'h038, 12'h03C, 12'h048, 12'h04C, 12'h080, 12'h400, 12'hFFC};
    write_register(DS_NEXT, 32'h0012_3456);
    foreach (unused[index]) begin
      read_expect(unused[index], DECERR, data);
      if (data !== 0)
        fail($sformatf("read of unused offset 0x%03h returned 0x%08h", unused[index], data));
      write_expect(unused[index], 32'hFFFF_FFFF, 4'hF, DECERR);
    end
    check_register(DS_NEXT, 32'hFFFF_FFFF, 32'h0012_3456, "DS_NEXT after writes to unused offsets");
    check_register(CTRL, 32'hFFFF_FFFF, 0, "CTRL after writes to unused offsets");
    check_register(GEN_ADDR, 32'hFFFF_FFFF, 32'h300, "GEN_ADDR after writes to unused offsets");
    note("DECERR checked");

    // generator port rules with the encoder idle
    write_register(GEN_ADDR, 895);
    read_register(GEN_DATA, data);
    check_register(GEN_ADDR, 32'hFFFF_FFFF, 0, "GEN_ADDR after word 895");
    write_register(GEN_ADDR, 896);
    read_expect(GEN_DATA, SLVERR, data);
    if (data !== 0)
      fail($sformatf("GEN_DATA read of row 112 returned 0x%08h", data));
    write_expect(GEN_DATA, 32'h1234_5678, 4'hF, SLVERR);
    check_register(GEN_ADDR, 32'hFFFF_FFFF, 896, "GEN_ADDR after row 112");
    write_register(GEN_ADDR, 5);
    write_expect(GEN_DATA, 32'h1234_5678, 4'b0111, SLVERR);
    check_register(GEN_ADDR, 32'hFFFF_FFFF, 5, "GEN_ADDR after a partial GEN_DATA write");
    write_register(GEN_DATA, 32'h1234_5678);
    check_register(GEN_ADDR, 32'hFFFF_FFFF, 6, "GEN_ADDR after a GEN_DATA write");
    note("GEN_ADDR, row limit and SLVERR checked");

    // write and read in one cycle
    master.write_read(DS_NEXT, 32'h00AB_CDEF, DS_NEXT, write_response, data, read_response);
    if (write_response !== OKAY || read_response !== OKAY || data !== 32'h00AB_CDEF)
      fail($sformatf("write and read of DS_NEXT in one cycle: %s, %s, read 0x%08h",
                     response_name(write_response), response_name(read_response), data));
    master.write_read(IRQ_ENABLE, 32'h5, IRQ_ENABLE, write_response, data, read_response);
    if (write_response !== OKAY || read_response !== OKAY || data !== 32'h5)
      fail($sformatf("write and read of IRQ_ENABLE in one cycle: %s, %s, read 0x%08h",
                     response_name(write_response), response_name(read_response), data));
    note("write and read in one cycle checked");

    // slow response ready
    master.response_delay = 3;
    check_register(ID, 32'hFFFF_FFFF, 32'h5745_4E43, "ID with rready late");
    write_register(DS_NEXT, 32'h0000_0777);
    check_register(DS_NEXT, 32'hFFFF_FFFF, 32'h0000_0777, "DS_NEXT with bready late");
    master.response_delay = 0;
    note("responses held for a late ready");

    // W1C against a new SET_START, swept over the edge of the write
    write_register(SET_LENGTH, 1);
    write_register(IRQ_ENABLE, SET_START);
    sink.compare = 0;
    enable_encoder();
    cleared = 0;
    kept = 0;
    for (int offset = -6; offset <= 17; offset++) begin
      int unsigned taken;
      wait_status(BUSY, 0, 4000, "the last codeword");
      wait_ready(1000);
      write_register(IRQ_STATUS, 32'hF);
      master.wait_ctrl_edges(3);
      if (master.irq_level)
        fail("irq stays high after IRQ_STATUS was cleared");
      master.align();
      fork
        begin
          step(8);
          write_register(IRQ_STATUS, SET_START);
        end
        begin
          step(8 + offset);
          source.send_one(64'h0, 1'b1);
        end
      join
      taken = source.single_cycle;
      master.wait_ctrl_edges(6);
      if (master.irq_high_cycle <= taken)
        fail($sformatf("SET_START of the beat taken at cycle %0d never reached irq, W1C offset %0d", taken, offset));
      read_register(IRQ_STATUS, data);
      if ((data & SET_START) != 0)
        kept++;
      else
        cleared++;
    end
    if (cleared == 0 || kept == 0)
      fail($sformatf("the W1C sweep never crossed the event (%0d cleared, %0d kept)", cleared, kept));
    note($sformatf("W1C against SET_START: %0d offsets cleared, %0d kept, none lost", cleared, kept));

    // 24 single-beat codewords fill three frames
    write_register(CTRL, 0);
    wait_received(3 * BEATS_PER_FRAME, 20000);
    wait_status(BUSY | FRAMES_PENDING | FRAME_STATES, 0, 4000, "the datapath to drain");
    check_register(IRQ_STATUS, SHORT | LONG, SHORT, "IRQ_STATUS after one-beat codewords");
    check_counters(24'h000777, 0, 24, 3);
  endtask

  task automatic run_generator();
    logic [31:0] data;
    logic [31:0] status_before;
    logic [31:0] status_after;
    power_on(3);
    load_input("random16", 0, 16 * BEATS_PER_CODEWORD);
    load_input("regen", 16 * BEATS_PER_CODEWORD, 8 * BEATS_PER_CODEWORD);
    load_expect("random16", 0, 2 * BEATS_PER_FRAME);
    load_expect("regen", 2 * BEATS_PER_FRAME, BEATS_PER_FRAME);
    sink.restart();

    // load and read back with the engine idle
    load_generator("random16");
    check_register(STATUS, GEN_CURRENT, 0, "GEN_CURRENT after a load");
    verify_generator(0, GEN_WORDS - 1);
    check_register(GEN_ADDR, 32'hFFFF_FFFF, 0, "GEN_ADDR after reading every word");
    rewrite_row_partial(5);

    // SLVERR while enabled
    write_register(DS_NEXT, 32'h00A5C3);
    write_register(SET_LENGTH, 16);
    write_register(GEN_ADDR, 10);
    enable_encoder();
    write_expect(GEN_DATA, 32'hDEAD_BEEF, 4'hF, SLVERR);
    read_expect(GEN_DATA, SLVERR, data);
    if (data !== 0)
      fail($sformatf("GEN_DATA read while enabled returned 0x%08h", data));
    check_register(GEN_ADDR, 32'hFFFF_FFFF, 10, "GEN_ADDR after SLVERR while enabled");
    wait_status(GEN_CURRENT, GEN_CURRENT, 200, "the engine to prime");
    note("SLVERR while enabled, and the engine primed");

    // SLVERR while busy, with codeword 15 held half way and the encoder disabled
    source.send(0, 15 * BEATS_PER_CODEWORD + 50);
    write_register(CTRL, 0);
    step(100);
    read_register(STATUS, status_before);
    write_expect(GEN_DATA, 32'hDEAD_BEEF, 4'hF, SLVERR);
    read_expect(GEN_DATA, SLVERR, data);
    read_register(STATUS, status_after);
    if ((status_before & BUSY) == 0 || (status_after & BUSY) == 0)
      fail($sformatf("BUSY is low in the middle of a codeword (STATUS 0x%02h, then 0x%02h)", status_before, status_after));
    check_register(GEN_ADDR, 32'hFFFF_FFFF, 10, "GEN_ADDR after SLVERR while busy");
    note("SLVERR while busy");

    // the codeword in progress completes with the encoder disabled
    source.send(15 * BEATS_PER_CODEWORD + 50, BEATS_PER_CODEWORD - 50);

    // reload with the encoder disabled and idle, then run regen
    wait_status(BUSY, 0, 4000, "the last codeword");
    write_register(DS_NEXT, 32'h000777);
    load_generator("regen");
    check_register(STATUS, GEN_CURRENT, 0, "GEN_CURRENT after the reload");
    verify_generator(0, 15);
    verify_generator(GEN_WORDS - 16, GEN_WORDS - 1);
    enable_encoder();
    source.send(16 * BEATS_PER_CODEWORD, 8 * BEATS_PER_CODEWORD);
    note("regen sent after random16");
    wait_received(3 * BEATS_PER_FRAME, 20000);
    note("random16 and regen frames matched");
    wait_status(BUSY | FRAMES_PENDING | FRAME_STATES, 0, 4000, "the datapath to drain");
    check_counters(24'h000777, 8, 24, 3);
  endtask

  task automatic run_length();
    logic [31:0] data;
    int          seen [0:2];
    int          found;
    logic [31:0] due;
    int          total;
    total = 108 + 50 + 108 + 115 + 108 + 1 + 108 + 108;
    power_on(3);
    start_case("length", 24'h000101, 12'd0, total, BEATS_PER_FRAME);
    write_register(IRQ_ENABLE, SHORT | LONG);
    found = 0;
    fork
      source.send(0, total);
      begin
        // note each SHORT or LONG with the beats accepted by then
        while (found < 3) begin
          wait_irq(12000, $sformatf("event %0d of SHORT, LONG, SHORT", found + 1));
          read_register(IRQ_STATUS, data);
          due = found == 1 ? LONG : SHORT;
          if ((data & (SHORT | LONG)) != due)
            fail($sformatf("IRQ_STATUS is 0x%0h after %0d beats, where only %s was due",
                           data, source.accepted, found == 1 ? "LONG" : "SHORT"));
          seen[found] = source.accepted;
          found++;
          write_register(IRQ_STATUS, due);
          master.wait_ctrl_edges(3);
        end
      end
    join
    if (seen[0] < 158 || seen[1] < 374 || seen[2] < 490)
      fail($sformatf("SHORT, LONG, SHORT seen after %0d, %0d, %0d beats, due at 158, 374, 490",
                     seen[0], seen[1], seen[2]));
    note($sformatf("SHORT, LONG and SHORT seen after %0d, %0d and %0d beats", seen[0], seen[1], seen[2]));
    wait_received(BEATS_PER_FRAME, 20000);
    note("frame matched");
    wait_status(BUSY | FRAMES_PENDING | FRAME_STATES, 0, 4000, "the datapath to drain");
    check_register(IRQ_STATUS, 32'hF, SET_START | FRAME_SENT, "IRQ_STATUS after the case");
    check_counters(24'h000101, 8, 8, 1);
  endtask

  task automatic run_dataset();
    logic [31:0] data;
    power_on(3);
    load_input("dataset", 0, 16 * BEATS_PER_CODEWORD);
    load_expect("dataset", 0, 2 * BEATS_PER_FRAME);
    sink.restart();
    load_generator("dataset");
    write_register(DS_NEXT, 32'h10);
    write_register(SET_LENGTH, 3);
    write_register(IRQ_ENABLE, SET_START);
    enable_encoder();
    fork
      source.send(0, 16 * BEATS_PER_CODEWORD);
      begin
        // give the next set its number after each SET_START
        for (int set = 0; set < 6; set++) begin
          wait_irq(6000, $sformatf("SET_START of set %0d", set));
          read_register(DS_CURRENT, data);
          if (data !== 32'h10 + set)
            fail($sformatf("DS_CURRENT is 0x%06h at the start of set %0d", data, set));
          write_register(DS_NEXT, 32'h11 + set);
          write_register(IRQ_STATUS, SET_START);
          master.wait_ctrl_edges(3);
        end
      end
    join
    note("6 sets started, each numbered after its SET_START");
    wait_received(2 * BEATS_PER_FRAME, 20000);
    note("2 frames matched");
    wait_status(BUSY | FRAMES_PENDING | FRAME_STATES, 0, 4000, "the datapath to drain");
    check_register(IRQ_STATUS, SET_START, 0, "IRQ_STATUS after the last set");
    check_counters(24'h000015, 1, 16, 2);
  endtask

  // Reset the core with a write and a read of IRQ_ENABLE waiting on the port
  task automatic core_reset_pending(input int cycles, input bit on_ctrl_edge, input logic [31:0] value);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    master.align();
    master.present_write(IRQ_ENABLE, value, 4'hF);
    master.present_read(IRQ_ENABLE);
    if (on_ctrl_edge)
      step();
    if (ctrl_phase !== on_ctrl_edge)
      fail("lost the clk_ctrl phase while placing the core reset");
    rst_n = 1'b0;
    source.stop = 1;
    fork
      master.finish_write(write_response);
      master.finish_read(data, read_response);
      begin
        step(cycles);
        rst_n = 1'b1;
      end
    join
    if (write_response !== OKAY || read_response !== OKAY || data !== value)
      fail($sformatf("write and read across the core reset: %s, %s, read 0x%08h, expected 0x%08h",
                     response_name(write_response), response_name(read_response), data, value));
  endtask

  // Take a set's first beat in the cycle before rst_n is first sampled low, in a cycle that does or
  // does not end on a clk_ctrl edge. The beat's SET_START must reach IRQ_STATUS, after the reset if need be.
  task automatic core_reset_after_set_start(input bit ctrl_cycle);
    int unsigned taken;
    write_register(IRQ_STATUS, SET_START);
    check_register(IRQ_STATUS, SET_START, 0, "IRQ_STATUS before the set's first beat");
    check_register(CW_INDEX, 32'hFFFF_FFFF, 0, "CW_INDEX before the set's first beat");
    wait_ready(1000);

    // present the beat one cycle ahead of the wanted phase, since tready is high
    while (ctrl_phase !== !ctrl_cycle)
      step();
    source.send_one(64'h0, 1'b1);
    taken = source.single_cycle;
    if (ctrl_phase !== ctrl_cycle || cycle != taken + 1)
      fail("lost the clk_ctrl phase while placing the core reset behind a beat");
    rst_n = 1'b0;
    step(10);
    rst_n = 1'b1;

    master.wait_ctrl_edge();
    check_register(IRQ_STATUS, SET_START, SET_START,
                   $sformatf("IRQ_STATUS after a core reset one cycle behind a set's first beat (ctrl_phase %0d)", ctrl_cycle));
    check_counters(0, 0, 0, 0);
    note($sformatf("SET_START of a beat taken just before the core reset reached IRQ_STATUS, ctrl_phase %0d", ctrl_cycle));
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    power_on(3);
    start_case("random16", 24'h00A5C3, 12'd0, 16 * BEATS_PER_CODEWORD, 2 * BEATS_PER_FRAME);

    // reset during a pause, after three codewords, with the gates closed
    source.send(0, 3 * BEATS_PER_CODEWORD);
    wait_status(BUSY, 0, 4000, "three codewords");
    step(200);
    if (sink.received != 0)
      fail("m_axis sent beats of an incomplete frame");
    core_reset(10, 0);
    master.wait_ctrl_edge();
    read_register(CW_INDEX, data);
    if (data !== 0)
      fail($sformatf("CW_INDEX is %0d in the first clk_ctrl cycle after the core reset", data));
    check_counters(0, 0, 0, 0);
    check_register(STATUS, ~GEN_CURRENT, 0, "STATUS after the core reset");
    check_register(CTRL, 32'hFFFF_FFFF, 1, "CTRL kept over the core reset");
    check_register(DS_NEXT, 32'hFFFF_FFFF, 32'h00A5C3, "DS_NEXT kept over the core reset");
    note("core reset during a pause: counters cleared, registers kept");

    // events raised just before a core reset
    core_reset_after_set_start(1);
    core_reset_after_set_start(0);

    // reset in codeword 3 on a clk_ctrl edge
    fork
      source.send(0, 16 * BEATS_PER_CODEWORD);
      begin
        wait_accepted(3 * BEATS_PER_CODEWORD + 50, 8000);
        core_reset_pending(11, 1, 32'h3);
      end
    join
    if (sink.received != 0)
      fail("m_axis sent beats before the first frame was complete");
    note("core reset in codeword 3 on a clk_ctrl edge, write and read taken once");

    // reset with frame 0 half sent, on the other phase
    sink.ready_random();
    fork
      source.send(0, 16 * BEATS_PER_CODEWORD);
      begin
        wait_received(300, 20000);
        core_reset_pending(10, 0, 32'h5);
      end
    join
    sink.ready_always();
    sink.restart();
    note("core reset with frame 0 half sent, between clk_ctrl edges");

    // the output after the resets matches a run from reset
    check_counters(0, 0, 0, 0);
    source.send(0, 16 * BEATS_PER_CODEWORD);
    wait_received(2 * BEATS_PER_FRAME, 20000);
    note("2 frames after the resets matched");
    wait_status(BUSY | FRAMES_PENDING | FRAME_STATES, 0, 4000, "the datapath to drain");
    check_counters(24'h00A5C3, 16, 16, 2);
  endtask

  task automatic run_ctrl_reset();
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    logic [31:0] status;
    power_on(3);
    start_case("random16", 24'h00A5C3, 12'd0, 16 * BEATS_PER_CODEWORD, 2 * BEATS_PER_FRAME);
    write_register(IRQ_ENABLE, SET_START);
    fork
      source.send(0, 16 * BEATS_PER_CODEWORD);
      begin
        wait_accepted(5 * BEATS_PER_CODEWORD + 60, 8000);
        if (!master.irq_level)
          fail("irq is low with SET_START pending and enabled");

        // present a write and a read through the reset
        master.align();
        s_axil_aresetn = 1'b0;
        master.present_write(IRQ_ENABLE, FRAME_SENT, 4'hF);
        master.present_read(ID);
        master.wait_ctrl_edges(4);
        s_axil_aresetn = 1'b1;
        note("control reset for 4 clk_ctrl edges in codeword 5, write and read held");
        fork
          master.finish_write(write_response);
          master.finish_read(data, read_response);
        join
        if (write_response !== OKAY || read_response !== OKAY || data !== 32'h5745_4E43)
          fail($sformatf("write and read after the control reset: %s, %s, read 0x%08h",
                         response_name(write_response), response_name(read_response), data));
        check_register(IRQ_ENABLE, 32'hFFFF_FFFF, FRAME_SENT, "IRQ_ENABLE written right after the control reset");
        check_register(CTRL, 32'hFFFF_FFFF, 0, "CTRL after the control reset");
        check_register(DS_NEXT, 32'hFFFF_FFFF, 0, "DS_NEXT after the control reset");
        check_register(IRQ_STATUS, 32'hFFFF_FFFF, 0, "IRQ_STATUS after the control reset");

        // codeword 5 completes, codeword 6 waits
        wait_accepted(6 * BEATS_PER_CODEWORD, 4000);
        wait_status(BUSY, 0, 4000, "codeword 5");
        step(2000);
        if (source.accepted != 6 * BEATS_PER_CODEWORD)
          fail($sformatf("%0d beats accepted with the encoder disabled, 648 expected", source.accepted));
        read_register(STATUS, status);
        if ((status & ~GEN_CURRENT & 32'h7F) !== (FRAMES_PENDING | 32'h08))
          fail($sformatf("STATUS is 0x%02h with six codewords in frame A", status));
        check_counters(24'h00A5C3, 6, 6, 0);
        note("codeword 5 completed and the datapath stopped at the boundary");
        write_register(CTRL, 1);
      end
    join
    wait_received(2 * BEATS_PER_FRAME, 20000);
    note("2 frames matched after the control reset");
    wait_status(BUSY | FRAMES_PENDING | FRAME_STATES, 0, 4000, "the datapath to drain");
    check_counters(24'h00A5C3, 16, 16, 2);
  endtask

  // Reduce with XOR to find unknown bits, because Icarus reports any concatenation as unknown to $isunknown
  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  // Check that every control output is known, and every payload while its valid is high
  task automatic check_known(input string when);
    if (unknown({s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
                 s_axil_rvalid, irq, ctrl_phase}))
      fail($sformatf("a control output is unknown %s: tready %b, tvalid %b, awready %b, wready %b, bvalid %b, arready %b, rvalid %b, irq %b, ctrl_phase %b",
                     when, s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
                     s_axil_rvalid, irq, ctrl_phase));
    if (m_axis_tvalid && unknown({m_axis_tlast, m_axis_tdata}))
      fail($sformatf("m_axis carries unknown bits %s", when));
    if (s_axil_bvalid && unknown(s_axil_bresp))
      fail($sformatf("bresp is unknown %s", when));
    if (s_axil_rvalid && unknown({s_axil_rresp, s_axil_rdata}))
      fail($sformatf("the read response is unknown %s", when));
  endtask

  task automatic run_power_on();
    logic [31:0] data;
    power_on(2);
    read_register(ID, data);
    if (data !== 32'h5745_4E43)
      fail($sformatf("ID reads 0x%08h in the first clk_ctrl cycle after the control reset", data));
    check_known("after power-on");
    check_register(CTRL, 32'hFFFF_FFFF, 0, "CTRL after power-on");
    check_register(STATUS, 32'hFFFF_FFFF, 0, "STATUS after power-on");
    check_register(IRQ_STATUS, 32'hFFFF_FFFF, 0, "IRQ_STATUS after power-on");
    check_counters(0, 0, 0, 0);
    note("outputs known and registers at reset values");

    start_case("zeros", 24'h000000, 12'd0, 8 * BEATS_PER_CODEWORD, BEATS_PER_FRAME);
    source.send(0, 8 * BEATS_PER_CODEWORD);
    wait_received(BEATS_PER_FRAME, 20000);
    note("zeros frame matched");
    wait_status(BUSY | FRAMES_PENDING | FRAME_STATES, 0, 4000, "the datapath to drain");
    check_counters(24'h000000, 8, 8, 1);

    // both resets again, as at power-on
    write_register(GEN_ADDR, 5);
    write_register(DS_NEXT, 32'h4321);
    write_register(IRQ_ENABLE, 32'hF);
    master.align();
    power_on(2);
    check_known("after the second power-on");
    if (irq)
      fail("irq is high after the second power-on");
    check_register(CTRL, 32'hFFFF_FFFF, 0, "CTRL after the second power-on");
    check_register(GEN_ADDR, 32'hFFFF_FFFF, 0, "GEN_ADDR after the second power-on");
    check_register(DS_NEXT, 32'hFFFF_FFFF, 0, "DS_NEXT after the second power-on");
    check_register(IRQ_ENABLE, 32'hFFFF_FFFF, 0, "IRQ_ENABLE after the second power-on");
    check_register(IRQ_STATUS, 32'hFFFF_FFFF, 0, "IRQ_STATUS after the second power-on");
    check_register(STATUS, ~GEN_CURRENT, 0, "STATUS after the second power-on");
    check_counters(0, 0, 0, 0);
    sink.restart();
    write_register(DS_NEXT, 0);
    enable_encoder();
    source.send(0, 8 * BEATS_PER_CODEWORD);
    wait_received(BEATS_PER_FRAME, 20000);
    note("zeros frame matched after the second power-on");
  endtask

  // Select the run
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("seed=%d", seed));
    skew = period / 5.0;
    for (int index = 0; index < GEN_WORDS; index++)
      generator[index] = {1'b1, 32'h0};
    if (!$value$plusargs("test=%s", test))
      fail("no +test=NAME given");
    note($sformatf("period %0.3f ns, seed %0d", period, seed));
    if (test == "workload")
      run_workload();
    else if (test == "idle")
      run_idle();
    else if (test == "stalls")
      run_stalls();
    else if (test == "registers")
      run_registers();
    else if (test == "generator")
      run_generator();
    else if (test == "length")
      run_length();
    else if (test == "dataset")
      run_dataset();
    else if (test == "core_reset")
      run_core_reset();
    else if (test == "ctrl_reset")
      run_ctrl_reset();
    else if (test == "power_on")
      run_power_on();
    else
      fail($sformatf("unknown test %s", test));
    note($sformatf("done after %0d cycles", cycle));
    $display("BENCH PASS");
    $finish;
  end

endmodule
