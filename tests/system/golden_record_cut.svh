  // Update from the golden image with a cut erase entry
  task automatic golden_record_cut();
    boot_entry_t current;
    int          slot, programs;
    logic [31:0] epoch_before, length, crc;
    bit          changed;

    $display("system: update from the golden image, its erase entry cut by an oscillator stop");
    $fflush();

    // keep the station in the golden image
    payload[0] = 32'h0000_8008;
    payload[1] = 32'd1;
    payload[2] = 32'd0;
    request(8'h02, 3, status);
    check(status == 8'd0 && configured && !configured_primary && (boot_status() & 5'b01011) == 5'b00001,
          $sformatf("golden image runs with a confirmed primary and no waiting reload (BOOT_STATUS %02h)",
                    boot_status()));
    $display("system: record sectors [%s] [%s] before the update", record_map(0), record_map(1));

    // erase, and stop the oscillator as the entry's program starts
    make_image(1'b1, 24'h00_0000, 120, 8'h55, 1'b0);
    length       = 32'(image_length);
    crc          = image_crc();
    programs  = flash.programs;
    cut_armed = 1'b1;
    fork
      begin
        payload[0] = 32'd0;
        request(8'h09, 1, status);
        cut_armed = 1'b0;
      end
      begin
        wait (cut_placed || !cut_armed);
        if (cut_placed) begin
          #(10_000_000);
          osc_run = 1'b1;
        end
      end
    join
    $display("system: the cut selection carried %0d bits, command bits %08b", cut_bits, cut_command);
    check(cut_before_data() && flash.programs == programs,
          "oscillator stopped as the erase entry's page program started, before its data");
    check(status == 8'd2, $sformatf("erase sent again unchanged after the cut gets status 2 (got %0d)", status));

    // erase as a new request, program one page and check it
    payload[0] = 32'd0;
    request(8'h09, 1, status);
    check(status == 8'd0, $sformatf("erase as a new request gets status 0 (got %0d)", status));
    payload[0] = 32'd0;
    for (int w = 0; w < 64; w++) begin
      int b;
      b = 4 * w;
      payload[1 + w] = {b < image_length ? image[b] : 8'hFF, b + 1 < image_length ? image[b + 1] : 8'hFF,
                        b + 2 < image_length ? image[b + 2] : 8'hFF, b + 3 < image_length ? image[b + 3] : 8'hFF};
    end
    request(8'h0A, 65, status);
    check(status == 8'd0, $sformatf("page program gets status 0 (got %0d)", status));
    payload[0] = 32'd0;
    payload[1] = length;
    request(8'h0C, 2, status);
    check(status == 8'd0 && reply_word(0) == crc, "request 0x0C gives the CRC-32 of the new image");

    // reload into the trial of the new image
    epoch_before = epoch;
    payload[0] = length;
    payload[1] = crc;
    request(8'h0F, 2, status);
    check(status == 8'd0, $sformatf("golden image accepts the trial reload (status %0d)", status));
    wait (configured === 1'b0);
    wait (configured === 1'b1);
    check(configured_primary && loaded_address == 24'h40_0000, "trial reload from the golden image loads the new primary");
    await_epoch(epoch_before, 2_000_000_000, changed);
    $display("system: record sectors [%s] [%s] after the trial reload", record_map(0), record_map(1));
    check(find_current("after the trial reload", current, slot) == 0 && current.valid,
          "record holds no gap and no entry number twice after the trial reload");
    check(changed && board_image == 1 && board_confirmed == 0 && (boot_status() & 5'b01101) == 5'b00100,
          $sformatf("new primary image runs its confirmation window (confirmed %0d, BOOT_STATUS %02h)",
                    board_confirmed, boot_status()));
    check(current.epoch == epoch && current.flags == 32'd0 && current.length == length && current.image_crc == crc,
          $sformatf("current entry in slot %0d has the new epoch, no flags and the new image (epoch %0d, flags %0d, length %0d, CRC-32 %08h)",
                    slot, current.epoch, current.flags, current.length, current.image_crc));

    // confirm, and return to the golden image, which must offer the new image
    payload[0] = 32'h434F_4E46;
    request(8'h0D, 1, status);
    check(status == 8'd0, $sformatf("request 0x0D confirms the new primary image (status %0d)", status));
    epoch_before = epoch;
    payload[0] = 32'd0;
    payload[1] = 32'd0;
    request(8'h0F, 2, status);
    wait (configured === 1'b0);
    wait (configured === 1'b1);
    await_epoch(epoch_before, 2_000_000_000, changed);
    $display("system: record sectors [%s] [%s] after the return to the golden image", record_map(0), record_map(1));
    check(find_current("after the return to the golden image", current, slot) == 0 && current.valid,
          "record holds no gap and no entry number twice after the return to the golden image");
    check(changed && !configured_primary && board_confirmed == 1 && (boot_status() & 5'b01011) == 5'b01001,
          $sformatf("golden image offers to start the confirmed new primary (BOOT_STATUS %02h)", boot_status()));
    check(current.epoch == epoch && current.flags == 32'd1 && current.length == length && current.image_crc == crc,
          $sformatf("current entry in slot %0d is confirmed with the new image (epoch %0d, flags %0d, length %0d, CRC-32 %08h)",
                    slot, current.epoch, current.flags, current.length, current.image_crc));

    // keep the station in the golden image for the erase cases
    payload[0] = 32'h0000_8008;
    payload[1] = 32'd1;
    payload[2] = 32'd0;
    request(8'h02, 3, status);
    check(status == 8'd0 && configured && !configured_primary && !boot_status()[3],
          "a register write keeps the station in the golden image");
  endtask
