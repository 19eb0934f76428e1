// User data stream source

`timescale 1ns/1ps

module wenc_stream_source (
  input  logic        clk,
  input  logic [31:0] cycle,
  output logic [63:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  input  logic        tready
);

  localparam int DEPTH = 4096;
  localparam int SINGLE = DEPTH - 1;
  localparam logic [67:0] EMPTY = {4'hF, 64'h0};

  real skew = 0.2;

  logic [67:0] beats [0:DEPTH-1];
  int unsigned accept_cycle [0:DEPTH-1];
  real         accept_time [0:DEPTH-1];
  int          loaded = 0;
  int unsigned single_cycle = 0;

  // edge samples
  bit handshake = 0;
  int accepted = 0;
  int current_index = 0;

  // gaps and stop
  bit          gaps = 0;
  bit          stop = 0;
  int          gap_percent = 0;
  int          gap_cycles = 0;
  logic [31:0] random_state = 32'h1234_5678;

  initial begin
    real period;
    int seed;
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
    period = 0.909;
    seed = 1;
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("seed=%d", seed));
    skew = period / 5.0;
    random_state = 32'h5EED_0001 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    for (int index = 0; index < DEPTH; index++) begin
      beats[index] = EMPTY;
      accept_cycle[index] = 0;
      accept_time[index] = 0.0;
    end
  end

  event never;

  task automatic fail(input string message);
    $display("ERROR: s_axis: %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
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

  // Record accepted beats
  always @(posedge clk) begin
    handshake = tvalid && tready;
    if (handshake) begin
      accept_cycle[current_index] = cycle;
      accept_time[current_index] = $realtime;
      accepted = accepted + 1;
    end
  end

  // Read input.hex at a beat offset and return the number of beats
  task automatic load(input string path, input int offset, output int count);
    int file;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(file);
    for (int index = offset; index < DEPTH; index++)
      beats[index] = EMPTY;
    $readmemh(path, beats, offset);
    count = 0;
    while (offset + count < DEPTH && beats[offset + count] != EMPTY) begin
      if (beats[offset + count][67:65] != 3'b000)
        fail($sformatf("%s line %0d has a tlast digit other than 0 or 1", path, count + 1));
      count++;
    end
    if (count == 0)
      fail($sformatf("%s holds no beats", path));
    loaded = offset + count;
  endtask

  task automatic step();
    @(posedge clk);
    #(skew);
  endtask

  // Change the gap share now and then so that bursts and trickles both occur
  function automatic bit want_beat();
    if (!gaps)
      return 1;
    if (gap_cycles == 0) begin
      case (random_word() % 5)
        0: gap_percent = 0;
        1: gap_percent = 20;
        2: gap_percent = 50;
        3: gap_percent = 80;
        default: gap_percent = 95;
      endcase
      gap_cycles = 32 + int'(random_word() % 300);
    end
    gap_cycles--;
    return (random_word() % 100) >= gap_percent;
  endfunction

  // Send beats first to first + count - 1, holding each until taken
  task automatic send(input int first, input int count);
    int index;
    index = first;
    stop = 0;
    if (first + count > loaded)
      fail($sformatf("beats %0d to %0d asked for, %0d loaded", first, first + count - 1, loaded));
    while (index < first + count && !stop) begin
      if (!tvalid) begin
        if (want_beat()) begin
          {tlast, tdata} = beats[index][64:0];
          current_index = index;
          tvalid = 1'b1;
        end else if (gaps) begin
          tdata = {random_word(), random_word()};
          tlast = ^random_word();
        end
      end
      step();
      if (tvalid && handshake) begin
        tvalid = 1'b0;
        index++;
      end
    end
    tvalid = 1'b0;
  endtask

  // Present one beat of our own and wait until it is taken
  task automatic send_one(input logic [63:0] data, input logic last);
    {tlast, tdata} = {last, data};
    current_index = SINGLE;
    tvalid = 1'b1;
    do
      step();
    while (!handshake);
    tvalid = 1'b0;
    single_cycle = accept_cycle[SINGLE];
  endtask

endmodule
