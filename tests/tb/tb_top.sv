// Board top-level testbench
`timescale 1ps/1ps

// The run script compiles only the primitive models, so the SDRAM model comes in here.
`include "sim/sdram/sdram_model.sv"
`include "sim/rgmii/rgmii_host.sv"
`include "sim/flash/spi_flash_model.sv"

module tb_top;

  localparam longint SLOT_PS   = 64'd1_120_000;
  localparam longint ORIGIN_PS = 64'd20_000_000;
  localparam int     LINK_ENTRY   = 168;
  localparam int     EXPECT_ENTRY = 88;
`ifdef TB_LONG
  localparam int     LINK_SLOTS   = 18000;
  localparam int     EXPECT_FRAMES = 26000;
`else
  localparam int     LINK_SLOTS   = 2200;
  localparam int     EXPECT_FRAMES = 2000;
`endif
  localparam int     LINK_WORDS   = 1 + LINK_SLOTS * LINK_ENTRY;
  localparam int     EXPECT_WORDS = 1 + EXPECT_FRAMES * EXPECT_ENTRY;
  localparam int     REG_WORDS    = 1 + 2000 * 8;

  // The heartbeat runs 5000 times faster than the board's 100 ms, so the supervisor's assumed
  // 2 s without a watchdog edge becomes 400 us.
  localparam int     HEARTBEAT_CYCLES = 2500;
  localparam longint SUPERVISOR_PS    = 64'd400_000_000;
  localparam longint HEARTBEAT_PS     = 64'd20_000_000;

  localparam int OP_WRITE = 0, OP_READ = 1, OP_START = 2, OP_WAIT_LINKS = 3, OP_RESET_DSP = 4,
                 OP_RESET_SYS = 5, OP_END = 6, OP_RESET_RX = 8, OP_SOFT_RESET = 9, OP_STROBE_WRITE = 10,
                 OP_CAPTURE_ARM = 11, OP_CAPTURE_TRIGGER = 12, OP_CAPTURE_CHECK = 13,
                 OP_NET_BASICS = 14, OP_REF_LOSS = 15, OP_NET_OUTAGE = 16, OP_TRIGGER_PIN = 17,
                 OP_NET_CAPTURE = 18, OP_CAPTURE_REARM = 19, OP_RELOAD_REPLY_LOST = 20,
                 OP_RELOAD_RETRANSMIT = 21, OP_REG_TIMEOUT = 22, OP_NET_OLD_SET = 23, OP_LATE_BOUNDARY = 24;
  localparam int OP_TX_RESET_AT = 40, OP_TX_RESUME = 41, OP_NET_DSP_RESET = 42;
  localparam int OP_BOOT_RECORD_CUT = 60;
  localparam int CAPTURE_WORDS = 2 + 2000 * (4 + 2 * 64);

  // Scenario options
  string  dir, name;
  int     lead_slots;
  int     ppm [4];
  int     wander_ps, wander_ns;
  longint last_block;
  longint resume_block;
  longint time_limit;
  longint origin;
  int     loose;
  int     ethernet;
  int     replay_reset;

  // Pins
  logic        ref_clk = 1'b0, osc_clk = 1'b0, sim_rb_clk = 1'b0;
  logic        ref_run = 1'b1, osc_run = 1'b1;
  logic [3:0]  rx_clk = '0;
  logic [4:0]  rx_data [4];
  wire  [3:0]  tx_clk_pin;
  wire  [2:0]  tx_data_pin [4];
  logic        sim_rb_req = 1'b0, sim_rb_write = 1'b0;
  logic [15:0] sim_rb_addr = '0;
  logic [31:0] sim_rb_wdata = '0;
  wire         sim_rb_ack, sim_rb_err;
  wire  [31:0] sim_rb_rdata;
  wire  [63:0] sdram_dq;
  wire  [12:0] sdram_a;
  wire  [7:0]  sdram_dqm;
  wire  [1:0]  sdram_ba;
  wire         sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_cke, sdram_clk;
  logic [63:0] memory_dq;
  logic        memory_oe;
  wire         mdio;
  wire         rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl;
  wire  [3:0]  rgmii_txd, rgmii_rxd;
  wire         watchdog_out;
  wire         flash_cs_n, flash_mosi, flash_miso, flash_sck;
  wire  [3:0]  led;

  // Results
  int errors = 0;
  int frames_seen [4];
  int frames_full [4];
  int frames_header [4];
  int frames_optional [4];
  int flags_compared [4];
  int frames_partial [4];
  int frames_after_reset [4];
  int frames_missing [4];
  int frames_bad [4];
  int reg_checks = 0;
  int reg_fails = 0;
  int count_steps [4];
  bit dsp_reset_done = 1'b0;

  initial for (int n = 0; n < 4; n++) rx_data[n] = '0;

`ifdef TB_NETLIST
  bivalve_top dut (
`else
  bivalve_top #(.HEARTBEAT_CYCLES(HEARTBEAT_CYCLES)) dut (
`endif
    .sim_rb_clk   (sim_rb_clk),
    .sim_rb_req   (sim_rb_req),
    .sim_rb_write (sim_rb_write),
    .sim_rb_addr  (sim_rb_addr),
    .sim_rb_wdata (sim_rb_wdata),
    .sim_rb_ack   (sim_rb_ack),
    .sim_rb_err   (sim_rb_err),
    .sim_rb_rdata (sim_rb_rdata),
    .ref_clk      (ref_clk),
    .osc_clk      (osc_clk),
    .rx0_clk      (rx_clk[0]),
    .rx0_data     (rx_data[0]),
    .rx1_clk      (rx_clk[1]),
    .rx1_data     (rx_data[1]),
    .rx2_clk      (rx_clk[2]),
    .rx2_data     (rx_data[2]),
    .rx3_clk      (rx_clk[3]),
    .rx3_data     (rx_data[3]),
    .tx0_clk      (tx_clk_pin[0]),
    .tx0_data     (tx_data_pin[0]),
    .tx1_clk      (tx_clk_pin[1]),
    .tx1_data     (tx_data_pin[1]),
    .tx2_clk      (tx_clk_pin[2]),
    .tx2_data     (tx_data_pin[2]),
    .tx3_clk      (tx_clk_pin[3]),
    .tx3_data     (tx_data_pin[3]),
    .sdram_dq     (sdram_dq),
    .sdram_dqm    (sdram_dqm),
    .sdram_a      (sdram_a),
    .sdram_ba     (sdram_ba),
    .sdram_cs_n   (sdram_cs_n),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_cke    (sdram_cke),
    .sdram_clk    (sdram_clk),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .mdc          (),
    .mdio         (mdio),
    .phy_reset_n  (),
    .trigger_in   (trigger_in),
    .watchdog_out (watchdog_out),
    .led          (led),
    .flash_cs_n   (flash_cs_n),
    .flash_mosi   (flash_mosi),
    .flash_miso   (flash_miso)
  );

  // Configuration flash, its clock taken from the USRMCLK model inside the control port
  // The netlist keeps the USRMCLK cell under its flattened name.
`ifdef TB_NETLIST
  assign flash_sck = dut.\port.flash.shifter.clock_pin .MCLK;
`else
  assign flash_sck = dut.port.flash.shifter.clock_pin.MCLK;
`endif

  spi_flash_model flash (
    .sck  (flash_sck),
    .cs_n (flash_cs_n),
    .mosi (flash_mosi),
    .miso (flash_miso)
  );

  // SDRAM on the board's pins
  // The model is told when the board drives dq from the board's own enable, because a
  // two-state simulator cannot see a released bus at the pins. A netlist keeps no name for the
  // enable, so there the board is taken to drive dq whenever the model does not.
  logic trigger_in = 1'b0;
  logic board_drives;

`ifdef TB_NETLIST
  assign board_drives = !memory_oe;
