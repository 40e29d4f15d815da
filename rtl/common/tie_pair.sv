// Local constant pair
module tie_pair (
  input  logic clk,
  input  logic rst,
  output logic tie_low,
  output logic tie_high
);

  // Hold the two levels in flip-flops
  // A unit drives its multiplier and LUT RAM control pins from these instead of the global
  // constant nets, whose single drivers at the die edge leave router 1 circling over thousands
  // of late constant arcs. Each flip-flop loads a function of both, because synthesis folds a
  // flip-flop that loads only a constant or its own output into a constant, even with keep.
  /* verilator lint_off PROCASSINIT */
  logic low_level  = 1'b0;
  logic high_level = 1'b1;
  /* verilator lint_on PROCASSINIT */

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      low_level  <= 1'b0;
      high_level <= 1'b1;
    end else begin
      low_level  <= low_level && high_level;
      high_level <= high_level || low_level;
    end
  end

  assign tie_low  = low_level;
  assign tie_high = high_level;

endmodule
