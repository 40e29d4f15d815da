// Block RAM model
// This covers the modes that synth_ecp5 produces (DP16KD without output registers, including the
// 36-bit pseudo dual port written on A and read on B) and the output register (REGMODE "OUTREG")
// that the design instantiates. Any other setting stops the simulation.
`timescale 1ps/1ps

module DP16KD (
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
        DIA3, DIA2, DIA1, DIA0,
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4,
         DOA3, DOA2, DOA1, DOA0,
  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
        DIB3, DIB2, DIB1, DIB0,
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4,
         DOB3, DOB2, DOB1, DOB0
);

  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter GSR = "ENABLED";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter INIT_DATA = "STATIC";
  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0;
  parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0;
  parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0;
  parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0;
  parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0;
  parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0;
  parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0;
  parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0;
  parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0;
  parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0;
  parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0;
  parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0;
  parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0;
  parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0;
  parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0;
  parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0;

  // 1024 words of two 9-bit bytes
  reg [17:0] mem [0:1023];
  reg [17:0] out_a, out_b;
  reg [17:0] hold_a, hold_b;

  wire [17:0] din_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6,
                       DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] din_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6,
                       DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] addr_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] addr_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4,
          DOA3, DOA2, DOA1, DOA0} = (REGMODE_A == "OUTREG") ? hold_a : out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4,
          DOB3, DOB2, DOB1, DOB0} = (REGMODE_B == "OUTREG") ? hold_b : out_b;

  // load the initial contents, sixteen 18-bit words in 20-bit slots per INITVAL
  reg [319:0] row;
  integer i, j;

  initial begin
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG")) begin
      $display("DP16KD %m: REGMODE %s/%s is not modelled", REGMODE_A, REGMODE_B);
      $finish(1);
    end
    for (i = 0; i < 64; i = i + 1) begin
      case (i)
        'h00: row = INITVAL_00; 'h01: row = INITVAL_01; 'h02: row = INITVAL_02; 'h03: row = INITVAL_03;
        'h04: row = INITVAL_04; 'h05: row = INITVAL_05; 'h06: row = INITVAL_06; 'h07: row = INITVAL_07;
        'h08: row = INITVAL_08; 'h09: row = INITVAL_09; 'h0A: row = INITVAL_0A; 'h0B: row = INITVAL_0B;
        'h0C: row = INITVAL_0C; 'h0D: row = INITVAL_0D; 'h0E: row = INITVAL_0E; 'h0F: row = INITVAL_0F;
        'h10: row = INITVAL_10; 'h11: row = INITVAL_11; 'h12: row = INITVAL_12; 'h13: row = INITVAL_13;
        'h14: row = INITVAL_14; 'h15: row = INITVAL_15; 'h16: row = INITVAL_16; 'h17: row = INITVAL_17;
        'h18: row = INITVAL_18; 'h19: row = INITVAL_19; 'h1A: row = INITVAL_1A; 'h1B: row = INITVAL_1B;
        'h1C: row = INITVAL_1C; 'h1D: row = INITVAL_1D; 'h1E: row = INITVAL_1E; 'h1F: row = INITVAL_1F;
        'h20: row = INITVAL_20; 'h21: row = INITVAL_21; 'h22: row = INITVAL_22; 'h23: row = INITVAL_23;
        'h24: row = INITVAL_24; 'h25: row = INITVAL_25; 'h26: row = INITVAL_26; 'h27: row = INITVAL_27;
        'h28: row = INITVAL_28; 'h29: row = INITVAL_29; 'h2A: row = INITVAL_2A; 'h2B: row = INITVAL_2B;
        'h2C: row = INITVAL_2C; 'h2D: row = INITVAL_2D; 'h2E: row = INITVAL_2E; 'h2F: row = INITVAL_2F;
        'h30: row = INITVAL_30; 'h31: row = INITVAL_31; 'h32: row = INITVAL_32; 'h33: row = INITVAL_33;
        'h34: row = INITVAL_34; 'h35: row = INITVAL_35; 'h36: row = INITVAL_36; 'h37: row = INITVAL_37;
        'h38: row = INITVAL_38; 'h39: row = INITVAL_39; 'h3A: row = INITVAL_3A; 'h3B: row = INITVAL_3B;
        'h3C: row = INITVAL_3C; 'h3D: row = INITVAL_3D; 'h3E: row = INITVAL_3E; default: row = INITVAL_3F;
      endcase
      for (j = 0; j < 16; j = j + 1)
        mem[i * 16 + j] = row[j * 20 +: 18];
    end
    out_a = 18'd0;
    out_b = 18'd0;
    hold_a = 18'd0;
    hold_b = 18'd0;
  end

  // Bit offset of an element inside its 18-bit word: narrow ports fill bits 0 to 7 of each 9-bit byte
  function integer offset(input integer width, input [13:0] address);
    case (width)
      9:       offset = 9 * address[3];
      4:       offset = 9 * address[3] + 4 * address[2];
      2:       offset = 9 * address[3] + 2 * address[2:1];
      1:       offset = 9 * address[3] + address[2:0];
      default: offset = 0;
    endcase
  endfunction

  function [17:0] lane_mask(input integer width);
    lane_mask = (width >= 18) ? 18'h3FFFF : ((18'd1 << width) - 18'd1);
  endfunction

  function selected(input [2:0] cs, input [8*5-1:0] decode);
    selected = cs == {decode[23:16] == "1", decode[15:8] == "1", decode[7:0] == "1"};
  endfunction

  wire clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;

  // Write the enabled bytes of an x18 port, or the addressed element of a narrow port
  task write_port(input integer width, input [13:0] address, input [17:0] data);
    reg [17:0] word;
    integer shift;
    begin
      word = mem[address[13:4]];
      if (width >= 18) begin
        if (address[0]) word[8:0]  = data[8:0];
        if (address[1]) word[17:9] = data[17:9];
      end else begin
        shift = offset(width, address);
        word = (word & ~(lane_mask(width) << shift)) | ((data & lane_mask(width)) << shift);
      end
      mem[address[13:4]] = word;
    end
  endtask

  function [17:0] read_port(input integer width, input [13:0] address, input [17:0] word);
    read_port = (width >= 18) ? word : ((word >> offset(width, address)) & lane_mask(width));
  endfunction

  // Port A, which writes 36 bits with four byte enables in the pseudo dual port
  localparam PSEUDO = DATA_WIDTH_A == 36;
  reg [17:0] old_a;

  always @(posedge clock_a or posedge (RESETMODE == "ASYNC" ? RSTA : 1'b0)) begin
    if (PSEUDO) begin
      if (CEA && WEA && selected({CSA2, CSA1, CSA0}, CSDECODE_A)) begin
        if (addr_a[0]) mem[{addr_a[13:5], 1'b0}][8:0]  = din_a[8:0];
        if (addr_a[1]) mem[{addr_a[13:5], 1'b0}][17:9] = din_a[17:9];
        if (addr_a[2]) mem[{addr_a[13:5], 1'b1}][8:0]  = din_b[8:0];
        if (addr_a[3]) mem[{addr_a[13:5], 1'b1}][17:9] = din_b[17:9];
      end
    end else if (RSTA && (RESETMODE == "ASYNC" || !WEA)) begin
      out_a <= 18'd0;
    end else if (CEA && selected({CSA2, CSA1, CSA0}, CSDECODE_A)) begin
      old_a = read_port(DATA_WIDTH_A, addr_a, mem[addr_a[13:4]]);
      if (WEA) begin
        write_port(DATA_WIDTH_A, addr_a, din_a);
        if (WRITEMODE_A == "WRITETHROUGH") out_a <= read_port(DATA_WIDTH_A, addr_a, mem[addr_a[13:4]]);
        else if (WRITEMODE_A == "READBEFOREWRITE") out_a <= old_a;
      end else begin
        out_a <= old_a;
      end
    end
  end

  // Port B, which reads 36 bits over both outputs, or a narrower word on DOB, in the pseudo dual port
  reg [17:0] old_b;

  always @(posedge clock_b or posedge (RESETMODE == "ASYNC" ? RSTB : 1'b0)) begin
    if (RSTB && (RESETMODE == "ASYNC" || !WEB)) begin
      out_b <= 18'd0;
      if (PSEUDO) out_a <= 18'd0;
    end else if (CEB && selected({CSB2, CSB1, CSB0}, CSDECODE_B)) begin
      if (PSEUDO && DATA_WIDTH_B == 36) begin
        out_a <= mem[{addr_b[13:5], 1'b0}];
        out_b <= mem[{addr_b[13:5], 1'b1}];
      end else if (PSEUDO) begin
        out_b <= read_port(DATA_WIDTH_B, addr_b, mem[addr_b[13:4]]);
      end else begin
        old_b = read_port(DATA_WIDTH_B, addr_b, mem[addr_b[13:4]]);
        if (WEB) begin
          write_port(DATA_WIDTH_B, addr_b, din_b);
          if (WRITEMODE_B == "WRITETHROUGH") out_b <= read_port(DATA_WIDTH_B, addr_b, mem[addr_b[13:4]]);
          else if (WRITEMODE_B == "READBEFOREWRITE") out_b <= old_b;
        end else begin
          out_b <= old_b;
        end
      end
    end
  end

  // Output registers, loaded from the array output while OCE is high. RST clears them too.
  // In the pseudo dual port both halves of the read word are registered on the read clock.
  wire clock_hold_a = PSEUDO ? clock_b : clock_a;
  wire reset_hold_a = PSEUDO ? RSTB : RSTA;
  wire enable_hold_a = PSEUDO ? OCEB : OCEA;

  always @(posedge clock_hold_a) begin
    if (reset_hold_a)       hold_a <= 18'd0;
    else if (enable_hold_a) hold_a <= out_a;
  end

  always @(posedge clock_b) begin
    if (RSTB)      hold_b <= 18'd0;
    else if (OCEB) hold_b <= out_b;
  end

endmodule
