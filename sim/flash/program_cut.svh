  // Oscillator stop at a page program
  // The including module has the flash pins flash_sck, flash_cs_n and flash_mosi and the
  // oscillator enable osc_run. The selection after a write enable carries the program or an
  // erase, and its first three bits are zero only for the page program (0x02), so the stop is
  // placed at the third bit, inside the command. The PLL runs on for up to 260 ns after the
  // stop, which the program's 32 bits of command and address outlast.
  bit         cut_armed = 1'b0;
  bit         cut_placed = 1'b0;
  longint     cut_time = 0;
  int         cut_bits = 0;
  logic [7:0] cut_command = '0;
  int         selection_bits = 0;
  logic [7:0] selection_command = '0;
  logic [7:0] previous_command = '0;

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

  // Judge the cut selection: a prefix of 0x02 that ended before its data
  function automatic bit cut_before_data();
    int command_bits;
    command_bits = cut_bits < 8 ? cut_bits : 8;
    return cut_placed && cut_bits >= 3 && cut_bits < 32 &&
           (cut_command & 8'((1 << command_bits) - 1)) == 8'(8'h02 >> (8 - command_bits));
  endfunction
