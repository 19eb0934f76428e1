// Parity coder

module wenc_parity_coder
  import wenc_pkg::*;
(
  input  logic                 clk_parity,
  input  logic                 core_reset,
  input  logic [511:0]         acc_low,
  input  logic [511:0]         acc_high,
  input  logic                 snap_low,
  input  logic                 snap_high,
  output logic [33:0]          parity_word,
  output logic                 parity_valid,
  output logic [4:0]           parity_index,
  output logic                 parity_last,
  output logic                 busy,
  output logic                 wake
);

  localparam logic [4:0] LAST_WORD = 5'(PARITY_FRAME_WORDS - 1);

  logic [PARITY_BITS-1:0] snapshot;
  logic                   coding;
  logic [4:0]             word_index;
  logic [31:0]            chunk;

  // Copy the parity, rings 2 and 3 one cycle after rings 0 and 1
  always_ff @(posedge clk_parity) begin
    if (snap_low) begin
      snapshot[511:0] <= acc_low;
    end
    if (snap_high) begin
      snapshot[1023:512] <= acc_high;
    end
  end

  // Step through the parity words
  // The index wraps to 0 after the last word, so it is ready for the next snapshot.
  always_ff @(posedge clk_parity) begin
    if (core_reset) begin
      coding <= 1'b0;
      word_index <= '0;
    end else begin
      coding <= snap_low || (coding && word_index != LAST_WORD);
      if (coding) begin
        word_index <= word_index + 5'd1;
      end
    end
  end

  // Code two 16-bit parity words into one frame word
  assign chunk = snapshot[32 * word_index +: 32];

  always_ff @(posedge clk_parity) begin
    if (coding) begin
      parity_word <= {chunk[31:24], 1'b1, chunk[23:16], chunk[15:8], 1'b1, chunk[7:0]};
      parity_index <= word_index;
    end
  end

  always_ff @(posedge clk_parity) begin
    if (core_reset) begin
      parity_valid <= 1'b0;
      parity_last <= 1'b0;
      busy <= 1'b0;
    end else begin
      parity_valid <= coding;
      parity_last <= coding && word_index == LAST_WORD;
      busy <= snap_low || coding;
    end
  end

  assign wake = snap_low || coding || parity_valid;

  // Check that a new parity never overtakes the words still being coded
  always_ff @(posedge clk_parity) begin
    if (!core_reset) begin
      assert (!(snap_low && coding));
    end
  end

endmodule
