// Register model for the four-state run
`timescale 1ps/1ps

// This behaves as the yosys TRELLIS_FF model but chooses its options by expressions on the
// parameters, because Icarus elaborates generate blocks in time that grows with the square of the
// instance count, and for the 42,000 registers of the image did not finish in 40 minutes.
module fourstate_ff (input CLK, LSR, CE, DI, M, output reg Q);
  parameter GSR = "ENABLED";
  parameter [127:0] CEMUX = "1";
  parameter CLKMUX = "CLK";
  parameter LSRMUX = "LSR";
  parameter SRMODE = "LSR_OVER_CE";
  parameter REGSET = "RESET";
  parameter [127:0] LSRMODE = "LSR";

  localparam PRELOAD = LSRMODE == "PRLD";
  localparam [0:0] SET_VALUE = REGSET == "SET";

  wire clock = (CLKMUX == "INV") ? ~CLK : CLK;
  wire set_reset = (LSRMUX == "INV") ? ~LSR : LSR;
  wire async_reset = (SRMODE == "ASYNC") ? set_reset : 1'b0;
  wire enable = (CEMUX == "1") ? 1'b1 : (CEMUX == "0") ? 1'b0 : (CEMUX == "INV") ? ~CE : CE;
  wire value = PRELOAD ? M : SET_VALUE;

  // start from the set or reset value, as the configuration leaves it
  initial Q = PRELOAD ? M : SET_VALUE;

  always @(posedge clock, posedge async_reset)
    if (set_reset) Q <= value;
    else if (enable) Q <= DI;

endmodule
