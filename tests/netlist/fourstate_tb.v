// Four-state check of the synthesized netlist
`timescale 1ps/1ps

module fourstate_tb;

  // Clocks stay stopped for HOLD_PS, so every PLL is unlocked and every domain is in reset
  parameter longint HOLD_PS  = 2_000_000;
  parameter longint CHECK_PS = 12_000_000;
  parameter longint END_PS   = 40_000_000;

  reg        ref_clk = 1'b0, osc_clk = 1'b0, rgmii_rxc = 1'b0;
  reg  [3:0] rx_clk = 4'b0;
  reg        running = 1'b0;

  wire [3:0] tx_clk;
  wire [2:0] tx_data [0:3];
  wire [63:0] sdram_dq;
  wire [7:0]  sdram_dqm;
  wire [12:0] sdram_a;
  wire [1:0]  sdram_ba;
  wire        sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_cke, sdram_clk;
  wire        rgmii_txc, rgmii_tx_ctl;
  wire [3:0]  rgmii_txd;
  wire        mdc, mdio, phy_reset_n;
  wire        watchdog_out;
  wire [3:0]  led;
  wire        flash_cs_n, flash_mosi;

  // The board pulls the shared lines to a known level
  pullup (mdio);
  genvar bit_index;
  for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin : dq_pull
    pulldown (sdram_dq[bit_index]);
  end

  bivalve_top dut (
    .ref_clk      (ref_clk),
    .osc_clk      (osc_clk),
    .rx0_clk      (rx_clk[0]),
    .rx0_data     (5'b0),
    .rx1_clk      (rx_clk[1]),
    .rx1_data     (5'b0),
    .rx2_clk      (rx_clk[2]),
    .rx2_data     (5'b0),
    .rx3_clk      (rx_clk[3]),
    .rx3_data     (5'b0),
    .tx0_clk      (tx_clk[0]),
    .tx0_data     (tx_data[0]),
    .tx1_clk      (tx_clk[1]),
    .tx1_data     (tx_data[1]),
    .tx2_clk      (tx_clk[2]),
    .tx2_data     (tx_data[2]),
    .tx3_clk      (tx_clk[3]),
    .tx3_data     (tx_data[3]),
    .sdram_dq     (sdram_dq),
    .sdram_dqm    (sdram_dqm),
    .sdram_a      (sdram_a),
    .sdram_ba     (sdram_ba),
    .sdram_cs_n   (sdram_cs_n),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_cke    (sdram_cke),
    .sdram_clk    (sdram_clk),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (1'b0),
    .rgmii_rxd    (4'b0),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_reset_n  (phy_reset_n),
    .trigger_in   (1'b0),
    .watchdog_out (watchdog_out),
    .led          (led),
    .flash_cs_n   (flash_cs_n),
    .flash_mosi   (flash_mosi),
    .flash_miso   (1'b0)
  );

  // Run the board clocks once the hold ends
  always #5000 if (running) ref_clk = ~ref_clk;
  always #20000 if (running) osc_clk = ~osc_clk;
  always #4000 if (running) rgmii_rxc = ~rgmii_rxc;
  always #3333 if (running) rx_clk[0] = ~rx_clk[0];
  always #3334 if (running) rx_clk[1] = ~rx_clk[1];
  always #3332 if (running) rx_clk[2] = ~rx_clk[2];
  always #3335 if (running) rx_clk[3] = ~rx_clk[3];

  // The flash clock leaves through USRMCLK, which has no port, so its model's pin net is read
  wire flash_sck = dut.\port.flash.shifter.clock_pin .MCLK;

  // Every control output, one bit each, named below
  localparam integer SIGNALS = 61;
  wire [SIGNALS-1:0] observed = {
    tx_clk[0], tx_data[0], tx_clk[1], tx_data[1], tx_clk[2], tx_data[2], tx_clk[3], tx_data[3],
    watchdog_out, led, sdram_dqm, sdram_a, sdram_ba, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
    sdram_cke, sdram_clk, rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc, phy_reset_n, flash_cs_n, flash_mosi,
    flash_sck
  };

  // Name of bit index of observed, counted from the last output
  function automatic string name_of(input integer index);
    integer position;
    position = SIGNALS - 1 - index;
    if (position < 16 && position % 4 == 0) name_of = $sformatf("tx%0d_clk", position / 4);
    else if (position < 16) name_of = $sformatf("tx%0d_data[%0d]", position / 4, 3 - position % 4);
    else if (position < 17) name_of = "watchdog_out";
    else if (position < 21) name_of = $sformatf("led[%0d]", 20 - position);
    else if (position < 29) name_of = $sformatf("sdram_dqm[%0d]", 28 - position);
    else if (position < 42) name_of = $sformatf("sdram_a[%0d]", 41 - position);
    else if (position < 44) name_of = $sformatf("sdram_ba[%0d]", 43 - position);
    else if (position < 50) begin
      case (position)
        44: name_of = "sdram_cs_n";
        45: name_of = "sdram_ras_n";
        46: name_of = "sdram_cas_n";
        47: name_of = "sdram_we_n";
        48: name_of = "sdram_cke";
        default: name_of = "sdram_clk";
      endcase
    end
    else if (position < 51) name_of = "rgmii_txc";
    else if (position < 52) name_of = "rgmii_tx_ctl";
    else if (position < 56) name_of = $sformatf("rgmii_txd[%0d]", 55 - position);
    else begin
      case (position)
        56: name_of = "mdc";
        57: name_of = "phy_reset_n";
        58: name_of = "flash_cs_n";
        59: name_of = "flash_mosi";
        default: name_of = "flash_sck";
      endcase
    end
  endfunction

  // Sample every output each nanosecond from the check time on
  integer             index;
  integer             bad_samples = 0;
  integer             samples = 0;
  reg [SIGNALS-1:0]   seen_bad = '0;
  reg [SIGNALS-1:0]   last = '0, toggled = '0;

  initial begin
    $display("fourstate: clocks held stopped for %0d ns, every domain in reset", HOLD_PS / 1000);
    #(HOLD_PS);
    running = 1'b1;
    $display("fourstate: clocks started at %0d ns", HOLD_PS / 1000);
    #(CHECK_PS - HOLD_PS);
    $display("fourstate: checking %0d control output bits from %0d ns to %0d ns",
             SIGNALS, CHECK_PS / 1000, END_PS / 1000);
    last = observed;
    while ($time < END_PS) begin
      #1000;
      samples = samples + 1;
      for (index = 0; index < SIGNALS; index = index + 1) begin
        if (observed[index] === 1'bx || observed[index] === 1'bz) begin
          bad_samples = bad_samples + 1;
          if (!seen_bad[index]) begin
            seen_bad[index] = 1'b1;
            $display("fourstate: %0s is %b at %0d ns", name_of(index), observed[index], $time / 1000);
          end
        end
      end
      toggled = toggled | (observed ^ last);
      last = observed;
      if (samples % 5000 == 0) $display("fourstate: %0d ns checked", $time / 1000);
    end

    // Report which outputs moved, then the verdict
    for (index = SIGNALS - 1; index >= 0; index = index - 1)
      $display("fourstate: %-14s %0s", name_of(index),
               seen_bad[index] ? "UNKNOWN" : toggled[index] ? "toggles" : "steady");
    if (bad_samples == 0) begin
      $display("fourstate: PASS, no X or Z on %0d output bits in %0d samples", SIGNALS, samples);
      $finish;
    end else begin
      $display("fourstate: FAIL, %0d X or Z samples", bad_samples);
      $finish;
    end
  end

endmodule
