// Lane and gain register testbench
`timescale 1ns/1ps

module tb_lane_regs;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic        rb_valid = 1'b0;
  logic        rb_write = 1'b0;
  logic [15:0] rb_addr  = '0;
  logic [31:0] rb_wdata = '0;
  logic [31:0] lane_rdata, gain_rdata;

  logic [8:0]  increment = '0;
  logic [4:0]  status    = '0;
  logic        lane_enable;
  logic [3:0]  requant_shift;
  logic        chan_we;
  logic [5:0]  chan_addr;
  logic [8:0]  chan_wdata;
  logic        gain_we;
  logic [4:0]  gain_addr;
  logic [16:0] gain_wdata;

  localparam int    LANE = 2;
  localparam logic [15:0] BASE = 16'h1000 + 16'h0100 * LANE;

  lane_regs #(.LANE(LANE)) u_lane (
    .clk, .rst, .rb_valid, .rb_write, .rb_addr, .rb_wdata, .rb_rdata(lane_rdata),
    .frame_good_inc(increment[0]), .crc_error_inc(increment[1]), .slot_missing_inc(increment[2]),
    .frame_stale_inc(increment[3]), .saturation_inc(increment[4]), .lock_loss_inc(increment[5]),
    .rejoin_inc(increment[6]), .tx_frame_inc(increment[7]), .overflow_inc(increment[8]),
    .link_up(status[0]), .clock_present(status[1]), .frame_lock(status[2]), .training(status[3]),
    .rejoin_wait(status[4]),
    .lane_enable, .requant_shift, .chan_we, .chan_addr, .chan_wdata
  );

  gain_regs u_gain (
    .clk, .rst, .rb_valid, .rb_write, .rb_addr, .rb_wdata, .rb_rdata(gain_rdata),
    .gain_we, .gain_addr, .gain_wdata
  );

  `include "gain_default.svh"

  int failures = 0;
  int checks   = 0;
  int test_failures_before;
  string test_name;

  task automatic begin_test(input string name);
    test_name = name;
    test_failures_before = failures;
    $display("lane_regs: running %s", name);
  endtask

  task automatic end_test();
    if (failures == test_failures_before) $display("RESULT %s PASS", test_name);
    else                                  $display("RESULT %s FAIL", test_name);
  endtask

  task automatic expect_eq(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      failures++;
      $display("  FAIL %s: got 0x%0h, expected 0x%0h (t=%0t)", what, got, want, $time);
    end
  endtask

  // The address leads rb_valid by one cycle, as from the crossing.
  task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
    @(negedge clk);
    rb_write = 1'b1;
    rb_addr  = address;
    rb_wdata = data;
    @(negedge clk);
    rb_valid = 1'b1;
    @(negedge clk);
    rb_valid = 1'b0;
    rb_write = 1'b0;
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data);
    @(negedge clk);
    rb_write = 1'b0;
    rb_addr  = address;
    @(negedge clk);
    rb_valid = 1'b1;
    @(negedge clk);
    rb_valid = 1'b0;
    data = lane_rdata | gain_rdata;
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] want);
    logic [31:0] value;
    bus_read(address, value);
    expect_eq($sformatf("register 0x%04h", address), 64'(value), 64'(want));
  endtask

  // count channel and gain writes seen on the outputs
  int          chan_writes = 0;
  logic [8:0]  chan_seen [64];
  int          gain_writes = 0;
  logic [16:0] gain_seen [32];

  always @(negedge clk) begin
    if (chan_we) begin
      chan_writes++;
      chan_seen[chan_addr] = chan_wdata;
    end
    if (gain_we) begin
      gain_writes++;
      gain_seen[gain_addr] = gain_wdata;
    end
  end

  initial begin
    logic [31:0] value;

    repeat (3) @(negedge clk);
    expect_eq("outputs in reset", 64'({lane_enable, requant_shift, chan_we, gain_we}), 64'b1_0100_0_0);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    begin_test("reset_values");
    expect_reg(BASE + 16'h01, 32'h1);
    expect_reg(BASE + 16'h02, 32'h4);
    for (int n = 0; n < 9; n++) expect_reg(BASE + 16'h10 + 16'(n), 32'h0);
    for (int ch = 0; ch < 48; ch++) expect_reg(BASE + 16'h40 + 16'(ch), 32'h0);
    for (int k = 0; k < 28; k++) expect_reg(16'h0200 + 16'(k), 32'(GAIN_DEFAULT[k]));
    end_test();

    begin_test("lane_decode");
    expect_reg(16'h1001, 32'h0);
    expect_reg(16'h1301, 32'h0);
    expect_reg(BASE + 16'h03, 32'h0);
    expect_reg(BASE + 16'h19, 32'h0);
    expect_reg(BASE + 16'h70, 32'h0);
    bus_write(16'h1002, 32'h9);
    expect_reg(BASE + 16'h02, 32'h4);
    expect_reg(16'h021C, 32'h0);
    end_test();

    begin_test("status");
    for (int n = 0; n < 5; n++) begin
      status = 5'(1 << n);
      expect_reg(BASE, 32'(1 << n));
    end
    status = 5'h1F;
    expect_reg(BASE, 32'h1F);
    end_test();

    begin_test("control");
    bus_write(BASE + 16'h01, 32'h0);
    expect_eq("lane disabled", 64'(lane_enable), 64'd0);
    bus_write(BASE + 16'h02, 32'hFFFF_FFFB);
    expect_eq("requant shift", 64'(requant_shift), 64'd11);
    expect_reg(BASE + 16'h02, 32'hB);
    end_test();

    begin_test("counters");
    for (int n = 0; n < 9; n++) begin
      @(negedge clk);
      increment = 9'(1 << n);
      repeat (n + 3) @(negedge clk);
      increment = '0;
    end
    for (int n = 0; n < 9; n++) expect_reg(BASE + 16'h10 + 16'(n), 32'(n + 3));
    // a clear in the same cycle as an increment leaves the count at 1
    @(negedge clk);
    rb_write = 1'b1;
    rb_addr  = BASE + 16'h14;
    rb_wdata = 32'h0;
    @(negedge clk);
    increment = 9'h1FF;
    rb_valid = 1'b1;
    @(negedge clk);
    rb_valid = 1'b0;
    increment = '0;
    expect_reg(BASE + 16'h14, 32'h1);
    expect_reg(BASE + 16'h15, 32'd9);
    // saturate at the maximum
    u_lane.count[8] = 32'hFFFF_FFFE;
    @(negedge clk);
    increment = 9'h100;
    repeat (3) @(negedge clk);
    increment = '0;
    expect_reg(BASE + 16'h18, 32'hFFFF_FFFF);
    end_test();

    begin_test("channel_table");
    for (int ch = 0; ch < 48; ch++) bus_write(BASE + 16'h40 + 16'(ch), 32'hFFFF_FE00 | 32'((ch * 7 + 3) % 512));
    for (int ch = 0; ch < 48; ch++) expect_reg(BASE + 16'h40 + 16'(ch), 32'((ch * 7 + 3) % 512));
    expect_eq("channel writes", 64'(chan_writes), 64'd48);
    for (int ch = 0; ch < 48; ch++) expect_eq("channel write data", 64'(chan_seen[ch]), 64'((ch * 7 + 3) % 512));
    bus_write(BASE + 16'h70, 32'h5);
    expect_eq("no write past slot 47", 64'(chan_writes), 64'd48);
    end_test();

    begin_test("gain_table");
    for (int k = 0; k < 28; k++) bus_write(16'h0200 + 16'(k), 32'hFFFE_0000 | 32'(1000 * k + 7));
    for (int k = 0; k < 28; k++) expect_reg(16'h0200 + 16'(k), 32'(1000 * k + 7));
    expect_eq("gain writes", 64'(gain_writes), 64'd28);
    for (int k = 0; k < 28; k++) expect_eq("gain write data", 64'(gain_seen[k]), 64'(1000 * k + 7));
    end_test();

    begin_test("reset_mid_traffic");
    @(negedge clk);
    rb_write = 1'b1;
    rb_addr  = BASE + 16'h40;
    rb_wdata = 32'h1FF;
    @(negedge clk);
    increment = 9'h1FF;
    rst = 1'b1;
    rb_valid = 1'b1;
    @(negedge clk);
    expect_eq("no channel write in reset", 64'(chan_we), 64'd0);
    rst = 1'b0;
    rb_valid = 1'b0;
    increment = '0;
    expect_reg(BASE + 16'h10, 32'h0);
    for (int ch = 0; ch < 48; ch++) expect_reg(BASE + 16'h40 + 16'(ch), 32'h0);
    for (int k = 0; k < 28; k++) expect_reg(16'h0200 + 16'(k), 32'(GAIN_DEFAULT[k]));
    // write a few entries after the reset and read them back among the reset values
    bus_write(BASE + 16'h45, 32'h0AB);
    bus_write(16'h0203, 32'h1_2345);
    for (int ch = 0; ch < 48; ch++) expect_reg(BASE + 16'h40 + 16'(ch), (ch == 5) ? 32'h0AB : 32'h0);
    for (int k = 0; k < 28; k++) expect_reg(16'h0200 + 16'(k), (k == 3) ? 32'h1_2345 : 32'(GAIN_DEFAULT[k]));
    end_test();

    $display("lane_regs: %0d checks, %0d failures", checks, failures);
    $finish;
  end

endmodule
