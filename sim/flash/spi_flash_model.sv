// SPI NOR flash model (W25Q128JV command subset)
`timescale 1ps/1ps
module spi_flash_model #(
  parameter longint PROGRAM_PS          = 2_000_000,
  parameter longint SECTOR_ERASE_PS     = 20_000_000,
  parameter longint BLOCK_ERASE_PS      = 40_000_000,
  parameter longint PROGRAM_MAX_PS      = PROGRAM_PS,
  parameter longint SECTOR_ERASE_MAX_PS = SECTOR_ERASE_PS,
  parameter longint BLOCK_ERASE_MAX_PS  = BLOCK_ERASE_PS
) (
  input  wire sck,
  input  wire cs_n,
  input  wire mosi,
  output reg  miso
);

  localparam int SIZE = 1 << 24;

  bit [7:0]  memory [SIZE];
  bit        busy = 1'b0;
  bit        write_enable = 1'b0;

  // A testbench sets this to run every program and erase for the part's maximum time
  bit        maximum_times = 1'b0;

  // Count what a real part would ignore or misread, for the testbench to check
  int        protocol_errors = 0;
  int        programs = 0;
  int        sector_erases = 0;
  int        block_erases = 0;
  longint    busy_until = 0;

  initial begin
    foreach (memory[i]) memory[i] = 8'hFF;
    miso = 1'b0;
  end

  // command state of the current selection
  bit [7:0]  shift_in;
  int        bit_count;
  int        byte_count;
  bit [7:0]  command;
  bit [23:0] address;
  bit [7:0]  shift_out;
  bit [7:0]  page [256];
  bit        page_written [256];
  bit [7:0]  page_offset;

  function automatic bit is_write(input bit [7:0] code);
    return code == 8'h02 || code == 8'h20 || code == 8'hD8;
  endfunction

  function automatic bit [7:0] status_register();
    return {6'd0, write_enable, busy};
  endfunction

  // Start a selection
  always @(negedge cs_n) begin
    bit_count  = 0;
    byte_count = 0;
    shift_out  = 8'h00;
    foreach (page_written[i]) page_written[i] = 1'b0;
  end

  // Sample on the rising edge
  always @(posedge sck) if (!cs_n) begin
    shift_in  = {shift_in[6:0], mosi};
    bit_count = bit_count + 1;
    if (bit_count == 8) begin
      bit_count = 0;
      take_byte(shift_in);
      byte_count = byte_count + 1;
    end
  end

  // Shift out on the falling edge, most significant bit first
  always @(negedge sck) if (!cs_n) begin
    miso      <= shift_out[7];
    shift_out = {shift_out[6:0], 1'b0};
  end

  task automatic take_byte(input bit [7:0] value);
    if (byte_count == 0) begin
      command = value;
      if (busy && value != 8'h05) begin
        $display("flash model: command %02h while busy at %0t", value, $time);
        protocol_errors++;
      end
      case (value)
        8'h05:   shift_out = status_register();
        8'h9F:   shift_out = 8'hEF;
        default: ;
      endcase
      return;
    end
    case (command)
      8'h05: shift_out = status_register();
      8'h9F: shift_out = byte_count == 1 ? 8'h40 : byte_count == 2 ? 8'h18 : 8'h00;
      8'h03, 8'h0B, 8'h02, 8'h20, 8'hD8: begin
        if (byte_count <= 3) begin
          address = {address[15:0], value};
          if (byte_count == 3 && command == 8'h03) begin
            shift_out = memory[address];
            address   = address + 24'd1;
          end
          if (byte_count == 3 && command == 8'h02) page_offset = address[7:0];
        end else if (command == 8'h0B && byte_count == 4) begin
          shift_out = memory[address];
          address   = address + 24'd1;
        end else if (command == 8'h03 || command == 8'h0B) begin
          shift_out = memory[address];
          address   = address + 24'd1;
        end else if (command == 8'h02) begin
          page[page_offset]         = value;
          page_written[page_offset] = 1'b1;
          page_offset               = page_offset + 8'd1;
        end
      end
      default: ;
    endcase
  endtask

  // Act on the end of a selection
  always @(posedge cs_n) begin
    if (!busy) begin
      if (bit_count != 0 && is_write(command)) begin
        $display("flash model: selection of command %02h ended inside a byte at %0t", command, $time);
        protocol_errors++;
      end else if (byte_count == 1 && command == 8'h06) begin
        write_enable = 1'b1;
      end else if (byte_count == 1 && command == 8'h04) begin
        write_enable = 1'b0;
      end else if (is_write(command) && byte_count >= 4) begin
        if (!write_enable) begin
          $display("flash model: command %02h without write enable at %0t", command, $time);
          protocol_errors++;
        end else begin
          start_write();
        end
      end
    end
  end

  // Programming can only clear bits, and an erase sets them
  task automatic start_write();
    longint duration;
    case (command)
      8'h02: begin
        for (int i = 0; i < 256; i++)
          if (page_written[i]) memory[{address[23:8], 8'(i)}] &= page[i];
        programs++;
        duration = maximum_times ? PROGRAM_MAX_PS : PROGRAM_PS;
      end
      8'h20: begin
        for (int i = 0; i < 4096; i++) memory[{address[23:12], 12'(i)}] = 8'hFF;
        sector_erases++;
        duration = maximum_times ? SECTOR_ERASE_MAX_PS : SECTOR_ERASE_PS;
      end
      default: begin
        for (int i = 0; i < 65536; i++) memory[{address[23:16], 16'(i)}] = 8'hFF;
        block_erases++;
        duration = maximum_times ? BLOCK_ERASE_MAX_PS : BLOCK_ERASE_PS;
      end
    endcase
    if ($test$plusargs("flash_trace")) $display("flash model: command %02h at %06h, %0t", command, address, $time);
    busy       = 1'b1;
    busy_until = $time + duration;
    fork
      begin
        #(duration);
        busy         = 1'b0;
        write_enable = 1'b0;
      end
    join_none
  endtask

endmodule
