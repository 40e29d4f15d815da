// Capture unit testbench
`timescale 1ps / 1ps

module tb_capture #(
  parameter int  RECORDS = 8,
  parameter real MODEL_TRCD_NS = 20.0,
  parameter real SDRAM_PHASE_NS = 3.2
);

  localparam int RECORD_FRAMES = 48;
  localparam int HEADER_WORDS = 16;
  localparam int FRAME_WORDS = 14;
  localparam int RECORD_WORDS = HEADER_WORDS + RECORD_FRAMES * FRAME_WORDS;
  localparam int FRAMES_PER_BLOCK = 48;
  localparam int FRAME_PERIOD = 64;
  localparam int BLOCK_CYCLES = 3584;
  localparam logic [31:0] FIRST_BLOCK = 32'hFFFF_FFF0;

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string text);
    if (condition) passed++;
    else begin
      failed++;
      $display("%t FAIL %s", $time, text);
    end
  endtask

  // clocks, with the dsp period adjustable to overrun the SDRAM
  logic clk = 0, sys_clk = 0;
  int   dsp_half_ps = 5003;

  always #4000 sys_clk = !sys_clk;
  always #(dsp_half_ps) clk = !clk;

  logic rst = 1, sys_rst = 1;

  // device under test
  logic [3:0]  txf_valid = '0, txf_commit = '0;
  logic [31:0] txf_data [4];
  logic [31:0] txf_block [4];
  logic [5:0]  txf_slot [4];
  logic [7:0]  txf_flags [4];
  logic        trigger_async = 0;
  logic        reg_valid = 0, reg_write = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0, reg_rdata;
  logic        reg_ack;
  logic        rd_req = 0, rd_valid;
  logic [24:0] rd_addr = '0;
  logic [63:0] rd_data;
  logic        sdram_ready;
  logic [12:0] sdram_a;
  logic [1:0]  sdram_ba;
  logic        sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_cke;
  logic [7:0]  sdram_dqm;
  logic [63:0] sdram_dq_out, memory_dq;
  logic        sdram_dq_oe, memory_oe;
  logic [63:0] sdram_dq_in;

  assign sdram_dq_in = memory_oe ? memory_dq : sdram_dq_oe ? sdram_dq_out : 'x;

  capture #(.RECORDS(RECORDS)) dut (
    .clk, .rst, .txf_valid, .txf_data, .txf_commit, .txf_block, .txf_slot, .txf_flags,
    .sys_clk, .sys_rst, .trigger_async, .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_rdata,
    .reg_ack, .rd_req, .rd_addr, .rd_valid, .rd_data, .sdram_ready,
    .sdram_a, .sdram_ba, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_cke,
    .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in
  );

  // run the SDRAM clock at the board's phase after sys_clk
  wire sdram_clk;

  assign #(SDRAM_PHASE_NS * 1ns) sdram_clk = sys_clk;

  sdram_model #(.T_RCD_NS(MODEL_TRCD_NS)) memory (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq_in(sdram_dq_out),
    .dq_in_oe(sdram_dq_oe), .dq_out(memory_dq), .dq_oe(memory_oe)
  );

  // frame payload, a fixed function of lane, block, slot and word
  function automatic logic [31:0] payload(int lane, logic [31:0] block, int slot, int word);
    logic [31:0] x;
    x = 32'(lane) * 32'h9E37_79B1 ^ block * 32'h85EB_CA77 ^ 32'(slot) * 32'hC2B2_AE3D ^
        32'(word) * 32'h27D4_EB2F;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    return x ^ (x >> 12);
  endfunction

  function automatic logic [7:0] frame_flags(int lane, logic [31:0] block, int slot);
    return payload(lane, block, slot, 99)[7:0] & 8'h3F;
  endfunction

  // expected record entry and payload words, built from the transmit frame fields
  function automatic logic [15:0] record_entry(int lane, logic [31:0] block, int slot);
    logic [7:0] flags, first;
    flags = frame_flags(lane, block, slot);
    for (int i = 0; i < 8; i++) first[i] = flags[7 - i];
    return {2'(lane), 6'(slot), first};
  endfunction

  function automatic logic [63:0] payload_word(int lane, logic [31:0] block, int slot, int word);
    return {payload(lane, block, slot, 2 * word), payload(lane, block, slot, 2 * word + 1)};
  endfunction

  // drive all four lanes in step: 48 frames per block, each 28 words and a commit
  logic [31:0] block_now = FIRST_BLOCK;
  int          frames_sent = 0;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      txf_data[lane]  = '0;
      txf_block[lane] = '0;
      txf_slot[lane]  = '0;
      txf_flags[lane] = '0;
    end
    @(negedge rst);
    forever begin
      for (int slot = 0; slot < FRAMES_PER_BLOCK; slot++) begin
        int cycles, commit_delay;
        cycles = 0;
        commit_delay = $urandom_range(0, 2);
        for (int word = 0; word < 28; word++) begin
          if ($urandom_range(0, 9) == 0) begin
            @(negedge clk);
            txf_valid  = '0;
            txf_commit = '0;
            cycles++;
          end
          @(negedge clk);
          txf_valid  = 4'hF;
          txf_commit = (word == 27 && commit_delay == 0) ? 4'hF : '0;
          for (int lane = 0; lane < 4; lane++) begin
            txf_data[lane]  = payload(lane, block_now, slot, word);
            txf_block[lane] = block_now;
            txf_slot[lane]  = 6'(slot);
            txf_flags[lane] = frame_flags(lane, block_now, slot);
          end
          cycles++;
        end
        for (int wait_cycle = 1; cycles < FRAME_PERIOD; wait_cycle++) begin
          @(negedge clk);
          txf_valid  = '0;
          txf_commit = wait_cycle == commit_delay ? 4'hF : '0;
          cycles++;
        end
        frames_sent++;
      end
      repeat (BLOCK_CYCLES - FRAMES_PER_BLOCK * FRAME_PERIOD) @(negedge clk);
      block_now++;
    end
  end

  // Wait for the register answer, ANSWER_CYCLES after the request, with no acknowledge before it
  localparam int ANSWER_CYCLES = 3;

  task automatic answer_wait();
    repeat (ANSWER_CYCLES - 1) begin
      if (reg_ack) begin
        failed++;
        $display("%t FAIL acknowledge ahead of its cycle", $time);
      end
      @(negedge sys_clk);
    end
  endtask

  // register and readback access from sys_clk
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(negedge sys_clk);
    reg_valid = 1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    @(negedge sys_clk);
    reg_valid = 0;
    answer_wait();
    if (!reg_ack) begin
      failed++;
      $display("%t FAIL no acknowledge for 0x%h", $time, addr);
    end
    rdata = reg_rdata;
  endtask

  task automatic reg_write_value(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1, addr, value, unused);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] value);
    reg_access(0, addr, '0, value);
  endtask

  int read_latency_min = 1000, read_latency_max = 0;
  int words_read = 0;

  task automatic read_word(input logic [24:0] addr, output logic [63:0] value, output bit ok);
    int timeout;
    @(negedge sys_clk);
    rd_req  = 1;
    rd_addr = addr;
    @(negedge sys_clk);
    rd_req = 0;
    ok = 0;
    for (timeout = 0; timeout < 200; timeout++) begin
      if (rd_valid) begin
        ok = 1;
        words_read++;
        value = rd_data;
        if (dut.mode == 2'd3) begin
          if (timeout + 1 < read_latency_min) read_latency_min = timeout + 1;
          if (timeout + 1 > read_latency_max) read_latency_max = timeout + 1;
        end
        break;
      end
      @(negedge sys_clk);
    end
  endtask

  task automatic wait_status(input int bit_index, input int limit_us);
    logic [31:0] status;
    for (int waited = 0; waited < limit_us; waited++) begin
      reg_read(16'h8013, status);
      if (status[bit_index]) return;
      #1us;
    end
    failed++;
    $display("%t FAIL CAPTURE_STATUS bit %0d did not rise in %0d us", $time, bit_index, limit_us);
  endtask

  // read back every record and check it word for word; report the frames found in order
  int          records_dumped = 0;
  int          frames_read = 0;
  int          dump_file;

  typedef struct {
    logic [31:0] block;
    int          lane;
    int          slot;
  } record_id_t;

  task automatic read_records(input int first, input int count, output record_id_t ids [$],
                              output int bad, output int short_records);
    bad = 0;
    short_records = 0;
    ids = {};
    for (int r = 0; r < count; r++) begin
      int          index, frames;
      logic [63:0] words [RECORD_WORDS];
      logic [31:0] block;
      bit          ok;
      index = (first + r) % RECORDS;

      // header first, then the payload of the frames it counts
      for (int w = 0; w < HEADER_WORDS; w++) begin
        read_word(25'(index * RECORD_WORDS + w), words[w], ok);
        if (!ok) begin
          bad++;
          $display("%t FAIL no readback answer for record %0d", $time, index);
          return;
        end
      end
      block  = words[0][63:32];
      frames = int'(words[0][21:16]);
      if (words[0][15:0] != 16'h5A3C || words[0][31:22] != 0 || frames < 1 || frames > RECORD_FRAMES) begin
        bad++;
        $display("%t FAIL record %0d header word %h", $time, index, words[0]);
        continue;
      end
      if (frames != RECORD_FRAMES) short_records++;
      for (int w = 1; w < HEADER_WORDS; w++)
        for (int k = 0; k < 4; k++)
          if (w > 12 || 4 * (w - 1) + k >= frames)
            if (words[w][16 * (3 - k) +: 16] != 0) begin
              bad++;
              $display("%t FAIL record %0d header word %0d is %h past the last entry", $time, index, w, words[w]);
            end
      for (int w = HEADER_WORDS; w < HEADER_WORDS + frames * FRAME_WORDS; w++) begin
        read_word(25'(index * RECORD_WORDS + w), words[w], ok);
        if (!ok) begin
          bad++;
          $display("%t FAIL no readback answer for record %0d", $time, index);
          return;
        end
      end

      // each frame against its entry
      $fwrite(dump_file, "%0d", frames);
      for (int n = 0; n < frames; n++) begin
        record_id_t  id;
        logic [15:0] entry;
        entry    = words[1 + n / 4][16 * (3 - n % 4) +: 16];
        id.block = block;
        id.lane  = int'(entry[15:14]);
        id.slot  = int'(entry[13:8]);
        if (entry != record_entry(id.lane, block, id.slot)) begin
          if (bad < 5) $display("%t FAIL record %0d entry %0d is %h", $time, index, n, entry);
          bad++;
        end
        for (int w = 0; w < FRAME_WORDS; w++)
          if (words[HEADER_WORDS + FRAME_WORDS * n + w] !== payload_word(id.lane, block, id.slot, w)) begin
            if (bad < 5)
              $display("%t FAIL record %0d frame %0d word %0d is %h, expected %h", $time, index, n, w,
                       words[HEADER_WORDS + FRAME_WORDS * n + w], payload_word(id.lane, block, id.slot, w));
            bad++;
          end
        ids.push_back(id);
        frames_read++;

        // dump the frame for the model comparison
        $fwrite(dump_file, " %0d %0d %0d %0d", id.lane, id.block, id.slot, frame_flags(id.lane, id.block, id.slot));
        for (int word = 0; word < 28; word++) $fwrite(dump_file, " %0d", payload(id.lane, id.block, id.slot, word));
      end
      for (int w = 0; w < HEADER_WORDS + frames * FRAME_WORDS; w++) $fwrite(dump_file, " %0d", words[w]);
      $fwrite(dump_file, "\n");
      records_dumped++;
    end
  endtask

  // position of a record in the production order of the selected lanes
  function automatic longint order(record_id_t id, logic [3:0] lanes);
    int rank;
    int count;
    rank = 0;
    count = 0;
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane]) begin
        if (lane == id.lane) rank = count;
        count++;
      end
    return (longint'(32'(id.block - FIRST_BLOCK)) * FRAMES_PER_BLOCK + id.slot) * count + rank;
  endfunction

  // one capture: arm, trigger after a while, wait for the freeze, read back and check
  task automatic capture_run(input string name, input logic [3:0] lanes, input int post,
                             input int before_trigger_us, input bit use_pin, input bit expect_gaps,
                             input bit expect_wrap);
    logic [31:0] status, trigger_index, end_index, drops;
    record_id_t  ids [$];
    int          first, count, bad, gaps, missing, short_records, trigger_frame;
    $display("%t capture: %s, lanes 0x%h, post %0d", $time, name, lanes, post);
    reg_write_value(16'h8011, 32'(lanes));
    reg_write_value(16'h8012, 32'(post));
    reg_write_value(16'h8016, 0);
    reg_write_value(16'h8010, use_pin ? 32'h5 : 32'h1);
    reg_read(16'h8013, status);
    check(status[0] && !status[1] && !status[2], $sformatf("%s: armed after arm (status 0x%h)", name, status));
    #(before_trigger_us * 1us);
    if (use_pin) begin
      trigger_async = 1;
      #30ns;
      trigger_async = 0;
    end else begin
      reg_write_value(16'h8010, 32'h2);
    end
    wait_status(2, 4000);
    reg_read(16'h8013, status);
    reg_read(16'h8014, trigger_index);
    reg_read(16'h8015, end_index);
    reg_read(16'h8016, drops);
    $display("%t capture: %s frozen, status 0x%h, trigger %0d, end %0d, drops %0d", $time, name, status,
             trigger_index, end_index, drops);
    check(status[2] && status[1] && !status[0], $sformatf("%s: frozen and triggered", name));
    check(status[3] == expect_wrap, $sformatf("%s: wrapped bit %0d", name, status[3]));
    first = status[3] ? int'(end_index) : 0;
    count = status[3] ? RECORDS : int'(end_index);
    begin
      realtime started;
      int      words_before;
      words_before = words_read;
      started = $realtime;
      read_records(first, count, ids, bad, short_records);
      $display("%t capture: %s read back in %0.1f sys_clk cycles per word, latency %0d to %0d cycles", $time,
               name, ($realtime - started) / 8000.0 / real'(words_read - words_before), read_latency_min,
               read_latency_max);
    end
    check(bad == 0, $sformatf("%s: %0d bad record words", name, bad));
    check(ids.size() >= post, $sformatf("%s: %0d frames in %0d records hold the post-trigger length", name,
                                       ids.size(), count));
    if (!expect_gaps)
      check(short_records <= 1, $sformatf("%s: %0d records short of 48 frames", name, short_records));
    if (ids.size() == 0) return;

    // check the order, with whole records missing only where drops were counted
    gaps = 0;
    missing = 0;
    for (int i = 1; i < ids.size(); i++) begin
      longint step;
      step = order(ids[i], lanes) - order(ids[i - 1], lanes);
      if (step != 1) begin
        gaps++;
        missing += int'(step - 1);
        if (step < 1 || !expect_gaps)
          $display("%t capture: %s records %0d and %0d are %0d apart", $time, name, i - 1, i, step);
        if (step < 1) missing += 1000000;
      end
    end
    if (expect_gaps)
      check(gaps > 0 && missing <= int'(drops) && drops > 0,
            $sformatf("%s: %0d records missing in %0d gaps, %0d dropped", name, missing, gaps, drops));
    else
      check(gaps == 0 && drops == 0, $sformatf("%s: records consecutive (%0d gaps, %0d drops)", name, gaps, drops));
    if (!status[3])
      check(ids[0].slot == 0 && (expect_gaps || (lanes & ((4'b1 << ids[0].lane) - 1)) == 0),
            $sformatf("%s: record 0 starts a block (lane %0d slot %0d)", name, ids[0].lane, ids[0].slot));

    // the trigger index names the first record of a block, and post frames follow the trigger
    if (!expect_gaps && !status[3]) begin
      trigger_frame = int'(trigger_index) * RECORD_FRAMES;
      check(trigger_frame < ids.size() && ids[trigger_frame].slot == 0 &&
            order(ids[trigger_frame], lanes) % (FRAMES_PER_BLOCK * $countones(lanes)) == 0,
            $sformatf("%s: trigger record %0d is the first of a block", name, trigger_index));
      check(ids.size() - trigger_frame >= post &&
            ids.size() - trigger_frame <= post + FRAMES_PER_BLOCK * $countones(lanes) + 2,
            $sformatf("%s: %0d frames from the trigger to the end", name, ids.size() - trigger_frame));
    end
  endtask

  // watch the Gray counts: one bit changes per cycle of the writing clock, and the reader never sees
  // a count go backwards
  logic [6:0] last_publish, last_drop, last_read, seen_write, seen_read;
  always @(posedge clk) begin
    if (!dut.fifo_rst &&
        ($countones(dut.publish_gray ^ last_publish) > 1 || $countones(dut.drop_gray ^ last_drop) > 1)) begin
      failed++;
      $display("%t FAIL a dsp_clk Gray count changed in more than one bit", $time);
    end
    if (!dut.fifo_rst && 7'(bv_pkg::gray_to_bin7(dut.read_gray_seen) - seen_read) > 7'd32) begin
      failed++;
      $display("%t FAIL the synchronized read count went backwards", $time);
    end
    last_publish = dut.publish_gray;
    last_drop    = dut.drop_gray;
    seen_read    = bv_pkg::gray_to_bin7(dut.read_gray_seen);
  end
  always @(posedge sys_clk) begin
    if (!dut.sys_fifo_rst && $countones(dut.read_gray ^ last_read) > 1) begin
      failed++;
      $display("%t FAIL the sys_clk Gray count changed in more than one bit", $time);
    end
    if (!dut.sys_fifo_rst && 7'(bv_pkg::gray_to_bin7(dut.publish_gray_seen) - seen_write) > 7'd32) begin
      failed++;
      $display("%t FAIL the synchronized record count went backwards", $time);
    end
    last_read  = dut.read_gray;
    seen_write = bv_pkg::gray_to_bin7(dut.publish_gray_seen);
  end

  // measure the frame rate while the SDRAM is the bottleneck
  bit     measure = 0;
  int     measured_frames = 0;
  longint measured_cycles = 0;
  always @(posedge sys_clk)
    if (measure) begin
      measured_cycles++;
      if (dut.take_frame) measured_frames++;
    end

  // Measure the SDRAM efficiency of the first capture while it writes
  // Busy cycles and data beats are counted as the top-level rate monitor counts them, but at the
  // falling edge, so that every signal is sampled between two updates.
  localparam real EFFICIENCY_TARGET = 0.70;

  bit     efficiency_run = 0;
  longint busy_cycles = 0, data_beats = 0, masked_beats = 0;
  int     tail_writes = 0, restarts = 0;

  always @(negedge sys_clk) begin
    if (efficiency_run && (dut.mode == 2'd1 || dut.mode == 2'd2)) begin
      if (dut.controller.state != dut.controller.S_IDLE || (dut.wr_req && !dut.wr_done)) busy_cycles++;
      if (sdram_dq_oe && sdram_dqm != 8'hFF) data_beats++;
      if (sdram_dq_oe && sdram_dqm == 8'hFF) masked_beats++;
    end
    if (dut.flushing && dut.wr_done) tail_writes++;
    if (dut.streaming && dut.wr_done && dut.tail_count == 0 && dut.frame_addr[2:0] != 0)
      restarts++;
  end

  // check the registered block compare against the direct one at every frame taken
  int block_compares = 0, block_compare_errors = 0;
  always @(posedge sys_clk)
    if (dut.take_frame) begin
      block_compares++;
      if (dut.block_new != (dut.look_slot_zero && (!dut.block_seen || dut.look_block != dut.block_number)))
        block_compare_errors++;
    end

  // the dsp side takes nothing while the sys side is in reset
  bit watch_hold = 0;
  int hold_violations = 0;
  always @(posedge clk)
    if (watch_hold && (!dut.fifo_rst || dut.collect.alloc_count != 0 || dut.collect.publish_count != 0))
      hold_violations++;

  // Watch the controller's port: every done and ready output is low during the reset, and a
  // write completes only a request that is present
  // The reset is checked from the second falling edge, because the testbench raises it at one.
  int controller_violations = 0, writes_done = 0;
  bit reset_before = 1'b0;
  always @(negedge sys_clk) begin
    if (sys_rst && reset_before &&
        (dut.controller.wr_done || dut.controller.rd_done || dut.controller.ready)) begin
      controller_violations++;
      if (controller_violations <= 3) $display("%t FAIL SDRAM controller output high during reset", $time);
    end
    if (!sys_rst && dut.controller.wr_done) begin
      writes_done++;
      if (!dut.controller.wr_req) begin
        controller_violations++;
        if (controller_violations <= 3) $display("%t FAIL write completion without a request", $time);
      end
    end
    reset_before = sys_rst;
  end

  initial begin
    logic [31:0] value;
    logic [63:0] word;
    bit          ok;
    bit          quick;
    string       dump_name;
    quick = $test$plusargs("quick");
    if (!$value$plusargs("records=%s", dump_name)) dump_name = "records.txt";
    dump_file = $fopen(dump_name, "w");

    #100ns;
    @(negedge clk) rst = 0;

    // access the registers in the first cycle after the sys reset ends
    @(negedge sys_clk);
    sys_rst   = 0;
    reg_valid = 1;
    reg_write = 0;
    reg_addr  = 16'h8013;
    @(negedge sys_clk);
    reg_valid = 0;
    answer_wait();
    check(reg_ack && reg_rdata == 0, $sformatf("status read in the first cycle after reset: 0x%h", reg_rdata));
    reg_read(16'h8011, value);
    check(value == 32'h3, "CAPTURE_LANES resets to 0x3");
    reg_read(16'h8012, value);
    check(value == 32'h0010_0000, "CAPTURE_POST resets to 2**20");

    // read CAPTURE_POST with other data on the write bus, which must not change it
    reg_write_value(16'h8012, 32'd777);
    reg_access(0, 16'h8012, 32'hDEAD_BEEF, value);
    check(value == 32'd777, $sformatf("CAPTURE_POST read with data on the write bus returns 777 (0x%h)", value));
    reg_access(0, 16'h8012, 32'h0000_0005, value);
    check(value == 32'd777, $sformatf("CAPTURE_POST unchanged by an earlier read (0x%h)", value));
    reg_access(0, 16'h8011, 32'h0000_0C00, value);
    reg_read(16'h8012, value);
    check(value == 32'd777, $sformatf("CAPTURE_POST unchanged by a read of another register (0x%h)", value));
    reg_write_value(16'h8011, 32'h7);
    reg_read(16'h8011, value);
    check(value == 32'h3, "a lane mask with three bits is refused");
    reg_write_value(16'h8010, 32'h1);
    reg_read(16'h8013, value);
    check(value[0] == 0, "arm is ignored before the SDRAM is ready");

    $display("%t capture: waiting for SDRAM initialization", $time);
    wait (sdram_ready);
    $display("%t capture: SDRAM ready", $time);
    repeat (4) @(negedge sys_clk);
    check(memory.commands >= 10, $sformatf("%0d initialization commands seen by the SDRAM model", memory.commands));

    // readback before any capture is refused
    read_word(25'd0, word, ok);
    reg_read(16'h8013, value);
    check(ok && word == 0 && value[5], "readback while not frozen answers zero and sets status bit 5");

    efficiency_run = 1;
    capture_run("lanes 0 and 1, register trigger", 4'b0011, 150, 40, 0, 0, 0);
    efficiency_run = 0;
    begin
      real efficiency;
      efficiency = busy_cycles > 0 ? real'(data_beats) / real'(busy_cycles) : 0.0;
      $display("%t capture: SDRAM efficiency %0.3f (%0d data beats in %0d busy cycles, %0d masked beats)", $time,
               efficiency, data_beats, busy_cycles, masked_beats);
      check(data_beats > 0 && efficiency >= EFFICIENCY_TARGET,
            $sformatf("SDRAM efficiency %0.3f while writing, at least %0.2f", efficiency, EFFICIENCY_TARGET));
    end
    read_word(25'd0, word, ok);
    reg_read(16'h8013, value);
    check(ok && !value[5], "readback while frozen clears status bit 5");

    // a trigger while frozen changes nothing
    begin
      logic [31:0] end_before, trigger_before, end_after, trigger_after;
      reg_read(16'h8015, end_before);
      reg_read(16'h8014, trigger_before);
      reg_write_value(16'h8010, 32'h2);
      #5us;
      reg_read(16'h8013, value);
      reg_read(16'h8015, end_after);
      reg_read(16'h8014, trigger_after);
      check(value[2] && end_after == end_before && trigger_after == trigger_before,
            "a trigger while frozen is ignored");
    end

    if (!quick) begin
      // re-arm with other lanes, the pin trigger and a wrapped buffer
      capture_run("lanes 1 and 2, pin trigger, wrapped", 4'b0110, 100, 160, 1, 0, 1);

      // re-arm ends the frozen state, and a readback is refused again
      reg_write_value(16'h8010, 32'h1);
      read_word(25'd16, word, ok);
      reg_read(16'h8013, value);
      check(ok && word == 0 && value[5] && value[0], "readback after re-arm is refused");

      // overrun the SDRAM by running the lanes four times faster
      dsp_half_ps = 1250;
      fork
        begin
          #25us;
          measure = 1;
          #20us;
          measure = 0;
          $display("%t capture: %0d frames in %0d sys_clk cycles at saturation, %0.1f cycles each", $time,
                   measured_frames, measured_cycles, real'(measured_cycles) / real'(measured_frames));
        end
      join_none
      capture_run("lanes 0 and 3 at four times the frame rate", 4'b1001, 200, 60, 0, 1, 1);
      dsp_half_ps = 5003;
      #50us;

      // reset the sys domain in the middle of a capture
      $display("%t capture: sys_clk reset in mid-capture", $time);
      reg_write_value(16'h8011, 32'h3);
      reg_write_value(16'h8012, 32'd1000);
      reg_write_value(16'h8010, 32'h1);
      #60us;
      reg_read(16'h8015, value);
      check(value > 0, $sformatf("records written before the reset (%0d)", value));
      sys_rst = 1;
      #100ns;
      watch_hold = 1;
      @(negedge sys_clk);
      reg_valid = 1;
      reg_write = 0;
      reg_addr  = 16'h8013;
      rd_req    = 1;
      @(negedge sys_clk);
      reg_valid = 0;
      rd_req    = 0;
      repeat (3) begin
        check(!reg_ack && !rd_valid && !sdram_cke && !sdram_ready, "ports idle during the sys reset");
        @(negedge sys_clk);
      end
      repeat (16) @(negedge sys_clk);
      watch_hold = 0;
      check(hold_violations == 0, $sformatf("dsp side held empty during the sys reset (%0d)", hold_violations));
      @(negedge sys_clk);
      sys_rst   = 0;
      reg_valid = 1;
      reg_write = 0;
      reg_addr  = 16'h8013;
      rd_req    = 1;
      rd_addr   = '0;
      @(negedge sys_clk);
      reg_valid = 0;
      rd_req    = 0;
      answer_wait();
      check(reg_ack && reg_rdata == 0, $sformatf("status after the sys reset, first cycle: 0x%h", reg_rdata));
      check(rd_valid && rd_data == 0, "readback in the first cycle after the sys reset is refused");
      wait (sdram_ready);
      capture_run("after the sys reset", 4'b0011, 120, 30, 0, 0, 0);

      // change the lane selection in the middle of a capture
      $display("%t capture: lane selection changed mid-capture", $time);
      reg_write_value(16'h8012, 32'd150);
      reg_write_value(16'h8010, 32'h1);
      #45us;
      reg_write_value(16'h8011, 32'hC);
      #20us;
      reg_write_value(16'h8010, 32'h2);
      wait_status(2, 4000);
      begin
        record_id_t  ids [$];
        int          bad, first, count, short_records;
        bit          seen [4];
        logic [31:0] status;
        reg_read(16'h8013, status);
        reg_read(16'h8015, value);
        first = status[3] ? int'(value) : 0;
        count = status[3] ? RECORDS : int'(value);
        read_records(first, count, ids, bad, short_records);
        foreach (ids[i]) seen[ids[i].lane] = 1;
        check(bad == 0 && ids.size() > 0 && seen[0] && seen[1] && seen[2] && seen[3],
              $sformatf("lane change: %0d records with %0d frames whole and correct, all four lanes present",
                        count, ids.size()));
      end
      reg_write_value(16'h8011, 32'h3);

      // reset the dsp domain in the middle of a capture
      $display("%t capture: dsp_clk reset in mid-capture", $time);
      reg_write_value(16'h8012, 32'd150);
      reg_write_value(16'h8010, 32'h1);
      #40us;

      // reset while the writer keeps a payload's tail, which must then not count the frame
      wait (dut.keeping && dut.keep_count != 3'd0 && dut.frame_addr[2:0] != 3'd0);
      rst = 1;
      repeat (16) @(negedge clk);
      @(negedge clk) rst = 0;
      #20us;
      reg_write_value(16'h8010, 32'h2);
      wait_status(2, 4000);
      reg_read(16'h8015, value);
      begin
        record_id_t ids [$];
        int bad, short_records;
        read_records(0, int'(value), ids, bad, short_records);
        check(bad == 0 && ids.size() > 0,
              $sformatf("dsp reset: %0d records with %0d frames whole and correct (%0d bad words)", value,
                        ids.size(), bad));
      end
    end

    check(memory.errors == 0, $sformatf("SDRAM model timing checks (%0d violations)", memory.errors));
    check(memory.refreshes > 0, "refreshes issued");
    check(controller_violations == 0 && writes_done > 0,
          $sformatf("SDRAM controller port: %0d writes completed, %0d violations", writes_done, controller_violations));
    check(block_compares > 0 && block_compare_errors == 0,
          $sformatf("registered block compare at %0d frames taken (%0d wrong)", block_compares, block_compare_errors));
    $display("capture: %0d tails written ahead of a header, %0d payloads restarted with no tail kept", tail_writes,
             restarts);
    if (!quick)
      check(tail_writes > 0 && restarts > 0,
            $sformatf("closing tails (%0d) and restarts after an unfinished frame (%0d) seen", tail_writes, restarts));
    $fclose(dump_file);
    $display("capture: %0d records with %0d frames dumped, %0d frames sent per lane", records_dumped, frames_read,
             frames_sent);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #40ms;
    $display("%t FAIL time limit", $time);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
