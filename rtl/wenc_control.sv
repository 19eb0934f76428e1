// Control registers and AXI4-Lite slave

module wenc_control
  import wenc_pkg::*;
(
  input  logic         clk_ctrl,
  input  logic         s_axil_aresetn,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  output logic         ctrl_enable,
  output logic [23:0]  ds_next,
  output logic [11:0]  set_length,

  output logic         gen_request,
  output logic         gen_write,
  output logic [6:0]   gen_row,
  output logic [2:0]   gen_word,
  output logic [255:0] gen_wdata,
  input  logic         gen_ack,
  input  logic [31:0]  gen_rdata,

  input  logic [6:0]   status,
  input  logic [23:0]  ds_current,
  input  logic [11:0]  cw_index,
  input  logic [31:0]  cw_count,
  input  logic [31:0]  frame_count,
  input  logic [3:0]   events
);

  // register offsets, in words
  localparam logic [9:0] OFFSET_ID          = 10'h000;
  localparam logic [9:0] OFFSET_CONFIG      = 10'h001;
  localparam logic [9:0] OFFSET_CTRL        = 10'h002;
  localparam logic [9:0] OFFSET_STATUS      = 10'h003;
  localparam logic [9:0] OFFSET_IRQ_STATUS  = 10'h004;
  localparam logic [9:0] OFFSET_IRQ_ENABLE  = 10'h005;
  localparam logic [9:0] OFFSET_DS_NEXT     = 10'h006;
  localparam logic [9:0] OFFSET_DS_CURRENT  = 10'h007;
  localparam logic [9:0] OFFSET_SET_LENGTH  = 10'h008;
  localparam logic [9:0] OFFSET_CW_INDEX    = 10'h009;
  localparam logic [9:0] OFFSET_CW_COUNT    = 10'h00A;
  localparam logic [9:0] OFFSET_FRAME_COUNT = 10'h00B;
  localparam logic [9:0] OFFSET_GEN_ADDR    = 10'h010;
  localparam logic [9:0] OFFSET_GEN_DATA    = 10'h011;

  localparam logic [31:0] BLOCK_ID = 32'h5745_4E43;
  localparam logic [31:0] BLOCK_CONFIG = {16'(BEATS_PER_FRAME), 8'(CODEWORDS_PER_FRAME), 8'(INFO_BITS_PER_CYCLE)};
  localparam logic [9:0] GEN_LAST_ADDR = 10'(GEN_ROWS * 8 - 1);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_TAKE,
    READ_TAKE,
    GEN_START,
    GEN_WAIT,
    RESPOND
  } state_t;

  state_t state;

  logic         enable;
  logic [3:0]   irq_status;
  logic [3:0]   irq_enable;
  logic [9:0]   gen_addr;
  logic [255:0] staging;

  logic [9:0]   write_offset;
  logic [9:0]   read_offset;
  logic [23:0]  write_mask;
  logic [23:0]  write_value;
  logic         enable_merged;
  logic [3:0]   irq_enable_merged;
  logic [23:0]  ds_next_merged;
  logic [11:0]  set_length_merged;
  logic [9:0]   gen_addr_merged;
  logic         gen_blocked;
  logic         write_taken;
  logic [3:0]   irq_clear;
  logic [3:0]   irq_status_next;
  logic [3:0]   irq_enable_next;
  logic [31:0]  read_value;
  logic         read_mapped;
  logic [9:0]   gen_addr_next;

  assign write_offset = s_axil_awaddr[11:2];
  assign read_offset = s_axil_araddr[11:2];

  // apply byte strobes to a register
  assign write_mask = {{8{s_axil_wstrb[2]}}, {8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};

  assign write_value = s_axil_wdata[23:0] & write_mask;
  assign enable_merged = (enable & ~write_mask[0]) | write_value[0];
  assign irq_enable_merged = (irq_enable & ~write_mask[3:0]) | write_value[3:0];
  assign ds_next_merged = (ds_next & ~write_mask) | write_value;
  assign set_length_merged = (set_length & ~write_mask[11:0]) | write_value[11:0];
  assign gen_addr_merged = (gen_addr & ~write_mask[9:0]) | write_value[9:0];

  // refuse generator access while the encoder may use the memories
  assign gen_blocked = enable | status[0] | (gen_addr[9:3] >= 7'(GEN_ROWS));

  assign gen_addr_next = (gen_addr == GEN_LAST_ADDR) ? 10'd0 : gen_addr + 10'd1;

  // merge events into the interrupt status
  assign write_taken = (state == WRITE_TAKE);
  assign irq_clear = (write_taken && write_offset == OFFSET_IRQ_STATUS) ? write_value[3:0] : 4'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | events;
  assign irq_enable_next = (write_taken && write_offset == OFFSET_IRQ_ENABLE) ? irq_enable_merged : irq_enable;

  // select read data
  always_comb begin
    read_mapped = 1'b1;
    case (read_offset)
      OFFSET_ID:          read_value = BLOCK_ID;
      OFFSET_CONFIG:      read_value = BLOCK_CONFIG;
      OFFSET_CTRL:        read_value = {31'd0, enable};
      OFFSET_STATUS:      read_value = {25'd0, status};
      OFFSET_IRQ_STATUS:  read_value = {28'd0, irq_status};
      OFFSET_IRQ_ENABLE:  read_value = {28'd0, irq_enable};
      OFFSET_DS_NEXT:     read_value = {8'd0, ds_next};
      OFFSET_DS_CURRENT:  read_value = {8'd0, ds_current};
      OFFSET_SET_LENGTH:  read_value = {20'd0, set_length};
      OFFSET_CW_INDEX:    read_value = {20'd0, cw_index};
      OFFSET_CW_COUNT:    read_value = cw_count;
      OFFSET_FRAME_COUNT: read_value = frame_count;
      OFFSET_GEN_ADDR:    read_value = {22'd0, gen_addr};
      default: begin
        read_value = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  // serve one transfer at a time
  always_ff @(posedge clk_ctrl) begin
    if (!s_axil_aresetn) begin
      state <= IDLE;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESP_OKAY;
      s_axil_rdata <= 32'd0;
      gen_request <= 1'b0;
      gen_write <= 1'b0;
      enable <= 1'b0;
      ds_next <= 24'd0;
      set_length <= 12'd0;
      gen_addr <= 10'd0;
    end else begin
      case (state)
        IDLE: begin
          if (s_axil_awvalid && s_axil_wvalid) begin
            s_axil_awready <= 1'b1;
            s_axil_wready <= 1'b1;
            state <= WRITE_TAKE;
          end else if (s_axil_arvalid) begin
            s_axil_arready <= 1'b1;
            state <= READ_TAKE;
          end
        end

        WRITE_TAKE: begin
          s_axil_awready <= 1'b0;
          s_axil_wready <= 1'b0;
          s_axil_bvalid <= 1'b1;
          s_axil_bresp <= RESP_OKAY;
          state <= RESPOND;
          case (write_offset)
            OFFSET_ID, OFFSET_CONFIG, OFFSET_STATUS, OFFSET_IRQ_STATUS, OFFSET_IRQ_ENABLE,
            OFFSET_DS_CURRENT, OFFSET_CW_INDEX, OFFSET_CW_COUNT, OFFSET_FRAME_COUNT: ;
            OFFSET_CTRL: enable <= enable_merged;
            OFFSET_DS_NEXT: ds_next <= ds_next_merged;
            OFFSET_SET_LENGTH: set_length <= set_length_merged;
            OFFSET_GEN_ADDR: gen_addr <= gen_addr_merged;
            OFFSET_GEN_DATA: begin
              if (gen_blocked || s_axil_wstrb != 4'hF) begin
                s_axil_bresp <= RESP_SLVERR;
              end else if (gen_addr[2:0] == 3'd7) begin
                s_axil_bvalid <= 1'b0;
                gen_write <= 1'b1;
                state <= GEN_START;
              end else begin
                gen_addr <= gen_addr_next;
              end
            end
            default: s_axil_bresp <= RESP_DECERR;
          endcase
        end

        READ_TAKE: begin
          s_axil_arready <= 1'b0;
          s_axil_rvalid <= 1'b1;
          s_axil_rdata <= read_value;
          s_axil_rresp <= read_mapped ? RESP_OKAY : RESP_DECERR;
          state <= RESPOND;
          if (read_offset == OFFSET_GEN_DATA) begin
            s_axil_rdata <= 32'd0;
            if (gen_blocked) begin
              s_axil_rresp <= RESP_SLVERR;
            end else begin
              s_axil_rvalid <= 1'b0;
              s_axil_rresp <= RESP_OKAY;
              gen_write <= 1'b0;
              state <= GEN_START;
            end
          end
        end

        // wait for the acknowledge of a dropped request to clear
        GEN_START: begin
          if (!gen_ack) begin
            gen_request <= 1'b1;
            state <= GEN_WAIT;
          end
        end

        GEN_WAIT: begin
          if (gen_ack) begin
            gen_request <= 1'b0;
            gen_addr <= gen_addr_next;
            if (gen_write) begin
              s_axil_bvalid <= 1'b1;
            end else begin
              s_axil_rvalid <= 1'b1;
              s_axil_rdata <= gen_rdata;
            end
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (s_axil_bvalid && s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
            state <= IDLE;
          end
          if (s_axil_rvalid && s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // stage generator words
  always_ff @(posedge clk_ctrl) begin
    // Select the word by comparison, because Yosys turns an indexed part-select on the
    // left into a negative part-select of wdata that Verilator reads as zero.
    for (int word = 0; word < 8; word++) begin
      if (write_taken && write_offset == OFFSET_GEN_DATA && !gen_blocked && s_axil_wstrb == 4'hF
          && gen_addr[2:0] == 3'(word)) begin
        staging[32 * word +: 32] <= s_axil_wdata;
      end
    end
  end

  // update the interrupt
  always_ff @(posedge clk_ctrl) begin
    if (!s_axil_aresetn) begin
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  assign ctrl_enable = enable;
  assign gen_row = gen_addr[9:3];
  assign gen_word = gen_addr[2:0];
  assign gen_wdata = staging;

endmodule
