// Simple dual-port block RAM
module bram_sdp #(
  parameter int WIDTH      = 18,
  parameter int DEPTH      = 1024,
  parameter bit OUTPUT_REG = 1'b1
) (
  input  logic                     write_clk,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_addr,
  input  logic [WIDTH-1:0]         write_data,

  input  logic                     read_clk,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_addr,
  output logic [WIDTH-1:0]         read_data
);

  // One DP16KD, 1024 x 18 or 2048 x 9, written on port A and read on port B. With OUTPUT_REG the
  // block's own output register is used, so read data comes two cycles after the address and
  // leaves the block with a short clock-to-out. Synthesis does not infer that register.
  localparam int PORT_WIDTH = (DEPTH <= 1024) ? 18 : 9;
  localparam int SHIFT      = (PORT_WIDTH == 18) ? 4 : 3;

  if (WIDTH > PORT_WIDTH || DEPTH > 2048) begin : g_unsupported
    $error("bram_sdp: %0d x %0d does not fit one DP16KD", DEPTH, WIDTH);
  end

  logic [13:0] address_a;
  logic [13:0] address_b;
  logic [17:0] data_a;
  // The read port is 18 bits wide whatever WIDTH is.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] data_b;
  /* verilator lint_on UNUSEDSIGNAL */

  // place the word address above the byte enables
  assign address_a = 14'({write_addr, SHIFT'(0)}) | ((PORT_WIDTH == 18) ? 14'd3 : 14'd0);
  assign address_b = 14'({read_addr, SHIFT'(0)});
  assign data_a    = 18'(write_data);
  assign read_data = data_b[WIDTH-1:0];

  /* verilator lint_off PINCONNECTEMPTY */
  DP16KD #(
    .DATA_WIDTH_A        (PORT_WIDTH),
    .DATA_WIDTH_B        (PORT_WIDTH),
    .REGMODE_A           ("NOREG"),
    .REGMODE_B           (OUTPUT_REG ? "OUTREG" : "NOREG"),
    .RESETMODE           ("SYNC"),
    .ASYNC_RESET_RELEASE ("SYNC"),
    .CSDECODE_A          ("0b000"),
    .CSDECODE_B          ("0b000"),
    .WRITEMODE_A         ("NORMAL"),
    .WRITEMODE_B         ("NORMAL"),
    .GSR                 ("DISABLED")
  ) memory (
    .CLKA (write_clk), .CEA (write_enable), .OCEA (1'b1), .WEA (write_enable), .RSTA (1'b0),
    .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
    .ADA0 (address_a[0]), .ADA1 (address_a[1]), .ADA2 (address_a[2]), .ADA3 (address_a[3]),
    .ADA4 (address_a[4]), .ADA5 (address_a[5]), .ADA6 (address_a[6]), .ADA7 (address_a[7]),
    .ADA8 (address_a[8]), .ADA9 (address_a[9]), .ADA10 (address_a[10]), .ADA11 (address_a[11]),
    .ADA12 (address_a[12]), .ADA13 (address_a[13]),
    .DIA0 (data_a[0]), .DIA1 (data_a[1]), .DIA2 (data_a[2]), .DIA3 (data_a[3]),
    .DIA4 (data_a[4]), .DIA5 (data_a[5]), .DIA6 (data_a[6]), .DIA7 (data_a[7]),
    .DIA8 (data_a[8]), .DIA9 (data_a[9]), .DIA10 (data_a[10]), .DIA11 (data_a[11]),
    .DIA12 (data_a[12]), .DIA13 (data_a[13]), .DIA14 (data_a[14]), .DIA15 (data_a[15]),
    .DIA16 (data_a[16]), .DIA17 (data_a[17]),
    .DOA0 (), .DOA1 (), .DOA2 (), .DOA3 (), .DOA4 (), .DOA5 (), .DOA6 (), .DOA7 (), .DOA8 (),
    .DOA9 (), .DOA10 (), .DOA11 (), .DOA12 (), .DOA13 (), .DOA14 (), .DOA15 (), .DOA16 (), .DOA17 (),

    .CLKB (read_clk), .CEB (read_enable), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
    .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
    .ADB0 (address_b[0]), .ADB1 (address_b[1]), .ADB2 (address_b[2]), .ADB3 (address_b[3]),
    .ADB4 (address_b[4]), .ADB5 (address_b[5]), .ADB6 (address_b[6]), .ADB7 (address_b[7]),
    .ADB8 (address_b[8]), .ADB9 (address_b[9]), .ADB10 (address_b[10]), .ADB11 (address_b[11]),
    .ADB12 (address_b[12]), .ADB13 (address_b[13]),
    .DIB0 (1'b0), .DIB1 (1'b0), .DIB2 (1'b0), .DIB3 (1'b0), .DIB4 (1'b0), .DIB5 (1'b0),
    .DIB6 (1'b0), .DIB7 (1'b0), .DIB8 (1'b0), .DIB9 (1'b0), .DIB10 (1'b0), .DIB11 (1'b0),
    .DIB12 (1'b0), .DIB13 (1'b0), .DIB14 (1'b0), .DIB15 (1'b0), .DIB16 (1'b0), .DIB17 (1'b0),
    .DOB0 (data_b[0]), .DOB1 (data_b[1]), .DOB2 (data_b[2]), .DOB3 (data_b[3]),
    .DOB4 (data_b[4]), .DOB5 (data_b[5]), .DOB6 (data_b[6]), .DOB7 (data_b[7]),
    .DOB8 (data_b[8]), .DOB9 (data_b[9]), .DOB10 (data_b[10]), .DOB11 (data_b[11]),
    .DOB12 (data_b[12]), .DOB13 (data_b[13]), .DOB14 (data_b[14]), .DOB15 (data_b[15]),
    .DOB16 (data_b[16]), .DOB17 (data_b[17])
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
