// Kit cell models for simulation

module ICGx4_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_held;

  // Sample on the falling edge in place of the cell's low-transparent latch, which gives the same
  // cycle behaviour and avoids a race between the latch and the gated clock in Verilator.
  always_ff @(negedge CLK) begin
    enable_held <= ENA | SE;
  end

  assign GCLK = CLK & enable_held;

endmodule

module AO22x2_ASAP7_75t_SL (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module INVx2_ASAP7_75t_SL (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
