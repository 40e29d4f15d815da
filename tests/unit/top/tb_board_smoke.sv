// Board top level smoke test
`timescale 1ps/1ps
module tb_board_smoke;

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  // Board clocks and idle receive links
  logic ref_clk = 1'b0, osc_clk = 1'b0, sim_rb_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic [4:0] rx_idle;
  always #5000 ref_clk = ~ref_clk;
  always #20000 osc_clk = ~osc_clk;
  always #3500 sim_rb_clk = ~sim_rb_clk;
  always #3333 rx_clk = ~rx_clk;

  // Idle words put 1 on the rising edge and 0 on the falling edge of every pair
  always @(rx_clk) rx_idle <= #1600 {5{rx_clk}};

  logic        sim_rb_req = 1'b0, sim_rb_write = 1'b0, sim_rb_ack, sim_rb_err;
  logic [15:0] sim_rb_addr = '0;
  logic [31:0] sim_rb_wdata = '0, sim_rb_rdata;

  logic        tx0_clk, tx1_clk, tx2_clk, tx3_clk;
  logic [2:0]  tx0_data, tx1_data, tx2_data, tx3_data;
  wire  [63:0] sdram_dq;
  logic [7:0]  sdram_dqm;
  logic [12:0] sdram_a;
  logic [1:0]  sdram_ba;
  logic        sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_cke, sdram_clk;
  logic        rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n, watchdog_out;
  logic [3:0]  rgmii_txd, led;
  wire         mdio;
  logic        flash_cs_n, flash_mosi;
  wire         flash_miso, flash_sck;

  bivalve_top #(.HEARTBEAT_CYCLES(2000)) dut (
    .sim_rb_clk, .sim_rb_req, .sim_rb_write, .sim_rb_addr, .sim_rb_wdata, .sim_rb_ack, .sim_rb_err,
    .sim_rb_rdata,
    .ref_clk, .osc_clk,
    .rx0_clk(rx_clk), .rx0_data(rx_idle), .rx1_clk(rx_clk), .rx1_data(rx_idle),
    .rx2_clk(rx_clk), .rx2_data(rx_idle), .rx3_clk(rx_clk), .rx3_data(rx_idle),
    .tx0_clk, .tx0_data, .tx1_clk, .tx1_data, .tx2_clk, .tx2_data, .tx3_clk, .tx3_data,
    .sdram_dq, .sdram_dqm, .sdram_a, .sdram_ba, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_cke, .sdram_clk,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc(1'b0), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'h0),
    .mdc, .mdio, .phy_reset_n,
    .trigger_in(1'b0), .watchdog_out, .led,
    .flash_cs_n, .flash_mosi, .flash_miso
  );

  // Configuration flash, erased, on the clock that leaves through USRMCLK
  assign flash_sck = dut.port.flash.shifter.clock_pin.MCLK;

  spi_flash_model flash (.sck(flash_sck), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso));

  // Four-phase register access on the simulation port
  task automatic access(input logic is_write, input logic [15:0] address, input logic [31:0] value,
                        output logic [31:0] data, output logic error);
    @(posedge sim_rb_clk);
    sim_rb_write <= is_write;
    sim_rb_addr  <= address;
    sim_rb_wdata <= value;
    @(posedge sim_rb_clk);
    sim_rb_req <= 1'b1;
    while (sim_rb_ack !== 1'b1) @(posedge sim_rb_clk);
    data  = sim_rb_rdata;
    error = sim_rb_err;
    sim_rb_req <= 1'b0;
    while (sim_rb_ack !== 1'b0) @(posedge sim_rb_clk);
  endtask

  logic [31:0] data;
  logic        error;
  int          toggles, unknown;
  logic        last;
  logic [11:0] word;

  initial begin
    $display("waiting for the PLLs and resets");
    #10;
    check("domain resets asserted at start", dut.dsp_rst === 1'b1 && dut.sys_rst === 1'b1 && dut.tx_rst === 1'b1,
          $sformatf("dsp %b sys %b tx %b", dut.dsp_rst, dut.sys_rst, dut.tx_rst));
    wait (dut.dsp_rst === 1'b0 && dut.sys_rst === 1'b0 && dut.tx_rst === 1'b0);
    check("domain resets released", $realtime > 5.0e6 && $realtime < 12.0e6, $sformatf("at %0.2f us", $realtime / 1.0e6));

    // Control outputs are known once the resets are released
    unknown = 0;
    repeat (100) begin
      @(posedge dut.dsp_clk);
      if ($isunknown({tx0_clk, tx0_data, tx1_clk, tx1_data, tx2_clk, tx2_data, tx3_clk, tx3_data,
                      sdram_dqm, sdram_a, sdram_ba, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                      sdram_cke, sdram_clk, rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc, phy_reset_n,
                      watchdog_out, led, flash_cs_n, flash_mosi, sim_rb_ack, sim_rb_err}))
        unknown++;
    end
    check("no unknown output after reset", unknown == 0, $sformatf("%0d cycles with X or Z", unknown));
    // The SDRAM controller waits out the power-up time with CKE low and NOP on the command pins
    check("idle board pins", sdram_cke == 1'b0 && sdram_ras_n && sdram_cas_n && sdram_we_n &&
          phy_reset_n == 1'b0 && sdram_dq === 64'hz && mdio === 1'bz,
          $sformatf("cke %b ras_n %b cas_n %b we_n %b phy_reset_n %b", sdram_cke,
                    sdram_ras_n, sdram_cas_n, sdram_we_n, phy_reset_n));

    $display("reading registers through the simulation port");
    access(1'b0, 16'h0000, 32'h0, data, error);
    check("ID register", data == 32'h4256_5046 && !error, $sformatf("%h err %b", data, error));
    access(1'b0, 16'h0001, 32'h0, data, error);
    check("VERSION register", data == 32'h0001_0001 && !error, $sformatf("%h err %b", data, error));
    access(1'b1, 16'h1102, 32'h7, data, error);
    access(1'b0, 16'h1102, 32'h0, data, error);
    check("lane 1 REQUANT_SHIFT write and read", data == 32'h7 && !error, $sformatf("%h err %b", data, error));
    access(1'b0, 16'h0400, 32'h0, data, error);
    check("unmapped address errs", error == 1'b1, $sformatf("err %b", error));

    $display("checking the watchdog and a transmit link");
    // The image answers nothing and holds the watchdog until its boot record entry is written.
    fork
      wait (watchdog_out !== 1'b0);
      repeat (2_000_000) @(posedge dut.sys_clk);
    join_any
    disable fork;
    check("boot record written, flash deselected", watchdog_out !== 1'b0 && flash_cs_n === 1'b1,
          $sformatf("watchdog %b flash_cs_n %b at %0.2f us", watchdog_out, flash_cs_n, $realtime / 1.0e6));
    toggles = 0;
    last = watchdog_out;
    repeat (20000) begin
      @(posedge dut.sys_clk);
      if (watchdog_out != last) toggles++;
      last = watchdog_out;
    end
    check("watchdog toggles", toggles >= 5, $sformatf("%0d toggles in 20000 sys_clk cycles", toggles));

    // Sample the first pair of link 0 in the middle of each bit
    word = '0;
    toggles = 0;
    repeat (48) begin
      @(posedge dut.tx_eclk or negedge dut.tx_eclk);
      #1000;
      word = {word[10:0], tx0_clk};
      if (tx0_clk !== word[1]) toggles++;
    end
    check("forwarded transmit clock toggles every bit", toggles >= 46, $sformatf("%0d of 48 bits", toggles));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #400_000_000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
