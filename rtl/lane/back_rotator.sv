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
  input  logic                 in_bank,
  input  logic                 gain_copy, gain_copy_bank,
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

  // Carry valid, tag and fine channel along the pipeline
  logic [DEPTH:1]        valid_line;
  logic [TAG_WIDTH-1:0]  tag_line [DEPTH:1];
  logic [4:0]            channel_line [3:1];
  logic                  bank_line [3:1];
  logic signed [16:0]    re_line [7:1];
  logic signed [16:0]    im_line [7:1];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) valid_line <= '0;
    else     valid_line <= {valid_line[DEPTH-1:1], in_valid};
  end

  always_ff @(posedge clk) begin
    tag_line[1]     <= in_tag;
    channel_line[1] <= in_channel;
    bank_line[1]    <= in_bank;
    re_line[1]      <= in_re;
    im_line[1]      <= in_im;
    for (int i = 2; i <= DEPTH; i++) tag_line[i] <= tag_line[i-1];
    for (int i = 2; i <= 3; i++) begin
      channel_line[i] <= channel_line[i-1];
      bank_line[i]    <= bank_line[i-1];
    end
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

  // Keep the gain shadow and one active table per block bank in three pages of LUT RAM
  // A copy fills the bank of the next block, and every sample reads the bank of its own
  // block. The frames of a block cut short by a timebase load, which are still here when the
  // next block's gains are copied, therefore keep their gains.
  logic [16:0] gain_data [3];
  logic [1:0]  gain_page [2];
  logic [1:0]  gain_seeded;

  paged_table #(.DEPTH(28), .WIDTH(17), .BANKS(2)) gain_table (
    .clk, .rst,
    .copy(gain_copy), .copy_bank(gain_copy_bank),
    .write(gain_we), .write_address(gain_addr), .write_data(gain_wdata),
    .read_address(channel_line[3]),
    .read_data(gain_data), .read_page(gain_page), .read_seeded(gain_seeded)
  );

  // Read the gain of the fine channel one cycle ahead of the multipliers
  logic [16:0] gain_held;

  always_ff @(posedge clk) begin
    gain_held <= !gain_seeded[bank_line[3]] ? GAIN_DEFAULT[channel_line[3]] : gain_data[gain_page[bank_line[3]]];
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

  // Drive the multiplier controls from a local tie pair
  logic tie_low, tie_high;

  tie_pair ties (.clk, .rst, .tie_low, .tie_high);

  // Scale by the gain to form K
  logic signed [35:0] gain_cosine, gain_sine;
  logic signed [35:0] round_cosine, round_sine;
  logic signed [16:0] k_re, k_im;

  mult_reg #(.A_WIDTH(18), .B_WIDTH(18), .P_WIDTH(36)) multiply_cosine (
    .clk (clk), .a (signed'({1'b0, gain_held})), .b (cosine),
    .tie_low (tie_low), .tie_high (tie_high), .p (gain_cosine));
  mult_reg #(.A_WIDTH(18), .B_WIDTH(18), .P_WIDTH(36)) multiply_sine (
    .clk (clk), .a (signed'({1'b0, gain_held})), .b (sine),
    .tie_low (tie_low), .tie_high (tie_high), .p (gain_sine));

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
    .clk (clk), .a (coefficient_re), .b (x_sum),
    .tie_low (tie_low), .tie_high (tie_high), .p (product_1));
  mult_reg #(.A_WIDTH(17), .B_WIDTH(18), .P_WIDTH(36)) multiply_2 (
    .clk (clk), .a (x_im), .b (coefficient_sum),
    .tie_low (tie_low), .tie_high (tie_high), .p (product_2));
  mult_reg #(.A_WIDTH(17), .B_WIDTH(18), .P_WIDTH(36)) multiply_3 (
    .clk (clk), .a (x_re), .b (coefficient_diff),
    .tie_low (tie_low), .tie_high (tie_high), .p (product_3));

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

`ifndef SYNTHESIS
  // Check that a copy never refills a bank that samples ahead of the gain read still need
  // The table takes the copy a cycle after gain_copy, at its entry register.
  always_ff @(posedge clk or posedge rst) begin
    if (!rst && gain_table.entry_copy && ((in_valid && in_bank == gain_table.entry_bank) ||
                                          (valid_line[1] && bank_line[1] == gain_table.entry_bank) ||
                                          (valid_line[2] && bank_line[2] == gain_table.entry_bank)))
      $error("back_rotator: gains copied into bank %0d while its samples are ahead of the gain read",
             gain_table.entry_bank);
  end
`endif

endmodule
