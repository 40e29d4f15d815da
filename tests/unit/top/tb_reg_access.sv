// System register access testbench
`timescale 1ps/1ps
module tb_reg_access;

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  logic clk = 1'b0;
  logic rst = 1'b0;
  always #4000 clk = ~clk;

  logic        host_req = 1'b0, host_write = 1'b0, host_ack, host_err;
  logic [15:0] host_addr = '0;
  logic [31:0] host_wdata = '0, host_rdata;
  logic        port_req = 1'b0, port_write = 1'b0, port_ack, port_err;
  logic [15:0] port_addr = '0;
  logic [31:0] port_wdata = '0, port_rdata;
  logic        req, write, ack, err, frozen;
  logic [15:0] addr;
  logic [31:0] wdata, rdata;
  logic        reg_valid, reg_write, reg_ack;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;

  sys_reg_access #(.POLL_LOG2(5)) access (.*);

  // sys_clk slave stand-in for 0x8010 to 0x801F, answers in the next cycle
  bit freeze = 1'b0;
  int local_requests = 0;
  int crossed_high = 0;

  always_ff @(posedge clk) begin
    reg_ack   <= reg_valid && reg_addr[15:4] == 12'h801;
    reg_rdata <= '0;
    if (reg_valid) local_requests++;
    if (reg_valid && !reg_write)
      reg_rdata <= reg_addr == 16'h8013 ? {29'd0, freeze, 2'b00} : {reg_addr, reg_addr};
    if (req && addr[15]) crossed_high++;
  end

  // Crossing stand-in, answers after a few cycles, or with an error while dead
  bit dsp_dead = 1'b0;
  int answer_delay = 5;
  int reads_of_id = 0;
  int overlaps = 0;

  initial begin
    ack = 1'b0;
    err = 1'b0;
    rdata = '0;
    forever begin
      @(posedge clk);
      if (req && !ack) begin
        repeat (answer_delay) @(posedge clk);
        if (!req) overlaps++;
        err   <= dsp_dead;
        rdata <= dsp_dead ? 32'h0 : (addr == 16'h0000 ? 32'h4256_5046 : {addr, addr});
        ack   <= 1'b1;
        if (addr == 16'h0000 && !write) reads_of_id++;
        wait (!req);
        @(posedge clk);
        ack <= 1'b0;
      end
    end
  end

  // Four-phase control port access in clk, as the port makes it
  task automatic port_access(input logic is_write, input logic [15:0] address, output logic [31:0] data,
                             output logic error);
    @(posedge clk);
    port_write <= is_write;
    port_addr  <= address;
    port_wdata <= 32'h5678_0000 | address;
    port_req   <= 1'b1;
    do @(posedge clk); while (!port_ack);
    data  = port_rdata;
    error = port_err;
    port_req <= 1'b0;
    do @(posedge clk); while (port_ack);
  endtask

  // Four-phase host access
  task automatic host_access(input logic is_write, input logic [15:0] address, output logic [31:0] data,
                             output logic error);
    host_write = is_write;
    host_addr  = address;
    host_wdata = 32'h1234_0000 | address;
    #1000 host_req = 1'b1;
    wait (host_ack);
    data  = host_rdata;
    error = host_err;
    #3000 host_req = 1'b0;
    wait (!host_ack);
  endtask

  int          toggles;
  int          wrong;
  logic        last;
  logic [31:0] data;
  logic        error;

  initial begin
    $display("checking reset state");
    #1 rst = 1'b1;
    #1;
    check("outputs low in reset", req === 1'b0 && host_ack === 1'b0 && port_ack === 1'b0 &&
                                  reg_valid === 1'b0 && frozen === 1'b0,
          $sformatf("req %b host_ack %b port_ack %b reg_valid %b frozen %b", req, host_ack, port_ack,
                    reg_valid, frozen));
    #40000 rst = 1'b0;

    $display("checking host accesses");
    @(posedge clk);
    host_access(1'b0, 16'h1003, data, error);
    check("host read in the first cycles after reset", data == 32'h1003_1003 && !error,
          $sformatf("data %h err %b", data, error));
    wrong = 0;
    for (int i = 0; i < 20; i++) begin
      host_access(i[0], 16'h0100 + 16'(i), data, error);
      if (data != {16'h0100 + 16'(i), 16'h0100 + 16'(i)} || error) wrong++;
    end
    check("twenty host accesses", wrong == 0, $sformatf("%0d wrong answers", wrong));

    $display("checking the control port and both requesters at once");
    port_access(1'b0, 16'h0005, data, error);
    check("port read", data == 32'h0005_0005 && !error, $sformatf("data %h err %b", data, error));
    wrong = 0;
    fork
      for (int i = 0; i < 20; i++) begin
        logic [31:0] port_data;
        logic        port_error;
        port_access(i[0], 16'h0200 + 16'(i), port_data, port_error);
        if (port_data != {16'h0200 + 16'(i), 16'h0200 + 16'(i)} || port_error) wrong++;
      end
      for (int i = 0; i < 20; i++) begin
        logic [31:0] host_data;
        logic        host_error;
        host_access(i[0], 16'h0300 + 16'(i), host_data, host_error);
        if (host_data != {16'h0300 + 16'(i), 16'h0300 + 16'(i)} || host_error) wrong++;
      end
    join
    check("port and host interleaved", wrong == 0, $sformatf("%0d wrong answers", wrong));
  
    dsp_dead = 1'b1;
    port_access(1'b0, 16'h0002, data, error);
    check("port sees the crossing error", error == 1'b1, $sformatf("err %b", error));
    host_access(1'b0, 16'h0002, data, error);
    check("host sees the error", error == 1'b1, $sformatf("err %b", error));
    dsp_dead = 1'b0;
    check("no request dropped before its acknowledge", overlaps == 0, $sformatf("%0d", overlaps));
    // a granted access can outlast the crossing's timeout, and its answer must still arrive
    $display("checking an answer later than the crossing timeout");
    answer_delay = 20000;
    fork
      port_access(1'b1, 16'h0009, data, error);
      begin
        repeat (17000) @(posedge clk);
        check("no answer of its own before the crossing's", port_ack === 1'b0 && req === 1'b1,
              $sformatf("port_ack %b req %b", port_ack, req));
      end
    join
    check("late answer passed on", !error && data == 32'h0009_0009, $sformatf("data %h err %b", data, error));
    answer_delay = 5;
    port_access(1'b0, 16'h8001, data, error);
    check("port address 0x8001 errs without access", error && data == 32'h0, $sformatf("data %h err %b", data, error));
    port_access(1'b0, 16'h8013, data, error);
    check("port reads CAPTURE_STATUS", !error && data == 32'h0, $sformatf("data %h err %b", data, error));

    $display("checking the sys_clk slaves");
    host_access(1'b0, 16'h8012, data, error);
    check("sys_clk slave read", data == 32'h8012_8012 && !error, $sformatf("data %h err %b", data, error));
    host_access(1'b1, 16'h8011, data, error);
    check("sys_clk slave write", !error, $sformatf("err %b", error));
    host_access(1'b0, 16'h8030, data, error);
    check("unmapped sys_clk address errs", error && data == 32'h0, $sformatf("data %h err %b", data, error));
    check("no sys_clk address crosses to dsp_clk", crossed_high == 0, $sformatf("%0d crossed", crossed_high));
    check("frozen low", frozen === 1'b0, $sformatf("frozen %b", frozen));
    freeze = 1'b1;
    repeat (100) @(posedge clk);
    check("frozen follows the capture status", frozen === 1'b1 && local_requests > 5,
          $sformatf("frozen %b after %0d local requests", frozen, local_requests));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #400_000_000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
