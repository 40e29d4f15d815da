// Gigabit Ethernet control port
module control_port #(
  parameter logic [47:0] MAC_ADDRESS       = 48'h02_42_56_00_00_01,
  parameter logic [31:0] IP_ADDRESS        = 32'hC0A8_0A02,
  parameter logic        IMAGE_PRIMARY     = 1'b1,
  parameter logic [15:0] IMAGE_VERSION     = 16'h0001,
  parameter int          HEARTBEAT_CYCLES  = 12_500_000,
  parameter int          PHY_RESET_CYCLES  = 1_250_000,
  parameter int          CLOCK_LOSS_CYCLES = 64,
  parameter int          SECOND_CYCLES     = 125_000_000,
  parameter int          CONFIRM_SECONDS   = 1800,
  parameter int          AUTOSTART_SECONDS = 30,
  parameter int          FLASH_HEARTBEATS  = 50
) (
  input  logic        sys_clk,
  input  logic        sys_rst,
  input  logic        rgmii_rx_clk,
  input  logic [7:0]  rgmii_rxd_ddr,
  input  logic [1:0]  rgmii_rx_ctl_ddr,
  output logic [7:0]  rgmii_txd_ddr,
  output logic [1:0]  rgmii_tx_ctl_ddr,
  output logic        phy_reset_n,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  /* verilator lint_off UNUSEDSIGNAL */ // no management transactions are made
  input  logic        mdio_in,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        rb_req,
  output logic        rb_write,
  output logic [15:0] rb_addr,
  output logic [31:0] rb_wdata,
  input  logic        rb_ack,
  input  logic        rb_err,
  input  logic [31:0] rb_rdata,
  input  logic        rb_late_ack,

  output logic        cap_rd_req,
  output logic [24:0] cap_rd_addr,
  input  logic        cap_rd_valid,
  input  logic [63:0] cap_rd_data,

  output logic        watchdog_toggle,
  output logic [6:0]  soft_reset_request,

  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  // receive clock domain reset
  // The receive domain is reset at configuration and while its clock is missing. The divided
  // clock and the loss flag carry no reset because they must run before and through that reset.
  /* verilator lint_off PROCASSINIT */
  logic       rx_clock_divided = 1'b0;
  (* async_reg = "true" *) logic [2:0] rx_clock_seen = '0;
  logic [$clog2(CLOCK_LOSS_CYCLES + 1)-1:0] rx_clock_quiet = '0;
  logic       rx_clock_lost = 1'b1;
  logic       phy_reset_done = 1'b0;
  logic [$clog2(PHY_RESET_CYCLES + 1)-1:0] phy_reset_timer = '0;
  logic       watchdog = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic       rx_rst;

  always_ff @(posedge rgmii_rx_clk) rx_clock_divided <= !rx_clock_divided;

  always_ff @(posedge sys_clk) begin
    rx_clock_seen <= {rx_clock_seen[1:0], rx_clock_divided};
    if (rx_clock_seen[2] != rx_clock_seen[1]) begin
      rx_clock_quiet <= '0;
      rx_clock_lost  <= 1'b0;
    end else if (rx_clock_quiet == CLOCK_LOSS_CYCLES[$bits(rx_clock_quiet)-1:0]) begin
      rx_clock_lost <= 1'b1;
    end else begin
      rx_clock_quiet <= rx_clock_quiet + 1'b1;
    end
  end

  reset_sync rx_reset (
    .clk  (rgmii_rx_clk),
    .arst (rx_clock_lost),
    .rst  (rx_rst)
  );

  // Release the PHY reset once, after the first sys_clk reset
  logic sys_running;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) sys_running <= 1'b0;
    else         sys_running <= 1'b1;
  end

  always_ff @(posedge sys_clk) begin
    if (sys_running && !phy_reset_done) begin
      phy_reset_timer <= phy_reset_timer + 1'b1;
      if (phy_reset_timer == PHY_RESET_CYCLES[$bits(phy_reset_timer)-1:0]) phy_reset_done <= 1'b1;
    end
  end

  assign phy_reset_n = phy_reset_done;

  // PHY management is not used, so the bus is left released
  assign mdc      = 1'b0;
  assign mdio_out = 1'b0;
  assign mdio_oe  = 1'b0;

  // receive path
  logic        fifo_write_enable;
  logic        fifo_write_valid;
  logic [10:0] fifo_write_data;
  logic        fifo_full;
  logic        fifo_read_enable;
  logic        fifo_read_valid;
  logic [10:0] fifo_read_data;

  rgmii_rx receiver (
    .clk         (rgmii_rx_clk),
    .rst         (rx_rst),
    .rxd_ddr     (rgmii_rxd_ddr),
    .rx_ctl_ddr  (rgmii_rx_ctl_ddr),
    .fifo_enable (fifo_write_enable),
    .fifo_full   (fifo_full),
    .fifo_valid  (fifo_write_valid),
    .fifo_data   (fifo_write_data)
  );

  rx_fifo receive_fifo (
    .write_clk    (rgmii_rx_clk),
    .write_rst    (rx_rst),
    .write_enable (fifo_write_enable),
    .write_valid  (fifo_write_valid),
    .write_data   (fifo_write_data),
    .write_full   (fifo_full),
    .read_clk     (sys_clk),
    .read_rst     (sys_rst),
    .read_enable  (fifo_read_enable),
    .read_valid   (fifo_read_valid),
    .read_data    (fifo_read_data)
  );

  logic        frame_ready;
  logic [10:0] frame_length;
  logic [10:0] frame_addr;
  logic [7:0]  frame_data;
  logic        frame_release;
  logic        rx_good;
  logic        rx_bad;

  mac_rx mac_receiver (
    .clk           (sys_clk),
    .rst           (sys_rst),
    .fifo_enable   (fifo_read_enable),
    .fifo_valid    (fifo_read_valid),
    .fifo_data     (fifo_read_data),
    .frame_ready   (frame_ready),
    .frame_length  (frame_length),
    .frame_addr    (frame_addr),
    .frame_data    (frame_data),
    .frame_release (frame_release),
    .good_frame    (rx_good),
    .bad_frame     (rx_bad)
  );

  // heartbeat
  logic                                    heartbeat_due;
  logic                                    heartbeat_taken;
  logic                                    heartbeat_answered;
  logic [$clog2(HEARTBEAT_CYCLES + 1)-1:0] heartbeat_timer;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      heartbeat_timer <= '0;
      heartbeat_due   <= 1'b0;
    end else begin
      if (heartbeat_taken) heartbeat_due <= 1'b0;
      if (heartbeat_timer == HEARTBEAT_CYCLES[$bits(heartbeat_timer)-1:0] - 1'b1) begin
        heartbeat_timer <= '0;
        heartbeat_due   <= 1'b1;
      end else begin
        heartbeat_timer <= heartbeat_timer + 1'b1;
      end
    end
  end

  // Keep the watchdog level through a sys_clk reset, and hold it still on purpose
  logic watchdog_hold;

  always_ff @(posedge sys_clk) begin
    if (heartbeat_answered && !watchdog_hold) watchdog <= !watchdog;
  end

  assign watchdog_toggle = watchdog;

  // Model a new configuration of the device in simulation
  // Synthesis sees a constant. A testbench forces the net high, together with a sys_clk reset,
  // to return the replay record and the boot state to their configuration values.
  logic        reconfigure;

  assign reconfigure = 1'b0;

  // request engine and transmitter
  logic        boot_ready;
  logic [31:0] boot_epoch;
  logic [4:0]  boot_status;
  logic [10:0] confirm_seconds;
  logic        reload_hold;
  logic        reload_start;
  logic        request_seen;
  logic        flash_request;
  logic [2:0]  flash_operation;
  logic [23:0] flash_address;
  logic [31:0] flash_word;
  logic [23:0] flash_length;
  logic [31:0] flash_crc;
  logic        flash_done;
  logic [31:0] flash_rdata;
  logic        flash_refused;
  logic [47:0] board_mac;
  logic [31:0] board_ip;
  logic        identity_ready;
  logic        tx_write;
  logic [10:0] tx_addr;
  logic [7:0]  tx_data;
  logic        tx_start;
  logic [10:0] tx_length;
  logic        tx_done;

  request_engine #(
    .IMAGE_PRIMARY    (IMAGE_PRIMARY),
    .IMAGE_VERSION    (IMAGE_VERSION),
    .FLASH_HEARTBEATS (FLASH_HEARTBEATS)
  ) engine (
    .clk                (sys_clk),
    .rst                (sys_rst),
    .frame_ready        (frame_ready),
    .frame_length       (frame_length),
    .frame_addr         (frame_addr),
    .frame_data         (frame_data),
    .frame_release      (frame_release),
    .heartbeat_due      (heartbeat_due),
    .heartbeat_taken    (heartbeat_taken),
    .heartbeat_answered (heartbeat_answered),
    .tx_write           (tx_write),
    .tx_addr            (tx_addr),
    .tx_data            (tx_data),
    .tx_start           (tx_start),
    .tx_length          (tx_length),
    .tx_done            (tx_done),
    .rx_good            (rx_good),
    .rx_bad             (rx_bad),
    .rb_req             (rb_req),
    .rb_write           (rb_write),
    .rb_addr            (rb_addr),
    .rb_wdata           (rb_wdata),
    .rb_ack             (rb_ack),
    .rb_err             (rb_err),
    .rb_rdata           (rb_rdata),
    .rb_late_ack        (rb_late_ack),
    .cap_rd_req         (cap_rd_req),
    .cap_rd_addr        (cap_rd_addr),
    .cap_rd_valid       (cap_rd_valid),
    .cap_rd_data        (cap_rd_data),
    .soft_reset_request (soft_reset_request),
    .reconfigure        (reconfigure),
    .boot_ready         (boot_ready),
    .boot_epoch         (boot_epoch),
    .boot_status        (boot_status),
    .confirm_seconds    (confirm_seconds),
    .reload_hold        (reload_hold),
    .reload_start       (reload_start),
    .request_seen       (request_seen),
    .flash_request      (flash_request),
    .flash_operation    (flash_operation),
    .flash_address      (flash_address),
    .flash_word         (flash_word),
    .flash_length       (flash_length),
    .flash_crc          (flash_crc),
    .flash_done         (flash_done),
    .flash_rdata        (flash_rdata),
    .flash_refused      (flash_refused),
    .board_mac          (board_mac),
    .board_ip           (board_ip),
    .identity_ready     (identity_ready)
  );

  // flash programmer and boot record
  flash_programmer #(
    .IMAGE_PRIMARY     (IMAGE_PRIMARY),
    .SECOND_CYCLES     (SECOND_CYCLES),
    .CONFIRM_SECONDS   (CONFIRM_SECONDS),
    .AUTOSTART_SECONDS (AUTOSTART_SECONDS),
    .FALLBACK_MAC      (MAC_ADDRESS),
    .FALLBACK_IP       (IP_ADDRESS)
  ) flash (
    .clk             (sys_clk),
    .rst             (sys_rst),
    .reconfigure     (reconfigure),
    .request         (flash_request),
    .operation       (flash_operation),
    .address         (flash_address),
    .word            (flash_word),
    .length          (flash_length),
    .crc             (flash_crc),
    .done            (flash_done),
    .read_data       (flash_rdata),
    .refused         (flash_refused),
    .ready           (boot_ready),
    .epoch           (boot_epoch),
    .boot_status     (boot_status),
    .confirm_seconds (confirm_seconds),
    .reload_start    (reload_start),
    .request_seen    (request_seen),
    .reload_hold     (reload_hold),
    .watchdog_hold   (watchdog_hold),
    .board_mac       (board_mac),
    .board_ip        (board_ip),
    .identity_ready  (identity_ready),
    .flash_cs_n      (flash_cs_n),
    .flash_mosi      (flash_mosi),
    .flash_miso      (flash_miso)
  );

  mac_tx mac_transmitter (
    .clk          (sys_clk),
    .rst          (sys_rst),
    .buffer_write (tx_write),
    .buffer_addr  (tx_addr),
    .buffer_data  (tx_data),
    .start        (tx_start),
    .length       (tx_length),
    .done         (tx_done),
    .txd_ddr      (rgmii_txd_ddr),
    .tx_ctl_ddr   (rgmii_tx_ctl_ddr)
  );

endmodule
