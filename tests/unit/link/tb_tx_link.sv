// Transmit link testbench
`timescale 1ps/1ps
module tb_tx_link;
  import bv_pkg::*;

  localparam int LANE = 3;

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

  // generate dsp_clk at 100 MHz and tx_clk at 125 MHz
  logic clk = 1'b0, tx_clk = 1'b0;
  always #5000 clk = !clk;
  initial begin
    #1234;
    forever #4000 tx_clk = !tx_clk;
  end

  // device under test
  logic        rst = 1'b1, tx_rst = 1'b1;
  logic        txf_valid = 1'b0, txf_first = 1'b0, txf_commit = 1'b0, txf_ready;
  logic [31:0] txf_data = '0, txf_block = '0;
  logic [5:0]  txf_slot = '0;
  logic [7:0]  txf_flags = '0;
  logic [11:0] tx_word;

  tx_link #(.LANE(LANE)) dut (
    .clk, .rst, .txf_valid, .txf_first, .txf_data, .txf_commit, .txf_block, .txf_slot, .txf_flags, .txf_ready,
    .tx_clk, .tx_rst, .tx_word
  );

  // keep the headers of frames handed over, oldest first
  logic [45:0] expected [$];
  int     frames_written = 0;

  function automatic logic [31:0] payload_of(input logic [31:0] block, input int slot, input int index);
    logic [31:0] mix;
    mix = block * 32'd2246822519 + slot * 32'd3266489917 + index * 32'd668265263;
    return mix ^ (mix >> 15);
  endfunction

  // write one frame, with optional gaps between words and before the commit
  task automatic write_frame(input logic [31:0] block, input int slot, input int gaps);
    logic [7:0] flags;
    flags = 8'(block * 7 + slot);

    @(negedge clk);
    while (!txf_ready) @(negedge clk);
    for (int i = 0; i < 28; i++) begin
      txf_valid  = 1'b1;
      txf_first  = i == 0;
      txf_data   = payload_of(block, slot, i);
      txf_commit = (i == 27) && gaps == 0;
      txf_block  = block;
      txf_slot   = 6'(slot);
      txf_flags  = flags;
      @(negedge clk);
      txf_valid  = 1'b0;
      txf_commit = 1'b0;
      if (gaps != 0) repeat ($urandom % (gaps + 1)) @(negedge clk);
    end
    if (gaps != 0) begin
      txf_commit = 1'b1;
      @(negedge clk);
      txf_commit = 1'b0;
    end
    expected.push_back({block, 6'(slot), flags});
    frames_written++;
  endtask

  // read the model's frames for the first block
  logic [11:0] model_words [48 * 84];
  int model_errors = 0;

  initial begin
    string cases;
    cases = "tests/cases";
    if ($value$plusargs("cases=%s", cases)) ;
    $readmemh({cases, "/link_tx_frames.hex"}, model_words);
  end

  // split the word stream into frames and check each
  logic [11:0] words [84];
  int  word_count = -1;
  int  frames_received = 0;
  int  frame_errors = 0;
  int  idle_errors = 0;
  int  short_gaps = 0;
  int  idle_run = 0;
  bit  listening = 1'b0;

  task automatic decode_frame();
    logic [0:1007] bits;
    logic [31:0]   crc, sent_crc, block;
    logic [1:0]    beam;
    logic [5:0]    slot;
    logic [7:0]    flags;
    logic [45:0]   want;
    bit            ok;

    for (int b = 0; b < 1008; b++) bits[b] = words[b / 12][11 - (b % 12)];
    ok = 1'b1;
    for (int b = 0; b < 12; b++) if (bits[b] !== 1'b1) ok = 1'b0;
    for (int b = 12; b < 24; b++) if (bits[b] !== 1'b0) ok = 1'b0;
    for (int i = 0; i < 32; i++) block[31 - i] = bits[24 + i];
    beam = {bits[56], bits[57]};
    for (int i = 0; i < 6; i++) slot[5 - i] = bits[58 + i];
    for (int i = 0; i < 8; i++) flags[i] = bits[64 + i];
    crc = 32'hFFFF_FFFF;
    for (int b = 24; b < 968; b++) crc = crc32_step(crc, {bits[b], 15'd0}, 1);
    for (int i = 0; i < 32; i++) sent_crc[31 - i] = bits[968 + i];
    if (sent_crc !== ~crc) ok = 1'b0;
    for (int b = 1000; b < 1008; b++) if (bits[b] !== 1'b0) ok = 1'b0;
    if (beam != 2'(LANE)) ok = 1'b0;

    if (expected.size() == 0) begin
      ok = 1'b0;
    end else begin
      want = expected.pop_front();
      if ({block, slot, flags} !== want) ok = 1'b0;
      for (int i = 0; i < 28; i++) begin
        logic [31:0] value;
        for (int j = 0; j < 32; j++) value[31 - j] = bits[72 + 32 * i + j];
        if (value !== payload_of(block, slot, i)) ok = 1'b0;
      end
    end

    if (frames_received < 48)
      for (int w = 0; w < 84; w++)
        if (words[w] !== model_words[84 * frames_received + w]) model_errors++;

    if (!ok) begin
      frame_errors++;
      $display("[%0t ns] frame %0d block %0d slot %0d wrong", $time / 1000, frames_received, block, slot);
    end
    frames_received++;
  endtask

  always @(posedge tx_clk) begin
    if (listening) begin
      if (word_count < 0) begin
        if (tx_word == 12'hFFF) begin
          if (idle_run < 1) short_gaps++;
          words[0]   = tx_word;
          word_count = 1;
        end else begin
          if (tx_word != 12'hAAA) idle_errors++;
          idle_run++;
        end
      end else begin
        words[word_count] = tx_word;
        word_count++;
        if (word_count == 84) begin
          decode_frame();
          word_count = -1;
          idle_run   = 0;
        end
      end
    end
  end

  // wait until the framer has sent everything
  task automatic drain(input int limit_us);
    int waited;
    waited = 0;
    while ((expected.size() != 0 || word_count >= 0) && waited < limit_us) begin
      #1000000;
      waited++;
    end
  endtask

  initial begin
    logic [31:0] block;
    int received_before;
    $display("tx_link test: lane %0d", LANE);

    // release the resets
    #30000;
    check(!txf_ready && tx_word == 12'hAAA, "ready low and idle words during reset");
    @(negedge tx_clk) tx_rst = 1'b0;
    @(negedge clk) rst = 1'b0;
    listening = 1'b1;
    repeat (4) @(negedge clk);
    check(txf_ready, "ready after reset");

    // send one block of 48 frames at the lane rate
    $display("[%0t ns] 48 frames at the lane rate", $time / 1000);
    block = 32'hFFFF_FFFE;
    for (int slot = 0; slot < 48; slot++) begin
      write_frame(block, slot, 2);
      repeat (40) @(negedge clk);
    end
    drain(20);
    check(frames_received == 48 && frame_errors == 0, $sformatf("48 frames decoded (%0d, %0d wrong)",
          frames_received, frame_errors));
    check(idle_errors == 0 && short_gaps == 0, "idle words 0xAAA and at least one between frames");
    check(model_errors == 0, $sformatf("first 48 frames equal the model's words (%0d words differ)", model_errors));

    // fill the buffer with back-to-back writes
    $display("[%0t ns] back-to-back writes", $time / 1000);
    begin
      bit ready_fell;
      ready_fell = 1'b0;
      fork
        begin
          for (int n = 0; n < 96; n++) write_frame(block + 1 + n / 48, n % 48, 0);
        end
        begin
          repeat (4000) begin
            @(negedge clk);
            if (!txf_ready) ready_fell = 1'b1;
          end
        end
      join
      drain(40);
      check(ready_fell, "ready falls when 32 frames wait");
      check(frames_received == 144 && frame_errors == 0 && idle_errors == 0 && short_gaps == 0,
            $sformatf("144 frames decoded in order (%0d, %0d wrong)", frames_received, frame_errors));
    end

    // reset the transmit domain mid-frame, then resume
    $display("[%0t ns] transmit domain reset", $time / 1000);
    for (int slot = 0; slot < 8; slot++) write_frame(block + 3, slot, 0);
    #1000000;
    @(negedge tx_clk) tx_rst = 1'b1;
    listening = 1'b0;
    #100;
    check(tx_word == 12'hAAA, "idle word while the transmit domain is in reset");
    @(negedge clk);
    check(!txf_ready, "ready low while the transmit domain is in reset");
    #200000;
    expected.delete();
    word_count = -1;
    idle_run   = 1;
    received_before = frames_received;
    @(negedge tx_clk) tx_rst = 1'b0;
    listening = 1'b1;
    while (!txf_ready) @(negedge clk);
    write_frame(block + 4, 0, 0);
    drain(10);
    check(frames_received == received_before + 1 && frame_errors == 0,
          "first frame after the transmit reset arrives intact");

    // reset the dsp domain while frames wait
    $display("[%0t ns] dsp domain reset", $time / 1000);
    for (int slot = 1; slot < 9; slot++) write_frame(block + 4, slot, 0);
    @(negedge clk) rst = 1'b1;
    #100;
    check(tx_word == 12'hAAA || word_count >= 0, "framer stops at the dsp reset");
    listening = 1'b0;
    #100000;
    check(tx_word == 12'hAAA && !txf_ready, "buffer emptied and idle while the dsp domain is in reset");
    expected.delete();
    word_count = -1;
    idle_run   = 1;
    received_before = frames_received;
    @(negedge clk) rst = 1'b0;
    listening = 1'b1;
    check(!txf_ready, "ready low in the first cycle after the dsp reset");
    while (!txf_ready) @(negedge clk);
    write_frame(block + 5, 0, 0);
    drain(10);
    check(frames_received == received_before + 1 && frame_errors == 0,
          "first frame after the dsp reset arrives intact");

    $display("frames written %0d, received %0d", frames_written, frames_received);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
