// Four-state reset check of the register blocks
`timescale 1ns/1ps

module tb_fourstate;

  localparam int PARAM_BITS = 4 * 144;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic        rb_valid = 1'b0;
  logic        rb_write = 1'b0;
  logic [15:0] rb_addr  = '0;
  logic [31:0] rb_wdata = '0;
  logic [31:0] rb_rdata;
  logic        engine_busy;

  logic        tb_run, tb_strobe, tb_load;
  logic [47:0] tb_bsn;
  logic [6:0]  tb_cycle;
  logic [4:0]  soft_rst;
  logic [PARAM_BITS-1:0] param_bits;

  logic        lane_enable;
  logic [3:0]  requant_shift;
  logic        chan_we;
  logic [5:0]  chan_addr;
  logic [8:0]  chan_wdata;
  logic        gain_we;
  logic [4:0]  gain_addr;
  logic [16:0] gain_wdata;

  fourstate_wrap blocks (
    .clk, .rst, .rb_valid, .rb_write, .rb_addr, .rb_wdata, .rb_rdata, .rb_busy(engine_busy),
    .link_up(4'h0), .head_valid(4'h0), .head_bsn(32'h0),
    .tb_run, .tb_strobe, .tb_bsn, .tb_cycle, .tb_load, .soft_rst, .param_bits,
    .lane_enable, .requant_shift, .chan_we, .chan_addr, .chan_wdata,
    .gain_we, .gain_addr, .gain_wdata
  );

  int checks = 0;
  int unknown = 0;

  // check every control output and the read data in every cycle out of reset
  // A reduction XOR is used, because under Icarus 13 $isunknown of the whole concatenation
  // reported unknown where every part was known.
  always @(negedge clk) begin
    if (!rst) begin
      checks++;
      if (^{engine_busy, rb_rdata, tb_run, tb_strobe, tb_bsn, tb_cycle, tb_load} === 1'bx ||
          ^{lane_enable, requant_shift, chan_we, gain_we, param_bits} === 1'bx ||
          (chan_we && ^{chan_addr, chan_wdata} === 1'bx) ||
          (gain_we && ^{gain_addr, gain_wdata} === 1'bx)) begin
        unknown++;
        if (unknown <= 5) begin
          $display("  FAIL unknown output at %0t: busy %b rdata %h address %h", $time,
                   engine_busy, rb_rdata, rb_addr);
          $display("       timebase %b %b %h %h %b", tb_run, tb_strobe, tb_bsn, tb_cycle, tb_load);
          $display("       lane %b %h %b gain %b", lane_enable, requant_shift, chan_we, gain_we);
          $display("       param %h", param_bits);
        end
      end
    end
  end

  // register bus, one access at a time, each after the engine is idle
  // The address leads rb_valid by one cycle, as from the crossing.
  task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
    @(negedge clk);
    while (engine_busy) @(negedge clk);
    rb_write = 1'b1;
    rb_addr  = address;
    rb_wdata = data;
    @(negedge clk);
    rb_valid = 1'b1;
    @(negedge clk);
    rb_valid = 1'b0;
    rb_write = 1'b0;
  endtask

  task automatic bus_read(input logic [15:0] address);
    @(negedge clk);
    while (engine_busy) @(negedge clk);
    rb_write = 1'b0;
    rb_addr  = address;
    @(negedge clk);
    rb_valid = 1'b1;
    @(negedge clk);
    rb_valid = 1'b0;
  endtask

  task automatic wait_block();
    do @(negedge clk); while (!(tb_strobe && tb_bsn[4:0] == 5'd0));
  endtask

  // CRC-32/BZIP2 of the shadow words, bit by bit
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] c;
    c = crc;
    for (int i = 31; i >= 0; i--) begin
      if (c[31] ^ word[i]) c = {c[30:0], 1'b0} ^ 32'h04C1_1DB7;
      else                 c = {c[30:0], 1'b0};
    end
    return c;
  endfunction

  // register of set word w in checksum order
  function automatic logic [15:0] word_address(input int w);
    int beam, index;
    if (w == 48) return 16'h0120;
    beam  = w / 12;
    index = (w % 12) / 2;
    if (index < 4) return 16'h0100 + 16'(8 * beam + 2 * index + w % 2);
    return 16'h0140 + 16'(4 * beam + 2 * (index - 4) + w % 2);
  endfunction

  task automatic sweep_registers();
    for (int a = 0; a < 16'h002A; a++) bus_read(16'h0100 + 16'(a));
    for (int a = 16'h0030; a < 16'h0050; a++) bus_read(16'h0100 + 16'(a));
    for (int a = 0; a < 12; a++) bus_read(16'h0000 + 16'(a));
    for (int a = 0; a < 16'h0070; a++) bus_read(16'h1100 + 16'(a));
    for (int a = 0; a < 28; a++) bus_read(16'h0200 + 16'(a));
  endtask

  initial begin
    logic [31:0] crc;
    logic [31:0] word;

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // read every register in the first cycles after reset
    $display("fourstate: running reads after reset");
    bus_read(16'h011E);
    bus_read(16'h014E);
    sweep_registers();

    // start the timebase, commit a partly written set and let it take effect
    $display("fourstate: running a commit");
    bus_write(16'h0006, 32'd64);
    bus_write(16'h0007, 32'd0);
    bus_write(16'h0008, 32'h2);
    crc = '1;
    for (int w = 0; w < 49; w++) begin
      word = 32'h0;
      if (w % 5 == 0 && w < 48) word = (w % 2 == 1) ? 32'(w + 1) : 32'h0100_0000 * 32'(w + 1);
      if (w == 48) word = 32'd20;
      if (word != 32'h0) bus_write(word_address(w), word);
      crc = crc_word(crc, word);
    end
    bus_write(16'h0121, 32'h51);
    bus_write(16'h0122, 32'd4);
    bus_write(16'h0123, ~crc);
    bus_write(16'h0124, 32'd1);
    bus_write(16'h1140, 32'd7);
    bus_write(16'h0203, 32'd1234);
    for (int b = 0; b < 5; b++) wait_block();
    bus_read(16'h0125);
    if (rb_rdata[11:8] !== 4'd5) begin
      unknown++;
      $display("  FAIL set did not take effect, ENGINE_STATUS %h", rb_rdata);
    end
    sweep_registers();

    // reset in mid-traffic, then read again at once
    $display("fourstate: running a reset during traffic");
    @(negedge clk);
    rb_write = 1'b1;
    rb_addr  = 16'h0104;
    rb_wdata = 32'h1234_5678;
    @(negedge clk);
    rb_valid = 1'b1;
    rst      = 1'b1;
    @(negedge clk);
    rb_valid = 1'b0;
    rb_write = 1'b0;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    bus_read(16'h011E);
    bus_read(16'h014E);
    sweep_registers();
    for (int b = 0; b < 2; b++) begin
      bus_write(16'h0008, 32'h2);
      wait_block();
    end

    $display("fourstate: %0d checks, %0d unknown", checks, unknown);
    if (unknown == 0) $display("RESULT fourstate PASS");
    else              $display("RESULT fourstate FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("RESULT fourstate FAIL, timeout");
    $finish;
  end

endmodule
