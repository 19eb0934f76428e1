// Manaslu-WENC write encoder

module wenc
  import wenc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        s_axil_aresetn,
  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  output logic        ctrl_phase,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int K = INFO_BITS_PER_CYCLE;

  // clocks and reset
  logic clk_ctrl;
  logic core_reset;
  logic core_started;
  logic clk_input;
  logic clk_engine;
  logic clk_parity;
  logic clk_write;
  logic clk_read;
  logic clk_frame_a;
  logic clk_frame_b;
  logic wake_input;
  logic wake_engine;
  logic wake_parity;
  logic wake_write;
  logic wake_read;
  logic wake_frame_a;
  logic wake_frame_b;

  // control
  logic         ctrl_enable;
  logic [23:0]  ds_next;
  logic [11:0]  set_length;
  logic         gen_request;
  logic         gen_write;
  logic [6:0]   gen_row;
  logic [2:0]   gen_word;
  logic [255:0] gen_wdata;
  logic         gen_ack;
  logic [31:0]  gen_rdata;
  logic         core_enable;
  logic         core_gen_request;

  // information steps
  logic [K-1:0] info_bits;
  logic         info_valid;
  logic         info_first;
  logic         info_last;
  logic         engine_ready;
  logic         writer_ready;
  logic         advance;

  // parity
  logic [511:0] acc_low;
  logic [511:0] acc_high;
  logic         snap_low;
  logic         snap_high;
  logic [33:0]  parity_word;
  logic         parity_valid;
  logic [4:0]   parity_index;
  logic         parity_last;

  // status and events
  logic         coder_busy;
  logic         engine_busy;
  logic         parity_busy;
  logic         gen_current;
  logic [1:0]   frame_state_a;
  logic [1:0]   frame_state_b;
  logic         frames_pending;
  logic [23:0]  ds_current;
  logic [11:0]  cw_index;
  logic [31:0]  cw_count;
  logic [31:0]  frame_count;
  logic         event_short;
  logic         event_long;
  logic         event_set_start;
  logic         frame_sent;
  logic [3:0]   events;
  logic [6:0]   status;

  wenc_clocking u_clocking (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .wake_input   (wake_input),
    .wake_engine  (wake_engine),
    .wake_parity  (wake_parity),
    .wake_write   (wake_write),
    .wake_read    (wake_read),
    .wake_frame_a (wake_frame_a),
    .wake_frame_b (wake_frame_b),
    .clk_ctrl     (clk_ctrl),
    .ctrl_phase   (ctrl_phase),
    .core_reset   (core_reset),
    .core_started (core_started),
    .clk_input    (clk_input),
    .clk_engine   (clk_engine),
    .clk_parity   (clk_parity),
    .clk_write    (clk_write),
    .clk_read     (clk_read),
    .clk_frame_a  (clk_frame_a),
    .clk_frame_b  (clk_frame_b)
  );

  wenc_control u_control (
    .clk_ctrl       (clk_ctrl),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .ctrl_enable    (ctrl_enable),
    .ds_next        (ds_next),
    .set_length     (set_length),
    .gen_request    (gen_request),
    .gen_write      (gen_write),
    .gen_row        (gen_row),
    .gen_word       (gen_word),
    .gen_wdata      (gen_wdata),
    .gen_ack        (gen_ack),
    .gen_rdata      (gen_rdata),
    .status         (status),
    .ds_current     (ds_current),
    .cw_index       (cw_index),
    .cw_count       (cw_count),
    .frame_count    (frame_count),
    .events         (events)
  );

  // hold the core off until the control registers are known
  assign core_enable = ctrl_enable & core_started;
  assign core_gen_request = gen_request & core_started;

  wenc_input_coder u_input_coder (
    .clk             (clk),
    .clk_input       (clk_input),
    .rst_n           (rst_n),
    .core_reset      (core_reset),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .enable          (core_enable),
    .ds_next         (ds_next),
    .set_length      (set_length),
    .info_bits       (info_bits),
    .info_valid      (info_valid),
    .info_first      (info_first),
    .info_last       (info_last),
    .advance         (advance),
    .busy            (coder_busy),
    .ds_current      (ds_current),
    .cw_index        (cw_index),
    .cw_count        (cw_count),
    .event_short     (event_short),
    .event_long      (event_long),
    .event_set_start (event_set_start),
    .wake            (wake_input)
  );

  // take a step when every unit can
  assign advance = info_valid & engine_ready & writer_ready;

  wenc_parity_engine u_parity_engine (
    .clk_engine   (clk_engine),
    .core_reset   (core_reset),
    .info_bits    (info_bits),
    .info_valid   (info_valid),
    .info_first   (info_first),
    .info_last    (info_last),
    .advance      (advance),
    .ctrl_enable  (core_enable),
    .gen_request  (core_gen_request),
    .gen_write    (gen_write),
    .gen_row      (gen_row),
    .gen_word     (gen_word),
    .gen_wdata    (gen_wdata),
    .engine_ready (engine_ready),
    .gen_ack      (gen_ack),
    .gen_rdata    (gen_rdata),
    .acc_low      (acc_low),
    .acc_high     (acc_high),
    .snap_low     (snap_low),
    .snap_high    (snap_high),
    .gen_current  (gen_current),
    .busy         (engine_busy),
    .wake         (wake_engine)
  );

  wenc_parity_coder u_parity_coder (
    .clk_parity   (clk_parity),
    .core_reset   (core_reset),
    .acc_low      (acc_low),
    .acc_high     (acc_high),
    .snap_low     (snap_low),
    .snap_high    (snap_high),
    .parity_word  (parity_word),
    .parity_valid (parity_valid),
    .parity_index (parity_index),
    .parity_last  (parity_last),
    .busy         (parity_busy),
    .wake         (wake_parity)
  );

  wenc_interleaver u_interleaver (
    .clk_write      (clk_write),
    .clk_read       (clk_read),
    .clk_frame_a    (clk_frame_a),
    .clk_frame_b    (clk_frame_b),
    .core_reset     (core_reset),
    .info_bits      (info_bits),
    .info_first     (info_first),
    .info_last      (info_last),
    .advance        (advance),
    .writer_ready   (writer_ready),
    .parity_word    (parity_word),
    .parity_valid   (parity_valid),
    .parity_index   (parity_index),
    .parity_last    (parity_last),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .frame_state_a  (frame_state_a),
    .frame_state_b  (frame_state_b),
    .frames_pending (frames_pending),
    .frame_sent     (frame_sent),
    .frame_count    (frame_count),
    .wake_write     (wake_write),
    .wake_read      (wake_read),
    .wake_frame_a   (wake_frame_a),
    .wake_frame_b   (wake_frame_b)
  );

  // hold core events for the control domain
  wenc_event_hold #(
    .WIDTH (4)
  ) u_event_hold (
    .clk        (clk),
    .ctrl_edge  (ctrl_phase),
    .event_now  ({frame_sent, event_set_start, event_long, event_short}),
    .event_held (events)
  );

  assign status = {frame_state_b, frame_state_a, gen_current, frames_pending, coder_busy | engine_busy | parity_busy};

  // Tie the chain outputs low, since scan is inserted after synthesis.
  assign scan_out = 16'd0;

endmodule
