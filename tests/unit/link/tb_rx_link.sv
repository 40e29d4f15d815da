// Receive link testbench
`timescale 1ps/1ps
module tb_rx_link;
  import bv_pkg::*;

  localparam int  LANE         = 2;
  localparam int  PAIRS        = 5;
  localparam real UNIT_PS      = 3333.3333;
  localparam real TAP_PS       = 25.0;
  localparam real JITTER_UI    = 0.12;
  localparam real FRAME_PS     = 1120000.0;
  localparam int  HISTORY_BITS = 64;

  // read settings from the command line
  real   ppm       = 0.0;
  real   wander_ps = 0.0;
  string part      = "faults";

  // set each pair's arrival offset in bit periods, up to a cycle of skew and half-cycle offsets
  real pair_offset [PAIRS] = '{0.30, 2.10, -1.55, 0.95, -2.25};

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("[%0t ns] pass: %s", $time / 1000, what);
    end else begin
      failed++;
      $display("[%0t ns] FAIL: %s", $time / 1000, what);
    end
  endtask

  // generate dsp_clk at 100 MHz
  logic clk = 1'b0;
  always #5000 clk = !clk;

  // generate the forwarded clock with frequency offset, phase wander and outages
  logic rx_clk = 1'b0;
  bit   rx_clock_run = 1'b1;
  longint rx_cycles = 0;

  initial begin
    real next_edge, period;
    next_edge = 1000.0;
    forever begin
      if (!rx_clock_run) begin
        rx_clk = 1'b0;
        wait (rx_clock_run);
        next_edge = $realtime + 100.0;
      end
      period = 6666.6667 / (1.0 + ppm * 1.0e-6)
             + wander_ps * 6.2831853 / 4000.0 * $cos(6.2831853 * rx_cycles / 4000.0);
      #(next_edge - $realtime);
      rx_clk = 1'b1;
      rx_cycles++;
      next_edge = next_edge + period / 2.0;
      #(next_edge - $realtime);
      rx_clk = 1'b0;
      next_edge = next_edge + period / 2.0;
    end
  end

  // device under test
  logic        rx_arst = 1'b1;
  logic        rst = 1'b1;
  logic [9:0]  rx_bits = '0;
  logic [4:0]  dly_loadn, dly_move, dly_direction, dly_cflag;
  logic        head_valid, head_pop = 1'b0, head_take = 1'b0;
  logic [31:0] head_bsn;
  logic [7:0]  head_flags;
  logic [6:0]  rd_stream = '0;
  logic [15:0] rd_sample;
  logic        link_up, clock_present, frame_lock, training;
  logic        frame_good_inc, crc_error_inc, lock_loss_inc;

  rx_link #(.LANE(LANE)) dut (
    .rx_clk, .rx_arst, .rx_bits, .dly_loadn, .dly_move, .dly_direction, .dly_cflag,
    .clk, .rst, .head_valid, .head_bsn, .head_flags, .head_pop, .head_take, .rd_stream,
    .rd_sample, .link_up, .clock_present, .frame_lock, .training,
    .frame_good_inc, .crc_error_inc, .lock_loss_inc
  );

  // input delays
  logic [6:0] tap [PAIRS];

  for (genvar p = 0; p < PAIRS; p++) begin : delays
    delayf_model delay (.loadn(dly_loadn[p]), .move(dly_move[p]), .direction(dly_direction[p]),
                        .cflag(dly_cflag[p]), .tap(tap[p]));
  end

  // define the frame contents
  function automatic logic [15:0] sample_of(input logic [31:0] bsn, input int stream);
    logic [31:0] mix;
    mix = bsn * 32'd2654435761 + stream * 32'd40503 + 32'h1234_5678;
    return mix[31:16] ^ mix[15:0];
  endfunction

  function automatic logic [7:0] flags_of(input logic [31:0] bsn, input logic [1:0] beam);
    logic [7:0] flags;
    flags = '0;
    flags[6] = beam[1];
    flags[7] = beam[0];
    flags[0] = (bsn % 7) == 3;
    return flags;
  endfunction

  // choose frames to corrupt or to send with another beam number
  logic [31:0] corrupt_first = '1, corrupt_last = '0;
  logic [31:0] foreign_bsn = '1;
  int corrupted = 0;

  function automatic bit is_corrupt(input logic [31:0] bsn);
    return bsn >= corrupt_first && bsn <= corrupt_last;
  endfunction

  // send frames once per 1.12 us of station time, idle words between
  localparam logic [31:0] BSN_BASE = 32'hFFFF_FF00;
  real    next_frame_time = 50000.0;
  logic [31:0] frame_number = 0;
  logic [0:1649] frame_bits;
  int     word_index = -1;
  bit     idle_sent = 1'b1;
  logic [31:0] last_sent_bsn;
  longint frames_sent = 0;

  task automatic build_frame(input logic [31:0] bsn);
    logic [31:0] crc;
    logic [7:0]  flags;
    logic [1:0] beam;
    frame_bits = '0;
    for (int b = 0; b < 20; b++) frame_bits[b] = 1'b1;
    for (int i = 0; i < 32; i++) frame_bits[40 + i] = bsn[31 - i];
    beam = (bsn == foreign_bsn) ? 2'(LANE + 1) : 2'(LANE);
    flags = flags_of(bsn, beam);
    for (int i = 0; i < 8; i++) frame_bits[72 + i] = flags[i];
    for (int s = 0; s < 96; s++) begin
      logic [15:0] value;
      value = sample_of(bsn, s);
      for (int i = 0; i < 16; i++) frame_bits[80 + 16 * s + i] = value[15 - i];
    end
    crc = 32'hFFFF_FFFF;
    for (int b = 40; b < 1616; b++) crc = crc32_step(crc, {frame_bits[b], 15'd0}, 1);
    crc = ~crc;
    for (int i = 0; i < 32; i++) frame_bits[1616 + i] = crc[31 - i];
    if (is_corrupt(bsn)) begin
      frame_bits[80 + (bsn % 1500)] = !frame_bits[80 + (bsn % 1500)];
      corrupted++;
    end
  endtask

  // keep the pair bit streams as sent, two bits per cycle
  logic [HISTORY_BITS-1:0] line [PAIRS];
  longint bit_count = 0;

  function automatic int wrap(input longint position);
    return int'(((position % HISTORY_BITS) + HISTORY_BITS) % HISTORY_BITS);
  endfunction

  // sample a pair at a position in unit intervals, either neighbour near a transition
  function automatic logic sample_line(input int p, input real position);
    longint whole;
    real    fraction;
    logic   bit_here, bit_near;
    whole    = longint'($floor(position));
    fraction = position - $floor(position);
    bit_here = line[p][wrap(whole)];
    if (fraction < JITTER_UI)
      bit_near = line[p][wrap(whole - 1)];
    else if (fraction > 1.0 - JITTER_UI)
      bit_near = line[p][wrap(whole + 1)];
    else
      bit_near = bit_here;
    return ($urandom % 2) ? bit_near : bit_here;
  endfunction

  always @(posedge rx_clk) begin
    logic [9:0] word;

    // skip frames whose slot passed while the clock was stopped
    while ($realtime > next_frame_time + FRAME_PS) begin
      next_frame_time += FRAME_PS;
      frame_number++;
    end

    if (word_index < 0 && idle_sent && $realtime >= next_frame_time) begin
      build_frame(BSN_BASE + frame_number);
      last_sent_bsn = BSN_BASE + frame_number;
      frames_sent++;
      next_frame_time += FRAME_PS;
      frame_number++;
      word_index = 0;
    end

    if (word_index >= 0) begin
      for (int i = 0; i < 10; i++) word[9 - i] = frame_bits[10 * word_index + i];
      word_index++;
      if (word_index == 165) begin
        word_index = -1;
        idle_sent  = 1'b0;
      end
    end else begin
      word      = 10'h2AA;
      idle_sent = 1'b1;
    end

    // put the word on the pairs, bit 2p+1 first
    for (int p = 0; p < PAIRS; p++) begin
      line[p][wrap(bit_count)]     = word[2 * p + 1];
      line[p][wrap(bit_count + 1)] = word[2 * p];
    end

    // capture both edges of this cycle through each delay
    for (int p = 0; p < PAIRS; p++) begin
      real shift;
      shift = pair_offset[p] - tap[p] * TAP_PS / UNIT_PS - 8.0;
      rx_bits[2 * p + 1] <= sample_line(p, bit_count + shift);
      rx_bits[2 * p]     <= sample_line(p, bit_count + 1 + shift);
    end
    bit_count += 2;
  end

  // count the event pulses
  int good_pulses = 0, crc_pulses = 0, loss_pulses = 0;

  always @(posedge clk) begin
    if (frame_good_inc) good_pulses++;
    if (crc_error_inc)  crc_pulses++;
    if (lock_loss_inc)  loss_pulses++;
  end

  // pop whole frames and compare them with what was sent
  int      frames_read = 0;
  int      data_errors = 0;
  int      order_errors = 0;
  int      bad_frames_read = 0;
  int      gaps = 0;
  bit      have_last = 1'b0;
  logic [31:0] last_bsn;
  logic [31:0] read_log [$];
  bit      reader_on = 1'b1;

  initial begin
    forever begin
      @(negedge clk);
      if (reader_on && head_valid) begin
        logic [31:0] bsn;
        logic [7:0]  flags;
        bsn   = head_bsn;
        flags = head_flags;
        // take the frame with its first read, as the lane does
        for (int n = 0; n < 98; n++) begin
          head_take = n == 0;
          if (n >= 2 && rd_sample !== sample_of(bsn, n - 2)) data_errors++;
          if (n < 96) rd_stream = 7'(n);
          if (head_bsn !== bsn) data_errors++;
          @(negedge clk);
        end
        if (flags !== flags_of(bsn, LANE)) data_errors++;
        if (is_corrupt(bsn) || bsn == foreign_bsn) bad_frames_read++;
        if (have_last && bsn - last_bsn > 32'd1 && bsn - last_bsn < 32'h8000_0000) gaps++;
        if (have_last && (bsn - last_bsn == 0 || bsn - last_bsn >= 32'h8000_0000)) order_errors++;
        have_last = 1'b1;
        last_bsn  = bsn;
        read_log.push_back(bsn);
        frames_read++;
        head_pop = 1'b1;
        @(negedge clk);
        head_pop = 1'b0;
      end
    end
  end

  // wait for frame lock with a limit in microseconds
  task automatic wait_lock(input int limit_us, output int took_us);
    took_us = 0;
    while (!link_up && took_us < limit_us) begin
      #1000000;
      took_us++;
    end
  endtask

  task automatic clear_counts();
    have_last = 1'b0;
    frames_read = 0;
    data_errors = 0;
    order_errors = 0;
    bad_frames_read = 0;
    gaps = 0;
    read_log.delete();
    good_pulses = 0;
    crc_pulses = 0;
    loss_pulses = 0;
  endtask

  // check steady reception for a number of frames
  task automatic run_steady(input int frames, input string label);
    int losses_before;
    clear_counts();
    losses_before = loss_pulses;
    #(frames * FRAME_PS);
    check(frames_read >= frames - 2, $sformatf("%s: %0d frames read in %0d slots", label, frames_read, frames));
    check(data_errors == 0 && order_errors == 0, $sformatf("%s: frame contents and order", label));
    check(gaps == 0, $sformatf("%s: no frame lost (%0d gaps)", label, gaps));
    check(loss_pulses == 0 && link_up, $sformatf("%s: lock held", label));
    check(good_pulses >= frames - 2 && crc_pulses == 0, $sformatf("%s: %0d good-frame pulses", label, good_pulses));
  endtask

  // wait until the sender starts a frame, at most a number of frame periods
  task automatic wait_sent(input logic [31:0] bsn, input int frames);
    for (int k = 0; k < 10 * frames && last_sent_bsn != bsn; k++) #(FRAME_PS / 10);
    if (last_sent_bsn != bsn) $display("ERROR: frame %0d not sent in %0d frame periods", bsn, frames);
  endtask

  // stop reading until the buffer holds 16 frames and three more have come, then read them all
  task automatic run_full_buffer();
    logic [31:0] first_held, next_bsn;
    logic [6:0]  count_full;
    int held_errors, misplaced, limit;

    // stop at a cycle with no published frame waiting
    $display("[%0t ns] reading stopped until 16 frames are held", $time / 1000);
    do @(negedge clk); while (head_valid);
    reader_on  = 1'b0;
    first_held = last_bsn + 1;
    clear_counts();

    // wait for the 16th frame to be published as the 17th starts
    wait_sent(first_held + 16, 20);
    #500000;
    check(head_valid && head_bsn == first_held && frames_read == 0,
          $sformatf("16 frames held from BSN %0d", first_held));
    // Read the published frame count inside the link, because no port shows it.
    count_full  = dut.write_count;
    good_pulses = 0;

    // let three more good frames arrive, which find no free slot
    $display("[%0t ns] three frames arriving at a full buffer", $time / 1000);
    wait_sent(first_held + 19, 5);
    #500000;
    check(good_pulses == 3 && crc_pulses == 0,
          $sformatf("three good-frame pulses while full (%0d)", good_pulses));
    check(dut.write_count == count_full,
          $sformatf("frame count held at %0d while full (%0d)", count_full, dut.write_count));
    check(head_valid && head_bsn == first_held && frames_read == 0, "head frame unchanged while full");

    // read the held frames
    $display("[%0t ns] reading resumed", $time / 1000);
    reader_on = 1'b1;
    limit = 0;
    while (frames_read < 16 && limit < 40) begin
      #1000000;
      limit++;
    end
    held_errors = data_errors;
    misplaced   = 0;
    for (int k = 0; k < 16; k++)
      if (k >= read_log.size() || read_log[k] != first_held + k) misplaced++;
    check(frames_read >= 16 && misplaced == 0,
          $sformatf("16 held frames read back in BSN order (%0d out of place)", misplaced));
    check(held_errors == 0,
          $sformatf("held frames read back sample for sample (%0d samples differ)", held_errors));

    // read 24 later frames, which start after the dropped ones
    while (frames_read < 40 && limit < 80) begin
      #1000000;
      limit++;
    end
    next_bsn = read_log.size() > 16 ? read_log[16] : first_held;
    check(frames_read >= 40 && next_bsn - first_held >= 19 && next_bsn - first_held < 32,
          $sformatf("frames refused while full never read, next frame read is BSN %0d", next_bsn));
    check(gaps == 1 && order_errors == 0 && data_errors == held_errors && bad_frames_read == 0,
          $sformatf("24 later frames read in order and intact (%0d gaps, %0d samples differ)",
                    gaps, data_errors - held_errors));
  endtask

  initial begin
    int took;
    if ($value$plusargs("ppm=%f", ppm)) ;
    if ($value$plusargs("wander=%f", wander_ps)) ;
    if ($value$plusargs("part=%s", part)) ;
    if (part != "faults" && part != "resets" && part != "short") begin
      $display("ERROR: unknown part %s, expected faults, resets or short", part);
      $finish;
    end
    $display("rx_link test: lane %0d, clock offset %0.1f ppm, wander %0.0f ps, part %s", LANE, ppm, wander_ps, part);

    // check the CRC function against the catalogue value
    begin
      logic [31:0] crc;
      string text;
      text = "123456789";
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < 9; i++) crc = crc32_step(crc, {text[i], 8'd0}, 8);
      check(~crc == 32'hFC89_1918, $sformatf("CRC-32/BZIP2 check value %08h", ~crc));
    end

    // compare the frame encoder with the model's frames
    begin
      logic [9:0] model_words [8 * 165];
      string cases;
      int mismatches;
      cases = "tests/cases";
      if ($value$plusargs("cases=%s", cases)) ;
      $readmemh({cases, "/link_rx_frames.hex"}, model_words);
      mismatches = 0;
      for (int k = 0; k < 8; k++) begin
        build_frame(BSN_BASE + k);
        for (int w = 0; w < 165; w++)
          for (int i = 0; i < 10; i++)
            if (frame_bits[10 * w + i] !== model_words[165 * k + w][9 - i]) mismatches++;
      end
      check(mismatches == 0, $sformatf("testbench frames match the model's (%0d bits differ)", mismatches));
    end

    // release the resets
    #20000 rst = 1'b0;
    #30000 rx_arst = 1'b0;
    #1000;
    check(!head_valid, "head_valid low after reset");

    // train from reset
    $display("[%0t ns] training from reset", $time / 1000);
    wait_lock(1500, took);
    check(link_up, $sformatf("first lock after %0d us", took));
    for (int p = 0; p < PAIRS; p++) $display("  pair %0d tap %0d", p, tap[p]);
    run_steady(part == "faults" ? 300 : part == "resets" ? 100 : 150, "steady traffic");

    if (part == "faults") begin
      // send isolated CRC errors, which keep lock and are never published
      $display("[%0t ns] isolated CRC errors", $time / 1000);
      corrupt_first = last_sent_bsn + 4;
      corrupt_last  = last_sent_bsn + 6;
      clear_counts();
      #(40 * FRAME_PS);
      check(crc_pulses == 3, $sformatf("three CRC error pulses (%0d)", crc_pulses));
      check(bad_frames_read == 0 && gaps == 1 && data_errors == 0, "corrupt frames not published");
      check(link_up && loss_pulses == 0, "lock held through three bad frames");

      // send a frame for another beam, which is not published
      foreign_bsn = last_sent_bsn + 4;
      clear_counts();
      #(20 * FRAME_PS);
      check(bad_frames_read == 0 && gaps == 1 && crc_pulses == 0, "foreign beam frame dropped");

      // send four bad frames in a row to drop lock
      $display("[%0t ns] four consecutive bad frames", $time / 1000);
      corrupt_first = last_sent_bsn + 4;
      corrupt_last  = last_sent_bsn + 7;
      clear_counts();
      #(8 * FRAME_PS);
      check(loss_pulses == 1, $sformatf("lock lost once (%0d)", loss_pulses));
      wait_lock(100, took);
      check(link_up && took < 20, $sformatf("relock on saved taps after %0d us", took));
      run_steady(100, "after relock");
    end

    if (part != "resets") begin
      // stop the forwarded clock mid-frame and bring it back
      $display("[%0t ns] forwarded clock lost for 5 us", $time / 1000);
      clear_counts();
      #(FRAME_PS / 3);
      rx_clock_run = 1'b0;
      #1000000;
      check(!clock_present && !link_up, "clock loss seen within 1 us");
      check(!head_valid, "alignment buffer empty while the clock is lost");
      check(loss_pulses == 1, "one lock loss counted");
      #4000000;
      rx_clock_run = 1'b1;
      wait_lock(100, took);
      check(link_up && took < 20, $sformatf("relock on saved taps %0d us after the clock returned", took));
      run_steady(part == "short" ? 100 : 200, "after clock return");
    end

    if (part == "short") run_full_buffer();

    if (part == "resets") begin
      // reset the receive domain, which forgets the taps and trains again
      $display("[%0t ns] receive domain soft reset", $time / 1000);
      rx_arst = 1'b1;
      #200000;
      check(!head_valid && !frame_lock, "receive reset empties the buffer and drops lock");
      rx_arst = 1'b0;
      wait_lock(1500, took);
      check(link_up && took > 100, $sformatf("full training after soft reset, %0d us", took));
      run_steady(100, "after soft reset");

      // reset the dsp domain mid-traffic, which leaves the training alone
      $display("[%0t ns] dsp reset", $time / 1000);
      @(negedge clk);
      rst = 1'b1;
      #100000;
      check(!head_valid && !link_up, "dsp reset holds the buffer empty");
      @(negedge clk);
      rst = 1'b0;
      check(!head_valid, "no frame in the first cycle after the dsp reset");
      #1000000;
      check(link_up, "lock back within 1 us of the dsp reset, no retraining");
      run_steady(100, "after dsp reset");
    end

    $display("frames sent %0d, CRC-corrupted %0d", frames_sent, corrupted);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
