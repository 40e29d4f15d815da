// Lane back end
module lane_back import bv_pkg::*; #(
  // The lane number and the block and delay fields of the parameters go unused, because
  // blocks are delimited by stream 0 and frames take their block number from v_block.
  // verilator lint_off UNUSEDPARAM
  parameter int LANE = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic               clk, rst,
  input  logic               table_start,
  // verilator lint_off UNUSEDSIGNAL
  input  beam_param_t        blk_param,
  // verilator lint_on UNUSEDSIGNAL
  input  logic               v_valid, v_sop, v_eop,
  input  logic [1:0]         v_first,
  input  logic [6:0]         v_stream,
  input  logic signed [15:0] v_re, v_im,
  input  logic               v_data_valid,
  input  logic [31:0]        v_block,
  input  logic [3:0]         requant_shift,
  input  logic               chan_we,
  input  logic [5:0]         chan_addr,
  input  logic [8:0]         chan_wdata,
  input  logic               gain_we,
  input  logic [4:0]         gain_addr,
  input  logic [16:0]        gain_wdata,
  output logic               txf_valid,
  output logic               txf_first,
  output logic [31:0]        txf_data,
  output logic               txf_commit,
  output logic [31:0]        txf_block,
  output logic [5:0]         txf_slot,
  output logic [7:0]         txf_flags,
  input  logic               txf_ready,
  output logic               saturation_inc, tx_frame_inc, overflow_inc
);

  // Drive the spare residual RAM address bits from a local tie pair
  logic tie_low;

  /* verilator lint_off PINCONNECTEMPTY */
  tie_pair ties (.clk, .rst, .tie_low, .tie_high ());
  /* verilator lint_on PINCONNECTEMPTY */

  // Keep the shadow and active channel tables as two pages of LUT RAM
  logic [8:0] channel_data [2];
  logic       channel_page [1];
  logic       channel_seeded;
  logic [8:0] channel_read;
  logic       table_written, load_pending;

  paged_table #(.DEPTH(48), .WIDTH(9)) channel_table (
    .clk, .rst,
    .copy(table_start), .copy_bank(1'b0),
    .write(chan_we), .write_address(chan_addr), .write_data(chan_wdata),
    .read_address(v_stream[6:1]),
    .read_data(channel_data), .read_page(channel_page), .read_seeded(channel_seeded)
  );

