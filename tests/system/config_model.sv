// Device configuration model
`timescale 1ps/1ps
module config_model #(
  parameter longint CONFIG_PS = 50_000_000
) (
  input  wire programn,
  output reg  configured,
  output reg  primary,
  output reg  [23:0] loaded_address,
  output reg  [23:0] next_boot,
  output int  configurations,
  output int  fallbacks
);

  localparam logic [31:0] IDCODE_85F = 32'h4111_3043;

  bit fallback = 1'b1;

  initial begin
    configured     = 1'b0;
    primary        = 1'b0;
    loaded_address = '0;
    next_boot      = '0;
    configurations = 0;
    fallbacks      = 0;
  end

  function automatic logic [7:0] flash_byte(input logic [23:0] address);
    return tb_system.flash.memory[address];
  endfunction

  function automatic logic [31:0] flash_word(input logic [23:0] address);
    return {flash_byte(address), flash_byte(address + 1), flash_byte(address + 2), flash_byte(address + 3)};
  endfunction

  // Check an image and return its kind and next boot address
  function automatic bit image_valid(input logic [23:0] base, output bit kind_primary,
                                     output logic [23:0] boot_address);
    int          position;
    int          length;
    logic [31:0] crc;
    bit          found;
    kind_primary = 1'b0;
    boot_address = '0;
    if (flash_byte(base) != 8'hFF || flash_byte(base + 1) != 8'h00) return 1'b0;

    // find the preamble after the comment block
    found = 1'b0;
    for (position = 2; position < 256; position++) begin
      if (flash_word(base + 24'(position)) == 32'hFFFF_BDB3) begin
        found = 1'b1;
        break;
      end
    end
    if (!found) return 1'b0;
    position += 4;
    while (flash_byte(base + 24'(position)) == 8'hFF && position < 512) position++;

    // reset CRC, IDCODE, control register 0 with multi-boot, then the frame data
    if (flash_byte(base + 24'(position)) != 8'h3B) return 1'b0;
    position += 4;
    if (flash_byte(base + 24'(position)) != 8'hE2 || flash_word(base + 24'(position + 4)) != IDCODE_85F) return 1'b0;
    position += 8;
    if (flash_byte(base + 24'(position)) != 8'h22 || !flash_word(base + 24'(position + 4))[20]) return 1'b0;
    position += 8;

    // The frame data of a test image is a kind, a next boot address, a length and a body,
    // and its CRC-32 stands for the frame checks of the device.
    if (flash_byte(base + 24'(position)) != 8'h4D) return 1'b0;
    kind_primary = flash_byte(base + 24'(position + 4)) == 8'h50;
    boot_address = {flash_byte(base + 24'(position + 5)), flash_byte(base + 24'(position + 6)),
                    flash_byte(base + 24'(position + 7))};
    length = int'(flash_word(base + 24'(position + 8)));
    if (length < 0 || length > 4 << 20) return 1'b0;
    position += 12 + length;
    crc = '1;
    for (int i = 0; i < position; i++) crc = crc32_byte(crc, flash_byte(base + 24'(i)));
    return ~crc == flash_word(base + 24'(position));
  endfunction

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++) c = (c[0] ^ data[i]) ? {1'b0, c[31:1]} ^ 32'hEDB8_8320 : {1'b0, c[31:1]};
    return c;
  endfunction

  // Load the image at one address, falling back to address 0
  // With fallback cleared, an image that does not configure leaves the device unconfigured
  // until the next pulse, which loads address 0.
  task automatic load(input logic [23:0] address);
    bit          kind_primary;
    logic [23:0] boot_address;
    #(CONFIG_PS);
    if (!image_valid(address, kind_primary, boot_address) && address != 24'h0) begin
      $display("config: image at %06h does not configure at %0t", address, $time);
      $fflush();
      if (!fallback) return;
      fallbacks++;
      address = 24'h0;
      #(CONFIG_PS);
    end
    if (address == 24'h0 && !image_valid(address, kind_primary, boot_address)) begin
      $display("config: image at 000000 does not configure at %0t", $time);
      $fflush();
      return;
    end
    configurations++;
    loaded_address = address;
    next_boot      = boot_address;
    primary        = kind_primary;
    configured     = 1'b1;
    $display("config: loaded the %s image from %06h, next boot %06h, at %0t",
             kind_primary ? "primary" : "golden", address, boot_address, $time);
  endtask

  // Load address 0 at power-up, then the next boot address at each PROGRAMN pulse
  initial begin
    #1;
    load(24'h0);
    forever begin
      bit was_configured;
      @(negedge programn);
      was_configured = configured;
      configured     = 1'b0;
      @(posedge programn);
      load(was_configured ? next_boot : 24'h0);
    end
  end

endmodule
