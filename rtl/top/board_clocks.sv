// Board clocks and resets
module board_clocks #(
  // Output phases in eighths of a 1.6 ns VCO period
  parameter int SDRAM_CLK_SHIFT = 16,
  parameter int RGMII_TXC_SHIFT = 10
) (
  input  logic ref_clk,
  input  logic osc_clk,

  output logic dsp_clk,
  input  logic dsp_soft_rst,
  output logic dsp_rst,
  output logic tx_eclk,
  output logic tx_clk,
  output logic tx_gear_rst,
  input  logic tx_soft_rst,
  output logic tx_rst,
  output logic sys_clk,
  input  logic sys_soft_rst,
  output logic sys_rst,
  output logic sdram_clk,
  output logic rgmii_txc
);

  logic dsp_locked;
  logic sdram_clk_pll, rgmii_txc_pll;
  logic dsp_pll_eclk;
  logic eclk_stop;

  // Unused PLL outputs are left open
  /* verilator lint_off PINCONNECTEMPTY */

  // Station reference PLL: 500 MHz VCO, dsp_clk 100 MHz on CLKOP, edge clock 250 MHz on CLKOS
  (* FREQUENCY_PIN_CLKI = "100" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (1),
    .FEEDBK_PATH  ("CLKOP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (5),
    .CLKOP_CPHASE (4),
    .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (2),
    .CLKOS_CPHASE (1),
    .CLKOS_FPHASE (0)
  ) dsp_pll (
    .CLKI         (ref_clk),
    .CLKFB        (dsp_clk),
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
    .CLKOP        (dsp_clk),
    .CLKOS        (dsp_pll_eclk),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (dsp_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Edge clock and its divide-by-two system clock for the 4:1 serializers
  ECLKSYNCB tx_eclk_sync (
    .ECLKI (dsp_pll_eclk),
    .STOP  (eclk_stop),
    .ECLKO (tx_eclk)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) tx_clk_div (
    .CLKI    (tx_eclk),
    .RST     (tx_gear_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (tx_clk)
  );

  // Start the serializer gearing with the edge clock stopped, so that every
  // ODDRX2F and the divider leave reset on the same edge-clock cycle
  // Only a loss of lock restarts it. A dsp_clk soft reset must leave the edge clock, the
  // forwarded clocks and the tx_clk domain running.
  typedef enum logic [1:0] {GEAR_RESET, GEAR_STOP, GEAR_RELEASE, GEAR_RUN} gear_state_t;
  gear_state_t gear_state;
  logic [3:0]  gear_count;
  logic        gear_start;

  reset_sync gear_reset (
    .clk  (dsp_clk),
    .arst (!dsp_locked),
    .rst  (gear_start)
  );

  always_ff @(posedge dsp_clk or posedge gear_start) begin
    if (gear_start) begin
      gear_state  <= GEAR_RESET;
      gear_count  <= '0;
      eclk_stop   <= 1'b0;
      tx_gear_rst <= 1'b1;
    end else begin
      gear_count <= gear_count + 1'b1;
      if (gear_count == '1) begin
        case (gear_state)
          GEAR_RESET:   begin gear_state <= GEAR_STOP;    eclk_stop <= 1'b1; end
          GEAR_STOP:    begin gear_state <= GEAR_RELEASE; tx_gear_rst <= 1'b0; end
          GEAR_RELEASE: begin gear_state <= GEAR_RUN;     eclk_stop <= 1'b0; end
          default:      gear_state <= GEAR_RUN;
        endcase
      end
    end
  end

  // Oscillator PLL and sys_clk reset
  sys_clocks #(
    .SDRAM_CLK_SHIFT (SDRAM_CLK_SHIFT),
    .RGMII_TXC_SHIFT (RGMII_TXC_SHIFT)
  ) oscillator (
    .osc_clk      (osc_clk),
    .sys_clk      (sys_clk),
    .sys_soft_rst (sys_soft_rst),
    .sys_rst      (sys_rst),
    .sdram_clk    (sdram_clk_pll),
    .rgmii_txc    (rgmii_txc_pll)
  );

  // Buffer the two forwarded clocks explicitly
  // nextpnr gives the first eight global networks, the only ones that also reach logic and block
  // RAM clock pins, to the clocks it promotes itself, in the order of their size from the smallest.
  // These two clocks reach one output register each, so promoted they would take two of those
  // eight and leave dsp_clk or sys_clk on fabric routing. Their own buffers come after the
  // promoted clocks.
  DCCA sdram_clk_buffer (.CLKI(sdram_clk_pll), .CE(1'b1), .CLKO(sdram_clk));
  DCCA rgmii_txc_buffer (.CLKI(rgmii_txc_pll), .CE(1'b1), .CLKO(rgmii_txc));

  // Release each domain reset in its own clock
  reset_sync dsp_reset (
    .clk  (dsp_clk),
    .arst (!dsp_locked | dsp_soft_rst),
    .rst  (dsp_rst)
  );

  reset_sync tx_reset (
    .clk  (tx_clk),
    .arst (tx_gear_rst | tx_soft_rst),
    .rst  (tx_rst)
  );

endmodule
