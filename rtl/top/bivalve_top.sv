// Channelizer board top level
module bivalve_top
  import bv_pkg::*;
#(
  parameter int HEARTBEAT_CYCLES = 12_500_000,
  parameter int PHY_RESET_CYCLES = 1_250_000,
  parameter int SDRAM_CLK_SHIFT = 16,
  parameter int RGMII_TXC_SHIFT = 10
) (
`ifdef SIM_REGPORT
  input  logic        sim_rb_clk,
  input  logic        sim_rb_req,
  input  logic        sim_rb_write,
  input  logic [15:0] sim_rb_addr,
  input  logic [31:0] sim_rb_wdata,
  output logic        sim_rb_ack,
  output logic        sim_rb_err,
  output logic [31:0] sim_rb_rdata,
`endif
  input  logic        ref_clk,
  input  logic        osc_clk,

  input  logic        rx0_clk,
  input  logic [4:0]  rx0_data,
  input  logic        rx1_clk,
  input  logic [4:0]  rx1_data,
  input  logic        rx2_clk,
  input  logic [4:0]  rx2_data,
  input  logic        rx3_clk,
  input  logic [4:0]  rx3_data,

  output logic        tx0_clk,
  output logic [2:0]  tx0_data,
  output logic        tx1_clk,
  output logic [2:0]  tx1_data,
  output logic        tx2_clk,
  output logic [2:0]  tx2_data,
  output logic        tx3_clk,
  output logic [2:0]  tx3_data,

  inout  wire  [63:0] sdram_dq,
  output logic [7:0]  sdram_dqm,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_ba,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic        sdram_cke,
  output logic        sdram_clk,

  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,

  input  logic        trigger_in,
  output logic        watchdog_out,
  output logic [3:0]  led,

  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  logic dsp_clk, dsp_rst;
  logic tx_eclk, tx_clk, tx_gear_rst, tx_rst;
  logic sys_clk, sys_rst;
  logic sdram_clk_int, rgmii_txc_int;
  logic [3:0] rx_soft_rst, rx_register_rst;
  logic tx_soft_rst, tx_register_rst;
  logic dsp_soft_rst, sys_soft_rst;

  // Clocks and domain resets
  board_clocks #(
    .SDRAM_CLK_SHIFT (SDRAM_CLK_SHIFT),
    .RGMII_TXC_SHIFT (RGMII_TXC_SHIFT)
  ) clocks (
    .ref_clk     (ref_clk),
    .osc_clk     (osc_clk),
    .dsp_clk      (dsp_clk),
    .dsp_soft_rst (dsp_soft_rst),
    .dsp_rst     (dsp_rst),
    .tx_eclk     (tx_eclk),
    .tx_clk      (tx_clk),
    .tx_gear_rst (tx_gear_rst),
    .tx_soft_rst (tx_soft_rst),
    .tx_rst      (tx_rst),
    .sys_clk      (sys_clk),
    .sys_soft_rst (sys_soft_rst),
    .sys_rst     (sys_rst),
    .sdram_clk   (sdram_clk_int),
    .rgmii_txc   (rgmii_txc_int)
  );

  // Local copies of the domain resets
  // Each unit takes its own synchronizer stage of the domain reset, so the reset nets that reach
  // tens of thousands of flip-flops stay inside one unit. Every copy has the same depth, so all
  // units of a domain leave reset on the same edge.
  // A lane's receive side, datapath, transmit side and bus slices lie in different parts of the
  // die, so each takes its own copy.
  logic dsp_rst_lane [LANES];
  logic dsp_rst_rx [LANES];
  logic dsp_rst_tx [LANES];
  logic dsp_rst_slice [LANES];
  logic dsp_rst_control;
  logic dsp_rst_engine;
  logic dsp_rst_capture;
  logic sys_rst_port;
  logic sys_rst_capture;

  for (genvar n = 0; n < LANES; n++) begin : lane_reset
    reset_sync copy (.clk(dsp_clk), .arst(dsp_rst), .rst(dsp_rst_lane[n]));
    reset_sync rx_copy (.clk(dsp_clk), .arst(dsp_rst), .rst(dsp_rst_rx[n]));
    reset_sync tx_copy (.clk(dsp_clk), .arst(dsp_rst), .rst(dsp_rst_tx[n]));
    reset_sync slice_copy (.clk(dsp_clk), .arst(dsp_rst), .rst(dsp_rst_slice[n]));
  end

  reset_sync control_reset (.clk(dsp_clk), .arst(dsp_rst), .rst(dsp_rst_control));
  reset_sync engine_reset (.clk(dsp_clk), .arst(dsp_rst), .rst(dsp_rst_engine));
  reset_sync capture_dsp_reset (.clk(dsp_clk), .arst(dsp_rst), .rst(dsp_rst_capture));
  reset_sync port_reset (.clk(sys_clk), .arst(sys_rst), .rst(sys_rst_port));
  reset_sync capture_sys_reset (.clk(sys_clk), .arst(sys_rst), .rst(sys_rst_capture));

  // Gather the link pins into arrays
  logic        rx_clk  [LANES];
  logic [4:0]  rx_pad  [LANES];
  logic        tx_clk_pad [LANES];
  logic [2:0]  tx_pad  [LANES];

  assign rx_clk = '{rx0_clk, rx1_clk, rx2_clk, rx3_clk};
  assign rx_pad = '{rx0_data, rx1_data, rx2_data, rx3_data};
  assign {tx0_clk, tx1_clk, tx2_clk, tx3_clk}     = {tx_clk_pad[0], tx_clk_pad[1], tx_clk_pad[2], tx_clk_pad[3]};
  assign {tx0_data, tx1_data, tx2_data, tx3_data} = {tx_pad[0], tx_pad[1], tx_pad[2], tx_pad[3]};

  // Timebase, engine and register bus in dsp_clk
  logic        tb_run, tb_strobe, tb_load;
  logic [47:0] tb_bsn;
  logic [6:0]  tb_cycle;
  beam_param_t param [LANES];

  logic        rb_valid, rb_write;
  logic [15:0] rb_addr;
  logic [31:0] rb_wdata;
  logic [31:0] slave_rdata [LANES + 3];

  logic        gain_we;
  logic [4:0]  gain_addr;
  logic [16:0] gain_wdata;

  logic [3:0]  link_up, head_valid;
  logic [31:0] head_bsn [LANES];
  logic        rb_busy;

  // Register slices of the bus, two per slave: index n for lane n, then timebase, engine, gains
  // A lane's registers lie up to half the die from the crossing, so each direction takes two
  // register stages, which the placer can spread along the way.
  localparam int SLAVES = LANES + 3;

  logic        slave_valid [SLAVES];
  logic        slave_write [SLAVES];
  logic [15:0] slave_addr  [SLAVES];
  logic [31:0] slave_wdata [SLAVES];
  logic [31:0] slave_reply [SLAVES];
  logic        slave_busy  [SLAVES];
  logic        engine_busy;

  for (genvar n = 0; n < SLAVES; n++) begin : bus_slice
    logic        mid_valid, mid_write, mid_busy;
    logic [15:0] mid_addr;
    logic [31:0] mid_wdata, mid_rdata;
    logic        slice_rst;

    if (n < LANES) begin : g_lane
      assign slice_rst = dsp_rst_slice[n];
    end else begin : g_control
      assign slice_rst = dsp_rst_control;
    end

    reg_slice slice (
      .clk        (dsp_clk),
      .rst        (slice_rst),
      .up_valid   (rb_valid),
      .up_write   (rb_write),
      .up_addr    (rb_addr),
      .up_wdata   (rb_wdata),
      .up_rdata   (slave_rdata[n]),
      .up_busy    (slave_busy[n]),
      .down_valid (mid_valid),
      .down_write (mid_write),
      .down_addr  (mid_addr),
      .down_wdata (mid_wdata),
      .down_rdata (mid_rdata),
      .down_busy  (mid_busy)
    );

    reg_slice near_slice (
      .clk        (dsp_clk),
      .rst        (slice_rst),
      .up_valid   (mid_valid),
      .up_write   (mid_write),
      .up_addr    (mid_addr),
      .up_wdata   (mid_wdata),
      .up_rdata   (mid_rdata),
      .up_busy    (mid_busy),
      .down_valid (slave_valid[n]),
      .down_write (slave_write[n]),
      .down_addr  (slave_addr[n]),
      .down_wdata (slave_wdata[n]),
      .down_rdata (slave_reply[n]),
      .down_busy  (n == LANES + 1 ? engine_busy : 1'b0)
    );
  end

  assign rb_busy = slave_busy[LANES + 1];

  // Transmit FIFO write ports of the lanes, also seen by the capture unit
  logic [3:0]  txf_valid, txf_first, txf_commit, txf_ready;
  logic [31:0] txf_data  [LANES];
  logic [31:0] txf_block [LANES];
  logic [5:0]  txf_slot  [LANES];
  logic [7:0]  txf_flags [LANES];

  timebase timebase (
    .clk         (dsp_clk),
    .rst         (dsp_rst_control),
    .link_up     (link_up),
    .head_valid  (head_valid),
    .head_bsn    (head_bsn),
    .rb_valid    (slave_valid[LANES]),
    .rb_write    (slave_write[LANES]),
    .rb_addr     (slave_addr[LANES]),
    .rb_wdata    (slave_wdata[LANES]),
    .rb_rdata    (slave_reply[LANES]),
    .tb_run      (tb_run),
    .tb_strobe   (tb_strobe),
    .tb_bsn      (tb_bsn),
    .tb_cycle    (tb_cycle),
    .tb_load     (tb_load),
    .rx_soft_rst (rx_register_rst),
    .tx_soft_rst (tx_register_rst)
  );

  delay_engine engine (
    .clk       (dsp_clk),
    .rst       (dsp_rst_engine),
    .tb_run    (tb_run),
    .tb_strobe (tb_strobe),
    .tb_load   (tb_load),
    .tb_bsn    (tb_bsn),
    .tb_cycle  (tb_cycle),
    .rb_valid  (slave_valid[LANES + 1]),
    .rb_write  (slave_write[LANES + 1]),
    .rb_addr   (slave_addr[LANES + 1]),
    .rb_wdata  (slave_wdata[LANES + 1]),
    .rb_rdata  (slave_reply[LANES + 1]),
    .rb_busy   (engine_busy),
    .param     (param)
  );

  gain_regs gain_table (
    .clk        (dsp_clk),
    .rst        (dsp_rst_control),
    .rb_valid   (slave_valid[LANES + 2]),
    .rb_write   (slave_write[LANES + 2]),
    .rb_addr    (slave_addr[LANES + 2]),
    .rb_wdata   (slave_wdata[LANES + 2]),
    .rb_rdata   (slave_reply[LANES + 2]),
    .gain_we    (gain_we),
    .gain_addr  (gain_addr),
    .gain_wdata (gain_wdata)
  );

  // Lanes with their receive and transmit links
  for (genvar n = 0; n < LANES; n++) begin : lane_slice
    logic [9:0]  rx_bits;
    logic [4:0]  dly_loadn, dly_move, dly_direction, dly_cflag;
    logic        head_pop, head_take;
    logic [7:0]  head_flags;
    logic [6:0]  rd_stream;
    logic [15:0] rd_sample;
    logic        clock_present, frame_lock, training;
    logic        frame_good_inc, crc_error_inc, lock_loss_inc;
    logic [11:0] tx_word;

    rx_pins rx_cells (
      .rx_clk        (rx_clk[n]),
      .pad           (rx_pad[n]),
      .dly_loadn     (dly_loadn),
      .dly_move      (dly_move),
      .dly_direction (dly_direction),
      .dly_cflag     (dly_cflag),
      .bits          (rx_bits)
    );

    rx_link #(.LANE(n)) rx (
      .rx_clk         (rx_clk[n]),
      .rx_arst        (rx_soft_rst[n]),
      .rx_bits        (rx_bits),
      .dly_loadn      (dly_loadn),
      .dly_move       (dly_move),
      .dly_direction  (dly_direction),
      .dly_cflag      (dly_cflag),
      .clk            (dsp_clk),
      .rst            (dsp_rst_rx[n]),
      .head_valid     (head_valid[n]),
      .head_bsn       (head_bsn[n]),
      .head_flags     (head_flags),
      .head_pop       (head_pop),
      .head_take      (head_take),
      .rd_stream      (rd_stream),
      .rd_sample      (rd_sample),
      .link_up        (link_up[n]),
      .clock_present  (clock_present),
      .frame_lock     (frame_lock),
      .training       (training),
      .frame_good_inc (frame_good_inc),
      .crc_error_inc  (crc_error_inc),
      .lock_loss_inc  (lock_loss_inc)
    );

    lane #(.LANE(n)) lane (
      .clk            (dsp_clk),
      .rst            (dsp_rst_lane[n]),
      .tb_run         (tb_run),
      .tb_strobe      (tb_strobe),
      .tb_load        (tb_load),
      .tb_bsn         (tb_bsn),
      .tb_cycle       (tb_cycle),
      .param          (param[n]),
      .head_valid     (head_valid[n]),
      .head_bsn       (head_bsn[n]),
      .head_flags     (head_flags),
      .head_pop       (head_pop),
      .head_take      (head_take),
      .rd_stream      (rd_stream),
      .rd_sample      (rd_sample),
      .link_up        (link_up[n]),
      .clock_present  (clock_present),
      .frame_lock     (frame_lock),
      .training       (training),
      .frame_good_inc (frame_good_inc),
      .crc_error_inc  (crc_error_inc),
      .lock_loss_inc  (lock_loss_inc),
      .rb_valid       (slave_valid[n]),
      .rb_write       (slave_write[n]),
      .rb_addr        (slave_addr[n]),
      .rb_wdata       (slave_wdata[n]),
      .rb_rdata       (slave_reply[n]),
      .gain_we        (gain_we),
      .gain_addr      (gain_addr),
      .gain_wdata     (gain_wdata),
      .txf_valid      (txf_valid[n]),
      .txf_first      (txf_first[n]),
      .txf_data       (txf_data[n]),
      .txf_commit     (txf_commit[n]),
      .txf_block      (txf_block[n]),
      .txf_slot       (txf_slot[n]),
      .txf_flags      (txf_flags[n]),
      .txf_ready      (txf_ready[n])
    );

    tx_link #(.LANE(n)) tx (
      .clk        (dsp_clk),
      .rst        (dsp_rst_tx[n]),
      .txf_valid  (txf_valid[n]),
      .txf_first  (txf_first[n]),
      .txf_data   (txf_data[n]),
      .txf_commit (txf_commit[n]),
      .txf_block  (txf_block[n]),
      .txf_slot   (txf_slot[n]),
      .txf_flags  (txf_flags[n]),
      .txf_ready  (txf_ready[n]),
      .tx_clk     (tx_clk),
      .tx_rst     (tx_rst),
      .tx_word    (tx_word)
    );

    tx_pins tx_cells (
      .tx_eclk   (tx_eclk),
      .tx_clk    (tx_clk),
      .gear_rst  (tx_gear_rst),
      .word      (tx_word),
      .data_pad  (tx_pad[n]),
      .clock_pad (tx_clk_pad[n])
    );
  end

  // Register crossing from sys_clk to the dsp_clk bus, which ORs the slaves' read data
  logic        host_req, host_write, host_ack, host_err;
  logic [15:0] host_addr;
  logic [31:0] host_wdata, host_rdata;
  logic        sys_req, sys_write, sys_ack, sys_err;
  logic [15:0] sys_addr;
  logic [31:0] sys_wdata, sys_rdata;
  logic        sys_reg_valid, sys_reg_write, sys_reg_ack;
  logic [15:0] sys_reg_addr;
  logic [31:0] sys_reg_wdata, sys_reg_rdata;
  logic        capture_frozen;
  logic        capture_rd_valid, sdram_ready;
  logic [63:0] capture_rd_data;
  logic        port_late_ack;

  reg_crossing #(
    .SLAVES         (LANES + 3),
    .RESPONSE_DELAY (6)
  ) crossing (
    .sys_clk  (sys_clk),
    .sys_rst  (sys_rst_port),
    .req      (sys_req),
    .write    (sys_write),
    .addr     (sys_addr),
    .wdata    (sys_wdata),
    .ack      (sys_ack),
    .err      (sys_err),
    .rdata    (sys_rdata),
    .late_ack (port_late_ack),
    .dsp_clk  (dsp_clk),
    .dsp_rst  (dsp_rst_control),
    .rb_valid (rb_valid),
    .rb_write (rb_write),
    .rb_addr  (rb_addr),
    .rb_wdata (rb_wdata),
    .rb_rdata (slave_rdata),
    .rb_busy  (rb_busy)
  );

  // Control port on sys_clk with its RGMII cells
  logic        port_req, port_write, port_ack, port_err;
  logic [15:0] port_addr;
  logic [31:0] port_wdata, port_rdata;
  logic        cap_rd_req;
  logic [24:0] cap_rd_addr;
  logic [7:0]  rgmii_rxd_ddr, rgmii_txd_ddr;
  logic [1:0]  rgmii_rx_ctl_ddr, rgmii_tx_ctl_ddr;
  logic        mdio_out, mdio_oe;
  logic [6:0]  soft_reset_request;

  rgmii_pins rgmii_cells (
    .rx_clk     (rgmii_rxc),
    .rxd_pad    (rgmii_rxd),
    .rx_ctl_pad (rgmii_rx_ctl),
    .rxd_ddr    (rgmii_rxd_ddr),
    .rx_ctl_ddr (rgmii_rx_ctl_ddr),
    .tx_clk     (sys_clk),
    .txd_ddr    (rgmii_txd_ddr),
    .tx_ctl_ddr (rgmii_tx_ctl_ddr),
    .txd_pad    (rgmii_txd),
    .tx_ctl_pad (rgmii_tx_ctl)
  );

  control_port #(
    .HEARTBEAT_CYCLES (HEARTBEAT_CYCLES),
    .PHY_RESET_CYCLES (PHY_RESET_CYCLES)
  ) port (
    .sys_clk            (sys_clk),
    .sys_rst            (sys_rst_port),
    .rgmii_rx_clk       (rgmii_rxc),
    .rgmii_rxd_ddr      (rgmii_rxd_ddr),
    .rgmii_rx_ctl_ddr   (rgmii_rx_ctl_ddr),
    .rgmii_txd_ddr      (rgmii_txd_ddr),
    .rgmii_tx_ctl_ddr   (rgmii_tx_ctl_ddr),
    .phy_reset_n        (phy_reset_n),
    .mdc                (mdc),
    .mdio_out           (mdio_out),
    .mdio_oe            (mdio_oe),
    .mdio_in            (mdio),
    .rb_req             (port_req),
    .rb_write           (port_write),
    .rb_addr            (port_addr),
    .rb_wdata           (port_wdata),
    .rb_ack             (port_ack),
    .rb_err             (port_err),
    .rb_rdata           (port_rdata),
    .rb_late_ack        (port_late_ack),
    .cap_rd_req         (cap_rd_req),
    .cap_rd_addr        (cap_rd_addr),
    .cap_rd_valid       (capture_rd_valid),
    .cap_rd_data        (capture_rd_data),
    .watchdog_toggle    (watchdog_out),
    .soft_reset_request (soft_reset_request),
    .flash_cs_n         (flash_cs_n),
    .flash_mosi         (flash_mosi),
    .flash_miso         (flash_miso)
  );

  assign mdio = mdio_oe ? mdio_out : 1'bz;

  // Stretch the port's soft resets in each domain
  soft_resets soft_reset_cells (
    .sys_clk         (sys_clk),
    .request         (soft_reset_request),
    .sys_soft_rst    (sys_soft_rst),
    .dsp_clk         (dsp_clk),
    .register_rx_rst (rx_register_rst),
    .register_tx_rst (tx_register_rst),
    .dsp_soft_rst    (dsp_soft_rst),
    .rx_soft_rst     (rx_soft_rst),
    .tx_soft_rst     (tx_soft_rst)
  );

  // Share the sys side of the register path between the port and the simulation port
  sys_reg_access access (
    .clk        (sys_clk),
    .rst        (sys_rst_port),
    .port_req   (port_req),
    .port_write (port_write),
    .port_addr  (port_addr),
    .port_wdata (port_wdata),
    .port_ack   (port_ack),
    .port_err   (port_err),
    .port_rdata (port_rdata),
    .host_req   (host_req),
    .host_write (host_write),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_ack   (host_ack),
    .host_err   (host_err),
    .host_rdata (host_rdata),
    .req        (sys_req),
    .write      (sys_write),
    .addr       (sys_addr),
    .wdata      (sys_wdata),
    .ack        (sys_ack),
    .err        (sys_err),
    .rdata      (sys_rdata),
    .reg_valid  (sys_reg_valid),
    .reg_write  (sys_reg_write),
    .reg_addr   (sys_reg_addr),
    .reg_wdata  (sys_reg_wdata),
    .reg_ack    (sys_reg_ack),
    .reg_rdata  (sys_reg_rdata),
    .frozen     (capture_frozen)
  );

