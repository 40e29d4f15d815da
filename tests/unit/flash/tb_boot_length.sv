// Boot record length limit testbench
`timescale 1ps/1ps
module tb_boot_length;

  localparam int          SYS_HALF = 4000;
  localparam logic [23:0] RECORD   = 24'hFF_E000;
  localparam logic [23:0] REGION   = 24'h40_0000;
  localparam int          CASES    = 2;
  localparam int          LIMIT    = 400_000;

  // A confirmed primary image of exactly 4 MB is checked, and one byte more is never read
  localparam logic [31:0] LENGTH [CASES] = '{32'h0040_0000, 32'h0040_0001};
  localparam bit          CHECKED [CASES] = '{1'b1, 1'b0};

  int passed = 0;
  int failed = 0;

  logic sys_clk = 1'b0;
  logic rst     = 1'b1;

  always #(SYS_HALF) sys_clk = ~sys_clk;

  task automatic check(input logic condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // CRC-32 as zlib computes it
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++) c = (c[0] ^ data[i]) ? {1'b0, c[31:1]} ^ 32'hEDB8_8320 : {1'b0, c[31:1]};
    return c;
  endfunction

  // One golden image and its own flash for each case
  logic       ready [CASES];
  logic [3:0] status [CASES];
  logic       region_read [CASES];

  for (genvar n = 0; n < CASES; n++) begin : g_case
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

    flash_programmer #(
      .IMAGE_PRIMARY     (1'b0),
      .SECOND_CYCLES     (2500),
      .CONFIRM_SECONDS   (10),
      .AUTOSTART_SECONDS (10)
    ) programmer (
      .clk             (sys_clk),
      .rst             (rst),
      .reconfigure     (1'b0),
      .request         (1'b0),
      .operation       (3'd0),
      .address         (24'd0),
      .word            (32'd0),
      .length          (24'd0),
      .crc             (32'd0),
      .done            (),
      .read_data       (),
      .refused         (),
      .ready           (ready[n]),
      .epoch           (),
      .boot_status     (status[n]),
      .confirm_seconds (),
      .reload_start    (1'b0),
      .request_seen    (1'b0),
      .reload_hold     (),
      .watchdog_hold   (),
      .flash_cs_n,
      .flash_mosi,
      .flash_miso
    );

    assign flash_sck = programmer.shifter.clock_pin.MCLK;

    // Note a read that has passed the first bytes of the primary region
    always @(posedge sys_clk) begin
      if (rst) region_read[n] <= 1'b0;
      else if (!flash_cs_n && (flash.command == 8'h03 || flash.command == 8'h0B) &&
               flash.address > REGION && flash.address < REGION + 24'h100) region_read[n] <= 1'b1;
    end
  end

  // Write one confirmed boot record entry into a flash array
  task automatic put_entry(input int n, input logic [31:0] length);
    logic [7:0]  bytes [32];
    logic [31:0] c;
    logic [31:0] fields [5];
    fields = '{32'd5, 32'd1, length, 32'h1234_5678, 32'd0};
    for (int i = 0; i < 32; i++) bytes[i] = 8'h00;
    for (int f = 0; f < 5; f++)
      for (int i = 0; i < 4; i++) bytes[4 * f + i] = fields[f][8 * (3 - i) +: 8];
    c = '1;
    for (int i = 0; i < 28; i++) c = crc_step(c, bytes[i]);
    c = ~c;
    for (int i = 0; i < 4; i++) bytes[28 + i] = c[8 * (3 - i) +: 8];
    case (n)
      0: for (int i = 0; i < 32; i++) g_case[0].flash.memory[RECORD + 24'(i)] = bytes[i];
      1: for (int i = 0; i < 32; i++) g_case[1].flash.memory[RECORD + 24'(i)] = bytes[i];
      default: $fatal(1, "tb_boot_length: no case %0d", n);
    endcase
  endtask

  int cycles;

  initial begin
    $display("boot_length: starting");
    #1;
    for (int n = 0; n < CASES; n++) put_entry(n, LENGTH[n]);

    // configure both golden images
    repeat (4) @(posedge sys_clk);
    rst <= 1'b0;

    // wait until every image has read its region or finished its boot decision
    cycles = 0;
    while (cycles < LIMIT && !((region_read[0] || ready[0]) && (region_read[1] || ready[1]))) begin
      @(posedge sys_clk);
      cycles++;
      if (cycles % 100_000 == 0) $display("boot_length: %0d cycles", cycles);
    end
    $display("boot_length: stopped after %0d cycles", cycles);

    for (int n = 0; n < CASES; n++) begin
      if (CHECKED[n])
        check(region_read[n], $sformatf("length 0x%h: the golden image reads the primary region to check it",
                                        LENGTH[n]));
      else
        check(ready[n] && !region_read[n] && !status[n][3],
              $sformatf("length 0x%h: ready %0d without reading the region or offering a start (read %0d, status %b)",
                        LENGTH[n], ready[n], region_read[n], status[n]));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
