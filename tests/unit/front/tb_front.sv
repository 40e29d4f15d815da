// Front end unit testbench
`timescale 1ns / 1ps

module tb_front;
  import bv_pkg::*;

  `include "pfb_prototype.svh"

  localparam int  LAST_BLOCK  = 74;
  localparam int  DUMP_LIMIT  = 400;
  localparam logic [47:0] FIRST_BSN = 48'h7A5C_3123_4567;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic        tb_run = 1'b0, tb_strobe = 1'b0, tb_load = 1'b0;
  logic [47:0] tb_bsn = '0;
  logic [6:0]  tb_cycle = '0;
  beam_param_t blk_param = '0;
  logic        head_valid, head_pop, head_take;
  logic [31:0] head_bsn;
  logic [7:0]  head_flags;
  logic [6:0]  rd_stream;
  logic [15:0] rd_sample = '0;
  logic        link_up = 1'b1, lane_enable = 1'b1;
  logic        v_valid, v_sop, v_eop, v_data_valid;
  logic [6:0]  v_stream;
  logic signed [15:0] v_re, v_im;
  logic [31:0] v_block;
  logic        rejoin_wait, slot_missing_inc, frame_stale_inc, rejoin_inc;

  lane_front #(.LANE(0)) dut (.*);

  // Check bookkeeping
  string check_name [8] = '{"slot writes", "slot counters", "bank lifetime", "output data",
                            "output flags", "output timing", "reset", "fifo use"};
  int    check_count [8];
  int    error_count [8];

  task automatic check(input int group, input bit ok, input string message);
    check_count[group]++;
    if (!ok) begin
      error_count[group]++;
      if (error_count[group] <= 10) $display("ERROR %s: %s", check_name[group], message);
    end
  endtask

  function automatic longint floor_div32(input longint n);
    return n >>> 5;
  endfunction

  function automatic int mod10(input longint n);
    longint r;
    r = n % 10;
    return int'(r < 0 ? r + 10 : r);
  endfunction

  function automatic int delay_of(input longint m);
    case (m % 6)
      0:       return 0;
      1:       return 31;
      default: return int'(($unsigned(m * 2654435761) >> 7) % 32);
    endcase
  endfunction

  // Alignment FIFO model, the new head shows on the third cycle after head_pop
  typedef struct {
    logic [31:0] bsn;
    logic [7:0]  flags;
    logic [15:0] sample [96];
  } frame_t;

  frame_t fifo [$];
  int     pop_busy = 0;
  logic [15:0] sample_stage = '0;

  assign head_valid = fifo.size() > 0 && pop_busy == 0;
  assign head_bsn   = fifo.size() > 0 ? fifo[0].bsn : 32'd0;
  assign head_flags = fifo.size() > 0 ? fifo[0].flags : 8'd0;

  // Reference history, one entry per sample index modulo 1024
  longint hist_tag   [1024];
  logic [15:0] hist_value [96][1024];
  bit     hist_invalid [96][1024];

  // Shadow of the design's banks, the sample index held at each word and the block start
  // count when it was written, because a backward load numbers an epoch a second time
  longint bank_tag [10][3072];
  int     bank_time [10][3072];

  // Bank of the current slot, stepped at every block start
  int     bank_ref = 0;

  // Expected output of four blocks
  longint exp_block [4];
  bit     exp_known [4][96];
  bit     exp_valid [4][96];
  int     exp_re [4][96][32];
  int     exp_im [4][96][32];
  longint exp_start_cycle [4];
  int     exp_d [4];
  int     out_re_buffer [32];
  int     out_im_buffer [32];
  bit     reset_in_flight = 0;

  // Reference state
  longint cycle_now = 0;
  longint valid_from_ref = 0;
  bit     valid_from_known_ref = 0;
  bit     rejoin_ref = 1;
  longint last_load_cycle = -1;
  int     blocks_seen = 0;
  int     expected_missing = 0, seen_missing = 0;
  int     expected_stale = 0, seen_stale = 0;
  int     expected_rejoin = 0, seen_rejoin = 0;
  int     writes_in_slot = 0;
  bit     slot_checked = 0;
  bit     slot_expect_missing = 0;
  int     missing_in_slot = 0;
  longint slot_n = 0;
  longint lost_slot = -1;
  bit     reset_seen_in_slot = 1;

  // Read-side tracking
  longint pending_m = 0, active_m = 0;
  int     pending_d = 0, active_d = 0;
  int     pending_bank = 0, active_bank = 0;
  int     read_index = 0;

  // Output tracking
  int     out_point = 0;
  int     out_stream = -1;
  longint out_offset = -1;
  longint last_block_start_cycle = 0;
  longint block_start_of [4];
  int     valid_streams_seen = 0, invalid_streams_seen = 0, compared_streams = 0;
  int     dump_count = 0;
  int     dump_file;

  // Scenario
  typedef enum int {PUSH_NORMAL, PUSH_DROP, PUSH_SOURCE_INVALID, PUSH_STALE3, PUSH_STALE1} push_t;
  logic [47:0] load_value = '0;
  bit          load_pending = 0;
  bit          first_load_done = 0;
  int          reset_hold = 0;
  bit          flush_on_load = 0;

  function automatic push_t push_kind(input int block, input int offset);
    if (block == 10 && (offset == 3 || offset == 17 || offset == 30)) return PUSH_DROP;
    if (block == 11 && offset == 5)  return PUSH_SOURCE_INVALID;
    if (block == 11 && offset == 20) return PUSH_STALE3;
    if (block == 11 && offset == 25) return PUSH_STALE1;
    if (block == 64 && offset == 9)  return PUSH_STALE1;
    return PUSH_NORMAL;
  endfunction

  function automatic frame_t make_frame(input logic [31:0] bsn, input logic [7:0] flags);
    frame_t f;
    f.bsn = bsn;
    f.flags = flags;
    for (int s = 0; s < 96; s++) f.sample[s] = 16'($urandom);
    return f;
  endfunction

  frame_t frame_for_next;
  bit     frame_for_next_present = 0;
  longint frame_for_next_bsn = -1;

  // Reference write of one slot, decided at its strobe
  task automatic reference_slot(input longint n);
    bit accepting, present, good;
    accepting = link_up && lane_enable && !rejoin_ref;
    present = frame_for_next_present && frame_for_next_bsn == n;
    good = present && accepting && !frame_for_next.flags[0];
    hist_tag[n % 1024] = n;
    for (int s = 0; s < 96; s++) begin
      if (present && accepting) begin
        hist_value[s][n % 1024]   = frame_for_next.sample[s];
        hist_invalid[s][n % 1024] = frame_for_next.flags[0];
      end else begin
        hist_value[s][n % 1024]   = 16'h0000;
        hist_invalid[s][n % 1024] = 1'b1;
      end
    end
    slot_expect_missing = !good;
    if (!good) expected_missing++;
    frame_for_next_present = 0;
  endtask

  // Expected filter output of block m at delay d
  task automatic reference_block(input longint m, input int d);
    int slot;
    slot = int'(m % 4);
    exp_block[slot] = m;
    exp_start_cycle[slot] = cycle_now;
    exp_d[slot] = d;
    for (int s = 0; s < 96; s++) begin
      bit known, any_invalid;
      known = valid_from_known_ref;
      any_invalid = 0;
      for (int i = 0; i < 256; i++) begin
        longint n;
        n = 32 * m - d - 224 + i;
        if (hist_tag[n % 1024] != n) known = 0;
        else if (hist_invalid[s][n % 1024]) any_invalid = 1;
      end
      exp_known[slot][s] = known;
      exp_valid[slot][s] = known && !any_invalid && (32 * m - d - 224) >= valid_from_ref;
      if (known) begin
        for (int j = 0; j < 32; j++) begin
          longint acc_re, acc_im;
          acc_re = 0;
          acc_im = 0;
          for (int q = 0; q < 8; q++) begin
            longint n;
            logic [15:0] word;
            n = 32 * m - d - 224 + 32 * q + j;
            word = hist_value[s][n % 1024];
            acc_re += longint'(PFB_PROTOTYPE[32 * q + j]) * longint'($signed(word[15:8]));
            acc_im += longint'(PFB_PROTOTYPE[32 * q + j]) * longint'($signed(word[7:0]));
          end
          exp_re[slot][s][j] = round_saturate(acc_re);
          exp_im[slot][s][j] = round_saturate(acc_im);
        end
      end
    end
  endtask

  function automatic int round_saturate(input longint acc);
    longint v;
    v = (acc + 512) >>> 10;
    if (v > 32767) v = 32767;
    if (v < -32767) v = -32767;
    return int'(v);
  endfunction

  task automatic clear_history();
    for (int k = 0; k < 1024; k++) hist_tag[k] = -1;
  endtask

  initial begin
    clear_history();
    for (int b = 0; b < 10; b++) for (int a = 0; a < 3072; a++) bank_tag[b][a] = -1;
    for (int k = 0; k < 4; k++) exp_block[k] = -1;
    dump_file = $fopen("front_pairs.txt", "w");
    $display("front: reset, then timebase load at BSN 0x%h", FIRST_BSN);
    repeat (20) @(posedge clk);
    rst <= 1'b0;
  end

  // Per-cycle world: checks on the cycle that ends, then drive the next one
  always @(posedge clk) begin
    cycle_now++;

    // FIFO pops and reads
    if (head_take) check(7, fifo.size() > 0 && pop_busy == 0, "head_take while the head is not valid");
    if (head_pop) begin
      check(7, fifo.size() > 0 && pop_busy == 0, "head_pop while the head is not valid");
      if (fifo.size() > 0) void'(fifo.pop_front());
      pop_busy = 2;
    end else if (pop_busy > 0) begin
      pop_busy--;
    end
    rd_sample <= sample_stage;
    sample_stage <= fifo.size() > 0 ? fifo[0].sample[rd_stream] : 16'hDEAD;

    // Reset behaviour
    if (rst) begin
      bank_ref = 0;
      check(6, !v_valid && !head_pop && !head_take && !slot_missing_inc && !frame_stale_inc && !rejoin_inc,
            "an output is asserted during reset");
      reset_seen_in_slot = 1;
    end

    // Counters
    if (slot_missing_inc) begin
      seen_missing++;
      missing_in_slot++;
    end
    if (frame_stale_inc) seen_stale++;
    if (rejoin_inc) seen_rejoin++;

    // Bank lifetime, checked before this edge's write lands
    if (!rst && dut.issue_valid) begin
      int s, j;
      if (dut.issue_tag.block_first) begin
        active_m = pending_m;
        active_d = pending_d;
        active_bank = pending_bank;
        read_index = 0;
      end
      s = read_index / 32;
      j = read_index % 32;
      for (int q = 0; q < 8; q++) begin
        longint n;
        int bank, address;
        n = 32 * active_m - active_d - 224 + 32 * q + j;
        bank = (int'(dut.issue_tag.first_bank) + q) % 10;
        address = 32 * s + int'(n % 32);
        check(2, bank == mod10(active_bank + floor_div32(n) - active_m - 1),
              $sformatf("block %0d stream %0d point %0d tap %0d read from bank %0d, expected %0d",
                        active_m, s, j, q, bank, mod10(active_bank + floor_div32(n) - active_m - 1)));
        check(2, dut.issue_address == 12'(address),
              $sformatf("block %0d stream %0d point %0d read at address %0d, expected %0d",
                        active_m, s, j, dut.issue_address, address));
        if (bank_tag[bank][address] != n && bank_tag[bank][address] >= 0)
          check(2, bank_time[bank][address] != blocks_seen,
                $sformatf("block %0d tap %0d returns sample %0d written in this epoch instead of %0d",
                          active_m, q, bank_tag[bank][address], n));
        else
          check(2, 1'b1, "");
        if (dut.write_enable && dut.write_bank == 4'(bank) && dut.write_address == 12'(address))
          check(2, 1'b0, $sformatf("read and write of bank %0d address %0d in one cycle", bank, address));
      end
      read_index++;
    end

    // Slot writes against the reference
    if (!rst && dut.write_enable) begin
      longint n;
      int s;
      logic [17:0] expect_word;
      n = longint'(tb_bsn);
      s = int'(dut.write_address[11:5]);
      // The rest of a slot whose frame was lost while read holds whatever the emptied buffer gives
      if (n == lost_slot) begin
        hist_value[s][n % 1024] = dut.write_data[15:0];
        expect_word = dut.write_data;
      end else begin
        expect_word = {1'b0, hist_invalid[s][n % 1024], hist_value[s][n % 1024]};
      end
      check(0, dut.write_bank == 4'(bank_ref) && dut.write_address[4:0] == n[4:0],
            $sformatf("slot %0d written to bank %0d offset %0d", n, dut.write_bank,
                      dut.write_address[4:0]));
      check(0, s == writes_in_slot, $sformatf("slot %0d stream %0d written out of order", n, s));
      check(0, dut.write_data == expect_word,
            $sformatf("slot %0d stream %0d word %h, expected %h", n, s, dut.write_data, expect_word));
      bank_tag[dut.write_bank][dut.write_address] = n;
      bank_time[dut.write_bank][dut.write_address] = blocks_seen;
      writes_in_slot++;
    end

    // Output stream
    if (v_valid) begin
      int slot;
      if (v_sop) begin
        check(5, out_point == 0 || out_point == 32, $sformatf("sop after %0d points", out_point));
        out_point = 0;
        if (v_stream == 7'd0) begin
          if (out_offset < 0) begin
            out_offset = cycle_now - last_block_start_cycle;
            $display("front: first point of a block appears %0d cycles after the block start",
                     out_offset);
          end
          check(5, cycle_now - last_block_start_cycle == out_offset,
                $sformatf("block %0d starts %0d cycles after its strobe", v_block,
                          cycle_now - last_block_start_cycle));
        end else begin
          check(5, int'(v_stream) == out_stream + 1, "streams out of order");
        end
        out_stream = int'(v_stream);
      end
      check(5, int'(v_stream) == out_stream, "stream index changes inside a frame");
      slot = int'(v_block % 4);
      out_re_buffer[out_point % 32] = int'(v_re);
      out_im_buffer[out_point % 32] = int'(v_im);
      // A block cut short by a load still reads its own window, because a load moves no bank
      if (32'(exp_block[slot]) == v_block && exp_known[slot][out_stream]) begin
        check(3, int'(v_re) == exp_re[slot][out_stream][out_point] &&
                 int'(v_im) == exp_im[slot][out_stream][out_point],
              $sformatf("block %0d stream %0d point %0d is (%0d, %0d), expected (%0d, %0d)",
                        v_block, out_stream, out_point, v_re, v_im,
                        exp_re[slot][out_stream][out_point], exp_im[slot][out_stream][out_point]));
      end
      check(5, v_eop == (out_point == 31), "eop misplaced");
      if (v_eop) begin
        bit load_during;
        load_during = last_load_cycle > exp_start_cycle[slot];
        if (32'(exp_block[slot]) != v_block) begin
          check(4, !v_data_valid, $sformatf("block %0d has no reference but is flagged valid", v_block));
        end else if (load_during && cycle_now > last_load_cycle + 40) begin
          check(4, !v_data_valid, $sformatf("block %0d stream %0d valid after a load", v_block, out_stream));
        end else if (!load_during || cycle_now < last_load_cycle) begin
          check(4, v_data_valid == exp_valid[slot][out_stream],
                $sformatf("block %0d stream %0d valid %0d, expected %0d", v_block, out_stream,
                          v_data_valid, exp_valid[slot][out_stream]));
        end
        if (v_data_valid) valid_streams_seen++;
        else invalid_streams_seen++;
        if (32'(exp_block[slot]) == v_block && exp_known[slot][out_stream] && !load_during)
          compared_streams++;

        // Keep windows for the model comparison
        if (v_data_valid && 32'(exp_block[slot]) == v_block && dump_count < DUMP_LIMIT &&
            out_stream % 7 == dump_count % 7) begin
          longint m;
          m = exp_block[slot];
          for (int i = 0; i < 256; i++)
            $fwrite(dump_file, "%0d ", $signed(hist_value[out_stream][(32 * m - exp_d[slot] - 224 + i) % 1024][15:8]));
          for (int i = 0; i < 256; i++)
            $fwrite(dump_file, "%0d ", $signed(hist_value[out_stream][(32 * m - exp_d[slot] - 224 + i) % 1024][7:0]));
          for (int j = 0; j < 32; j++) $fwrite(dump_file, "%0d ", out_re_buffer[j]);
          for (int j = 0; j < 32; j++) $fwrite(dump_file, "%0d ", out_im_buffer[j]);
          $fwrite(dump_file, "\n");
          dump_count++;
        end
      end
      out_point++;
    end

    // Slot boundary, tb_strobe is high in the cycle that ends here
    if (tb_strobe && tb_run) begin
      longint n;
      n = longint'(tb_bsn);

      if (!rst && !reset_seen_in_slot && slot_checked) begin
        check(0, writes_in_slot == 96, $sformatf("slot %0d has %0d writes", slot_n, writes_in_slot));
      end
      writes_in_slot = 0;
      missing_in_slot = 0;
      slot_checked = !rst;
      reset_seen_in_slot = rst;
      slot_n = n;

      // Frames left behind by a reset are dropped as stale at the next slot
      if (reset_in_flight && !rst) begin
        foreach (fifo[k]) if (longint'(fifo[k].bsn) < n % (64'd1 << 32)) expected_stale++;
        reset_in_flight = 0;
      end

      if (tb_load) begin
        valid_from_ref = n;
        valid_from_known_ref = 1;
        clear_history();
        if (first_load_done) last_load_cycle = cycle_now;
        first_load_done = 1;
      end
      if (n % 32 == 0 && !rst) bank_ref = (bank_ref + 1) % 10;
      if (n % 32 == 0) begin
        if (link_up && rejoin_ref) begin
          rejoin_ref = 0;
          expected_rejoin++;
          valid_from_ref = n;
          valid_from_known_ref = 1;
        end
        blocks_seen++;
        last_block_start_cycle = cycle_now;
        pending_m = floor_div32(n) - 1;
        pending_d = delay_of(pending_m);
        pending_bank = bank_ref;
        blk_param.d <= 5'(pending_d);
        blk_param.block <= 32'(pending_m);
        reference_block(pending_m, pending_d);
        if (blocks_seen % 8 == 0)
          $display("front: block %0d, %0d valid and %0d flagged streams so far", blocks_seen,
                   valid_streams_seen, invalid_streams_seen);
      end
      if (!rst) reference_slot(n);
    end

    // Per-slot missing count, checked late in the slot
    if (tb_run && tb_cycle == 7'd110 && slot_checked && !reset_seen_in_slot)
      check(1, missing_in_slot == (slot_expect_missing ? 1 : 0),
            $sformatf("slot %0d missing pulses %0d, expected %0d", slot_n, missing_in_slot,
                      slot_expect_missing));

    if (!link_up) rejoin_ref = 1;

    // Scenario events
    if (tb_run) begin
      int block, offset;
      block = blocks_seen;
      offset = int'(tb_bsn[4:0]);

      // Push the frame of the next slot
      if (tb_cycle == 7'd40 && link_up && !load_pending) begin
        push_t kind;
        longint next_n;
        int next_block;
        next_n = longint'(tb_bsn) + 1;
        next_block = block + (next_n % 32 == 0 ? 1 : 0);
        kind = push_kind(next_block, int'(next_n % 32));
        if (kind == PUSH_STALE3 || kind == PUSH_STALE1) begin
          for (int k = (kind == PUSH_STALE3 ? 3 : 1); k > 0; k--) begin
            fifo.push_back(make_frame(32'(next_n - 7 - k), 8'h00));
            expected_stale++;
          end
        end
        if (kind != PUSH_DROP && kind != PUSH_STALE3) begin
          frame_for_next = make_frame(32'(next_n), kind == PUSH_SOURCE_INVALID ? 8'h01 : 8'h00);
          frame_for_next_present = 1;
          frame_for_next_bsn = next_n;
          fifo.push_back(frame_for_next);
        end
      end

      if (tb_cycle == 7'd60) begin
        if (block == 13 && offset == 10) begin
          $display("front: lane disabled for four slots");
          lane_enable <= 1'b0;
        end
        if (block == 13 && offset == 14) lane_enable <= 1'b1;
        if (block == 15 && offset == 12) begin
          $display("front: link lost in block %0d", block);
          link_up <= 1'b0;
        end
        if (block == 17 && offset == 6) begin
          $display("front: link back in block %0d", block);
          link_up <= 1'b1;
        end
        // Lose the slot that ends the window of its own block, so that only the loss flags it
        if (block >= 66 && lost_slot < 0 && offset == 31 - delay_of(longint'(tb_bsn >> 5))) begin
          $display("front: clock lost and FIFO emptied while slot %0d is read, the last of block %0d",
                   tb_bsn, tb_bsn >> 5);
          check(0, dut.writer_state == 2'd2, "the writer is not reading at the loss");
          fifo.delete();
          link_up <= 1'b0;
          lost_slot = longint'(tb_bsn);
          for (int k = 0; k < 96; k++) hist_invalid[k][lost_slot % 1024] = 1'b1;
          expected_missing++;
          slot_expect_missing = 1;
        end
        if (lost_slot >= 0 && !link_up && longint'(tb_bsn) == lost_slot + 40) begin
          $display("front: link back in block %0d", block);
          link_up <= 1'b1;
        end
        if (block == 29 && offset == 31) begin
          load_value = tb_bsn + 48'd1 + 48'd224;
          load_pending = 1;
          flush_on_load = 0;
          $display("front: block-aligned load forward by 224 samples");
        end
        if (block == 41 && offset == 10) begin
          load_value = ((tb_bsn >> 5) - 48'd3) * 48'd32 + 48'd30;
          load_pending = 1;
          flush_on_load = 1;
          $display("front: load back by %0d samples in the middle of a block read",
                   tb_bsn + 1 - load_value);
        end
      end

      if (block == 56 && offset == 7 && tb_cycle == 7'd50) begin
        $display("front: reset in mid-traffic");
        rst <= 1'b1;
        reset_hold = 12;
        reset_in_flight = 1;
        rejoin_ref = 1;
        valid_from_known_ref = 0;
        clear_history();
        for (int k = 0; k < 4; k++) exp_block[k] = -1;
        out_point = 0;
      end
    end

    if (reset_hold > 0) begin
      reset_hold--;
      if (reset_hold == 0) rst <= 1'b0;
    end

    // Timebase
    if (!rst && !tb_run && !first_load_done && !load_pending) begin
      load_value = FIRST_BSN;
      load_pending = 1;
      tb_run <= 1'b1;
      tb_cycle <= 7'd111;
    end else if (tb_run) begin
      if (tb_cycle == 7'd111) begin
        tb_cycle  <= 7'd0;
        tb_strobe <= 1'b1;
        if (load_pending) begin
          tb_bsn  <= load_value;
          tb_load <= 1'b1;
          load_pending = 0;
          if (flush_on_load) fifo.delete();
          else expected_stale += fifo.size();
        end else begin
          tb_bsn  <= tb_bsn + 48'd1;
          tb_load <= 1'b0;
        end
      end else begin
        tb_cycle  <= tb_cycle + 7'd1;
        tb_strobe <= 1'b0;
        tb_load   <= 1'b0;
      end
    end

    if (blocks_seen > LAST_BLOCK) finish_test();
  end

  task automatic finish_test();
    int failed;
    $fclose(dump_file);
    check(1, seen_missing == expected_missing,
          $sformatf("%0d missing slots counted, expected %0d", seen_missing, expected_missing));
    check(1, seen_stale == expected_stale,
          $sformatf("%0d stale frames counted, expected %0d", seen_stale, expected_stale));
    check(1, seen_rejoin == expected_rejoin,
          $sformatf("%0d rejoins counted, expected %0d", seen_rejoin, expected_rejoin));
    check(4, valid_streams_seen > 1000, $sformatf("only %0d valid streams", valid_streams_seen));
    check(3, compared_streams > 3000, $sformatf("only %0d streams compared", compared_streams));
    $display("front: %0d valid and %0d flagged streams, %0d compared, %0d windows kept for the model",
             valid_streams_seen, invalid_streams_seen, compared_streams, dump_count);
    $display("front: %0d missing slots, %0d stale frames, %0d rejoins", seen_missing, seen_stale,
             seen_rejoin);
    failed = 0;
    for (int g = 0; g < 8; g++) begin
      if (error_count[g] == 0 && check_count[g] > 0) $display("PASS %s (%0d checks)", check_name[g], check_count[g]);
      else begin
        $display("FAIL %s (%0d of %0d checks failed)", check_name[g], error_count[g], check_count[g]);
        failed++;
      end
    end
    $finish;
  endtask

endmodule
