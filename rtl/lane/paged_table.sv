// Paged shadow and active table
module paged_table #(
  parameter  int DEPTH         = 28,
  parameter  int WIDTH         = 17,
  parameter  int BANKS         = 1,
  localparam int ADDRESS_WIDTH = $clog2(DEPTH),
  localparam int PAGES         = BANKS + 1,
  localparam int PAGE_WIDTH    = $clog2(PAGES),
  localparam int BANK_WIDTH    = BANKS > 1 ? $clog2(BANKS) : 1
) (
  input  logic                     clk, rst,
  input  logic                     copy,
  input  logic [BANK_WIDTH-1:0]    copy_bank,
  input  logic                     write,
  input  logic [ADDRESS_WIDTH-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [ADDRESS_WIDTH-1:0] read_address,
  output logic [WIDTH-1:0]         read_data [PAGES],
  output logic [PAGE_WIDTH-1:0]    read_page [BANKS],
  output logic [BANKS-1:0]         read_seeded
);

  // Register the copy and the write together where they enter
  // The write's address reaches far into the page flags, so it starts from a local register.
  // The copy moves with it, which keeps the order of writes and copies.
  logic                     entry_copy, entry_write;
  logic [BANK_WIDTH-1:0]    entry_bank;
  logic [ADDRESS_WIDTH-1:0] entry_address;
  logic [WIDTH-1:0]         entry_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      entry_copy  <= 1'b0;
      entry_write <= 1'b0;
    end else begin
      entry_copy  <= copy;
      entry_write <= write && 32'(write_address) < DEPTH;
    end
  end

  always_ff @(posedge clk) begin
    entry_bank    <= copy_bank;
    entry_address <= write_address;
    entry_data    <= write_data;
  end

  // Track where the shadow and each bank of every entry live
  // A copy points the bank at the entry's shadow page, so the bank then holds the whole shadow.
  // A write goes to a page that no bank points at after this edge, and one more page than
  // banks leaves at least one free. A write in the copy cycle therefore waits for the next
  // copy. A bank entry reads as the user's reset value until a copy brings it a write.
  logic [PAGE_WIDTH-1:0] bank_page [BANKS][DEPTH];
  logic [BANKS-1:0]      bank_seeded [DEPTH];
  logic [PAGE_WIDTH-1:0] shadow_page [DEPTH];
  logic [PAGE_WIDTH-1:0] used_page [BANKS];
  logic [PAGE_WIDTH-1:0] free_page;

  // Pick the lowest page that no bank of the written entry will point at
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      used_page[b] = entry_copy && entry_bank == BANK_WIDTH'(b) ? shadow_page[entry_address]
                                                                 : bank_page[b][entry_address];
    end
    free_page = '0;
    for (int p = PAGES - 1; p >= 0; p--) begin
      logic used;
      used = 1'b0;
      for (int b = 0; b < BANKS; b++) used |= used_page[b] == PAGE_WIDTH'(p);
      if (!used) free_page = PAGE_WIDTH'(p);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int k = 0; k < DEPTH; k++) begin
        shadow_page[k] <= '0;
        bank_seeded[k] <= '0;
        for (int b = 0; b < BANKS; b++) bank_page[b][k] <= '0;
      end
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        if (entry_copy) begin
          bank_page[entry_bank][k] <= shadow_page[k];
          if (shadow_page[k] != bank_page[entry_bank][k]) bank_seeded[k][entry_bank] <= 1'b1;
        end
        if (entry_write && entry_address == ADDRESS_WIDTH'(k)) shadow_page[k] <= free_page;
      end
    end
  end

  // Register the chosen page with the write, then write the page a cycle later
  // The page was free when chosen, and only a copy in the next cycle can point a bank at it,
  // at the same edge that writes it, so no read sees the page before its data.
  logic                     stage_write;
  logic [ADDRESS_WIDTH-1:0] stage_address;
  logic [WIDTH-1:0]         stage_data;
  logic [PAGE_WIDTH-1:0]    stage_page;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) stage_write <= 1'b0;
    else     stage_write <= entry_write;
  end

  always_ff @(posedge clk) begin
    stage_address <= entry_address;
    stage_data    <= entry_data;
    stage_page    <= free_page;
  end

  // Keep each page in its own LUT RAM, so every page is read without the page in the address
  for (genvar p = 0; p < PAGES; p++) begin : page
    logic [WIDTH-1:0] ram [DEPTH];

    always_ff @(posedge clk) begin
      if (stage_write && stage_page == PAGE_WIDTH'(p)) ram[stage_address] <= stage_data;
    end

    assign read_data[p] = ram[read_address];
  end

  // Read the flags of the read entry
  always_comb begin
    for (int b = 0; b < BANKS; b++) read_page[b] = bank_page[b][read_address];
    read_seeded = bank_seeded[read_address];
  end

`ifndef SYNTHESIS
  // Show the shadow and every bank as values, for testbenches
  // A shadow entry that was never written since reset is not known, and its value is unknown.
  // verilator lint_off UNUSEDSIGNAL
  logic [DEPTH-1:0] written, shadow_known;
  logic [WIDTH-1:0] shadow_value [DEPTH];
  logic [WIDTH-1:0] bank_value [BANKS][DEPTH];
  logic             bank_live [BANKS][DEPTH];
  logic [WIDTH-1:0] page_view [PAGES][DEPTH];
  // verilator lint_on UNUSEDSIGNAL

  for (genvar p = 0; p < PAGES; p++) begin : view
    assign page_view[p] = page[p].ram;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)              written <= '0;
    else if (entry_write) written[entry_address] <= 1'b1;
  end

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      shadow_known[k] = written[k] || (entry_write && entry_address == ADDRESS_WIDTH'(k));
      shadow_value[k] = entry_write && entry_address == ADDRESS_WIDTH'(k) ? entry_data :
                        stage_write && stage_address == ADDRESS_WIDTH'(k) ? stage_data :
                        page_view[shadow_page[k]][k];
      for (int b = 0; b < BANKS; b++) begin
        bank_value[b][k] = page_view[bank_page[b][k]][k];
        bank_live[b][k]  = bank_seeded[k][b];
      end
    end
  end

  // Check that a staged write never lands on a page that a bank points at
  always_ff @(posedge clk or posedge rst) begin
    if (!rst && stage_write) begin
      for (int b = 0; b < BANKS; b++) begin
        if (bank_page[b][stage_address] == stage_page)
          $error("paged_table: write to entry %0d lands on the page that bank %0d reads", stage_address, b);
      end
    end
  end
`endif

endmodule
