// Frame interleaver

module wenc_interleaver
  import wenc_pkg::*;
(
  input  logic                           clk_write,
  input  logic                           clk_read,
  input  logic                           clk_frame_a,
  input  logic                           clk_frame_b,
  input  logic                           core_reset,
  input  logic [INFO_BITS_PER_CYCLE-1:0] info_bits,
  input  logic                           info_first,
  input  logic                           info_last,
  input  logic                           advance,
  output logic                           writer_ready,
  input  logic [FRAME_WORD_BITS-1:0]     parity_word,
  input  logic                           parity_valid,
  input  logic [4:0]                     parity_index,
  input  logic                           parity_last,
  output logic [63:0]                    m_axis_tdata,
  output logic                           m_axis_tvalid,
  output logic                           m_axis_tlast,
  input  logic                           m_axis_tready,
  output logic [1:0]                     frame_state_a,
  output logic [1:0]                     frame_state_b,
  output logic                           frames_pending,
  output logic                           frame_sent,
  output logic [31:0]                    frame_count,
  output logic                           wake_write,
  output logic                           wake_read,
  output logic                           wake_frame_a,
  output logic                           wake_frame_b
);

  localparam int K = INFO_BITS_PER_CYCLE;
  localparam int SLOTS = CODEWORDS_PER_FRAME;
  localparam int MACROS = 2 * SLOTS;
  localparam int LAST_SLOT = SLOTS - 1;
  localparam int LAST_INFO_WORD = INFO_FRAME_WORDS - 1;

  // Fills and levels count bit pairs, because K, 8, 28 and 34 are all even. A partial word
  // therefore never holds more than 32 bits.
  localparam int STEP_PAIRS = K / 2;
  localparam int WORD_PAIRS = FRAME_WORD_BITS / 2;
  localparam int SHORT_WORD_PAIRS = LAST_INFO_WORD_BITS / 2;
  localparam int BEAT_PAIRS = 4;
  localparam int GATHER_BITS = FRAME_WORD_BITS - 2;
  localparam int COMBINED_BITS = GATHER_BITS + K;

  // A word is read only when it fits above the level two edges later. At 48 bits the level is still
  // at least 16 bits when the next read is issued, so one beat per cycle is sustained.
  localparam int GEARBOX_BITS = 48;
  localparam int READ_LIMIT = (GEARBOX_BITS - FRAME_WORD_BITS) / 2;

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] READING = 2'd3;

  // frame states
  logic [1:0][1:0] frame_state;
  logic [1:0][1:0] state_next;
  logic            enter;
  logic            complete;
  logic            take;

  // information writer
  logic [GATHER_BITS-1:0]     gather;
  logic [4:0]                 fill;
  logic [COMBINED_BITS-1:0]   combined;
  logic                       word_done;
  logic [7:0]                 info_word;
  logic [2:0]                 info_slot;
  logic [2:0]                 slot_next;
  logic                       info_frame;
  logic                       frame_next;
  logic                       between_codewords;
  logic                       between_next;
  logic                       info_write_valid;
  logic [7:0]                 info_write_address;
  logic [FRAME_WORD_BITS-1:0] info_write_data;
  logic [2:0]                 info_write_slot;
  logic                       info_write_frame;

  // parity writer
  logic                       parity_write_valid;
  logic [FRAME_WORD_BITS-1:0] parity_write_data;
  logic [4:0]                 parity_write_index;
  logic                       parity_write_last;
  logic [7:0]                 parity_address;
  logic [2:0]                 parity_slot;
  logic                       parity_frame;

  // read side
  logic                          read_frame;
  logic [7:0]                    read_word;
  logic                          reading;
  logic                          read_issue;
  logic                          load_pending;
  logic                          load_frame;
  logic                          load_short;
  logic [4:0]                    level;
  logic [4:0]                    base;
  logic [4:0]                    loaded_pairs;
  logic [2:0]                    position;
  logic                          beat_valid;
  logic                          beat_ready;
  logic                          consume;
  logic [10:0]                   beat_number;
  logic [GEARBOX_BITS-1:0]       keep_low;
  logic [63:0]                   beat_bytes;

  // macro ports
  logic [1:0]                          frame_clock;
  logic [MACROS-1:0]                   read_select;
  logic [MACROS-1:0]                   info_select;
  logic [MACROS-1:0]                   parity_select;
  logic [MACROS-1:0][FRAME_WORD_BITS-1:0] read_data;

  // place the lanes above the partial word
  assign combined = COMBINED_BITS'(gather) | (COMBINED_BITS'(info_bits) << {fill, 1'b0});
  assign word_done = info_last || (fill + 5'(STEP_PAIRS) >= 5'(WORD_PAIRS));

  // advance the slot pointer
  assign between_next = advance ? info_last : between_codewords;
  assign slot_next = (advance && info_last) ? info_slot + 3'd1 : info_slot;
  assign frame_next = (advance && info_last && info_slot == 3'(LAST_SLOT)) ? !info_frame : info_frame;

  // step the information writer
  always_ff @(posedge clk_write) begin
    if (core_reset) begin
      gather <= '0;
      fill <= '0;
      info_word <= '0;
      info_slot <= '0;
      info_frame <= 1'b0;
      between_codewords <= 1'b1;
      info_write_valid <= 1'b0;
    end else begin
      info_write_valid <= advance && word_done;
      info_slot <= slot_next;
      info_frame <= frame_next;
      between_codewords <= between_next;
      if (advance) begin
        if (info_last) begin
          gather <= '0;
          fill <= '0;
          info_word <= '0;
        end else if (word_done) begin
          gather <= GATHER_BITS'(combined >> FRAME_WORD_BITS);
          fill <= fill + 5'(STEP_PAIRS) - 5'(WORD_PAIRS);
          info_word <= info_word + 8'd1;
        end else begin
          gather <= combined[GATHER_BITS-1:0];
          fill <= fill + 5'(STEP_PAIRS);
        end
      end
    end
  end

  // Word 210 leaves with bits 33:28 zero because nothing was placed above bit 27.
  always_ff @(posedge clk_write) begin
    if (advance && word_done) begin
      info_write_data <= combined[FRAME_WORD_BITS-1:0];
      info_write_address <= info_word;
      info_write_slot <= info_slot;
      info_write_frame <= info_frame;
    end
  end

  // register the parity words
  always_ff @(posedge clk_write) begin
    if (parity_valid) begin
      parity_write_data <= parity_word;
      parity_write_index <= parity_index;
      parity_write_last <= parity_last;
    end
  end

  // step the parity writer
  always_ff @(posedge clk_write) begin
    if (core_reset) begin
      parity_write_valid <= 1'b0;
      parity_slot <= '0;
      parity_frame <= 1'b0;
    end else begin
      parity_write_valid <= parity_valid;
      if (parity_write_valid && parity_write_last) begin
        parity_slot <= parity_slot + 3'd1;
        if (parity_slot == 3'(LAST_SLOT)) begin
          parity_frame <= !parity_frame;
        end
      end
    end
  end

  assign parity_address = 8'(PARITY_FIRST_WORD) + 8'(parity_write_index);

  // advance the frame states
  assign enter = advance && info_first && info_slot == 3'd0;
  assign complete = parity_write_valid && parity_write_last && parity_slot == 3'(LAST_SLOT);
  assign take = frame_state[read_frame] == FULL;

  always_comb begin
    state_next = frame_state;
    if (enter) begin
      state_next[info_frame] = FILLING;
    end
    if (complete) begin
      state_next[parity_frame] = FULL;
    end
    if (take) begin
      state_next[read_frame] = READING;
    end
    if (frame_sent) begin
      state_next[read_frame] = EMPTY;
    end
  end

  // register the states and the ready
  always_ff @(posedge clk_write) begin
    if (core_reset) begin
      frame_state <= {EMPTY, EMPTY};
      writer_ready <= 1'b1;
    end else begin
      frame_state <= state_next;
      writer_ready <= !(between_next && slot_next == 3'd0) || state_next[frame_next] == EMPTY;
    end
  end

  assign frame_state_a = frame_state[0];
  assign frame_state_b = frame_state[1];
  assign frames_pending = frame_state[0] != EMPTY || frame_state[1] != EMPTY;

  // issue the reads
  assign reading = frame_state[read_frame] == READING;
  assign beat_valid = level >= 5'(BEAT_PAIRS);
  assign consume = beat_valid && beat_ready;
  assign base = consume ? level - 5'(BEAT_PAIRS) : level;
  assign read_issue = reading && read_word != 8'(CODEWORD_FRAME_WORDS) && !load_pending && base <= 5'(READ_LIMIT);

  // skip the spare bits of word 210
  assign loaded_pairs = load_short ? 5'(SHORT_WORD_PAIRS) : 5'(WORD_PAIRS);

  // step the read control
  always_ff @(posedge clk_read) begin
    if (core_reset) begin
      read_frame <= 1'b0;
      read_word <= '0;
      load_pending <= 1'b0;
      level <= '0;
      beat_number <= '0;
      frame_count <= '0;
    end else begin
      load_pending <= read_issue;
      level <= load_pending ? base + loaded_pairs : base;
      if (read_issue) begin
        read_word <= read_word + 8'd1;
      end
      if (frame_sent) begin
        read_frame <= !read_frame;
        read_word <= '0;
        frame_count <= frame_count + 32'd1;
      end
      if (consume) begin
        beat_number <= (beat_number == 11'(BEATS_PER_FRAME - 1)) ? '0 : beat_number + 11'd1;
      end
    end
  end

  always_ff @(posedge clk_read) begin
    if (read_issue) begin
      load_frame <= read_frame;
      load_short <= read_word == 8'(LAST_INFO_WORD);
    end
  end

  // Merge the word at the current level before the beat leaves, so that the shifters decode the level
  // register directly. A word arrives only at a level of READ_LIMIT pairs or less, which three bits hold.
  assign position = level[2:0];
  assign keep_low = ~({GEARBOX_BITS{1'b1}} << {position, 1'b0});

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gearboxes
    logic [FRAME_WORD_BITS-1:0] word;
    logic [GEARBOX_BITS-1:0]    held;
    logic [GEARBOX_BITS-1:0]    merged;

    assign word = load_frame ? read_data[SLOTS + slot] : read_data[slot];
    assign merged = load_pending ? (held & keep_low) | (GEARBOX_BITS'(word) << {position, 1'b0}) : held;

    always_ff @(posedge clk_read) begin
      held <= consume ? merged >> 8 : merged;
    end

    assign beat_bytes[8*slot +: 8] = held[7:0];
  end

  wenc_track_mapper mapper (
    .clk           (clk_read),
    .core_reset    (core_reset),
    .beat_bytes    (beat_bytes),
    .beat_number   (beat_number),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .frame_sent    (frame_sent)
  );

  // connect the frame memories
  assign frame_clock = {clk_frame_b, clk_frame_a};

  for (genvar macro = 0; macro < MACROS; macro++) begin : memories
    localparam int FRAME = macro / SLOTS;
    localparam int SLOT = macro % SLOTS;

    logic [7:0]                 address;
    logic [FRAME_WORD_BITS-1:0] write_data;

    assign read_select[macro] = read_issue && read_frame == 1'(FRAME);
    assign info_select[macro] = info_write_valid && info_write_frame == 1'(FRAME) && info_write_slot == 3'(SLOT);
    assign parity_select[macro] = parity_write_valid && parity_frame == 1'(FRAME) && parity_slot == 3'(SLOT);

    assign address = info_select[macro] ? info_write_address : parity_select[macro] ? parity_address : read_word;
    assign write_data = info_select[macro] ? info_write_data : parity_write_data;

    wenc_frame_memory memory (
      .clk        (frame_clock[FRAME]),
      .enable     (read_select[macro] || info_select[macro] || parity_select[macro]),
      .write      (info_select[macro] || parity_select[macro]),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[macro])
    );
  end

  // open the gates
  assign wake_write = advance || info_write_valid || parity_valid || parity_write_valid || take || frame_sent;
  assign wake_read = reading;
  assign wake_frame_a = (read_issue && !read_frame) || (info_write_valid && !info_write_frame) || (parity_write_valid && !parity_frame);
  assign wake_frame_b = (read_issue && read_frame) || (info_write_valid && info_write_frame) || (parity_write_valid && parity_frame);

  // check macro selection
  always_ff @(posedge clk_write) begin
    if (!core_reset) begin
      assert ((read_select & parity_select) == '0);
      assert ((info_select & parity_select) == '0);
      assert ((info_select & read_select) == '0);
      assert (!info_write_valid || frame_state[info_write_frame] == FILLING);
      assert (!parity_write_valid || frame_state[parity_frame] == FILLING);
      assert (!enter || frame_state[info_frame] == EMPTY);
      assert (!advance || info_first == between_codewords);
      assert (!(advance && info_last) || info_word == 8'(LAST_INFO_WORD));
    end
  end

  // check the frame end
  always_ff @(posedge clk_read) begin
    if (!core_reset) begin
      assert (!(consume && beat_number == 11'(BEATS_PER_FRAME - 1)) || (level == 5'(BEAT_PAIRS) && !load_pending && read_word == 8'(CODEWORD_FRAME_WORDS)));
      assert (!frame_sent || read_word == 8'(CODEWORD_FRAME_WORDS));
      assert (!load_pending || level <= 5'(READ_LIMIT));
    end
  end

endmodule
