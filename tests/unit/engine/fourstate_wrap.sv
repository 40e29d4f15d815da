// Register blocks for the four-state run
module fourstate_wrap
  import bv_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [15:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic [31:0] rb_rdata,
  output logic        rb_busy,

  input  logic [3:0]  link_up,
  input  logic [3:0]  head_valid,
  input  logic [31:0] head_bsn,

  output logic        tb_run,
  output logic        tb_strobe,
  output logic [47:0] tb_bsn,
  output logic [6:0]  tb_cycle,
  output logic        tb_load,
  output logic [4:0]  soft_rst,
  output logic [4*$bits(beam_param_t)-1:0] param_bits,

  output logic        lane_enable,
  output logic [3:0]  requant_shift,
  output logic        chan_we,
  output logic [5:0]  chan_addr,
  output logic [8:0]  chan_wdata,
  output logic        gain_we,
  output logic [4:0]  gain_addr,
  output logic [16:0] gain_wdata
);

  logic [31:0] timebase_rdata, engine_rdata, lane_rdata, gain_rdata;
  logic [31:0] head_bsns [4];
  beam_param_t param [4];

  assign head_bsns  = '{head_bsn, head_bsn, head_bsn, head_bsn};
  assign rb_rdata   = timebase_rdata | engine_rdata | lane_rdata | gain_rdata;
  assign param_bits = {param[3], param[2], param[1], param[0]};

  timebase timebase (
    .clk, .rst, .link_up, .head_valid, .head_bsn(head_bsns),
    .rb_valid, .rb_write, .rb_addr, .rb_wdata, .rb_rdata(timebase_rdata),
    .tb_run, .tb_strobe, .tb_bsn, .tb_cycle, .tb_load,
    .rx_soft_rst(soft_rst[3:0]), .tx_soft_rst(soft_rst[4])
  );

  delay_engine engine (
    .clk, .rst, .tb_run, .tb_strobe, .tb_bsn, .tb_cycle, .tb_load,
    .rb_valid, .rb_write, .rb_addr, .rb_wdata, .rb_rdata(engine_rdata), .rb_busy,
    .param
  );

  lane_regs #(.LANE(1)) lane (
    .clk, .rst, .rb_valid, .rb_write, .rb_addr, .rb_wdata, .rb_rdata(lane_rdata),
    .frame_good_inc(tb_strobe), .crc_error_inc(1'b0), .slot_missing_inc(1'b0),
    .frame_stale_inc(1'b0), .saturation_inc(1'b0), .lock_loss_inc(1'b0), .rejoin_inc(1'b0),
    .tx_frame_inc(tb_strobe), .overflow_inc(1'b0),
    .link_up(1'b1), .clock_present(1'b1), .frame_lock(1'b1), .training(1'b0),
    .rejoin_wait(1'b0),
    .lane_enable, .requant_shift, .chan_we, .chan_addr, .chan_wdata
  );

  gain_regs gains (
    .clk, .rst, .rb_valid, .rb_write, .rb_addr, .rb_wdata, .rb_rdata(gain_rdata),
    .gain_we, .gain_addr, .gain_wdata
  );

endmodule
