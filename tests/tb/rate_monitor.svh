  // Rate monitor of the full-length run

  localparam real    RATE_RX_TARGET      = 1.37;
  localparam real    RATE_RX_LINE        = 1.5;
  localparam real    RATE_TX_TARGET      = 1.2;
  localparam real    RATE_TX_LINE        = 1.5;
  localparam real    RATE_CAPTURE_TARGET = 2.4;
  localparam real    RATE_SDRAM_TARGET   = 0.70;
  localparam int     RATE_LANE_CYCLES    = 112;
  localparam int     RATE_RX_SAMPLES     = 96;
  localparam int     RATE_RX_FRAME_BITS  = RATE_RX_SAMPLES * 16;
  localparam int     RATE_TX_FRAME_BITS  = 28 * 32;
  localparam int     RATE_CAPTURE_BITS   = 14 * 64;
  localparam int     RATE_BLOCK_FRAMES   = 48;
  localparam int     RATE_STAGES         = 6;
  localparam longint RATE_BLOCK_PS       = 32 * SLOT_PS;

  // Lane pipeline stages
  string rate_stage_name [RATE_STAGES] = '{"history write", "filter output", "FFT output",
                                           "channel select", "requantizer", "transmit FIFO write"};

  longint rate_from_slot, rate_to_slot;
  longint rate_start = -1, rate_stop = -1;
  int     rate_lanes = 0;

  // Read the window and the captured lanes
  initial begin
    #1;
    if (!$test$plusargs("rates")) begin
      $display("tb: rate monitor idle, no +rates given");
    end else if (!$value$plusargs("rate_from=%d", rate_from_slot) ||
                 !$value$plusargs("rate_to=%d", rate_to_slot) ||
                 !$value$plusargs("rate_lanes=%d", rate_lanes) || rate_to_slot <= rate_from_slot) begin
      $display("ERROR: the rate monitor needs +rate_from, +rate_to after it and +rate_lanes");
      errors++;
    end else begin
      rate_start = slot_time(rate_from_slot);
      rate_stop  = slot_time(rate_to_slot);
      $display("tb: rates measured from slot %0d to slot %0d (%0d us of board time), capture of lanes %b",
               rate_from_slot, rate_to_slot, (rate_stop - rate_start) / 1_000_000, 4'(rate_lanes));
    end
  end

  function automatic bit rate_inside();
    return rate_start >= 0 && longint'($time) >= rate_start && longint'($time) < rate_stop;
  endfunction

  // Count payload bits of good frames at each deframer
  longint rate_rx_bits [4];
  int     rate_rx_frames [4], rate_rx_bad [4], rate_rx_short [4];

  for (genvar n = 0; n < 4; n++) begin : rate_rx
    int samples = 0;

    always @(posedge dut.lane_slice[n].rx.rx_clk) begin
      if (dut.lane_slice[n].rx.deframer.frame_start) samples = 0;
      if (dut.lane_slice[n].rx.deframer.sample_valid) samples++;
      if (dut.lane_slice[n].rx.deframer.frame_done && rate_inside()) begin
        if (!dut.lane_slice[n].rx.deframer.frame_good) begin
          rate_rx_bad[n]++;
        end else begin
          rate_rx_frames[n]++;
          rate_rx_bits[n] += 16 * samples;
          if (samples != RATE_RX_SAMPLES) rate_rx_short[n]++;
        end
      end
    end
  end

  // Take the transmit frames that the pin deframer matched, at both ends of the window
  int rate_tx_first [4], rate_tx_last [4];

  initial begin
    #2;
    if (rate_start >= 0) begin
      wait_until(rate_start);
      for (int n = 0; n < 4; n++) rate_tx_first[n] = frames_full[n] + frames_header[n];
      $display("tb: rate window opens at %0t ns", $time / 1000);
      wait_until(rate_stop);
      for (int n = 0; n < 4; n++) rate_tx_last[n] = frames_full[n] + frames_header[n];
      $display("tb: rate window closes at %0t ns", $time / 1000);
    end
  end

  // Count the valid cycles of every lane stage, and the history writes of each slot
  longint rate_stage_cycles [4][RATE_STAGES];
  int     rate_slot_writes [4], rate_slot_writes_max [4];

  for (genvar n = 0; n < 4; n++) begin : rate_lane
    always @(posedge dut.dsp_clk) begin
      if (rate_inside()) begin
        if (dut.tb_strobe) begin
          if (rate_slot_writes[n] > rate_slot_writes_max[n]) rate_slot_writes_max[n] = rate_slot_writes[n];
          rate_slot_writes[n] = 0;
        end
        if (dut.lane_slice[n].lane.front.write_enable) begin
          rate_stage_cycles[n][0]++;
          rate_slot_writes[n]++;
        end
        if (dut.lane_slice[n].lane.v_valid)           rate_stage_cycles[n][1]++;
        if (dut.lane_slice[n].lane.back.fft_valid)    rate_stage_cycles[n][2]++;
        if (dut.lane_slice[n].lane.back.select_valid) rate_stage_cycles[n][3]++;
        if (dut.lane_slice[n].lane.back.z_valid)      rate_stage_cycles[n][4]++;
        if (dut.lane_slice[n].lane.txf_valid)         rate_stage_cycles[n][5]++;
      end
    end
  end

  // Count the frames of each block that the captured lanes hand to their transmit links
  int     rate_committed [logic [31:0]];
  longint rate_first_commit [logic [31:0]];

  for (genvar n = 0; n < 4; n++) begin : rate_commit
    always @(posedge dut.dsp_clk) begin
      if (rate_lanes[n] && dut.txf_commit[n]) begin
        if (!rate_committed.exists(dut.txf_block[n])) begin
          rate_committed[dut.txf_block[n]] = 0;
          rate_first_commit[dut.txf_block[n]] = longint'($time);
        end
        rate_committed[dut.txf_block[n]]++;
      end
    end
  end

  // Follow the record writer and the SDRAM controller in sys_clk
  int     rate_taken [logic [31:0]];
  int     rate_closed [logic [31:0]];
  int     rate_short_records = 0;
  longint rate_capture_frames = 0, rate_sdram_cycles = 0, rate_sdram_busy = 0;
  longint rate_sdram_beats = 0, rate_sdram_masked = 0, rate_sdram_refreshes = 0, rate_not_armed = 0;

  always @(posedge dut.sys_clk) begin
    if (dut.capture.take_frame) begin
      if (!rate_taken.exists(dut.capture.look_block)) rate_taken[dut.capture.look_block] = 0;
      rate_taken[dut.capture.look_block]++;
    end
    if (dut.capture.writer == dut.capture.W_HEADER && dut.capture.wr_done && !dut.capture.cancel &&
        !dut.capture.arm) begin
      if (!rate_closed.exists(dut.capture.record_block)) rate_closed[dut.capture.record_block] = 0;
      rate_closed[dut.capture.record_block]++;
      if (dut.capture.frame_count != 6'(RATE_BLOCK_FRAMES) && rate_inside()) rate_short_records++;
    end

    if (rate_inside()) begin
      rate_sdram_cycles++;
      if (dut.capture.take_frame) rate_capture_frames++;
      if (dut.capture.mode != dut.capture.ARMED) rate_not_armed++;
      if (dut.capture.controller.state != dut.capture.controller.S_IDLE ||
          (dut.capture.wr_req && !dut.capture.wr_done))
        rate_sdram_busy++;
      if (dut.sdram_dq_oe && sdram_dqm != 8'hFF) rate_sdram_beats++;
      if (dut.sdram_dq_oe && sdram_dqm == 8'hFF) rate_sdram_masked++;
      if ({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} == 4'b0001) rate_sdram_refreshes++;
    end
  end

  // Compare a rate in Gb/s with its target, allowing one unit at the window's ends
  function automatic void rate_check(string what, longint bits, int unit_bits, real target, real line);
    real window_ns, measured, resolution;
    window_ns  = real'(rate_stop - rate_start) / 1000.0;
    measured   = real'(bits) / window_ns;
    resolution = real'(unit_bits) / window_ns;
    $display("tb: rates: %s %.5f Gb/s of %.1f Gb/s (%.1f%%), target %.2f Gb/s, resolution %.5f Gb/s",
             what, measured, line, 100.0 * measured / line, target, resolution);
    if (bits <= 0) begin
      $display("ERROR: %s was not measured, its count never moved", what);
      errors++;
    end else if (measured + resolution < target) begin
      $display("ERROR: %s is %.5f Gb/s, below its target of %.2f Gb/s", what, measured, target);
      errors++;
    end
  endfunction

  // Walk the records in the SDRAM model and check their headers and entry order
  function automatic int rate_walk_records(int records, output longint first_block);
    int lane_of [2];
    int faults, frames;
    lane_of = '{-1, -1};
    for (int n = 0, k = 0; n < 4; n++) if (rate_lanes[n] && k < 2) lane_of[k++] = n;
    faults = 0;
    frames = 0;
    first_block = -1;
    for (int r = 0; r < records; r++) begin
      logic [63:0] header [13];
      for (int w = 0; w < 13; w++) begin
        logic [24:0] address;
        address = 25'(688 * r + w);
        header[w] = sdram.memory.exists(address) ? sdram.memory[address] : 'x;
      end
      if (r == 0) first_block = longint'(header[0][63:32]);
      if (header[0][15:0] !== 16'h5A3C || header[0][21:16] !== 6'(RATE_BLOCK_FRAMES) ||
          longint'(header[0][63:32]) !== first_block + r / 2) begin
        if (faults < 5)
          $display("ERROR: capture record %0d header %016h, expected block %0h with 48 frames", r, header[0],
                   first_block + r / 2);
        faults++;
        continue;
      end
      for (int f = 0; f < RATE_BLOCK_FRAMES; f++) begin
        logic [15:0] entry;
        entry = header[1 + f / 4][16 * (3 - f % 4) +: 16];
        if (int'(entry[15:14]) != lane_of[frames % 2] || int'(entry[13:8]) != (frames % 96) / 2) begin
          if (faults < 5)
            $display("ERROR: capture record %0d frame %0d holds lane %0d slot %0d out of order", r, f,
                     entry[15:14], entry[13:8]);
          faults++;
        end
        frames++;
      end
    end
    return faults;
  endfunction

  // Check every figure against its bound
  task automatic check_rates();
    real    window_ns, efficiency, lane_use;
    longint tx_bits, first_record_block;
    int     blocks, records_expected, records_written, frames_expected, frames_written, faults;
    int     record_count;

    if (rate_start < 0) return;
    if (longint'($time) < rate_stop) begin
      $display("ERROR: the run ended at %0t ns, before the rate window closed", $time / 1000);
      errors++;
      return;
    end
    window_ns = real'(rate_stop - rate_start) / 1000.0;
    $display("tb: rates over %.2f us, %0d fine blocks", window_ns / 1000.0, (rate_to_slot - rate_from_slot) / 32);

    // receive links
    for (int n = 0; n < 4; n++) begin
      $display("tb: rates: link %0d received %0d good frames in the window, %0d bad, %0d not of %0d samples", n,
               rate_rx_frames[n], rate_rx_bad[n], rate_rx_short[n], RATE_RX_SAMPLES);
      rate_check($sformatf("receive link %0d payload", n), rate_rx_bits[n], RATE_RX_FRAME_BITS, RATE_RX_TARGET,
                 RATE_RX_LINE);
      if (rate_rx_bad[n] != 0 || rate_rx_short[n] != 0) begin
        $display("ERROR: receive link %0d lost frames or samples in the window", n);
        errors++;
      end
    end

    // transmit links
    for (int n = 0; n < 4; n++) begin
      tx_bits = longint'(rate_tx_last[n] - rate_tx_first[n]) * RATE_TX_FRAME_BITS;
      $display("tb: rates: link %0d sent %0d frames in the window that matched the model", n,
               rate_tx_last[n] - rate_tx_first[n]);
      rate_check($sformatf("transmit link %0d payload", n), tx_bits, RATE_TX_FRAME_BITS, RATE_TX_TARGET,
                 RATE_TX_LINE);
    end

    // lane cycles per coarse sample
    for (int n = 0; n < 4; n++) begin
      string stages;
      lane_use = 0.0;
      stages = "";
      for (int s = 0; s < RATE_STAGES; s++) begin
        real use_now;
        use_now = real'(rate_stage_cycles[n][s]) / real'(rate_to_slot - rate_from_slot);
        if (s > 0) stages = {stages, ", "};
        stages = {stages, $sformatf("%s %.2f", rate_stage_name[s], use_now)};
        if (use_now > lane_use) lane_use = use_now;
        if (rate_stage_cycles[n][s] == 0) begin
          $display("ERROR: lane %0d %s never had a valid cycle, its use was not measured", n, rate_stage_name[s]);
          errors++;
        end
      end
      $display("tb: rates: lane %0d uses %.2f of %0d dsp_clk cycles per coarse sample (%s), at most %0d history writes in one slot",
               n, lane_use, RATE_LANE_CYCLES, stages, rate_slot_writes_max[n]);
      if (lane_use > real'(RATE_LANE_CYCLES) || rate_slot_writes_max[n] > RATE_LANE_CYCLES ||
          rate_slot_writes_max[n] < RATE_RX_SAMPLES) begin
        $display("ERROR: lane %0d uses %.2f cycles per coarse sample and %0d history writes in a slot, against %0d",
                 n, lane_use, rate_slot_writes_max[n], RATE_LANE_CYCLES);
        errors++;
      end
    end

    // capture write rate, with and without the record headers
    rate_check("capture payload write", rate_capture_frames * RATE_CAPTURE_BITS, RATE_CAPTURE_BITS,
               RATE_CAPTURE_TARGET, 8.0);
    $display("tb: rates: capture wrote %0d frames, %0d data beats (%.5f Gb/s with the headers) and %0d masked beats",
             rate_capture_frames, rate_sdram_beats, 64.0 * real'(rate_sdram_beats) / window_ns, rate_sdram_masked);

    // SDRAM efficiency while the controller is busy
    efficiency = rate_sdram_busy > 0 ? real'(rate_sdram_beats) / real'(rate_sdram_busy) : 0.0;
    $display("tb: rates: SDRAM efficiency %.4f (%0d data beats in %0d busy cycles of %0d, %0d refreshes), target %.2f",
             efficiency, rate_sdram_beats, rate_sdram_busy, rate_sdram_cycles, rate_sdram_refreshes,
             RATE_SDRAM_TARGET);
    $display("tb: rates: SDRAM efficiency counting masked beats %.4f, bus use %.4f of all cycles",
             real'(rate_sdram_beats + rate_sdram_masked) / real'(rate_sdram_busy > 0 ? rate_sdram_busy : 1),
             real'(rate_sdram_beats) / real'(rate_sdram_cycles > 0 ? rate_sdram_cycles : 1));
    if (rate_sdram_busy == 0 || rate_sdram_beats == 0 || rate_sdram_refreshes == 0) begin
      $display("ERROR: the SDRAM efficiency was not measured, a count never moved");
      errors++;
    end else if (efficiency < RATE_SDRAM_TARGET) begin
      $display("ERROR: SDRAM efficiency %.4f is below the %.2f that the specification assumes", efficiency,
               RATE_SDRAM_TARGET);
      errors++;
    end

    // every frame and record of the blocks made in the window
    blocks = 0;
    frames_expected = 0;
    frames_written = 0;
    records_written = 0;
    foreach (rate_first_commit[block]) begin
      if (rate_first_commit[block] < rate_start || rate_first_commit[block] >= rate_stop - RATE_BLOCK_PS) continue;
      blocks++;
      frames_expected += 2 * RATE_BLOCK_FRAMES;
      frames_written += rate_taken.exists(block) ? rate_taken[block] : 0;
      records_written += rate_closed.exists(block) ? rate_closed[block] : 0;
      if (rate_committed[block] != 2 * RATE_BLOCK_FRAMES ||
          (rate_taken.exists(block) ? rate_taken[block] : 0) != 2 * RATE_BLOCK_FRAMES ||
          (rate_closed.exists(block) ? rate_closed[block] : 0) != 2) begin
        $display("ERROR: capture of block %0h: %0d frames handed over, %0d written, %0d records", block,
                 rate_committed[block], rate_taken.exists(block) ? rate_taken[block] : 0,
                 rate_closed.exists(block) ? rate_closed[block] : 0);
        errors++;
      end
    end
    records_expected = 2 * blocks;
    $display("tb: rates: capture of %0d blocks, %0d of %0d frames and %0d of %0d records written, %0d short records, drops %0d, %0d cycles not armed",
             blocks, frames_written, frames_expected, records_written, records_expected, rate_short_records,
             dut.capture.drop_total, rate_not_armed);
    if (blocks == 0 || frames_written != frames_expected || records_written != records_expected ||
        rate_short_records != 0 || dut.capture.drop_total != 0 || rate_not_armed != 0) begin
      $display("ERROR: the capture lost frames or records, or did not stay armed through the window");
      errors++;
    end

    // records in the SDRAM model
    record_count = int'(dut.capture.record_index);
    faults = rate_walk_records(record_count, first_record_block);
    $display("tb: rates: %0d records in the SDRAM model from block %0h, %0d faults", record_count,
             first_record_block, faults);
    if (record_count < records_expected || faults != 0 || dut.capture.wrapped) begin
      $display("ERROR: the SDRAM holds %0d records with %0d faults, at least %0d expected", record_count, faults,
               records_expected);
      errors++;
    end
  endtask
