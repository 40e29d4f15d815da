// Registered multiplier check: two widths of mult_reg, for RTL and netlist side by side
module mult_wrap (
  input  logic               clk,
  input  logic signed [17:0] a1,
  input  logic signed [7:0]  b1,
  input  logic signed [16:0] a2,
  input  logic signed [17:0] b2,
  output logic signed [25:0] p1,
  output logic signed [35:0] p2
);
  mult_reg #(.A_WIDTH(18), .B_WIDTH(8), .P_WIDTH(26)) m1 (.clk(clk), .a(a1), .b(b1), .p(p1));
  mult_reg #(.A_WIDTH(17), .B_WIDTH(18), .P_WIDTH(36)) m2 (.clk(clk), .a(a2), .b(b2), .p(p2));
endmodule
