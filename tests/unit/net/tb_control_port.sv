// Control port unit testbench
`timescale 1ps/1ps
module tb_control_port;

  localparam logic [47:0] FALLBACK_MAC = 48'h02_42_56_00_00_01;
  localparam logic [31:0] FALLBACK_IP  = 32'hC0A8_0A02;
  localparam logic [47:0] BOARD_MAC = 48'h02_42_56_00_01_17;
  localparam logic [31:0] BOARD_IP  = 32'hC0A8_0A17;
  localparam int          HEARTBEAT = 4000;
  localparam int          FLASH_HEARTBEATS = 10;
  localparam logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_AA;
  localparam logic [31:0] HOST_IP   = 32'hC0A8_0A01;
  localparam logic [31:0] EPOCH     = 32'h0000_0007;
  localparam int          SYS_HALF  = 4000;

  int passed = 0;
  int failed = 0;

  // clocks and resets
  logic sys_clk = 1'b0;
  logic txc     = 1'b0;
  logic sys_arst = 1'b1;
  logic sys_rst;

  always #(SYS_HALF) sys_clk = ~sys_clk;
  always @(sys_clk) txc <= #(SYS_HALF / 2) sys_clk;

  reset_sync sys_reset (.clk(sys_clk), .arst(sys_arst), .rst(sys_rst));

  // pins
  logic       rxc;
  logic       rx_ctl;
  logic [3:0] rxd;
  logic       tx_ctl;
  logic [3:0] txd;
  logic [7:0] rgmii_rxd_ddr;
  logic [1:0] rgmii_rx_ctl_ddr;
  logic [7:0] rgmii_txd_ddr;
  logic [1:0] rgmii_tx_ctl_ddr;

  rgmii_host #(.RXC_HALF_PS(4001)) host (
    .rxc, .rx_ctl, .rxd, .txc, .tx_ctl, .txd
  );

  for (genvar i = 0; i < 4; i++) begin : g_pins
    IDDRX1F rx_cell (.D(rxd[i]), .SCLK(rxc), .RST(1'b0), .Q0(rgmii_rxd_ddr[4 + i]), .Q1(rgmii_rxd_ddr[i]));
    ODDRX1F tx_cell (.SCLK(sys_clk), .RST(1'b0), .D0(rgmii_txd_ddr[4 + i]), .D1(rgmii_txd_ddr[i]), .Q(txd[i]));
  end
  IDDRX1F rx_ctl_cell (.D(rx_ctl), .SCLK(rxc), .RST(1'b0), .Q0(rgmii_rx_ctl_ddr[1]), .Q1(rgmii_rx_ctl_ddr[0]));
  ODDRX1F tx_ctl_cell (.SCLK(sys_clk), .RST(1'b0), .D0(rgmii_tx_ctl_ddr[1]), .D1(rgmii_tx_ctl_ddr[0]), .Q(tx_ctl));

  // device under test
  logic        phy_reset_n;
  logic        mdc;
  logic        mdio_out;
  logic        mdio_oe;
  logic        rb_req;
  logic        rb_write;
  logic [15:0] rb_addr;
  logic [31:0] rb_wdata;
  logic        rb_ack = 1'b0;
  logic        rb_err = 1'b0;
  logic [31:0] rb_rdata = '0;
  logic        cap_rd_req;
  logic [24:0] cap_rd_addr;
  logic        cap_rd_valid = 1'b0;
  logic [63:0] cap_rd_data = '0;
  logic        watchdog_toggle;
  logic [6:0]  soft_reset_request;

  wire         flash_cs_n;
  wire         flash_mosi;
  wire         flash_miso;

  control_port #(
    .MAC_ADDRESS      (FALLBACK_MAC),
    .IP_ADDRESS       (FALLBACK_IP),
    .HEARTBEAT_CYCLES (HEARTBEAT),
    .PHY_RESET_CYCLES (100),
    .FLASH_HEARTBEATS (FLASH_HEARTBEATS)
  ) dut (
    .sys_clk, .sys_rst, .rgmii_rx_clk(rxc), .rgmii_rxd_ddr, .rgmii_rx_ctl_ddr, .rgmii_txd_ddr,
    .rgmii_tx_ctl_ddr, .phy_reset_n, .mdc, .mdio_out, .mdio_oe, .mdio_in(1'b1),
    .rb_req, .rb_write, .rb_addr, .rb_wdata, .rb_ack, .rb_err, .rb_rdata, .rb_late_ack(1'b0),
    .cap_rd_req, .cap_rd_addr, .cap_rd_valid, .cap_rd_data, .watchdog_toggle, .soft_reset_request,
    .flash_cs_n, .flash_mosi, .flash_miso
  );

  // Configuration flash whose boot record holds a confirmed image of epoch 6
  // A block erase lasts about six heartbeats, so the heartbeat must run beside it.
  spi_flash_model #(
    .PROGRAM_PS      (5_000_000),
    .SECTOR_ERASE_PS (20_000_000),
    .BLOCK_ERASE_PS  (200_000_000)
  ) flash (
    .sck  (dut.flash.shifter.clock_pin.MCLK),
    .cs_n (flash_cs_n),
    .mosi (flash_mosi),
    .miso (flash_miso)
  );

  initial begin
    logic [7:0]  entry [32];
    logic [31:0] crc;
    #1;
    for (int i = 0; i < 32; i++) entry[i] = 8'h00;
    entry[3] = 8'(EPOCH - 1);
    entry[7] = 8'h01;
    crc = '1;
    for (int i = 0; i < 28; i++)
      for (int b = 0; b < 8; b++) crc = (crc[0] ^ entry[i][b]) ? {1'b0, crc[31:1]} ^ 32'hEDB8_8320 : {1'b0, crc[31:1]};
    crc = ~crc;
    for (int i = 0; i < 4; i++) entry[28 + i] = crc[8 * (3 - i) +: 8];
    for (int i = 0; i < 32; i++) flash.memory[24'hFF_E000 + 24'(i)] = entry[i];

    // write a board identity that differs from the parameters
    for (int i = 0; i < 6; i++) entry[i] = BOARD_MAC[8 * (5 - i) +: 8];
    for (int i = 0; i < 4; i++) entry[6 + i] = BOARD_IP[8 * (3 - i) +: 8];
    entry[10] = 8'h00;
    entry[11] = 8'h00;
    crc = '1;
    for (int i = 0; i < 12; i++)
      for (int b = 0; b < 8; b++) crc = (crc[0] ^ entry[i][b]) ? {1'b0, crc[31:1]} ^ 32'hEDB8_8320 : {1'b0, crc[31:1]};
    crc = ~crc;
    for (int i = 0; i < 4; i++) entry[12 + i] = crc[8 * (3 - i) +: 8];
    for (int i = 0; i < 16; i++) flash.memory[24'hFF_D000 + 24'(i)] = entry[i];
  end

  // register bus stub with a small engine model
  logic [31:0] registers [0:65535];
  int          write_count [0:65535];
  int          stub_latency = 6;
  logic        stub_fail = 1'b0;
  logic        engine_pending = 1'b0;
  logic        engine_active = 1'b0;
  logic [31:0] pending_id = '0;
  logic [31:0] active_id = '0;
  logic [3:0]  engine_result = '0;
  int          commit_refused = 0;
  int          late_count = 0;
  int          crc_refused = 0;
  int          write_refused = 0;
  logic [31:0] engine_block = 32'd100;
  logic        capture_frozen = 1'b0;
  int          cap_reads = 0;

  initial for (int i = 0; i < 65536; i++) begin
    registers[i]   = 32'h5A00_0000 | i;
    write_count[i] = 0;
  end

  task automatic stub_access();
    logic [15:0] a;
    a = rb_addr;
    if (rb_write) begin
      write_count[a] = write_count[a] + 1;
      if (a == 16'h0124 && rb_wdata == 32'd1) begin
        if (engine_pending && registers[16'h0121] == pending_id)     engine_result = 4'd7;
        else if (engine_active && registers[16'h0121] == active_id)  engine_result = 4'd8;
        else if (engine_pending) begin engine_result = 4'd3; commit_refused++; end
        else if (registers[16'h0122] <= engine_block) begin engine_result = 4'd2; late_count++; end
        else begin
          engine_result  = 4'd1;
          engine_pending = 1'b1;
          pending_id     = registers[16'h0121];
        end
      end else if (a == 16'h0124 && rb_wdata == 32'd2) begin
        engine_result  = engine_pending ? 4'd6 : 4'd0;
        engine_pending = 1'b0;
      end else if ((a >= 16'h0100 && a <= 16'h0120 || a >= 16'h0140 && a <= 16'h014F) && engine_pending) begin
        write_refused++;
      end else begin
        registers[a] = rb_wdata;
      end
    end else begin
      case (a)
        16'h0125: rb_rdata <= {20'd0, engine_result, 6'd0, engine_active, engine_pending};
        16'h0126: rb_rdata <= active_id;
        16'h0127: rb_rdata <= pending_id;
        16'h8013: rb_rdata <= {29'd0, capture_frozen, 2'b00};
        default:  rb_rdata <= registers[a];
      endcase
    end
  endtask

  // Execute on the request and acknowledge later, so a reset can cut the acknowledge
  initial forever begin
    @(posedge sys_clk);
    if (rb_req && !rb_ack) begin
      if (!stub_fail) stub_access();
      repeat (stub_latency) @(posedge sys_clk);
      if (rb_req) begin
        rb_err <= stub_fail;
        if (stub_fail) rb_rdata <= '0;
        rb_ack <= 1'b1;
        while (rb_req) @(posedge sys_clk);
        rb_ack <= 1'b0;
        rb_err <= 1'b0;
      end
    end
  end

  // capture readback stub
  initial forever begin
    @(posedge sys_clk);
    cap_rd_valid <= 1'b0;
    if (cap_rd_req) begin
      cap_reads++;
      repeat (2) @(posedge sys_clk);
      cap_rd_valid <= 1'b1;
      cap_rd_data  <= {7'd0, cap_rd_addr, 7'd0, ~cap_rd_addr};
    end
  end

  // Apply soft reset pulses as the top level would, sys_clk through the testbench reset
  int soft_pulses = 0;
  logic [6:0] last_soft = '0;
  always @(posedge sys_clk) begin
    if (soft_reset_request != 7'd0) begin
      soft_pulses++;
      last_soft = soft_reset_request;
      if (soft_reset_request[0]) begin
        sys_arst <= 1'b1;
        repeat (16) @(posedge sys_clk);
        sys_arst <= 1'b0;
      end
    end
  end

  // ports stay quiet in reset
  int quiet_errors = 0;
  always @(posedge sys_clk) begin
    if (sys_rst && (rb_req || cap_rd_req || rgmii_tx_ctl_ddr != 2'b00 || soft_reset_request != 7'd0))
      quiet_errors++;
  end

  // the receive FIFO never overflows
  int overflow_errors = 0;
  always @(posedge rxc) if (dut.fifo_write_valid && dut.fifo_full) overflow_errors++;

  // no heartbeat is taken before the board identity is known
  int identity_errors = 0;
  int early_drops = 0;
  always @(posedge sys_clk) begin
    if (dut.heartbeat_taken && !dut.engine.identity_valid) identity_errors++;
    if (dut.frame_release && !dut.engine.identity_valid) early_drops++;
  end

  // measure the longest time between two watchdog edges while a flash request runs
  logic watch_gap = 1'b0;
  int   gap = 0;
  int   longest_gap = 0;
  logic gap_watchdog = 1'b0;
  always @(posedge sys_clk) begin
    if (watchdog_toggle !== gap_watchdog || !watch_gap) gap = 0;
    else                                                 gap++;
    gap_watchdog = watchdog_toggle;
    if (watch_gap && gap > longest_gap) longest_gap = gap;
  end

  // checks
  task automatic check(input logic condition, input string name);
    if (condition) begin
      passed++;
      $display("  pass  %s", name);
    end else begin
      failed++;
      $display("  FAIL  %s", name);
    end
  endtask

  // frame building
  logic [31:0] payload [0:255];

  `include "sim/rgmii/udp_request.svh"

  task automatic build_ip(input int ip_length, input logic [7:0] protocol);
    build_ipv4(BOARD_MAC, BOARD_IP, ip_length, protocol);
  endtask

  logic add_udp_sum = 1'b0;

  task automatic build_request(input logic [7:0] opcode, input logic [31:0] sequence_number,
                               input logic [31:0] expected, input int words);
    build_udp_header(BOARD_MAC, BOARD_IP, opcode, sequence_number, expected, words);
    for (int i = 0; i < words; i++) put32(58 + 4 * i, payload[i]);
    if (add_udp_sum) put_udp_sum();
  endtask

  // reception
  int seen = 0;

  function automatic logic [7:0]  reply_status();  return host.receive_frame[54]; endfunction
  function automatic logic [7:0]  reply_result();  return host.receive_frame[55]; endfunction
  function automatic logic [15:0] reply_words();   return {host.receive_frame[56], host.receive_frame[57]}; endfunction
  function automatic logic [31:0] reply_word(input int i); return got32(58 + 4 * i); endfunction
  function automatic logic        reply_pending();         return host.receive_frame[61][0]; endfunction

  task automatic wait_frame(output logic arrived, input int timeout_cycles);
    arrived = 1'b0;
    for (int i = 0; i < timeout_cycles; i++) begin
      @(posedge sys_clk);
      if (host.receive_count != seen) begin
        seen    = host.receive_count;
        arrived = 1'b1;
        if ($test$plusargs("verbose"))
          $display("    frame %0d: %0d bytes, type %h, op %h, seq %0d, status %0d, words %0d at %0t", seen,
                   host.receive_length, {host.receive_frame[12], host.receive_frame[13]},
                   host.receive_frame[45], got32(46), host.receive_frame[54], reply_words(), $time);
        break;
      end
    end
  endtask

  // Send a request and check the generic response fields
  int reply_timeout = 20000;
  int reply_sum_errors = 0;

  task automatic transact(input logic [7:0] opcode, input logic [31:0] sequence_number,
                          input logic [31:0] expected, input int words, output logic arrived);
    logic ok;
    build_request(opcode, sequence_number, expected, words);
    host.send(1'b0, -1);
    wait_frame(arrived, reply_timeout);
    if (arrived) begin
      ok = host.receive_length == 58 + 4 * reply_words() || (host.receive_length == 60 && reply_words() == 0);
      ok &= {host.receive_frame[0], host.receive_frame[1], host.receive_frame[2], host.receive_frame[3],
             host.receive_frame[4], host.receive_frame[5]} == HOST_MAC;
      ok &= {host.receive_frame[12], host.receive_frame[13]} == 16'h0800;
      ok &= frame_sum(14, 20, 1'b0) == 16'hFFFF;
      ok &= got32(26) == BOARD_IP && got32(30) == HOST_IP;
      ok &= {host.receive_frame[34], host.receive_frame[35]} == 16'h4256;
      ok &= {host.receive_frame[36], host.receive_frame[37]} == 16'd5000;
      ok &= {host.receive_frame[38], host.receive_frame[39]} == 16'(24 + 4 * reply_words());
      ok &= {host.receive_frame[42], host.receive_frame[43], host.receive_frame[44]} == 24'h425601;
      ok &= host.receive_frame[45] == (opcode | 8'h80);
      ok &= got32(46) == sequence_number && got32(50) == EPOCH;
      if ({host.receive_frame[40], host.receive_frame[41]} == 16'h0000 || udp_sum(1'b0) != 16'hFFFF) begin
        reply_sum_errors++;
        $display("  FAIL  UDP checksum of the response to opcode %0h sequence %0d", opcode, sequence_number);
      end
      if (!ok) begin
        failed++;
        $display("  FAIL  response header of opcode %0h sequence %0d", opcode, sequence_number);
      end
    end
  endtask

  logic [31:0] sequence_number = 32'd100;
  logic        arrived;

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic got;
    payload[0] = {16'd0, address};
    payload[1] = 32'd1;
    sequence_number++;
    transact(8'h01, sequence_number, EPOCH, 2, got);
    value = got && reply_status() == 8'd0 ? reply_word(0) : 32'hDEAD_DEAD;
  endtask

  // Register address of shadow word w: a0 to a3 of each beam, then a4 and a5, V last
  function automatic logic [15:0] shadow_address(input int w);
    int beam, rest;
    if (w == 48) return 16'h0120;
    beam = w / 12;
    rest = w % 12;
    return rest < 8 ? 16'(16'h0100 + 8 * beam + rest) : 16'(16'h0140 + 4 * beam + rest - 8);
  endfunction

  // Compare the 49 shadow registers with base + w, each written the given number of times
  function automatic logic shadow_holds(input logic [31:0] base, input int writes);
    logic same;
    same = 1'b1;
    for (int w = 0; w < 49; w++)
      same &= registers[shadow_address(w)] == base + 32'(w) && write_count[shadow_address(w)] == writes;
    return same;
  endfunction

  // Count the bus writes to the engine block
  function automatic int engine_writes();
    int total;
    total = 0;
    for (int a = 16'h0100; a < 16'h0200; a++) total += write_count[a];
    return total;
  endfunction

  logic [31:0] value;
  logic [31:0] kept [0:3];
  int          writes_before;
  int          count_before;
  int          heartbeats_before;
  int          toggles = 0;
  logic        last_watchdog = 1'b0;

  always @(posedge sys_clk) begin
    if (watchdog_toggle !== last_watchdog) toggles++;
    last_watchdog = watchdog_toggle;
  end

  initial begin
    $display("control_port: starting");
    repeat (20) @(posedge sys_clk);
    sys_arst = 1'b0;

    // send an epoch query while the identity sector is being read
    repeat (50) @(posedge sys_clk);
    build_request(8'h00, 32'd4, 32'd0, 0);
    host.send(1'b0, -1);
    wait (dut.boot_ready === 1'b1);
    wait_frame(arrived, 2000);
    check(!arrived && early_drops == 1, "frame before the board identity dropped quietly");

    $display("control_port: PHY reset and management");
    check(phy_reset_n === 1'b1 && mdio_oe === 1'b0, "phy_reset_n released, mdio released");

    $display("control_port: ARP");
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
    check(arrived && {host.receive_frame[12], host.receive_frame[13]} == 16'h0806 &&
          {host.receive_frame[20], host.receive_frame[21]} == 16'h0002 &&
          {host.receive_frame[22], host.receive_frame[23], host.receive_frame[24], host.receive_frame[25],
           host.receive_frame[26], host.receive_frame[27]} == BOARD_MAC &&
          got32(28) == BOARD_IP && got32(38) == HOST_IP &&
          {host.receive_frame[32], host.receive_frame[33], host.receive_frame[34], host.receive_frame[35],
           host.receive_frame[36], host.receive_frame[37]} == HOST_MAC && host.receive_length == 60,
          "ARP request answered with the board's MAC address");

    put32(38, BOARD_IP ^ 32'h1);
    host.send(1'b0, -1);
    wait_frame(arrived, 3000);
    check(!arrived, "ARP request for another address ignored");

    $display("control_port: ICMP echo");
    build_ip(20 + 8 + 40, 8'd1);
    put16(34, 16'h0800);
    put16(36, 16'h0000);
    put32(38, 32'hBEEF_0001);
    for (int i = 0; i < 40; i++) host.send_frame[42 + i] = 8'(i * 7 + 3);
    put16(36, ~frame_sum(34, 48, 1'b1));
    host.send(1'b0, -1);
    wait_frame(arrived, 5000);
    begin
      logic same;
      same = 1'b1;
      for (int i = 38; i < 82; i++) same &= host.receive_frame[i] == host.send_frame[i];
      if ($test$plusargs("verbose"))
        $display("    icmp: length %0d, protocol %0d, type %0d, ip sum %h, icmp sum %h, same %0d",
                 host.receive_length, host.receive_frame[23], host.receive_frame[34], frame_sum(14, 20, 1'b0),
                 frame_sum(34, 48, 1'b0), same);
      check(arrived && host.receive_frame[23] == 8'd1 && host.receive_frame[34] == 8'd0 &&
            frame_sum(14, 20, 1'b0) == 16'hFFFF && frame_sum(34, 48, 1'b0) == 16'hFFFF && same &&
            got32(26) == BOARD_IP && got32(30) == HOST_IP,
            "ICMP echo answered with valid checksums and the same data");
    end

    $display("control_port: epoch query");
    transact(8'h00, 32'd5, 32'd0, 0, arrived);
    check(arrived && reply_status() == 0 && reply_words() == 3 && reply_word(0) == EPOCH &&
          reply_word(1) == 32'd1 && reply_word(2) == 32'd1, "epoch query returns epoch, image and confirmed");

    $display("control_port: register write and read");
    payload[0] = 32'h0006;
    payload[1] = 32'd2;
    payload[2] = 32'h1111_2222;
    payload[3] = 32'h0000_3333;
    sequence_number++;
    transact(8'h02, sequence_number, EPOCH, 4, arrived);
    check(arrived && reply_status() == 0 && reply_words() == 0 && registers[16'h0006] == 32'h1111_2222 &&
          registers[16'h0007] == 32'h0000_3333 && write_count[16'h0006] == 1,
          "register write of two words");

    $display("control_port: retransmitted write answered from the record");
    transact(8'h02, sequence_number, EPOCH, 4, arrived);
    check(arrived && reply_status() == 0 && write_count[16'h0006] == 1 && write_count[16'h0007] == 1,
          "retransmitted write answered once, not executed again");

    payload[0] = 32'h0006;
    payload[1] = 32'd2;
    sequence_number++;
    transact(8'h01, sequence_number, EPOCH, 2, arrived);
    check(arrived && reply_status() == 0 && reply_words() == 2 && reply_word(0) == 32'h1111_2222 &&
          reply_word(1) == 32'h0000_3333, "register read of two words");

    registers[16'h0006] = 32'h7777_0000;
    transact(8'h01, sequence_number, EPOCH, 2, arrived);
    check(arrived && reply_status() == 0 && reply_word(0) == 32'h7777_0000,
          "retransmitted read executed again with fresh data");

    $display("control_port: old duplicate, epoch mismatch, malformed, unsupported");
    payload[0] = 32'h0006;
    payload[1] = 32'd1;
    payload[2] = 32'h9999_9999;
    build_request(8'h02, sequence_number - 2, EPOCH, 3);
    host.send(1'b0, -1);
    wait_frame(arrived, 4000);
    check(!arrived && registers[16'h0006] == 32'h7777_0000, "old duplicate dropped without a response");

    sequence_number++;
    transact(8'h02, sequence_number, EPOCH + 1, 3, arrived);
    check(arrived && reply_status() == 1 && reply_words() == 0 && registers[16'h0006] == 32'h7777_0000,
          "expected-epoch mismatch refused with status 1, nothing written");

    build_request(8'h02, sequence_number, EPOCH, 3);
    host.send_frame[42] = 8'h00;
    host.send(1'b0, -1);
    wait_frame(arrived, 5000);
    check(arrived && reply_status() == 3 && registers[16'h0006] == 32'h7777_0000, "bad magic answered with status 3");

    transact(8'h01, sequence_number, EPOCH, 3, arrived);
    check(arrived && reply_status() == 3, "read with a wrong payload length answered with status 3");

    payload[0] = 32'h0000_1000;
    sequence_number++;
    transact(8'h09, sequence_number, EPOCH, 1, arrived);
    check(arrived && reply_status() == 4, "flash erase of a misaligned block refused with status 4");

    payload[0] = 32'h0300;
    payload[1] = 32'd1;
    sequence_number++;
    transact(8'h01, sequence_number, EPOCH, 2, arrived);
    check(arrived && reply_status() == 4, "unmapped register refused with status 4");

    $display("control_port: board registers");
    read_register(16'h8021, value);
    check(value == BOARD_MAC[31:0], "MAC_ADDR_LO");
    read_register(16'h8022, value);
    check(value == BOARD_IP, "IP_ADDR");
    read_register(16'h8001, value);
    check(value == EPOCH, "BOOT_EPOCH");
    read_register(16'h800B, value);
    check(value == 32'd2, "REPLAYS counts the write replay and the read re-execution");
    read_register(16'h800C, value);
    check(value == 32'd1, "EPOCH_REFUSED");
    read_register(16'h800D, value);
    check(value == 32'd1, "STALE_DROPPED");
    read_register(16'h800E, value);
    check(value == 32'd2, "MALFORMED");

    $display("control_port: request during a register timeout");
    stub_fail    = 1'b1;
    stub_latency = 40;
    payload[0] = 32'h0006;
    payload[1] = 32'd1;
    sequence_number++;
    transact(8'h01, sequence_number, EPOCH, 2, arrived);
    check(arrived && reply_status() == 5 && reply_words() == 0, "read ends with status 5 on a bus error");
    payload[2] = 32'h4444_4444;
    sequence_number++;
    transact(8'h02, sequence_number, EPOCH, 3, arrived);
    check(arrived && reply_status() == 5 && registers[16'h0006] == 32'h7777_0000,
          "write ends with status 5 on a bus error");
    stub_fail    = 1'b0;
    stub_latency = 6;
    read_register(16'h8022, value);
    check(value == BOARD_IP, "board registers answer during the timeout");
    read_register(16'h8008, value);
    check(value == 32'd2, "RB_TIMEOUTS counts both");

    // fail the second word, after the first has been written to the response
    payload[0] = 32'h0006;
    payload[1] = 32'd2;
    sequence_number++;
    fork
      transact(8'h01, sequence_number, EPOCH, 2, arrived);
      begin
        wait (rb_ack === 1'b1);
        stub_fail = 1'b1;
      end
    join
    stub_fail = 1'b0;
    check(arrived && reply_status() == 5 && reply_words() == 0, "read failing at its second word gives status 5 and no words");

    $display("control_port: bad FCS and receive error");
    read_register(16'h8024, value);
    count_before = value;
    payload[0] = 32'h0006;
    payload[1] = 32'd1;
    payload[2] = 32'h5555_5555;
    sequence_number++;
    build_request(8'h02, sequence_number, EPOCH, 3);
    host.send(1'b1, -1);
    wait_frame(arrived, 4000);
    check(!arrived && registers[16'h0006] == 32'h7777_0000, "frame with a bad FCS dropped");
    host.send(1'b0, 30);
    wait_frame(arrived, 4000);
    check(!arrived && registers[16'h0006] == 32'h7777_0000, "frame with a receive error dropped");
    read_register(16'h8024, value);
    check(value == count_before + 2, "RX_ERRORS counts both");

    $display("control_port: shadow write, commit and cancel");
    writes_before = engine_writes();
    for (int i = 0; i < 49; i++) payload[i] = 32'hA000_0000 + i;
    sequence_number++;
    transact(8'h03, sequence_number, EPOCH, 49, arrived);
    check(arrived && reply_status() == 0 && reply_result() == 0 && reply_words() == 3 &&
          shadow_holds(32'hA000_0000, 1) && engine_writes() == writes_before + 49,
          "shadow write of 49 words, a4 and a5 at 0x0140 to 0x014F, V at 0x0120");

    // any other length is malformed and writes nothing
    read_register(16'h800E, value);
    count_before = value;
    writes_before = engine_writes();
    for (int i = 0; i < 50; i++) payload[i] = 32'hD000_0000 + i;
    sequence_number++;
    transact(8'h03, sequence_number, EPOCH, 33, arrived);
    check(arrived && reply_status() == 3 && engine_writes() == writes_before && shadow_holds(32'hA000_0000, 1),
          "shadow write of 33 words refused with status 3, nothing written");
    sequence_number++;
    transact(8'h03, sequence_number, EPOCH, 50, arrived);
    check(arrived && reply_status() == 3 && engine_writes() == writes_before && shadow_holds(32'hA000_0000, 1),
          "shadow write of 50 words refused with status 3, nothing written");
    read_register(16'h800E, value);
    check(value == count_before + 2, "MALFORMED counts both");

    payload[0] = 32'd41;
    payload[1] = 32'd1100;
    payload[2] = 32'h0BAD_CAFE;
    sequence_number++;
    transact(8'h04, sequence_number, EPOCH, 3, arrived);
    check(arrived && reply_status() == 0 && reply_result() == 1 && reply_pending() &&
          reply_word(1) == 32'd41 && registers[16'h0122] == 32'd1100, "commit accepted and pending");

    writes_before = engine_writes();
    for (int i = 0; i < 49; i++) payload[i] = 32'hB000_0000 + i;
    sequence_number++;
    transact(8'h03, sequence_number, EPOCH, 49, arrived);
    check(arrived && reply_status() == 0 && reply_result() == 3 && shadow_holds(32'hA000_0000, 1) &&
          engine_writes() == writes_before && write_refused == 0,
          "shadow write while pending refused with result 3");

    sequence_number++;
    transact(8'h05, sequence_number, EPOCH, 0, arrived);
    check(arrived && reply_status() == 0 && reply_result() == 6 && !reply_pending(), "cancel");

    $display("control_port: sys_clk reset between execute and respond");
    for (int i = 0; i < 49; i++) payload[i] = 32'hC000_0000 + i;
    sequence_number++;
    transact(8'h03, sequence_number, EPOCH, 49, arrived);
    payload[0] = 32'd77;
    payload[1] = 32'd1100;
    payload[2] = 32'h0BAD_CAFE;
    sequence_number++;
    count_before = write_count[16'h0124];
    build_request(8'h04, sequence_number, EPOCH, 3);
    fork
      host.send(1'b0, -1);
      begin
        wait (rb_req === 1'b1 && rb_addr == 16'h0124);
        wait (rgmii_tx_ctl_ddr[1] === 1'b1);
        repeat (20) @(posedge sys_clk);
        sys_arst = 1'b1;
        repeat (4) @(posedge sys_clk);
        sys_arst = 1'b0;
      end
    join
    wait_frame(arrived, 4000);
    check(!arrived && write_count[16'h0124] == count_before + 1, "commit executed, response cut by the reset");
    check(host.receive_errors == 1, "cut response seen as one bad frame on the wire");
    host.receive_errors = 0;
    transact(8'h04, sequence_number, EPOCH, 3, arrived);
    kept[0] = reply_word(0);
    kept[1] = reply_word(1);
    check(arrived && reply_status() == 0 && reply_result() == 1 && reply_word(1) == 32'd77 &&
          write_count[16'h0124] == count_before + 1 && commit_refused == 0 && late_count == 0 && crc_refused == 0,
          "retransmitted commit answered from the record (result 1), executed once");
    transact(8'h04, sequence_number, EPOCH, 3, arrived);
    check(arrived && reply_status() == 0 && reply_result() == 1 && reply_word(0) == kept[0] &&
          reply_word(1) == kept[1] && write_count[16'h0124] == count_before + 1, "second retransmission gives the same response");

    $display("control_port: sys_clk reset during the register access");
    sequence_number++;
    transact(8'h05, sequence_number, EPOCH, 0, arrived);
    payload[0] = 32'd78;
    sequence_number++;
    count_before = write_count[16'h0124];
    build_request(8'h04, sequence_number, EPOCH, 3);
    stub_latency = 200;
    fork
      host.send(1'b0, -1);
      begin
        wait (rb_req === 1'b1 && rb_addr == 16'h0124);
        repeat (5) @(posedge sys_clk);
        sys_arst = 1'b1;
        repeat (4) @(posedge sys_clk);
        sys_arst = 1'b0;
      end
    join
    stub_latency = 6;
    wait_frame(arrived, 4000);
    check(!arrived, "no response after a reset in the access");
    transact(8'h04, sequence_number, EPOCH, 3, arrived);
    check(arrived && reply_status() == 2 && write_count[16'h0124] == count_before + 1,
          "retransmission answered with status 2, not executed again");

    $display("control_port: request in the first cycle after a sys_clk reset");
    sequence_number++;
    payload[0] = 32'h0008;
    payload[1] = 32'd1;
    payload[2] = 32'h0000_0042;
    build_request(8'h02, sequence_number, EPOCH, 3);
    sys_arst = 1'b1;
    repeat (16) @(posedge sys_clk);
    sys_arst = 1'b0;
    @(negedge sys_rst);
    host.send(1'b0, -1);
    wait_frame(arrived, 20000);
    check(arrived && reply_status() == 0 && registers[16'h0008] == 32'h42, "request right after a sys_clk reset executed");

    $display("control_port: receive domain reset mid-frame");
    sequence_number++;
    payload[2] = 32'h0000_0043;
    build_request(8'h02, sequence_number, EPOCH, 3);
    host.send_partial(30);
    host.clock_running = 1'b0;
    #(2000000);
    host.rx_ctl = 1'b0;
    host.clock_running = 1'b1;
    check(dut.rx_rst === 1'b1, "receive domain held in reset while its clock is missing");
    @(negedge dut.rx_rst);
    host.send(1'b0, -1);
    wait_frame(arrived, 20000);
    check(arrived && reply_status() == 0 && registers[16'h0008] == 32'h43 && write_count[16'h0008] == 2,
          "cut frame dropped, frame in the first cycle after the receive reset executed");

    $display("control_port: capture readback");
    capture_frozen = 1'b0;
    payload[0] = 32'd5;
    payload[1] = 32'd2;
    sequence_number++;
    transact(8'h08, sequence_number, EPOCH, 2, arrived);
    check(arrived && reply_status() == 6 && reply_words() == 0, "capture read while not frozen gives status 6");
    capture_frozen = 1'b1;
    sequence_number++;
    transact(8'h08, sequence_number, EPOCH, 2, arrived);
    begin
      logic same;
      same = reply_words() == 64;
      for (int i = 0; i < 32; i++) begin
        logic [24:0] a;
        a = 25'(5 * 16 + i);
        same &= reply_word(2 * i) == {7'd0, a} && reply_word(2 * i + 1) == {7'd0, ~a};
      end
      check(arrived && reply_status() == 0 && same, "two capture records read back in order");
    end
    payload[0] = 32'h0020_0000;
    payload[1] = 32'd1;
    sequence_number++;
    transact(8'h08, sequence_number, EPOCH, 2, arrived);
    check(arrived && reply_status() == 4, "record index beyond the buffer refused with status 4");

    $display("control_port: capture arm");
    registers[16'h8010] = 32'h4;
    sequence_number++;
    transact(8'h06, sequence_number, EPOCH, 0, arrived);
    check(arrived && reply_status() == 0 && reply_words() == 1 && registers[16'h8010] == 32'h5 &&
          reply_word(0) == 32'h4, "arm keeps the trigger enable and returns CAPTURE_STATUS");

    $display("control_port: capture lane mask");
    registers[16'h8011] = 32'h3;
    payload[0] = 32'h8011;
    payload[1] = 32'd1;
    payload[2] = 32'h7;
    sequence_number++;
    transact(8'h02, sequence_number, EPOCH, 3, arrived);
    check(arrived && reply_status() == 4 && registers[16'h8011] == 32'h3, "three capture lanes refused with status 4");
    payload[2] = 32'h5;
    sequence_number++;
    transact(8'h02, sequence_number, EPOCH, 3, arrived);
    check(arrived && reply_status() == 0 && registers[16'h8011] == 32'h5, "two capture lanes written");

    $display("control_port: soft reset answered before it acts");
    count_before = soft_pulses;
    payload[0] = 32'h0000_0006;
    sequence_number++;
    transact(8'h0E, sequence_number, EPOCH, 1, arrived);
    repeat (40) @(posedge sys_clk);
    check(arrived && reply_status() == 0 && soft_pulses == count_before + 1 && last_soft == 7'b0000110,
          "dsp and receive-link soft reset after the response");
    transact(8'h0E, sequence_number, EPOCH, 1, arrived);
    repeat (40) @(posedge sys_clk);
    check(arrived && reply_status() == 0 && soft_pulses == count_before + 1, "retransmitted soft reset not repeated");

    $display("control_port: sys_clk soft reset cut before its response");
    count_before = soft_pulses;
    payload[0] = 32'h0000_0001;
    sequence_number++;
    build_request(8'h0E, sequence_number, EPOCH, 1);
    fork
      host.send(1'b0, -1);
      begin
        wait (dut.engine.action_pending === 1'b1);
        wait (rgmii_tx_ctl_ddr[1] === 1'b1);
        repeat (10) @(posedge sys_clk);
        sys_arst = 1'b1;
        repeat (4) @(posedge sys_clk);
        sys_arst = 1'b0;
      end
    join
    wait_frame(arrived, 4000);
    host.receive_errors = 0;
    check(!arrived && soft_pulses == count_before, "response cut, no reset yet");
    transact(8'h0E, sequence_number, EPOCH, 1, arrived);
    repeat (40) @(posedge sys_clk);
    check(arrived && reply_status() == 0 && soft_pulses == count_before + 1 && last_soft == 7'b0000001,
          "retransmission answered, then the sys_clk reset acts once");
    repeat (100) @(posedge sys_clk);
    transact(8'h0E, sequence_number, EPOCH, 1, arrived);
    repeat (40) @(posedge sys_clk);
    check(arrived && reply_status() == 0 && soft_pulses == count_before + 1, "third copy answered, reset not repeated");

    $display("control_port: UDP checksum of requests");
    add_udp_sum = 1'b1;
    payload[0] = 32'h0009;
    payload[1] = 32'd1;
    payload[2] = 32'h0000_0A5A;
    sequence_number++;
    transact(8'h02, sequence_number, EPOCH, 3, arrived);
    check(arrived && reply_status() == 0 && registers[16'h0009] == 32'h0A5A && write_count[16'h0009] == 1,
          "request with a correct UDP checksum executed");
    payload[2] = 32'h0000_0BAD;
    sequence_number++;
    build_request(8'h02, sequence_number, EPOCH, 3);
    host.send_frame[69] = host.send_frame[69] ^ 8'h10;
    host.send(1'b0, -1);
    wait_frame(arrived, 5000);
    check(!arrived && registers[16'h0009] == 32'h0A5A && write_count[16'h0009] == 1,
          "request with one payload byte flipped dropped");
    transact(8'h02, sequence_number, EPOCH, 3, arrived);
    check(arrived && reply_status() == 0 && registers[16'h0009] == 32'h0BAD && write_count[16'h0009] == 2,
          "next good request executed");
    payload[0] = 32'h1000;
    payload[1] = 32'd40;
    for (int i = 0; i < 40; i++) payload[2 + i] = 32'h3C00_0000 + i;
    sequence_number++;
    transact(8'h02, sequence_number, EPOCH, 42, arrived);
    check(arrived && reply_status() == 0 && registers[16'h1000] == 32'h3C00_0000 &&
          registers[16'h1027] == 32'h3C00_0027, "226-byte request with a UDP checksum executed");
    read_register(16'h8026, value);
    check(value == 32'd1, "CHECKSUM_DROPPED counts the dropped request");
    add_udp_sum = 1'b0;
    payload[0] = 32'h0009;
    payload[1] = 32'd1;
    payload[2] = 32'h0000_0C0C;
    sequence_number++;
    transact(8'h02, sequence_number, EPOCH, 3, arrived);
    check(arrived && reply_status() == 0 && registers[16'h0009] == 32'h0C0C &&
          {host.send_frame[40], host.send_frame[41]} == 16'h0000, "request with a zero UDP checksum executed");

    $display("control_port: heartbeat during a block erase");
    payload[0] = 32'h0001_0000;
    sequence_number++;
    count_before = flash.block_erases;
    heartbeats_before = toggles;
    longest_gap = 0;
    watch_gap = 1'b1;
    reply_timeout = 60000;
    transact(8'h09, sequence_number, EPOCH, 1, arrived);
    reply_timeout = 20000;
    watch_gap = 1'b0;
    check(arrived && reply_status() == 0 && flash.block_erases == count_before + 1, "block erase answered when it ends");
    check(toggles >= heartbeats_before + 5 && longest_gap < HEARTBEAT + HEARTBEAT / 2,
          $sformatf("watchdog toggles through the erase, %0d edges, longest gap %0d cycles", toggles - heartbeats_before,
                    longest_gap));

    $display("control_port: heartbeat limit while the flash hangs");
    payload[0] = 32'h0002_0000;
    sequence_number++;
    count_before = flash.block_erases;
    build_request(8'h09, sequence_number, EPOCH, 1);
    force flash_miso = 1'b1;
    host.send(1'b0, -1);
    wait (dut.flash_request === 1'b1);
    heartbeats_before = toggles;
    wait_frame(arrived, (FLASH_HEARTBEATS + 5) * HEARTBEAT);
    check(!arrived && toggles == heartbeats_before + FLASH_HEARTBEATS,
          $sformatf("%0d heartbeats answered while the flash stays busy, then the watchdog stops",
                    toggles - heartbeats_before));
    release flash_miso;
    wait_frame(arrived, 60000);
    check(arrived && reply_status() == 0 && flash.block_erases == count_before + 1,
          "erase answered once the flash is no longer busy");
    count_before = toggles;
    repeat (3 * HEARTBEAT) @(posedge sys_clk);
    check(toggles >= count_before + 2, "heartbeat resumes after the erase");

    $display("control_port: heartbeat");
    read_register(16'h800F, value);
    heartbeats_before = value;
    count_before = toggles;
    repeat (20000) @(posedge sys_clk);
    read_register(16'h800F, value);
    check(toggles >= count_before + 4 && value >= heartbeats_before + 4, "watchdog toggles with each heartbeat response");
    check(host.receive_count == seen, "heartbeat responses never reach the wire");

    $display("control_port: sys_clk reset keeps the watchdog level");
    wait (dut.heartbeat_answered === 1'b1);
    @(posedge sys_clk);
    #1;
    value = {31'd0, watchdog_toggle};
    sys_arst = 1'b1;
    repeat (3000) @(posedge sys_clk);
    check(watchdog_toggle == value[0] && phy_reset_n === 1'b1, "watchdog holds and phy_reset_n stays high in reset");
    sys_arst = 1'b0;

    $display("control_port: port and wire checks");
    check(quiet_errors == 0, "rb_req, cap_rd_req, tx_ctl and soft resets quiet in reset");
    check(overflow_errors == 0, "receive FIFO never full");
    check(identity_errors == 0, "no heartbeat before the board identity is known");
    check(reply_sum_errors == 0, "every response carries a valid UDP checksum");
    check(flash.protocol_errors == 0, "flash model saw no protocol error");
    check(host.receive_errors == 0 && host.gap_errors == 0, "every transmitted frame has a good FCS and gap");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(3_000_000_000);
    $display("control_port: time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
