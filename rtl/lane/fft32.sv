// 32-point radix-2^2 streaming FFT
module fft32 (
  input  logic               clk, rst,
  input  logic               in_valid, in_sop,
  input  logic signed [15:0] in_re, in_im,
  output logic               out_valid,
  output logic [4:0]         out_label,
  output logic [4:0]         out_bin,
  output logic signed [16:0] out_re, out_im
);

  `include "fft_twiddle.svh"

  // Drive the constant pins from a local tie pair
  logic tie_low, tie_high;

  tie_pair ties (.clk, .rst, .tie_low, .tie_high);

  // Delay the input by 16 cycles when a frame starts half a period off the grid
  // A timebase load that cuts a block short can start the next block 16 cycles off the
  // 32-cycle grid while the last frames are still in the butterflies. Their kept values
  // would then leave with labels of the wrong half, so the new block is moved onto the
  // grid instead, and the delay is dropped once 16 idle cycles have emptied it.
  logic [4:0]         label_next, label_in;
  logic               delay_on, delay_start, delay_use, delay_end;
  logic [3:0]         delay_index;
  logic [33:0]        delay_line [16];
  logic [33:0]        delayed;
  logic               entry_valid, entry_sop;
  logic signed [15:0] entry_re, entry_im;
  logic [4:0]         idle_cycles;
  logic [6:0]         in_flight;
  logic               pipeline_busy;

  // The input would take label label_in + 1 one cycle later, at the entry register.
  assign delayed     = delay_line[delay_index];
  assign delay_start = !delay_on && in_valid && in_sop && label_in == 5'd15 && idle_cycles == 5'd16 &&
                       pipeline_busy;
  assign delay_use   = delay_on || delay_start;
  assign delay_end   = delay_on && !in_valid && idle_cycles >= 5'd15;

  always_ff @(posedge clk) begin
    if (tie_high) delay_line[delay_index] <= {in_valid, in_valid && in_sop, in_re, in_im};
    {entry_re, entry_im}    <= delay_use ? delayed[31:0] : {in_re, in_im};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      delay_on    <= 1'b0;
      delay_index <= '0;
      idle_cycles <= 5'd16;
      entry_valid <= 1'b0;
      entry_sop   <= 1'b0;
    end else begin
      entry_valid <= delay_use ? delayed[33] : in_valid;
      entry_sop   <= delay_use ? delayed[32] : in_valid && in_sop;
      delay_index <= delay_index + 4'd1;
      idle_cycles <= in_valid ? 5'd0 : idle_cycles + 5'(idle_cycles < 5'd16);
      if (delay_start)    delay_on <= 1'b1;
      else if (delay_end) delay_on <= 1'b0;
    end
  end

  // Count the points inside the butterflies
  // The count is kept at the input, where delay_start reads it, and follows a copy of out_valid
  // that is made there. A count beside the output would put logic at both ends of the long
  // route back to the input. Both copies carry keep, or synthesis merges them.
  logic leaving, f_valid;

  assign pipeline_busy = in_flight != 7'd0;

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) leaving <= 1'b0;
    else     leaving <= f_valid;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) in_flight <= '0;
    else     in_flight <= in_flight + 7'(entry_valid) - 7'(leaving);
  end

  // Label every cycle, restarting at each frame
  assign label_in = entry_sop ? 5'd0 : label_next;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) label_next <= 5'd0;
    else     label_next <= label_in + 5'd1;
  end

  // Run butterfly stages 1 and 2
  logic               a_valid, b_valid;
  logic [4:0]         a_label, b_label;
  logic signed [16:0] a_re, a_im;
  logic signed [17:0] b_re, b_im;

  back_sdf_stage #(.SPAN(16), .WIDTH(16)) stage1 (
    .clk, .rst, .tie_low, .tie_high,
    .in_valid(entry_valid), .in_label(label_in), .in_re(entry_re), .in_im(entry_im),
    .out_valid(a_valid), .out_label(a_label), .out_re(a_re), .out_im(a_im));

  back_sdf_stage #(.SPAN(8), .WIDTH(17), .TURN(1'b1), .TURN_BIT(4)) stage2 (
    .clk, .rst, .tie_low, .tie_high,
    .in_valid(a_valid), .in_label(a_label), .in_re(a_re), .in_im(a_im),
    .out_valid(b_valid), .out_label(b_label), .out_re(b_re), .out_im(b_im));

  // Scale by 4 and find the twiddle exponent
  logic signed [16:0] h_re, h_im;
  logic [4:0]         h_exponent;
  logic signed [17:0] b_round_re, b_round_im;

  assign b_round_re = b_re + 18'sd2;
  assign b_round_im = b_im + 18'sd2;

  always_ff @(posedge clk) begin
    h_re       <= 17'(b_round_re >>> 2);
    h_im       <= 17'(b_round_im >>> 2);
    h_exponent <= (b_label[4] ? 5'(b_label[2:0]) : 5'd0) + (b_label[3] ? 5'(b_label[2:0]) << 1 : 5'd0);
  end

  // Form the pre-sums and fetch the coefficient
  // All six operands are registered in the fabric, ahead of the multipliers' own input
  // registers, because the multipliers sit in a DSP row away from this logic. Only a route
  // then lies between the two.
  logic signed [16:0] x_re, x_im, c_re;
  logic signed [17:0] x_sum, c_sum, c_diff;

  always_ff @(posedge clk) begin
    x_re   <= h_re;
    x_im   <= h_im;
    x_sum  <= 18'(h_re) + 18'(h_im);
    c_re   <= FFT_TWIDDLE_RE[h_exponent];
    c_sum  <= 18'(FFT_TWIDDLE_RE[h_exponent]) + 18'(FFT_TWIDDLE_IM[h_exponent]);
    c_diff <= 18'(FFT_TWIDDLE_IM[h_exponent]) - 18'(FFT_TWIDDLE_RE[h_exponent]);
  end

  // Multiply in three-multiplier form
  logic signed [35:0] product_1, product_2, product_3;
  logic signed [36:0] twiddled_re, twiddled_im;
  logic signed [16:0] t_re, t_im;
  logic signed [36:0] t_round_re, t_round_im;

  mult_reg #(.A_WIDTH(17), .B_WIDTH(18), .P_WIDTH(36)) multiply_1 (
    .clk, .a(c_re), .b(x_sum), .tie_low, .tie_high, .p(product_1));
  mult_reg #(.A_WIDTH(17), .B_WIDTH(18), .P_WIDTH(36)) multiply_2 (
    .clk, .a(x_im), .b(c_sum), .tie_low, .tie_high, .p(product_2));
  mult_reg #(.A_WIDTH(17), .B_WIDTH(18), .P_WIDTH(36)) multiply_3 (
    .clk, .a(x_re), .b(c_diff), .tie_low, .tie_high, .p(product_3));

  // Take the products into the fabric before adding them
  logic signed [35:0] held_1, held_2, held_3;

  always_ff @(posedge clk) begin
    held_1 <= product_1;
    held_2 <= product_2;
    held_3 <= product_3;
  end

  always_ff @(posedge clk) begin
    twiddled_re <= 37'(held_1) - 37'(held_2);
    twiddled_im <= 37'(held_1) + 37'(held_3);
  end

  assign t_round_re = twiddled_re + 37'sd32768;
  assign t_round_im = twiddled_im + 37'sd32768;

  always_ff @(posedge clk) begin
    t_re <= 17'(t_round_re >>> 16);
    t_im <= 17'(t_round_im >>> 16);
  end

  // Carry valid and label past the twiddle
  localparam int TWIDDLE_DEPTH = 7;
  logic [TWIDDLE_DEPTH-1:0] twiddle_valid;
  logic [4:0]               twiddle_label [TWIDDLE_DEPTH];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) twiddle_valid <= '0;
    else     twiddle_valid <= {twiddle_valid[TWIDDLE_DEPTH-2:0], b_valid};
  end

  always_ff @(posedge clk) begin
    twiddle_label[0] <= b_label;
    for (int i = 1; i < TWIDDLE_DEPTH; i++) twiddle_label[i] <= twiddle_label[i-1];
  end

  // Run butterfly stages 3 and 4
  logic               d_valid, g_valid;
  logic [4:0]         d_label, g_label;
  logic signed [17:0] d_re, d_im;
  logic signed [18:0] g_re, g_im;

  back_sdf_stage #(.SPAN(4), .WIDTH(17)) stage3 (
    .clk, .rst, .tie_low, .tie_high,
    .in_valid(twiddle_valid[TWIDDLE_DEPTH-1]), .in_label(twiddle_label[TWIDDLE_DEPTH-1]),
    .in_re(t_re), .in_im(t_im),
    .out_valid(d_valid), .out_label(d_label), .out_re(d_re), .out_im(d_im));

  back_sdf_stage #(.SPAN(2), .WIDTH(18), .TURN(1'b1), .TURN_BIT(2)) stage4 (
    .clk, .rst, .tie_low, .tie_high,
    .in_valid(d_valid), .in_label(d_label), .in_re(d_re), .in_im(d_im),
    .out_valid(g_valid), .out_label(g_label), .out_re(g_re), .out_im(g_im));

  // Form a + b and b - a for the W8 rotation
  logic signed [18:0] w_a, w_b;
  logic signed [19:0] w_sum, w_diff;
  logic [1:0]         w_exponent;
  logic               w_rotate;

  always_ff @(posedge clk) begin
    w_a        <= g_re;
    w_b        <= g_im;
    w_sum      <= 20'(g_re) + 20'(g_im);
    w_diff     <= 20'(g_im) - 20'(g_re);
    w_exponent <= {g_label[1], g_label[2]};
    w_rotate   <= g_label[0];
  end

  // Multiply by 46341 = 2^15 + 2^13 + 2^12 + 2^10 + 2^8 + 2^2 + 1 in two adder levels
  logic signed [35:0] sum_part [3];
  logic signed [35:0] diff_part [3];
  logic signed [35:0] sum_product, diff_product;
  logic signed [18:0] s_a, s_b, p_a, p_b;
  logic [1:0]         s_exponent, p_exponent;
  logic               s_rotate, p_rotate;

  function automatic logic signed [35:0] shifted(input logic signed [19:0] x, input int amount);
    return 36'(x) <<< amount;
  endfunction

  always_ff @(posedge clk) begin
    sum_part[0]  <= shifted(w_sum, 15) + shifted(w_sum, 13);
    sum_part[1]  <= shifted(w_sum, 12) + shifted(w_sum, 10);
    sum_part[2]  <= shifted(w_sum, 8) + shifted(w_sum, 2) + 36'(w_sum);
    diff_part[0] <= shifted(w_diff, 15) + shifted(w_diff, 13);
    diff_part[1] <= shifted(w_diff, 12) + shifted(w_diff, 10);
    diff_part[2] <= shifted(w_diff, 8) + shifted(w_diff, 2) + 36'(w_diff);
    s_a          <= w_a;
    s_b          <= w_b;
    s_exponent   <= w_exponent;
    s_rotate     <= w_rotate;

    sum_product  <= sum_part[0] + sum_part[1] + sum_part[2];
    diff_product <= diff_part[0] + diff_part[1] + diff_part[2];
    p_a          <= s_a;
    p_b          <= s_b;
    p_exponent   <= s_exponent;
    p_rotate     <= s_rotate;
  end

  // Round the products and select the rotated value
  logic signed [35:0] round_sum, round_diff, round_neg_sum;
  logic signed [19:0] m_sum, m_diff, m_neg_sum;
  logic signed [19:0] r_re, r_im;

  assign round_sum     = sum_product + 36'sd32768;
  assign round_diff    = diff_product + 36'sd32768;
  assign round_neg_sum = 36'sd32768 - sum_product;
  assign m_sum         = 20'(round_sum >>> 16);
  assign m_diff        = 20'(round_diff >>> 16);
  assign m_neg_sum     = 20'(round_neg_sum >>> 16);

  always_ff @(posedge clk) begin
    case ({p_rotate, p_exponent})
      3'b101:  begin r_re <= m_sum;       r_im <= m_diff;       end
      3'b110:  begin r_re <= 20'(p_b);    r_im <= -20'(p_a);    end
      3'b111:  begin r_re <= m_diff;      r_im <= m_neg_sum;    end
      default: begin r_re <= 20'(p_a);    r_im <= 20'(p_b);     end
    endcase
  end

  // Carry valid and label past the W8 rotation
  localparam int ROTATE_DEPTH = 4;
  logic [ROTATE_DEPTH-1:0] rotate_valid;
  logic [4:0]              rotate_label [ROTATE_DEPTH];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) rotate_valid <= '0;
    else     rotate_valid <= {rotate_valid[ROTATE_DEPTH-2:0], g_valid};
  end

  always_ff @(posedge clk) begin
    rotate_label[0] <= g_label;
    for (int i = 1; i < ROTATE_DEPTH; i++) rotate_label[i] <= rotate_label[i-1];
  end

  // Run butterfly stage 5
  logic [4:0]         f_label;
  logic signed [20:0] f_re, f_im;

  back_sdf_stage #(.SPAN(1), .WIDTH(20)) stage5 (
    .clk, .rst, .tie_low, .tie_high,
    .in_valid(rotate_valid[ROTATE_DEPTH-1]), .in_label(rotate_label[ROTATE_DEPTH-1]),
    .in_re(r_re), .in_im(r_im),
    .out_valid(f_valid), .out_label(f_label), .out_re(f_re), .out_im(f_im));

  // Round by 8 and saturate to 17 bits
  function automatic logic signed [16:0] scale_out(input logic signed [20:0] f);
    logic signed [20:0] rounded;
    rounded = (f + 21'sd4) >>> 3;
    if (rounded > 21'sd65535)       return 17'sd65535;
    else if (rounded < -21'sd65535) return -17'sd65535;
    else                            return 17'(rounded);
  endfunction

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) out_valid <= 1'b0;
    else     out_valid <= f_valid;
  end

  always_ff @(posedge clk) begin
    out_label <= f_label;
    out_bin   <= {f_label[0], f_label[1], f_label[2], f_label[3], f_label[4]};
    out_re    <= scale_out(f_re);
    out_im    <= scale_out(f_im);
  end

`ifndef SYNTHESIS
  // Check that a frame reaches the butterflies off the 32-cycle grid only when they are empty
  always_ff @(posedge clk or posedge rst) begin
    if (!rst && entry_valid && entry_sop && label_next != 5'd0 && pipeline_busy)
      $error("fft32: frame starts at label %0d while %0d points are in flight", label_next, in_flight);
  end
`endif

endmodule
