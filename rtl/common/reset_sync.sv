// Reset synchronizer
// Asserts asynchronously, releases on the third edge of clk after arst falls.
// Starts asserted at configuration, so a domain whose reset input is already high at
// power-up never begins out of reset.
module reset_sync (
  input  logic clk,
  input  logic arst,
  output logic rst
);

  // The configuration value and the asynchronous reset are meant to agree
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [2:0] stages = '1;
  /* verilator lint_on PROCASSINIT */

  // Keep every instance, because copies of one domain reset are made on purpose to split its
  // fanout, and synthesis would merge them.
  (* keep *) always_ff @(posedge clk or posedge arst) begin
    if (arst) stages <= '1;
    else      stages <= {stages[1:0], 1'b0};
  end

  assign rst = stages[2];

endmodule
