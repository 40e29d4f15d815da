// Delay-feedback butterfly
module back_sdf_stage #(
  parameter int SPAN     = 16,
  parameter int WIDTH    = 16,
  parameter bit TURN     = 1'b0,
  parameter int TURN_BIT = 0
) (
  input  logic                    clk, rst,
  input  logic                    tie_low, tie_high,
  input  logic                    in_valid,
  input  logic [4:0]              in_label,
  input  logic signed [WIDTH-1:0] in_re, in_im,
  output logic                    out_valid,
  output logic [4:0]              out_label,
  output logic signed [WIDTH:0]   out_re, out_im
);

  localparam int SLOT_BITS    = SPAN > 1 ? $clog2(SPAN) : 1;
  localparam int HALF_BIT     = $clog2(SPAN);
  localparam int DEPTH        = SPAN > 1 ? 16 : 1;
  localparam int ADDRESS_BITS = SPAN > 1 ? 4 : 1;

  logic signed [WIDTH:0]   held_re [DEPTH];
  logic signed [WIDTH:0]   held_im [DEPTH];
  logic [SPAN-1:0]         valid_line;
  logic [SLOT_BITS-1:0]    slot;
  logic [ADDRESS_BITS-1:0] address;
  logic                    second;
  logic signed [WIDTH:0]   a_re, a_im;

  // Pick the delay slot and the butterfly half from the label
  assign slot   = SPAN > 1 ? in_label[SLOT_BITS-1:0] : '0;
  assign second = in_label[HALF_BIT];
  assign a_re   = held_re[address];
  assign a_im   = held_im[address];

  // Fill the unused address bits of a short span from tie_low
  // A span of 2 to 8 still takes a whole 16-word LUT RAM, whose spare address pins would
  // otherwise be tied to the global ground net.
  assign address = ADDRESS_BITS'({{4{tie_low}}, slot});

  // Fold the -j turn of the later input into the adder signs
  logic signed [WIDTH:0] x_re, x_im, sum_re, sum_im, diff_re, diff_im;

  assign x_re = (WIDTH + 1)'(in_re);
  assign x_im = (WIDTH + 1)'(in_im);

  always_comb begin
    if (TURN && in_label[TURN_BIT]) begin
      sum_re  = a_re + x_im;
      diff_re = a_re - x_im;
      sum_im  = a_im - x_re;
      diff_im = a_im + x_re;
    end else begin
      sum_re  = a_re + x_re;
      diff_re = a_re - x_re;
      sum_im  = a_im + x_im;
      diff_im = a_im - x_im;
    end
  end

  // Emit the sum and keep the difference, or emit the kept difference and keep the input
  always_ff @(posedge clk) begin
    if (second) begin
      out_re <= sum_re;
      out_im <= sum_im;
    end else begin
      out_re <= a_re;
      out_im <= a_im;
    end
    out_label <= in_label - 5'(SPAN);
  end

  // Write the kept value, with tie_high as the LUT RAM write enable
  always_ff @(posedge clk) begin
    if (SPAN == 1 || tie_high) begin
      held_re[address] <= second ? diff_re : x_re;
      held_im[address] <= second ? diff_im : x_im;
    end
  end

  // Delay the valid bit by the span
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid_line <= '0;
      out_valid  <= 1'b0;
    end else begin
      out_valid  <= valid_line[SPAN-1];
      valid_line <= SPAN'({valid_line, in_valid});
    end
  end

endmodule
