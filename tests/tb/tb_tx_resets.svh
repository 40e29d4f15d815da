  // Transmit resets and the dsp_clk soft reset over Ethernet
  // The testbench includes this file after its request tasks. The transmit capture calls
  // note_tx_frame at the end of every frame it parses.
  localparam longint TX_BIT_PS      = 64'd2_000;
  localparam longint TX_FRAME_PS    = 64'd672_000;
  localparam longint TX_PIPELINE_PS = 64'd100_000;
  localparam longint IDLE_MARGIN_PS = 64'd64_000;

  // Last good frame of each transmit link
  logic [31:0] tx_last_block [4];
  int          tx_last_slot [4];
  longint      tx_last_time [4];

  // First frame after a tx_clk reset
  bit          resume_pending [4];
  logic [31:0] resume_expected;
  longint      resume_good_from = 64'h7FFF_FFFF_FFFF_FFFF;
  longint      resume_bad_from  = 64'h7FFF_FFFF_FFFF_FFFF;
  int          resume_checked = 0;
  bit          resume_used = 1'b0;

  initial for (int n = 0; n < 4; n++) begin
    tx_last_slot[n]   = -1;
    tx_last_time[n]   = -1;
    resume_pending[n] = 1'b0;
  end

  // Good frames that end after the reset rose started after it ended, because the reset cuts
  // the frame in flight. A cut frame may end up to one frame after the reset, so a bad CRC
  // counts only from one frame after the reset ended.
  function automatic void note_tx_frame(int n, logic [31:0] block, int slot, bit crc_ok);
    longint now;
    now = longint'($time);
    if (resume_pending[n]) begin
      if (crc_ok && now >= resume_good_from) begin
        resume_pending[n] = 1'b0;
        if (slot != 0 || block != resume_expected) begin
          $display("ERROR: lane %0d resumed with block %0h slot %0d after the tx_clk reset, expected block %0h slot 0",
                   n, block, slot, resume_expected);
          errors++;
        end else begin
          resume_checked++;
          $display("tb: lane %0d resumed with block %0h slot 0 at %0t ns, %0d ns after the tx_clk reset rose",
                   n, block, now / 1000, (now - resume_good_from + TX_PIPELINE_PS) / 1000);
        end
      end else if (!crc_ok && now >= resume_bad_from) begin
        $display("ERROR: lane %0d sent a frame with a bad CRC, block %0h slot %0d, after the tx_clk reset at %0t ns",
                 n, block, slot, now / 1000);
        errors++;
      end
    end
    if (crc_ok) begin
      tx_last_block[n] = block;
      tx_last_slot[n]  = slot;
      tx_last_time[n]  = now;
    end
  endfunction

  // Every armed resume check must have seen its frame
  function automatic void check_tx_resume();
    if (!resume_used) return;
    for (int n = 0; n < 4; n++) begin
      if (resume_pending[n]) begin
        $display("ERROR: lane %0d sent no good frame after the tx_clk reset, the resume check did not run", n);
        errors++;
      end
    end
    $display("tb: %0d of 4 links resumed with slot 0 of block %0h", resume_checked, resume_expected);
  endfunction

