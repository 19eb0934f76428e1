// AXI4-Lite master on the core clock

`timescale 1ns/1ps

module wenc_axil_master (
  input  logic        clk,
  input  logic        ctrl_phase,
  input  logic        aresetn,
  input  logic        checks_enabled,
  input  logic [31:0] cycle,

  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready,
  input  logic        irq
);

  localparam int TRANSFER_LIMIT = 2000;

  real skew = 0.2;

  // ctrl edge samples
  bit          ctrl_edge = 0;
  int          transfers = 0;
  bit          aw_taken = 0;
  bit          w_taken = 0;
  bit          b_taken = 0;
  bit          ar_taken = 0;
  bit          r_taken = 0;
  logic [1:0]  taken_bresp = 2'b00;
  logic [1:0]  taken_rresp = 2'b00;
  logic [31:0] taken_rdata = 32'h0;
  bit          irq_level = 0;
  int unsigned irq_high_cycle = 0;

  // protocol state
  bit          armed = 0;
  bit          reset_before = 0;
  bit          address_done = 0;
  bit          data_done = 0;
  int          writes_open = 0;
  int          reads_open = 0;
  bit          b_held = 0;
  bit          r_held = 0;
  logic [1:0]  held_bresp = 2'b00;
  logic [1:0]  held_rresp = 2'b00;
  logic [31:0] held_rdata = 32'h0;

  // response ready delay in ctrl cycles
  int response_delay = 0;

  initial begin
    real period;
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
    period = 0.909;
    void'($value$plusargs("period_ns=%f", period));
    skew = period / 5.0;
  end

  event never;

  task automatic fail(input string message);
    $display("ERROR: AXI4-Lite: %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
    $display("BENCH FAIL");
    $finish;

    // Block the caller, since $finish lets the time step run on.
    @(never);
  endtask

  // Sample the slave at clk_ctrl edges only
  always @(posedge clk) begin
    ctrl_edge = ctrl_phase;
    if (ctrl_phase) begin

      // check the port during its reset
      if (armed && reset_before) begin
        if (awready || wready || arready)
          fail($sformatf("a ready is high during s_axil_aresetn (awready %0d, wready %0d, arready %0d)",
                         awready, wready, arready));
        if (bvalid || rvalid)
          fail($sformatf("a response is valid during s_axil_aresetn (bvalid %0d, rvalid %0d)", bvalid, rvalid));
        if (irq)
          fail("irq is high during s_axil_aresetn");
      end

      // check that responses hold until taken
      if (armed && !reset_before) begin
        if (b_held && !(bvalid && bresp == held_bresp))
          fail("the write response changed before bready");
        if (r_held && !(rvalid && rresp == held_rresp && rdata == held_rdata))
          fail("the read response changed before rready");
        if (bvalid && writes_open == 0)
          fail("bvalid without a write taken, so a write was taken twice or never asked for");
        if (rvalid && reads_open == 0)
          fail("rvalid without a read taken, so a read was taken twice or never asked for");
      end

      // note the handshakes of this edge
      aw_taken = awvalid && awready;
      w_taken = wvalid && wready;
      b_taken = bvalid && bready;
      ar_taken = arvalid && arready;
      r_taken = rvalid && rready;
      taken_bresp = bresp;
      taken_rresp = rresp;
      taken_rdata = rdata;
      irq_level = irq;
      if (irq)
        irq_high_cycle = cycle;
      if (aw_taken || w_taken || b_taken || ar_taken || r_taken)
        transfers = transfers + 1;

      // count open transfers
      if (b_taken && writes_open > 0)
        writes_open = writes_open - 1;
      if (r_taken && reads_open > 0)
        reads_open = reads_open - 1;
      if (aw_taken)
        address_done = 1;
      if (w_taken)
        data_done = 1;
      if (address_done && data_done) begin
        writes_open = writes_open + 1;
        address_done = 0;
        data_done = 0;
      end
      if (ar_taken)
        reads_open = reads_open + 1;
      b_held = aresetn && bvalid && !bready;
      r_held = aresetn && rvalid && !rready;
      held_bresp = bresp;
      held_rresp = rresp;
      held_rdata = rdata;

      // drop everything at a control reset
      if (!aresetn) begin
        writes_open = 0;
        reads_open = 0;
        address_done = 0;
        data_done = 0;
      end
      reset_before = checks_enabled && !aresetn;
      if (reset_before)
        armed = 1;
    end
  end

  // Wait for the slot after the next clk_ctrl edge
  task automatic wait_ctrl_edge();
    do begin
      @(posedge clk);
      #(skew);
    end while (!ctrl_edge);
  endtask

  // Wait for the slot after a clk_ctrl edge, unless already in one
  task automatic align();
    if (!ctrl_edge)
      wait_ctrl_edge();
  endtask

  task automatic wait_ctrl_edges(input int count);
    repeat (count)
      wait_ctrl_edge();
  endtask

  task automatic present_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = 1'b0;
  endtask

  task automatic present_read(input logic [11:0] address);
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b0;
  endtask

  task automatic finish_write(output logic [1:0] response);
    int waited;
    int delay;
    waited = 0;
    delay = 0;
    bready = (response_delay == 0);
    forever begin
      wait_ctrl_edge();
      waited++;
      if (waited > TRANSFER_LIMIT)
        fail($sformatf("write of 0x%03h got no response in %0d clk_ctrl cycles", awaddr, TRANSFER_LIMIT));
      if (awvalid && aw_taken)
        awvalid = 1'b0;
      if (wvalid && w_taken)
        wvalid = 1'b0;
      if (b_taken) begin
        response = taken_bresp;
        bready = 1'b0;
        break;
      end
      if (!awvalid && !wvalid) begin
        if (delay >= response_delay)
          bready = 1'b1;
        delay++;
      end
    end
  endtask

  task automatic finish_read(output logic [31:0] data, output logic [1:0] response);
    int waited;
    int delay;
    waited = 0;
    delay = 0;
    rready = (response_delay == 0);
    forever begin
      wait_ctrl_edge();
      waited++;
      if (waited > TRANSFER_LIMIT)
        fail($sformatf("read of 0x%03h got no response in %0d clk_ctrl cycles", araddr, TRANSFER_LIMIT));
      if (arvalid && ar_taken)
        arvalid = 1'b0;
      if (r_taken) begin
        data = taken_rdata;
        response = taken_rresp;
        rready = 1'b0;
        break;
      end
      if (!arvalid) begin
        if (delay >= response_delay)
          rready = 1'b1;
        delay++;
      end
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response);
    align();
    present_write(address, data, strobe);
    finish_write(response);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    align();
    present_read(address);
    finish_read(data, response);
  endtask

  // Present a write and a read in the same cycle
  task automatic write_read(input logic [11:0] write_address, input logic [31:0] write_data,
                            input logic [11:0] read_address, output logic [1:0] write_response,
                            output logic [31:0] read_data, output logic [1:0] read_response);
    align();
    present_write(write_address, write_data, 4'hF);
    present_read(read_address);
    fork
      finish_write(write_response);
      finish_read(read_data, read_response);
    join
  endtask

endmodule
