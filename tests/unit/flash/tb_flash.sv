// Flash programmer and boot record testbench
`timescale 1ps/1ps
module tb_flash;

  localparam logic [47:0] BOARD_MAC = 48'h02_42_56_00_00_01;
  localparam logic [31:0] BOARD_IP  = 32'hC0A8_0A02;
  localparam logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_AA;
  localparam logic [31:0] HOST_IP   = 32'hC0A8_0A01;
  localparam int          SYS_HALF  = 4000;
  localparam int          HEARTBEAT = 4000;
  localparam int          SECOND    = 2500;
  localparam int          WINDOW    = 10;
  localparam int          IMAGES    = 8;
  localparam int          PRELOAD   = 126;
  localparam logic [23:0] RECORD    = 24'hFF_E000;
  localparam logic [23:0] IDENTITY  = 24'hFF_D000;
  localparam logic [47:0] MAC_A     = 48'h02_42_56_12_34_56;
  localparam logic [31:0] IP_A      = 32'h0A00_0117;
  localparam logic [47:0] MAC_B     = 48'h02_42_56_AB_CD_EF;
  localparam logic [31:0] IP_B      = 32'hAC10_2003;

  // Each configuration is a fresh instance, so every configuration-only flop starts from its
  // initial value. Instances 1, 5 and 6 are golden images, the others primary images.
  localparam bit PRIMARY [IMAGES] = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1};

  int passed = 0;
  int failed = 0;

  // clocks
  logic sys_clk = 1'b0;
  logic txc     = 1'b0;

  always #(SYS_HALF) sys_clk = ~sys_clk;
  always @(sys_clk) txc <= #(SYS_HALF / 2) sys_clk;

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

  // flash
  wire flash_sck, flash_cs_n, flash_mosi, flash_miso;

  spi_flash_model #(
    .PROGRAM_PS      (5_000_000),
    .SECTOR_ERASE_PS (20_000_000),
    .BLOCK_ERASE_PS  (40_000_000)
  ) flash (
    .sck  (flash_sck),
    .cs_n (flash_cs_n),
    .mosi (flash_mosi),
    .miso (flash_miso)
  );

  // images, one configured at a time
  int          active = -1;
  logic [7:0]  image_txd [IMAGES];
  logic [1:0]  image_tx_ctl [IMAGES];
  logic        image_sck [IMAGES];
  logic        image_cs_n [IMAGES];
  logic        image_mosi [IMAGES];
  logic        image_watchdog [IMAGES];
  logic        image_ready [IMAGES];
  logic        image_hold [IMAGES];
  logic        image_identity_ready [IMAGES];
  logic [79:0] image_identity [IMAGES];
  logic [4:0]  image_status [IMAGES];
  logic        sys_reset_pulse = 1'b0;

  for (genvar i = 0; i < IMAGES; i++) begin : g_image
    logic arst;
    logic rst;
    logic unused;

    assign arst = active != i || sys_reset_pulse;

    reset_sync sys_reset (.clk(sys_clk), .arst(arst), .rst(rst));

    control_port #(
      .MAC_ADDRESS       (BOARD_MAC),
      .IP_ADDRESS        (BOARD_IP),
      .IMAGE_PRIMARY     (PRIMARY[i]),
      .HEARTBEAT_CYCLES  (HEARTBEAT),
      .PHY_RESET_CYCLES  (100),
      .SECOND_CYCLES     (SECOND),
      .CONFIRM_SECONDS   (WINDOW),
      .AUTOSTART_SECONDS (WINDOW)
    ) port (
      .sys_clk, .sys_rst(rst), .rgmii_rx_clk(rxc), .rgmii_rxd_ddr, .rgmii_rx_ctl_ddr,
      .rgmii_txd_ddr(image_txd[i]), .rgmii_tx_ctl_ddr(image_tx_ctl[i]), .phy_reset_n(), .mdc(),
      .mdio_out(), .mdio_oe(), .mdio_in(1'b1), .rb_req(), .rb_write(), .rb_addr(), .rb_wdata(),
      .rb_ack(1'b0), .rb_err(1'b0), .rb_rdata(32'd0), .rb_late_ack(1'b0), .cap_rd_req(), .cap_rd_addr(), .cap_rd_valid(1'b0),
      .cap_rd_data(64'd0), .watchdog_toggle(image_watchdog[i]), .soft_reset_request(),
      .flash_cs_n(image_cs_n[i]), .flash_mosi(image_mosi[i]), .flash_miso(flash_miso)
    );

    assign image_sck[i]   = port.flash.shifter.clock_pin.MCLK;
    assign image_ready[i] = port.boot_ready;
    assign image_hold[i]  = port.watchdog_hold;
    assign image_identity_ready[i] = port.flash.identity_ready;
    assign image_identity[i]       = {port.flash.board_mac, port.flash.board_ip};
    assign image_status[i]         = port.flash.boot_status;
  end

  assign rgmii_txd_ddr    = active >= 0 ? image_txd[active] : 8'd0;
  assign rgmii_tx_ctl_ddr = active >= 0 ? image_tx_ctl[active] : 2'd0;
  assign flash_sck        = active >= 0 ? image_sck[active] : 1'b0;
  assign flash_cs_n       = active >= 0 ? image_cs_n[active] : 1'b1;
  assign flash_mosi       = active >= 0 ? image_mosi[active] : 1'b0;

  // watchdog edges of the configured image
  logic   watchdog;
  logic   last_watchdog = 1'b0;
  int     toggles = 0;
  longint last_toggle = 0;

  assign watchdog = active >= 0 ? image_watchdog[active] : 1'b0;

  always @(posedge sys_clk) begin
    if (watchdog !== last_watchdog) begin
      toggles++;
      last_toggle = $time;
    end
    last_watchdog = watchdog;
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

  // CRC-32 as zlib computes it
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++) c = (c[0] ^ data[i]) ? {1'b0, c[31:1]} ^ 32'hEDB8_8320 : {1'b0, c[31:1]};
    return c;
  endfunction

  // Write a boot record entry straight into the flash array
  task automatic put_entry(input logic [23:0] at, input logic [31:0] epoch, input logic [31:0] flags,
                           input logic [31:0] length, input logic [31:0] image_crc, input logic [31:0] number);
    logic [7:0]  bytes [32];
    logic [31:0] c;
    for (int i = 0; i < 32; i++) bytes[i] = 8'h00;
    for (int i = 0; i < 4; i++) begin
      bytes[i]      = epoch[8 * (3 - i) +: 8];
      bytes[4 + i]  = flags[8 * (3 - i) +: 8];
      bytes[8 + i]  = length[8 * (3 - i) +: 8];
      bytes[12 + i] = image_crc[8 * (3 - i) +: 8];
      bytes[16 + i] = number[8 * (3 - i) +: 8];
    end
    c = '1;
    for (int i = 0; i < 28; i++) c = crc_step(c, bytes[i]);
    c = ~c;
    for (int i = 0; i < 4; i++) bytes[28 + i] = c[8 * (3 - i) +: 8];
    for (int i = 0; i < 32; i++) flash.memory[at + 24'(i)] = bytes[i];
  endtask

  // Write the board identity sector, blank or with a corrupt CRC-32 if asked
  task automatic put_identity(input logic [47:0] mac, input logic [31:0] ip, input bit blank, input bit corrupt);
    logic [7:0]  bytes [16];
    logic [31:0] c;
    for (int i = 0; i < 6; i++) bytes[i] = mac[8 * (5 - i) +: 8];
    for (int i = 0; i < 4; i++) bytes[6 + i] = ip[8 * (3 - i) +: 8];
    bytes[10] = 8'h00;
    bytes[11] = 8'h00;
    c = '1;
    for (int i = 0; i < 12; i++) c = crc_step(c, bytes[i]);
    c = ~c;
    if (corrupt) c ^= 32'h0000_0001;
    for (int i = 0; i < 4; i++) bytes[12 + i] = c[8 * (3 - i) +: 8];
    for (int i = 0; i < 4096; i++) flash.memory[IDENTITY + 24'(i)] = 8'hFF;
    if (!blank) for (int i = 0; i < 16; i++) flash.memory[IDENTITY + 24'(i)] = bytes[i];
  endtask

  // Wait for the identity of an image after its reset ends and check the addresses it took
  // The identity must be ready within 20 us of the reset, long before the boot record is written.
  task automatic check_identity(input int image, input logic [47:0] mac, input logic [31:0] ip,
                                input bit from_flash, input string name);
    check(image_identity_ready[image] && identity_delay >= 0 && identity_delay < 20_000_000,
          $sformatf("%s: identity ready %0d ns after the reset", name, identity_delay / 1000));
    check(image_identity[image] == {mac, ip} && image_status[image][4] == from_flash,
          $sformatf("%s: MAC %012h, IP %08h, BOOT_STATUS bit 4 %0d", name, image_identity[image][79:32],
                    image_identity[image][31:0], image_status[image][4]));
  endtask

  // Read a field of a boot record entry from the flash array
  function automatic logic [31:0] entry_field(input int slot, input int field);
    logic [23:0] at;
    at = RECORD + 24'(32 * slot + 4 * field);
    return {flash.memory[at], flash.memory[at + 1], flash.memory[at + 2], flash.memory[at + 3]};
  endfunction

  function automatic logic entry_valid(input int slot);
    logic [31:0] c;
    c = '1;
    for (int i = 0; i < 28; i++) c = crc_step(c, flash.memory[RECORD + 24'(32 * slot + i)]);
    return ~c == entry_field(slot, 7);
  endfunction

  // frame building
  logic [31:0] payload [0:255];
  logic [31:0] epoch = '0;

  `include "sim/rgmii/udp_request.svh"

  task automatic build_request(input logic [7:0] opcode, input logic [31:0] sequence_number, input int words);
    build_udp_header(BOARD_MAC, BOARD_IP, opcode, sequence_number, epoch, words);
    for (int i = 0; i < words; i++) put32(58 + 4 * i, payload[i]);
  endtask

  int seen = 0;

  function automatic logic [7:0]  reply_status();          return host.receive_frame[54]; endfunction
  function automatic logic [15:0] reply_words();           return {host.receive_frame[56], host.receive_frame[57]}; endfunction
  function automatic logic [31:0] reply_word(input int i); return got32(58 + 4 * i); endfunction

  task automatic wait_frame(output logic arrived, input int timeout_cycles);
    arrived = 1'b0;
    for (int i = 0; i < timeout_cycles; i++) begin
      @(posedge sys_clk);
      if (host.receive_count != seen) begin
        seen    = host.receive_count;
        arrived = 1'b1;
        break;
      end
    end
  endtask

  // Send a request and wait for the response with its sequence number
  logic [31:0] sequence_number = 32'd500;
  logic [7:0]  status;
  logic        arrived;

  task automatic request(input logic [7:0] opcode, input int words, input int timeout_cycles = 40000);
    sequence_number++;
    build_request(opcode, sequence_number, words);
    host.send(1'b0, -1);
    wait_frame(arrived, timeout_cycles);
    status = 8'hFF;
    if ($test$plusargs("verbose"))
      $display("    request %02h sequence %0d: arrived %0d, op %02h, sequence %0d, status %0d, words %0d at %0t",
               opcode, sequence_number, arrived, host.receive_frame[45], got32(46), reply_status(), reply_words(),
               $time);
    if (arrived && host.receive_frame[45] == (opcode | 8'h80) && got32(46) == sequence_number) begin
      status = reply_status();
      if (got32(50) != epoch) begin
        failed++;
        $display("  FAIL  response to opcode %02h carries epoch %0d, expected %0d", opcode, got32(50), epoch);
      end
    end
  endtask

  task automatic epoch_query(output logic [31:0] words [3], output logic answered);
    sequence_number++;
    build_request(8'h00, sequence_number, 0);
    host.send(1'b0, -1);
    wait_frame(answered, 20000);
    for (int i = 0; i < 3; i++) words[i] = answered ? reply_word(i) : 32'hDEAD_DEAD;
  endtask

  // Start the next configuration, wait for its boot record update and query its epoch
  longint identity_delay;

  task automatic start(input int image);
    longint begin_time;
    active         = image;
    begin_time     = $time;
    identity_delay = -1;
    for (int i = 0; i < 400_000 && !image_ready[image]; i++) begin
      @(posedge sys_clk);
      if (identity_delay < 0 && image_identity_ready[image]) identity_delay = $time - begin_time;
    end
  endtask

  logic [31:0] boot_words [3];

  task automatic configure(input int image);
    logic answered;
    start(image);
    epoch_query(boot_words, answered);
    epoch = boot_words[0];
    $display("flash: configuration %0d (%0s image), epoch %0d, confirmed %0d", image,
             PRIMARY[image] ? "primary" : "golden", boot_words[0], boot_words[2]);
  endtask

  // Watch the watchdog for a number of heartbeat periods
  task automatic watch(input int periods, output int edges);
    int first;
    first = toggles;
    repeat (periods * HEARTBEAT) @(posedge sys_clk);
    edges = toggles - first;
  endtask

  logic [31:0] pattern [128];
  logic [31:0] image_crc;
  logic [31:0] words [3];
  int          edges;
  int          programs;
  int          erases;
  longint      answer_time;

  initial begin
    $display("flash: starting");

    // Fill most of record sector 0, so the configurations below wrap to sector 1
    #1;
    for (int n = 0; n < PRELOAD; n++) put_entry(RECORD + 24'(32 * n), 32'(n + 1), 32'd0, 32'd0, 32'd0, 32'(n));
    if ($test$plusargs("plant_bad_entry")) begin
      $display("flash: planting a corrupt newest entry");
      flash.memory[RECORD + 24'(32 * (PRELOAD - 1) + 2)] ^= 8'h10;
    end

    // first configuration, primary image, with the build's addresses in the identity sector
    put_identity(BOARD_MAC, BOARD_IP, 1'b0, 1'b0);
    configure(0);
    check_identity(0, BOARD_MAC, BOARD_IP, 1'b1, "identity sector read");
    check(epoch == 32'(PRELOAD + 1), "boot epoch advanced from the newest entry of the record");
    if ($test$plusargs("verbose"))
      for (int n = PRELOAD - 1; n < PRELOAD + 2; n++)
        $display("    entry %0d: %08h %08h %08h %08h %08h %08h %08h %08h", n, entry_field(n, 0), entry_field(n, 1),
                 entry_field(n, 2), entry_field(n, 3), entry_field(n, 4), entry_field(n, 5), entry_field(n, 6),
                 entry_field(n, 7));
    check(entry_valid(PRELOAD) && entry_field(PRELOAD, 0) == epoch && entry_field(PRELOAD, 4) == 32'(PRELOAD),
          "configuration entry written and read back in the next free slot");

    $display("flash: erase, program, read back and check");
    payload[0] = 32'h0000_0000;
    request(8'h09, 1);
    check(status == 0 && flash.block_erases == 1, "erase of block 0 of the primary region");
    check(entry_valid(PRELOAD + 1) && entry_field(PRELOAD + 1, 1) == 0,
          "first erase writes an entry with the flags clear");
    for (int i = 0; i < 128; i++) pattern[i] = {8'(i), 8'hA5, 8'(i * 3), 8'(255 - i)};
    image_crc = '1;
    for (int i = 0; i < 128; i++)
      for (int b = 3; b >= 0; b--) image_crc = crc_step(image_crc, pattern[i][8 * b +: 8]);
    image_crc = ~image_crc;
    for (int page = 0; page < 2; page++) begin
      payload[0] = 32'(page * 256);
      for (int i = 0; i < 64; i++) payload[1 + i] = pattern[64 * page + i];
      request(8'h0A, 65);
      check(status == 0, $sformatf("program of page %0d", page));
    end
    check(flash.memory[24'h40_0000] == 8'h00 && flash.memory[24'h40_0103] == 8'hBF,
          "pages reach the primary region of the flash");
    payload[0] = 32'h0000_0000;
    payload[1] = 32'd128;
    request(8'h0B, 2, 100000);
    begin
      logic same;
      same = arrived && reply_words() == 16'd128;
      for (int i = 0; i < 128; i++) same &= reply_word(i) == pattern[i];
      check(status == 0 && same, "read back of both pages");
    end
    payload[0] = 32'h0000_0000;
    payload[1] = 32'd512;
    request(8'h0C, 2);
    check(status == 0 && reply_words() == 1 && reply_word(0) == image_crc, "CRC-32 check over both pages");
    payload[0] = 32'h00BF_E000 + 32'(32 * PRELOAD);
    payload[1] = 32'd8;
    request(8'h0B, 2);
    check(status == 0 && reply_word(0) == epoch && reply_word(4) == 32'(PRELOAD),
          "boot record readable through request 0x0B");

    $display("flash: writes outside the primary region");
    programs = flash.programs;
    erases   = flash.block_erases;
    payload[0] = 32'h0040_0000;
    request(8'h09, 1);
    check(status == 4, "erase past the primary region refused");
    payload[0] = 32'h0000_1000;
    request(8'h09, 1);
    check(status == 4, "erase of a misaligned block refused");
    payload[0] = 32'h0040_0000;
    request(8'h0A, 65);
    check(status == 4, "program past the primary region refused");
    payload[0] = 32'h00BF_E000;
    request(8'h0A, 65);
    check(status == 4, "program of the boot record refused");
    payload[0] = 32'h0000_0080;
    request(8'h0A, 65);
    check(status == 4, "program of a misaligned page refused");
    check(flash.programs == programs && flash.block_erases == erases, "refused requests leave the flash alone");

    $display("flash: reload");
    payload[0] = 32'd512;
    payload[1] = image_crc ^ 32'h1;
    request(8'h0F, 2);
    check(status == 7, "reload with a wrong CRC-32 refused with status 7");
    watch(3, edges);
    check(edges >= 2, "watchdog still toggles after the refused reload");
    payload[1] = image_crc;
    request(8'h0F, 2);
    answer_time = $time;
    check(status == 0 && image_hold[0] == 1'b0, "reload answered before the watchdog hold");
    repeat (200) @(posedge sys_clk);
    check(image_hold[0] == 1'b1, "watchdog hold set once the response has left the MAC");
    check(entry_field(0 + 0, 0) != 32'hFFFF_FFFF, "record sector 0 kept");
    check(entry_valid(128) && entry_field(128, 1) == 32'd2 && entry_field(128, 2) == 32'd512 &&
          entry_field(128, 3) == image_crc, "trial entry written to sector 1 after sector 0 filled");
    epoch_query(words, arrived);
    check(!arrived, "epoch query dropped after the reload");
    watch(4, edges);
    check(edges == 0, "watchdog held after the reload");

    // golden image sees the trial flag, and a corrupt identity sector
    put_identity(MAC_A, IP_A, 1'b0, 1'b1);
    start(1);
    $display("flash: configuration 1 (golden image) after a trial");
    check_identity(1, BOARD_MAC, BOARD_IP, 1'b0, "identity with a bad CRC-32 falls back");
    check(image_ready[1] && image_hold[1], "golden image configured and holding for the trial");
    check(entry_valid(129) && entry_field(129, 0) == 32'(PRELOAD + 2) && entry_field(129, 1) == 0,
          "golden image clears the trial flag under a new epoch");
    epoch = 32'(PRELOAD + 2);
    epoch_query(words, arrived);
    check(!arrived, "golden image reloads at once after a trial");
    watch(3, edges);
    check(edges == 0, "golden image holds the watchdog for the trial");

    // new primary image that is never confirmed, on a blank identity sector
    put_identity(MAC_A, IP_A, 1'b1, 1'b0);
    configure(2);
    check_identity(2, BOARD_MAC, BOARD_IP, 1'b0, "blank identity sector falls back");
    check(epoch == 32'(PRELOAD + 3) && boot_words[2] == 0, "primary image starts unconfirmed under the next epoch");
    payload[0] = 32'h0000_8002;
    payload[1] = 32'd2;
    request(8'h01, 2);
    check(status == 0 && reply_word(0) == 32'h4 && reply_word(1) > 0 && reply_word(1) <= WINDOW,
          "BOOT_STATUS shows the window and CONFIRM_SECONDS counts down");
    watch(2, edges);
    check(edges >= 1, "watchdog toggles inside the window");
    repeat (WINDOW * SECOND) @(posedge sys_clk);
    watch(3, edges);
    check(edges == 0, "watchdog held when the window ends unconfirmed");
    epoch_query(words, arrived);
    check(arrived, "requests still answered after the window");

    // same image configured again, confirmed once
    configure(3);
    check(epoch == 32'(PRELOAD + 4) && boot_words[2] == 0, "primary image configured again unconfirmed");
    payload[0] = 32'h1234_5678;
    request(8'h0D, 1);
    check(status == 3, "confirm with a wrong word is malformed");
    payload[0] = 32'h434F_4E46;
    request(8'h0D, 1);
    check(status == 0, "confirm inside the window");
    payload[0] = 32'h434F_4E46;
    request(8'h0D, 1);
    check(status == 8, "second confirm refused with status 8");
    repeat (WINDOW * SECOND) @(posedge sys_clk);
    watch(3, edges);
    check(edges >= 2, "watchdog keeps toggling past the window after the confirm");

    // confirmed image needs no window
    put_identity(BOARD_MAC, BOARD_IP, 1'b0, 1'b0);
    configure(4);
    check(epoch == 32'(PRELOAD + 5) && boot_words[2] == 1, "confirmed flag survives the next configuration");

    // golden image with a confirmed primary image waits, then starts it
    configure(5);
    check(epoch == 32'(PRELOAD + 6), "golden image configured under the next epoch");
    epoch_query(words, arrived);
    check(arrived && words[2] == 1 && image_status[5] == 5'b11001,
          "golden image answers during the automatic start hold-off, BOOT_STATUS bits 4, 3 and 0 set");
    repeat (WINDOW * SECOND) @(posedge sys_clk);
    epoch_query(words, arrived);
    check(!arrived, "golden image reloads into the confirmed primary image after the hold-off");

    // a read during the hold-off leaves the reload waiting, and a write keeps the golden image
    configure(6);
    payload[0] = 32'h0000_8002;
    payload[1] = 32'd1;
    request(8'h01, 2);
    check(status == 0 && reply_word(0) == 32'h19 && image_status[6][3],
          "BOOT_STATUS read during the hold-off shows bit 3 and leaves the reload waiting");
    payload[0] = 32'h0000_8008;
    payload[1] = 32'd1;
    payload[2] = 32'd0;
    request(8'h02, 3);
    check(status == 0 && !image_status[6][3], "register write cancels the automatic start");
    repeat (WINDOW * SECOND) @(posedge sys_clk);
    epoch_query(boot_words, arrived);
    watch(2, edges);
    check(arrived && edges >= 1, "golden image stays after the cancelled automatic start");

    // another board's identity, kept through a sys_clk reset without a second read
    put_identity(MAC_B, IP_B, 1'b0, 1'b0);
    start(7);
    check_identity(7, MAC_B, IP_B, 1'b1, "second board identity read");
    sys_reset_pulse = 1'b1;
    repeat (4) @(posedge sys_clk);
    check(!image_identity_ready[7], "identity ready drops in a sys_clk reset");
    sys_reset_pulse = 1'b0;
    put_identity(MAC_A, IP_A, 1'b0, 1'b0);
    repeat (8) @(posedge sys_clk);
    check(image_identity_ready[7] && image_identity[7] == {MAC_B, IP_B},
          "identity kept and ready within 8 cycles of a sys_clk reset");
    begin
      logic steady;
      steady = 1'b1;
      repeat (2000) begin
        @(posedge sys_clk);
        steady &= image_identity_ready[7] && image_identity[7] == {MAC_B, IP_B};
      end
      check(steady, "identity not read again after a sys_clk reset, and stable while ready");
    end

    check(flash.protocol_errors == 0, "no command reached the flash while it was busy or unprepared");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd60_000_000_000);
    $display("flash: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
