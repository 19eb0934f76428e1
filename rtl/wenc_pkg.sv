// Manaslu-WENC sizes

package wenc_pkg;

  // information bits absorbed per cycle: 4, 8 or 16
  localparam int INFO_BITS_PER_CYCLE = 8;

  // code
  localparam int CIRCULANT = 256;
  localparam int INFO_COLUMNS = 28;
  localparam int PARITY_RINGS = 4;
  localparam int INFO_BITS = INFO_COLUMNS * CIRCULANT;
  localparam int PARITY_BITS = PARITY_RINGS * CIRCULANT;
  localparam int STEPS_PER_COLUMN = CIRCULANT / INFO_BITS_PER_CYCLE;
  localparam int STEPS_PER_CODEWORD = INFO_BITS / INFO_BITS_PER_CYCLE;

  // codeword contents
  localparam int HEADER_BITS = 40;
  localparam int USER_WORDS = 216;
  localparam int BEATS_PER_CODEWORD = 108;
  localparam int CODED_WORD_BITS = 33;
  localparam int PARITY_WORDS = 64;
  localparam int CODED_PARITY_BITS = 17;

  // frame memory layout
  localparam int FRAME_WORD_BITS = 34;
  localparam int INFO_FRAME_WORDS = 211;
  localparam int LAST_INFO_WORD_BITS = 28;
  localparam int PARITY_FRAME_WORDS = 32;
  localparam int PARITY_FIRST_WORD = 211;
  localparam int CODEWORD_FRAME_WORDS = 243;
  localparam int CODEWORDS_PER_FRAME = 8;
  localparam int BEATS_PER_FRAME = 1032;

  // generator memories
  localparam int GEN_ROWS = 112;
  localparam int GEN_ADDRESSES = 56;

endpackage
