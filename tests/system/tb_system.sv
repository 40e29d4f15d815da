// Board system testbench
`timescale 1ps/1ps
module tb_system;

  localparam logic [47:0] FALLBACK_MAC = 48'h02_42_56_00_00_01;
  localparam logic [31:0] FALLBACK_IP  = 32'hC0A8_0A02;
  localparam logic [47:0] MAC_A        = 48'h02_42_56_00_10_0A;
  localparam logic [31:0] IP_A         = 32'hC0A8_0A0B;
  localparam logic [47:0] MAC_B        = 48'h02_42_56_00_10_0B;
  localparam logic [31:0] IP_B         = 32'h0A01_0203;
  localparam logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_AA;
  localparam logic [31:0] HOST_IP   = 32'hC0A8_0A01;

  // Time scale: one second of the board is 100 us here, so the 100 ms heartbeat is 10 us,
  // the supervisor's 2 s are 200 us and the 30 s hold-off is 3 ms. The 30-minute confirmation
  // window is cut to 10 scaled seconds (1 ms) to keep the run short.
  localparam int     SECOND_CYCLES    = 12_500;
  localparam int     HEARTBEAT_CYCLES = 1_250;
  localparam int     CONFIRM_SECONDS  = 10;
  localparam int     AUTOSTART        = 30;
  localparam longint SECOND_PS        = 100_000_000;
  localparam longint SUPERVISOR_PS    = 2 * SECOND_PS;
  localparam longint CONFIG_PS        = 50_000_000;

  localparam int GOLDEN_COUNT  = 13;
  localparam int PRIMARY_COUNT = 11;

  int passed = 0;
  int failed = 0;

  // Report one check
  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("  pass  %s", name);
      $fflush();
    end else begin
      failed++;
      $display("  FAIL  %s", name);
      $fflush();

      // End a run with a planted fault at its first failure, because the rest only drifts
      if ($test$plusargs("plant_golden_boot_zero")) begin
        $display("%0d passed, %0d failed", passed, failed);
        $fflush();
        $finish;
      end
    end
  endtask

  // oscillator
  logic osc_clk = 1'b0;
  logic osc_run = 1'b1;
  always #20_000 osc_clk = osc_run ? ~osc_clk : 1'b0;

  // board nets
  wire        host_rxc, host_rx_ctl;
  wire  [3:0] host_rxd;
  logic       board_txc, board_tx_ctl;
  logic [3:0] board_txd;
  logic       watchdog_out;
  logic       flash_sck, flash_cs_n, flash_mosi;
  wire        flash_miso;
  wire        programn;

  rgmii_host #(.RXC_HALF_PS(4001)) host (
    .rxc (host_rxc), .rx_ctl (host_rx_ctl), .rxd (host_rxd),
    .txc (board_txc), .tx_ctl (board_tx_ctl), .txd (board_txd)
  );

  // The maximum program and erase times of the part, scaled as the heartbeat is
  spi_flash_model #(
    .PROGRAM_MAX_PS      (3 * SECOND_PS / 1000),
    .SECTOR_ERASE_MAX_PS (4 * SECOND_PS / 10),
    .BLOCK_ERASE_MAX_PS  (2 * SECOND_PS)
  ) flash (
    .sck  (flash_sck),
    .cs_n (flash_cs_n),
    .mosi (flash_mosi),
    .miso (flash_miso)
  );

  board_supervisor #(
    .TIMEOUT_PS       (SUPERVISOR_PS),
    .FIRST_TIMEOUT_PS (5 * SUPERVISOR_PS),
    .PULSE_PS         (1_000_000)
  ) supervisor (
    .watchdog (watchdog_out),
    .programn (programn)
  );

  logic        configured, configured_primary;
  logic [23:0] loaded_address, next_boot;
  int          configurations, fallbacks;

  config_model #(.CONFIG_PS(CONFIG_PS)) device (
    .programn, .configured, .primary(configured_primary), .loaded_address, .next_boot,
    .configurations, .fallbacks
  );

  // Start a fresh instance at each configuration, so every flop starts from its configuration value
  int active_golden  = -1;
  int active_primary = -1;
  int golden_used    = 0;
  int primary_used   = 0;
  bit pool_empty     = 1'b0;

  always @(configured) begin
    active_golden  = -1;
    active_primary = -1;
    if (configured && configured_primary) begin
      if (primary_used == PRIMARY_COUNT) pool_empty = 1'b1;
      else active_primary = primary_used++;
    end else if (configured) begin
      if (golden_used == GOLDEN_COUNT) pool_empty = 1'b1;
      else active_golden = golden_used++;
    end
  end

  // golden images
  logic golden_txc [GOLDEN_COUNT];
  logic golden_tx_ctl [GOLDEN_COUNT];
  logic [3:0] golden_txd [GOLDEN_COUNT];
  logic golden_watchdog [GOLDEN_COUNT];
  logic golden_cs_n [GOLDEN_COUNT];
  logic golden_mosi [GOLDEN_COUNT];
  logic golden_sck [GOLDEN_COUNT];

  for (genvar i = 0; i < GOLDEN_COUNT; i++) begin : g_golden
    wire on = active_golden == i;
    wire mdio;
    wire mdc, phy_reset_n, sdram_cs_n, sdram_cke, sdram_clk;
    wire [3:0] led;

    golden_top #(
      .MAC_ADDRESS       (FALLBACK_MAC),
      .IP_ADDRESS        (FALLBACK_IP),
      .HEARTBEAT_CYCLES  (HEARTBEAT_CYCLES),
      .PHY_RESET_CYCLES  (100),
      .SECOND_CYCLES     (SECOND_CYCLES),
      .CONFIRM_SECONDS   (CONFIRM_SECONDS),
      .AUTOSTART_SECONDS (AUTOSTART)
    ) top (
      .osc_clk      (osc_clk & on),
      .sdram_cs_n, .sdram_cke, .sdram_clk,
      .rgmii_txc    (golden_txc[i]),
      .rgmii_tx_ctl (golden_tx_ctl[i]),
      .rgmii_txd    (golden_txd[i]),
      .rgmii_rxc    (host_rxc & on),
      .rgmii_rx_ctl (host_rx_ctl),
      .rgmii_rxd    (host_rxd),
      .mdc, .mdio, .phy_reset_n,
      .watchdog_out (golden_watchdog[i]),
      .led,
      .flash_cs_n   (golden_cs_n[i]),
      .flash_mosi   (golden_mosi[i]),
      .flash_miso   (flash_miso)
    );

    assign golden_sck[i] = top.port.flash.shifter.clock_pin.MCLK;
  end

  // primary images
  logic primary_txc [PRIMARY_COUNT];
  logic primary_tx_ctl [PRIMARY_COUNT];
  logic [3:0] primary_txd [PRIMARY_COUNT];
  logic primary_watchdog [PRIMARY_COUNT];
  logic primary_cs_n [PRIMARY_COUNT];
  logic primary_mosi [PRIMARY_COUNT];
  logic primary_sck [PRIMARY_COUNT];
  logic hang = 1'b0;

  for (genvar i = 0; i < PRIMARY_COUNT; i++) begin : g_primary
    wire on = active_primary == i;

    primary_path #(
      .MAC_ADDRESS       (FALLBACK_MAC),
      .IP_ADDRESS        (FALLBACK_IP),
      .HEARTBEAT_CYCLES  (HEARTBEAT_CYCLES),
      .PHY_RESET_CYCLES  (100),
      .SECOND_CYCLES     (SECOND_CYCLES),
      .CONFIRM_SECONDS   (CONFIRM_SECONDS),
      .AUTOSTART_SECONDS (AUTOSTART)
    ) top (
      .osc_clk      (osc_clk & on),
      .hang         (hang),
      .rgmii_txc    (primary_txc[i]),
      .rgmii_tx_ctl (primary_tx_ctl[i]),
      .rgmii_txd    (primary_txd[i]),
      .rgmii_rxc    (host_rxc & on),
      .rgmii_rx_ctl (host_rx_ctl),
      .rgmii_rxd    (host_rxd),
      .watchdog_out (primary_watchdog[i]),
      .flash_cs_n   (primary_cs_n[i]),
      .flash_mosi   (primary_mosi[i]),
      .flash_miso   (flash_miso)
    );

    assign primary_sck[i] = top.port.flash.shifter.clock_pin.MCLK;
  end

  // Connect the configured instance to the board, with the pins released in configuration
  always_comb begin
    board_txc    = 1'b0;
    board_tx_ctl = 1'b0;
    board_txd    = 4'h0;
    watchdog_out = 1'b0;
    flash_cs_n   = 1'b1;
    flash_mosi   = 1'b0;
    flash_sck    = 1'b0;
    for (int i = 0; i < GOLDEN_COUNT; i++) if (active_golden == i) begin
      board_txc    = golden_txc[i];
      board_tx_ctl = golden_tx_ctl[i];
      board_txd    = golden_txd[i];
      watchdog_out = golden_watchdog[i];
      flash_cs_n   = golden_cs_n[i];
      flash_mosi   = golden_mosi[i];
      flash_sck    = golden_sck[i];
    end
    for (int i = 0; i < PRIMARY_COUNT; i++) if (active_primary == i) begin
      board_txc    = primary_txc[i];
      board_tx_ctl = primary_tx_ctl[i];
      board_txd    = primary_txd[i];
      watchdog_out = primary_watchdog[i];
      flash_cs_n   = primary_cs_n[i];
      flash_mosi   = primary_mosi[i];
      flash_sck    = primary_sck[i];
    end
  end

  // Count watchdog edges and keep the longest time between two of them
  int     watchdog_edges = 0;
  longint last_edge_ps   = 0;
  longint longest_gap_ps = 0;

  always @(watchdog_out) begin
    watchdog_edges++;
    if ($time - last_edge_ps > longest_gap_ps) longest_gap_ps = $time - last_edge_ps;
    last_edge_ps = $time;
  end

  // Peek at the boot state of the running image
  function automatic logic [4:0] boot_status();
    logic [4:0] value;
    value = 'x;
    for (int i = 0; i < GOLDEN_COUNT; i++) if (active_golden == i) value = golden_status(i);
    for (int i = 0; i < PRIMARY_COUNT; i++) if (active_primary == i) value = primary_status(i);
    return value;
  endfunction

  logic [4:0] golden_boot_status [GOLDEN_COUNT];
  logic [4:0] primary_boot_status [PRIMARY_COUNT];

  for (genvar i = 0; i < GOLDEN_COUNT; i++) begin : g_golden_status
    assign golden_boot_status[i] = g_golden[i].top.port.boot_status;
  end

  for (genvar i = 0; i < PRIMARY_COUNT; i++) begin : g_primary_status
    assign primary_boot_status[i] = g_primary[i].top.port.boot_status;
  end

  function automatic logic [4:0] golden_status(input int i);
    return golden_boot_status[i];
  endfunction

  function automatic logic [4:0] primary_status(input int i);
    return primary_boot_status[i];
  endfunction

  // Test images
  // An image carries the bitstream header of ecppack, then a frame-data record that the
  // configuration model reads: kind ("P" primary, "G" golden), next boot address, body
  // length, body, and a CRC-32 over everything before it. The images stay under 330 bytes,
  // so a check of one (85 us) keeps the proportion of a 4 MB check (1.07 s) to the
  // supervisor's 2 s. Larger images starve the heartbeat during a check.
  logic [7:0] image [4096];
  int         image_length;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++) c = (c[0] ^ data[i]) ? {1'b0, c[31:1]} ^ 32'hEDB8_8320 : {1'b0, c[31:1]};
    return c;
  endfunction

  function automatic logic [31:0] image_crc();
    logic [31:0] crc;
    crc = '1;
    for (int i = 0; i < image_length; i++) crc = crc32_byte(crc, image[i]);
    return ~crc;
  endfunction

  task automatic make_image(input bit kind_primary, input logic [23:0] boot, input int body,
                            input logic [7:0] seed, input bit corrupt);
    string       comment;
    int          n;
    logic [31:0] crc;
    comment = "Part: LFE5U-85F-8CABGA756";
    n = 0;
    image[n++] = 8'hFF;
    image[n++] = 8'h00;
    for (int i = 0; i < comment.len(); i++) image[n++] = comment[i];
    image[n++] = 8'h00;
    foreach (image[i]) if (i >= n) image[i] = 8'h00;
    image[n++] = 8'hFF;
    {image[n], image[n + 1], image[n + 2], image[n + 3]} = 32'hFFFF_BDB3;
    n += 4;
    repeat (4) image[n++] = 8'hFF;
    image[n] = 8'h3B;
    n += 4;
    image[n] = 8'hE2;
    {image[n + 4], image[n + 5], image[n + 6], image[n + 7]} = 32'h4111_3043;
    n += 8;
    image[n] = 8'h22;
    {image[n + 4], image[n + 5], image[n + 6], image[n + 7]} = 32'h4010_0000;
    n += 8;
    image[n] = 8'h4D;
    image[n + 4] = kind_primary ? 8'h50 : 8'h47;
    {image[n + 5], image[n + 6], image[n + 7]} = boot;
    {image[n + 8], image[n + 9], image[n + 10], image[n + 11]} = 32'(body);
    n += 12;
    for (int i = 0; i < body; i++) image[n++] = seed + 8'(i * 7);
    crc = '1;
    for (int i = 0; i < n; i++) crc = crc32_byte(crc, image[i]);
    crc = ~crc;
    if (corrupt) crc ^= 32'h0000_0100;
    {image[n], image[n + 1], image[n + 2], image[n + 3]} = crc;
    image_length = n + 4;
  endtask

  task automatic preload_image(input logic [23:0] base);
    for (int i = 0; i < image_length; i++) flash.memory[base + 24'(i)] = image[i];
  endtask

  // Write the first boot record entry, as the flash image script does
  task automatic preload_record(input logic [31:0] length, input logic [31:0] crc);
    logic [7:0]  entry [32];
    logic [31:0] sum;
    for (int i = 0; i < 32; i++) entry[i] = 8'h00;
    entry[7] = 8'h01;
    {entry[8], entry[9], entry[10], entry[11]}   = length;
    {entry[12], entry[13], entry[14], entry[15]} = crc;
    sum = '1;
    for (int i = 0; i < 28; i++) sum = crc32_byte(sum, entry[i]);
    {entry[28], entry[29], entry[30], entry[31]} = ~sum;
    for (int i = 0; i < 32; i++) flash.memory[24'hFF_E000 + 24'(i)] = entry[i];
  endtask

  // Write the board identity sector as the flash image script does, or leave it blank or corrupt
  task automatic preload_identity(input logic [47:0] mac, input logic [31:0] ip, input bit blank,
                                  input bit corrupt);
    logic [7:0]  block [16];
    logic [31:0] sum;
    for (int i = 0; i < 6; i++) block[i] = mac[8 * (5 - i) +: 8];
    for (int i = 0; i < 4; i++) block[6 + i] = ip[8 * (3 - i) +: 8];
    block[10] = 8'h00;
    block[11] = 8'h00;
    sum = '1;
    for (int i = 0; i < 12; i++) sum = crc32_byte(sum, block[i]);
    sum = ~sum;
    if (corrupt) sum ^= 32'h0001_0000;
    {block[12], block[13], block[14], block[15]} = sum;
    for (int i = 0; i < 4096; i++) flash.memory[24'hFF_D000 + 24'(i)] = 8'hFF;
    if (!blank) for (int i = 0; i < 16; i++) flash.memory[24'hFF_D000 + 24'(i)] = block[i];
  endtask

  // Frame building, to the address that the host expects the board to answer on
  logic [31:0] payload [0:255];
  logic [47:0] board_mac = FALLBACK_MAC;
  logic [31:0] board_ip  = FALLBACK_IP;

  `include "sim/rgmii/udp_request.svh"

  task automatic build_request(input logic [7:0] opcode, input logic [31:0] sequence_number,
                               input logic [31:0] expected, input int words);
    build_udp_header(board_mac, board_ip, opcode, sequence_number, expected, words);
    for (int i = 0; i < words; i++) put32(58 + 4 * i, payload[i]);
  endtask

  function automatic logic [31:0] reply_word(input int i);
    return got32(58 + 4 * i);
  endfunction

  // Host side: keep one request outstanding and resend it unchanged after a timeout
  logic [31:0] sequence_number = 32'd1000;
  logic [31:0] epoch = 32'd0;
  logic [31:0] board_image = '0;
  logic [31:0] board_confirmed = '0;
  logic [7:0]  status;
  int          seen = 0;

  task automatic transact(input logic [7:0] opcode, input int words, input longint timeout_ps,
                          input int tries, output bit arrived);
    arrived = 1'b0;
    build_request(opcode, sequence_number, epoch, words);
    for (int attempt = 0; attempt < tries && !arrived; attempt++) begin
      longint start;
      host.send(1'b0, -1);
      start = $time;
      while (!arrived && $time - start < timeout_ps) begin
        #8000;
        if (host.receive_count != seen) begin
          seen = host.receive_count;
          arrived = host.receive_frame[45] == (opcode | 8'h80) && got32(46) == sequence_number;
        end
      end
    end
    if (arrived && opcode != 8'h00 && host.receive_frame[54] == 8'd1) epoch = got32(50);
  endtask

  task automatic request(input logic [7:0] opcode, input int words, output logic [7:0] result_status);
    bit arrived;
    sequence_number++;
    transact(opcode, words, 600_000_000, 3, arrived);
    result_status = arrived ? host.receive_frame[54] : 8'hFF;
    if ($test$plusargs("verbose"))
      $display("    request %02h sequence %0d: status %0d at %0t", opcode, sequence_number, result_status, $time);
      $fflush();
  endtask

  task automatic query_epoch(output bit arrived);
    sequence_number++;
    transact(8'h00, 0, 30_000_000, 1, arrived);
    if (arrived) begin
      epoch           = reply_word(0);
      board_image     = reply_word(1);
      board_confirmed = reply_word(2);
    end
  endtask

  // Poll with epoch queries until the epoch differs from the one given
  task automatic await_epoch(input logic [31:0] old_epoch, input longint timeout_ps, output bit changed);
    bit     arrived;
    longint start;
    start   = $time;
    changed = 1'b0;
    while (!changed && $time - start < timeout_ps) begin
      query_epoch(arrived);
      changed = arrived && epoch != old_epoch;
      if (!changed) #20_000_000;
    end
    if ($test$plusargs("verbose"))
      $display("    epoch %0d, image %0d, confirmed %0d at %0t", epoch, board_image, board_confirmed, $time);
      $fflush();
  endtask

  // Program the image array into the primary region and check it with request 0x0C
  task automatic write_primary(output bit ok);
    logic [7:0] result;
    ok = 1'b1;
    payload[0] = 32'd0;
    request(8'h09, 1, result);
    ok &= result == 8'd0;
    for (int page = 0; page < (image_length + 255) / 256; page++) begin
      payload[0] = 32'(page * 256);
      for (int w = 0; w < 64; w++) begin
        int b;
        b = page * 256 + 4 * w;
        payload[1 + w] = {b < image_length ? image[b] : 8'hFF, b + 1 < image_length ? image[b + 1] : 8'hFF,
                          b + 2 < image_length ? image[b + 2] : 8'hFF, b + 3 < image_length ? image[b + 3] : 8'hFF};
      end
      request(8'h0A, 65, result);
      ok &= result == 8'd0;
    end
    payload[0] = 32'd0;
    payload[1] = 32'(image_length);
    request(8'h0C, 2, result);
    ok &= result == 8'd0 && reply_word(0) == image_crc();
  endtask

  // Send a reload, follow the board to its next configuration and address it there
  task automatic reload_and_follow(input logic [31:0] length, input logic [31:0] crc, input logic [47:0] mac,
                                   input logic [31:0] ip, output bit answered);
    logic [31:0] old_epoch;
    bit          changed;
    old_epoch  = epoch;
    payload[0] = length;
    payload[1] = crc;
    request(8'h0F, 2, status);
    answered = status == 8'd0;
    if (answered) begin
      wait (configured === 1'b0);
      wait (configured === 1'b1);
    end
    board_mac = mac;
    board_ip  = ip;
    await_epoch(old_epoch, 2_000_000_000, changed);
    answered &= changed;
  endtask

  // Check that the board answers on its own address with the identity source in BOOT_STATUS bit 4,
  // and that the address it had before stays silent
  task automatic check_identity(input bit primary, input bit from_flash, input logic [47:0] old_mac,
                                input logic [31:0] old_ip, input string name);
    logic [47:0] mac;
    logic [31:0] ip;
    bit          answered;
    payload[0] = 32'h0000_8002;
    payload[1] = 32'd1;
    request(8'h01, 2, status);
    check(status == 8'd0 && configured_primary == primary && board_image == 32'(primary) &&
          reply_word(0)[4] == from_flash && boot_status()[4] == from_flash,
          $sformatf("%s answers on %012h %08h, BOOT_STATUS %02h", name, board_mac, board_ip, reply_word(0)));
    payload[0] = 32'h0000_8020;
    payload[1] = 32'd3;
    request(8'h01, 2, status);
    check(status == 8'd0 && {reply_word(0)[15:0], reply_word(1)} == board_mac && reply_word(2) == board_ip,
          $sformatf("%s shows its addresses in MAC_ADDR_HI, MAC_ADDR_LO and IP_ADDR", name));
    if (old_mac != board_mac) begin
      mac       = board_mac;
      ip        = board_ip;
      board_mac = old_mac;
      board_ip  = old_ip;
      query_epoch(answered);
      board_mac = mac;
      board_ip  = ip;
      check(!answered, $sformatf("%s ignores the previous address %012h", name, old_mac));
    end
  endtask

  // Read words of the flash through request 0x0B and check that they are erased
  task automatic check_erased(input logic [31:0] offset, input int count, output bit blank);
    payload[0] = offset;
    payload[1] = 32'(count);
    request(8'h0B, 2, status);
    blank = status == 8'd0;
    for (int i = 0; i < count; i++) blank &= reply_word(i) == 32'hFFFF_FFFF;
  endtask

  // Longest time without a watchdog edge since the gap was last cleared, up to now
  function automatic longint watchdog_gap();
    return $time - last_edge_ps > longest_gap_ps ? $time - last_edge_ps : longest_gap_ps;
  endfunction

  // Let time pass with the network idle
  task automatic quiet_for(input longint duration_ps);
    #(duration_ps);
  endtask

`include "sim/flash/boot_record.svh"
`include "sim/flash/program_cut.svh"
`include "tests/system/golden_record_cut.svh"

  bit          arrived;
  bit          changed;
  bit          ok;
  int          pulses_before;
  int          edges_before;
  int          fallbacks_before;
  logic [31:0] epoch_before;
  logic [31:0] primary_length;
  logic [31:0] primary_crc;
  logic [31:0] old_sequence;
  int          erases_before;
  bit          blank;
  bit          planted;

  initial begin
    $display("system: starting");
    $fflush();
    planted = $test$plusargs("plant_golden_boot_zero");
    if ($test$plusargs("no_fallback")) device.fallback = 1'b0;

    // Lay out the flash after the model has erased it: golden image, confirmed primary image,
    // first boot record entry
    #10;
    make_image(1'b0, planted ? 24'h00_0000 : 24'h40_0000, 100, 8'h11, 1'b0);
    preload_image(24'h00_0000);
    if (planted) $display("system: planted golden image names 000000 as its next boot address");
    make_image(1'b1, 24'h00_0000, 150, 8'h22, 1'b0);
    preload_image(24'h40_0000);
    primary_length = 32'(image_length);
    primary_crc    = image_crc();
    preload_record(primary_length, primary_crc);
    preload_identity(FALLBACK_MAC, FALLBACK_IP, 1'b0, 1'b0);

    // Power-up loads the golden image, which offers to start the confirmed primary image
    $display("system: power-up");
    $fflush();
    wait (configured === 1'b1);
    check(!configured_primary && loaded_address == 24'h0, "power-up loads the golden image from address 0");
    await_epoch(32'd0, 2_000_000_000, changed);
    check(changed && board_image == 0 && board_confirmed == 1, "golden image answers: image 0, primary confirmed");
    check(boot_status() == 5'b11001, "golden image waits to start the confirmed primary (BOOT_STATUS bits 4, 3 and 0)");
    payload[0] = 32'h0000_8002;
    payload[1] = 32'd1;
    request(8'h01, 2, status);
    check(status == 8'd0 && reply_word(0) == 32'h19 && boot_status()[3],
          "BOOT_STATUS read in the hold-off shows bit 3 and leaves the reload waiting");

    // The heartbeat holds the supervisor off while the network is idle
    $display("system: golden image idle for 20 supervisor periods");
    $fflush();
    edges_before = watchdog_edges;
    quiet_for(20 * SUPERVISOR_PS / 8);
    check(supervisor.pulses == 0 && watchdog_edges - edges_before >= 40,
          $sformatf("golden heartbeat keeps toggling with the network idle (%0d edges)", watchdog_edges - edges_before));

    // Automatic start: the hold-off ends, the watchdog stops and the primary image loads
    $display("system: automatic start of the primary image");
    $fflush();
    epoch_before = epoch;
    wait (configured === 1'b0);
    check(supervisor.pulses == 1, "watchdog held after the hold-off, one PROGRAMN pulse");
    wait (configured === 1'b1);
    check(configured_primary && loaded_address == 24'h40_0000, "reload from the golden image loads the primary at 0x400000");
    await_epoch(epoch_before, 2_000_000_000, changed);
    check(changed && board_image == 1 && board_confirmed == 1, "primary image answers with a new epoch");

    // The primary image keeps the supervisor quiet with the network idle
    $display("system: primary image idle for 5 supervisor periods");
    $fflush();
    pulses_before = supervisor.pulses;
    edges_before  = watchdog_edges;
    quiet_for(5 * SUPERVISOR_PS);
    check(supervisor.pulses == pulses_before && watchdog_edges - edges_before >= 80,
          $sformatf("primary heartbeat keeps toggling with the network idle (%0d edges)", watchdog_edges - edges_before));
    payload[0] = 32'h0000_0125;
    payload[1] = 32'd1;
    request(8'h01, 2, status);
    check(status == 8'd0 && reply_word(0) == 32'h5A00_0125, "primary image reads a signal path register");

    // A primary image that hangs stops the watchdog and returns to the golden image
    $display("system: primary image hangs");
    $fflush();
    epoch_before  = epoch;
    pulses_before = supervisor.pulses;
    hang = 1'b1;
    wait (configured === 1'b0);
    hang = 1'b0;
    check(supervisor.pulses == pulses_before + 1, "hung primary image gets one PROGRAMN pulse");
    wait (configured === 1'b1);
    check(!configured_primary && loaded_address == 24'h0, "pulse from the primary image loads the golden image");
    await_epoch(epoch_before, 2_000_000_000, changed);
    check(changed && board_image == 0, "golden image answers after the hang");

    // A read in the hold-off leaves the reload waiting, and a write keeps the station in the golden image
    $display("system: a write cancels the automatic start");
    $fflush();
    check(boot_status() == 5'b11001, "golden image waits to start the primary again");
    payload[0] = 32'h0000_8000;
    payload[1] = 32'd1;
    request(8'h01, 2, status);
    check(status == 8'd0 && reply_word(0)[0] == 1'b0 && boot_status()[3],
          "IMAGE_ID reads 0 in the golden image, and the reload still waits");
    payload[0] = 32'h0000_8008;
    payload[1] = 32'd1;
    payload[2] = 32'd0;
    request(8'h02, 3, status);
    check(status == 8'd0 && boot_status() == 5'b10001,
          "a register write clears the waiting reload (BOOT_STATUS bit 3)");
    pulses_before = supervisor.pulses;
    quiet_for((AUTOSTART + 5) * SECOND_PS);
    check(supervisor.pulses == pulses_before && configured && !configured_primary,
          "golden image stays past the hold-off once cancelled");

    // Registers that only the primary image has are unmapped in the golden image
    payload[0] = 32'h0000_0125;
    payload[1] = 32'd1;
    request(8'h01, 2, status);
    check(status == 8'd4, $sformatf("golden image refuses a signal path register read with status 4 (got %0d)", status));
    payload[0] = 32'h0000_0010;
    payload[1] = 32'd1;
    payload[2] = 32'd0;
    request(8'h02, 3, status);
    check(status == 8'd4, $sformatf("golden image refuses a signal path register write with status 4 (got %0d)", status));

    // A reload request in the golden image starts the confirmed primary image
    $display("system: reload from the golden image");
    $fflush();
    epoch_before  = epoch;
    pulses_before = supervisor.pulses;
    payload[0] = 32'd0;
    payload[1] = 32'd0;
    request(8'h0F, 2, status);
    check(status == 8'd0, "golden image accepts a reload of the confirmed primary");
    old_sequence = sequence_number;
    wait (configured === 1'b0);
    wait (configured === 1'b1);
    check(configured_primary && loaded_address == 24'h40_0000 && supervisor.pulses == pulses_before + 1,
          "reload from the golden image reaches the primary image");
    await_epoch(epoch_before, 2_000_000_000, changed);
    check(changed && board_image == 1, "primary image answers after the commanded reload");

    // A retransmitted reload from before the configuration is refused with the new epoch
    begin
      logic [31:0] current;
      current = epoch;
      payload[0] = 32'd0;
      payload[1] = 32'd0;
      build_request(8'h0F, old_sequence, epoch_before, 2);
      host.send(1'b0, -1);
      #50_000_000;
      check(host.receive_count != seen && host.receive_frame[54] == 8'd1 && got32(50) == current,
            "old reload retransmitted after the reload gets status 1 and the new epoch");
      seen = host.receive_count;
      pulses_before = supervisor.pulses;
      quiet_for(3 * SUPERVISOR_PS);
      check(supervisor.pulses == pulses_before && configured_primary, "old reload does not reload again");
    end

    // An update whose image does not configure ends in the golden image
    $display("system: update with an image that does not configure");
    $fflush();
    make_image(1'b1, 24'h00_0000, 200, 8'h33, 1'b1);
    write_primary(ok);
    check(ok, "bad image erased, programmed and checked with request 0x0C");
    epoch_before     = epoch;
    pulses_before    = supervisor.pulses;
    fallbacks_before = fallbacks;
    payload[0] = 32'(image_length);
    payload[1] = image_crc();
    request(8'h0F, 2, status);
    check(status == 8'd0, "primary image accepts the trial reload of the written image");
    wait (configured === 1'b0);
    wait (configured === 1'b1);
    check(!configured_primary && loaded_address == 24'h0, "trial reload from the primary loads the golden image");
    wait (configured === 1'b0);
    wait (configured === 1'b1);
    check(!configured_primary && loaded_address == 24'h0, "golden image passes the trial on, the bad image falls back to address 0");
    if (device.fallback) check(fallbacks == fallbacks_before + 1 && supervisor.pulses == pulses_before + 2,
                               "one configuration fallback after two pulses");
    else check(fallbacks == fallbacks_before && supervisor.pulses == pulses_before + 3,
               "without the device fallback a third pulse loads address 0");
    await_epoch(epoch_before, 4_000_000_000, changed);
    check(changed && board_image == 0 && board_confirmed == 0, "golden image answers, primary no longer confirmed");
    check(boot_status() == 5'b10000, "no trial and no waiting reload after the failed update");
    pulses_before = supervisor.pulses;
    quiet_for((AUTOSTART + 5) * SECOND_PS);
    check(supervisor.pulses == pulses_before && configured && !configured_primary,
          "golden image stays after the failed update");

    // A good update from the golden image is loaded directly and confirmed
    $display("system: update from the golden image");
    $fflush();
    make_image(1'b1, 24'h00_0000, 250, 8'h44, 1'b0);
    write_primary(ok);
    check(ok, "new image erased, programmed and checked with request 0x0C");
    epoch_before  = epoch;
    payload[0] = 32'(image_length);
    payload[1] = image_crc() ^ 32'h1;
    request(8'h0F, 2, status);
    check(status == 8'd7, "reload with a wrong CRC-32 refused with status 7");
    payload[1] = image_crc();
    request(8'h0F, 2, status);
    check(status == 8'd0, "golden image accepts the trial reload");
    wait (configured === 1'b0);
    wait (configured === 1'b1);
    check(configured_primary && loaded_address == 24'h40_0000, "trial reload from the golden image loads the new primary");
    await_epoch(epoch_before, 2_000_000_000, changed);
    check(changed && board_image == 1 && board_confirmed == 0, "new primary image answers, not yet confirmed");
    check((boot_status() & 5'b01101) == 5'b00100, "confirmation window running (BOOT_STATUS bit 2)");
    payload[0] = 32'h434F_4E46;
    request(8'h0D, 1, status);
    query_epoch(arrived);
    check(status == 8'd0 && arrived && board_confirmed == 1, "request 0x0D confirms the new primary image");

    // A reload from the primary returns to the golden image, which starts the primary again
    $display("system: reload from the primary image, then the automatic start");
    $fflush();
    epoch_before = epoch;
    payload[0] = 32'd0;
    payload[1] = 32'd0;
    request(8'h0F, 2, status);
    check(status == 8'd0, "primary image accepts a reload with length 0");
    wait (configured === 1'b0);
    wait (configured === 1'b1);
    check(!configured_primary && loaded_address == 24'h0, "reload from the primary image loads the golden image");
    wait (configured === 1'b0);
    wait (configured === 1'b1);
    check(configured_primary && loaded_address == 24'h40_0000, "golden image starts the confirmed primary after the hold-off");

    // A trial that is never confirmed ends in the golden image
    $display("system: trial image never confirmed");
    $fflush();
    await_epoch(epoch_before, 2_000_000_000, changed);
    epoch_before  = epoch;
    pulses_before = supervisor.pulses;
    payload[0] = 32'(image_length);
    payload[1] = image_crc();
    request(8'h0F, 2, status);
    check(status == 8'd0, "primary image accepts a trial reload of its own region");
    wait (configured === 1'b0);
    wait (configured === 1'b1);
    check(!configured_primary, "trial reload from the primary loads the golden image");
    wait (configured === 1'b0);
    wait (configured === 1'b1);
    check(configured_primary && loaded_address == 24'h40_0000, "golden image passes the trial on to the primary");
    await_epoch(epoch, 2_000_000_000, changed);
    check(changed && board_image == 1 && (boot_status() & 5'b01101) == 5'b00100,
          "trial image answers and runs its confirmation window");
    wait (configured === 1'b0);
    check(supervisor.pulses == pulses_before + 3, "unconfirmed image holds the watchdog when its window ends");
    wait (configured === 1'b1);
    check(!configured_primary && loaded_address == 24'h0, "unconfirmed image returns to the golden image");
    await_epoch(epoch_before, 2_000_000_000, changed);
    check(changed && board_image == 0 && board_confirmed == 0 && boot_status() == 5'b10000,
          "golden image stays with the unconfirmed primary");

    // Two boards with their own identities, then a blank and a corrupt identity sector, each in
    // the primary and the golden image. The sector is rewritten before each reload.
    $display("system: board identities");
    $fflush();
    preload_identity(MAC_A, IP_A, 1'b0, 1'b0);
    reload_and_follow(32'(image_length), image_crc(), MAC_A, IP_A, ok);
    check(ok, "trial reload from the golden image reaches the primary image of board A");
    check_identity(1'b1, 1'b1, FALLBACK_MAC, FALLBACK_IP, "primary image of board A");
    payload[0] = 32'h434F_4E46;
    request(8'h0D, 1, status);
    check(status == 8'd0, "primary image of board A confirmed");
    reload_and_follow(32'd0, 32'd0, MAC_A, IP_A, ok);
    check(ok, "reload from the primary image reaches the golden image of board A");
    check_identity(1'b0, 1'b1, MAC_A, IP_A, "golden image of board A");

    preload_identity(MAC_B, IP_B, 1'b0, 1'b0);
    reload_and_follow(32'd0, 32'd0, MAC_B, IP_B, ok);
    check(ok, "reload from the golden image reaches the primary image of board B");
    check_identity(1'b1, 1'b1, MAC_A, IP_A, "primary image of board B");
    reload_and_follow(32'd0, 32'd0, MAC_B, IP_B, ok);
    check(ok, "reload from the primary image reaches the golden image of board B");
    check_identity(1'b0, 1'b1, MAC_B, IP_B, "golden image of board B");

    preload_identity(MAC_A, IP_A, 1'b1, 1'b0);
    reload_and_follow(32'd0, 32'd0, FALLBACK_MAC, FALLBACK_IP, ok);
    check(ok, "reload from the golden image reaches the primary image with a blank identity");
    check_identity(1'b1, 1'b0, MAC_B, IP_B, "primary image with a blank identity");
    reload_and_follow(32'd0, 32'd0, FALLBACK_MAC, FALLBACK_IP, ok);
    check(ok, "reload from the primary image reaches the golden image with a blank identity");
    check_identity(1'b0, 1'b0, FALLBACK_MAC, FALLBACK_IP, "golden image with a blank identity");

    preload_identity(MAC_B, IP_B, 1'b0, 1'b1);
    reload_and_follow(32'd0, 32'd0, FALLBACK_MAC, FALLBACK_IP, ok);
    check(ok, "reload from the golden image reaches the primary image with a corrupt identity");
    check_identity(1'b1, 1'b0, FALLBACK_MAC, FALLBACK_IP, "primary image with a corrupt identity");
    reload_and_follow(32'd0, 32'd0, FALLBACK_MAC, FALLBACK_IP, ok);
    check(ok, "reload from the primary image reaches the golden image with a corrupt identity");
    check_identity(1'b0, 1'b0, FALLBACK_MAC, FALLBACK_IP, "golden image with a corrupt identity");

    golden_record_cut();

    // Erases at the part's maximum times must not starve the watchdog. The region gets a mark
    // in every block first, so that an erase that did not happen cannot read back blank.
    // They run once, in the run with the device fallback, because they take most of the run time.
    if (device.fallback) begin
      $display("system: 64 KB block erase at the maximum time");
      $fflush();
      flash.maximum_times = 1'b1;
      for (int block = 0; block < 64; block++) begin
        flash.memory[24'h40_0000 + 24'(block * 65536)]         = 8'h00;
        flash.memory[24'h40_0000 + 24'(block * 65536 + 65535)] = 8'h00;
      end
      pulses_before  = supervisor.pulses;
      erases_before  = flash.block_erases;
      longest_gap_ps = 0;
      last_edge_ps   = $time;
      payload[0] = 32'h003F_0000;
      request(8'h09, 1, status);
      check_erased(32'h003F_0000, 16, blank);
      ok = status == 8'd0 && blank;
      check_erased(32'h003F_FFC0, 16, blank);
      ok &= blank && flash.block_erases == erases_before + 1;
      for (int i = 0; i < 65536; i++) ok &= flash.memory[24'h7F_0000 + 24'(i)] == 8'hFF;
      check(ok, "block erase completes and the block reads back blank");
      check(supervisor.pulses == pulses_before && configured && !configured_primary &&
            watchdog_gap() < SUPERVISOR_PS / 4,
            $sformatf("watchdog toggles through the block erase (longest gap %0d us, supervisor %0d us)",
                      watchdog_gap() / 1_000_000, SUPERVISOR_PS / 1_000_000));

      $display("system: erase of the whole primary region at the maximum time");
      $fflush();
      pulses_before  = supervisor.pulses;
      erases_before  = flash.block_erases;
      longest_gap_ps = 0;
      last_edge_ps   = $time;
      ok = 1'b1;
      for (int block = 0; block < 64; block++) begin
        payload[0] = 32'(block * 65536);
        request(8'h09, 1, status);
        ok &= status == 8'd0;
      end
      for (int block = 0; block < 64; block++) begin
        check_erased(32'(block * 65536), 4, blank);
        ok &= blank;
        check_erased(32'(block * 65536 + 65520), 4, blank);
        ok &= blank;
      end
      ok &= flash.block_erases == erases_before + 64;
      for (int i = 0; i < 4 << 20; i++) ok &= flash.memory[24'h40_0000 + 24'(i)] == 8'hFF;
      check(ok, "64 block erases complete and the region reads back blank");
      check(supervisor.pulses == pulses_before && configured && !configured_primary &&
            watchdog_gap() < SUPERVISOR_PS / 4,
            $sformatf("watchdog toggles through the region erase (longest gap %0d us, supervisor %0d us)",
                      watchdog_gap() / 1_000_000, SUPERVISOR_PS / 1_000_000));
      flash.maximum_times = 1'b0;
    end

    // Summary
    check(!pool_empty, "testbench had an instance for every configuration");
    check(flash.protocol_errors == 0, "flash model saw no protocol error");
    $display("system: %0d configurations, %0d fallbacks, %0d supervisor pulses",
             configurations, fallbacks, supervisor.pulses);
    $display("%0d passed, %0d failed", passed, failed);
    $fflush();
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #70_000_000_000;
    $display("  FAIL  system testbench timed out at %0t", $time);
    $fflush();
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fflush();
    $finish;
  end

endmodule