`else
  assign board_drives = dut.sdram_dq_oe;
`endif

  sdram_model sdram (
    .clk      (sdram_clk),
    .cke      (sdram_cke),
    .cs_n     (sdram_cs_n),
    .ras_n    (sdram_ras_n),
    .cas_n    (sdram_cas_n),
    .we_n     (sdram_we_n),
    .ba       (sdram_ba),
    .a        (sdram_a),
    .dqm      (sdram_dqm),
    .dq_in    (sdram_dq),
    .dq_in_oe (board_drives),
    .dq_out   (memory_dq),
    .dq_oe    (memory_oe)
  );

  assign sdram_dq = memory_oe ? memory_dq : 'z;

  // Read the scenario options
  initial begin
    if (!$value$plusargs("dir=%s", dir)) begin
      $display("FAIL: no +dir given");
      $finish;
    end
    if (!$value$plusargs("name=%s", name)) name = dir;
    if (!$value$plusargs("lead=%d", lead_slots)) lead_slots = 348;
    if (!$value$plusargs("ppm0=%d", ppm[0])) ppm[0] = 0;
    if (!$value$plusargs("ppm1=%d", ppm[1])) ppm[1] = 0;
    if (!$value$plusargs("ppm2=%d", ppm[2])) ppm[2] = 0;
    if (!$value$plusargs("ppm3=%d", ppm[3])) ppm[3] = 0;
    if (!$value$plusargs("wander_ps=%d", wander_ps)) wander_ps = 0;
    if (!$value$plusargs("wander_ns=%d", wander_ns)) wander_ns = 40000;
    if (!$value$plusargs("last_block=%d", last_block)) last_block = -1;
    if (!$value$plusargs("resume_block=%d", resume_block)) resume_block = -1;
    if (!$value$plusargs("time_limit_us=%d", time_limit)) time_limit = 2000;
    if (!$value$plusargs("loose=%d", loose)) loose = 0;
    if (!$value$plusargs("ethernet=%d", ethernet)) ethernet = 0;
    if (!$value$plusargs("replay_reset=%d", replay_reset)) replay_reset = 0;
    origin = ORIGIN_PS + longint'(lead_slots) * SLOT_PS;
    $display("tb: scenario %s, links from %0d slots before the start, ppm %0d %0d %0d %0d, wander %0d ps",
             name, lead_slots, ppm[0], ppm[1], ppm[2], ppm[3], wander_ps);
  end

  function automatic longint slot_time(longint slot);
    return origin + slot * SLOT_PS;
  endfunction

  task automatic wait_until(longint t);
    if (t > longint'($time)) #(t - longint'($time));
  endtask

  // Station reference, local oscillator and register port clocks
  always begin
    #5000;
    if (ref_run) ref_clk = ~ref_clk;
  end

  always begin
    #20000;
    if (osc_run) osc_clk = ~osc_clk;
  end

  always #5150 sim_rb_clk = ~sim_rb_clk;

  // Receive links
  for (genvar n = 0; n < 4; n++) begin : link
    logic [31:0] mem [LINK_WORDS];

    initial begin
      real    half, base, edge_time, phase;
      int     entries, entry, word_index;
      logic [9:0] word;
      bit     rising;
      longint stop_until;

      #1;
      $readmemh($sformatf("%s/link%0d.mem", dir, n), mem);
      entries = mem[0];
      half = 1.0e6 / 150.0 / 2.0 / (1.0 + real'(ppm[n]) * 1.0e-7);
      base = real'(ORIGIN_PS) - 2000.0 + 700.0 * n;
      entry = 0;
      word_index = -1;
      word = 10'h2AA;
      rising = 1'b1;
      $display("tb: link %0d sends %0d slots of frames, half period %.3f ps", n, entries, half);

      forever begin
        phase = (wander_ps != 0) ? real'(wander_ps) * $sin(2.0 * 3.14159265358979 * base / (real'(wander_ns) * 1000.0)) : 0.0;
        edge_time = base + phase;

        // choose the word at each rising edge
        if (rising) begin
          // bits 31:8 of the kind word send the frame that many ps ahead of its slot
          if (word_index < 0 && entry < entries &&
              real'(slot_time(longint'($signed(mem[1 + entry * LINK_ENTRY + 1]))) -
                    longint'(mem[1 + entry * LINK_ENTRY][31:8])) <= edge_time) begin
            case (mem[1 + entry * LINK_ENTRY][7:0])
              3: entry++;
              4: begin
                // stop the forwarded clock and data until the end of the slot
                stop_until = slot_time(longint'($signed(mem[1 + entry * LINK_ENTRY + 1])) + 1);
                entry++;
                rx_clk[n] = 1'b0;
                rx_data[n] = '0;
                wait_until(stop_until);
                base = real'(stop_until);
                continue;
              end
              default: word_index = 0;
            endcase
          end
          if (word_index >= 0) begin
            word = mem[1 + entry * LINK_ENTRY + 3 + word_index][9:0];
            word_index++;
            if (word_index == 165) begin
              word_index = -1;
              entry++;
            end
          end else begin
            word = 10'h2AA;
          end
        end

        // centre the data bit half a bit before its edge
        wait_until(longint'(edge_time - half / 2.0));
        for (int p = 0; p < 5; p++) rx_data[n][p] = rising ? word[2 * p + 1] : word[2 * p];
        wait_until(longint'(edge_time));
        rx_clk[n] = rising;
        rising = !rising;
        base = base + half;
      end
    end
  end

`ifndef TB_NETLIST
  // Synchronized frame counts move by at most one step
  for (genvar n = 0; n < 4; n++) begin : count_check
    logic [6:0] last_dsp, last_rx;

    always @(posedge dut.dsp_clk) begin
      if (dut.lane_slice[n].rx.fifo_rst) begin
        last_dsp <= '0;
      end else begin
        if (7'(dut.lane_slice[n].rx.write_seen - last_dsp) > 7'd1) begin
          $display("ERROR: lane %0d synchronized write count jumped from %0d to %0d at %0t",
                   n, last_dsp, dut.lane_slice[n].rx.write_seen, $time);
          errors++;
        end
        if (dut.lane_slice[n].rx.write_seen != last_dsp) count_steps[n]++;
        last_dsp <= dut.lane_slice[n].rx.write_seen;
      end
    end

    always @(posedge rx_clk[n]) begin
      if (dut.lane_slice[n].rx.rx_fifo_rst) begin
        last_rx <= '0;
      end else begin
        if (7'(dut.lane_slice[n].rx.read_seen - last_rx) > 7'd1) begin
          $display("ERROR: lane %0d synchronized read count jumped from %0d to %0d at %0t",
                   n, last_rx, dut.lane_slice[n].rx.read_seen, $time);
          errors++;
        end
        last_rx <= dut.lane_slice[n].rx.read_seen;
      end
    end
  end

  // Report link losses, returns and rejoins against the timebase
  for (genvar n = 0; n < 4; n++) begin : link_watch
    logic up_last = 1'b0;

    always @(posedge dut.dsp_clk) begin
      if (dut.lane_slice[n].lane.link_up !== up_last)
        $display("tb: lane %0d link %s in BSN %0h cycle %0d, testbench slot %.2f", n,
                 dut.lane_slice[n].lane.link_up ? "up" : "down", dut.tb_bsn,
                 dut.lane_slice[n].lane.tb_cycle, real'(longint'($time) - origin) / real'(SLOT_PS));
      if (dut.lane_slice[n].lane.rejoin_inc)
        $display("tb: lane %0d rejoins in BSN %0h", n, dut.tb_bsn);
      up_last <= dut.lane_slice[n].lane.link_up;
    end
  end

`endif

  // Put a channel table write into a lane in the cycle of a block start strobe
  // The register port cannot place a write in one dsp_clk cycle, so the write is forced
  // onto the lane's table port, and the shadow and active tables are checked after it.
  bit [3:0]   strobe_request = '0;
  logic [5:0] strobe_channel;
  logic [8:0] strobe_value;

`ifdef TB_NETLIST
  // Refuse the strobe write, whose lane port a netlist does not keep
  always @(strobe_request) begin
    if (strobe_request != '0) begin
      $display("ERROR: the strobe write needs the RTL's lane table port, which a netlist does not keep");
      errors++;
      strobe_request = '0;
    end
  end
`else
  for (genvar n = 0; n < 4; n++) begin : strobe_writer
    always @(negedge dut.dsp_clk) begin
      if (strobe_request[n] && dut.tb_strobe && dut.tb_bsn[4:0] == 5'd0) begin
        force dut.lane_slice[n].lane.chan_we = 1'b1;
        force dut.lane_slice[n].lane.chan_addr = strobe_channel;
        force dut.lane_slice[n].lane.chan_wdata = strobe_value;
        @(negedge dut.dsp_clk);
        release dut.lane_slice[n].lane.chan_we;
        release dut.lane_slice[n].lane.chan_addr;
        release dut.lane_slice[n].lane.chan_wdata;
        repeat (2) @(negedge dut.dsp_clk);
        if (dut.lane_slice[n].lane.back.channel_shadow[strobe_channel] !== strobe_value ||
            dut.lane_slice[n].lane.back.channel[strobe_channel] === strobe_value) begin
          $display("ERROR: lane %0d channel %0d write at the strobe of BSN %0h was not kept for the next copy",
                   n, strobe_channel, dut.tb_bsn);
          errors++;
        end else begin
          $display("tb: lane %0d channel %0d = %0d written in the strobe cycle of BSN %0h", n,
                   strobe_channel, strobe_value, dut.tb_bsn);
        end
        strobe_request[n] = 1'b0;
      end
    end
  end
`endif

  // CRC-32/BZIP2 over frame bits 24 to 967
  function automatic logic [31:0] frame_crc(logic [11:0] words [84]);
    logic [31:0] crc;
    logic        bit_value;
    crc = 32'hFFFF_FFFF;
    for (int b = 24; b < 968; b++) begin
      bit_value = words[b / 12][11 - b % 12];
      if (crc[31] ^ bit_value) crc = {crc[30:0], 1'b0} ^ 32'h04C1_1DB7;
      else                     crc = {crc[30:0], 1'b0};
    end
    return ~crc;
  endfunction

  // Block start times of each transmit link
  longint      link_start_time [4][$];
  logic [31:0] link_start_block [4][$];

  // Transmit links: capture, deframe and compare
  for (genvar n = 0; n < 4; n++) begin : capture
    logic [31:0] expect_mem [EXPECT_WORDS];
    logic [2:0]  bits [$];
    int          expected, next, first_block_seen;
    bit          started;
    bit          resumed = 1'b0;
    logic [31:0] last_post_block;
    int          last_post_slot;
    logic [31:0] previous_block;
    bit          have_previous = 1'b0;

    initial begin
      #1;
      $readmemh($sformatf("%s/expect%0d.mem", dir, n), expect_mem);
      expected = expect_mem[0];
      next = 0;
      started = 1'b0;
      last_post_slot = -1;
      $display("tb: lane %0d expects %0d frames", n, expected);
    end

    // Sample the three pairs in the middle of each bit
    always @(tx_clk_pin[n]) begin
      #1000;
      bits.push_back(tx_data_pin[n]);
      if (bits.size() >= 8) parse();
    end

    function automatic bit sync_at(int i);
      for (int p = 0; p < 3; p++)
        for (int j = 0; j < 8; j++)
          if (bits[i + j][p] != (j < 4)) return 1'b0;
      return 1'b1;
    endfunction

    function automatic int expect_word(int entry, int index);
      return expect_mem[1 + entry * EXPECT_ENTRY + index];
    endfunction

    task automatic parse();
      logic [11:0] words [84];
      logic [31:0] block;
      int          beam, slot, mask;
      bit          crc_ok;

      // Drop bits until a sync starts at the head
      while (bits.size() >= 8 && !sync_at(0)) void'(bits.pop_front());
      if (bits.size() < 336) return;

      for (int w = 0; w < 84; w++)
        for (int p = 0; p < 3; p++)
          for (int j = 0; j < 4; j++)
            words[w][4 * p + 3 - j] = bits[4 * w + j][p];
      block = {words[2], words[3], words[4][11:4]};
      beam = int'(words[4][3:2]);
      slot = int'({words[4][1:0], words[5][11:8]});
      crc_ok = frame_crc(words) == {words[80][3:0], words[81], words[82], words[83][11:8]} &&
               words[83][7:0] == 8'h00;
      frames_seen[n]++;
      note_tx_frame(n, block, slot, crc_ok);
      note_set_flag(n, block, slot, words[5], crc_ok);

      // Note when the frames of each block begin on this link
      if (crc_ok && (!have_previous || block != previous_block)) begin
        link_start_block[n].push_back(block);
        link_start_time[n].push_back(longint'($time));
      end
      if (crc_ok) begin
        previous_block = block;
        have_previous = 1'b1;
      end

      // After a dsp_clk reset, and on a lane under soft reset, only the structure is checked,
      // until the blocks of a restart that the model follows again
      if (dsp_reset_done && resume_block >= 0 && crc_ok && block >= 32'(resume_block) &&
          block < 32'(resume_block) + 32'd64 && !resumed) begin
        resumed = 1'b1;
        $display("tb: lane %0d compared with the model again from block %0h slot %0d", n, block, slot);
      end
      if (loose[n] || (dsp_reset_done && !resumed && (last_block < 0 || block > 32'(last_block)))) begin
        if (!crc_ok) begin
          frames_partial[n]++;
          repeat (8) void'(bits.pop_front());
          return;
        end
        // a load can cut a block short, so a new block may begin at slot 0
        if (beam != n || slot > 47 ||
            (last_post_slot >= 0 && slot != (last_post_slot + 1) % 48 && !(slot == 0 && block != last_post_block))) begin
          $display("ERROR: lane %0d frame with beam %0d slot %0d after slot %0d",
                   n, beam, slot, last_post_slot);
          frames_bad[n]++;
        end else if (!loose[n] && (words[5][7:6] != 2'b00 || !words[5][4])) begin
          $display("ERROR: lane %0d frame block %0h slot %0d after the dsp_clk reset has flags %02h",
                   n, block, slot, words[5][7:0]);
          frames_bad[n]++;
        end
        last_post_slot = slot;
        last_post_block = block;
        frames_after_reset[n]++;
        repeat (336) void'(bits.pop_front());
        return;
      end

      // Find the first expected frame, skip frames before it
      if (!started) begin
        for (int e = 0; e < expected; e++) begin
          if (32'(expect_word(e, 1)) == block && expect_word(e, 2) == slot) begin
            started = 1'b1;
            next = e;
            break;
          end
        end
        if (!started) begin
          if (crc_ok && expected > 0 && block < 32'(expect_word(0, 1))) begin
            repeat (336) void'(bits.pop_front());
          end else begin
            $display("ERROR: lane %0d first frame block %0h slot %0d crc %0d not in the expected list",
                     n, block, slot, crc_ok);
            frames_bad[n]++;
            repeat (8) void'(bits.pop_front());
          end
          return;
        end
        $display("tb: lane %0d first compared frame block %0h slot %0d", n, block, slot);
      end

      // Skip the frames between the last compared block and a restart
      if (last_block >= 0 && resume_block >= 0 && !resumed && block > 32'(last_block)) begin
        if (crc_ok) begin
          repeat (336) void'(bits.pop_front());
        end else begin
          $display("ERROR: lane %0d frame block %0h slot %0d with a bad CRC after the compared blocks", n, block, slot);
          frames_bad[n]++;
          repeat (8) void'(bits.pop_front());
        end
        return;
      end

      // A tx_clk reset can cut a frame that may be missing anywhere, its header too, so the list
      // is not advanced on it
      if (!crc_ok && next < expected && expect_word(next, 0) & 4) begin
        frames_partial[n]++;
        repeat (8) void'(bits.pop_front());
        return;
      end

      // Skip optional frames that were not sent
      while (next < expected && may_be_missing(next) &&
             !(32'(expect_word(next, 1)) == block && expect_word(next, 2) == slot))
        next++;

      if (next >= expected) begin
        if (crc_ok && expected > 0 && block > 32'(expect_word(expected - 1, 1))) begin
          repeat (336) void'(bits.pop_front());
        end else begin
          $display("ERROR: lane %0d unexpected frame block %0h slot %0d after the list", n, block, slot);
          frames_bad[n]++;
          repeat (8) void'(bits.pop_front());
        end
        return;
      end

      mask = expect_word(next, 0) & 3;
      if (32'(expect_word(next, 1)) != block || expect_word(next, 2) != slot) begin
        $display("ERROR: lane %0d got block %0h slot %0d crc %0d, expected block %0h slot %0d",
                 n, block, slot, crc_ok, expect_word(next, 1), expect_word(next, 2));
        frames_bad[n]++;
        if (crc_ok) begin
          // resynchronize on this frame if it is further down the list
          for (int e = next; e < expected; e++) begin
            if (32'(expect_word(e, 1)) == block && expect_word(e, 2) == slot) begin
              frames_missing[n] += e - next;
              next = e + 1;
              break;
            end
          end
          repeat (336) void'(bits.pop_front());
        end else begin
          repeat (8) void'(bits.pop_front());
        end
        return;
      end

      // A frame that may be missing or cut short is checked by its header and block flags only
      if (mask == 2) begin
        if (crc_ok) begin
          if (!flags_match(words[5], next)) frames_bad[n]++;
          frames_optional[n]++;
          repeat (336) void'(bits.pop_front());
        end else begin
          frames_partial[n]++;
          repeat (8) void'(bits.pop_front());
        end
        next++;
        return;
      end

      if (mask == 0) begin
        int differ;
        int first_word;
        differ = 0;
        first_word = -1;
        for (int w = 0; w < 84; w++) begin
          if (words[w] != 12'(expect_word(next, 4 + w))) begin
            differ++;
            if (first_word < 0) first_word = w;
          end
        end
        if (differ != 0) begin
          $display("ERROR: lane %0d block %0h slot %0d differs in %0d words (flags %02h, expected %02h), first word %0d is %03h, expected %03h",
                   n, block, slot, differ, words[5][7:0], 8'(expect_word(next, 4 + 5)), first_word,
                   words[first_word], 12'(expect_word(next, 4 + first_word)));
          frames_bad[n]++;
        end else begin
          frames_full[n]++;
          note_full_frame(n, block);
        end
      end else begin
        // header only, and a block whose window is not full must be flagged
        if (!crc_ok || beam != n || words[5][7:6] != 2'b00) begin
          $display("ERROR: lane %0d block %0h slot %0d header-only frame crc %0d beam %0d flags %02h",
                   n, block, slot, crc_ok, beam, words[5][7:0]);
          frames_bad[n]++;
        end else if (!flags_match(words[5], next)) begin
          frames_bad[n]++;
        end else begin
          frames_header[n]++;
        end
      end
      if (slot == 47)
        $display("tb: lane %0d block %0h done at %0t ns, %0d full and %0d header frames so far",
                 n, block, $time / 1000, frames_full[n], frames_header[n]);
      next++;
      repeat (336) void'(bits.pop_front());
    endtask

    function automatic int unmatched();
      int count;
      count = 0;
      for (int e = next; e < expected; e++) if (!may_be_missing(e)) count++;
      return count;
    endfunction

    // Frames under mask X, and frames with bit 2 of the mask set, may be missing
    function automatic bit may_be_missing(int entry);
      return expect_word(entry, 0) == 2 || expect_word(entry, 0) & 4;
    endfunction

    // Compare the clamp, no-set and expired flags where the model defines them
    function automatic bit flags_match(logic [11:0] word, int entry);
      logic [11:0] compared;
      compared = 12'(expect_word(entry, 3));
      if (compared == '0) return 1'b1;
      flags_compared[n]++;
      if (((word ^ 12'(expect_word(entry, 4 + 5))) & compared) == '0) return 1'b1;
      $display("ERROR: lane %0d block %0h slot %0d flags %02h, expected %02h in mask %02h", n,
               expect_word(entry, 1), expect_word(entry, 2), word[7:0], 8'(expect_word(entry, 4 + 5)),
               compared[7:0]);
      return 1'b0;
    endfunction
  end

  // Register port, four-phase handshake
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit err, output bit timed_out,
                            input int limit = 4000);
    int cycles;
    timed_out = 1'b0;
    @(posedge sim_rb_clk);
    sim_rb_write = write;
    sim_rb_addr  = address;
    sim_rb_wdata = data;
    sim_rb_req   = 1'b1;
    cycles = 0;
    do begin
      @(posedge sim_rb_clk);
      cycles++;
    end while (!sim_rb_ack && cycles < limit);
    if (!sim_rb_ack) timed_out = 1'b1;
    rdata = sim_rb_rdata;
    err = sim_rb_err;
    sim_rb_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge sim_rb_clk);
      cycles++;
    end while (sim_rb_ack && cycles < 4000);
    if (sim_rb_ack) timed_out = 1'b1;
  endtask

  task automatic checked_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit err, timed_out;
    reg_access(1'b1, address, data, rdata, err, timed_out);
    if (err || timed_out) begin
      $display("ERROR: write %04h = %08h gave err %0d timeout %0d at %0t", address, data, err, timed_out, $time);
      reg_fails++;
    end
  endtask

  task automatic checked_read(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] rdata;
    bit err, timed_out;
    reg_access(1'b0, address, 32'h0, rdata, err, timed_out);
    reg_checks++;
    if (err || timed_out || ((rdata ^ expected) & mask) != 0) begin
      $display("ERROR: %s read %04h = %08h, expected %08h mask %08h, err %0d timeout %0d at %0t",
               what, address, rdata, expected, mask, err, timed_out, $time);
      reg_fails++;
    end
  endtask

  // Read a register whose value the caller checks
  task automatic value_read(logic [15:0] address, output logic [31:0] value);
    bit err, timed_out;
    reg_access(1'b0, address, 32'h0, value, err, timed_out);
    if (err || timed_out) begin
      $display("ERROR: read %04h gave err %0d timeout %0d at %0t", address, err, timed_out, $time);
      reg_fails++;
    end
  endtask

  // Wait for a domain reset to reach a level: 0 dsp_clk, 1 sys_clk, 3 tx_clk, 4 + n link n
  function automatic logic reset_level(int domain);
`ifdef TB_NETLIST
    // A netlist keeps no reset names, so every reset wait times out there
    return 1'bx;
`else
    case (domain)
      0: return dut.dsp_rst;
      1: return dut.sys_rst;
      3: return dut.tx_rst;
      4: return dut.lane_slice[0].rx.rx_rst;
      5: return dut.lane_slice[1].rx.rx_rst;
      6: return dut.lane_slice[2].rx.rx_rst;
      default: return dut.lane_slice[3].rx.rx_rst;
    endcase
`endif
  endfunction

  task automatic wait_reset(input int domain, input logic level, output bit reached);
    longint limit;
    limit = longint'($time) + 64'd50_000_000;
    while (reset_level(domain) !== level && longint'($time) < limit) #100;
    reached = reset_level(domain) === level;
    if (!reached) begin
      $display("ERROR: reset of domain %0d did not reach %0d within 50 us", domain, level);
      errors++;
    end
  endtask

  // RGMII host on the Ethernet pins
  localparam logic [47:0] BOARD_MAC = 48'h02_42_56_00_00_01;
  localparam logic [31:0] BOARD_IP  = 32'hC0A8_0A02;
  localparam logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_AA;
  localparam logic [31:0] HOST_IP   = 32'hC0A8_0A01;
  localparam logic [31:0] EPOCH     = 32'h0000_0001;

  rgmii_host #(.RXC_HALF_PS(4001)) host (
    .rxc    (rgmii_rxc),
    .rx_ctl (rgmii_rx_ctl),
    .rxd    (rgmii_rxd),
    .txc    (rgmii_txc),
    .tx_ctl (rgmii_tx_ctl),
    .txd    (rgmii_txd)
  );

  localparam int SET_WORDS = 49;

  logic [31:0] net_payload [256];
  logic [31:0] net_sequence = 32'd1000;
  int          net_seen = 0;
  int          net_requests = 0;

  `include "sim/rgmii/udp_request.svh"

  // Requests carry a UDP checksum while this is set, else zero
  bit net_checksums = 1'b0;

  task automatic build_request(input logic [7:0] opcode, input logic [31:0] sequence_number, input int words);
    build_udp_header(BOARD_MAC, BOARD_IP, opcode, sequence_number, EPOCH, words);
    for (int i = 0; i < words; i++) put32(58 + 4 * i, net_payload[i]);
    if (net_checksums) put_udp_sum();
  endtask

  // Every response carries a computed UDP checksum, never zero
  function automatic bit reply_checksum_ok();
    return {host.receive_frame[40], host.receive_frame[41]} != 16'h0000 && udp_sum(1'b0) == 16'hFFFF;
  endfunction

  // Wait for the next frame from the board, in steps of one sys_clk period
  task automatic wait_frame(output bit arrived, input int steps);
    arrived = 1'b0;
    for (int i = 0; i < steps && !arrived; i++) begin
      #8000;
      if (host.receive_count != net_seen) begin
        net_seen = host.receive_count;
        arrived  = 1'b1;
      end
    end
  endtask

  // Send one control request and take its response, status 255 when none arrives
  task automatic net_request(input logic [7:0] opcode, input logic [31:0] sequence_number, input int words,
                             output logic [7:0] status, output logic [7:0] result);
    bit arrived;
    build_request(opcode, sequence_number, words);
    host.send(1'b0, -1);
    net_requests++;
    wait_frame(arrived, 20000);
    status = 8'd255;
    result = 8'd0;
    if (!arrived) begin
      $display("ERROR: no response to request %02h sequence %0d at %0t", opcode, sequence_number, $time);
      errors++;
    end else if (host.receive_frame[45] != (opcode | 8'h80) || got32(46) != sequence_number ||
                 got32(50) != EPOCH || frame_sum(14, 20, 1'b0) != 16'hFFFF) begin
      $display("ERROR: response header of request %02h sequence %0d is wrong", opcode, sequence_number);
      errors++;
    end else if (!reply_checksum_ok()) begin
      $display("ERROR: response to request %02h sequence %0d has UDP checksum %04h, sum %04h", opcode,
               sequence_number, {host.receive_frame[40], host.receive_frame[41]}, udp_sum(1'b0));
      errors++;
    end else begin
      status = host.receive_frame[54];
      result = host.receive_frame[55];
    end
  endtask

  // Register reads and writes of consecutive addresses through the control port
  task automatic net_write(input logic [15:0] address, input int count, output bit err);
    logic [7:0] status, result;
    for (int i = count - 1; i >= 0; i--) net_payload[i + 2] = net_payload[i];
    net_payload[0] = {16'd0, address};
    net_payload[1] = count;
    net_sequence++;
    net_request(8'h02, net_sequence, count + 2, status, result);
    err = status != 8'd0;
  endtask

  task automatic net_read(input logic [15:0] address, input int count, output bit err);
    logic [7:0] status, result;
    net_payload[0] = {16'd0, address};
    net_payload[1] = count;
    net_sequence++;
    net_request(8'h01, net_sequence, 2, status, result);
    err = status != 8'd0 || {host.receive_frame[56], host.receive_frame[57]} != 16'(count);
    for (int i = 0; i < count; i++) net_payload[i] = got32(58 + 4 * i);
  endtask

  // Write a polynomial set with one shadow request and commit it with another
  // The 49 shadow words come in checksum order and the commit words after them. Without the
  // shadow write, net_payload holds only the three commit words.
  task automatic net_commit(input bit shadow_write, output bit err);
    logic [7:0]  status, result;
    logic [31:0] commit [3];
    err = 1'b0;
    for (int i = 0; i < 3; i++) commit[i] = net_payload[(shadow_write ? SET_WORDS : 0) + i];
    if (shadow_write) begin
      net_sequence++;
      net_request(8'h03, net_sequence, SET_WORDS, status, result);
      err = status != 8'd0 || result != 8'd0;
      $display("tb: shadow write through the control port, status %0d result %0d", status, result);
    end
    for (int i = 0; i < 3; i++) net_payload[i] = commit[i];
    net_sequence++;
    if (replay_reset != 0 && commit[0] == replay_reset) begin
      logic [7:0] first_status, first_result;
      int         commands;
      // Cut the response with a sys_clk reset after the commit has been executed
      build_request(8'h04, net_sequence, 3);
      commands = command_writes;
      fork
        host.send(1'b0, -1);
        begin
          wait (command_writes != commands);
          wait (rgmii_tx_ctl === 1'b1);
          #80000;
          $display("tb: sys_clk reset forced between the commit and its response at %0t ns", $time / 1000);
          force_sys_reset();
        end
      join
      begin
        bit arrived;
        wait_frame(arrived, 4000);
        if (arrived) begin
          $display("ERROR: the cut commit response arrived");
          errors++;
        end
      end
      host.receive_errors = 0;
      net_request(8'h04, net_sequence, 3, first_status, first_result);
      $display("tb: retransmitted commit answered with status %0d result %0d", first_status, first_result);
      net_request(8'h04, net_sequence, 3, status, result);
      $display("tb: second retransmission answered with status %0d result %0d", status, result);
      if (!((first_status == 0 && first_result == 1) || first_status == 2) ||
          status != first_status || result != first_result || command_writes != commands + 1) begin
        $display("ERROR: replay after the sys_clk reset: %0d COMMAND writes, responses %0d/%0d and %0d/%0d",
                 command_writes - commands, first_status, first_result, status, result);
        errors++;
      end
    end else begin
      net_request(8'h04, net_sequence, 3, status, result);
    end
    $display("tb: commit through the control port, status %0d result %0d at %0t ns", status, result,
             $time / 1000);
    err |= status != 8'd0 && !(replay_reset != 0 && commit[0] == replay_reset && status == 8'd2);
  endtask

  // Send a shadow write of the release 1.0 length, which must be refused as malformed
  // The words differ from any set of the scenarios, so a write of any of them would show in the
  // shadow reads and commits that the model compares afterwards.
  task automatic old_set_write();
    logic [7:0]  status, result;
    logic [31:0] malformed;
    bit          err_before, err_after;
    net_read(16'h800E, 1, err_before);
    malformed = net_payload[0];
    for (int i = 0; i < 33; i++) net_payload[i] = 32'h0000_1000 * (i + 1) + 32'h0000_0077;
    net_sequence++;
    net_request(8'h03, net_sequence, 33, status, result);
    net_read(16'h800E, 1, err_after);
    reg_checks++;
    $display("tb: shadow write of 33 words answered with status %0d, MALFORMED went from %0d to %0d",
             status, malformed, net_payload[0]);
    if (status != 8'd3 || err_before || err_after || net_payload[0] != malformed + 32'd1) begin
      $display("ERROR: shadow write of 33 words gave status %0d and MALFORMED %0d to %0d, expected status 3 and one more",
               status, malformed, net_payload[0]);
      reg_fails++;
    end
  endtask

  // Count the commands that reach the engine, and force a sys_clk reset for 16 cycles
  // A netlist keeps neither name, so there the replay case cannot run and fails.
  int command_writes = 0;

`ifdef TB_NETLIST
  initial begin
    #1;
    if (replay_reset != 0) begin
      $display("ERROR: the replay case needs the RTL's dsp_clk bus and soft reset, which a netlist does not keep");
      errors++;
    end
  end

  task automatic force_sys_reset();
  endtask
`else
  always @(posedge dut.dsp_clk)
    if (dut.rb_valid && dut.rb_write && dut.rb_addr == 16'h0124 && dut.rb_wdata == 32'd1) command_writes++;

  task automatic force_sys_reset();
    force dut.sys_soft_rst = 1'b1;
    #128000;
    release dut.sys_soft_rst;
  endtask
`endif

  // Answer ARP and ICMP echo, then write and read a register and a sys_clk register
  task automatic net_basics();
    bit          arrived, same, err;
    logic [31:0] value, drops;
    $display("tb: ARP request through the control port");
    put_mac(0, 48'hFFFF_FFFF_FFFF);
    put_mac(6, HOST_MAC);
    put16(12, 16'h0806);
    put32(14, 32'h0001_0800);
    put32(18, 32'h0604_0001);
    put_mac(22, HOST_MAC);
    put32(28, HOST_IP);
    put_mac(32, 48'h0);
    put32(38, BOARD_IP);
    for (int i = 42; i < 60; i++) host.send_frame[i] = 8'h00;
    host.send_length = 60;
    host.send(1'b0, -1);
    wait_frame(arrived, 5000);
    reg_checks++;
    if (!arrived || {host.receive_frame[20], host.receive_frame[21]} != 16'h0002 ||
        {host.receive_frame[22], host.receive_frame[23], host.receive_frame[24], host.receive_frame[25],
         host.receive_frame[26], host.receive_frame[27]} != BOARD_MAC || got32(28) != BOARD_IP ||
        got32(38) != HOST_IP) begin
      $display("ERROR: ARP reply missing or wrong");
      reg_fails++;
    end

    $display("tb: ICMP echo through the control port");
    build_ipv4(BOARD_MAC, BOARD_IP, 20 + 8 + 40, 8'd1);
    put16(34, 16'h0800);
    put16(36, 16'h0000);
    put32(38, 32'hBEEF_0001);
    for (int i = 0; i < 40; i++) host.send_frame[42 + i] = 8'(i * 7 + 3);
    put16(36, ~frame_sum(34, 48, 1'b1));
    host.send(1'b0, -1);
    wait_frame(arrived, 5000);
    same = 1'b1;
    for (int i = 38; i < 82; i++) same &= host.receive_frame[i] == host.send_frame[i];
    reg_checks++;
    if (!arrived || host.receive_frame[34] != 8'd0 || frame_sum(14, 20, 1'b0) != 16'hFFFF ||
        frame_sum(34, 48, 1'b0) != 16'hFFFF || !same) begin
      $display("ERROR: ICMP echo reply missing or wrong");
      reg_fails++;
    end

    $display("tb: register write and read through the control port");
    net_payload[0] = 32'd8;
    net_write(16'h0009, 1, err);
    net_read(16'h0009, 1, err);
    value = net_payload[0];
    reg_checks++;
    if (err || value[3:0] != 4'd8) begin
      $display("ERROR: ALIGN_LATENCY read through the port gave %08h err %0d", value, err);
      reg_fails++;
    end
    net_read(16'h8022, 1, err);
    value = net_payload[0];
    reg_checks++;
    if (err || value != BOARD_IP) begin
      $display("ERROR: IP_ADDR read through the port gave %08h err %0d", value, err);
      reg_fails++;
    end
    net_read(16'h8013, 1, err);
    value = net_payload[0];
    reg_checks++;
    if (err || value[4] != 1'b1) begin
      $display("ERROR: CAPTURE_STATUS read through the port gave %08h err %0d", value, err);
      reg_fails++;
    end

    // a request with one byte changed under its UDP checksum is dropped and counted
    $display("tb: request with a byte changed after its UDP checksum was computed");
    net_read(16'h8026, 1, err);
    drops = net_payload[0];
    net_payload[0] = 32'h0000_8022;
    net_payload[1] = 32'd1;
    net_sequence++;
    net_checksums = 1'b1;
    build_request(8'h01, net_sequence, 2);
    net_checksums = 1'b0;
    host.send_frame[61] ^= 8'h01;
    host.send(1'b0, -1);
    net_requests++;
    wait_frame(arrived, 5000);
    reg_checks++;
    if (arrived) begin
      $display("ERROR: the request with a wrong UDP checksum was answered, opcode %02h sequence %0d",
               host.receive_frame[45], got32(46));
      reg_fails++;
    end

    // the next request is answered and the drop counted once
    net_read(16'h8026, 1, err);
    reg_checks++;
    if (err || net_payload[0] != drops + 32'd1) begin
      $display("ERROR: CHECKSUM_DROPPED went from %0d to %0d, err %0d", drops, net_payload[0], err);
      reg_fails++;
    end

    // requests with a right checksum and with none are both answered
    net_checksums = 1'b1;
    net_read(16'h8022, 1, err);
    net_checksums = 1'b0;
    reg_checks++;
    if (err || net_payload[0] != BOARD_IP) begin
      $display("ERROR: IP_ADDR read with a UDP checksum gave %08h err %0d", net_payload[0], err);
      reg_fails++;
    end
    net_read(16'h8026, 1, err);
    reg_checks++;
    if (err || net_payload[0] != drops + 32'd1) begin
      $display("ERROR: CHECKSUM_DROPPED %0d after requests with a right and a zero checksum, expected %0d, err %0d",
               net_payload[0], drops + 32'd1, err);
      reg_fails++;
    end
    $display("tb: CHECKSUM_DROPPED went from %0d to %0d", drops, net_payload[0]);
    if (host.receive_errors != 0 || host.gap_errors != 0) begin
      $display("ERROR: %0d bad frames and %0d short gaps from the board", host.receive_errors, host.gap_errors);
      errors++;
    end
  endtask

  // Access the register port in the first cycle after a reset ends
  task automatic access_after_reset(string domain);
    checked_read(16'h0000, 32'h4256_5046, 32'hFFFF_FFFF, {"first access after the ", domain, " reset"});
    checked_write(16'h0009, 32'd8);
    checked_read(16'h0009, 32'd8, 32'hF, {"second access after the ", domain, " reset"});
  endtask

  // Compare the frozen capture in the SDRAM model with the model's frames
  // Records of 688 words run from index 0. Each holds up to 48 frames of one block, in the order
  // the two lanes produce them, and capture.mem gives the model's entry and payload of every frame.
  localparam int RECORD_WORDS = 688, RECORD_FRAMES = 48, HEADER_WORDS = 16, LINE_WORDS = 16;

  logic [31:0] capture_mem [CAPTURE_WORDS];
  int          capture_full = 0, capture_header = 0;
  int          capture_entries = 0, frame_words = 0;
  logic [31:0] capture_trigger = '0;
  longint      capture_trigger_block = -1;
  longint      capture_post = -1;
  logic [63:0] record [RECORD_WORDS];

  function automatic int capture_base(int entry);
    return 2 + entry * (5 + 2 * frame_words);
  endfunction

  // Find the model's frame of a lane, block and channel slot
  function automatic int capture_entry(int lane, logic [31:0] block, int slot);
    for (int e = 0; e < capture_entries; e++)
      if (capture_mem[capture_base(e)] == 32'(lane) && capture_mem[capture_base(e) + 1] == block &&
          capture_mem[capture_base(e) + 2] == 32'(slot))
        return e;
    return -1;
  endfunction

  // Compare frame n of record[] with a model frame: 0 in full, 1 by entry, -1 when it differs
  function automatic int compare_frame(int entry, int n, string what);
    int          base, differ;
    logic [15:0] got;
    base = capture_base(entry);
    got  = record[1 + n / 4][16 * (3 - n % 4) +: 16];
    if (capture_mem[base + 3][7:0] == 0) begin
      differ = got == capture_mem[base + 4][15:0] ? 0 : 1;
      for (int w = 0; w < frame_words; w++)
        if (record[HEADER_WORDS + frame_words * n + w] !== {capture_mem[base + 5 + 2 * w], capture_mem[base + 6 + 2 * w]})
          differ++;
      if (differ != 0) begin
        $display("ERROR: %s differs from the model in %0d of %0d words and entry", what, differ, frame_words);
        return -1;
      end
      return 0;
    end

    // entry only, as for the transmit frame
    if (got[15:8] !== capture_mem[base + 4][15:8] || got[7:6] !== 2'b00 ||
        ((got[7:0] ^ capture_mem[base + 4][7:0]) & capture_mem[base + 3][15:8]) !== 8'h00) begin
      $display("ERROR: %s entry %04h", what, got);
      return -1;
    end
    return 1;
  endfunction

  function automatic void read_capture_mem();
    $readmemh({dir, "/capture.mem"}, capture_mem);
    capture_entries = capture_mem[0];
    frame_words = capture_mem[1];
    if (frame_words != 14) begin
      $display("ERROR: capture.mem gives %0d payload words per frame", frame_words);
      frame_words = 14;
      errors++;
    end
  endfunction

  // Check a record header in record[] and return its frame count, or 0 when it is not a header
  function automatic int record_count(string what);
    int count;
    count = int'(record[0][21:16]);
    if (record[0][15:0] !== 16'h5A3C || record[0][31:22] !== 10'd0 || count < 1 || count > RECORD_FRAMES) begin
      $display("ERROR: %s header %016h", what, record[0]);
      return 0;
    end
    for (int w = 1; w < HEADER_WORDS; w++)
      for (int k = 0; k < 4; k++)
        if ((w > 12 || 4 * (w - 1) + k >= count) && record[w][16 * (3 - k) +: 16] !== 16'h0) begin
          $display("ERROR: %s header word %0d is %016h past the last entry", what, w, record[w]);
          return 0;
        end
    return count;
  endfunction

  task automatic check_capture(input logic [3:0] lanes);
    logic [31:0] status, end_index, trigger_index, drops, rdata;
    bit          err, timed_out, frozen;
    int          lane_of [2], frames, after_trigger;
    longint      first_block;
    longint      limit;

    read_capture_mem();
    frames = 0;
    after_trigger = 0;
    for (int n = 0, k = 0; n < 4; n++) if (lanes[n]) lane_of[k++] = n;

    // wait for the freeze
    frozen = 1'b0;
    limit = longint'($time) + 64'd200_000_000;
    while (!frozen && longint'($time) < limit) begin
      reg_access(1'b0, 16'h8013, 32'h0, status, err, timed_out);
      frozen = !err && !timed_out && status[2];
      if (!frozen) wait_until(longint'($time) + SLOT_PS);
    end
    reg_checks++;
    if (!frozen) begin
      $display("ERROR: capture not frozen, CAPTURE_STATUS %08h", status);
      reg_fails++;
      return;
    end
    $display("tb: capture frozen at %0t ns, CAPTURE_STATUS %08h", $time / 1000, status);
    checked_read(16'h8013, 32'h0000_0016, 32'h0000_003F, "capture status, frozen and ready, not wrapped");
    checked_read(16'h8016, 32'h0, 32'hFFFF_FFFF, "capture drops");
    reg_access(1'b0, 16'h8015, 32'h0, end_index, err, timed_out);
    reg_access(1'b0, 16'h8014, 32'h0, trigger_index, err, timed_out);
    capture_trigger = trigger_index;
    $display("tb: capture trigger index %0d, end index %0d", trigger_index, end_index);
    if (end_index == 0 || end_index <= trigger_index) begin
      $display("ERROR: capture trigger index %0d and end index %0d", trigger_index, end_index);
      reg_fails++;
    end

    // an unmapped sys_clk address ends with an error
    reg_access(1'b0, 16'h8030, 32'h0, rdata, err, timed_out);
    reg_checks++;
    if (!err || timed_out) begin
      $display("ERROR: read of the unmapped address 8030 gave err %0d timeout %0d", err, timed_out);
      reg_fails++;
    end

    // LED 3 follows the frozen state within a status poll
    wait_until(longint'($time) + 64'd20_000_000);
    if (led[3] !== 1'b1) begin
      $display("ERROR: LED 3 is %b with the capture frozen", led[3]);
      errors++;
    end

    // every frame of every record, in the order the lanes made them
    first_block = -1;
    for (int r = 0; r < int'(end_index); r++) begin
      logic [31:0] block;
      int          count;
      for (int w = 0; w < RECORD_WORDS; w++) begin
        logic [24:0] address;
        address = 25'(RECORD_WORDS * r + w);
        record[w] = sdram.memory.exists(address) ? sdram.memory[address] : 'x;
      end
      count = record_count($sformatf("capture record %0d", r));
      if (count == 0) begin
        errors++;
        continue;
      end
      block = record[0][63:32];
      if (first_block < 0) first_block = longint'(block);

      // the trigger index is the first record of the block in which the trigger arrived
      if (r == int'(trigger_index) && (record[1][61:56] != 0 ||
                                       capture_trigger_block >= 0 && longint'(block) != capture_trigger_block)) begin
        $display("ERROR: capture trigger record %0d holds block %0h from slot %0d, the trigger arrived in block %0h",
                 r, block, record[1][61:56], capture_trigger_block);
        errors++;
      end
      for (int n = 0; n < count; n++) begin
        logic [15:0] got;
        int          lane, slot, entry, outcome;
        got  = record[1 + n / 4][16 * (3 - n % 4) +: 16];
        lane = int'(got[15:14]);
        slot = int'(got[13:8]);
        if (longint'(block) != first_block + frames / 96 || lane != lane_of[frames % 2] || slot != (frames % 96) / 2) begin
          $display("ERROR: capture record %0d frame %0d holds lane %0d block %0h slot %0d out of order", r, n, lane,
                   block, slot);
          errors++;
        end
        frames++;
        if (r >= int'(trigger_index)) after_trigger++;
        entry = capture_entry(lane, block, slot);
        if (entry < 0) begin
          $display("ERROR: capture record %0d frame %0d, lane %0d block %0h slot %0d, has no model frame", r, n,
                   lane, block, slot);
          errors++;
          continue;
        end
        outcome = compare_frame(entry, n, $sformatf("capture record %0d frame %0d, lane %0d block %0h slot %0d",
                                                   r, n, lane, block, slot));
        if (outcome < 0) errors++;
        else if (outcome == 0) capture_full++;
        else capture_header++;
      end
    end
    $display("tb: %0d captured frames compared in full and %0d by entry, in %0d records, blocks %0h to %0h, trigger block %0h",
             capture_full, capture_header, end_index, first_block, first_block + (frames - 1) / 96,
             capture_trigger_block);

    // CAPTURE_POST frames follow the trigger, which arrives inside the block of the trigger index
    if (capture_post >= 0 && (after_trigger < capture_post || after_trigger >= capture_post + 96)) begin
      $display("ERROR: capture ends %0d frames after the trigger index with CAPTURE_POST %0d", after_trigger,
               capture_post);
      errors++;
    end
    if (capture_full < 96) begin
      $display("ERROR: only %0d captured frames compared in full", capture_full);
      errors++;
    end
    if (sdram.errors != 0) begin
      $display("ERROR: the SDRAM model found %0d timing violations", sdram.errors);
      errors++;
    end
  endtask

  // Read 16-word lines of the frozen buffer over Ethernet from the start of the trigger record, and
  // compare each word with the SDRAM model's copy and each whole frame with the model's
  int net_records = 0;

  task automatic net_capture_read(input int lines, input string what);
    int done, first_line, count, compared;
    logic [7:0] status, result;
    first_line = int'(capture_trigger) * (RECORD_WORDS / LINE_WORDS);
    done = 0;
    while (done < lines) begin
      int batch, index;
      batch = lines - done < 8 ? lines - done : 8;
      index = first_line + done;
      net_payload[0] = index;
      net_payload[1] = batch;
      net_sequence++;
      net_request(8'h08, net_sequence, 2, status, result);
      reg_checks++;
      if (status != 8'd0 || {host.receive_frame[56], host.receive_frame[57]} != 16'(2 * LINE_WORDS * batch)) begin
        $display("ERROR: %s: capture read of %0d lines at %0d gave status %0d and %0d words",
                 what, batch, index, status, {host.receive_frame[56], host.receive_frame[57]});
        reg_fails++;
        return;
      end
      for (int k = 0; k < LINE_WORDS * batch; k++) begin
        logic [24:0] address;
        logic [63:0] word;
        word    = {got32(58 + 8 * k), got32(62 + 8 * k)};
        address = 25'(LINE_WORDS * index + k);
        record[LINE_WORDS * done + k] = word;
        if (!sdram.memory.exists(address) || sdram.memory[address] !== word) begin
          longint found;
          found = -1;
          foreach (sdram.memory[a]) if (found < 0 && sdram.memory[a] === word) found = longint'(a);
          $display("ERROR: %s: line %0d word %0d read back as %016h, held at SDRAM word %0h, not at %0h",
                   what, index, k % LINE_WORDS, word, found, address);
          errors++;
          break;
        end
      end
      done += batch;
    end

    // the frames whose payload was read in full
    count = record_count({what, ": trigger record"});
    compared = 0;
    if (count == 0) errors++;
    for (int n = 0; n < count && HEADER_WORDS + frame_words * (n + 1) <= LINE_WORDS * lines; n++) begin
      logic [15:0] got;
      int          entry;
      got   = record[1 + n / 4][16 * (3 - n % 4) +: 16];
      entry = capture_entry(int'(got[15:14]), record[0][63:32], int'(got[13:8]));
      if (entry < 0 || compare_frame(entry, n, $sformatf("%s: frame %0d", what, n)) < 0) begin
        if (entry < 0) $display("ERROR: %s: frame %0d entry %04h has no model frame", what, n, got);
        errors++;
      end
      compared++;
    end
    net_records++;
    $display("tb: %s: %0d lines read back over Ethernet from record %0d, %0d frames compared", what, lines,
             capture_trigger, compared);
  endtask

  // Record every watchdog edge
  longint watchdog_edge_times [$];

  always @(posedge watchdog_out or negedge watchdog_out) watchdog_edge_times.push_back(longint'($time));

  // Check that the watchdog toggled through a window, at the heartbeat rate or within a bound
  task automatic check_watchdog(input longint start, input longint finish, input longint bound,
                                input int least, input string what);
    longint last, gap;
    int     edges;
    last = start;
    gap = 0;
    edges = 0;
    foreach (watchdog_edge_times[i]) begin
      if (watchdog_edge_times[i] >= start && watchdog_edge_times[i] <= finish) begin
        edges++;
        if (watchdog_edge_times[i] - last > gap) gap = watchdog_edge_times[i] - last;
        last = watchdog_edge_times[i];
      end
    end
    if (finish - last > gap) gap = finish - last;
    $display("tb: watchdog %s: %0d edges in %0d us, longest time without an edge %0d ns", what, edges,
             (finish - start) / 1_000_000, gap / 1000);
    if (edges < least || gap > bound) begin
      $display("ERROR: watchdog %s: %0d edges (at least %0d), longest gap %0d ns (at most %0d)", what, edges,
               least, gap / 1000, bound / 1000);
      errors++;
    end
  endtask

  // Stop the RGMII receive clock and data for a while
  task automatic network_outage(input longint duration);
    longint start;
    bit     err;
    start = longint'($time);
    host.clock_running = 1'b0;
    $display("tb: RGMII receive clock stopped for %0d us at %0t ns", duration / 1_000_000, $time / 1000);
    wait_until(start + duration);
    host.clock_running = 1'b1;
    $display("tb: RGMII receive clock running again at %0t ns", $time / 1000);
    check_watchdog(start, longint'($time), 2 * HEARTBEAT_PS, int'(duration / HEARTBEAT_PS) - 2,
                   "during the network outage");

    // the control port answers again
    wait_until(longint'($time) + 64'd10_000_000);
    net_read(16'h8022, 1, err);
    reg_checks++;
    if (err || net_payload[0] != BOARD_IP) begin
      $display("ERROR: IP_ADDR read after the network outage gave %08h err %0d", net_payload[0], err);
      reg_fails++;
    end
    if (host.receive_errors != 0 || host.gap_errors != 0) begin
      $display("ERROR: %0d bad frames and %0d short gaps from the board", host.receive_errors, host.gap_errors);
      errors++;
    end
  endtask

  // Stop the station reference for longer than the register timeout, with accesses during it
  task automatic reference_loss(input longint duration);
    logic [31:0] rdata;
    logic [7:0]  status, result;
    bit          err, timed_out, reached;
    longint      start, began;
    start = longint'($time);
    $display("tb: stopping the station reference for %0d us at %0t ns", duration / 1_000_000, $time / 1000);
    ref_run = 1'b0;

    // Frames that the links finish before the PLL drops lock were sent before the stop
    wait_reset(0, 1'b1, reached);
    dsp_reset_done = 1'b1;
    if (reached) begin
      // read a sys_clk register and the frozen buffer over Ethernet
      net_read(16'h8022, 1, err);
      reg_checks++;
      if (err || net_payload[0] != BOARD_IP) begin
        $display("ERROR: IP_ADDR read with the reference stopped gave %08h err %0d", net_payload[0], err);
        reg_fails++;
      end
      net_read(16'h8014, 1, err);
      reg_checks++;
      if (err || net_payload[0] != capture_trigger) begin
        $display("ERROR: CAPTURE_TRIGGER read with the reference stopped gave %08h err %0d", net_payload[0], err);
        reg_fails++;
      end
      net_capture_read(8, "frozen buffer with the reference stopped");
      checked_read(16'h8013, 32'h0000_0016, 32'h0000_003F, "capture status with the reference stopped");

      // a dsp_clk register read over Ethernet ends with status 5
      began = longint'($time);
      net_payload[0] = 32'h0000_0000;
      net_payload[1] = 1;
      net_sequence++;
      net_request(8'h01, net_sequence, 2, status, result);
      reg_checks++;
      if (status != 8'd5) begin
        $display("ERROR: dsp_clk register read with the reference stopped gave status %0d, expected 5", status);
        reg_fails++;
      end
      $display("tb: dsp_clk register read over Ethernet ended with status %0d after %0d ns", status,
               (longint'($time) - began) / 1000);

      // a dsp_clk register write on the simulation port ends with an error and never runs
      began = longint'($time);
      reg_access(1'b1, 16'h1002, 32'd7, rdata, err, timed_out, 30000);
      reg_checks++;
      if (!err || timed_out) begin
        $display("ERROR: REQUANT_SHIFT write with the reference stopped gave err %0d timeout %0d", err, timed_out);
        reg_fails++;
      end
      $display("tb: dsp_clk register write on the simulation port ended with err %0d after %0d ns", err,
               (longint'($time) - began) / 1000);

      // the timeouts are counted
      net_read(16'h8008, 1, err);
      reg_checks++;
      if (err || net_payload[0] == 0) begin
        $display("ERROR: RB_TIMEOUTS read with the reference stopped gave %08h err %0d", net_payload[0], err);
        reg_fails++;
      end
      if (longint'($time) >= start + duration) begin
        $display("ERROR: the accesses outlasted the %0d us stop of the reference", duration / 1_000_000);
        errors++;
      end
    end
    wait_until(start + duration);
    ref_run = 1'b1;
    wait_reset(0, 1'b0, reached);
    if (reached) begin
      $display("tb: dsp_clk reset ended at %0t ns", $time / 1000);
      access_after_reset("dsp_clk");
      checked_read(16'h1002, 32'd4, 32'hF, "REQUANT_SHIFT after the write that timed out");
    end
  endtask

  // Stop the station reference past the register timeout while a gain write and a commit wait
  // Neither may run when dsp_clk returns. The commit's checksum is wrong on purpose, so a late
  // execution would show in CRC_REFUSED even against the emptied shadow set.
  // RB_TIMEOUTS counts the control port's requests, so the simulation port's access is not in it.
  localparam int TIMEOUTS_EXPECTED = 1, LATE_ACKS_EXPECTED = 0;
  localparam longint TIMEOUT_PS = 64'd131_072_000;

  task automatic register_timeout(input longint duration);
    logic [31:0] rdata, timeouts, late_acks, timeouts_before, late_acks_before;
    logic [7:0]  status, result;
    bit          err, timed_out, reached;
    longint      start, began;

    // take the counts before the stop
    net_read(16'h8008, 2, err);
    timeouts_before = net_payload[0];
    late_acks_before = net_payload[1];
    start = longint'($time);
    $display("tb: stopping the station reference for %0d us at %0t ns", duration / 1_000_000, $time / 1000);
    ref_run = 1'b0;

    // Frames that the links finish before the PLL drops lock were sent before the stop, so they are
    // not checked as frames after the reset.
    wait_reset(0, 1'b1, reached);
    dsp_reset_done = 1'b1;
    if (reached) begin
      // write gain entry 5 on the simulation port
      began = longint'($time);
      reg_access(1'b1, 16'h0205, 32'h0000_C000, rdata, err, timed_out, 30000);
      reg_checks++;
      if (!err || timed_out || longint'($time) - began < TIMEOUT_PS) begin
        $display("ERROR: gain write with the reference stopped gave err %0d timeout %0d after %0d ns", err,
                 timed_out, (longint'($time) - began) / 1000);
        reg_fails++;
      end
      $display("tb: gain write on the simulation port ended with err %0d after %0d ns", err,
               (longint'($time) - began) / 1000);

      // commit set 7 over Ethernet
      began = longint'($time);
      net_payload[0] = 32'd7;
      net_payload[1] = 32'h0000_1000;
      net_payload[2] = 32'h0000_0000;
      net_sequence++;
      net_request(8'h04, net_sequence, 3, status, result);
      reg_checks++;
      if (status != 8'd5 || longint'($time) - began < TIMEOUT_PS) begin
        $display("ERROR: commit with the reference stopped gave status %0d after %0d ns, expected 5 after the timeout",
                 status, (longint'($time) - began) / 1000);
        reg_fails++;
      end
      $display("tb: commit over Ethernet ended with status %0d after %0d ns", status,
               (longint'($time) - began) / 1000);
      if (longint'($time) >= start + duration) begin
        $display("ERROR: the accesses outlasted the %0d us stop of the reference", duration / 1_000_000);
        errors++;
      end
    end
    wait_until(start + duration);
    ref_run = 1'b1;
    wait_reset(0, 1'b0, reached);
    if (reached) begin
      $display("tb: dsp_clk reset ended at %0t ns", $time / 1000);
      access_after_reset("dsp_clk");

      // count the timeouts and late acknowledges once the crossing is idle again
      net_read(16'h8008, 2, err);
      timeouts = net_payload[0] - timeouts_before;
      late_acks = net_payload[1] - late_acks_before;
      reg_checks++;
      $display("tb: RB_TIMEOUTS rose by %0d and RB_LATE_ACKS by %0d over the stop", timeouts, late_acks);
      if (err || timeouts != TIMEOUTS_EXPECTED || late_acks != LATE_ACKS_EXPECTED) begin
        $display("ERROR: RB_TIMEOUTS rose by %0d and RB_LATE_ACKS by %0d, expected %0d and %0d, err %0d",
                 timeouts, late_acks, TIMEOUTS_EXPECTED, LATE_ACKS_EXPECTED, err);
        reg_fails++;
      end
    end
  endtask

  // Commit for the next block on both sides of the late boundary
  // A commit for block e + 1 whose COMMAND reaches the engine 53 cycles or more before the block
  // start of e + 1 is accepted, and one that arrives later is late. Commits sent through the
  // register port reach only some cycles of a block, so each is aimed as near the boundary as it
  // can reach and judged by the cycle that it reached. Two more are forced onto the engine's own
  // bus port in the two boundary cycles themselves.
  localparam int DECISION_CYCLES = 53;
  localparam int BLOCK_CYCLES = 32 * 112;
  localparam int NEAR_CYCLES = 3;
  localparam longint DSP_PS = 64'd10_000;
  localparam longint PORT_PS = 64'd10_300;
  localparam longint PORT_FIRST_EDGE_PS = 64'd5_150;

  // dsp_clk (10 ns), sys_clk (8 ns) and the port clock (10.3 ns) return to the same phases every
  // 4.12 us, so a write made that long before another takes the same number of cycles to the engine.
  localparam longint PHASE_REPEAT_PS = 64'd4_120_000;

`ifdef TB_NETLIST
  task automatic late_boundary(input int attempts);
    $display("ERROR: the late boundary check needs the engine's bus port, which a netlist does not keep");
    errors++;
  endtask
`else
  // Cycles are counted from the times of the dsp_clk edges, whose period is exact in this testbench.
  longint      engine_write_time = 0;
  logic [15:0] engine_write_address = '0;
  longint      request_time = 0;

  always @(posedge dut.dsp_clk) begin
    if (dut.engine.rb_valid && dut.engine.rb_write) begin
      engine_write_time    = longint'($time);
      engine_write_address = dut.engine.rb_addr;
    end
  end

  always @(posedge sim_rb_req) request_time = longint'($time);

  task automatic wait_block_start(output longint at, output logic [31:0] block);
    do @(posedge dut.dsp_clk); while (!(dut.tb_strobe && dut.tb_bsn[4:0] == 5'd0));
    at    = longint'($time);
    block = dut.tb_bsn[36:5];
  endtask

  // Last port clock edge at or before a time
  function automatic longint port_edge(longint at);
    return PORT_FIRST_EDGE_PS + (at - PORT_FIRST_EDGE_PS) / PORT_PS * PORT_PS;
  endfunction

  // Write with the request raised on a given port clock edge, and return the time it took to reach the engine
  task automatic launched_write(input longint edge_time, input logic [15:0] address, input logic [31:0] data,
                                output longint latency);
    wait_until(edge_time - PORT_PS + 1);
    checked_write(address, data);
    latency = engine_write_address == address && request_time == edge_time ?
              engine_write_time - request_time : -1;
    if (latency < 0) begin
      $display("ERROR: write %04h raised at %0t ps was not seen at the engine port from that edge", address, edge_time);
      errors++;
    end
  endtask

  // Put COMMAND = 1 on the engine's bus port so that the edge at a given time samples rb_valid high
  // The address, write flag and data lead rb_valid by one cycle, as the crossing drives them.
  task automatic forced_command(input longint at);
    wait_until(at - DSP_PS - DSP_PS / 2);
    force dut.engine.rb_write = 1'b1;
    force dut.engine.rb_addr  = 16'h0124;
    force dut.engine.rb_wdata = 32'd1;
    wait_until(at - DSP_PS / 2);
    force dut.engine.rb_valid = 1'b1;
    wait_until(at + DSP_PS / 2);
    release dut.engine.rb_valid;
    release dut.engine.rb_write;
    release dut.engine.rb_addr;
    release dut.engine.rb_wdata;
  endtask

  task automatic late_boundary(input int attempts);
    logic [31:0] block, next_block, identifier, late_before, active_before, status, active, active_block, late;
    longint      start_time, next_time, target_time, latency, launch, best, arrival, offset, miss, best_miss;
    bit          accepted, forced, near_early, near_late, forced_early, forced_late;
    int          target, probes;
    string       verdict;
    near_early   = 1'b0;
    near_late    = 1'b0;
    forced_early = 1'b0;
    forced_late  = 1'b0;
    wait_block_start(start_time, block);
    for (int k = 0; k < attempts + 2; k++) begin
      forced = k >= attempts;
      target = k % 2 == 0 ? -DECISION_CYCLES : 1 - DECISION_CYCLES;
      target_time = start_time + longint'(BLOCK_CYCLES + target) * DSP_PS;
      identifier = 32'h0000_0100 + 32'(k);
      wait_until(start_time + 2 * SLOT_PS);

      // take the state and write the commit arguments
      value_read(16'h0130, late_before);
      value_read(16'h0126, active_before);
      checked_write(16'h0121, identifier);
      checked_write(16'h0122, block + 32'd1);
      probes = 0;

      if (forced) begin
        forced_command(target_time);
      end else begin
        // Probe the port clock edges 120 to 180 ns before the target cycle, latest first, each
        // with a SET_ID write a whole number of phase periods earlier, and keep the edge that
        // reaches nearest to the target on the target's own side of the boundary.
        launch = port_edge(target_time - 64'd120_000);
        best = -1;
        best_miss = 0;
        for (int j = 7; j >= 2; j--) begin
          launched_write(launch - j * PHASE_REPEAT_PS, 16'h0121, identifier, latency);
          if (latency < 0) return;
          probes++;
          miss = (launch + latency - target_time) / DSP_PS;
          if ((target < 1 - DECISION_CYCLES ? miss <= 0 : miss >= 0) &&
              (best < 0 || (miss < 0 ? -miss : miss) < (best_miss < 0 ? -best_miss : best_miss))) begin
            best = launch;
            best_miss = miss;
          end
          if (best >= 0 && best_miss == 0) break;
          launch -= PORT_PS;
        end
        if (best < 0) best = launch + PORT_PS;
        launched_write(best, 16'h0124, 32'd1, latency);
        if (latency < 0) return;
      end
      arrival = engine_write_time;
      if (engine_write_address != 16'h0124) begin
        $display("ERROR: commit %0d did not reach the engine port", k);
        errors++;
        return;
      end

      // judge the attempt by the cycle that it reached
      wait_block_start(next_time, next_block);
      offset = (arrival - next_time) / DSP_PS;
      accepted = offset <= -longint'(DECISION_CYCLES);
      wait_until(next_time + 3 * SLOT_PS);
      value_read(16'h0125, status);
      value_read(16'h0126, active);
      value_read(16'h0128, active_block);
      value_read(16'h0130, late);
      reg_checks++;
      verdict = forced ? "forced on the engine port" : $sformatf("sent after %0d probes", probes);
      $display("tb: commit %0d for block %0h %s reached the engine %0d cycles before its start, result %0d, active %0h from %0h, LATE_COUNT %0d",
               k, block + 32'd1, verdict, -offset, status[11:8], active, active_block, late);
      if (next_block != block + 32'd1 ||
          (accepted && (status[11:8] != 4'd5 || status[0] || active != identifier ||
                        active_block != block + 32'd1 || late != late_before)) ||
          (!accepted && (status[11:8] != 4'd2 || status[0] || active != active_before || late != late_before + 32'd1))) begin
        verdict = accepted ? "accepted and take effect" : "late";
        $display("ERROR: commit %0d %0d cycles before the block start should be %s", k, -offset, verdict);
        reg_fails++;
      end else if (forced) begin
        forced_early |= offset == -longint'(DECISION_CYCLES);
        forced_late  |= offset == 1 - longint'(DECISION_CYCLES);
      end else begin
        near_early |= accepted && offset > -longint'(DECISION_CYCLES + NEAR_CYCLES);
        near_late  |= !accepted && offset < longint'(1 - DECISION_CYCLES + NEAR_CYCLES);
      end
      start_time = next_time;
      block      = next_block;
    end
    reg_checks++;
    if (!near_early || !near_late || !forced_early || !forced_late) begin
      $display("ERROR: the commits did not reach both sides of the late boundary: through the port %0d (accepted within %0d cycles) %0d (late within %0d cycles), forced %0d (%0d cycles) %0d (%0d cycles)",
               near_early, NEAR_CYCLES, near_late, NEAR_CYCLES, forced_early, DECISION_CYCLES, forced_late,
               DECISION_CYCLES - 1);
      reg_fails++;
    end
  endtask
`endif

  // Compare the times at which the four links begin the frames of each block
  task automatic check_alignment();
    longint worst, best, delta;
    int     matched, unmatched, worst_block;
    worst = 0;
    matched = 0;
    unmatched = 0;
    worst_block = 0;
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < link_start_block[n].size(); i++) begin
        bit everywhere;
        everywhere = 1'b1;
        for (int m = 0; m < 4; m++) begin
          if (m == n) continue;
          best = -1;
          for (int j = 0; j < link_start_block[m].size(); j++) begin
            if (link_start_block[m][j] != link_start_block[n][i]) continue;
            delta = link_start_time[m][j] - link_start_time[n][i];
            if (delta < 0) delta = -delta;
            if (best < 0 || delta < best) best = delta;
          end
          if (best < 0) begin
            everywhere = 1'b0;
          end else if (best > worst) begin
            worst = best;
            worst_block = int'(link_start_block[n][i]);
          end
        end
        if (n == 0 && everywhere) matched++;
        if (!everywhere) unmatched++;
      end
    end
    if (worst > 0)
      $display("tb: largest output link skew %0d ns, in block %0h, over %0d blocks on all four links, %0d block starts not on every link",
               worst / 1000, worst_block, matched, unmatched);
    else
      $display("tb: largest output link skew 0 ns over %0d blocks on all four links, %0d block starts not on every link",
               matched, unmatched);
    if (worst > 64'd35_840_000) begin
      $display("ERROR: the output links emit block %0h %0d ns apart, more than one fine block", worst_block, worst / 1000);
      errors++;
    end
    if (matched < 3) begin
      $display("ERROR: only %0d blocks were seen on all four links, the alignment check did not run", matched);
      errors++;
    end
  endtask

`include "tests/tb/tb_reload.svh"
`include "tests/tb/tb_tx_resets.svh"
`include "tests/tb/tb_boot_record.svh"

`ifdef TB_RATES
`include "tests/tb/rate_monitor.svh"
`endif

`include "tests/tb/tb_lane_cases.svh"
`include "tests/tb/tb_loads.svh"

  // Run the register script
  logic [31:0] regs [REG_WORDS];

  initial begin
    int          steps, op;
    longint      slot;
    logic [15:0] address;
    logic [31:0] data, expected, mask, rdata;
    bit          err, timed_out, reached;

    #1;
    $readmemh({dir, "/regs.mem"}, regs);
    steps = regs[0];
    wait_until(ORIGIN_PS);
    $display("tb: running %0d register steps", steps);

    for (int i = 0; i < steps; i++) begin
      slot     = longint'($signed(regs[1 + 8 * i]));
      op       = regs[2 + 8 * i];
      address  = regs[3 + 8 * i][15:0];
      data     = regs[4 + 8 * i];
      expected = regs[5 + 8 * i];
      mask     = regs[6 + 8 * i];
      case (op)
        OP_WRITE: begin
          wait_until(slot_time(slot));
          // The start BSN goes through the simulation port, because a control request can take
          // more than the slot left before the timebase start.
          if (ethernet != 0 && !(slot < 0 && (address == 16'h0006 || address == 16'h0007))) begin
            int count;
            count = batch_length(i, steps);
            if (set_batch(i, steps)) begin
              for (int k = 0; k < SET_WORDS; k++)
                net_payload[set_word(regs[3 + 8 * (i + k)][15:0])] = regs[4 + 8 * (i + k)];
              for (int k = 0; k < 3; k++) net_payload[SET_WORDS + k] = regs[4 + 8 * (i + SET_WORDS + k)];
              net_commit(1'b1, err);
              count = SET_WORDS + 4;
            end else if (commit_batch(i, steps)) begin
              for (int k = 0; k < 3; k++) net_payload[k] = regs[4 + 8 * (i + k)];
              net_commit(1'b0, err);
              count = 4;
            end else begin
              for (int k = 0; k < count; k++) net_payload[k] = regs[4 + 8 * (i + k)];
              net_write(address, count, err);
            end
            if (err) begin
              $display("ERROR: write of %0d words from %04h through the control port failed at %0t",
                       count, address, $time);
              reg_fails++;
            end
            i += count - 1;
          end else begin
            checked_write(address, data);
          end
        end

        OP_READ: begin
          wait_until(slot_time(slot));
          if (ethernet != 0) begin
            int count;
            count = batch_length(i, steps);
            net_read(address, count, err);
            for (int k = 0; k < count; k++) begin
              expected = regs[5 + 8 * (i + k)];
              mask     = regs[6 + 8 * (i + k)];
              reg_checks++;
              if (err || ((net_payload[k] ^ expected) & mask) != 0) begin
                $display("ERROR: slot %0d read %04h through the control port = %08h, expected %08h mask %08h, err %0d",
                         slot, address + 16'(k), net_payload[k], expected, mask, err);
                reg_fails++;
              end
            end
            i += count - 1;
          end else begin
            checked_read(address, expected, mask, $sformatf("slot %0d", slot));
          end
        end

        OP_NET_BASICS: begin
          wait_until(slot_time(slot));
          net_basics();
        end

        OP_RELOAD_REPLY_LOST: begin
          wait_until(slot_time(slot));
          reload_reply_lost();
        end

        OP_RELOAD_RETRANSMIT: begin
          wait_until(slot_time(slot));
          reload_retransmit();
        end

        OP_BOOT_RECORD_CUT: begin
          wait_until(slot_time(slot));
          boot_record_cut();
        end

        OP_WAIT_LINKS: begin
          bit up;
          up = 1'b0;
          while (!up && longint'($time) < slot_time(slot + 2)) begin
            reg_access(1'b0, address, 32'h0, rdata, err, timed_out);
            up = !err && !timed_out && (rdata & mask) == expected;
            if (!up) wait_until(longint'($time) + SLOT_PS);
          end
          reg_checks++;
          if (!up) begin
            $display("ERROR: links not up by slot %0d, STATUS %08h", slot + 2, rdata);
            reg_fails++;
          end else begin
            $display("tb: links up at %0t ns, STATUS %08h", $time / 1000, rdata);
          end
        end

        OP_START: begin
          // start the timebase half a slot before slot 0
          wait_until(slot_time(slot) + SLOT_PS / 2);
          checked_write(address, data);
          $display("tb: timebase loaded at %0t ns", $time / 1000);
        end

        OP_RESET_SYS: begin
          wait_until(slot_time(slot));
          $display("tb: stopping the oscillator for %0d ns at slot %0d", data, slot);
          osc_run = 1'b0;
          #(longint'(data) * 1000);
          osc_run = 1'b1;
          wait_reset(1, 1'b1, reached);
          if (reached) wait_reset(1, 1'b0, reached);
          if (reached) begin
            $display("tb: sys_clk reset ended at %0t ns", $time / 1000);
            access_after_reset("sys_clk");
          end
        end

        OP_RESET_DSP: begin
          wait_until(slot_time(slot));
          $display("tb: stopping the station reference for %0d ns at slot %0d", data, slot);
          ref_run = 1'b0;

          // Frames that the links finish before the PLL drops lock were sent before the stop, so
          // they are not checked as frames after the reset.
          wait_reset(0, 1'b1, reached);
          dsp_reset_done = 1'b1;
          if (reached) begin
            // an access made while dsp_clk is in reset waits for the reset to end, then runs
            fork
              reg_access(1'b0, 16'h0000, 32'h0, rdata, err, timed_out);
              begin
                wait_until(slot_time(slot) + longint'(data) * 1000);
                ref_run = 1'b1;
              end
            join
            reg_checks++;
            if (err || timed_out || rdata != 32'h4256_5046 || reset_level(0) !== 1'b0) begin
              $display("ERROR: read made during the dsp_clk reset gave %08h err %0d timeout %0d, dsp_rst %b",
                       rdata, err, timed_out, reset_level(0));
              reg_fails++;
            end else begin
              $display("tb: read made during the dsp_clk reset returned after it at %0t ns", $time / 1000);
            end
            wait_until(slot_time(slot) + longint'(data) * 1000);
            ref_run = 1'b1;
            wait_reset(0, 1'b0, reached);
            if (reached) begin
              $display("tb: dsp_clk reset ended at %0t ns", $time / 1000);
              access_after_reset("dsp_clk");
            end
          end
          ref_run = 1'b1;
        end

        OP_RESET_RX: begin
          wait_until(slot_time(slot));
          $display("tb: waiting for the link 1 receive reset from slot %0d", slot);
          wait_reset(5, 1'b1, reached);
          if (reached) wait_reset(5, 1'b0, reached);
          if (reached) begin
            $display("tb: link 1 receive reset ended at %0t ns", $time / 1000);
            access_after_reset("rx_clk");
          end
        end

        OP_SOFT_RESET: begin
          int domain;
          wait_until(slot_time(slot));
          domain = data[6] ? 3 : 4 + $clog2(int'(data[5:2]));
          $display("tb: soft reset %02h at slot %0d", data[7:0], slot);
          checked_write(16'h0010, data);
          wait_reset(domain, 1'b1, reached);
          if (reached) wait_reset(domain, 1'b0, reached);
          if (reached) begin
            $display("tb: soft reset of domain %0d ended at %0t ns", domain, $time / 1000);
            access_after_reset("soft");
          end
        end

        OP_STROBE_WRITE: begin
          int lane_index;
          wait_until(slot_time(slot) - SLOT_PS / 2);
          lane_index     = (int'(address) - 'h1000) >> 8;
          strobe_channel = 6'(address - 16'h0040);
          strobe_value   = 9'(data);
          strobe_request[lane_index] = 1'b1;
          wait_until(slot_time(slot + 1));
          if (strobe_request[lane_index]) begin
            $display("ERROR: no block start strobe for the channel write of slot %0d", slot);
            strobe_request[lane_index] = 1'b0;
            reg_fails++;
          end
        end

        OP_CAPTURE_ARM: begin
          wait_until(slot_time(slot));
          checked_read(16'h8013, 32'h0000_0010, 32'h0000_0017, "capture idle with the SDRAM ready");
          checked_write(16'h8011, {28'h0, data[3:0]});
          checked_write(16'h8012, {8'h0, data[31:8]});
          capture_post = longint'(data[31:8]);
          checked_write(16'h8010, {29'h0, address[0], 2'b01});
          checked_read(16'h8013, 32'h0000_0011, 32'h0000_0017, "capture armed");
          if (led[3] !== 1'b0) begin
            $display("ERROR: LED 3 is %b before the freeze", led[3]);
            errors++;
          end
          $display("tb: capture of lanes %b armed at %0t ns, trigger_in %s", data[3:0], $time / 1000,
                   address[0] ? "enabled" : "disabled");
        end

        OP_CAPTURE_TRIGGER: begin
          wait_until(slot_time(slot));
          checked_write(16'h8010, 32'h2);
          checked_read(16'h8013, 32'h0000_0013, 32'h0000_0013, "capture triggered");
          capture_trigger_block = longint'(data);
          $display("tb: capture triggered at %0t ns, in block %0h", $time / 1000, data);
        end

        OP_TRIGGER_PIN: begin
          // pulse trigger_in for 25 ns, just over its 24 ns minimum
          wait_until(slot_time(slot));
          trigger_in = 1'b1;
          #25000;
          trigger_in = 1'b0;
          #100000;
          if (address[0]) begin
            checked_read(16'h8013, 32'h0000_0011, 32'h0000_0017, "capture still armed after a trigger_in pulse while disabled");
            $display("tb: trigger_in pulse while disabled at slot %0d", slot);
          end else begin
            checked_read(16'h8013, 32'h0000_0013, 32'h0000_0013, "capture triggered by trigger_in");
            capture_trigger_block = longint'(data);
            $display("tb: capture triggered by trigger_in at %0t ns, in block %0h", $time / 1000, data);
          end
        end

        OP_NET_CAPTURE: begin
          wait_until(slot_time(slot));
          net_capture_read(int'(data), "frozen buffer");
        end

        OP_CAPTURE_REARM: begin
          logic [7:0] status, result;
          wait_until(slot_time(slot));
          checked_write(16'h8010, 32'h1);
          checked_read(16'h8013, 32'h0000_0011, 32'h0000_0017, "capture armed again");
          net_payload[0] = capture_trigger;
          net_payload[1] = 1;
          net_sequence++;
          net_request(8'h08, net_sequence, 2, status, result);
          reg_checks++;
          if (status != 8'd6) begin
            $display("ERROR: capture read after arming again gave status %0d, expected 6", status);
            reg_fails++;
          end else begin
            $display("tb: capture read after arming again refused with status 6");
          end
        end

        OP_NET_OUTAGE: begin
          wait_until(slot_time(slot));
          network_outage(longint'(data) * 1000);
        end

        OP_REF_LOSS: begin
          wait_until(slot_time(slot));
          reference_loss(longint'(data) * 1000);
        end

        OP_REG_TIMEOUT: begin
          wait_until(slot_time(slot));
          register_timeout(longint'(data) * 1000);
        end

        OP_NET_OLD_SET: begin
          wait_until(slot_time(slot));
          old_set_write();
        end

        OP_LINK_LEAD: begin
          wait_until(slot_time(slot));
          measure_lead(int'(address), int'(data));
        end

        OP_LATE_BOUNDARY: begin
          wait_until(slot_time(slot));
          late_boundary(int'(data));
        end

        OP_CAPTURE_CHECK: begin
          wait_until(slot_time(slot));
          check_capture(data[3:0]);
        end

        OP_TX_RESET_AT: timed_tx_reset(slot_time(slot) + longint'(data) * 1000);

        OP_TX_RESUME: begin
          wait_until(slot_time(slot));
          resume_tx_reset(int'(data));
        end

        OP_NET_DSP_RESET: begin
          wait_until(slot_time(slot));
          net_dsp_reset();
        end

        OP_END: begin
          wait_until(slot_time(slot));
        end

        default: begin
          $display("ERROR: unknown register step %0d", op);
          reg_fails++;
        end
      endcase
    end
    finish_run();
  end

  // Count the steps from i that one control request can carry: the same slot and operation,
  // consecutive addresses in one block, and the shadow buffer apart from the commit registers
  function automatic int batch_length(int i, int steps);
    int count;
    count = 1;
    while (i + count < steps && count < 250 &&
           regs[1 + 8 * (i + count)] == regs[1 + 8 * i] &&
           regs[2 + 8 * (i + count)] == regs[2 + 8 * i] &&
           regs[3 + 8 * (i + count)] == regs[3 + 8 * i] + count &&
           regs[3 + 8 * (i + count)][15:8] == regs[3 + 8 * i][15:8] &&
           regs[3 + 8 * (i + count)] != 32'h0121)
      count++;
    return count;
  endfunction

  // Shadow word of a set that a register takes, -1 for any other register
  function automatic int set_word(logic [15:0] address);
    if (address >= 16'h0100 && address < 16'h0120) return 12 * int'(address[4:3]) + int'(address[2:0]);
    if (address >= 16'h0140 && address < 16'h0150) return 12 * int'(address[3:2]) + 8 + int'(address[1:0]);
    if (address == 16'h0120) return SET_WORDS - 1;
    return -1;
  endfunction

  // The commit registers and a COMMAND of 1 from step i, in one slot
  function automatic bit commit_batch(int i, int steps);
    if (i + 4 > steps) return 1'b0;
    for (int k = 0; k < 4; k++)
      if (regs[1 + 8 * (i + k)] != regs[1 + 8 * i] || regs[2 + 8 * (i + k)] != OP_WRITE ||
          regs[3 + 8 * (i + k)] != 32'h0121 + k)
        return 1'b0;
    return regs[4 + 8 * (i + 3)] == 32'd1;
  endfunction

  // Every shadow word once from step i, then the commit, all in one slot
  function automatic bit set_batch(int i, int steps);
    bit [SET_WORDS - 1:0] seen;
    int                   w;
    if (i + SET_WORDS + 4 > steps) return 1'b0;
    seen = '0;
    for (int k = 0; k < SET_WORDS; k++) begin
      w = set_word(regs[3 + 8 * (i + k)][15:0]);
      if (regs[1 + 8 * (i + k)] != regs[1 + 8 * i] || regs[2 + 8 * (i + k)] != OP_WRITE || w < 0 || seen[w])
        return 1'b0;
      seen[w] = 1'b1;
    end
    return regs[1 + 8 * (i + SET_WORDS)] == regs[1 + 8 * i] && commit_batch(i + SET_WORDS, steps);
  endfunction

  // Give up if the script hangs
  initial begin
    #1;
    wait_until(ORIGIN_PS + time_limit * 64'd1_000_000);
    $display("ERROR: time limit reached");
    errors++;
    finish_run();
  end

  // Report and stop
  task automatic finish_run();
    int total_bad, total_missing, total_full, total_header, total_flags;
    total_flags = 0;
    total_bad = 0;
    total_missing = 0;
    total_full = 0;
    total_header = 0;
    if (!loose[0]) frames_missing[0] += capture[0].unmatched();
    if (!loose[1]) frames_missing[1] += capture[1].unmatched();
    if (!loose[2]) frames_missing[2] += capture[2].unmatched();
    if (!loose[3]) frames_missing[3] += capture[3].unmatched();
    for (int n = 0; n < 4; n++) begin
      $display("tb: lane %0d: %0d frames seen, %0d full, %0d header, %0d optional, %0d partial, %0d after reset, %0d bad, %0d missing, %0d count steps, %0d header-only flag checks",
               n, frames_seen[n], frames_full[n], frames_header[n], frames_optional[n], frames_partial[n],
               frames_after_reset[n], frames_bad[n], frames_missing[n], count_steps[n], flags_compared[n]);
      total_flags += flags_compared[n];
      total_bad += frames_bad[n];
      total_missing += frames_missing[n];
      total_full += frames_full[n];
      total_header += frames_header[n];
`ifdef TB_NETLIST
      $display("tb: lane %0d count step check not run, a netlist keeps no synchronizer names", n);
`else
      if (count_steps[n] == 0) begin
        $display("ERROR: lane %0d synchronized count never moved, the step check did not run", n);
        errors++;
      end
`endif
      if ((dsp_reset_done || loose[n]) && frames_after_reset[n] < 96) begin
        $display("ERROR: lane %0d sent only %0d frames checked by structure", n, frames_after_reset[n]);
        errors++;
      end
    end
    if (total_full == 0) begin
      $display("ERROR: no frame was compared in full");
      errors++;
    end
    if (total_flags == 0) begin
      $display("ERROR: no header-only frame had its flags compared, the flag check did not run");
      errors++;
    end
    check_alignment();
    check_lane_cases();
    check_loads();
    check_tx_resume();
`ifdef TB_RATES
    check_rates();
`else
    if ($test$plusargs("rates")) begin
      $display("ERROR: the rates were not measured, the testbench was built without TB_RATES");
      errors++;
    end
`endif
`ifdef TB_NETLIST
    $display("tb: watchdog check not run, a netlist keeps the full 100 ms heartbeat");
`else
    check_watchdog(64'd100_000_000, longint'($time), SUPERVISOR_PS, 1, "through the run");
`endif
    if (errors == 0 && total_bad == 0 && total_missing == 0 && reg_fails == 0)
      $display("PASS %s: %0d frames compared in full, %0d by header, %0d register checks",
               name, total_full, total_header, reg_checks);
    else
      $display("FAIL %s: %0d bad frames, %0d missing frames, %0d register failures, %0d other errors",
               name, total_bad, total_missing, reg_fails, errors);
    $finish;
  endtask

endmodule
