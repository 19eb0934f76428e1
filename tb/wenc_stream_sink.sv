// Track data stream sink

`timescale 1ns/1ps

module wenc_stream_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checks_enabled,
  input  logic [31:0] cycle,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready
);

  localparam int DEPTH = 8192;
  localparam int BEATS_PER_FRAME = 1032;
  localparam logic [67:0] EMPTY = {4'hF, 64'h0};

  // ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_NEVER = 2;

  real skew = 0.2;

  logic [67:0] expected [0:DEPTH-1];
  int          expected_count = 0;

  // scoreboard
  bit          compare = 1;
  int          received = 0;

  // hold check
  bit          held = 0;
  logic [64:0] held_beat = '0;
  logic [1:0]  reset_history = 2'b00;

  // ready pattern state
  int          ready_mode = READY_ALWAYS;
  int          refuse_percent = 0;
  int          refuse_cycles = 0;
  logic [31:0] random_state = 32'h8765_4321;

  initial begin
    real period;
    int seed;
    tready = 1'b0;
    period = 0.909;
    seed = 1;
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("seed=%d", seed));
    skew = period / 5.0;
    random_state = 32'hC0DE_0002 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 32'h1;
    for (int index = 0; index < DEPTH; index++)
      expected[index] = EMPTY;
  end

  event never;

  task automatic fail(input string message);
    $display("ERROR: m_axis: %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
    $display("BENCH FAIL");
    $finish;

    // Block the caller, since $finish lets the time step run on.
    @(never);
  endtask

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Compare every beat taken and check that a refused beat holds
  always @(posedge clk) begin
    if (checks_enabled && held && reset_history == 2'b00) begin
      if (!tvalid)
        fail($sformatf("tvalid fell while beat %0d was refused", received));
      else if ({tlast, tdata} != held_beat)
        fail($sformatf("beat %0d changed while refused: was %01h_%016h, now %01h_%016h",
                       received, held_beat[64], held_beat[63:0], tlast, tdata));
    end

    if (checks_enabled && tvalid && tready) begin
      if (compare) begin
        if (received >= expected_count)
          fail($sformatf("beat %0d (frame %0d, beat %0d) is beyond the %0d expected beats",
                         received, received / BEATS_PER_FRAME, received % BEATS_PER_FRAME, expected_count));
        else if ({1'b0, tlast, tdata} != expected[received][65:0])
          fail($sformatf("mismatch at beat %0d (frame %0d, beat %0d): expected %01h_%016h, got %01h_%016h, differing bits %016h",
                         received, received / BEATS_PER_FRAME, received % BEATS_PER_FRAME,
                         expected[received][64], expected[received][63:0], tlast, tdata,
                         expected[received][63:0] ^ tdata));
      end
      if (tlast && received % BEATS_PER_FRAME != BEATS_PER_FRAME - 1)
        fail($sformatf("tlast on beat %0d of a frame", received % BEATS_PER_FRAME));
      received = received + 1;
    end

    held = tvalid && !tready;
    held_beat = {tlast, tdata};
    reset_history = {reset_history[0], !rst_n};
  end

  // Drive tready a little after each edge
  always @(posedge clk) begin
    #(skew);
    case (ready_mode)
      READY_ALWAYS: tready = 1'b1;
      READY_NEVER: tready = 1'b0;
      default: begin
        if (refuse_cycles == 0) begin
          case (random_word() % 5)
            0: refuse_percent = 0;
            1: refuse_percent = 30;
            2: refuse_percent = 60;
            3: refuse_percent = 85;
            default: refuse_percent = 97;
          endcase
          refuse_cycles = 16 + int'(random_word() % 400);
        end
        refuse_cycles--;
        tready = (random_word() % 100) >= refuse_percent;
      end
    endcase
  end

  // Read expect.hex at a beat offset and return the number of beats
  task automatic load(input string path, input int offset, output int count);
    int file;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(file);
    for (int index = offset; index < DEPTH; index++)
      expected[index] = EMPTY;
    $readmemh(path, expected, offset);
    count = 0;
    while (offset + count < DEPTH && expected[offset + count] != EMPTY) begin
      if (expected[offset + count][67:65] != 3'b000)
        fail($sformatf("%s line %0d has a tlast digit other than 0 or 1", path, count + 1));
      count++;
    end
    if (count == 0 || count % BEATS_PER_FRAME != 0)
      fail($sformatf("%s holds %0d beats, not whole frames of %0d", path, count, BEATS_PER_FRAME));
    expected_count = offset + count;
  endtask

  task automatic ready_always();
    ready_mode = READY_ALWAYS;
  endtask

  task automatic ready_random();
    ready_mode = READY_RANDOM;
  endtask

  task automatic ready_never();
    ready_mode = READY_NEVER;
  endtask

  // Start comparing again from the first expected beat, after a core reset
  task automatic restart();
    received = 0;
  endtask

endmodule
