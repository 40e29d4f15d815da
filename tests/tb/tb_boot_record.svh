  // Boot record after a cut entry
  localparam logic [23:0] BOOT_RECORD_BASE = 24'hFF_E000;
  localparam int          BOOT_SLOTS       = 128;
  localparam logic [31:0] CONFIRM_WORD     = 32'h434F_4E46;
  localparam longint      CUT_STOP_PS      = 64'd10_000_000;

  // Record history of a primary image loaded for its trial, written before the image starts
  localparam logic [31:0] HISTORY_EPOCH    = 32'd13;
  localparam logic [31:0] HISTORY_NUMBER   = 32'd23;
  localparam logic [31:0] HISTORY_LENGTH   = 32'd1_927_725;
  localparam logic [31:0] HISTORY_CRC      = 32'h5EC1_A7B3;

  typedef struct packed {
    logic        free;
    logic        valid;
    logic [31:0] epoch;
    logic [31:0] flags;
    logic [31:0] length;
    logic [31:0] image_crc;
    logic [31:0] number;
    logic [63:0] reserved;
  } boot_entry_t;

  function automatic logic [31:0] record_crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++) c = (c[0] ^ data[i]) ? {1'b0, c[31:1]} ^ 32'hEDB8_8320 : {1'b0, c[31:1]};
    return c;
  endfunction

  function automatic logic [23:0] slot_address(input int slot, input int position);
    return BOOT_RECORD_BASE + 24'(32 * slot + position);
  endfunction

  function automatic logic [31:0] record_word(input int slot, input int position);
    return {flash.memory[slot_address(slot, position)], flash.memory[slot_address(slot, position + 1)],
            flash.memory[slot_address(slot, position + 2)], flash.memory[slot_address(slot, position + 3)]};
  endfunction

  // Decode one 32-byte slot, counting both sectors as slots 0 to 255
  function automatic boot_entry_t read_entry(input int slot);
    boot_entry_t entry;
    logic [31:0] sum;
    entry.free = 1'b1;
    sum = '1;
    for (int i = 0; i < 32; i++) begin
      if (flash.memory[slot_address(slot, i)] != 8'hFF) entry.free = 1'b0;
      if (i < 28) sum = record_crc_byte(sum, flash.memory[slot_address(slot, i)]);
    end
    entry.epoch     = record_word(slot, 0);
    entry.flags     = record_word(slot, 4);
    entry.length    = record_word(slot, 8);
    entry.image_crc = record_word(slot, 12);
    entry.number    = record_word(slot, 16);
    entry.reserved  = {record_word(slot, 20), record_word(slot, 24)};
    entry.valid     = !entry.free && record_word(slot, 28) == ~sum;
    return entry;
  endfunction

  task automatic write_entry(input int slot, input logic [31:0] epoch, input logic [31:0] flags,
                             input logic [31:0] length, input logic [31:0] image_crc, input logic [31:0] number);
    logic [7:0]  bytes [32];
    logic [31:0] fields [8];
    logic [31:0] sum;
    fields = '{epoch, flags, length, image_crc, number, 32'd0, 32'd0, 32'd0};
    sum = '1;
    for (int i = 0; i < 28; i++) begin
      bytes[i] = fields[i / 4][8 * (3 - i % 4) +: 8];
      sum = record_crc_byte(sum, bytes[i]);
    end
    for (int i = 0; i < 4; i++) bytes[28 + i] = ~sum >> (8 * (3 - i));
    for (int i = 0; i < 32; i++) flash.memory[slot_address(slot, i)] = bytes[i];
  endtask

  // Preload the record of an update: old confirmed image, first erase, trial, golden configuration
  initial if ($test$plusargs("boot_record")) begin
    #1;
    write_entry(0, HISTORY_EPOCH - 2, 32'd1, 32'd1_927_725, 32'h0C4A_19E2, HISTORY_NUMBER - 3);
    write_entry(1, HISTORY_EPOCH - 1, 32'd0, 32'd0, 32'd0, HISTORY_NUMBER - 2);
    write_entry(2, HISTORY_EPOCH - 1, 32'd2, HISTORY_LENGTH, HISTORY_CRC, HISTORY_NUMBER - 1);
    write_entry(3, HISTORY_EPOCH, 32'd0, HISTORY_LENGTH, HISTORY_CRC, HISTORY_NUMBER);
    $display("tb: boot record preloaded with 4 entries, the last one unconfirmed");
  end

  // Find the current entry: the valid entry with the highest number, compared as a serial number
  // Every entry number that is found twice counts as a failure, because the current entry is
  // then not defined.
  task automatic decode_record(input string when, output boot_entry_t current, output int current_slot);
    boot_entry_t entry, seen [$];
    int          seen_slot [$];
    string       map;
    int          last;
    current = '0;
    current_slot = -1;

    // show which slots are used
    for (int sector = 0; sector < 2; sector++) begin
      map  = "";
      last = -1;
      for (int slot = 0; slot < BOOT_SLOTS; slot++) if (!read_entry(BOOT_SLOTS * sector + slot).free) last = slot;
      for (int slot = 0; slot <= last; slot++) begin
        entry = read_entry(BOOT_SLOTS * sector + slot);
        map = {map, entry.free ? "." : entry.valid ? "v" : "x"};
      end
      $display("tb: %s: record sector %0d slots [%s] (v valid, x invalid, . free)", when, sector, map);
    end

    // judge every valid entry
    for (int slot = 0; slot < 2 * BOOT_SLOTS; slot++) begin
      entry = read_entry(slot);
      if (!entry.valid) continue;
      reg_checks++;
      if (entry.reserved != 64'd0) begin
        $display("ERROR: %s: entry in slot %0d has bytes 20 to 27 = %016h, not zero", when, slot, entry.reserved);
        reg_fails++;
      end
      foreach (seen[i]) if (seen[i].number == entry.number) begin
        $display("ERROR: %s: entry number %0d is written in slot %0d and in slot %0d", when, entry.number,
                 seen_slot[i], slot);
        reg_fails++;
      end
      if (current_slot < 0 || $signed(entry.number - current.number) > 0) begin
        current      = entry;
        current_slot = slot;
      end
      seen.push_back(entry);
      seen_slot.push_back(slot);
    end
    if (current_slot < 0) begin
      $display("ERROR: %s: the boot record holds no valid entry", when);
      reg_fails++;
    end else begin
      $display("tb: %s: current entry in slot %0d: epoch %0d, flags %0d, length %0d, CRC-32 %08h, number %0d",
               when, current_slot, current.epoch, current.flags, current.length, current.image_crc,
               current.number);
    end
  endtask

  // Compare the current entry with the fields that it must carry
  task automatic check_entry(input string when, input boot_entry_t entry, input logic [31:0] epoch,
                             input logic [31:0] flags, input logic [31:0] number);
    reg_checks++;
    if (entry.epoch != epoch || entry.flags != flags || entry.length != HISTORY_LENGTH ||
        entry.image_crc != HISTORY_CRC || entry.number != number) begin
      $display("ERROR: %s: current entry has epoch %0d flags %0d length %0d CRC-32 %08h number %0d, expected epoch %0d flags %0d length %0d CRC-32 %08h number %0d",
               when, entry.epoch, entry.flags, entry.length, entry.image_crc, entry.number, epoch, flags,
               HISTORY_LENGTH, HISTORY_CRC, number);
      reg_fails++;
    end
  endtask

  // Read BOOT_EPOCH and BOOT_STATUS through the control port and compare them
  task automatic check_boot_state(input string when, input logic [31:0] epoch, input logic [3:0] status);
    logic [7:0]  response;
    logic [31:0] board_epoch, board_status;
    bit          arrived;
    net_payload[0] = 32'h0000_8001;
    net_payload[1] = 32'd2;
    net_sequence++;
    epoch_request(8'h01, net_sequence, 2, epoch, epoch, response, arrived);
    board_epoch  = got32(58);
    board_status = got32(62);
    $display("tb: %s: BOOT_EPOCH %0d, BOOT_STATUS %02h", when, board_epoch, board_status);
    reg_checks++;
    if (!arrived || response != 8'd0 || board_epoch != epoch || board_status[3:0] != status) begin
      $display("ERROR: %s: BOOT_EPOCH %0d BOOT_STATUS %02h (status %0d, answered %0d), expected epoch %0d and status bits 3:0 = %01h",
               when, board_epoch, board_status, response, arrived, epoch, status);
      reg_fails++;
    end
  endtask

  // Stop the oscillator as a page program starts on the flash pins
  // The selection after a write enable carries the program or an erase. Its first three bits
  // are zero only for the page program (0x02), so the stop is placed there, inside the command.
  bit         cut_armed = 1'b0;
  bit         cut_placed = 1'b0;
  longint     cut_time = 0;
  int         selection_bits = 0;
  logic [7:0] selection_command = '0;
  logic [7:0] previous_command = '0;
  int         cut_bits = 0;
  logic [7:0] cut_command = '0;

  always @(negedge flash_cs_n) selection_bits = 0;

  always @(posedge flash_sck) if (!flash_cs_n) begin
    if (selection_bits < 8) selection_command = {selection_command[6:0], flash_mosi};
    selection_bits++;
    if (cut_armed && previous_command == 8'h06 && selection_bits == 3 && selection_command[2:0] == 3'b000) begin
      osc_run    = 1'b0;
      cut_armed  = 1'b0;
      cut_placed = 1'b1;
      cut_time   = longint'($time);
    end
  end

  always @(posedge flash_cs_n) begin
    if (cut_placed && cut_bits == 0) begin
      cut_bits    = selection_bits;
      cut_command = selection_command;
    end
    previous_command = selection_bits >= 8 ? selection_command : 8'hFF;
  end

  // Configure the device again and take the new epoch
  // Each query waits 160 us, because one that arrives during the record scan is answered only
  // after it, and a second query sent meanwhile would take the first one's late response.
  task automatic configure_device(input logic [31:0] old_epoch, output logic [31:0] new_epoch);
    bit arrived;
`ifdef TB_NETLIST
    $display("ERROR: a configuration needs the control port's reconfigure net, which a netlist does not keep");
    errors++;
`else
    $display("tb: the device configures again at %0t ns", $time / 1000);
    force dut.port.reconfigure = 1'b1;
    force dut.sys_soft_rst = 1'b1;
    #1_000_000;
    release dut.port.reconfigure;
    release dut.sys_soft_rst;
`endif
    arrived = 1'b0;
    for (int attempt = 0; attempt < 20 && !arrived; attempt++) query_epoch(new_epoch, arrived, 20000);
    $display("tb: epoch %0d after the configuration, %0d before", new_epoch, old_epoch);
    reg_checks++;
    if (!arrived || new_epoch != old_epoch + 32'd1) begin
      $display("ERROR: epoch query after the configuration gave %0d (answered %0d), expected %0d", new_epoch,
               arrived, old_epoch + 32'd1);
      reg_fails++;
    end
  endtask

  // boot_record_cut
  task automatic boot_record_cut();
    boot_entry_t current, confirm_entry;
    int          slot, programs, flash_errors, command_bits;
    logic [31:0] epoch, first_epoch, second_epoch, third_epoch, cut_sequence;
    logic [7:0]  status;
    bit          arrived, reached;

    // check the state that the configuration left
    query_epoch(epoch, arrived);
    $display("tb: boot record cut, epoch %0d", epoch);
    decode_record("after the first configuration", current, slot);
    check_entry("after the first configuration", current, HISTORY_EPOCH + 32'd1, 32'd0, HISTORY_NUMBER + 32'd1);
    check_boot_state("in the confirmation window", HISTORY_EPOCH + 32'd1, 4'h4);
    programs     = flash.programs;
    flash_errors = flash.protocol_errors;

    // confirm, and stop the oscillator as the entry's program starts
    net_payload[0] = CONFIRM_WORD;
    net_sequence++;
    cut_sequence = net_sequence;
    build_request(8'h0D, cut_sequence, 1);
    put32(50, epoch);
    cut_armed = 1'b1;
    host.send(1'b0, -1);
    for (int step = 0; step < 200000 && !cut_placed; step++) #10000;
    cut_armed = 1'b0;
    reg_checks++;
    if (!cut_placed) begin
      $display("ERROR: no page program started on the flash pins within 2 ms of the confirm, so the stop was not placed");
      reg_fails++;
      return;
    end
    $display("tb: oscillator stopped at %0t ns, inside the first command byte after a write enable", cut_time / 1000);
    wait_reset(1, 1'b1, reached);
    wait_until(cut_time + CUT_STOP_PS);
    osc_run = 1'b1;
    if (reached) wait_reset(1, 1'b0, reached);
    if (reached) begin
      $display("tb: sys_clk reset ended at %0t ns", $time / 1000);
      access_after_reset("sys_clk");
    end
    $display("tb: the cut selection carried %0d bits, command bits %08b", cut_bits, cut_command);
    command_bits = cut_bits < 8 ? cut_bits : 8;
    reg_checks++;
    if (cut_bits < 3 || cut_bits >= 32 || flash.programs != programs ||
        (cut_command & 8'((1 << command_bits) - 1)) != 8'(8'h02 >> (8 - command_bits))) begin
      $display("ERROR: the cut selection carried %0d bits (%08b) and %0d programs ran, not a page program cut before its data",
               cut_bits, cut_command, flash.programs - programs);
      reg_fails++;
    end
    flash_errors = flash.protocol_errors;
    wait_frame(arrived, 2000);
    if (arrived) $display("tb: a frame arrived after the cut, opcode %02h sequence %0d", host.receive_frame[45], got32(46));
    host.receive_errors = 0;

    // send the confirm again unchanged, then as a new request
    epoch_request(8'h0D, cut_sequence, 1, epoch, epoch, status, arrived);
    $display("tb: confirm sent again unchanged, status %0d", status);
    reg_checks++;
    if (!arrived || status != 8'd2) begin
      $display("ERROR: the confirm sent again unchanged gave status %0d (answered %0d), expected 2", status, arrived);
      reg_fails++;
    end
    net_payload[0] = CONFIRM_WORD;
    net_sequence++;
    epoch_request(8'h0D, net_sequence, 1, epoch, epoch, status, arrived);
    $display("tb: confirm as a new request, status %0d", status);
    reg_checks++;
    if (!arrived || status != 8'd0) begin
      $display("ERROR: the confirm as a new request gave status %0d (answered %0d), expected 0", status, arrived);
      reg_fails++;
    end
    check_boot_state("after the confirm", epoch, 4'h1);
    decode_record("after the confirm", confirm_entry, slot);
    check_entry("after the confirm", confirm_entry, epoch, 32'd1, HISTORY_NUMBER + 32'd2);

    // the next configuration must find the confirmed entry
    first_epoch = epoch;
    configure_device(first_epoch, second_epoch);
    check_boot_state("after the configuration", first_epoch + 32'd1, 4'h1);
    decode_record("after the configuration", current, slot);
    check_entry("after the configuration", current, first_epoch + 32'd1, 32'd1, confirm_entry.number + 32'd1);

    // a further configuration takes the next entry number again
    configure_device(second_epoch, third_epoch);
    check_boot_state("after a further configuration", first_epoch + 32'd2, 4'h1);
    decode_record("after a further configuration", current, slot);
    check_entry("after a further configuration", current, first_epoch + 32'd2, 32'd1, confirm_entry.number + 32'd2);

    reg_checks++;
    if (flash.protocol_errors != flash_errors) begin
      $display("ERROR: the flash model counted %0d protocol errors after the cut", flash.protocol_errors - flash_errors);
      reg_fails++;
    end
  endtask
