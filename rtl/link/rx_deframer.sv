// Receive link deframer
module rx_deframer import bv_pkg::*; #(
  parameter int LANE = 0
) (
  input  logic        rx_clk,
  input  logic        rst,
  input  logic [9:0]  rx_bits,

  output logic        sync_event,
  output logic [4:0]  sync_pairs,

  output logic        frame_start,
  output logic        frame_done,
  output logic        frame_good,
  output logic        frame_crc_bad,
  output logic [31:0] frame_bsn,
  output logic [7:0]  frame_flags,

  output logic        sample_valid,
  output logic [6:0]  sample_index,
  output logic [15:0] sample
);

  localparam int PAIRS = 5;
  localparam int WINDOW = 3;
  localparam int LAG_LIMIT = 2 * WINDOW + 1;
  localparam logic [9:0] SYNC_PATTERN = 10'b10_1111_0000;
  localparam int COLLECT_CYCLES = WINDOW + 1;
  localparam int EVENT_GUARD = 140;
  localparam int LAST_WORD = RX_FRAME_WORDS - 1;

  // keep the last 16 bits of each pair, newest in bit 0
  logic [15:0] history [PAIRS];

  always_ff @(posedge rx_clk) begin
    for (int p = 0; p < PAIRS; p++)
      history[p] <= {history[p][13:0], rx_bits[2*p+1], rx_bits[2*p]};
  end

  // find the sync word at both bit phases
  logic [PAIRS-1:0] found, found_phase;
  logic [PAIRS-1:0] seen, seen_phase;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      found[p]       = (history[p][9:0] == SYNC_PATTERN) || (history[p][10:1] == SYNC_PATTERN);
      found_phase[p] = (history[p][9:0] != SYNC_PATTERN);
    end
  end

  always_ff @(posedge rx_clk or posedge rst) begin
    if (rst) seen <= '0;
    else     seen <= found;
  end

  always_ff @(posedge rx_clk) seen_phase <= found_phase;

  // track the age of each pair's latest sync in bits
  // recent[p] is kept equal to lag[p] <= LAG_LIMIT and recent_enough to three or more recent pairs,
  // so the frame trigger and the event detector start from registers.
  logic [3:0] lag [PAIRS];
  logic [PAIRS-1:0] recent, recent_next, seen_late;
  logic [2:0] recent_count;
  logic       seen_any, recent_enough;

  always_comb begin
    recent_count = '0;
    for (int p = 0; p < PAIRS; p++) begin
      recent_next[p] = seen[p] || lag[p] <= 4'(LAG_LIMIT - 2);
      recent_count   = recent_count + {2'd0, recent_next[p]};
    end
  end

  always_ff @(posedge rx_clk or posedge rst) begin
    if (rst) begin
      seen_late     <= '0;
      seen_any      <= 1'b0;
      recent        <= '0;
      recent_enough <= 1'b0;
      for (int p = 0; p < PAIRS; p++) lag[p] <= 4'hF;
    end else begin
      seen_late     <= seen;
      seen_any      <= |seen;
      recent        <= recent_next;
      recent_enough <= recent_count >= 3'd3;
      for (int p = 0; p < PAIRS; p++) begin
        if (seen[p])                          lag[p] <= {3'd0, seen_phase[p]};
        else if (lag[p] <= 4'(LAG_LIMIT))     lag[p] <= lag[p] + 4'd2;
      end
    end
  end

  // collect training events from pairs that see the sync together
  logic       collecting;
  logic [2:0] collect_left;
  logic [7:0] guard;
  logic       guard_idle;

  always_ff @(posedge rx_clk or posedge rst) begin
    if (rst) begin
      collecting   <= 1'b0;
      collect_left <= '0;
      guard        <= '0;
      guard_idle   <= 1'b1;
      sync_event   <= 1'b0;
      sync_pairs   <= '0;
    end else begin
      sync_event <= 1'b0;
      if (guard != 0) guard <= guard - 1'b1;
      guard_idle <= guard <= 8'd1;

      if (collecting) begin
        sync_pairs <= sync_pairs | seen_late;
        if (collect_left == 0) begin
          collecting <= 1'b0;
          sync_event <= 1'b1;
          guard      <= 8'(EVENT_GUARD);
          guard_idle <= 1'b0;
        end else begin
          collect_left <= collect_left - 1'b1;
        end
      end else if (guard_idle && seen_any && recent_enough) begin
        collecting   <= 1'b1;
        collect_left <= 3'(COLLECT_CYCLES - 1);
        sync_pairs   <= recent;
      end
    end
  end

  // start a frame when every pair has a recent sync
  logic       active;
  logic [7:0] word_index;
  logic [2:0] select [PAIRS];
  logic       trigger;

  assign trigger = !active && seen_any && &recent;

  always_ff @(posedge rx_clk or posedge rst) begin
    if (rst) begin
      active     <= 1'b0;
      word_index <= '0;
      for (int p = 0; p < PAIRS; p++) select[p] <= '0;
    end else if (trigger) begin
      active     <= 1'b1;
      word_index <= 8'd2;
      for (int p = 0; p < PAIRS; p++) select[p] <= lag[p][2:0];
    end else if (active) begin
      word_index <= word_index + 1'b1;
      if (word_index == 8'(LAST_WORD)) active <= 1'b0;
    end
  end


  // realign the pairs into one word stream
  // The selection points six bits further back because the history has moved on by three cycles
  // between the sync and the first use of the new select. Every pair's lag is at most 7 at the trigger.
  logic [9:0] word;
  logic [7:0] early_bits [PAIRS];
  logic [7:0] late_bits  [PAIRS];

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      early_bits[p] = history[p][14:7];
      late_bits[p]  = history[p][13:6];
    end
  end

  always_ff @(posedge rx_clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      word[2*p+1] <= early_bits[p][select[p]];
      word[2*p]   <= late_bits[p][select[p]];
    end
  end

  // decode the word position one cycle ahead
  logic frame_begin, in_header, crc_body, in_payload, last_payload, crc_tail, last_word;

  always_ff @(posedge rx_clk or posedge rst) begin
    if (rst) begin
      frame_begin  <= 1'b0;
      in_header    <= 1'b0;
      crc_body     <= 1'b0;
      in_payload   <= 1'b0;
      last_payload <= 1'b0;
      crc_tail     <= 1'b0;
      last_word    <= 1'b0;
    end else begin
      frame_begin  <= trigger;
      in_header    <= active && word_index >= 8'd3 && word_index <= 8'd6;
      crc_body     <= active && word_index >= 8'd3 && word_index <= 8'd159;
      in_payload   <= active && word_index >= 8'd7 && word_index <= 8'd160;
      last_payload <= active && word_index == 8'd160;
      crc_tail     <= active && word_index >= 8'd160 && word_index <= 8'd162;
      last_word    <= active && word_index == 8'(LAST_WORD - 1);
    end
  end

  assign frame_start = frame_begin;

  // capture BSN and flags from words 4 to 7
  logic [39:0] header;

  always_ff @(posedge rx_clk) begin
    if (in_header) header <= {header[29:0], word};
  end

  // check the CRC over bits 40 to 1615
  // The CRC steps are written as XOR masks over {crc, word} so that each bit is a balanced XOR tree.
  // The word's share of each step is registered first, so the CRC runs one cycle behind the word.
  function automatic logic [32*42-1:0] step_masks(input int nbits);
    logic [32*42-1:0] masks;
    logic [31:0] state, result;
    logic [15:0] data;
    masks = '0;
    for (int b = 0; b < 42; b++) begin
      state  = (b >= 10) ? 32'd1 << (b - 10) : 32'd0;
      data   = (b < 10) ? 16'd1 << (b + 6) : 16'd0;
      result = crc32_step(state, data, nbits);
      for (int i = 0; i < 32; i++) masks[42*i + b] = result[i];
    end
    return masks;
  endfunction

  localparam logic [32*42-1:0] STEP10 = step_masks(10);
  localparam logic [32*42-1:0] STEP6  = step_masks(6);

  logic [31:0] crc, crc_next_body, crc_last, crc_final;
  logic [31:0] word_share_body, word_share_last, crc_share_body, crc_share_last;
  logic [31:0] word_body, word_last;
  logic        crc_start, crc_step, crc_close;
  logic [13:0] received_crc;
  logic [3:0]  crc_part_match;

  // split each step into the word's and the CRC's share
  // Keep the masks in continuous assignments with constant selects. A loop in a process makes
  // Icarus load the whole 1,344-bit mask on every pass, which took over half of the link test's time.
  for (genvar i = 0; i < 32; i++) begin : step_bits
    assign word_share_body[i] = ^(word & STEP10[42*i +: 10]);
    assign word_share_last[i] = ^(word & STEP6[42*i +: 10]);
    assign crc_share_body[i]  = ^(crc & STEP10[42*i + 10 +: 32]);
    assign crc_share_last[i]  = ^(crc & STEP6[42*i + 10 +: 32]);
  end

  always_ff @(posedge rx_clk) begin
    crc_start <= frame_begin;
    crc_step  <= crc_body;
    crc_close <= last_payload;
    word_body <= word_share_body;
    word_last <= word_share_last;
  end

  assign crc_next_body = crc_share_body ^ word_body;
  assign crc_last      = crc_share_last ^ word_last;

  always_ff @(posedge rx_clk) begin
    if (crc_start)         crc <= '1;
    else if (crc_step)     crc <= crc_next_body;
    if (crc_close)         crc_final <= crc_last;

    // compare the first 24 received CRC bits in four parts, so that they are ready as word 164 arrives
    if (crc_tail) received_crc <= {received_crc[3:0], word};
    crc_part_match[3] <= received_crc[13:7] == ~crc_final[31:25];
    crc_part_match[2] <= received_crc[6:0] == ~crc_final[24:18];
    crc_part_match[1] <= word[9:5] == ~crc_final[17:13];
    crc_part_match[0] <= word[4:0] == ~crc_final[12:8];
  end

  // compare the last 8 CRC bits on the last word and judge the frame a cycle later
  logic       crc_match, judge, beam_match;
  logic [7:0] flags;

  always_comb
    for (int i = 0; i < 8; i++) flags[i] = header[7 - i];

  always_ff @(posedge rx_clk or posedge rst) begin
    if (rst) begin
      crc_match  <= 1'b0;
      judge      <= 1'b0;
      beam_match <= 1'b0;
    end else begin
      judge      <= last_word;
      crc_match  <= &crc_part_match && word[9:2] == ~crc_final[7:0];
      beam_match <= {flags[6], flags[7]} == 2'(LANE);
    end
  end

  always_ff @(posedge rx_clk or posedge rst) begin
    if (rst) begin
      frame_done    <= 1'b0;
      frame_good    <= 1'b0;
      frame_crc_bad <= 1'b0;
    end else begin
      frame_done    <= 1'b0;
      frame_good    <= 1'b0;
      frame_crc_bad <= 1'b0;
      if (judge) begin
        frame_done    <= 1'b1;
        frame_crc_bad <= !crc_match;
        frame_good    <= crc_match && beam_match;
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (judge) begin
      frame_bsn   <= header[39:8];
      frame_flags <= flags;
    end
  end

  // regroup payload bits into 16-bit samples
  // fill is always even, so each sample is one of a few fixed slices of the held and new bits.
  logic [13:0] gather;
  logic [3:0]  fill;
  logic [23:0] joined;
  logic [19:0] joined_last;
  logic        emit;
  logic [15:0] slice;

  assign joined      = {gather, word};
  assign joined_last = {gather, word[9:4]};

  always_comb begin
    slice = '0;
    if (last_payload) begin
      emit = fill >= 4'd10;
      case (fill)
        4'd10:   slice = joined_last[15:0];
        4'd12:   slice = joined_last[17:2];
        4'd14:   slice = joined_last[19:4];
        default: slice = '0;
      endcase
    end else begin
      emit = fill >= 4'd6;
      case (fill)
        4'd6:    slice = joined[15:0];
        4'd8:    slice = joined[17:2];
        4'd10:   slice = joined[19:4];
        4'd12:   slice = joined[21:6];
        4'd14:   slice = joined[23:8];
        default: slice = '0;
      endcase
    end
  end

  // Bits of gather above fill are never selected, so it needs no reset.
  always_ff @(posedge rx_clk) begin
    if (in_payload) gather <= last_payload ? joined_last[13:0] : joined[13:0];
    if (in_payload && emit) sample <= slice;
  end

  always_ff @(posedge rx_clk or posedge rst) begin
    if (rst) begin
      fill         <= '0;
      sample_valid <= 1'b0;
      sample_index <= '0;
    end else begin
      sample_valid <= 1'b0;
      if (frame_begin) begin
        fill         <= '0;
        sample_index <= '0;
      end else if (sample_valid) begin
        sample_index <= sample_index + 1'b1;
      end

      if (in_payload) begin
        if (emit) begin
          sample_valid <= 1'b1;
          fill         <= last_payload ? fill - 4'd10 : fill - 4'd6;
        end else begin
          fill <= last_payload ? fill + 4'd6 : fill + 4'd10;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // check that the registered trigger flags match their definitions
  always @(posedge rx_clk or posedge rst) begin
    if (!rst) begin
      int count;
      count = 0;
      for (int p = 0; p < PAIRS; p++) begin
        if (recent[p] != (lag[p] <= 4'(LAG_LIMIT)))
          $error("rx_deframer %0d: recent flag of pair %0d disagrees with lag %0d", LANE, p, lag[p]);
        if (recent[p]) count++;
      end
      if (recent_enough != (count >= 3))
        $error("rx_deframer %0d: recent_enough disagrees with %0d recent pairs", LANE, count);
      if (guard_idle != (guard == 0))
        $error("rx_deframer %0d: guard_idle disagrees with guard %0d", LANE, guard);
    end
  end
`endif

endmodule