`ifdef TB_NETLIST
  task automatic timed_tx_reset(input longint at);
    $display("ERROR: the tx_clk reset checks need the RTL's reset names, which a netlist does not keep");
    errors++;
  endtask

  task automatic resume_tx_reset(input int slot);
    $display("ERROR: the tx_clk reset checks need the RTL's reset names, which a netlist does not keep");
    errors++;
  endtask

  task automatic net_dsp_reset();
    $display("ERROR: the dsp_clk soft reset check needs the RTL's reset names, which a netlist does not keep");
    errors++;
  endtask
`else
  // Reset edges
  longint tx_rst_rise = -1, tx_rst_fall = -1, dsp_rst_rise = -1, dsp_rst_fall = -1;
  int     tx_rst_pulses = 0, dsp_rst_pulses = 0;
  bit     dsp_reset_armed = 1'b0;

  always @(posedge dut.tx_rst) begin
    tx_rst_rise = longint'($time);
    tx_rst_pulses++;
  end

  always @(negedge dut.tx_rst) tx_rst_fall = longint'($time);

  always @(posedge dut.dsp_rst) begin
    dsp_rst_rise = longint'($time);
    dsp_rst_pulses++;
    if (dsp_reset_armed) dsp_reset_done = 1'b1;
  end

  always @(negedge dut.dsp_rst) dsp_rst_fall = longint'($time);

  // Wait for a reset pulse that began after a count was taken
  task automatic wait_pulse(input bit transmit, input int pulses, output bit seen);
    longint limit;
    limit = longint'($time) + 64'd50_000_000;
    while ((transmit ? tx_rst_pulses == pulses || dut.tx_rst : dsp_rst_pulses == pulses || dut.dsp_rst) &&
           longint'($time) < limit)
      @(posedge dut.dsp_clk);
    seen = transmit ? tx_rst_pulses != pulses && !dut.tx_rst : dsp_rst_pulses != pulses && !dut.dsp_rst;
    if (!seen) begin
      $display("ERROR: no whole %s reset pulse within 50 us", transmit ? "tx_clk" : "dsp_clk");
      errors++;
    end
  endtask

  // Write SOFT_RESET = 0x40 at a given time
  longint last_tx_reset = -1;
  int     tx_resets_made = 0;

  task automatic timed_tx_reset(input longint at);
    int pulses;
    bit seen;
    if (longint'($time) > at) begin
      $display("ERROR: tx_clk reset due at %0t ns could only be written at %0t ns", at / 1000, $time / 1000);
      errors++;
    end
    wait_until(at);
    pulses = tx_rst_pulses;
    checked_write(16'h0010, 32'h0000_0040);
    wait_pulse(1'b1, pulses, seen);
    if (!seen) return;
    tx_resets_made++;
    $display("tb: tx_clk reset %0d written at %0t ns, %0d ns after the last, asserted for %0d ns", tx_resets_made,
             at / 1000, last_tx_reset < 0 ? 0 : (at - last_tx_reset) / 1000, (tx_rst_fall - tx_rst_rise) / 1000);
    last_tx_reset = at;
    access_after_reset("tx_clk");
  endtask

  // Reset tx_clk while link 0 sends a given slot, then expect slot 0 of the next block on every link
  task automatic resume_tx_reset(input int slot);
    longint start, limit;
    int     pulses;
    bit     seen;
    start = longint'($time);
    limit = start + 2 * 32 * SLOT_PS;
    while (!(tx_last_slot[0] == slot && tx_last_time[0] > start) && longint'($time) < limit) #1000;
    if (!(tx_last_slot[0] == slot && tx_last_time[0] > start)) begin
      $display("ERROR: link 0 sent no slot %0d within two blocks, the tx_clk reset was not placed", slot);
      errors++;
      return;
    end

    resume_expected = tx_last_block[0] + 32'd1;
    resume_used = 1'b1;
    for (int n = 0; n < 4; n++) resume_pending[n] = 1'b1;
    pulses = tx_rst_pulses;
    $display("tb: tx_clk reset written after link 0 sent block %0h slot %0d at %0t ns", tx_last_block[0], slot,
             $time / 1000);
    checked_write(16'h0010, 32'h0000_0040);
    wait_pulse(1'b1, pulses, seen);
    if (!seen) return;
    resume_good_from = tx_rst_rise + TX_PIPELINE_PS;
    resume_bad_from  = tx_rst_fall + TX_FRAME_PS + TX_PIPELINE_PS;
    $display("tb: tx_clk reset from %0t to %0t ns", tx_rst_rise / 1000, tx_rst_fall / 1000);
    access_after_reset("tx_clk");
  endtask

  // Watch the forwarded clocks and the data pairs of every transmit link
  bit     clock_watch = 1'b0;
  longint clock_edges [4];
  int     clock_faults [4];
  longint idle_samples [4];
  int     idle_faults [4];
  longint last_edge [4];

  for (genvar n = 0; n < 4; n++) begin : tx_pin_watch
    initial begin
      last_edge[n]    = -1;
      clock_edges[n]  = 0;
      clock_faults[n] = 0;
      idle_samples[n] = 0;
      idle_faults[n]  = 0;
    end

    always @(tx_clk_pin[n]) begin
      if (clock_watch) begin
        if (last_edge[n] >= 0 && (longint'($time) - last_edge[n] < TX_BIT_PS - 500 ||
                                  longint'($time) - last_edge[n] > TX_BIT_PS + 500)) begin
          if (clock_faults[n] < 4)
            $display("ERROR: tx_clk[%0d] edge at %0t ns comes %0d ps after the last one, not one bit time", n,
                     $time / 1000, longint'($time) - last_edge[n]);
          clock_faults[n]++;
        end
        clock_edges[n]++;
      end
      last_edge[n] = longint'($time);
    end

    // An idle word sends 1010 on every pair, so each pair shows the forwarded clock's bit.
    always @(tx_clk_pin[n]) begin
      #1000;
      if (clock_watch && dut.dsp_rst && longint'($time) >= dsp_rst_rise + IDLE_MARGIN_PS) begin
        idle_samples[n]++;
        if (tx_data_pin[n] !== {3{tx_clk_pin[n]}}) begin
          if (idle_faults[n] < 4)
            $display("ERROR: link %0d sends %b with the forwarded clock at %b during the dsp_clk reset at %0t ns",
                     n, tx_data_pin[n], tx_clk_pin[n], $time / 1000);
          idle_faults[n]++;
        end
      end
    end
  end

  function automatic longint clock_quiet(int n);
    return longint'($time) - last_edge[n];
  endfunction

  // Request a dsp_clk soft reset over Ethernet and watch the transmit pins through it
  // The watch runs from the request until 20 us after the reset ends, which covers a restart
  // of the serializer gearing.
  task automatic net_dsp_reset();
    logic [7:0] status, result;
    int         dsp_before, tx_before;
    bit         seen;
    longint     start;
    start = longint'($time);
    dsp_before = dsp_rst_pulses;
    tx_before = tx_rst_pulses;
    if (dut.tx_rst !== 1'b0 || dut.dsp_rst !== 1'b0) begin
      $display("ERROR: tx_rst %b and dsp_rst %b before the dsp_clk soft reset request", dut.tx_rst, dut.dsp_rst);
      errors++;
    end
    clock_watch = 1'b1;
    dsp_reset_armed = 1'b1;

    $display("tb: dsp_clk soft reset requested over Ethernet at %0t ns", $time / 1000);
    net_payload[0] = 32'h0000_0002;
    net_sequence++;
    net_request(8'h0E, net_sequence, 1, status, result);
    reg_checks++;
    if (status != 8'd0) begin
      $display("ERROR: soft reset request 0x0E with mask 2 answered with status %0d", status);
      reg_fails++;
    end
    wait_pulse(1'b0, dsp_before, seen);
    if (seen) begin
      $display("tb: dsp_clk reset from %0t to %0t ns", dsp_rst_rise / 1000, dsp_rst_fall / 1000);
      access_after_reset("dsp_clk");
      wait_until(dsp_rst_fall + 64'd20_000_000);
    end
    clock_watch = 1'b0;
    dsp_reset_armed = 1'b0;

    for (int n = 0; n < 4; n++) begin
      $display("tb: link %0d over %0d us: %0d forwarded clock edges, %0d off time, %0d idle samples in the reset, %0d not idle",
               n, (longint'($time) - start) / 1_000_000, clock_edges[n], clock_faults[n], idle_samples[n],
               idle_faults[n]);
      if (clock_quiet(n) > TX_BIT_PS + 500) begin
        $display("ERROR: tx_clk[%0d] has not moved for %0d ns at the end of the watch", n, clock_quiet(n) / 1000);
        errors++;
      end
      if (clock_faults[n] != 0 || idle_faults[n] != 0) errors++;
      if (seen && (clock_edges[n] == 0 || idle_samples[n] == 0)) begin
        $display("ERROR: link %0d sent no bits to check during the dsp_clk reset", n);
        errors++;
      end
    end
    if (tx_rst_pulses != tx_before) begin
      $display("ERROR: the tx_clk domain went through %0d resets during the dsp_clk soft reset, the last from %0t to %0t ns",
               tx_rst_pulses - tx_before, tx_rst_rise / 1000, tx_rst_fall / 1000);
      errors++;
    end
  endtask
`endif
