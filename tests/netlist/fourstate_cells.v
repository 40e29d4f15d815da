// Logic cells as plain expressions

// The $lut becomes a mux tree on INIT in simplemap, which passes an unknown select on exactly as
// the yosys LUT4 model does.
module LUT4 (input A, B, C, D, output Z);
  parameter [15:0] INIT = 16'h0000;

  \$lut #(.WIDTH(4), .LUT(INIT)) _TECHMAP_REPLACE_ (.A({D, C, B, A}), .Y(Z));
endmodule

module CCU2C (input CIN, A0, B0, C0, D0, A1, B1, C1, D1, output S0, S1, COUT);
  parameter [15:0] INIT0 = 16'h0000;
  parameter [15:0] INIT1 = 16'h0000;
  parameter INJECT1_0 = "YES";
  parameter INJECT1_1 = "YES";

  wire lut4_0, lut2_0, lut4_1, lut2_1, carry_0;

  // first half
  \$lut #(.WIDTH(4), .LUT(INIT0)) full_0 (.A({D0, C0, B0, A0}), .Y(lut4_0));
  \$lut #(.WIDTH(2), .LUT(INIT0[3:0])) half_0 (.A({B0, A0}), .Y(lut2_0));
  assign S0 = lut4_0 ^ ((INJECT1_0 == "YES") ? 1'b0 : CIN);
  assign carry_0 = (~lut4_0 & ((INJECT1_0 == "YES") ? 1'b0 : lut2_0)) | (lut4_0 & CIN);

  // second half
  \$lut #(.WIDTH(4), .LUT(INIT1)) full_1 (.A({D1, C1, B1, A1}), .Y(lut4_1));
  \$lut #(.WIDTH(2), .LUT(INIT1[3:0])) half_1 (.A({B1, A1}), .Y(lut2_1));
  assign S1 = lut4_1 ^ ((INJECT1_1 == "YES") ? 1'b0 : carry_0);
  assign COUT = (~lut4_1 & ((INJECT1_1 == "YES") ? 1'b0 : lut2_1)) | (lut4_1 & carry_0);
endmodule
