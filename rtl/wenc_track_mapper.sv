// Track mapper

module wenc_track_mapper
  import wenc_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic [63:0] beat_bytes,
  input  logic [10:0] beat_number,
  input  logic        beat_valid,
  output logic        beat_ready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  output logic        frame_sent
);

  logic [63:0] mapped_data;
  logic        mapped_last;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_valid;
  logic        accept;
  logic        load_output;
  logic        load_beat;

  // rotate the slots across the tracks
  for (genvar track = 0; track < 32; track++) begin : tracks
    logic [2:0] slot;

    assign slot = beat_number[2:0] + 3'(track);
    assign mapped_data[2*track +: 2] = beat_bytes[8*slot + 2*(track/8) +: 2];
  end

  assign mapped_last = beat_number == 11'(BEATS_PER_FRAME - 1);

  // The skid register keeps m_axis_tready off every path but the output stage's own enables.
  assign beat_ready = !skid_valid;
  assign accept = beat_valid && beat_ready;
  assign load_output = !m_axis_tvalid || m_axis_tready;
  assign load_beat = load_output && (skid_valid || beat_valid);

  // step the output and skid registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      skid_valid <= 1'b0;
      frame_sent <= 1'b0;
    end else begin
      if (load_output) begin
        m_axis_tvalid <= skid_valid || beat_valid;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
      if (load_beat) begin
        m_axis_tlast <= skid_valid ? skid_last : mapped_last;
      end
      frame_sent <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
  end

  // load the beat data
  always_ff @(posedge clk) begin
    if (load_beat) begin
      m_axis_tdata <= skid_valid ? skid_data : mapped_data;
    end
    if (accept && !load_output) begin
      skid_data <= mapped_data;
      skid_last <= mapped_last;
    end
  end

endmodule
