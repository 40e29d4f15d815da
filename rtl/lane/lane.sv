// Channelizer lane
module lane import bv_pkg::*; #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        tb_run,
  input  logic        tb_strobe,
  input  logic        tb_load,
  input  logic [47:0] tb_bsn,
  input  logic [6:0]  tb_cycle,
  input  beam_param_t param,

  input  logic        head_valid,
  input  logic [31:0] head_bsn,
  input  logic [7:0]  head_flags,
  output logic        head_pop,
  output logic        head_take,
  output logic [6:0]  rd_stream,
  input  logic [15:0] rd_sample,
  input  logic        link_up,
  input  logic        clock_present,
  input  logic        frame_lock,
  input  logic        training,
  input  logic        frame_good_inc,
  input  logic        crc_error_inc,
  input  logic        lock_loss_inc,

  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [15:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic [31:0] rb_rdata,
  input  logic        gain_we,
  input  logic [4:0]  gain_addr,
  input  logic [16:0] gain_wdata,

  output logic        txf_valid,
  output logic        txf_first,
  output logic [31:0] txf_data,
  output logic        txf_commit,
  output logic [31:0] txf_block,
  output logic [5:0]  txf_slot,
  output logic [7:0]  txf_flags,
  input  logic        txf_ready
);

  beam_param_t blk_param;

  logic        lane_enable;
  logic [3:0]  requant_shift;
  logic        chan_we;
  logic [5:0]  chan_addr;
  logic [8:0]  chan_wdata;

  logic        v_valid, v_sop, v_eop, v_data_valid;
  logic [6:0]  v_stream;
  logic signed [15:0] v_re, v_im;
  logic [31:0] v_block;

  logic        filtered_valid, filtered_sop, filtered_eop, filtered_data_valid;
  logic [6:0]  filtered_stream;
  logic signed [15:0] filtered_re, filtered_im;
  logic [31:0] filtered_block;

  logic        rejoin_wait;
  logic        slot_missing_inc, frame_stale_inc, rejoin_inc;
  logic        saturation_inc, tx_frame_inc, overflow_inc;

  // Register the timebase, parameters and gain writes at the lane's edge
  // They fan out from the engine and the gain registers to all four lanes across the die.
  // The front end runs one cycle behind the timebase.
  logic        run, strobe, load;
  logic [47:0] bsn;
  logic [6:0]  cycle;
  beam_param_t param_edge;
  logic        gain_write;
  logic [4:0]  gain_index;
  logic [16:0] gain_value;
  logic [3:0]  shift;

  // Keep the entry registers of each lane apart. Synthesis would otherwise merge the four
  // lanes' copies, which have the same inputs, into one set that drives every lane.
  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      run           <= 1'b0;
      strobe        <= 1'b0;
      load          <= 1'b0;
      gain_write    <= 1'b0;
      shift         <= 4'd4;
    end else begin
      run           <= tb_run;
      strobe        <= tb_strobe;
      load          <= tb_load;
      gain_write    <= gain_we;
      shift         <= requant_shift;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    bsn           <= tb_bsn;
    cycle         <= tb_cycle;
    param_edge    <= param;
    gain_index    <= gain_addr;
    gain_value    <= gain_wdata;
  end

  // Decode the block start of the timebase for the back end from the entry registers
  // The back end copies its tables at table_start, two cycles after the timebase's strobe.
  // The channel writes are delayed by two cycles, and the gain writes and the shift by two
  // after their entry registers, three in all, so every table keeps the block-start rule that
  // the register bus sees.
  logic        table_start;
  logic [1:0]  channel_write;
  logic [5:0]  channel_index [2];
  logic [8:0]  channel_value [2];
  logic [1:0]  gain_write_late;
  logic [4:0]  gain_index_late [2];
  logic [16:0] gain_value_late [2];
  logic [3:0]  shift_late [2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      table_start     <= 1'b0;
      channel_write   <= '0;
      gain_write_late <= '0;
      shift_late[0]   <= 4'd4;
      shift_late[1]   <= 4'd4;
    end else begin
      table_start     <= strobe && bsn[4:0] == 5'd0;
      channel_write   <= {channel_write[0], chan_we};
      gain_write_late <= {gain_write_late[0], gain_write};
      shift_late[0]   <= shift;
      shift_late[1]   <= shift_late[0];
    end
  end

  always_ff @(posedge clk) begin
    channel_index[0]   <= chan_addr;
    channel_index[1]   <= channel_index[0];
    channel_value[0]   <= chan_wdata;
    channel_value[1]   <= channel_value[0];
    gain_index_late[0] <= gain_index;
    gain_index_late[1] <= gain_index_late[0];
    gain_value_late[0] <= gain_value;
    gain_value_late[1] <= gain_value_late[0];
  end

  // Latch the engine's parameters at each block start
  // The engine holds block e-1 until cycle 2047 of epoch e, so the value taken here is
  // the one for the block that the front end reads during this epoch.
  always_ff @(posedge clk) begin
    if (strobe && bsn[4:0] == 5'd0) blk_param <= param_edge;
  end

  lane_front #(.LANE(LANE)) front (
    .clk, .rst,
    .tb_run(run), .tb_strobe(strobe), .tb_load(load), .tb_bsn(bsn), .tb_cycle(cycle),
    .blk_param,
    .head_valid, .head_bsn, .head_flags, .head_pop, .head_take, .rd_stream, .rd_sample, .link_up,
    .lane_enable,
    .v_valid(filtered_valid), .v_sop(filtered_sop), .v_eop(filtered_eop),
    .v_stream(filtered_stream), .v_re(filtered_re), .v_im(filtered_im),
    .v_data_valid(filtered_data_valid), .v_block(filtered_block),
    .rejoin_wait, .slot_missing_inc, .frame_stale_inc, .rejoin_inc
  );

  // Register the filter output on its way to the FFT
  // The front end sits beside its history RAM row and the back end beside its multipliers,
  // so the stream crosses a large part of the die between them.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      v_valid <= 1'b0;
      v_sop   <= 1'b0;
      v_eop   <= 1'b0;
    end else begin
      v_valid <= filtered_valid;
      v_sop   <= filtered_sop;
      v_eop   <= filtered_eop;
    end
  end

  // Flag the first point of stream 0 beside the stage registers
  // Two copies share the block-start enables of the back end, about 90 loads.
  logic [1:0] v_first;

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) v_first <= '0;
    else     v_first <= {2{filtered_valid && filtered_sop && filtered_stream == 7'd0}};
  end

  always_ff @(posedge clk) begin
    v_stream     <= filtered_stream;
    v_re         <= filtered_re;
    v_im         <= filtered_im;
    v_data_valid <= filtered_data_valid;
    v_block      <= filtered_block;
  end

  logic back_saturation_inc, back_tx_frame_inc, back_overflow_inc;

  lane_back #(.LANE(LANE)) back (
    .clk, .rst,
    .table_start,
    .blk_param,
    .v_valid, .v_sop, .v_eop, .v_first, .v_stream, .v_re, .v_im, .v_data_valid, .v_block,
    .requant_shift(shift_late[1]),
    .chan_we(channel_write[1]), .chan_addr(channel_index[1]), .chan_wdata(channel_value[1]),
    .gain_we(gain_write_late[1]), .gain_addr(gain_index_late[1]), .gain_wdata(gain_value_late[1]),
    .txf_valid, .txf_first, .txf_data, .txf_commit, .txf_block, .txf_slot, .txf_flags, .txf_ready,
    .saturation_inc(back_saturation_inc), .tx_frame_inc(back_tx_frame_inc),
    .overflow_inc(back_overflow_inc)
  );

  // Register the back end's event pulses on their way to the counters
  // The back end sits beside its multipliers and the counters beside the register bus, and
  // each pulse enables a 32-bit counter, so the route and the enable get a cycle each.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      saturation_inc <= 1'b0;
      tx_frame_inc   <= 1'b0;
      overflow_inc   <= 1'b0;
    end else begin
      saturation_inc <= back_saturation_inc;
      tx_frame_inc   <= back_tx_frame_inc;
      overflow_inc   <= back_overflow_inc;
    end
  end

  lane_regs #(.LANE(LANE)) regs (
    .clk, .rst,
    .rb_valid, .rb_write, .rb_addr, .rb_wdata, .rb_rdata,
    .slot_missing_inc, .frame_stale_inc, .rejoin_inc,
    .saturation_inc, .tx_frame_inc, .overflow_inc,
    .frame_good_inc, .crc_error_inc, .lock_loss_inc,
    .link_up, .clock_present, .frame_lock, .training, .rejoin_wait,
    .lane_enable, .requant_shift,
    .chan_we, .chan_addr, .chan_wdata
  );

endmodule
