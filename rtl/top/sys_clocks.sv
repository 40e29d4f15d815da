// Oscillator PLL and sys_clk reset
module sys_clocks #(
  // Output phases in eighths of a 1.6 ns VCO period
  parameter bit SDRAM_CLOCK     = 1'b1,
  parameter int SDRAM_CLK_SHIFT = 16,
  parameter int RGMII_TXC_SHIFT = 10
) (
  input  logic osc_clk,
  output logic sys_clk,
  input  logic sys_soft_rst,
  output logic sys_rst,
  output logic sdram_clk,
  output logic rgmii_txc
);

  logic sys_locked;

  // Oscillator PLL: 625 MHz VCO, sys_clk, SDRAM clock and RGMII TXC all 125 MHz
  // The golden image has no SDRAM clock. Its CLKOS keeps the primitive's default settings, so
  // the golden netlist stays as it was closed.
  /* verilator lint_off PINCONNECTEMPTY */
  (* FREQUENCY_PIN_CLKI = "25" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (5),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (5),
    .CLKOP_CPHASE  (4),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  (SDRAM_CLOCK ? "ENABLED" : "DISABLED"),
    .CLKOS_DIV     (SDRAM_CLOCK ? 5 : 8),
    .CLKOS_CPHASE  (SDRAM_CLOCK ? 4 + SDRAM_CLK_SHIFT / 8 : 0),
    .CLKOS_FPHASE  (SDRAM_CLOCK ? SDRAM_CLK_SHIFT % 8 : 0),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (5),
    .CLKOS2_CPHASE (4 + RGMII_TXC_SHIFT / 8),
    .CLKOS2_FPHASE (RGMII_TXC_SHIFT % 8)
  ) sys_pll (
    .CLKI         (osc_clk),
    .CLKFB        (sys_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (sys_clk),
    .CLKOS        (sdram_clk),
    .CLKOS2       (rgmii_txc),
    .CLKOS3       (),
    .LOCK         (sys_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Release the reset in sys_clk
  reset_sync sys_reset (
    .clk  (sys_clk),
    .arst (!sys_locked | sys_soft_rst),
    .rst  (sys_rst)
  );

endmodule
