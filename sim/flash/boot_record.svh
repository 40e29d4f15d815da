  // Boot record in the flash model
  // The including module names its flash model instance flash.
  localparam logic [23:0] BOOT_RECORD_BASE = 24'hFF_E000;
  localparam int          BOOT_SLOTS       = 128;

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

  // Slots 0 to 127 are sector 0 and slots 128 to 255 sector 1
  function automatic logic [23:0] slot_address(input int slot, input int position);
    return BOOT_RECORD_BASE + 24'(32 * slot + position);
  endfunction

  function automatic logic [31:0] record_word(input int slot, input int position);
    return {flash.memory[slot_address(slot, position)], flash.memory[slot_address(slot, position + 1)],
            flash.memory[slot_address(slot, position + 2)], flash.memory[slot_address(slot, position + 3)]};
  endfunction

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

  // Show a sector's slots up to its last used one: v valid, x invalid, . free
  function automatic string record_map(input int sector);
    string map;
    int    last;
    map  = "";
    last = -1;
    for (int slot = 0; slot < BOOT_SLOTS; slot++) if (!read_entry(BOOT_SLOTS * sector + slot).free) last = slot;
    for (int slot = 0; slot <= last; slot++) begin
      boot_entry_t entry;
      entry = read_entry(BOOT_SLOTS * sector + slot);
      map = {map, entry.free ? "." : entry.valid ? "v" : "x"};
    end
    return map;
  endfunction

  // Find the current entry, the valid entry with the highest number compared as a serial number
  // The count of faults covers a free slot between used slots of a sector, entry numbers found
  // twice, where the current entry is not defined, and valid entries whose bytes 20 to 27 are
  // not zero. Each fault is printed.
  function automatic int find_current(input string when, output boot_entry_t current, output int current_slot);
    boot_entry_t entry, seen [$];
    int          seen_slot [$];
    int          faults, gap;
    faults = 0;
    current = '0;
    current_slot = -1;
    for (int slot = 0; slot < 2 * BOOT_SLOTS; slot++) begin
      entry = read_entry(slot);
      if (slot % BOOT_SLOTS == 0) gap = -1;
      if (entry.free && gap < 0) gap = slot;
      if (!entry.free && gap >= 0) begin
        $display("ERROR: %s: slot %0d is free but slot %0d after it is used", when, gap, slot);
        faults++;
        gap = -1;
      end
      if (!entry.valid) continue;
      if (entry.reserved != 64'd0) begin
        $display("ERROR: %s: entry in slot %0d has bytes 20 to 27 = %016h, not zero", when, slot, entry.reserved);
        faults++;
      end
      foreach (seen[i]) if (seen[i].number == entry.number) begin
        $display("ERROR: %s: entry number %0d is written in slot %0d and in slot %0d", when, entry.number,
                 seen_slot[i], slot);
        faults++;
      end
      if (current_slot < 0 || $signed(entry.number - current.number) > 0) begin
        current      = entry;
        current_slot = slot;
      end
      seen.push_back(entry);
      seen_slot.push_back(slot);
    end
    return faults;
  endfunction
