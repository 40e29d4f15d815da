// Polyphase filter taps
module front_filter #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [4:0]           in_point,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic signed [7:0]    tap_re [8],
  input  logic signed [7:0]    tap_im [8],
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic signed [15:0]   out_re,
  output logic signed [15:0]   out_im
);

  `include "pfb_prototype.svh"

  localparam int LATENCY = 9;

  logic signed [17:0] coefficient [8];
  logic signed [7:0]  operand_re [8], operand_im [8];
  logic signed [25:0] product_re [8], product_im [8];
  logic signed [25:0] product_re_q [8], product_im_q [8];
  logic signed [26:0] pair_re [4], pair_im [4];
  logic signed [27:0] quad_re [2], quad_im [2];
  logic signed [28:0] sum_re, sum_im;

  logic [LATENCY-1:0]   valid_pipe;
  logic [TAG_WIDTH-1:0] tag_pipe [LATENCY];

  logic signed [18:0] rounded_re, rounded_im;

  function automatic logic signed [15:0] saturate(input logic signed [18:0] rounded);
    if (rounded > 19'sd32767)       return 16'sd32767;
    else if (rounded < -19'sd32767) return -16'sd32767;
    else                            return rounded[15:0];
  endfunction

  // Look up coefficients beside a copy of the samples
  // The table and both operands are registered in the fabric, so that only a route is left in
  // front of the multipliers' input registers.
  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      coefficient[q] <= PFB_PROTOTYPE[32 * q + int'(in_point)];
      operand_re[q]  <= tap_re[q];
      operand_im[q]  <= tap_im[q];
    end
  end

  // Drive the multiplier controls from a local tie pair
  logic tie_low, tie_high;

  tie_pair ties (.clk, .rst, .tie_low, .tie_high);

  // Multiply in the multiplier blocks' own operand and product registers
  for (genvar q = 0; q < 8; q++) begin : g_tap
    mult_reg #(.A_WIDTH(18), .B_WIDTH(8), .P_WIDTH(26)) multiply_re (
      .clk      (clk),
      .a        (coefficient[q]),
      .b        (operand_re[q]),
      .tie_low  (tie_low),
      .tie_high (tie_high),
      .p        (product_re[q])
    );

    mult_reg #(.A_WIDTH(18), .B_WIDTH(8), .P_WIDTH(26)) multiply_im (
      .clk      (clk),
      .a        (coefficient[q]),
      .b        (operand_im[q]),
      .tie_low  (tie_low),
      .tie_high (tie_high),
      .p        (product_im[q])
    );
  end

  // register the products once more
  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      product_re_q[q] <= product_re[q];
      product_im_q[q] <= product_im[q];
    end
  end

  // Sum the eight taps exactly
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      pair_re[k] <= 27'(product_re_q[2 * k]) + 27'(product_re_q[2 * k + 1]);
      pair_im[k] <= 27'(product_im_q[2 * k]) + 27'(product_im_q[2 * k + 1]);
    end
    for (int k = 0; k < 2; k++) begin
      quad_re[k] <= 28'(pair_re[2 * k]) + 28'(pair_re[2 * k + 1]);
      quad_im[k] <= 28'(pair_im[2 * k]) + 28'(pair_im[2 * k + 1]);
    end
    sum_re <= 29'(quad_re[0]) + 29'(quad_re[1]);
    sum_im <= 29'(quad_im[0]) + 29'(quad_im[1]);
  end

  // Round, then saturate
  always_ff @(posedge clk) begin
    rounded_re <= 19'((sum_re + 29'sd512) >>> 10);
    rounded_im <= 19'((sum_im + 29'sd512) >>> 10);
    out_re     <= saturate(rounded_re);
    out_im     <= saturate(rounded_im);
  end

  // Delay the tag with the data
  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid_pipe <= '0;
    else     valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= in_tag;
    for (int k = 1; k < LATENCY; k++) tag_pipe[k] <= tag_pipe[k - 1];
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_tag   = tag_pipe[LATENCY-1];

endmodule
