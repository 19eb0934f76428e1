// Input coder

module wenc_input_coder
  import wenc_pkg::*;
(
  input  logic                           clk,
  input  logic                           clk_input,
  input  logic                           rst_n,
  input  logic                           core_reset,

  input  logic [63:0]                    s_axis_tdata,
  input  logic                           s_axis_tvalid,
  input  logic                           s_axis_tlast,
  output logic                           s_axis_tready,

  input  logic                           enable,
  input  logic [23:0]                    ds_next,
  input  logic [11:0]                    set_length,

  output logic [INFO_BITS_PER_CYCLE-1:0] info_bits,
  output logic                           info_valid,
  output logic                           info_first,
  output logic                           info_last,
  input  logic                           advance,

  output logic                           busy,
  output logic [23:0]                    ds_current,
  output logic [11:0]                    cw_index,
  output logic [31:0]                    cw_count,
  output logic                           event_short,
  output logic                           event_long,
  output logic                           event_set_start,
  output logic                           wake
);

  localparam int K = INFO_BITS_PER_CYCLE;
  localparam int CHUNK_BITS = 2 * CODED_WORD_BITS;
  localparam int BUFFER_BITS = CHUNK_BITS + 2 * K;
  localparam int FILL_BITS = $clog2(BUFFER_BITS + 1);
  localparam int STEP_BITS = $clog2(STEPS_PER_CODEWORD);
  localparam logic [6:0] LAST_CHUNK = 7'(BEATS_PER_CODEWORD - 1);
  localparam logic [FILL_BITS-1:0] ROOM_LIMIT = FILL_BITS'(2 * K);

  // input register
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_valid;

  // codeword state
  logic        in_codeword;
  logic        header_pending;
  logic        zero_fill;
  logic        discard;
  logic [6:0]  chunk_count;
  logic [39:0] header;

  // gearbox
  logic [BUFFER_BITS-1:0] buffer;
  logic [FILL_BITS-1:0]   fill;
  logic [STEP_BITS-1:0]   step;

  logic                   start;
  logic                   room;
  logic                   chunk_from_beat;
  logic                   insert;
  logic                   data_insert;
  logic                   chunk_last;
  logic                   pop;
  logic                   accept;
  logic                   short_end;
  logic                   long_end;
  logic [63:0]            user_data;
  logic [CHUNK_BITS-1:0]  coded;
  logic [CHUNK_BITS-1:0]  chunk;
  logic [FILL_BITS-1:0]   chunk_length;
  logic [BUFFER_BITS-1:0] placed;
  logic [BUFFER_BITS-1:0] merged;
  logic [BUFFER_BITS-1:0] buffer_next;
  logic [FILL_BITS-1:0]   fill_next;
  logic                   in_codeword_next;
  logic                   zero_fill_next;
  logic                   discard_next;
  logic                   first_beat_next;
  logic [23:0]            header_set;
  logic [35:0]            header_fields;
  logic [3:0]             header_check;

  // choose the next chunk
  assign start = beat_valid & ~in_codeword & ~discard & enable;
  assign room = fill <= ROOM_LIMIT;
  assign chunk_from_beat = in_codeword & ~header_pending & ~zero_fill & beat_valid;
  assign insert = room & (header_pending | chunk_from_beat | (in_codeword & zero_fill));
  assign data_insert = insert & ~header_pending;
  assign chunk_last = chunk_count == LAST_CHUNK;
  assign short_end = data_insert & chunk_from_beat & beat_last & ~chunk_last;
  assign long_end = data_insert & chunk_from_beat & ~beat_last & chunk_last;
  assign pop = (insert & chunk_from_beat) | (discard & beat_valid);
  assign accept = s_axis_tvalid & s_axis_tready;

  assign in_codeword_next = start | (in_codeword & ~(data_insert & chunk_last));
  assign zero_fill_next = short_end | (zero_fill & ~(data_insert & chunk_last));
  assign discard_next = long_end | (discard & ~(beat_valid & beat_last));
  assign first_beat_next = ~discard_next & (~in_codeword_next | zero_fill_next);

  // A single input register takes a beat every second cycle at most, which is twice the rate that
  // the gearbox needs at K = 16. Drop tready in the cycle after rst_n is first sampled low, so that
  // no beat is taken at the edge that resets the register.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      beat_valid <= accept | (beat_valid & ~pop);
      s_axis_tready <= rst_n & ~accept & ~(beat_valid & ~pop) & (enable | ~first_beat_next);
    end
  end

  // hold the beat
  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= s_axis_tdata;
      beat_last <= s_axis_tlast;
    end
  end

  // code two user words, zero after a short end
  assign user_data = zero_fill ? 64'd0 : beat_data;
  assign coded = {user_data[63:48], 1'b1, user_data[47:32], user_data[31:16], 1'b1, user_data[15:0]};

  assign chunk = header_pending ? CHUNK_BITS'(header) : coded;
  assign chunk_length = header_pending ? FILL_BITS'(HEADER_BITS) : FILL_BITS'(CHUNK_BITS);

  // append the chunk behind the buffered bits and take K bits out
  assign placed = BUFFER_BITS'(chunk) << fill;

  always_comb begin
    for (int i = 0; i < BUFFER_BITS; i++) begin
      merged[i] = (insert && i >= fill) ? placed[i] : buffer[i];
    end
  end

  assign buffer_next = advance ? merged >> K : merged;
  assign fill_next = fill + (insert ? chunk_length : '0) - (advance ? FILL_BITS'(K) : '0);

  always_ff @(posedge clk_input) begin
    buffer <= buffer_next;
  end

  always_ff @(posedge clk_input) begin
    if (core_reset) begin
      fill <= '0;
      info_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      fill <= fill_next;
      info_valid <= fill_next >= FILL_BITS'(K);
      busy <= in_codeword_next | (fill_next != '0);
    end
  end

  assign info_bits = buffer[K-1:0];

  // count steps for the codeword marks
  always_ff @(posedge clk_input) begin
    if (core_reset) begin
      step <= '0;
      info_first <= 1'b1;
      info_last <= 1'b0;
    end else if (advance) begin
      step <= (step == STEP_BITS'(STEPS_PER_CODEWORD - 1)) ? '0 : step + 1'b1;
      info_first <= step == STEP_BITS'(STEPS_PER_CODEWORD - 1);
      info_last <= step == STEP_BITS'(STEPS_PER_CODEWORD - 2);
    end
  end

  // build the header
  assign header_set = (cw_index == 12'd0) ? ds_next : ds_current;
  assign header_fields = {header_set, cw_index};

  always_comb begin
    header_check = 4'd0;
    for (int n = 0; n < 9; n++) begin
      header_check = header_check ^ header_fields[4 * n +: 4];
    end
  end

  always_ff @(posedge clk_input) begin
    if (start) begin
      header <= {header_check, header_fields};
      chunk_count <= 7'd0;
    end else if (data_insert) begin
      chunk_count <= chunk_count + 7'd1;
    end
  end

  // track the codeword
  always_ff @(posedge clk_input) begin
    if (core_reset) begin
      in_codeword <= 1'b0;
      header_pending <= 1'b0;
      zero_fill <= 1'b0;
      discard <= 1'b0;
      event_short <= 1'b0;
      event_long <= 1'b0;
      event_set_start <= 1'b0;
    end else begin
      in_codeword <= in_codeword_next;
      header_pending <= start | (header_pending & ~insert);
      zero_fill <= zero_fill_next;
      discard <= discard_next;
      event_short <= short_end;
      event_long <= long_end;
      event_set_start <= start & (cw_index == 12'd0);
    end
  end

  // count codewords and data sets
  always_ff @(posedge clk_input) begin
    if (core_reset) begin
      ds_current <= 24'd0;
      cw_index <= 12'd0;
      cw_count <= 32'd0;
    end else if (start) begin
      ds_current <= header_set;
      cw_index <= (cw_index >= set_length - 12'd1) ? 12'd0 : cw_index + 12'd1;
      cw_count <= cw_count + 32'd1;
    end
  end

  // wake for a codeword, a usable beat or an event to clear
  assign wake = busy | (beat_valid & (discard | enable)) | event_short | event_long | event_set_start;

endmodule
