// Primary image control path
module primary_path #(
  parameter logic [47:0] MAC_ADDRESS       = 48'h02_42_56_00_00_01,
  parameter logic [31:0] IP_ADDRESS        = 32'hC0A8_0A02,
  parameter int          HEARTBEAT_CYCLES  = 12_500_000,
  parameter int          PHY_RESET_CYCLES  = 1_250_000,
  parameter int          SECOND_CYCLES     = 125_000_000,
  parameter int          CONFIRM_SECONDS   = 1800,
  parameter int          AUTOSTART_SECONDS = 30
) (
  input  logic       osc_clk,
  input  logic       hang,

  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,

  output logic       watchdog_out,
  output logic       flash_cs_n,
  output logic       flash_mosi,
  input  logic       flash_miso
);

  logic sys_clk, sys_rst, rgmii_txc_int;
  logic [7:0]  rgmii_rxd_ddr, rgmii_txd_ddr;
  logic [1:0]  rgmii_rx_ctl_ddr, rgmii_tx_ctl_ddr;
  logic        rb_req, rb_write, rb_ack;
  logic [15:0] rb_addr;
  logic [31:0] rb_wdata, rb_rdata;
  logic [6:0]  soft_reset_request;
  logic        phy_reset_n, mdc, mdio_out, mdio_oe, cap_rd_req;
  logic [24:0] cap_rd_addr;

  // Stop the oscillator input to hang the image
  sys_clocks #(.SDRAM_CLOCK(1'b0)) clocks (
    .osc_clk      (osc_clk & !hang),
    .sys_clk      (sys_clk),
    .sys_soft_rst (soft_reset_request[0]),
    .sys_rst      (sys_rst),
    .sdram_clk    (),
    .rgmii_txc    (rgmii_txc_int)
  );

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
    .IMAGE_PRIMARY     (1'b1),
    .HEARTBEAT_CYCLES  (HEARTBEAT_CYCLES),
    .PHY_RESET_CYCLES  (PHY_RESET_CYCLES),
    .SECOND_CYCLES     (SECOND_CYCLES),
    .CONFIRM_SECONDS   (CONFIRM_SECONDS),
    .AUTOSTART_SECONDS (AUTOSTART_SECONDS)
  ) port (
    .sys_clk, .sys_rst, .rgmii_rx_clk(rgmii_rxc), .rgmii_rxd_ddr, .rgmii_rx_ctl_ddr,
    .rgmii_txd_ddr, .rgmii_tx_ctl_ddr, .phy_reset_n, .mdc, .mdio_out, .mdio_oe, .mdio_in(1'b1),
    .rb_req, .rb_write, .rb_addr, .rb_wdata, .rb_ack, .rb_err(1'b0), .rb_rdata, .rb_late_ack(1'b0),
    .cap_rd_req, .cap_rd_addr, .cap_rd_valid(1'b0), .cap_rd_data(64'd0),
    .watchdog_toggle(watchdog_out), .soft_reset_request, .flash_cs_n, .flash_mosi, .flash_miso
  );

  // Answer every register read with a pattern of its address
  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      rb_ack   <= 1'b0;
      rb_rdata <= '0;
    end else begin
      rb_ack   <= rb_req;
      rb_rdata <= rb_req ? {16'h5A00, rb_addr} : 32'd0;
    end
  end

  clock_out rgmii_clock (.clk(rgmii_txc_int), .pad(rgmii_txc));

endmodule