`ifndef SYNTHESIS
  // Show the shadow and active tables as flip-flop tables would hold them, for testbenches
  // verilator lint_off UNUSEDSIGNAL
  logic [8:0] channel_shadow [48];
  logic [8:0] channel [48];
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    for (int ch = 0; ch < 48; ch++) begin
      channel[ch]        = channel_table.bank_live[0][ch] ? channel_table.bank_value[0][ch] : 9'd0;
      channel_shadow[ch] = channel_table.shadow_known[ch] ? channel_table.shadow_value[ch] : 9'd0;
    end
  end
`endif

  // Read the channel of the entering stream, two cycles after its first point
  // Both pages and the entry's flags are taken in the first cycle, which is the table state of
  // a read in that cycle, and the page is picked in the second.
  logic [8:0] channel_low, channel_high;
  logic       channel_high_page, channel_live;

  always_ff @(posedge clk) begin
    channel_low       <= channel_data[0];
    channel_high      <= channel_data[1];
    channel_high_page <= channel_page[0];
    channel_live      <= channel_seeded;
    channel_read      <= !channel_live ? 9'd0 : channel_high_page ? channel_high : channel_low;
  end

  // Latch the block parameters at the first frame of each block
  // Two banks hold the residual and flags, so the frames of a block cut short by a
  // timebase load still leave with their own values while the next block enters.
  logic               frame_start;
  logic               block_load;
  logic               block_bank;
  logic signed [32:0] bank_residual [16];
  logic [2:0]         bank_flags [2];
  logic [34:0]        block_tau, block_delta;

  assign frame_start = v_valid && v_sop;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      block_load    <= 1'b0;
      block_bank    <= 1'b0;
      table_written <= 1'b0;
      load_pending  <= 1'b1;
    end else begin
      if (v_first[0]) begin
        block_load <= blk_param.load || load_pending;
        block_bank <= !block_bank;
      end

      // Mark a table write for the next copy, which then forces the absolute phase
      if (table_start)  table_written <= chan_we;
      else if (chan_we) table_written <= 1'b1;
      if (table_start && table_written) load_pending <= 1'b1;
      else if (v_first[0])              load_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (v_first[0]) begin
      bank_residual[{{3{tie_low}}, !block_bank}] <= blk_param.r;
      bank_flags[!block_bank] <= {blk_param.clamp, blk_param.noset, blk_param.expired};
    end
    if (v_first[1]) begin
      block_tau   <= blk_param.tau35;
      block_delta <= blk_param.delta35;
    end
  end

  // Compute the phase of each stream while its points enter the FFT
  logic        phase_busy;
  logic [34:0] phase;

  back_phase phase_state (
    .clk, .rst,
    .block_start(v_first[0]),
    .start(frame_start),
    .stream(v_stream),
    .channel(channel_read),
    .load(block_load),
    .tau35(block_tau),
    .delta35(block_delta),
    .busy(phase_busy),
    .phase
  );

  // Queue each frame's header and phase at its last point
  // The tag RAMs are addressed by the whole 4-bit queue pointers, so they fill a 16-word LUT
  // RAM with no address pin tied to ground. The queue never holds more than 8 frames.
  logic [6:0]  frame_stream;
  logic        frame_open;
  logic [3:0]  tag_write, tag_rotate, tag_out;
  logic [34:0] tag_phase [16];
  logic [40:0] tag_header [16];
  logic        tag_push, rotate_done, out_done;

  assign tag_push = v_valid && v_eop;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_open <= 1'b0;
      tag_write  <= '0;
    end else begin
      if (frame_start) frame_open <= 1'b1;
      else if (tag_push) frame_open <= 1'b0;
      if (tag_push) tag_write <= tag_write + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) frame_stream <= v_stream;
    if (tag_push) begin
      tag_phase[tag_write]  <= phase;
      tag_header[tag_write] <= {block_bank, frame_stream, v_data_valid, v_block};
    end
  end

  // Transform each frame
  logic               fft_valid;
  logic [4:0]         fft_label, fft_bin;
  logic signed [16:0] fft_re, fft_im;

  fft32 fft (
    .clk, .rst,
    .in_valid(v_valid), .in_sop(frame_start), .in_re(v_re), .in_im(v_im),
    .out_valid(fft_valid), .out_label(fft_label), .out_bin(fft_bin),
    .out_re(fft_re), .out_im(fft_im)
  );

  // Write bins in bit-reversed order into alternate halves of the reorder buffer
  logic [33:0] reorder_ram [64];
  logic        write_half, frame_done, done_half;

  always_ff @(posedge clk) begin
    if (fft_valid) reorder_ram[{write_half, fft_bin}] <= {fft_re, fft_im};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_half <= 1'b0;
      frame_done <= 1'b0;
      done_half  <= 1'b0;
    end else begin
      frame_done <= fft_valid && fft_label == 5'd31;
      done_half  <= write_half;
      if (fft_valid && fft_label == 5'd31) write_half <= ~write_half;
    end
  end

  // Read the kept bins f = 18..31, 0..13 of a completed frame
  logic       reading, read_half, read_bank, select_bank;
  logic [3:0] tag_next;
  logic [4:0] read_channel;
  logic       select_valid, select_first, select_last;
  logic [4:0] select_channel;
  logic [33:0] select_x;

  assign rotate_done = reading && read_channel == 5'd27;
  assign tag_next    = rotate_done ? tag_rotate + 4'd1 : tag_rotate;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reading      <= 1'b0;
      read_half    <= 1'b0;
      read_bank    <= 1'b0;
      read_channel <= '0;
      select_valid <= 1'b0;
      tag_rotate   <= '0;
    end else begin
      select_valid <= reading;
      if (frame_done) begin
        reading      <= 1'b1;
        read_half    <= done_half;
        read_bank    <= tag_header[tag_next][40];
        read_channel <= '0;
      end else if (reading) begin
        reading      <= !rotate_done;
        read_channel <= read_channel + 5'd1;
      end
      if (rotate_done) tag_rotate <= tag_rotate + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    select_x       <= reorder_ram[{read_half, read_channel + 5'd18}];
    select_channel <= read_channel;
    select_bank    <= read_bank;
    select_first   <= read_channel == 5'd0;
    select_last    <= read_channel == 5'd27;
  end

  // Copy the gains one cycle after the block start into the bank of the next block
  // The frames of a block cut short by a timebase load read their own bank while the next
  // block's gains are copied, as the residual and the shift do.
  logic copy_start, copy_bank;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      copy_start <= 1'b0;
      copy_bank  <= 1'b1;
    end else begin
      copy_start <= table_start;
      copy_bank  <= !block_bank;
    end
  end

  // Rotate by the gain and the fringe phase
  logic               rotated_valid;
  logic [7:0]         rotated_tag;
  logic signed [18:0] rotated_re, rotated_im;

  back_rotator #(.TAG_WIDTH(8)) rotator (
    .clk, .rst,
    .in_valid(select_valid),
    .in_first(select_valid && select_first),
    .in_channel(select_channel),
    .in_tag({select_bank, select_first, select_last, select_channel}),
    .in_re(signed'(select_x[33:17])),
    .in_im(signed'(select_x[16:0])),
    .phase(tag_phase[tag_rotate]),
    .residual(bank_residual[{{3{tie_low}}, select_bank}]),
    .in_bank(select_bank),
    .gain_copy(copy_start), .gain_copy_bank(copy_bank),
    .gain_we, .gain_addr, .gain_wdata,
    .out_valid(rotated_valid),
    .out_tag(rotated_tag),
    .out_re(rotated_re),
    .out_im(rotated_im)
  );

  // Take the shift at the block start of the timebase into the bank of the next block
  // The bank keeps the frames of a block cut short by a timebase load on their own shift.
  // The shift and the bank enables are registered at table_start and written a cycle later,
  // because block_bank changes only at the first point of a block, long after table_start.
  logic [3:0]  shift_bank [2];
  logic [19:0] half_bank [2];
  logic [3:0]  shift_held;
  logic [19:0] half_held;
  logic [1:0]  bank_take;

  always_ff @(posedge clk) begin
    shift_held <= requant_shift;
    half_held  <= requant_shift == 4'd0 ? 20'd0 : 20'd1 << (requant_shift - 4'd1);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bank_take <= '0;
      for (int b = 0; b < 2; b++) begin
        shift_bank[b] <= 4'd4;
        half_bank[b]  <= 20'd8;
      end
    end else begin
      bank_take <= {table_start && !block_bank, table_start && block_bank};
      if (bank_take[0]) begin
        shift_bank[0] <= shift_held;
        half_bank[0]  <= half_held;
      end
      if (bank_take[1]) begin
        shift_bank[1] <= shift_held;
        half_bank[1]  <= half_held;
      end
    end
  end

  // Requantize, rounding halves away from zero
  logic        rotated_bank;
  logic [6:0]  rotated_label;
  logic        magnitude_valid, magnitude_negative_re, magnitude_negative_im;
  logic [19:0] magnitude_re, magnitude_im;
  logic [6:0]  magnitude_tag;
  logic [3:0]  magnitude_shift;

  assign {rotated_bank, rotated_label} = rotated_tag;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) magnitude_valid <= 1'b0;
    else     magnitude_valid <= rotated_valid;
  end

  always_ff @(posedge clk) begin
    magnitude_negative_re <= rotated_re < 0;
    magnitude_negative_im <= rotated_im < 0;
    magnitude_re          <= 20'(rotated_re < 0 ? -rotated_re : rotated_re) + half_bank[rotated_bank];
    magnitude_im          <= 20'(rotated_im < 0 ? -rotated_im : rotated_im) + half_bank[rotated_bank];
    magnitude_tag         <= rotated_label;
    magnitude_shift       <= shift_bank[rotated_bank];
  end

  // Shift, then limit to 127 and restore the sign
  logic        scaled_valid, scaled_negative_re, scaled_negative_im;
  logic [19:0] scaled_re, scaled_im;
  logic [6:0]  scaled_tag;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) scaled_valid <= 1'b0;
    else     scaled_valid <= magnitude_valid;
  end

  always_ff @(posedge clk) begin
    scaled_re          <= magnitude_re >> magnitude_shift;
    scaled_im          <= magnitude_im >> magnitude_shift;
    scaled_negative_re <= magnitude_negative_re;
    scaled_negative_im <= magnitude_negative_im;
    scaled_tag         <= magnitude_tag;
  end

  function automatic logic [8:0] clamp_sample(input logic [19:0] scaled, input logic negative);
    logic       over;
    logic [7:0] limited;
    over    = |scaled[19:7];
    limited = over ? 8'd127 : {1'b0, scaled[6:0]};
    return {over, negative ? -limited : limited};
  endfunction

  logic       z_valid, z_saturated;
  logic [7:0] z_re, z_im;
  logic [6:0] z_tag;
  logic [8:0] clamped_re, clamped_im;

  assign clamped_re = clamp_sample(scaled_re, scaled_negative_re);
  assign clamped_im = clamp_sample(scaled_im, scaled_negative_im);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) z_valid <= 1'b0;
    else     z_valid <= scaled_valid;
  end

  always_ff @(posedge clk) begin
    z_re        <= clamped_re[7:0];
    z_im        <= clamped_im[7:0];
    z_saturated <= clamped_re[8] || clamped_im[8];
    z_tag       <= scaled_tag;
  end

  // Pair the X and Y streams of a channel slot into frame words
  logic        z_first, z_last, z_pol;
  logic [4:0]  z_channel;
  logic [40:0] out_header;
  logic [2:0]  out_flags;
  logic [15:0] x_samples [28];
  logic        x_data_valid, frame_saturated, frame_saturated_now, accept, accept_now;
  logic        commit_pending;
  logic        flag_any;

  assign {z_first, z_last, z_channel} = z_tag;
  assign out_header          = tag_header[tag_out];
  assign z_pol               = out_header[33];
  assign out_done            = z_valid && z_last;
  assign frame_saturated_now = (frame_saturated && !(z_first && !z_pol)) || z_saturated;
  assign accept_now          = z_first ? txf_ready : accept;
  assign out_flags           = bank_flags[out_header[40]];
  assign flag_any            = |out_flags;

  always_ff @(posedge clk) begin
    if (z_valid && !z_pol) x_samples[z_channel] <= {z_re, z_im};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tag_out         <= '0;
      x_data_valid    <= 1'b0;
      frame_saturated <= 1'b0;
      accept          <= 1'b0;
      commit_pending  <= 1'b0;
      txf_valid       <= 1'b0;
      txf_commit      <= 1'b0;
      saturation_inc  <= 1'b0;
      tx_frame_inc    <= 1'b0;
      overflow_inc    <= 1'b0;
    end else begin
      saturation_inc <= z_valid && z_saturated;
      overflow_inc   <= z_valid && z_pol && z_first && !txf_ready;
      txf_valid      <= z_valid && z_pol && accept_now;
      commit_pending <= out_done && z_pol && accept_now;
      txf_commit     <= commit_pending;
      tx_frame_inc   <= commit_pending;
      if (out_done) tag_out <= tag_out + 4'd1;

      if (z_valid) begin
        frame_saturated <= frame_saturated_now;
        if (z_pol) begin
          accept <= accept_now;
        end else if (z_last) begin
          x_data_valid <= out_header[32];
        end
      end

    end
  end

  // Frame words and header, qualified by txf_valid and txf_commit, the slot from the first word
  always_ff @(posedge clk) begin
    if (z_valid && z_pol) begin
      txf_data  <= {x_samples[z_channel], z_re, z_im};
      txf_first <= z_first;
    end
    if (z_valid && z_pol && z_first) txf_slot <= out_header[39:34];
    if (out_done && z_pol) begin
      txf_block <= out_header[31:0];
      txf_flags <= {2'b00, frame_saturated_now, out_flags[0], out_flags[1], out_flags[2],
                    out_header[32] && !flag_any, x_data_valid && !flag_any};
    end
  end

