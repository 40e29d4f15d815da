// Golden image top level
module golden_top #(
  parameter logic [47:0] MAC_ADDRESS       = 48'h02_42_56_00_00_01,
  parameter logic [31:0] IP_ADDRESS        = 32'hC0A8_0A02,
  parameter int          HEARTBEAT_CYCLES  = 12_500_000,
  parameter int          PHY_RESET_CYCLES  = 1_250_000,
  parameter int          SECOND_CYCLES     = 125_000_000,
  parameter int          CONFIRM_SECONDS   = 1800,
  parameter int          AUTOSTART_SECONDS = 30,
  parameter int          RGMII_TXC_SHIFT   = 10
) (
  input  logic        osc_clk,

  output logic        sdram_cs_n,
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

  output logic        watchdog_out,
  output logic [3:0]  led,

  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  logic sys_clk, sys_rst, sys_soft_rst;
  logic rgmii_txc_int;

  // Clock and reset
  /* verilator lint_off PINCONNECTEMPTY */
  sys_clocks #(
    .SDRAM_CLOCK     (1'b0),
    .RGMII_TXC_SHIFT (RGMII_TXC_SHIFT)
  ) clocks (
    .osc_clk      (osc_clk),
    .sys_clk      (sys_clk),
    .sys_soft_rst (sys_soft_rst),
    .sys_rst      (sys_rst),
    .sdram_clk    (),
    .rgmii_txc    (rgmii_txc_int)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Keep the SDRAM deselected and in power-down with its clock low
  assign sdram_cs_n = 1'b1;
  assign sdram_cke  = 1'b0;
  assign sdram_clk  = 1'b0;

  // Control port with its RGMII cells
  logic [7:0]  rgmii_rxd_ddr, rgmii_txd_ddr;
  logic [1:0]  rgmii_rx_ctl_ddr, rgmii_tx_ctl_ddr;
  logic        mdio_out, mdio_oe;
  logic        rb_req, rb_write, rb_ack;
  logic [15:0] rb_addr;
  logic [31:0] rb_wdata;
  logic        cap_rd_req;
  logic [24:0] cap_rd_addr;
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
    .MAC_ADDRESS       (MAC_ADDRESS),
    .IP_ADDRESS        (IP_ADDRESS),
    .IMAGE_PRIMARY     (1'b0),
    .HEARTBEAT_CYCLES  (HEARTBEAT_CYCLES),
    .PHY_RESET_CYCLES  (PHY_RESET_CYCLES),
    .SECOND_CYCLES     (SECOND_CYCLES),
    .CONFIRM_SECONDS   (CONFIRM_SECONDS),
    .AUTOSTART_SECONDS (AUTOSTART_SECONDS)
  ) port (
    .sys_clk            (sys_clk),
    .sys_rst            (sys_rst),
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
    .rb_req             (rb_req),
    .rb_write           (rb_write),
    .rb_addr            (rb_addr),
    .rb_wdata           (rb_wdata),
    .rb_ack             (rb_ack),
    .rb_err             (1'b1),
    .rb_rdata           (32'd0),
    .rb_late_ack        (1'b0),
    .cap_rd_req         (cap_rd_req),
    .cap_rd_addr        (cap_rd_addr),
    .cap_rd_valid       (1'b0),
    .cap_rd_data        (64'd0),
    .watchdog_toggle    (watchdog_out),
    .soft_reset_request (soft_reset_request),
    .flash_cs_n         (flash_cs_n),
    .flash_mosi         (flash_mosi),
    .flash_miso         (flash_miso)
  );

  assign mdio = mdio_oe ? mdio_out : 1'bz;

  // End every register bus access at once with an error, because no register lies behind the bus
  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) rb_ack <= 1'b0;
    else         rb_ack <= rb_req;
  end

  // Stretch a sys_clk soft reset, the only domain this image has
  // The stretch flops have no reset, so the reset they start cannot cut them.
  /* verilator lint_off PROCASSINIT */
  logic [4:0] soft_count = '0;
  logic       soft_hold  = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge sys_clk) begin
    if (soft_reset_request[0])  soft_count <= 5'd16;
    else if (soft_count != '0)  soft_count <= soft_count - 1'b1;
    soft_hold <= soft_count != '0;
  end

  assign sys_soft_rst = soft_hold;

  // Show the heartbeat and the PHY reset, with LED 2 dark for the golden image
  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) led <= '0;
    else         led <= {2'b00, phy_reset_n, watchdog_out};
  end

  // Forward the 90-degree transmit clock
  clock_out rgmii_clock (
    .clk (rgmii_txc_int),
    .pad (rgmii_txc)
  );

  // Unused outputs of the control port
  logic unused_outputs;
  assign unused_outputs = ^{rb_write, rb_addr, rb_wdata, cap_rd_req, cap_rd_addr, soft_reset_request[6:1]};

endmodule
