// Proof harness for the header check of the input coder
// The input coder's header_check and header_fields are made ports by Yosys's expose pass before
// this file is read. The harness leaves every input and register of the coder free, so a proof
// covers all 2^36 header fields, codeword indices 16 to 4,095 included, which the bench's short
// runs never reach.
//
// The check is written apart from the RTL: the RTL shifts the field bits through a remainder
// register, while this sums a table of x^k mod g(x), g(x) = x^4 + x + 1, over the set bits of the
// whole 40-bit header. Header bit n is the coefficient of x^(39 - n), so the header is a multiple
// of g(x) exactly when the sum is zero. The table repeats with period 15 because g(x) is
// primitive. Entry k is {coefficient of x^3, x^2, x^1, x^0}:
//   x^0  0001  x^1  0010  x^2  0100  x^3  1000  x^4  0011  x^5  0110  x^6  1100  x^7  1011
//   x^8  0101  x^9  1010  x^10 0111  x^11 1110  x^12 1111  x^13 1101  x^14 1001
module header_crc_proof (
  input  logic        clk,
  input  logic        clk_input,
  input  logic        rst_n,
  input  logic        core_reset,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        enable,
  input  logic [23:0] ds_next,
  input  logic [11:0] set_length,
  input  logic        advance,
  output logic        multiple
);

  logic [3:0]  header_check;
  logic [35:0] header_fields;

  wenc_input_coder u_coder (
    .clk           (clk),
    .clk_input     (clk_input),
    .rst_n         (rst_n),
    .core_reset    (core_reset),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (),
    .enable        (enable),
    .ds_next       (ds_next),
    .set_length    (set_length),
    .info_bits     (),
    .info_valid    (),
    .info_first    (),
    .info_last     (),
    .advance       (advance),
    .busy          (),
    .ds_current    (),
    .cw_index      (),
    .cw_count      (),
    .event_short   (),
    .event_long    (),
    .event_set_start (),
    .wake          (),
    .header_check  (header_check),
    .header_fields (header_fields)
  );

  localparam logic [3:0] POWER [15] = '{
    4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b0110, 4'b1100, 4'b1011,
    4'b0101, 4'b1010, 4'b0111, 4'b1110, 4'b1111, 4'b1101, 4'b1001
  };

  logic [39:0] header;
  logic [3:0]  syndrome;

  assign header = {header_check, header_fields};

  always_comb begin
    syndrome = 4'd0;
    for (int n = 0; n < 40; n++) begin
      if (header[n]) begin
        syndrome = syndrome ^ POWER[(39 - n) % 15];
      end
    end
  end

  assign multiple = syndrome == 4'd0;

endmodule
