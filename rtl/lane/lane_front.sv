// Lane front end
// LANE names the instance only, and the back end uses the other fields of blk_param
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module lane_front import bv_pkg::*; #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        tb_run,
  input  logic        tb_strobe,
  input  logic        tb_load,
  input  logic [47:0] tb_bsn,
  input  logic [6:0]  tb_cycle,
  input  beam_param_t blk_param,

  input  logic        head_valid,
  input  logic [31:0] head_bsn,
  input  logic [7:0]  head_flags,
  output logic        head_pop,
  output logic        head_take,
  output logic [6:0]  rd_stream,
  input  logic [15:0] rd_sample,
  input  logic        link_up,
  input  logic        lane_enable,

  output logic        v_valid,
  output logic        v_sop,
  output logic        v_eop,
  output logic [6:0]  v_stream,
  output logic signed [15:0] v_re,
  output logic signed [15:0] v_im,
  output logic        v_data_valid,
  output logic [31:0] v_block,

  output logic        rejoin_wait,
  output logic        slot_missing_inc,
  output logic        frame_stale_inc,
  output logic        rejoin_inc
);
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */

  // The head of the alignment FIFO is taken to describe the next frame from the third
  // cycle after head_pop. Each look at the head therefore costs POP_SETTLE + 3 cycles.
  localparam int POP_SETTLE    = 3;
  localparam int LOOK_DEADLINE = 8;
  localparam int POP_LAST      = 106;
  localparam int READ_START    = 33;

  localparam logic [1:0] KIND_GOOD    = 2'd0;
  localparam logic [1:0] KIND_INVALID = 2'd1;
  localparam logic [1:0] KIND_ZERO    = 2'd2;

  typedef enum logic [1:0] {WRITER_IDLE, WRITER_LOOK, WRITER_READ, WRITER_ZERO} writer_state_t;

  logic strobe, block_start;

  assign strobe      = tb_run && tb_strobe;
  assign block_start = strobe && tb_bsn[4:0] == 5'd0;

  // Bank of the current slot
  // Step the bank at every block start and never take it from the BSN, because 2**43 blocks are
  // not a whole number of turns of ten banks. A load then leaves the window being read alone.
  logic [3:0] slot_bank;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) slot_bank <= '0;
    else if (block_start) slot_bank <= slot_bank == 4'(HISTORY_BANKS - 1) ? 4'd0 : slot_bank + 4'd1;
  end

  // Valid-from index and rejoin
  // Valid-from, the lost slot and their known flags are only read by the block check, so
  // they follow one cycle behind, loaded from registered enables and a registered BSN. The
  // check reads them one cycle later to match.
  logic [47:0] valid_from, bsn_behind;
  logic        valid_from_known, valid_from_set, load_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rejoin_wait      <= 1'b1;
      rejoin_inc       <= 1'b0;
      valid_from_set   <= 1'b0;
      valid_from_known <= 1'b0;
    end else begin
      rejoin_inc     <= 1'b0;
      valid_from_set <= (link_up && block_start && rejoin_wait) || (strobe && tb_load);
      if (!link_up) begin
        rejoin_wait <= 1'b1;
      end else if (block_start && rejoin_wait) begin
        rejoin_wait <= 1'b0;
        rejoin_inc  <= 1'b1;
      end
      if (valid_from_set) valid_from_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    bsn_behind <= tb_bsn;
    load_seen  <= strobe && tb_load;
    if (valid_from_set) valid_from <= bsn_behind;
  end

  // Head of the alignment FIFO against the slot BSN
  logic [31:0] slot_bsn;
  logic        head_valid_q;
  logic [31:0] head_bsn_q;
  logic        head_invalid_q;
  logic        head_present, head_stale, head_match, head_source_invalid;
  logic [31:0] head_age;

  assign head_age = slot_bsn - head_bsn_q;

  always_ff @(posedge clk) begin
    head_valid_q        <= head_valid;
    head_bsn_q          <= head_bsn;
    head_invalid_q      <= head_flags[0];
    head_present        <= head_valid_q;
    head_stale          <= head_age != 32'd0 && !head_age[31];
    head_match          <= head_age == 32'd0;
    head_source_invalid <= head_invalid_q;
  end

  // Slot writer
  writer_state_t writer_state;
  logic [2:0]    settle;
  logic          issuing;
  logic [6:0]    issue_stream;
  logic [1:0]    issue_kind;
  logic          accepting, may_look;
  logic          frame_open, lose_now, lost_seen, read_lost, lost_known;
  logic [47:0]   lost_bsn;

  logic          stage0_valid, stage1_valid, stage2_valid, stage3_valid;
  logic          stage0_last, stage1_last, stage2_last;
  logic [1:0]    stage0_kind, stage1_kind, stage2_kind, stage3_kind;
  logic [4:0]    stage0_offset, stage1_offset, stage2_offset, stage3_offset;
  logic [6:0]    stage1_stream, stage2_stream, stage3_stream;
  logic [15:0]   sample;

  logic          write_enable;
  logic [3:0]    write_bank;
  logic [11:0]   write_address;
  logic [17:0]   write_data;

  assign accepting = link_up && lane_enable && !rejoin_wait;
  assign may_look  = settle == 3'd0;
  // frame_open is writer_state == WRITER_READ && !lost_seen, kept as one register so that
  // head_valid, which comes from the receive side, passes through a single LUT.
  assign lose_now  = frame_open && !strobe && !head_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      writer_state     <= WRITER_IDLE;
      frame_open       <= 1'b0;
      settle           <= '0;
      issuing          <= 1'b0;
      issue_stream     <= '0;
      issue_kind       <= KIND_ZERO;
      head_pop         <= 1'b0;
      head_take        <= 1'b0;
      slot_missing_inc <= 1'b0;
      frame_stale_inc  <= 1'b0;
    end else begin
      head_pop         <= 1'b0;
      head_take        <= 1'b0;
      slot_missing_inc <= 1'b0;
      frame_stale_inc  <= 1'b0;
      if (settle != 3'd0) settle <= settle - 3'd1;

      // Issue one stream per cycle
      if (issuing) begin
        issue_stream <= issue_stream + 7'd1;
        if (issue_stream == 7'(STREAMS - 1)) issuing <= 1'b0;
      end

      // Release the head frame after its last sample
      if (stage2_valid && stage2_last && stage2_kind != KIND_ZERO && !lose_now && !lost_seen)
        head_pop <= 1'b1;

      // Count a slot whose frame was lost while it was read, once
      if (read_lost && issue_kind == KIND_GOOD) slot_missing_inc <= 1'b1;
      if (lose_now) frame_open <= 1'b0;

      if (strobe) begin
        writer_state <= WRITER_LOOK;
        frame_open   <= 1'b0;
        settle       <= 3'd1;
        issuing      <= 1'b0;
      end else begin
        case (writer_state)
          WRITER_LOOK: begin
            if (tb_cycle > 7'(LOOK_DEADLINE)) begin
              writer_state     <= WRITER_ZERO;
              slot_missing_inc <= 1'b1;
              issuing          <= 1'b1;
              issue_stream     <= '0;
              issue_kind       <= KIND_ZERO;
            end else if (may_look) begin
              if (head_present && head_stale) begin
                head_pop        <= 1'b1;
                frame_stale_inc <= 1'b1;
                settle          <= 3'(POP_SETTLE + 2);
              end else if (head_present && head_match && accepting) begin
                // Take the head as its read starts, so that the receive side may write the
                // next frame into its slot behind the read
                writer_state     <= WRITER_READ;
                frame_open       <= 1'b1;
                head_take        <= 1'b1;
                slot_missing_inc <= head_source_invalid;
                issuing          <= 1'b1;
                issue_stream     <= '0;
                issue_kind       <= head_source_invalid ? KIND_INVALID : KIND_GOOD;
              end else begin
                // Drop a frame that arrives while the lane is not accepting
                if (head_present && head_match) begin
                  head_pop <= 1'b1;
                  settle   <= 3'(POP_SETTLE + 2);
                end
                writer_state     <= WRITER_ZERO;
                slot_missing_inc <= 1'b1;
                issuing          <= 1'b1;
                issue_stream     <= '0;
                issue_kind       <= KIND_ZERO;
              end
            end
          end

          // Keep draining stale frames while the zeros go in
          WRITER_ZERO: begin
            if (may_look && head_present && head_stale && tb_cycle <= 7'(POP_LAST)) begin
              head_pop        <= 1'b1;
              frame_stale_inc <= 1'b1;
              settle          <= 3'(POP_SETTLE + 2);
            end
          end

          WRITER_READ: begin
            if (stage2_valid && stage2_last) begin
              writer_state <= WRITER_IDLE;
              frame_open   <= 1'b0;
            end
          end

          default: ;
        endcase
      end
    end
  end

  // Follow the read of the head frame, rd_sample arrives two cycles after rd_stream
  // The sample is registered as it enters, before any logic, because it comes from the
  // receive side of the die, so the history write is one stage later.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      stage0_valid <= issuing && !strobe;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      write_enable <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (strobe) slot_bsn <= tb_bsn[31:0];
  end

  always_ff @(posedge clk) begin
    rd_stream     <= issue_stream;
    stage0_last   <= issue_stream == 7'(STREAMS - 1);
    stage0_kind   <= issue_kind;
    stage0_offset <= slot_bsn[4:0];

    stage1_stream <= rd_stream;
    stage1_last   <= stage0_last;
    stage1_kind   <= stage0_kind;
    stage1_offset <= stage0_offset;

    stage2_stream <= stage1_stream;
    stage2_last   <= stage1_last;
    stage2_kind   <= stage1_kind;
    stage2_offset <= stage1_offset;

    stage3_stream <= stage2_stream;
    stage3_kind   <= stage2_kind;
    stage3_offset <= stage2_offset;
    sample        <= rd_sample;

    write_bank    <= slot_bank;
    write_address <= {stage3_stream, stage3_offset};
    case (stage3_kind)
      KIND_GOOD:    write_data <= {2'b00, sample};
      KIND_INVALID: write_data <= {2'b01, sample};
      default:      write_data <= {2'b01, 16'h0000};
    endcase
  end

  // Remember a slot whose frame was lost while it was read
  // A clock loss or a receive reset empties the alignment FIFO under the reader, so the rest of
  // the slot comes from an emptied buffer. Every block whose window holds that slot is flagged,
  // which marks the whole slot invalid for all streams. A newer loss can replace the slot,
  // because the rejoin that must come first moves valid-from past the older one.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lost_seen  <= 1'b0;
      read_lost  <= 1'b0;
      lost_known <= 1'b0;
    end else begin
      read_lost <= lose_now;
      if (strobe) lost_seen <= 1'b0;
      if (lose_now) lost_seen <= 1'b1;
      if (read_lost) lost_known <= 1'b1;
      if (load_seen) lost_known <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_lost) lost_bsn <= bsn_behind;
  end

  // Block setup
  logic        setup_active;
  logic [5:0]  setup_cycle;
  logic [4:0]  read_delay;
  logic [3:0]  read_base;
  logic [47:0] window_start;
  logic [31:0] block_number;
  logic        block_ok, check_pending, check_known, check_early, check_lost;
  logic [39:0] check_lost_offset;
  // Only the sign of the lead and the high bits of the lost slot's offset are needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] window_lead;
  logic [47:0] lost_offset;
  /* verilator lint_on UNUSEDSIGNAL */

  assign window_lead = window_start - valid_from;
  assign lost_offset = lost_bsn - window_start;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      setup_active  <= 1'b0;
      setup_cycle   <= '0;
      block_ok      <= 1'b0;
      check_pending <= 1'b0;
    end else begin
      if (setup_active) begin
        setup_cycle <= setup_cycle + 6'd1;
        if (setup_cycle == 6'(READ_START)) setup_active <= 1'b0;
      end
      if (block_start) begin
        setup_active <= 1'b1;
        setup_cycle  <= '0;
      end

      // Flag the block if its window starts before valid-from or holds the lost slot
      if (strobe && tb_load || block_start) begin
        block_ok      <= 1'b0;
        check_pending <= 1'b0;
      end else if (setup_active && setup_cycle == 6'(READ_START - 1)) begin
        check_pending <= 1'b1;
      end else if (setup_active && setup_cycle == 6'(READ_START)) begin
        block_ok <= check_pending && check_known && !check_early &&
                    !(check_lost && check_lost_offset == '0);
      end
    end
  end

  // Take both differences a cycle before the flag
  // The copies of valid-from and the lost slot are one cycle behind here. A set in the cycle
  // just missed always flags the block, because valid-from then equals the BSN that the window
  // start was taken from. A loss in that cycle is of the current slot, which lies past the window.
  always_ff @(posedge clk) begin
    if (setup_active && setup_cycle == 6'(READ_START - 1)) begin
      check_known       <= valid_from_known && !valid_from_set;
      check_early       <= window_lead[47];
      check_lost        <= lost_known && !read_lost && !load_seen;
      check_lost_offset <= lost_offset[47:8];
    end
  end

  // Take the parameters once the previous block's last stream has been issued
  always_ff @(posedge clk) begin
    if (setup_active && setup_cycle == 6'(READ_START - 2)) begin
      read_delay   <= blk_param.d;
      read_base    <= slot_bank >= 4'd8 ? slot_bank - 4'd8 : slot_bank + 4'd2;
      window_start <= tb_bsn - 48'd256 - 48'(blk_param.d);
      block_number <= tb_bsn[36:5] - 32'd1;
    end
  end

  // Read sequencer, stream-major, 32 points of one stream back to back
  logic        reading, cut_short;
  logic [6:0]  read_stream;
  logic [4:0]  read_point;
  logic [4:0]  read_offset;
  logic        read_borrow;

  assign read_offset = read_point - read_delay;
  assign read_borrow = read_point < read_delay;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reading     <= 1'b0;
      cut_short   <= 1'b0;
      read_stream <= '0;
      read_point  <= '0;
    end else begin
      if (reading) begin
        read_point <= read_point + 5'd1;
        if (read_point == 5'd31) begin
          read_stream <= read_stream + 7'd1;
          if (read_stream == 7'(STREAMS - 1) || cut_short || block_start) begin
            reading   <= 1'b0;
            cut_short <= 1'b0;
          end
        end else if (block_start) begin
          cut_short <= 1'b1;
        end
      end else if (setup_active && setup_cycle == 6'(READ_START)) begin
        reading     <= 1'b1;
        read_stream <= '0;
        read_point  <= '0;
      end
    end
  end

  // Read all ten banks at one address
  localparam int BANK_LATENCY = 3;

  typedef struct packed {
    logic [3:0] first_bank;
    logic [4:0] point;
    logic [6:0] stream;
    logic       ok;
    logic       block_first;
  } read_tag_t;

  logic        address_valid, issue_valid, tap_valid;
  logic [11:0] address, issue_address;
  read_tag_t   address_tag, issue_tag;
  logic [BANK_LATENCY-1:0] bank_valid;
  read_tag_t   bank_tag [BANK_LATENCY];
  logic        data_valid;
  read_tag_t   data_tag;
  logic [17:0] bank_data [HISTORY_BANKS];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      address_valid <= 1'b0;
      issue_valid   <= 1'b0;
      bank_valid    <= '0;
      tap_valid     <= 1'b0;
    end else begin
      address_valid <= reading;
      issue_valid   <= address_valid;
      bank_valid    <= {bank_valid[BANK_LATENCY-2:0], issue_valid};
      tap_valid     <= data_valid;
    end
  end

  // Form the address a cycle early, because the issue register is taken into every
  // block RAM and its fanout of 30 leaves no time for logic in front of it.
  always_ff @(posedge clk) begin
    address       <= {read_stream, read_offset};
    address_tag   <= '{first_bank: !read_borrow ? read_base : read_base == 4'd0 ? 4'd9 : read_base - 4'd1,
                       point: read_point, stream: read_stream, ok: block_ok,
                       block_first: read_stream == 7'd0 && read_point == 5'd0};
    issue_address <= address;
    issue_tag     <= address_tag;
    bank_tag[0] <= issue_tag;
    for (int k = 1; k < BANK_LATENCY; k++) bank_tag[k] <= bank_tag[k - 1];
  end

  // Number the bank of each tap, oldest first
  logic [3:0] tap_bank [8];

  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      logic [4:0] index;
      index = 5'(bank_tag[BANK_LATENCY-2].first_bank) + 5'(q);
      tap_bank[q] <= index >= 5'(HISTORY_BANKS) ? 4'(index - 5'(HISTORY_BANKS)) : index[3:0];
    end
  end

  assign data_valid = bank_valid[BANK_LATENCY-1];
  assign data_tag   = bank_tag[BANK_LATENCY-1];

  for (genvar b = 0; b < HISTORY_BANKS; b++) begin : g_bank
    history_bank bank (
      .clk,
      .write_enable  (write_enable && write_bank == 4'(b)),
      .write_address,
      .write_data,
      .read_address  (issue_address),
      .read_data     (bank_data[b])
    );
  end

  // Rotate the eight taps into order
  // The rotator ends in a register, because the banks and the multiplier rows are far apart
  // on the die and the multipliers' own input registers leave the mux on a long route.
  logic signed [7:0] tap_re [8], tap_im [8];
  logic              tap_invalid;
  // The first bank is not needed past the rotator
  /* verilator lint_off UNUSEDSIGNAL */
  read_tag_t         tap_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    logic invalid;
    invalid = 1'b0;
    for (int q = 0; q < 8; q++) begin
      // Bit 17 of a history word is spare
      /* verilator lint_off UNUSEDSIGNAL */
      logic [17:0] word;
      /* verilator lint_on UNUSEDSIGNAL */
      word = bank_data[tap_bank[q]];
      tap_re[q] <= word[15:8];
      tap_im[q] <= word[7:0];
      invalid   = invalid | word[16];
    end
    tap_invalid <= invalid;
    tap_tag     <= data_tag;
  end

  // Filter
  localparam int TAG_WIDTH = 12;

  logic                 filter_valid;
  logic [TAG_WIDTH-1:0] filter_tag;
  logic signed [15:0]   filter_re, filter_im;
  logic                 out_sop, out_eop, out_ok, out_invalid, out_block_first;
  logic [6:0]           out_stream;
  logic                 stream_invalid;

  front_filter #(.TAG_WIDTH(TAG_WIDTH)) filter (
    .clk, .rst,
    .in_valid  (tap_valid),
    .in_point  (tap_tag.point),
    .in_tag    ({tap_tag.point == 5'd0, tap_tag.point == 5'd31, tap_tag.ok, tap_invalid,
                 tap_tag.block_first, tap_tag.stream}),
    .tap_re, .tap_im,
    .out_valid (filter_valid),
    .out_tag   (filter_tag),
    .out_re    (filter_re),
    .out_im    (filter_im)
  );

  assign {out_sop, out_eop, out_ok, out_invalid, out_block_first, out_stream} = filter_tag;

  // Output with the stream flag
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      v_valid        <= 1'b0;
      v_sop          <= 1'b0;
      v_eop          <= 1'b0;
      v_data_valid   <= 1'b0;
      stream_invalid <= 1'b0;
    end else begin
      v_valid      <= filter_valid;
      v_sop        <= filter_valid && out_sop;
      v_eop        <= filter_valid && out_eop;
      v_data_valid <= filter_valid && out_eop && out_ok && !out_invalid &&
                      !(stream_invalid && !out_sop);
      if (filter_valid) stream_invalid <= out_invalid || (stream_invalid && !out_sop);
    end
  end

  always_ff @(posedge clk) begin
    if (filter_valid && out_block_first) v_block <= block_number;
    v_stream <= out_stream;
    v_re     <= filter_re;
    v_im     <= filter_im;
  end

endmodule
