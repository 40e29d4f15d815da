// Passband gain and fringe rotation
module back_rotator #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk, rst,
  input  logic                 in_valid, in_first,
  input  logic [4:0]           in_channel,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic signed [16:0]   in_re, in_im,
  input  logic [34:0]          phase,
  input  logic signed [32:0]   residual,
  input  logic                 gain_copy,
  input  logic                 gain_we,
  input  logic [4:0]           gain_addr,
  input  logic [16:0]          gain_wdata,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic signed [18:0]   out_re, out_im
);

  `include "gain_default.svh"
  `include "sine_quarter.svh"

  localparam int DEPTH = 11;

  // Keep the shadow and active gain tables as two pages of one LUT RAM
  // A write goes to the page that is not active after this edge, and the copy flips the page
  // of every entry written since the last copy. A write in the copy cycle waits for the next
  // copy. An entry reads as its default until its first copy after a reset, so a reset drops
  // the writes not yet copied.
  logic [16:0] gain_ram_0 [28], gain_ram_1 [28];
  logic [27:0] gain_page, gain_pending, gain_seeded;
  logic        gain_write, gain_flip, gain_target;

  assign gain_write  = gain_we && gain_addr < 5'd28;
  assign gain_flip   = gain_copy && gain_pending[gain_addr];
  assign gain_target = gain_flip ? gain_page[gain_addr] : !gain_page[gain_addr];

  // Keep each page in its own LUT RAM, so both are read without the page bit in the address
  always_ff @(posedge clk) begin
    if (gain_write && !gain_target) gain_ram_0[gain_addr] <= gain_wdata;
    if (gain_write && gain_target)  gain_ram_1[gain_addr] <= gain_wdata;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      gain_page    <= '0;
      gain_pending <= '0;
      gain_seeded  <= '0;
    end else begin
      for (int k = 0; k < 28; k++) begin
        if (gain_copy && gain_pending[k]) begin
          gain_page[k]   <= !gain_page[k];
          gain_seeded[k] <= 1'b1;
        end
        if (gain_write && gain_addr == 5'(k)) gain_pending[k] <= 1'b1;
        else if (gain_copy)                   gain_pending[k] <= 1'b0;
      end
    end
  end

  // Carry valid, tag and fine channel along the pipeline
  logic [DEPTH:1]        valid_line;
  logic [TAG_WIDTH-1:0]  tag_line [DEPTH:1];
  logic [4:0]            channel_line [3:1];
  logic signed [16:0]    re_line [7:1];
  logic signed [16:0]    im_line [7:1];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid_line <= '0;
    else     valid_line <= {valid_line[DEPTH-1:1], in_valid};
  end

  always_ff @(posedge clk) begin
    tag_line[1]     <= in_tag;
    channel_line[1] <= in_channel;
    re_line[1]      <= in_re;
    im_line[1]      <= in_im;
    for (int i = 2; i <= DEPTH; i++) tag_line[i] <= tag_line[i-1];
    for (int i = 2; i <= 3; i++) channel_line[i] <= channel_line[i-1];
    for (int i = 2; i <= 7; i++) begin
      re_line[i] <= re_line[i-1];
      im_line[i] <= im_line[i-1];
    end
  end

  // Step k * r across the frame, starting from k = -14
  logic signed [37:0] slope, slope_start;
  logic [34:0]        phase_offset;

  assign slope_start = (38'(residual) <<< 1) - (38'(residual) <<< 4);

  always_ff @(posedge clk) begin
    if (in_first) begin
      slope        <= slope_start;
      phase_offset <= phase;
    end else if (in_valid) begin
      slope        <= slope + 38'(residual);
    end
  end

  // Reduce theta to the 12-bit table index
  // verilator lint_off UNUSEDSIGNAL
  // The low bits of theta only carry into the index.
  logic [34:0] theta_offset;
  // verilator lint_on UNUSEDSIGNAL
  logic [11:0] index;

  assign theta_offset = phase_offset + slope[36:2];

  always_ff @(posedge clk) index <= theta_offset[34:23];

  // Read the quarter-wave table at i and 1023 - i
  logic [16:0] sine_rom [1024];
  logic [16:0] rising, falling, rising_held, falling_held;
  logic [1:0]  quadrant, quadrant_held;

  initial begin
    for (int i = 0; i < 1024; i++) sine_rom[i] = SINE_QUARTER[i];
  end

  always_ff @(posedge clk) begin
    rising   <= sine_rom[index[9:0]];
    falling  <= sine_rom[~index[9:0]];
    quadrant <= index[11:10];
  end

  // Register the table outputs, because the block RAM clock-to-output delay is long
  always_ff @(posedge clk) begin
    rising_held   <= rising;
    falling_held  <= falling;
    quadrant_held <= quadrant;
  end

  // Read the gain of the fine channel one cycle ahead of the multipliers
  logic [16:0] gain_held;

  always_ff @(posedge clk) begin
    gain_held <= !gain_seeded[channel_line[3]] ? GAIN_DEFAULT[channel_line[3]] :
                 gain_page[channel_line[3]] ? gain_ram_1[channel_line[3]] : gain_ram_0[channel_line[3]];
  end

  // Unfold cos and sin by quadrant
  logic signed [17:0] cosine, sine;

  // The operands are registered inside the multipliers.
  always_comb begin
    case (quadrant_held)
      2'd0:    begin cosine =  18'(falling_held); sine =  18'(rising_held);  end
      2'd1:    begin cosine = -18'(rising_held);  sine =  18'(falling_held); end
      2'd2:    begin cosine = -18'(falling_held); sine = -18'(rising_held);  end
      default: begin cosine =  18'(rising_held);  sine = -18'(falling_held); end
    endcase
  end

  // Scale by the gain to form K
  logic signed [35:0] gain_cosine, gain_sine;
  logic signed [35:0] round_cosine, round_sine;
  logic signed [16:0] k_re, k_im;

  mult_reg #(.A_WIDTH(18), .B_WIDTH(18), .P_WIDTH(36)) multiply_cosine (
    .clk (clk), .a (signed'({1'b0, gain_held})), .b (cosine), .p (gain_cosine));
  mult_reg #(.A_WIDTH(18), .B_WIDTH(18), .P_WIDTH(36)) multiply_sine (
    .clk (clk), .a (signed'({1'b0, gain_held})), .b (sine), .p (gain_sine));

  assign round_cosine = gain_cosine + 36'sd131072;
  assign round_sine   = 36'sd131072 - gain_sine;

  always_ff @(posedge clk) begin
    k_re <= 17'(round_cosine >>> 18);
    k_im <= 17'(round_sine >>> 18);
  end

  // Form the pre-sums of the three-multiplier product
  logic signed [16:0] coefficient_re, x_re, x_im;
  logic signed [17:0] coefficient_sum, coefficient_diff, x_sum;

  always_comb begin
    coefficient_re   = k_re;
    coefficient_sum  = 18'(k_re) + 18'(k_im);
    coefficient_diff = 18'(k_im) - 18'(k_re);
    x_re             = re_line[7];
    x_im             = im_line[7];
    x_sum            = 18'(re_line[7]) + 18'(im_line[7]);
  end

  // Multiply and round by 2^15
  logic signed [35:0] product_1, product_2, product_3;
  logic signed [36:0] rotated_re, rotated_im;
  logic signed [36:0] round_re, round_im;

  mult_reg #(.A_WIDTH(17), .B_WIDTH(18), .P_WIDTH(36)) multiply_1 (
    .clk (clk), .a (coefficient_re), .b (x_sum), .p (product_1));
  mult_reg #(.A_WIDTH(17), .B_WIDTH(18), .P_WIDTH(36)) multiply_2 (
    .clk (clk), .a (x_im), .b (coefficient_sum), .p (product_2));
  mult_reg #(.A_WIDTH(17), .B_WIDTH(18), .P_WIDTH(36)) multiply_3 (
    .clk (clk), .a (x_re), .b (coefficient_diff), .p (product_3));

  always_ff @(posedge clk) begin
    rotated_re <= 37'(product_1) - 37'(product_2);
    rotated_im <= 37'(product_1) + 37'(product_3);
  end

  assign round_re = rotated_re + 37'sd16384;
  assign round_im = rotated_im + 37'sd16384;

  always_ff @(posedge clk) begin
    out_re <= 19'(round_re >>> 15);
    out_im <= 19'(round_im >>> 15);
  end

  assign out_valid = valid_line[DEPTH];
  assign out_tag   = tag_line[DEPTH];

endmodule
