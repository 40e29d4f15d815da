// Register crossing testbench
`timescale 1ns/1ps

module tb_crossing;

  logic sys_clk = 1'b0;
  logic dsp_clk = 1'b0;
  logic dsp_running = 1'b1;
  logic sys_arst = 1'b1;
  logic dsp_arst = 1'b1;
  logic sys_rst, dsp_rst;

  always #4 sys_clk = ~sys_clk;
  always #5 if (dsp_running || dsp_clk) dsp_clk = ~dsp_clk;

  reset_sync u_sys_reset (.clk(sys_clk), .arst(sys_arst), .rst(sys_rst));
  reset_sync u_dsp_reset (.clk(dsp_clk), .arst(dsp_arst), .rst(dsp_rst));

  logic        req = 1'b0;
  logic        write = 1'b0;
  logic [15:0] addr = '0;
  logic [31:0] wdata = '0;
  logic        ack, err;
  logic [31:0] rdata;

  logic        rb_valid, rb_write;
  logic [15:0] rb_addr;
  logic [31:0] rb_wdata;
  logic [31:0] rb_rdata [2];
  logic        rb_busy;
  logic        busy_held = 1'b0;
  logic        busy_commit = 1'b0;
  int          valid_while_busy = 0;

  assign rb_busy = busy_held || busy_commit;

  logic late_ack;
  int   late_acks = 0;

  reg_crossing #(.SLAVES(2)) u_crossing (
    .sys_clk, .sys_rst, .req, .write, .addr, .wdata, .ack, .err, .rdata, .late_ack,
    .dsp_clk, .dsp_rst, .rb_valid, .rb_write, .rb_addr, .rb_wdata, .rb_rdata, .rb_busy
  );

  // count the answers that the crossing discards
  always @(posedge sys_clk) if (late_ack) late_acks++;

  // no request may start while the engine reports itself busy
  always @(posedge dsp_clk) if (rb_valid && $past(rb_busy)) valid_while_busy++;

  // count requests whose address, write flag or data did not lead rb_valid by a cycle
  int address_late = 0;
  always @(posedge dsp_clk)
    if (rb_valid && {rb_write, rb_addr, rb_wdata} !== $past({rb_write, rb_addr, rb_wdata}))
      address_late++;

  // put a register slice in front of each slave, as the top level does
  logic        slave_valid [2];
  logic        slave_write [2];
  logic [15:0] slave_addr  [2];
  logic [31:0] slave_wdata [2];
  logic [31:0] slave_rdata [2];

  for (genvar n = 0; n < 2; n++) begin : bus_slice
    reg_slice slice (
      .clk        (dsp_clk),
      .rst        (dsp_rst),
      .up_valid   (rb_valid),
      .up_write   (rb_write),
      .up_addr    (rb_addr),
      .up_wdata   (rb_wdata),
      .up_rdata   (rb_rdata[n]),
      .up_busy    (),
      .down_valid (slave_valid[n]),
      .down_write (slave_write[n]),
      .down_addr  (slave_addr[n]),
      .down_wdata (slave_wdata[n]),
      .down_rdata (slave_rdata[n]),
      .down_busy  (1'b0)
    );
  end

  // dsp slave: 16 registers at 0x0000, the lane block reads a fixed pattern
  logic [31:0] regs [16];
  int          executed = 0;
  int          executed_writes [$];

  always_ff @(posedge dsp_clk or posedge dsp_rst) begin
    if (dsp_rst) begin
      slave_rdata[0] <= '0;
      slave_rdata[1] <= '0;
    end else begin
      slave_rdata[0] <= '0;
      slave_rdata[1] <= '0;
      if (slave_valid[0]) begin
        executed++;
        if (slave_write[0]) executed_writes.push_back(int'(slave_wdata[0]));
        if (slave_addr[0] < 16'h0010) begin
          if (slave_write[0]) regs[slave_addr[0][3:0]] <= slave_wdata[0];
          else                slave_rdata[0] <= regs[slave_addr[0][3:0]];
        end
      end
      if (slave_valid[1] && slave_addr[1][15:8] == 8'h10 && !slave_write[1])
        slave_rdata[1] <= {16'hA5A5, slave_addr[1]};
    end
  end

  // a write to 0x000C stands for an engine COMMAND and holds rb_busy while the commit is decided
  int busy_left = 0;

  always @(posedge dsp_clk or posedge dsp_rst) begin
    if (dsp_rst) begin
      busy_left = 0;
      busy_commit <= 1'b0;
    end else begin
      if (slave_valid[0] && slave_write[0] && slave_addr[0] == 16'h000C) busy_left = 40;
      else if (busy_left > 0)                                           busy_left--;
      busy_commit <= busy_left > 0;
    end
  end

  // note when each write value reached the slave
  time executed_at [int];

  always @(posedge dsp_clk)
    if (!dsp_rst && slave_valid[0] && slave_write[0]) executed_at[int'(slave_wdata[0])] = $time;

  function automatic int times_executed(input logic [31:0] value);
    int count = 0;
    foreach (executed_writes[i]) if (executed_writes[i] == int'(value)) count++;
    return count;
  endfunction

  int failures = 0;
  int checks   = 0;
  int test_failures_before;
  string test_name;

  task automatic begin_test(input string name);
    test_name = name;
    test_failures_before = failures;
    $display("crossing: running %s", name);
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

  // no request reaches the bus while the dsp side is in reset
  always @(negedge dsp_clk) begin
    if (dsp_rst && rb_valid) begin
      failures++;
      $display("  FAIL rb_valid during dsp reset (t=%0t)", $time);
    end
  end

  // four-phase access from the sys side
  task automatic access(input logic is_write, input logic [15:0] address, input logic [31:0] data,
                        output logic error, output logic [31:0] value, output int cycles);
    @(negedge sys_clk);
    req   = 1'b1;
    write = is_write;
    addr  = address;
    wdata = data;
    cycles = 0;
    while (!ack) begin
      @(negedge sys_clk);
      cycles++;
      if (cycles > 20000) break;
    end
    error = err;
    value = rdata;
    req = 1'b0;
    while (ack) @(negedge sys_clk);
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    logic error;
    logic [31:0] value;
    int cycles;
    access(1'b1, address, data, error, value, cycles);
    expect_eq($sformatf("write 0x%04h error", address), 64'(error), 64'd0);
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] want);
    logic error;
    logic [31:0] value;
    int cycles;
    access(1'b0, address, 32'h0, error, value, cycles);
    expect_eq($sformatf("read 0x%04h error", address), 64'(error), 64'd0);
    expect_eq($sformatf("read 0x%04h data", address), 64'(value), 64'(want));
  endtask

  // after an outage, accesses may end with an error until the sides agree, but never with data
  // that belongs to an earlier request
  task automatic read_recovering(input logic [15:0] address, input logic [31:0] want, output logic ok);
    logic error;
    logic [31:0] value;
    int cycles;
    access(1'b0, address, 32'h0, error, value, cycles);
    checks++;
    if (!error && value !== want) begin
      failures++;
      $display("  FAIL read 0x%04h returned 0x%0h, expected 0x%0h (t=%0t)", address, value, want, $time);
    end
    ok = !error;
  endtask

  task automatic recover(input logic [15:0] address, input logic [31:0] want);
    logic ok;
    int tries;
    tries = 0;
    do begin
      read_recovering(address, want, ok);
      tries++;
    end while (!ok && tries < 200);
    expect_eq("recovered", 64'(ok), 64'd1);
  endtask

  initial begin
    logic error;
    logic [31:0] value;
    logic [31:0] value_read;
    int cycles;
    int executed_before;
    logic ok;
    logic [15:0] unmapped [6] = '{16'h021C, 16'h0300, 16'h0FFF, 16'h1400, 16'h8000, 16'hFFFF};
    logic [15:0] mapped   [6] = '{16'h0000, 16'h00FF, 16'h0100, 16'h021B, 16'h1000, 16'h13FF};

    repeat (4) @(negedge sys_clk);
    sys_arst = 1'b0;
    dsp_arst = 1'b0;
    repeat (10) @(negedge sys_clk);

    begin_test("write_read");
    for (int n = 0; n < 16; n++) write_ok(16'(n), 32'h1000_0000 + 32'(n));
    for (int n = 0; n < 16; n++) read_expect(16'(n), 32'h1000_0000 + 32'(n));
    read_expect(16'h1023, 32'hA5A5_1023);
    expect_eq("executed accesses", 64'(executed), 64'd33);
    end_test();

    begin_test("unmapped");
    for (int i = 0; i < 6; i++) begin
      access(1'b0, unmapped[i], 32'h0, error, value, cycles);
      expect_eq($sformatf("error at 0x%04h", unmapped[i]), 64'(error), 64'd1);
      access(1'b0, mapped[i], 32'h0, error, value, cycles);
      expect_eq($sformatf("no error at 0x%04h", mapped[i]), 64'(error), 64'd0);
    end
    end_test();

    // stopped dsp clock: time out, wait while owed, discard the late acknowledge
    begin_test("dsp_clock_stopped");
    for (int phase = 0; phase < 6; phase++) begin
      write_ok(16'h0005, 32'h5555_0000 + 32'(phase));
      write_ok(16'h0006, 32'h6666_0000 + 32'(phase));
      @(negedge dsp_clk);
      dsp_running = 1'b0;
      access(1'b0, 16'h0005, 32'h0, error, value, cycles);
      expect_eq("timeout error", 64'(error), 64'd1);
      checks++;
      if (cycles < 16383 || cycles > 16390) begin
        failures++;
        $display("  FAIL timeout after %0d sys_clk cycles", cycles);
      end
      access(1'b0, 16'h0006, 32'h0, error, value, cycles);
      expect_eq("timeout while owed", 64'(error), 64'd1);
      checks++;
      if (cycles < 16383 || cycles > 16390) begin
        failures++;
        $display("  FAIL wait while owed ended after %0d cycles", cycles);
      end
      #(phase * 3 + 1);
      dsp_running = 1'b1;
      recover(16'h0006, 32'h6666_0000 + 32'(phase));
    end
    end_test();

    // dsp reset while a request waits, accesses during it and right after it
    begin_test("dsp_reset");
    for (int phase = 0; phase < 8; phase++) begin
      write_ok(16'h0007, 32'h7777_0000 + 32'(phase));
      fork
        access(1'b0, 16'h0007, 32'h0, error, value, cycles);
        begin
          #(phase * 4 + 2);
          dsp_arst = 1'b1;
        end
      join
      checks++;
      if (!error && value !== 32'h7777_0000 + 32'(phase)) begin
        failures++;
        $display("  FAIL read across a dsp reset returned 0x%0h", value);
      end
      // an access made during the reset waits for its end and then runs
      repeat (3) @(negedge sys_clk);
      executed_before = executed;
      fork
        access(1'b0, 16'h0007, 32'h0, error, value, cycles);
        begin
          repeat (40 + phase) @(negedge dsp_clk);
          expect_eq("nothing executed during the reset", 64'(executed), 64'(executed_before));
          dsp_arst = 1'b0;
        end
      join
      expect_eq("access during the reset runs after it", 64'(error), 64'd0);
      expect_eq("its value", 64'(value), 64'(32'h7777_0000 + 32'(phase)));
      expect_eq("executed once", 64'(executed), 64'(executed_before + 1));
      dsp_arst = 1'b1;
      repeat (5) @(negedge dsp_clk);
      dsp_arst = 1'b0;
      wait (!dsp_rst);
      access(1'b0, 16'h0007, 32'h0, error, value, cycles);
      checks++;
      if (error || value !== 32'h7777_0000 + 32'(phase)) begin
        failures++;
        $display("  FAIL first access after dsp reset returned 0x%0h err %0d", value, error);
      end
      write_ok(16'h0008, 32'h8888_0000 + 32'(phase));
      read_expect(16'h0008, 32'h8888_0000 + 32'(phase));
    end
    end_test();

    // sys reset in mid-access and an access in its first cycle after
    begin_test("sys_reset");
    for (int phase = 0; phase < 8; phase++) begin
      executed_before = executed;
      write_ok(16'h0009, 32'h9999_0000 + 32'(phase));
      fork
        begin
          @(negedge sys_clk);
          req   = 1'b1;
          write = 1'b1;
          addr  = 16'h000A;
          wdata = 32'hAAAA_0000 + 32'(phase);
          #(phase * 5 + 3);
          sys_arst = 1'b1;
          @(negedge sys_clk);
          req = 1'b0;
          @(negedge sys_clk);
          sys_arst = 1'b0;
        end
      join
      wait (!sys_rst);
      access(1'b0, 16'h0009, 32'h0, error, value, cycles);
      checks++;
      if (!error && value !== 32'h9999_0000 + 32'(phase)) begin
        failures++;
        $display("  FAIL first access after sys reset returned 0x%0h", value);
      end
      recover(16'h0009, 32'h9999_0000 + 32'(phase));
      expect_eq("ack low after reset", 64'(ack), 64'd0);
    end
    end_test();

    // a dsp reset pulse at every point of a write: an error means the write did not run after it
    begin_test("dsp_reset_pulse");
    begin
      int refused = 0;
      for (int step = 0; step < 80; step++) begin
        logic [31:0] value;
        time         reset_time;
        value = 32'hF000_0000 + 32'(step);
        write_ok(16'h0004, 32'h4444_0000 + 32'(step));
        fork
          access(1'b1, 16'h0004, value, error, value_read, cycles);
          begin
            wait (req);
            #(step * 3 + 1);
            dsp_arst   = 1'b1;
            reset_time = $time;
            #1 dsp_arst = 1'b0;
          end
        join
        wait (!dsp_rst);
        repeat (100) @(negedge dsp_clk);
        if (error) begin
          refused++;
          checks++;
          if (executed_at.exists(int'(value)) && executed_at[int'(value)] > reset_time) begin
            failures++;
            $display("  FAIL step %0d: write answered with an error executed after the dsp reset", step);
          end
        end else begin
          expect_eq($sformatf("step %0d: write answered without error executed once", step),
                    64'(times_executed(value)), 64'd1);
        end
        read_expect(16'h0004, times_executed(value) != 0 ? value : 32'h4444_0000 + 32'(step));
      end
      $display("crossing: %0d of 80 writes met by the reset ended with an error", refused);
    end
    end_test();

    // stop dsp_clk at every point of a write, from before the offer to after the acknowledge
    begin_test("stop_during_write");
    begin
      int timed_out = 0;
      int completed = 0;
      int held = 0;
      for (int step = 0; step < 100; step++) begin
        logic [31:0] value;
        logic        blocked;
        logic        with_reset;
        logic        answered;
        time         reset_time;
        value      = 32'hC000_0000 + 32'(step);
        with_reset = step[0];
        blocked    = 1'b0;
        answered   = 1'b0;
        reset_time = 0;
        write_ok(16'h000B, 32'hB000_0000 + 32'(step));
        fork
          begin
            @(negedge sys_clk);
            req   = 1'b1;
            write = 1'b1;
            addr  = 16'h000B;
            wdata = value;
            cycles = 0;
            while (!ack) begin
              @(negedge sys_clk);
              cycles++;
            end
            error = err;
            answered = 1'b1;
            req = 1'b0;
            while (ack) @(negedge sys_clk);
          end
          begin
            wait (req);
            #(step * 3);
            dsp_running = 1'b0;
            for (int n = 0; n < 17000 && !answered; n++) @(negedge sys_clk);
            blocked = !answered;
            // end a held access with a reset of the stopped domain, or by restarting the clock
            if (blocked && with_reset) begin
              dsp_arst   = 1'b1;
              reset_time = $time;
              for (int n = 0; n < 20 && !answered; n++) @(negedge sys_clk);
              expect_eq("held access ends at the dsp reset", 64'(answered), 64'd1);
            end
            #(step % 7 + 1);
            dsp_running = 1'b1;
            if (reset_time != 0) begin
              repeat (5) @(negedge dsp_clk);
              dsp_arst = 1'b0;
            end
          end
        join
        wait (!dsp_rst);
        repeat (100) @(negedge dsp_clk);

        if (blocked)    held++;
        else if (error) timed_out++;
        else            completed++;
        if (error) begin
          if (reset_time == 0) begin
            checks++;
            if (cycles < 16383 || cycles > 16390) begin
              failures++;
              $display("  FAIL step %0d: error after %0d sys_clk cycles", step, cycles);
            end
            expect_eq($sformatf("step %0d: write answered status 5 never executed", step),
                      64'(times_executed(value)), 64'd0);
          end else begin
            checks++;
            if (executed_at.exists(int'(value)) && executed_at[int'(value)] > reset_time) begin
              failures++;
              $display("  FAIL step %0d: write executed after the dsp reset", step);
            end
          end
        end else begin
          expect_eq($sformatf("step %0d: write answered without error executed once", step),
                    64'(times_executed(value)), 64'd1);
        end
        read_expect(16'h000B, times_executed(value) != 0 ? value : 32'hB000_0000 + 32'(step));
      end
      $display("crossing: %0d answered in time, %0d timed out, %0d held until dsp_clk returned",
               completed, timed_out, held);
      expect_eq("some writes timed out", 64'(timed_out > 0), 64'd1);
      expect_eq("some writes completed", 64'(completed > 0), 64'd1);
      expect_eq("some writes held", 64'(held > 0), 64'd1);
    end
    end_test();

    // restart dsp_clk around the moment the timeout fires
    begin_test("restart_at_timeout");
    begin
      int timed_out = 0;
      int completed = 0;
      for (int step = 0; step < 48; step++) begin
        logic [31:0] value;
        int          late_before;
        value = 32'hD000_0000 + 32'(step);
        write_ok(16'h000D, 32'hD0D0_0000 + 32'(step));
        late_before = late_acks;
        @(negedge dsp_clk);
        dsp_running = 1'b0;
        fork
          access(1'b1, 16'h000D, value, error, value_read, cycles);
          begin
            wait (req);
            #(16383 * 8 - 200 + step * 5);
            dsp_running = 1'b1;
          end
        join
        repeat (100) @(negedge dsp_clk);
        expect_eq($sformatf("step %0d: discarded answers counted", step), 64'(late_acks - late_before),
                  64'(error));
        if (error) begin
          timed_out++;
          expect_eq($sformatf("step %0d: timed out write never executed", step),
                    64'(times_executed(value)), 64'd0);
        end else begin
          completed++;
          expect_eq($sformatf("step %0d: completed write executed once", step),
                    64'(times_executed(value)), 64'd1);
        end
        read_expect(16'h000D, error ? 32'hD0D0_0000 + 32'(step) : value);
      end
      $display("crossing: %0d completed, %0d timed out", completed, timed_out);
      expect_eq("both outcomes met", 64'(timed_out > 0 && completed > 0), 64'd1);
    end
    end_test();

    // stop dsp_clk while a commit holds the engine busy and the next commit waits
    begin_test("stop_during_commit");
    for (int step = 0; step < 8; step++) begin
      logic [31:0] value;
      value = 32'hE000_0000 + 32'(step);
      write_ok(16'h000C, 32'hEC00_0000 + 32'(step));
      fork
        access(1'b1, 16'h000C, value, error, value_read, cycles);
        begin
          wait (req);
          repeat (step * 3 + 1) @(negedge dsp_clk);
          dsp_running = 1'b0;
        end
      join
      expect_eq($sformatf("step %0d: timeout", step), 64'(error), 64'd1);
      #(step + 1);
      dsp_running = 1'b1;
      repeat (200) @(negedge dsp_clk);
      expect_eq($sformatf("step %0d: timed out commit never executed", step),
                64'(times_executed(value)), 64'd0);
      read_expect(16'h000C, 32'hEC00_0000 + 32'(step));
      write_ok(16'h000E, 32'hEE00_0000 + 32'(step));
      read_expect(16'h000E, 32'hEE00_0000 + 32'(step));
    end
    end_test();

    // every executed write was requested and ran at most once
    begin_test("no_phantom_or_repeat");
    begin
      int seen [int];
      foreach (executed_writes[i]) begin
        checks++;
        if (seen.exists(executed_writes[i])) begin
          failures++;
          $display("  FAIL write 0x%0h executed twice", executed_writes[i]);
        end
        seen[executed_writes[i]] = 1;
      end
      $display("crossing: %0d writes executed", executed_writes.size());
    end
    end_test();

    // the dsp side held in reset past the timeout: the access ends with an error and never runs
    begin_test("dsp_held_in_reset");
    dsp_arst = 1'b1;
    repeat (10) @(negedge sys_clk);
    executed_before = executed;
    access(1'b1, 16'h0001, 32'hDEAD_0001, error, value, cycles);
    expect_eq("error", 64'(error), 64'd1);
    expect_eq("after the timeout", 64'(cycles >= 16383 && cycles <= 16390), 64'd1);
    repeat (50) @(negedge dsp_clk);
    expect_eq("not executed", 64'(executed), 64'(executed_before));
    dsp_arst = 1'b0;
    repeat (10) @(negedge dsp_clk);
    read_expect(16'h0001, 32'h1000_0001);
    expect_eq("not executed after the reset", 64'(executed), 64'(executed_before + 1));
    end_test();

    // a busy engine holds the next request back, the request then runs
    begin_test("engine_busy");
    for (int hold = 1; hold < 200; hold += 37) begin
      write_ok(16'h0003, 32'h3333_0000 + 32'(hold));
      @(negedge dsp_clk);
      busy_held = 1'b1;
      executed_before = executed;
      fork
        read_expect(16'h0003, 32'h3333_0000 + 32'(hold));
        begin
          repeat (hold) @(negedge dsp_clk);
          expect_eq("nothing runs while busy", 64'(executed), 64'(executed_before));
          busy_held = 1'b0;
        end
      join
    end
    expect_eq("no request while busy", 64'(valid_while_busy), 64'd0);
    end_test();

    // every slave may decode the address in the cycle before rb_valid
    begin_test("address_ahead");
    expect_eq("requests without the address a cycle ahead", 64'(address_late), 64'd0);
    end_test();

    $display("crossing: %0d checks, %0d failures", checks, failures);
    $finish;
  end

  initial begin
    #100ms;
    $display("RESULT timeout FAIL");
    $finish;
  end

endmodule
