// Slot timebase and global registers
module timebase (
  input  logic        clk,
  input  logic        rst,

  input  logic [3:0]  link_up,
  input  logic [3:0]  head_valid,
  input  logic [31:0] head_bsn [4],

  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [15:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic [31:0] rb_rdata,

  output logic        tb_run,
  output logic        tb_strobe,
  output logic [47:0] tb_bsn,
  output logic [6:0]  tb_cycle,
  output logic        tb_load,

  output logic [3:0]  rx_soft_rst,
  output logic        tx_soft_rst
);

  localparam logic [31:0] ID_VALUE      = 32'h4256_5046;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0001;

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_VERSION       = 8'h01;
  localparam logic [7:0] ADDR_STATUS        = 8'h02;
  localparam logic [7:0] ADDR_BSN_LO        = 8'h04;
  localparam logic [7:0] ADDR_BSN_HI        = 8'h05;
  localparam logic [7:0] ADDR_LOAD_LO       = 8'h06;
  localparam logic [7:0] ADDR_LOAD_HI       = 8'h07;
  localparam logic [7:0] ADDR_TB_CONTROL    = 8'h08;
  localparam logic [7:0] ADDR_ALIGN_LATENCY = 8'h09;
  localparam logic [7:0] ADDR_LOAD_COUNT    = 8'h0A;
  localparam logic [7:0] ADDR_SOFT_RESET    = 8'h10;
  localparam logic [4:0] SOFT_CYCLES        = 5'd16;

  logic        selected;
  logic        write_strobe;
  logic [47:0] load_value;
  logic        auto_start;
  logic        host_load;
  logic [3:0]  align_latency;
  logic [31:0] load_count;
  logic [15:0] bsn_hi_capture;

  assign selected     = rb_valid && rb_addr[15:8] == 8'h00;
  assign write_strobe = selected && rb_write;

  // register the lane heads on entry
  // The head status comes from the four lanes' alignment FIFOs across the die, so it is
  // registered here before any decode. The automatic start therefore acts one cycle later, and
  // STATUS shows link_up one cycle late.
  logic [3:0]  lane_up;
  logic [3:0]  lane_head_valid;
  logic [31:0] lane_head_bsn [4];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lane_up         <= '0;
      lane_head_valid <= '0;
    end else begin
      lane_up         <= link_up;
      lane_head_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) lane_head_bsn <= head_bsn;

  // pick the lowest locked link with a frame at its head
  logic        link_ready;
  logic [31:0] start_bsn;

  always_comb begin
    link_ready = 1'b0;
    start_bsn  = '0;
    for (int n = 3; n >= 0; n--) begin
      if (lane_up[n] && lane_head_valid[n]) begin
        link_ready = 1'b1;
        start_bsn  = lane_head_bsn[n] - 32'(align_latency);
      end
    end
  end

  // count slots and apply loads
  logic slot_end;
  logic start_now;
  logic load_now;

  assign slot_end  = tb_cycle == 7'd111;
  assign start_now = !tb_run && (host_load || (auto_start && link_ready));
  assign load_now  = start_now || (tb_run && slot_end && host_load);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tb_run    <= 1'b0;
      tb_strobe <= 1'b0;
      tb_load   <= 1'b0;
      tb_bsn    <= '0;
      tb_cycle  <= '0;
    end else begin
      tb_strobe <= 1'b0;
      tb_load   <= 1'b0;
      if (start_now) begin
        tb_run    <= 1'b1;
        tb_strobe <= 1'b1;
        tb_load   <= 1'b1;
        tb_cycle  <= '0;
        tb_bsn    <= host_load ? load_value : {16'h0000, start_bsn};
      end else if (tb_run) begin
        if (slot_end) begin
          tb_cycle  <= '0;
          tb_strobe <= 1'b1;
          tb_load   <= host_load;
          tb_bsn    <= host_load ? load_value : tb_bsn + 48'd1;
        end else begin
          tb_cycle <= tb_cycle + 7'd1;
        end
      end
    end
  end

  // register writes
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      load_value    <= '0;
      auto_start    <= 1'b1;
      host_load     <= 1'b0;
      align_latency <= 4'd8;
      load_count    <= '0;
    end else begin
      if (load_now) begin
        host_load <= 1'b0;
        if (load_count != '1) load_count <= load_count + 32'd1;
      end

      if (write_strobe) begin
        case (rb_addr[7:0])
          ADDR_LOAD_LO: load_value[31:0]  <= rb_wdata;
          ADDR_LOAD_HI: load_value[47:32] <= rb_wdata[15:0];
          ADDR_TB_CONTROL: begin
            auto_start <= rb_wdata[0];
            if (rb_wdata[1]) host_load <= 1'b1;
          end
          // clamp to the supported range
          ADDR_ALIGN_LATENCY: begin
            if (rb_wdata < 32'd2)       align_latency <= 4'd2;
            else if (rb_wdata > 32'd12) align_latency <= 4'd12;
            else                        align_latency <= rb_wdata[3:0];
          end
          default: ;
        endcase
      end
    end
  end

  // stretch soft resets to 16 cycles
  // These flops carry no reset, so that a dsp_clk reset neither starts nor cuts a soft reset.
  // The receive counters start full, which holds the receive domains in reset from
  // configuration until 16 cycles after dsp_clk first leaves reset.
  /* verilator lint_off PROCASSINIT */
  logic [4:0][4:0] soft_count = {5'd0, SOFT_CYCLES, SOFT_CYCLES, SOFT_CYCLES, SOFT_CYCLES};
  logic [4:0]      soft_rst   = 5'b01111;
  /* verilator lint_on PROCASSINIT */
  logic running;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) running <= 1'b0;
    else     running <= 1'b1;
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 5; d++) begin
      if (write_strobe && rb_addr[7:0] == ADDR_SOFT_RESET && rb_wdata[d + 2])
        soft_count[d] <= SOFT_CYCLES;
      else if (running && soft_count[d] != 5'd0)
        soft_count[d] <= soft_count[d] - 5'd1;
      soft_rst[d] <= soft_count[d] != 5'd0;
    end
  end

  assign rx_soft_rst = soft_rst[3:0];
  assign tx_soft_rst = soft_rst[4];

  // register reads
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rb_rdata       <= '0;
      bsn_hi_capture <= '0;
    end else begin
      rb_rdata <= '0;
      if (selected && !rb_write) begin
        case (rb_addr[7:0])
          ADDR_ID:            rb_rdata <= ID_VALUE;
          ADDR_VERSION:       rb_rdata <= VERSION_VALUE;
          ADDR_STATUS:        rb_rdata <= {24'h0, lane_up, 3'b000, tb_run};
          ADDR_BSN_LO: begin
            rb_rdata       <= tb_bsn[31:0];
            bsn_hi_capture <= tb_bsn[47:32];
          end
          ADDR_BSN_HI:        rb_rdata <= {16'h0000, bsn_hi_capture};
          ADDR_LOAD_LO:       rb_rdata <= load_value[31:0];
          ADDR_LOAD_HI:       rb_rdata <= {16'h0000, load_value[47:32]};
          ADDR_TB_CONTROL:    rb_rdata <= {30'h0, host_load, auto_start};
          ADDR_ALIGN_LATENCY: rb_rdata <= {28'h0, align_latency};
          ADDR_LOAD_COUNT:    rb_rdata <= load_count;
          default:            rb_rdata <= '0;
        endcase
      end
    end
  end

endmodule
