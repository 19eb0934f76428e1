// Parity engine

module wenc_parity_engine
  import wenc_pkg::*;
(
  input  logic                           clk_engine,
  input  logic                           core_reset,
  input  logic [INFO_BITS_PER_CYCLE-1:0] info_bits,
  input  logic                           info_valid,
  input  logic                           info_first,
  input  logic                           info_last,
  input  logic                           advance,
  input  logic                           ctrl_enable,
  input  logic                           gen_request,
  input  logic                           gen_write,
  input  logic [6:0]                     gen_row,
  input  logic [2:0]                     gen_word,
  input  logic [255:0]                   gen_wdata,
  output logic                           engine_ready,
  output logic                           gen_ack,
  output logic [31:0]                    gen_rdata,
  output logic [511:0]                   acc_low,
  output logic [511:0]                   acc_high,
  output logic                           snap_low,
  output logic                           snap_high,
  output logic                           gen_current,
  output logic                           busy,
  output logic                           wake
);

  localparam int K = INFO_BITS_PER_CYCLE;
  localparam int STEP_BITS = $clog2(STEPS_PER_COLUMN);
  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(STEPS_PER_COLUMN - 1);
  localparam logic [STEP_BITS-1:0] NEXT_TO_LAST_STEP = STEP_BITS'(STEPS_PER_COLUMN - 2);
  localparam logic [4:0] LAST_COLUMN = 5'(INFO_COLUMNS - 1);

  // Rotate a ring by K and add the lanes against its generator row
  function automatic logic [CIRCULANT-1:0] absorb(
    input logic [CIRCULANT-1:0] accumulator,
    input logic [CIRCULANT-1:0] generator,
    input logic [K-1:0]         lanes,
    input logic                 first
  );
    logic [K:0] terms;
    for (int i = 0; i < CIRCULANT; i++) begin
      terms[K] = accumulator[(i + K) % CIRCULANT] & ~first;
      for (int k = 0; k < K; k++) begin
        terms[k] = lanes[k] & generator[(i + K - k) % CIRCULANT];
      end
      absorb[i] = ^terms;
    end
  endfunction

  logic [PARITY_RINGS-1:0][CIRCULANT-1:0] accumulator;
  logic [PARITY_RINGS-1:0][CIRCULANT-1:0] generator;
  logic [1:0][CIRCULANT-1:0]              memory_data;
  logic [1:0]                             memory_enable;
  logic                                   memory_write;
  logic [5:0]                             memory_address;

  logic [STEP_BITS-1:0] step;
  logic [4:0]           column;
  logic [4:0]           next_column;
  logic [4:0]           read_column;
  logic                 holding;
  logic                 step_last;
  logic                 schedule_read;
  logic                 load_low;
  logic                 load_high;

  logic                 advance_late;
  logic                 first_late;
  logic [K-1:0]         bits_late;

  logic                 prime_start;
  logic                 prime_low;
  logic                 prime_high;
  logic                 prime_read;
  logic                 enable_last;
  logic                 enable_rise;
  logic                 current_next;

  logic                 gen_pending;
  logic                 gen_take;
  logic                 gen_finish;
  logic [CIRCULANT-1:0] read_row;

  logic                 previous_read;
  logic [5:0]           previous_address;

  // Count steps and columns
  assign holding = (step != '0) || (column != '0);
  assign step_last = step == LAST_STEP;
  assign next_column = (column == LAST_COLUMN) ? 5'd0 : column + 5'd1;

  always_ff @(posedge clk_engine) begin
    if (core_reset) begin
      step <= '0;
      column <= '0;
    end else if (advance) begin
      step <= step + STEP_BITS'(1);
      if (step_last) begin
        column <= next_column;
      end
    end
  end

  // Delay the step by one cycle for rings 2 and 3
  always_ff @(posedge clk_engine) begin
    if (core_reset) begin
      advance_late <= 1'b0;
    end else begin
      advance_late <= advance;
    end
  end

  always_ff @(posedge clk_engine) begin
    if (advance) begin
      bits_late <= info_bits;
      first_late <= info_first;
    end
  end

  // Update the accumulator rings
  always_ff @(posedge clk_engine) begin
    if (advance) begin
      accumulator[0] <= absorb(accumulator[0], generator[0], info_bits, info_first);
      accumulator[1] <= absorb(accumulator[1], generator[1], info_bits, info_first);
    end
    if (advance_late) begin
      accumulator[2] <= absorb(accumulator[2], generator[2], bits_late, first_late);
      accumulator[3] <= absorb(accumulator[3], generator[3], bits_late, first_late);
    end
  end

  assign acc_low = {accumulator[1], accumulator[0]};
  assign acc_high = {accumulator[3], accumulator[2]};

  // Announce the finished parity
  always_ff @(posedge clk_engine) begin
    if (core_reset) begin
      snap_low <= 1'b0;
      snap_high <= 1'b0;
    end else begin
      snap_low <= advance && info_last;
      snap_high <= snap_low;
    end
  end

  // Read the next column's rows ahead of the column change
  // The ring 0 row is read again in every cycle that waits for the last step,
  // because the memory output is not held after an edge without a read. While
  // the engine gate is closed the memory sees no edge and keeps the row.
  assign schedule_read = (advance && step == NEXT_TO_LAST_STEP) || step_last;
  assign load_low = (advance && step_last) || prime_low;
  assign load_high = (advance_late && step == '0) || prime_high;

  // Load the generator register
  always_ff @(posedge clk_engine) begin
    if (load_low) begin
      generator[0] <= memory_data[0];
      generator[1] <= memory_data[1];
    end
    if (load_high) begin
      generator[2] <= memory_data[0];
      generator[3] <= memory_data[1];
    end
  end

  // Prime column 0 while the flag is clear
  assign gen_pending = gen_request && !gen_ack;
  assign prime_start = !gen_current && ctrl_enable && !prime_low && !prime_high && !gen_pending;
  assign prime_read = prime_start || prime_low;

  always_ff @(posedge clk_engine) begin
    if (core_reset) begin
      prime_low <= 1'b0;
      prime_high <= 1'b0;
    end else begin
      prime_low <= prime_start;
      prime_high <= prime_low;
    end
  end

  // Track the column-0 flag
  // A rising ENABLE is ignored inside a codeword, because the generator cannot
  // change there and clearing the flag would hold the codeword forever.
  assign enable_rise = ctrl_enable && !enable_last;

  always_comb begin
    current_next = gen_current;
    if (prime_high) begin
      current_next = 1'b1;
    end
    if ((gen_take && gen_write) || (enable_rise && !holding && !advance)) begin
      current_next = 1'b0;
    end
  end

  always_ff @(posedge clk_engine) begin
    if (core_reset) begin
      enable_last <= 1'b0;
      gen_current <= 1'b0;
      engine_ready <= 1'b0;
    end else begin
      enable_last <= ctrl_enable;
      gen_current <= current_next;
      engine_ready <= current_next && !gen_take;
    end
  end

  // Serve a generator access between codewords
  assign gen_take = gen_pending && !gen_finish && !holding && !advance && !prime_low;

  always_ff @(posedge clk_engine) begin
    if (core_reset) begin
      gen_finish <= 1'b0;
      gen_ack <= 1'b0;
    end else begin
      gen_finish <= gen_take;
      gen_ack <= gen_request && (gen_finish || gen_ack);
    end
  end

  assign read_row = gen_row[0] ? memory_data[1] : memory_data[0];

  always_ff @(posedge clk_engine) begin
    if (gen_finish && !gen_write) begin
      gen_rdata <= read_row[32 * gen_word +: 32];
    end
  end

  // Drive the generator memories
  assign read_column = prime_read ? 5'd0 : next_column;
  assign memory_address = gen_take ? {gen_row[6:2], gen_row[1]} : {read_column, load_low};
  assign memory_write = gen_take && gen_write;
  assign memory_enable[0] = schedule_read || prime_read || (gen_take && !gen_row[0]);
  assign memory_enable[1] = schedule_read || prime_read || (gen_take && gen_row[0]);

  for (genvar m = 0; m < 2; m++) begin : gen_memory
    wenc_gen_memory memory (
      .clk        (clk_engine),
      .enable     (memory_enable[m]),
      .write      (memory_write),
      .address    (memory_address),
      .write_data (gen_wdata),
      .read_data  (memory_data[m])
    );
  end

  // Report activity
  assign busy = holding || advance_late || snap_high;
  assign wake = (info_valid && engine_ready) || advance_late || snap_high
             || prime_start || prime_low || prime_high
             || (gen_request != gen_ack) || gen_finish
             || (ctrl_enable != enable_last);

  // Check the read schedule
  // These registers feed only the assertions below and are removed in synthesis.
  always_ff @(posedge clk_engine) begin
    previous_read <= (memory_enable == 2'b11) && !memory_write;
    previous_address <= memory_address;
  end

  always_ff @(posedge clk_engine) begin
    if (!core_reset) begin
      assert (!load_low || (previous_read && previous_address == {(prime_low ? 5'd0 : next_column), 1'b0}));
      assert (!load_high || (previous_read && previous_address == {column, 1'b1}));
      assert (!advance || engine_ready);
      assert (!(advance && (gen_pending || gen_finish)));
      assert (!(advance && info_first) || !holding);
      assert (!(advance && info_last) || (step_last && column == LAST_COLUMN));
    end
  end

endmodule
