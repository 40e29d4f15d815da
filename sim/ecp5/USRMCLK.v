// ECP5 USRMCLK behavioural model
// The primitive has no output port. The MCLK pin is modelled as a net inside the instance,
// which a testbench reaches by its hierarchical name.
module USRMCLK (
  input USRMCLKI,
  input USRMCLKTS
);

  wire MCLK = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule
