// Registered multiplier check bench
module mult_reg_check_tb;
  logic clk = 0;
  logic signed [17:0] a1; logic signed [7:0] b1; logic signed [16:0] a2; logic signed [17:0] b2;
  logic signed [25:0] p1r, p1n; logic signed [35:0] p2r, p2n;
  mult_wrap ref_model (.clk, .a1, .b1, .a2, .b2, .p1(p1r), .p2(p2r));
  mult_wrap_netlist netlist (.clk, .a1, .b1, .a2, .b2, .p1(p1n), .p2(p2n));
  int errors = 0, checks = 0;
  // compare the RTL and the netlist on random operands and the most negative ones
  initial begin
    for (int i = 0; i < 20000; i++) begin
      a1 = $urandom; b1 = $urandom; a2 = $urandom; b2 = $urandom;
      if (i % 97 == 0) begin a1 = 18'sh20000; b1 = 8'sh80; a2 = 17'sh10000; b2 = 18'sh20000; end
      #5 clk = 1; #5 clk = 0;
      if (i > 2) begin
        checks++;
        if (p1r !== p1n || p2r !== p2n) errors++;
      end
    end
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end
endmodule
