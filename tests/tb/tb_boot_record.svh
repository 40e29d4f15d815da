  // Boot record after a cut entry
  localparam logic [31:0] CONFIRM_WORD     = 32'h434F_4E46;
  localparam longint      CUT_STOP_PS      = 64'd10_000_000;

  // A confirm polls, reads the slot, programs and reads back at the unscaled flash clock, so its
  // response is awaited for 160 us.
  localparam int          FLASH_STEPS      = 20000;

  // Record history of a primary image loaded for its trial, written before the image starts
  localparam logic [31:0] HISTORY_EPOCH    = 32'd13;
  localparam logic [31:0] HISTORY_NUMBER   = 32'd23;
  localparam logic [31:0] HISTORY_LENGTH   = 32'd1_927_725;
  localparam logic [31:0] HISTORY_CRC      = 32'h5EC1_A7B3;

`include "sim/flash/boot_record.svh"

  // Preload the record of an update: old confirmed image, first erase, trial, golden configuration
  initial if ($test$plusargs("boot_record")) begin
    #1;
    write_entry(0, HISTORY_EPOCH - 2, 32'd1, 32'd1_927_725, 32'h0C4A_19E2, HISTORY_NUMBER - 3);
    write_entry(1, HISTORY_EPOCH - 1, 32'd0, 32'd0, 32'd0, HISTORY_NUMBER - 2);
    write_entry(2, HISTORY_EPOCH - 1, 32'd2, HISTORY_LENGTH, HISTORY_CRC, HISTORY_NUMBER - 1);
    write_entry(3, HISTORY_EPOCH, 32'd0, HISTORY_LENGTH, HISTORY_CRC, HISTORY_NUMBER);
    $display("tb: boot record preloaded with 4 entries, the last one unconfirmed");
  end

  // Decode both record sectors and report the current entry
  task automatic decode_record(input string when, output boot_entry_t current, output int current_slot);
    for (int sector = 0; sector < 2; sector++)
      $display("tb: %s: record sector %0d slots [%s] (v valid, x invalid, . free)", when, sector,
               record_map(sector));
    reg_checks++;
    reg_fails += find_current(when, current, current_slot);
    if (current_slot < 0) begin
      $display("ERROR: %s: the boot record holds no valid entry", when);
      reg_fails++;
    end else begin
      $display("tb: %s: current entry in slot %0d: epoch %0d, flags %0d, length %0d, CRC-32 %08h, number %0d",
               when, current_slot, current.epoch, current.flags, current.length, current.image_crc,
               current.number);
    end
  endtask

  // Compare the current entry with the fields that it must carry and an entry number above earlier
  task automatic check_entry(input string when, input boot_entry_t entry, input logic [31:0] epoch,
                             input logic [31:0] flags, input logic [31:0] earlier);
    reg_checks++;
    if (entry.epoch != epoch || entry.flags != flags || entry.length != HISTORY_LENGTH ||
        entry.image_crc != HISTORY_CRC || $signed(entry.number - earlier) <= 0) begin
      $display("ERROR: %s: current entry has epoch %0d flags %0d length %0d CRC-32 %08h number %0d, expected epoch %0d flags %0d length %0d CRC-32 %08h and a number above %0d",
               when, entry.epoch, entry.flags, entry.length, entry.image_crc, entry.number, epoch, flags,
               HISTORY_LENGTH, HISTORY_CRC, earlier);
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

`include "sim/flash/program_cut.svh"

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
    boot_entry_t current, confirm_entry, configuration_entry;
    int          slot, programs, flash_errors;
    logic [31:0] epoch, first_epoch, second_epoch, third_epoch, cut_sequence;
    logic [7:0]  status;
    bit          arrived, reached;

    // check the state that the configuration left
    query_epoch(epoch, arrived);
    $display("tb: boot record cut, epoch %0d", epoch);
    decode_record("after the first configuration", current, slot);
    check_entry("after the first configuration", current, HISTORY_EPOCH + 32'd1, 32'd0, HISTORY_NUMBER);
    configuration_entry = current;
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
    reg_checks++;
    if (!cut_before_data() || flash.programs != programs) begin
      $display("ERROR: the cut selection carried %0d bits (%08b) and %0d programs ran, not a page program cut before its data",
               cut_bits, cut_command, flash.programs - programs);
      reg_fails++;
    end
    flash_errors = flash.protocol_errors;
    wait_frame(arrived, 2000);
    if (arrived) $display("tb: a frame arrived after the cut, opcode %02h sequence %0d", host.receive_frame[45], got32(46));
    host.receive_errors = 0;

    // send the confirm again unchanged, then as a new request
    epoch_request(8'h0D, cut_sequence, 1, epoch, epoch, status, arrived, FLASH_STEPS);
    $display("tb: confirm sent again unchanged, status %0d", status);
    reg_checks++;
    if (!arrived || status != 8'd2) begin
      $display("ERROR: the confirm sent again unchanged gave status %0d (answered %0d), expected 2", status, arrived);
      reg_fails++;
    end
    net_payload[0] = CONFIRM_WORD;
    net_sequence++;
    epoch_request(8'h0D, net_sequence, 1, epoch, epoch, status, arrived, FLASH_STEPS);
    $display("tb: confirm as a new request, status %0d", status);
    reg_checks++;
    if (!arrived || status != 8'd0) begin
      $display("ERROR: the confirm as a new request gave status %0d (answered %0d), expected 0", status, arrived);
      reg_fails++;
    end
    check_boot_state("after the confirm", epoch, 4'h1);
    decode_record("after the confirm", confirm_entry, slot);
    check_entry("after the confirm", confirm_entry, epoch, 32'd1, configuration_entry.number);

    // the next configuration must find the confirmed entry
    first_epoch = epoch;
    configure_device(first_epoch, second_epoch);
    check_boot_state("after the configuration", first_epoch + 32'd1, 4'h1);
    decode_record("after the configuration", current, slot);
    check_entry("after the configuration", current, first_epoch + 32'd1, 32'd1, confirm_entry.number);
    configuration_entry = current;

    // a further configuration takes the next entry number again
    configure_device(second_epoch, third_epoch);
    check_boot_state("after a further configuration", first_epoch + 32'd2, 4'h1);
    decode_record("after a further configuration", current, slot);
    check_entry("after a further configuration", current, first_epoch + 32'd2, 32'd1, configuration_entry.number);

    reg_checks++;
    if (flash.protocol_errors != flash_errors) begin
      $display("ERROR: the flash model counted %0d protocol errors after the cut", flash.protocol_errors - flash_errors);
      reg_fails++;
    end
  endtask
