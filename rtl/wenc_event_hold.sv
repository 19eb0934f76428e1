// Event hold for the control domain

module wenc_event_hold #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             ctrl_edge,
  input  logic [WIDTH-1:0] event_now,
  output logic [WIDTH-1:0] event_held
);

  logic             edge_passed;
  logic [WIDTH-1:0] pending;

  // Keep this on the free-running clock, since a closed gate would hold an event for ever.
  // Clear the held events one cycle after the clk_ctrl edge, not at it. In simulation clk_ctrl
  // rises a delta after the divider flop, so the control registers see the core registers'
  // new values at that edge, and a clear at the edge would lose the event.
  always_ff @(posedge clk) begin
    edge_passed <= ctrl_edge;
    pending <= (edge_passed ? '0 : pending) | event_now;
  end

  assign event_held = pending | event_now;

endmodule
