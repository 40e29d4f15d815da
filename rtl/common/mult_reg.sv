// Registered signed multiplier
module mult_reg #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18,
  parameter int P_WIDTH = 36
) (
  input  logic                      clk,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  input  logic                      tie_low  = 1'b0,
  input  logic                      tie_high = 1'b1,
  output logic signed [P_WIDTH-1:0] p
);

  // One MULT18X18D with its input and output registers, so the product comes two cycles after
  // the operands, as with operand and product registers in the fabric. Yosys maps a product
  // between fabric registers to the bare multiplier array, which leaves two long routes and the
  // array in one dsp_clk path, because the multipliers sit in three rows.
  if (A_WIDTH > 18 || B_WIDTH > 18 || P_WIDTH > 36) begin : g_unsupported
    $error("mult_reg: %0d x %0d bits do not fit one MULT18X18D", A_WIDTH, B_WIDTH);
  end

`ifdef SYNTHESIS
  logic [17:0] operand_a;
  logic [17:0] operand_b;
  // The product is 36 bits whatever P_WIDTH is.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign operand_a = 18'(a);
  assign operand_b = 18'(b);
  assign p         = product[P_WIDTH-1:0];

  // Leave the cascade inputs and the unused clock, enable and reset lines open. nextpnr routes
  // a tied multiplier control or cascade pin from its constant driver, and the cascade inputs
  // cannot be reached from the fabric, so the route never completes. The sign, source, enable
  // and reset pins that are used take tie_low and tie_high, which a unit drives from its own
  // tie flip-flops to keep these pins off the global constant nets.
  /* verilator lint_off PINCONNECTEMPTY */
  MULT18X18D #(
    .REG_INPUTA_CLK   ("CLK0"),
    .REG_INPUTA_CE    ("CE0"),
    .REG_INPUTA_RST   ("RST0"),
    .REG_INPUTB_CLK   ("CLK0"),
    .REG_INPUTB_CE    ("CE0"),
    .REG_INPUTB_RST   ("RST0"),
    .REG_INPUTC_CLK   ("NONE"),
    .REG_PIPELINE_CLK ("NONE"),
    .REG_OUTPUT_CLK   ("CLK0"),
    .REG_OUTPUT_CE    ("CE0"),
    .REG_OUTPUT_RST   ("RST0"),
    .CLK0_DIV         ("ENABLED"),
    .CLK1_DIV         ("ENABLED"),
    .CLK2_DIV         ("ENABLED"),
    .CLK3_DIV         ("ENABLED"),
    .HIGHSPEED_CLK    ("NONE"),
    .GSR              ("ENABLED"),
    .CAS_MATCH_REG    ("FALSE"),
    .SOURCEB_MODE     ("B_SHIFT"),
    .MULT_BYPASS      ("DISABLED"),
    .RESETMODE        ("SYNC")
  ) multiplier (
    .A17 (operand_a[17]), .A16 (operand_a[16]), .A15 (operand_a[15]), .A14 (operand_a[14]),
    .A13 (operand_a[13]), .A12 (operand_a[12]), .A11 (operand_a[11]), .A10 (operand_a[10]),
    .A9 (operand_a[9]), .A8 (operand_a[8]), .A7 (operand_a[7]), .A6 (operand_a[6]),
    .A5 (operand_a[5]), .A4 (operand_a[4]), .A3 (operand_a[3]), .A2 (operand_a[2]),
    .A1 (operand_a[1]), .A0 (operand_a[0]),
    .B17 (operand_b[17]), .B16 (operand_b[16]), .B15 (operand_b[15]), .B14 (operand_b[14]),
    .B13 (operand_b[13]), .B12 (operand_b[12]), .B11 (operand_b[11]), .B10 (operand_b[10]),
    .B9 (operand_b[9]), .B8 (operand_b[8]), .B7 (operand_b[7]), .B6 (operand_b[6]),
    .B5 (operand_b[5]), .B4 (operand_b[4]), .B3 (operand_b[3]), .B2 (operand_b[2]),
    .B1 (operand_b[1]), .B0 (operand_b[0]),
    .C17 (1'b0), .C16 (1'b0), .C15 (1'b0), .C14 (1'b0), .C13 (1'b0), .C12 (1'b0),
    .C11 (1'b0), .C10 (1'b0), .C9 (1'b0), .C8 (1'b0), .C7 (1'b0), .C6 (1'b0),
    .C5 (1'b0), .C4 (1'b0), .C3 (1'b0), .C2 (1'b0), .C1 (1'b0), .C0 (1'b0),
    .SIGNEDA (tie_high), .SIGNEDB (tie_high), .SOURCEA (tie_low), .SOURCEB (tie_low),
    .CLK0 (clk), .CE0 (tie_high), .RST0 (tie_low),
    .P35 (product[35]), .P34 (product[34]), .P33 (product[33]), .P32 (product[32]),
    .P31 (product[31]), .P30 (product[30]), .P29 (product[29]), .P28 (product[28]),
    .P27 (product[27]), .P26 (product[26]), .P25 (product[25]), .P24 (product[24]),
    .P23 (product[23]), .P22 (product[22]), .P21 (product[21]), .P20 (product[20]),
    .P19 (product[19]), .P18 (product[18]), .P17 (product[17]), .P16 (product[16]),
    .P15 (product[15]), .P14 (product[14]), .P13 (product[13]), .P12 (product[12]),
    .P11 (product[11]), .P10 (product[10]), .P9 (product[9]), .P8 (product[8]),
    .P7 (product[7]), .P6 (product[6]), .P5 (product[5]), .P4 (product[4]),
    .P3 (product[3]), .P2 (product[2]), .P1 (product[1]), .P0 (product[0]),
    .SROA17 (), .SROA16 (), .SROA15 (), .SROA14 (), .SROA13 (), .SROA12 (), .SROA11 (),
    .SROA10 (), .SROA9 (), .SROA8 (), .SROA7 (), .SROA6 (), .SROA5 (), .SROA4 (), .SROA3 (),
    .SROA2 (), .SROA1 (), .SROA0 (),
    .SROB17 (), .SROB16 (), .SROB15 (), .SROB14 (), .SROB13 (), .SROB12 (), .SROB11 (),
    .SROB10 (), .SROB9 (), .SROB8 (), .SROB7 (), .SROB6 (), .SROB5 (), .SROB4 (), .SROB3 (),
    .SROB2 (), .SROB1 (), .SROB0 (),
    .ROA17 (), .ROA16 (), .ROA15 (), .ROA14 (), .ROA13 (), .ROA12 (), .ROA11 (), .ROA10 (),
    .ROA9 (), .ROA8 (), .ROA7 (), .ROA6 (), .ROA5 (), .ROA4 (), .ROA3 (), .ROA2 (), .ROA1 (),
    .ROA0 (),
    .ROB17 (), .ROB16 (), .ROB15 (), .ROB14 (), .ROB13 (), .ROB12 (), .ROB11 (), .ROB10 (),
    .ROB9 (), .ROB8 (), .ROB7 (), .ROB6 (), .ROB5 (), .ROB4 (), .ROB3 (), .ROB2 (), .ROB1 (),
    .ROB0 (),
    .ROC17 (), .ROC16 (), .ROC15 (), .ROC14 (), .ROC13 (), .ROC12 (), .ROC11 (), .ROC10 (),
    .ROC9 (), .ROC8 (), .ROC7 (), .ROC6 (), .ROC5 (), .ROC4 (), .ROC3 (), .ROC2 (), .ROC1 (),
    .ROC0 (),
    .SIGNEDP ()
  );
  /* verilator lint_on PINCONNECTEMPTY */
`else
  logic signed [A_WIDTH-1:0] held_a;
  logic signed [B_WIDTH-1:0] held_b;
  // Only the low P_WIDTH bits of the product are kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0]        full;
  /* verilator lint_on UNUSEDSIGNAL */

  assign full = 36'(held_a) * 36'(held_b);

  // Clear on tie_low and load on tie_high, as RST0 and CE0 do
  always_ff @(posedge clk) begin
    if (tie_low) begin
      held_a <= '0;
      held_b <= '0;
      p      <= '0;
    end else if (tie_high) begin
      held_a <= a;
      held_b <= b;
      p      <= full[P_WIDTH-1:0];
    end
  end
`endif

endmodule
