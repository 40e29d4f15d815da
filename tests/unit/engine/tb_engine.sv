// Timebase and delay engine testbench
`timescale 1ns/1ps

module tb_engine;
  import bv_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic [3:0]  link_up    = '0;
  logic [3:0]  head_valid = '0;
  logic [31:0] head_bsn [4];

  logic        rb_valid = 1'b0;
  logic        rb_write = 1'b0;
  logic [15:0] rb_addr  = '0;
  logic [31:0] rb_wdata = '0;
  logic [31:0] timebase_rdata;
  logic [31:0] engine_rdata;

  logic        tb_run, tb_strobe, tb_load;
  logic [47:0] tb_bsn;
  logic [6:0]  tb_cycle;
  logic        engine_busy;
  beam_param_t param [4];

  timebase u_timebase (
    .clk, .rst, .link_up, .head_valid, .head_bsn,
    .rb_valid, .rb_write, .rb_addr, .rb_wdata, .rb_rdata(timebase_rdata),
    .tb_run, .tb_strobe, .tb_bsn, .tb_cycle, .tb_load
  );

  delay_engine u_engine (
    .clk, .rst, .tb_run, .tb_strobe, .tb_bsn, .tb_cycle, .tb_load,
    .rb_valid, .rb_write, .rb_addr, .rb_wdata, .rb_rdata(engine_rdata), .rb_busy(engine_busy),
    .param
  );

  // compare the registered busy flag with the state it stands for
  int busy_cycles     = 0;
  int busy_mismatches = 0;

  always @(negedge clk) begin
    if (!rst) begin
      if (engine_busy) busy_cycles++;
      if (engine_busy !== (u_engine.write_waiting || u_engine.checking)) begin
        busy_mismatches++;
        if (busy_mismatches <= 5)
          $display("  FAIL rb_busy %b with write_waiting %b and checking %b (t=%0t)", engine_busy,
                   u_engine.write_waiting, u_engine.checking, $time);
      end
    end
  end

  // register addresses
  localparam logic [15:0] STATUS        = 16'h0002;
  localparam logic [15:0] BSN_LO        = 16'h0004;
  localparam logic [15:0] BSN_HI        = 16'h0005;
  localparam logic [15:0] LOAD_LO       = 16'h0006;
  localparam logic [15:0] LOAD_HI       = 16'h0007;
  localparam logic [15:0] TB_CONTROL    = 16'h0008;
  localparam logic [15:0] ALIGN_LATENCY = 16'h0009;
  localparam logic [15:0] LOAD_COUNT    = 16'h000A;
  localparam logic [15:0] VALIDITY      = 16'h0120;
  localparam logic [15:0] SET_ID        = 16'h0121;
  localparam logic [15:0] COMMIT_BLOCK  = 16'h0122;
  localparam logic [15:0] COMMIT_CRC    = 16'h0123;
  localparam logic [15:0] COMMAND       = 16'h0124;
  localparam logic [15:0] ENGINE_STATUS = 16'h0125;
  localparam logic [15:0] ACTIVE_ID     = 16'h0126;
  localparam logic [15:0] PENDING_ID    = 16'h0127;
  localparam logic [15:0] ACTIVE_BLOCK  = 16'h0128;
  localparam logic [15:0] LATE_COUNT    = 16'h0130;
  localparam logic [15:0] WRITE_REFUSED = 16'h0131;
  localparam logic [15:0] COMMIT_REFUSED = 16'h0132;
  localparam logic [15:0] CRC_REFUSED   = 16'h0133;
  localparam logic [15:0] CANCEL_COUNT  = 16'h0134;
  localparam logic [15:0] CLAMP_COUNT   = 16'h0138;
  localparam logic [15:0] EXPIRED_COUNT = 16'h013C;

  // test bookkeeping
  int    failures = 0;
  int    checks   = 0;
  int    test_failures_before;
  string test_name;

  task automatic begin_test(input string name);
    test_name = name;
    test_failures_before = failures;
    $display("engine: running %s", name);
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

  // Check that every beam shows no set, which is the parameter set of tau = 0 with noset
  // The block and load fields have no stated value before the first presentation.
  task automatic expect_no_set(input string when);
    for (int b = 0; b < 4; b++) begin
      expect_eq($sformatf("beam %0d noset %s", b, when), 64'(param[b].noset), 64'd1);
      expect_eq($sformatf("beam %0d d %s", b, when), 64'(param[b].d), 64'd0);
      expect_eq($sformatf("beam %0d r %s", b, when), 64'(param[b].r), 64'd0);
      expect_eq($sformatf("beam %0d tau35 %s", b, when), 64'(param[b].tau35), 64'd0);
      expect_eq($sformatf("beam %0d delta35 %s", b, when), 64'(param[b].delta35), 64'd0);
      expect_eq($sformatf("beam %0d clamp %s", b, when), 64'(param[b].clamp), 64'd0);
      expect_eq($sformatf("beam %0d expired %s", b, when), 64'(param[b].expired), 64'd0);
    end
  endtask

  // register bus
  task automatic bus_write(input logic [15:0] address, input logic [31:0] data);
    @(negedge clk);
    rb_valid = 1'b1;
    rb_write = 1'b1;
    rb_addr  = address;
    rb_wdata = data;
    @(negedge clk);
    rb_valid = 1'b0;
    rb_write = 1'b0;
  endtask

  // Inputs change and outputs are sampled at the falling edge, clear of the DUT's own updates.
  task automatic bus_read(input logic [15:0] address, output logic [31:0] data);
    @(negedge clk);
    rb_valid = 1'b1;
    rb_write = 1'b0;
    rb_addr  = address;
    @(negedge clk);
    rb_valid = 1'b0;
    data = timebase_rdata | engine_rdata;
  endtask

  // write in the current cycle, called at a falling edge
  task automatic write_now(input logic [15:0] address, input logic [31:0] data);
    rb_valid = 1'b1;
    rb_write = 1'b1;
    rb_addr  = address;
    rb_wdata = data;
    @(negedge clk);
    rb_valid = 1'b0;
    rb_write = 1'b0;
  endtask

  task automatic wait_block_strobe();
    do @(negedge clk); while (!(tb_strobe && tb_bsn[4:0] == 5'd0));
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [31:0] want);
    logic [31:0] value;
    bus_read(address, value);
    expect_eq($sformatf("register 0x%04h", address), 64'(value), 64'(want));
  endtask

  // polynomial sets kept by the testbench
  localparam int SETS = 12;
  logic [39:0] set_coef     [SETS][16];
  logic [4:0]  set_validity [SETS];

  function automatic logic [31:0] set_word(input int set, input int index);
    logic [39:0] coef;
    if (index == 32) return {27'h0, set_validity[set]};
    coef = set_coef[set][index / 2];
    return (index % 2 == 1) ? {{24{coef[39]}}, coef[39:32]} : coef[31:0];
  endfunction

  // CRC-32/BZIP2, bit by bit
  function automatic logic [31:0] crc_bits(input logic [31:0] crc, input logic [31:0] word, input int bits);
    logic [31:0] c;
    c = crc;
    for (int i = bits - 1; i >= 0; i--) begin
      if (c[31] ^ word[i]) c = {c[30:0], 1'b0} ^ 32'h04C1_1DB7;
      else                 c = {c[30:0], 1'b0};
    end
    return c;
  endfunction

  function automatic logic [31:0] set_crc(input int set);
    logic [31:0] c;
    c = '1;
    for (int w = 0; w < 33; w++) c = crc_bits(c, set_word(set, w), 32);
    return ~c;
  endfunction

  task automatic write_set(input int set);
    for (int w = 0; w < 33; w++) bus_write(16'h0100 + 16'(w), set_word(set, w));
  endtask

  // reference Horner evaluation
  function automatic logic [23:0] ref_u(input int set, input logic [31:0] t);
    int v;
    v = int'(set_validity[set]);
    if (64'(t) >= (64'd1 << v)) return 24'(((64'd1 << v) - 1) << (24 - v));
    return 24'(64'(t) << (24 - v));
  endfunction

  function automatic logic [39:0] ref_tau(input int set, input int beam, input logic [31:0] t);
    logic signed [127:0] s, u, a, p;
    u = {104'h0, ref_u(set, t)};
    s = 128'($signed(set_coef[set][beam * 4 + 3]));
    for (int i = 2; i >= 0; i--) begin
      a = 128'($signed(set_coef[set][beam * 4 + i]));
      p = s * u;
      s = 128'($signed(40'(a + (p >>> 24))));
    end
    return 40'(s);
  endfunction

  // reference engine state, advanced at every block start
  logic        ref_active = 1'b0;
  int          ref_set;
  logic [31:0] ref_m0;
  logic        ref_pending = 1'b0;
  int          ref_pending_set;
  logic [31:0] ref_pending_m0;
  logic        ref_has_epoch = 1'b0;
  logic [31:0] ref_epoch;
  logic [47:0] ref_last_bsn;
  logic        ref_load_next = 1'b0;
  logic        ref_clean = 1'b0;
  beam_param_t ref_param [4];
  logic [34:0] accumulated [4];
  int          presented = 0;
  logic [31:0] last_presented = '0;
  int          clamp_seen   [4] = '{default: 0};
  int          expired_seen [4] = '{default: 0};

  function automatic logic later(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] diff;
    diff = a - b;
    return diff != 0 && !diff[31];
  endfunction

  function automatic beam_param_t ref_block(input logic [31:0] e, input int beam, input logic load);
    beam_param_t p;
    logic [31:0] t0;
    logic signed [63:0] tau0, tau1, d_raw, d, r;
    p = '0;
    p.block = e;
    p.load  = load;
    if (!ref_active) begin
      p.noset = 1'b1;
      return p;
    end
    t0   = e - ref_m0;
    tau0 = 64'($signed(ref_tau(ref_set, beam, t0)));
    tau1 = 64'($signed(ref_tau(ref_set, beam, t0 + 32'd1)));
    d_raw = (tau0 + 64'sh8000_0000) >>> 32;
    d = d_raw < 0 ? 64'sd0 : (d_raw > 31 ? 64'sd31 : d_raw);
    r = tau0 - d * 64'sh1_0000_0000;
    p.clamp = d != d_raw;
    if (r > 64'sh7FFF_FFFF)  begin r = 64'sh7FFF_FFFF;  p.clamp = 1'b1; end
    if (r < -64'sh8000_0000) begin r = -64'sh8000_0000; p.clamp = 1'b1; end
    p.d       = 5'(d);
    p.r       = 33'(r);
    p.tau35   = 35'(tau0);
    p.delta35 = 35'(tau1 - tau0);
    p.expired = 64'(t0) >= (64'd1 << set_validity[ref_set]);
    return p;
  endfunction

  always @(negedge clk) begin
    if (tb_strobe) begin
      logic [31:0] e;
      logic        swap;
      e = tb_bsn[36:5];
      if (tb_load) begin
        logic [31:0] next_block;
        next_block    = e + 32'(tb_bsn[4:0] != 5'd0);
        ref_load_next = 1'b1;
        ref_clean     = 1'b0;
        if (ref_has_epoch && tb_bsn <= ref_last_bsn) begin
          ref_pending = 1'b0;
          ref_active  = 1'b0;
        end else if (ref_pending && later(next_block, ref_pending_m0)) begin
          ref_pending = 1'b0;
        end
      end
      ref_epoch     = e;
      ref_last_bsn  = tb_bsn;
      ref_has_epoch = 1'b1;
      if (tb_bsn[4:0] == 5'd0) begin
        swap = ref_pending && ref_pending_m0 == e;
        if (swap) begin
          ref_active  = 1'b1;
          ref_set     = ref_pending_set;
          ref_m0      = ref_pending_m0;
          ref_pending = 1'b0;
        end
        for (int b = 0; b < 4; b++) ref_param[b] = ref_block(e, b, ref_load_next || swap);
        ref_load_next = 1'b0;
        ref_clean     = 1'b1;
      end
    end

    // hold the previous block up to cycle 2047
    if (tb_run && tb_bsn[4:0] == 5'd18 && tb_cycle == 7'd31 && ref_clean && presented > 0) begin
      checks++;
      if (param[0].block !== last_presented) begin
        failures++;
        $display("  FAIL block %0d shown before cycle 2048", param[0].block);
      end
    end

    // compare from cycle 2048
    if (tb_run && tb_bsn[4:0] == 5'd18 && tb_cycle == 7'd32 && ref_clean) begin
      presented++;
      last_presented = ref_param[0].block;
      for (int b = 0; b < 4; b++) begin
        checks++;
        if (param[b] !== ref_param[b]) begin
          failures++;
          $display("  FAIL block %0d beam %0d: got d=%0d r=%0h tau35=%0h delta35=%0h load=%b clamp=%b noset=%b expired=%b block=%0d",
                   ref_param[b].block, b, param[b].d, param[b].r, param[b].tau35, param[b].delta35,
                   param[b].load, param[b].clamp, param[b].noset, param[b].expired, param[b].block);
          $display("       expected d=%0d r=%0h tau35=%0h delta35=%0h load=%b clamp=%b noset=%b expired=%b",
                   ref_param[b].d, ref_param[b].r, ref_param[b].tau35, ref_param[b].delta35,
                   ref_param[b].load, ref_param[b].clamp, ref_param[b].noset, ref_param[b].expired);
        end
        if (param[b].clamp)   clamp_seen[b]++;
        if (param[b].expired) expired_seen[b]++;

        // accumulate delta the way a lane does and compare with the absolute phase
        checks++;
        if (param[b].load) accumulated[b] = param[b].tau35;
        else if (accumulated[b] !== param[b].tau35) begin
          failures++;
          $display("  FAIL block %0d beam %0d: accumulated tau35 %0h, direct %0h",
                   param[b].block, b, accumulated[b], param[b].tau35);
        end
        accumulated[b] = accumulated[b] + param[b].delta35;
      end
    end
  end

  // timebase waits
  function automatic logic [31:0] epoch_now();
    return tb_bsn[36:5];
  endfunction

  task automatic wait_slot(input logic [4:0] slot, input logic [6:0] cycle);
    do @(negedge clk); while (!(tb_run && tb_bsn[4:0] == slot && tb_cycle == cycle));
  endtask

  task automatic wait_load();
    do @(negedge clk); while (!(tb_strobe && tb_load));
  endtask

  task automatic wait_blocks(input int count);
    for (int n = 0; n < count; n++) wait_slot(5'd0, 7'd1);
  endtask

  // commit and return the result once the checksum has been decided
  task automatic commit(input int set, input logic [31:0] id, input logic [31:0] block,
                        input logic [31:0] crc, output logic [3:0] result);
    logic [31:0] status;
    bus_write(SET_ID, id);
    bus_write(COMMIT_BLOCK, block);
    bus_write(COMMIT_CRC, crc);
    bus_write(COMMAND, 32'd1);
    repeat (40) @(negedge clk);
    bus_read(ENGINE_STATUS, status);
    result = status[11:8];
    if (result == 4'd1) begin
      ref_pending     = 1'b1;
      ref_pending_set = set;
      ref_pending_m0  = block;
    end
  endtask

  task automatic host_load(input logic [47:0] bsn);
    bus_write(LOAD_LO, bsn[31:0]);
    bus_write(LOAD_HI, {16'h0, bsn[47:32]});
    bus_write(TB_CONTROL, 32'h3);
  endtask

  function automatic logic [39:0] samples(input real value);
    return 40'(longint'(value * 4294967296.0));
  endfunction

  task automatic random_set(input int set, input logic [4:0] validity, input int seed);
    int s;
    s = seed;
    for (int b = 0; b < 4; b++) begin
      set_coef[set][b * 4 + 0] = {8'(b * 4 + 2), 32'($random(s))};
      set_coef[set][b * 4 + 1] = 40'($signed(36'($random(s))));
      set_coef[set][b * 4 + 2] = {{2{1'b0}}, 38'({$random(s), $random(s)})} - 40'h20_0000_0000;
      set_coef[set][b * 4 + 3] = {$random(s), 8'($random(s))};
    end
    set_validity[set] = validity;
  endtask

  initial begin
    logic [31:0] value;
    logic [3:0]  result;
    logic [31:0] e;
    int          late_expected;

    for (int n = 0; n < 4; n++) head_bsn[n] = '0;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    // CRC reference check value
    begin
      logic [31:0] c;
      string text;
      text = "123456789";
      c = '1;
      for (int i = 0; i < 9; i++) c = crc_bits(c, {24'h0, text[i]}, 8);
      c = ~c;
      expect_eq("CRC-32/BZIP2 check value", 64'(c), 64'hFC89_1918);
    end

    // start from the first locked link
    begin_test("timebase_auto_start");
    expect_reg(16'h0000, 32'h4256_5046);
    expect_reg(STATUS, 32'h0);
    expect_eq("timebase idle", 64'(tb_run), 64'd0);
    head_bsn[2]   = 32'd1005;
    head_bsn[3]   = 32'd4000;
    head_valid    = 4'b1100;
    link_up       = 4'b0100;
    @(posedge tb_strobe);
    @(negedge clk);
    expect_eq("auto-start BSN", 64'(tb_bsn), 64'd997);
    expect_eq("auto-start load strobe", 64'(tb_load), 64'd1);
    repeat (112) @(negedge clk);
    expect_eq("next strobe", 64'(tb_strobe), 64'd1);
    expect_eq("next BSN", 64'(tb_bsn), 64'd998);
    expect_eq("no load at next strobe", 64'(tb_load), 64'd0);
    expect_reg(STATUS, 32'h41);
    expect_reg(LOAD_COUNT, 32'd1);
    link_up = 4'b1111;
    bus_read(BSN_LO, value);
    expect_eq("BSN_LO", 64'(value), 64'd998);
    expect_reg(BSN_HI, 32'd0);
    bus_write(ALIGN_LATENCY, 32'd40);
    expect_reg(ALIGN_LATENCY, 32'd12);
    bus_write(ALIGN_LATENCY, 32'd1);
    expect_reg(ALIGN_LATENCY, 32'd2);
    bus_write(ALIGN_LATENCY, 32'd8);
    end_test();

    // no set: blocks carry noset, the first one after start carries load
    begin_test("no_set");
    wait_blocks(3);
    wait_slot(5'd20, 7'd0);
    expect_eq("blocks presented", 64'(presented), 64'd3);
    expect_eq("noset", 64'(param[0].noset), 64'd1);
    expect_reg(ENGINE_STATUS, 32'h0);
    end_test();

    // replay sets and blocks computed by the bit-exact model
    begin_test("model_vectors");
    begin
      string       path;
      logic [63:0] vectors [0:4095];
      int          at;
      int          sets;
      int          blocks;
      logic [31:0] m0;
      logic [31:0] t;
      for (int n = 0; n < 4096; n++) vectors[n] = 'x;
      if (!$value$plusargs("vectors=%s", path)) begin
        failures++;
        $display("  FAIL no +vectors= file given");
      end else begin
        $readmemh(path, vectors);
        at = 0;
        sets = int'(vectors[at]);
        at++;
        checks++;
        if (sets < 1 || $isunknown(vectors[0])) begin
          failures++;
          $display("  FAIL vector file %s is empty", path);
        end
        host_load(48'd1000 * 48'd32 + 48'd7);
        wait_load();
        for (int n = 0; n < sets; n++) begin
          for (int i = 0; i < 16; i++) set_coef[11][i] = vectors[at + i][39:0];
          set_validity[11] = vectors[at + 16][4:0];
          m0     = vectors[at + 17][31:0];
          blocks = int'(vectors[at + 18]);
          at += 19;
          write_set(11);
          commit(11, 32'h100 + 32'(n), m0, set_crc(11), result);
          expect_eq("model set accepted", 64'(result), 64'd1);
          for (int k = 0; k < blocks; k++) begin
            t = vectors[at][31:0];
            at++;
            host_load({11'h0, m0 + t, 5'd0});
            wait_load();
            wait_slot(5'd20, 7'd0);
            for (int b = 0; b < 4; b++) begin
              expect_eq($sformatf("set %0d t %0d beam %0d flags and d", n, t, b),
                        64'({param[b].noset, param[b].load, param[b].expired, param[b].clamp, 3'b000, param[b].d}),
                        64'(vectors[at][11:0]));
              expect_eq($sformatf("set %0d t %0d beam %0d r", n, t, b), {31'h0, param[b].r}, vectors[at + 1]);
              expect_eq($sformatf("set %0d t %0d beam %0d tau35", n, t, b), 64'(param[b].tau35), vectors[at + 2]);
              expect_eq($sformatf("set %0d t %0d beam %0d delta35", n, t, b), 64'(param[b].delta35), vectors[at + 3]);
              expect_eq($sformatf("set %0d t %0d beam %0d block", n, t, b), 64'(param[b].block), 64'(m0 + t));
              at += 4;
            end
          end
        end
        $display("engine: %0d model sets replayed", sets);
      end
    end
    end_test();

    // commit a set, refuse writes and commits while pending, swap exactly at M0
    begin_test("commit_pending_swap");
    random_set(0, 5'd24, 11);
    write_set(0);
    bus_write(VALIDITY, 32'd30);
    expect_reg(VALIDITY, 32'd24);
    bus_read(16'h0103, value);
    expect_eq("COEF_HI sign extension", 64'(value), 64'({{24{set_coef[0][1][39]}}, set_coef[0][1][39:32]}));
    e = epoch_now();
    commit(0, 32'h11, e + 3, set_crc(0), result);
    expect_eq("commit accepted", 64'(result), 64'd1);
    expect_reg(ENGINE_STATUS, 32'h103);
    expect_reg(PENDING_ID, 32'h11);
    bus_write(16'h0100, 32'h1234_5678);
    expect_reg(16'h0100, set_coef[0][0][31:0]);
    expect_reg(WRITE_REFUSED, 32'd1);
    commit(0, 32'h12, e + 3, set_crc(0), result);
    expect_eq("commit while pending", 64'(result), 64'd3);
    expect_reg(COMMIT_REFUSED, 32'd1);
    commit(0, 32'h11, e + 3, set_crc(0), result);
    expect_eq("same identifier pending", 64'(result), 64'd7);
    expect_reg(COMMIT_REFUSED, 32'd1);
    expect_reg(LATE_COUNT, 32'd0);
    wait_slot(5'd0, 7'd10);
    wait_slot(5'd0, 7'd10);
    expect_eq("epoch", 64'(epoch_now()), 64'(e + 2));
    expect_reg(ENGINE_STATUS, 32'h703);
    wait_slot(5'd0, 7'd10);
    expect_reg(ENGINE_STATUS, 32'h502);
    expect_reg(ACTIVE_ID, 32'h11);
    expect_reg(ACTIVE_BLOCK, e + 3);
    wait_slot(5'd20, 7'd0);
    expect_eq("load at M0", 64'(param[0].load), 64'd1);
    expect_eq("set active at M0", 64'(param[0].noset), 64'd0);
    commit(0, 32'h11, epoch_now() + 3, set_crc(0), result);
    expect_eq("same identifier active", 64'(result), 64'd8);
    end_test();

    // late commits
    begin_test("late_commit");
    random_set(1, 5'd20, 12);
    write_set(1);
    e = epoch_now();
    commit(1, 32'h21, e, set_crc(1), result);
    expect_eq("M0 equal to epoch", 64'(result), 64'd2);
    commit(1, 32'h21, e - 5, set_crc(1), result);
    expect_eq("M0 in the past", 64'(result), 64'd2);
    commit(1, 32'h21, e + 32'h8000_0000, set_crc(1), result);
    expect_eq("M0 half the sequence away", 64'(result), 64'd2);
    expect_reg(LATE_COUNT, 32'd3);
    expect_reg(ENGINE_STATUS, 32'h202);
    // a command in the last cycles of epoch e is decided after the block start
    wait_slot(5'd31, 7'd100);
    e = epoch_now();
    commit(1, 32'h22, e + 1, set_crc(1), result);
    expect_eq("decided after the block start", 64'(result), 64'd2);
    expect_reg(LATE_COUNT, 32'd4);
    bus_write(LATE_COUNT, 32'd0);
    expect_reg(LATE_COUNT, 32'd0);
    // a command early enough swaps at the next block
    wait_slot(5'd30, 7'd0);
    e = epoch_now();
    commit(1, 32'h23, e + 1, set_crc(1), result);
    expect_eq("commit for the next block", 64'(result), 64'd1);
    wait_slot(5'd0, 7'd20);
    expect_reg(ENGINE_STATUS, 32'h502);
    expect_reg(ACTIVE_ID, 32'h23);
    end_test();

    // wrong checksum
    begin_test("checksum");
    random_set(2, 5'd16, 13);
    write_set(2);
    e = epoch_now();
    commit(2, 32'h31, e + 4, set_crc(2) ^ 32'h0000_0100, result);
    expect_eq("bad checksum", 64'(result), 64'd4);
    expect_reg(CRC_REFUSED, 32'd1);
    // change one word after the host computed its checksum
    bus_write(16'h0113, 32'h0000_0001);
    commit(2, 32'h31, e + 4, set_crc(2), result);
    expect_eq("changed word", 64'(result), 64'd4);
    expect_reg(CRC_REFUSED, 32'd2);
    write_set(2);
    end_test();

    // cancel
    begin_test("cancel");
    e = epoch_now();
    commit(2, 32'h32, e + 3, set_crc(2), result);
    expect_eq("accepted", 64'(result), 64'd1);
    bus_write(COMMAND, 32'd2);
    ref_pending = 1'b0;
    expect_reg(ENGINE_STATUS, 32'h602);
    expect_reg(CANCEL_COUNT, 32'd1);
    bus_write(COMMAND, 32'd2);
    expect_reg(ENGINE_STATUS, 32'h002);
    expect_reg(CANCEL_COUNT, 32'd1);
    wait_blocks(4);
    expect_reg(ACTIVE_ID, 32'h23);
    end_test();

    // forward load past a pending M0
    begin_test("forward_load_late");
    e = epoch_now();
    commit(2, 32'h33, e + 4, set_crc(2), result);
    expect_eq("accepted", 64'(result), 64'd1);
    bus_read(LOAD_COUNT, value);
    late_expected = int'(value) + 1;
    host_load({11'h0, e + 32'd10, 5'd5});
    wait_load();
    wait_slot(5'd6, 7'd2);
    expect_eq("loaded epoch", 64'(epoch_now()), 64'(e + 10));
    expect_reg(ENGINE_STATUS, 32'h202);
    expect_reg(LATE_COUNT, 32'd1);
    expect_reg(LOAD_COUNT, 32'(late_expected));
    wait_blocks(1);
    wait_slot(5'd20, 7'd0);
    expect_eq("load after host load", 64'(param[0].load), 64'd1);
    end_test();

    // forward load that does not reach M0, then swap there
    begin_test("forward_load_keeps_pending");
    random_set(3, 5'd24, 14);
    write_set(3);
    e = epoch_now();
    commit(3, 32'h41, e + 12, set_crc(3), result);
    expect_eq("accepted", 64'(result), 64'd1);
    host_load({11'h0, e + 32'd8, 5'd0});
    wait_load();
    wait_slot(5'd0, 7'd20);
    expect_reg(ENGINE_STATUS, 32'h103);
    wait_blocks(4);
    wait_slot(5'd0, 7'd20);
    expect_reg(ENGINE_STATUS, 32'h502);
    expect_reg(ACTIVE_ID, 32'h41);
    // a load onto the block start of M0 itself swaps there
    write_set(2);
    e = epoch_now();
    commit(2, 32'h42, e + 6, set_crc(2), result);
    expect_eq("accepted", 64'(result), 64'd1);
    host_load({11'h0, e + 32'd6, 5'd0});
    wait_load();
    wait_slot(5'd0, 7'd20);
    expect_reg(ENGINE_STATUS, 32'h502);
    expect_reg(ACTIVE_ID, 32'h42);
    expect_reg(ACTIVE_BLOCK, e + 32'd6);
    end_test();

    // backward load cancels a pending commit and drops the active set
    begin_test("backward_load");
    random_set(4, 5'd24, 15);
    write_set(4);
    e = epoch_now();
    commit(4, 32'h51, e + 5, set_crc(4), result);
    expect_eq("accepted", 64'(result), 64'd1);
    host_load({11'h0, e >> 1, 5'd0});
    wait_load();
    wait_slot(5'd1, 7'd0);
    expect_reg(ENGINE_STATUS, 32'h600);
    expect_reg(CANCEL_COUNT, 32'd2);
    wait_slot(5'd20, 7'd0);
    expect_eq("noset after backward load", 64'(param[1].noset), 64'd1);
    expect_eq("load after backward load", 64'(param[1].load), 64'd1);
    e = epoch_now();
    commit(4, 32'h51, e + 2, set_crc(4), result);
    expect_eq("same identifier accepted again", 64'(result), 64'd1);
    wait_blocks(3);
    expect_reg(ENGINE_STATUS, 32'h502);
    end_test();

    // clamps at both limits
    begin_test("clamp");
    for (int i = 0; i < 16; i++) set_coef[5][i] = '0;
    set_coef[5][0]  = samples(31.8);
    set_coef[5][4]  = samples(-0.7);
    set_coef[5][8]  = samples(31.4);
    set_coef[5][12] = samples(-0.4);
    set_coef[5][9]  = samples(2.0);
    set_validity[5] = 5'd4;
    write_set(5);
    e = epoch_now();
    commit(5, 32'h61, e + 2, set_crc(5), result);
    expect_eq("accepted", 64'(result), 64'd1);
    wait_blocks(2);
    for (int b = 0; b < 4; b++) bus_write(CLAMP_COUNT + 16'(b), 32'd0);
    for (int b = 0; b < 4; b++) clamp_seen[b] = 0;
    wait_slot(5'd20, 7'd0);
    expect_eq("d at 31.8", 64'(param[0].d), 64'd31);
    expect_eq("r at 31.8", {31'h0, param[0].r}, 64'h0_7FFF_FFFF);
    expect_eq("flag at 31.8", 64'(param[0].clamp), 64'd1);
    expect_eq("d at -0.7", 64'(param[1].d), 64'd0);
    expect_eq("r at -0.7", {31'h0, param[1].r}, 64'h1_8000_0000);
    expect_eq("flag at -0.7", 64'(param[1].clamp), 64'd1);
    expect_eq("no flag at 31.4", 64'(param[2].clamp), 64'd0);
    expect_eq("no flag at -0.4", 64'(param[3].clamp), 64'd0);
    wait_blocks(6);
    wait_slot(5'd25, 7'd0);
    for (int b = 0; b < 4; b++) expect_reg(CLAMP_COUNT + 16'(b), 32'(clamp_seen[b]));
    expect_eq("beam 2 clamps once its slope passes 31.5", 64'(clamp_seen[2] > 0), 64'd1);
    end_test();

    // expiry holds u, zeroes delta and counts blocks
    begin_test("expiry");
    random_set(6, 5'd3, 16);
    write_set(6);
    e = epoch_now();
    commit(6, 32'h71, e + 2, set_crc(6), result);
    expect_eq("accepted", 64'(result), 64'd1);
    wait_blocks(1);
    for (int b = 0; b < 4; b++) bus_write(EXPIRED_COUNT + 16'(b), 32'd0);
    for (int b = 0; b < 4; b++) expired_seen[b] = 0;
    wait_blocks(12);
    wait_slot(5'd25, 7'd0);
    expect_eq("expired flag", 64'(param[2].expired), 64'd1);
    expect_eq("delta zero", 64'(param[2].delta35), 64'd0);
    for (int b = 0; b < 4; b++) expect_reg(EXPIRED_COUNT + 16'(b), 32'(expired_seen[b]));
    expect_eq("expired blocks seen", 64'(expired_seen[0] > 0), 64'd1);
    end_test();

    // long runs with random cubics, compared block by block
    begin_test("delta_exactness");
    for (int n = 0; n < 4; n++) begin
      random_set(7 + n, 5'(24 - 4 * n), 100 + n);
      write_set(7 + n);
      e = epoch_now();
      commit(7 + n, 32'h80 + 32'(n), e + 2, set_crc(7 + n), result);
      expect_eq("accepted", 64'(result), 64'd1);
      wait_blocks(60);
      // jump far ahead so that u runs near its end
      if (n == 0) host_load({11'h0, e + 32'd2 + 32'hFF_FFC0, 5'd3});
      if (n == 1) host_load({11'h0, e + 32'd2 + 32'hF_FFE0, 5'd0});
      wait_blocks(50);
    end
    $display("engine: %0d blocks compared", presented);
    end_test();

    // a write in the cycle before a block strobe acts before the block's events, a write in the
    // strobe cycle after them
    begin_test("strobe_ordering");
    wait_block_strobe();
    write_now(16'h0102, 32'hCAFE_0001);
    @(negedge clk);
    write_now(16'h0104, 32'hCAFE_0002);
    expect_reg(16'h0102, 32'hCAFE_0001);
    expect_reg(16'h0104, 32'hCAFE_0002);
    write_set(10);
    e = epoch_now();
    commit(10, 32'h91, e + 1, set_crc(10), result);
    expect_eq("accepted", 64'(result), 64'd1);
    ref_pending = 1'b0;
    wait_slot(5'd31, 7'd111);
    write_now(COMMAND, 32'd2);
    expect_reg(ENGINE_STATUS, 32'h602);
    expect_reg(ACTIVE_ID, 32'h83);
    e = epoch_now();
    commit(10, 32'h92, e + 1, set_crc(10), result);
    expect_eq("accepted", 64'(result), 64'd1);
    wait_block_strobe();
    write_now(COMMAND, 32'd2);
    repeat (2) @(negedge clk);
    expect_reg(ENGINE_STATUS, 32'h002);
    expect_reg(ACTIVE_ID, 32'h92);
    wait_blocks(2);
    end_test();

    // a commit late on arrival stays late when a backward load lands before its decision
    begin_test("late_on_arrival");
    wait_slot(5'd10, 7'd70);
    e = epoch_now();
    bus_write(LOAD_LO, {e - 32'd50, 5'd0});
    bus_write(LOAD_HI, 32'h0);
    bus_write(TB_CONTROL, 32'h3);
    commit(10, 32'hA1, e, set_crc(10), result);
    expect_eq("late although the load moved the epoch back", 64'(result), 64'd2);
    expect_eq("epoch moved back", 64'(epoch_now()), 64'(e - 32'd50));
    wait_blocks(2);
    end_test();

    // rewrite parts of the shadow set after a swap, so that each new set differs only in part
    begin_test("partial_rewrite");
    random_set(0, 5'd20, 21);
    write_set(0);
    e = epoch_now();
    commit(0, 32'hA2, e + 2, set_crc(0), result);
    expect_eq("first set accepted", 64'(result), 64'd1);
    wait_blocks(3);
    expect_reg(ACTIVE_ID, 32'hA2);
    for (int w = 0; w < 33; w++) expect_reg(16'h0100 + 16'(w), set_word(0, w));
    for (int i = 0; i < 16; i++) set_coef[1][i] = set_coef[0][i];
    set_validity[1]       = 5'd18;
    set_coef[1][3][31:0]  = 32'h1357_9BDF;
    set_coef[1][6][39:32] = 8'hF5;
    set_coef[1][12]       = 40'h01_8000_0001;
    bus_write(16'h0106, 32'hDEAD_BEEF);
    bus_write(16'h0106, set_word(1, 6));
    bus_write(16'h010D, set_word(1, 13));
    bus_write(16'h0118, set_word(1, 24));
    bus_write(16'h0119, set_word(1, 25));
    bus_write(VALIDITY, 32'd18);
    for (int w = 0; w < 33; w++) expect_reg(16'h0100 + 16'(w), set_word(1, w));
    e = epoch_now();
    commit(1, 32'hA3, e + 2, set_crc(1), result);
    expect_eq("mixed set accepted", 64'(result), 64'd1);
    wait_blocks(3);
    expect_reg(ACTIVE_ID, 32'hA3);
    // go back to the first set's values for two of the halves
    for (int i = 0; i < 16; i++) set_coef[2][i] = set_coef[1][i];
    set_validity[2]      = 5'd18;
    set_coef[2][3][31:0] = set_coef[0][3][31:0];
    set_coef[2][5]       = 40'hFF_FFFF_0000;
    bus_write(16'h0106, set_word(2, 6));
    bus_write(16'h010A, set_word(2, 10));
    bus_write(16'h010B, set_word(2, 11));
    for (int w = 0; w < 33; w++) expect_reg(16'h0100 + 16'(w), set_word(2, w));
    e = epoch_now();
    commit(2, 32'hA4, e + 2, set_crc(2), result);
    expect_eq("third set accepted", 64'(result), 64'd1);
    wait_blocks(4);
    expect_reg(ACTIVE_ID, 32'hA4);
    for (int w = 0; w < 33; w++) expect_reg(16'h0100 + 16'(w), set_word(2, w));
    end_test();

    // a reset ends the timebase and the sets
    begin_test("reset");
    link_up = '0;
    expect_eq("old shadow word nonzero", 64'(set_word(2, 30) != 32'h0), 64'd1);
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    expect_no_set("during the reset");
    rst = 1'b0;
    ref_active  = 1'b0;
    ref_pending = 1'b0;
    ref_has_epoch = 1'b0;
    ref_clean   = 1'b0;
    presented   = 0;
    // access the shadow while it is still being cleared
    expect_reg(16'h011E, 32'h0);
    bus_write(16'h011F, 32'h0000_0077);
    expect_reg(16'h011F, 32'h0000_0077);
    expect_reg(16'h011E, 32'h0);
    repeat (20) @(negedge clk);
    expect_reg(16'h011F, 32'h0000_0077);
    bus_write(16'h011F, 32'h0);
    @(negedge clk);
    expect_eq("timebase stopped", 64'(tb_run), 64'd0);
    expect_no_set("after the reset");
    expect_reg(ENGINE_STATUS, 32'h0);
    for (int w = 0; w < 33; w++) expect_reg(16'h0100 + 16'(w), 32'h0);
    host_load(48'h1_0000_0040);
    wait_slot(5'd2, 7'd0);
    expect_eq("host start BSN high", 64'(tb_bsn[47:32]), 64'd1);
    bus_read(BSN_LO, value);
    expect_reg(BSN_HI, 32'h1);
    wait_blocks(2);
    // commit a set of which only a few halves were written after the reset
    for (int i = 0; i < 16; i++) set_coef[3][i] = '0;
    set_validity[3]      = 5'd12;
    set_coef[3][7]       = samples(0.75);
    set_coef[3][4][31:0] = 32'h8000_0000;
    set_coef[3][9][39:32] = 8'h02;
    bus_write(16'h010E, set_word(3, 14));
    bus_write(16'h010F, set_word(3, 15));
    bus_write(16'h0108, set_word(3, 8));
    bus_write(16'h0113, set_word(3, 19));
    bus_write(VALIDITY, 32'd12);
    for (int w = 0; w < 33; w++) expect_reg(16'h0100 + 16'(w), set_word(3, w));
    e = epoch_now();
    commit(3, 32'hB1, e + 2, set_crc(3), result);
    expect_eq("set written after reset accepted", 64'(result), 64'd1);
    wait_blocks(4);
    expect_reg(ACTIVE_ID, 32'hB1);
    end_test();

    begin_test("busy_register");
    expect_eq("rb_busy mismatches", 64'(busy_mismatches), 64'd0);
    expect_eq("rb_busy seen high", 64'(busy_cycles > 1000), 64'd1);
    end_test();

    $display("engine: %0d checks, %0d failures", checks, failures);
    $finish;
  end

  initial begin
    #200ms;
    $display("RESULT timeout FAIL");
    $finish;
  end

endmodule
