// Clock divider flop

module wenc_clock_divider (
  input  logic clk,
  input  logic run,
  output logic divided
);

  always_ff @(posedge clk) begin
    divided <= run & ~divided;
  end

endmodule
