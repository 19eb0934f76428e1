// Clocks and core reset

module wenc_clocking (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic wake_input,
  input  logic wake_engine,
  input  logic wake_parity,
  input  logic wake_write,
  input  logic wake_read,
  input  logic wake_frame_a,
  input  logic wake_frame_b,
  output logic clk_ctrl,
  output logic ctrl_phase,
  output logic core_reset,
  output logic core_started,
  output logic clk_input,
  output logic clk_engine,
  output logic clk_parity,
  output logic clk_write,
  output logic clk_read,
  output logic clk_frame_a,
  output logic clk_frame_b
);

  logic reset_hold;
  logic divided;

  // register the core reset
  always_ff @(posedge clk) begin
    reset_hold <= rst_n;
  end

  assign core_reset = ~reset_hold;

  // divide by two
  wenc_clock_divider u_divider (
    .clk     (clk),
    .run     (reset_hold),
    .divided (divided)
  );

  // Register the phase from the divider's next state and from rst_n itself, so that it also
  // announces the last divider edge on entry to a core reset and the first edge after release.
  always_ff @(posedge clk) begin
    ctrl_phase <= rst_n & ~(reset_hold & ~divided);
  end

  // check the phase against the divider
  always_ff @(posedge clk) begin
    if (!test_mode && reset_hold) assert (ctrl_phase == !divided);
    if (!test_mode && !reset_hold) assert (!ctrl_phase);
  end

  // select the test clock in scan
  wenc_clock_mux u_ctrl_mux (
    .clk_function (divided),
    .clk_test     (clk),
    .test_mode    (test_mode),
    .clk_out      (clk_ctrl)
  );

  // Hold the core off until the first clk_ctrl edge after release has passed, because the
  // control registers are not reset before that edge at power-on.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_started <= 1'b0;
    end else if (ctrl_phase) begin
      core_started <= 1'b1;
    end
  end

  // gate unit clocks near the root
  wenc_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (wake_input | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_input)
  );

  wenc_clock_gate u_gate_engine (
    .clk         (clk),
    .enable      (wake_engine | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_engine)
  );

  wenc_clock_gate u_gate_parity (
    .clk         (clk),
    .enable      (wake_parity | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_parity)
  );

  wenc_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (wake_write | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_write)
  );

  wenc_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (wake_read | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_read)
  );

  wenc_clock_gate u_gate_frame_a (
    .clk         (clk),
    .enable      (wake_frame_a | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_frame_a)
  );

  wenc_clock_gate u_gate_frame_b (
    .clk         (clk),
    .enable      (wake_frame_b | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_frame_b)
  );

endmodule
