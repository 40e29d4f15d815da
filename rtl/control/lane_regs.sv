// Lane register block
module lane_regs #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [15:0] rb_addr,
  // Registers narrower than the bus ignore the upper write bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] rb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] rb_rdata,

  input  logic        frame_good_inc,
  input  logic        crc_error_inc,
  input  logic        slot_missing_inc,
  input  logic        frame_stale_inc,
  input  logic        saturation_inc,
  input  logic        lock_loss_inc,
  input  logic        rejoin_inc,
  input  logic        tx_frame_inc,
  input  logic        overflow_inc,

  input  logic        link_up,
  input  logic        clock_present,
  input  logic        frame_lock,
  input  logic        training,
  input  logic        rejoin_wait,

  output logic        lane_enable,
  output logic [3:0]  requant_shift,
  output logic        chan_we,
  output logic [5:0]  chan_addr,
  output logic [8:0]  chan_wdata
);

  localparam logic [7:0] BLOCK = 8'h10 + 8'(LANE);

  localparam logic [7:0] ADDR_LANE_STATUS   = 8'h00;
  localparam logic [7:0] ADDR_LANE_CONTROL  = 8'h01;
  localparam logic [7:0] ADDR_REQUANT_SHIFT = 8'h02;
  localparam logic [7:0] ADDR_COUNTERS      = 8'h10;
  localparam logic [7:0] ADDR_CHANNEL       = 8'h40;
  localparam int         COUNTERS           = 9;
  localparam int         CHANNELS           = 48;

  logic       selected;
  logic       write_strobe;
  logic [7:0] offset;
  logic       counter_hit;
  logic [3:0] counter_index;
  logic       channel_hit;
  logic [5:0] channel_index;

  assign selected      = rb_valid && rb_addr[15:8] == BLOCK;
  assign write_strobe  = selected && rb_write;
  assign offset        = rb_addr[7:0];
  assign counter_index = 4'(offset - ADDR_COUNTERS);
  assign counter_hit   = offset >= ADDR_COUNTERS && offset < ADDR_COUNTERS + 8'(COUNTERS);
  assign channel_index = 6'(offset - ADDR_CHANNEL);
  assign channel_hit   = offset >= ADDR_CHANNEL && offset < ADDR_CHANNEL + 8'(CHANNELS);

  // counters in register order from offset 0x10
  logic [COUNTERS-1:0] increment;
  logic [31:0]         count [COUNTERS];

  assign increment = {overflow_inc, tx_frame_inc, rejoin_inc, lock_loss_inc, saturation_inc,
                      frame_stale_inc, slot_missing_inc, crc_error_inc, frame_good_inc};

  // The carry out of count + 1 is set only at the maximum, and ORing it into the sum holds the
  // count there without a separate all-ones compare.
  logic [32:0] count_next [COUNTERS];

  always_comb begin
    for (int n = 0; n < COUNTERS; n++) count_next[n] = {1'b0, count[n]} + 33'd1;
  end

  // A clear in the same cycle as an increment leaves the count at 1.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int n = 0; n < COUNTERS; n++) count[n] <= '0;
    end else begin
      for (int n = 0; n < COUNTERS; n++) begin
        if (write_strobe && counter_hit && counter_index == 4'(n))
          count[n] <= 32'(increment[n]);
        else if (increment[n])
          count[n] <= count_next[n][31:0] | {32{count_next[n][32]}};
      end
    end
  end

  // control registers
  logic channel_write;

  assign channel_write = write_strobe && channel_hit;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lane_enable   <= 1'b1;
      requant_shift <= 4'd4;
      chan_we       <= 1'b0;
    end else begin
      chan_we <= channel_write;
      if (write_strobe && offset == ADDR_LANE_CONTROL)  lane_enable   <= rb_wdata[0];
      if (write_strobe && offset == ADDR_REQUANT_SHIFT) requant_shift <= rb_wdata[3:0];
    end
  end

  // keep the channel table in LUT RAM
  // The RAM has no reset, so an entry reads zero until it is written after reset.
  logic [8:0]          channel [CHANNELS];
  logic [CHANNELS-1:0] channel_written;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                channel_written                <= '0;
    else if (channel_write) channel_written[channel_index] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (channel_write) begin
      channel[channel_index] <= rb_wdata[8:0];
      chan_addr              <= channel_index;
      chan_wdata             <= rb_wdata[8:0];
    end
  end

  // register reads
  logic [31:0] count_read;

  always_comb begin
    count_read = '0;
    for (int n = 0; n < COUNTERS; n++)
      if (counter_index == 4'(n)) count_read = count[n];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rb_rdata <= '0;
    end else begin
      rb_rdata <= '0;
      if (selected && !rb_write) begin
        if (counter_hit)
          rb_rdata <= count_read;
        else if (channel_hit && channel_written[channel_index])
          rb_rdata <= {23'h0, channel[channel_index]};
        else if (offset == ADDR_LANE_STATUS)
          rb_rdata <= {27'h0, rejoin_wait, training, frame_lock, clock_present, link_up};
        else if (offset == ADDR_LANE_CONTROL)
          rb_rdata <= {31'h0, lane_enable};
        else if (offset == ADDR_REQUANT_SHIFT)
          rb_rdata <= {28'h0, requant_shift};
      end
    end
  end

endmodule