`ifdef SIM_REGPORT
  // Hand the simulation register port to the requester
  logic sim_rst;

  reset_sync sim_reset (
    .clk  (sim_rb_clk),
    .arst (sys_rst_port),
    .rst  (sim_rst)
  );

  sync_bit sim_ack_synchronizer (
    .clk (sim_rb_clk),
    .rst (sim_rst),
    .d   (host_ack),
    .q   (sim_rb_ack)
  );

  assign host_req     = sim_rb_req;
  assign host_write   = sim_rb_write;
  assign host_addr    = sim_rb_addr;
  assign host_wdata   = sim_rb_wdata;
  assign sim_rb_err   = host_err;
  assign sim_rb_rdata = host_rdata;
`else
  assign host_req   = 1'b0;
  assign host_write = 1'b0;
  assign host_addr  = '0;
  assign host_wdata = '0;
`endif

  // Capture unit with its SDRAM controller on sys_clk
  logic [63:0] sdram_dq_out;
  logic        sdram_dq_oe;

  capture capture (
    .clk           (dsp_clk),
    .rst           (dsp_rst_capture),
    .txf_valid     (txf_valid),
    .txf_data      (txf_data),
    .txf_commit    (txf_commit),
    .txf_block     (txf_block),
    .txf_slot      (txf_slot),
    .txf_flags     (txf_flags),
    .sys_clk       (sys_clk),
    .sys_rst       (sys_rst_capture),
    .trigger_async (trigger_in),
    .reg_valid     (sys_reg_valid),
    .reg_write     (sys_reg_write),
    .reg_addr      (sys_reg_addr),
    .reg_wdata     (sys_reg_wdata),
    .reg_rdata     (sys_reg_rdata),
    .reg_ack       (sys_reg_ack),
    .rd_req        (cap_rd_req),
    .rd_addr       (cap_rd_addr),
    .rd_valid      (capture_rd_valid),
    .rd_data       (capture_rd_data),
    .sdram_ready   (sdram_ready),
    .sdram_a       (sdram_a),
    .sdram_ba      (sdram_ba),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_cke     (sdram_cke),
    .sdram_dqm     (sdram_dqm),
    .sdram_dq_out  (sdram_dq_out),
    .sdram_dq_oe   (sdram_dq_oe),
    .sdram_dq_in   (sdram_dq)
  );

  assign sdram_dq = sdram_dq_oe ? sdram_dq_out : 'z;

  clock_out sdram_clock (
    .clk (sdram_clk_int),
    .pad (sdram_clk)
  );

  // Show the board status in sys_clk
  // LED 2 is lit because this is the primary image.
  logic [1:0] dsp_flags, dsp_status;

  // Register the link summary first, because the OR of four links can glitch
  always_ff @(posedge dsp_clk or posedge dsp_rst_control) begin
    if (dsp_rst_control) dsp_flags <= '0;
    else         dsp_flags <= {|link_up, tb_run};
  end

  sync_bit #(.WIDTH(2)) status_sync (
    .clk (sys_clk),
    .rst (sys_rst_port),
    .d   (dsp_flags),
    .q   (dsp_status)
  );

  always_ff @(posedge sys_clk or posedge sys_rst_port) begin
    if (sys_rst_port) led <= '0;
    else         led <= {capture_frozen, 1'b1, dsp_status};
  end

  // Forward the 90-degree transmit clock
  clock_out rgmii_clock (
    .clk (rgmii_txc_int),
    .pad (rgmii_txc)
  );

  // Inputs of units that are not built yet
  logic unused_inputs;
  assign unused_inputs = ^{host_err, host_ack, host_rdata, sdram_ready};

endmodule
