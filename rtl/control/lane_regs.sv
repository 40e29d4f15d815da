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

  // decode the request one cycle ahead
  // The crossing sets rb_addr, rb_write and rb_wdata one cycle before rb_valid and holds them
  // through it, so the decode and the read multiplexers are registered from the address alone
  // and only rb_valid meets them in the request cycle.
  logic [7:0] offset;
  logic       block_hit;
  logic       counter_hit;
  logic [3:0] counter_index;
  logic       channel_hit;
  logic [5:0] channel_index;

  assign offset        = rb_addr[7:0];
  assign block_hit     = rb_addr[15:8] == BLOCK;
  assign counter_index = 4'(offset - ADDR_COUNTERS);
  assign counter_hit   = offset >= ADDR_COUNTERS && offset < ADDR_COUNTERS + 8'(COUNTERS);
  assign channel_index = 6'(offset - ADDR_CHANNEL);
  assign channel_hit   = offset >= ADDR_CHANNEL && offset < ADDR_CHANNEL + 8'(CHANNELS);

  logic                read_request;
  logic                control_request;
  logic                shift_request;
  logic                channel_request;
  logic [COUNTERS-1:0] clear_request;
  logic [5:0]          write_index;

  always_ff @(posedge clk) begin
    read_request    <= block_hit && !rb_write;
    control_request <= block_hit && rb_write && offset == ADDR_LANE_CONTROL;
    shift_request   <= block_hit && rb_write && offset == ADDR_REQUANT_SHIFT;
    channel_request <= block_hit && rb_write && channel_hit;
    for (int n = 0; n < COUNTERS; n++)
      clear_request[n] <= block_hit && rb_write && counter_hit && counter_index == 4'(n);
    write_index     <= channel_index;
  end

  // register the increments on entry
  // The event pulses come from all over the lane, so each is registered here before it meets
  // the counter's enable. A count therefore shows an event one cycle after its pulse.
  logic [COUNTERS-1:0] increment;
  logic [31:0]         count [COUNTERS];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) increment <= '0;
    else     increment <= {overflow_inc, tx_frame_inc, rejoin_inc, lock_loss_inc, saturation_inc,
                           frame_stale_inc, slot_missing_inc, crc_error_inc, frame_good_inc};
  end

  // counters in register order from offset 0x10
  // The carry out of count + 1 is set only at the maximum, and ORing it into the sum holds the
  // count there without a separate all-ones compare.
  logic [32:0] count_next [COUNTERS];

  always_comb begin
    for (int n = 0; n < COUNTERS; n++) count_next[n] = {1'b0, count[n]} + 33'd1;
  end

  // A clear in the same cycle as a registered increment leaves the count at 1.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int n = 0; n < COUNTERS; n++) count[n] <= '0;
    end else begin
      for (int n = 0; n < COUNTERS; n++) begin
        if (rb_valid && clear_request[n])
          count[n] <= 32'(increment[n]);
        else if (increment[n])
          count[n] <= count_next[n][31:0] | {32{count_next[n][32]}};
      end
    end
  end

  // control registers
  logic channel_write;

  assign channel_write = rb_valid && channel_request;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lane_enable   <= 1'b1;
      requant_shift <= 4'd4;
      chan_we       <= 1'b0;
    end else begin
      chan_we <= channel_write;
      if (rb_valid && control_request) lane_enable   <= rb_wdata[0];
      if (rb_valid && shift_request)   requant_shift <= rb_wdata[3:0];
    end
  end

  // keep the channel table in LUT RAM
  // The RAM has no reset, so an entry reads zero until it is written after reset.
  logic [8:0]          channel [CHANNELS];
  logic [CHANNELS-1:0] channel_written;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                channel_written              <= '0;
    else if (channel_write) channel_written[write_index] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (channel_write) begin
      channel[write_index] <= rb_wdata[8:0];
      chan_addr            <= write_index;
      chan_wdata           <= rb_wdata[8:0];
    end
  end

  // select read data from the address
  logic [31:0] count_read;
  logic [31:0] read_value;

  always_comb begin
    count_read = '0;
    for (int n = 0; n < COUNTERS; n++)
      if (counter_index == 4'(n)) count_read = count[n];
  end

  always_ff @(posedge clk) begin
    read_value <= '0;
    if (counter_hit)
      read_value <= count_read;
    else if (channel_hit && channel_written[channel_index])
      read_value <= {23'h0, channel[channel_index]};
    else if (offset == ADDR_LANE_STATUS)
      read_value <= {27'h0, rejoin_wait, training, frame_lock, clock_present, link_up};
    else if (offset == ADDR_LANE_CONTROL)
      read_value <= {31'h0, lane_enable};
    else if (offset == ADDR_REQUANT_SHIFT)
      read_value <= {28'h0, requant_shift};
  end

  // return read data for one cycle
  // rb_rdata needs no reset, because rb_valid is low in every cycle of a reset and the bus
  // slice in front of the block clears its own copy.
  always_ff @(posedge clk) rb_rdata <= (rb_valid && read_request) ? read_value : '0;

endmodule