`ifndef SYNTHESIS
  // Check the frame and block sequencing assumed above
  // A block may start while frames of the previous one are queued, as after a timebase
  // load cuts it short, but never inside a frame or over frames of the block before that.
  logic [3:0] queued, unrotated;
  logic       bank_busy, copy_busy;

  always_comb begin
    bank_busy = 1'b0;
    copy_busy = 1'b0;
    queued    = tag_out;
    unrotated = tag_rotate;
    for (int n = 0; n < 8; n++) begin
      if (queued != tag_write && tag_header[queued][40] == !block_bank) bank_busy = 1'b1;
      if (queued != tag_write) queued = queued + 4'd1;
      if (unrotated != tag_write && tag_header[unrotated][40] == copy_bank) copy_busy = 1'b1;
      if (unrotated != tag_write) unrotated = unrotated + 4'd1;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (!rst) begin
      if (v_first[0] && (frame_open || phase_busy))
        $error("lane_back: block starts inside a frame or while its phase is computed");
      if (v_first[0] && bank_busy)
        $error("lane_back: block starts while frames of two earlier blocks are queued");
      if (copy_start && copy_busy)
        $error("lane_back: gains copied into the bank of frames not yet rotated");
      if (frame_start && frame_open)
        $error("lane_back: frame starts before the previous frame ended");
      if (tag_push && (phase_busy || !frame_open))
        $error("lane_back: frame ends before its phase is ready or without a start");
      if (tag_push && tag_write - tag_out == 4'd8)
        $error("lane_back: frame queue overflow");
      if (frame_done && reading && !rotate_done)
        $error("lane_back: reorder read overrun");
    end
  end
`endif

endmodule
