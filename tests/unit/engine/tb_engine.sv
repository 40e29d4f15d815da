// Timebase and delay engine testbench
`timescale 1ns/1ps

module tb_engine;
  import bv_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // count cycles, so that a bus request can be placed on an exact cycle
  longint clock_count = 0;
  always @(posedge clk) clock_count++;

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
  localparam logic [15:0] VERSION       = 16'h0001;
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
  localparam logic [15:0] POLY_ORDER    = 16'h0129;
  localparam logic [15:0] LATE_COUNT    = 16'h0130;
  localparam logic [15:0] WRITE_REFUSED = 16'h0131;
  localparam logic [15:0] COMMIT_REFUSED = 16'h0132;
  localparam logic [15:0] CRC_REFUSED   = 16'h0133;
  localparam logic [15:0] CANCEL_COUNT  = 16'h0134;
  localparam logic [15:0] CLAMP_COUNT   = 16'h0138;
  localparam logic [15:0] EXPIRED_COUNT = 16'h013C;
  localparam logic [15:0] UPPER_COEF    = 16'h0140;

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
  localparam int SETS      = 12;
  localparam int SET_WORDS = 49;
  logic [39:0] set_coef     [SETS][4][6];
  logic [4:0]  set_validity [SETS];

  // number and register of each set word, in checksum order
  function automatic int word_index(input int beam, input int index, input int half);
    return 12 * beam + 2 * index + half;
  endfunction

  function automatic logic [15:0] word_address(input int w);
    int beam, index;
    if (w == SET_WORDS - 1) return VALIDITY;
    beam  = w / 12;
    index = (w % 12) / 2;
    if (index < 4) return 16'h0100 + 16'(8 * beam + 2 * index + w % 2);
    return UPPER_COEF + 16'(4 * beam + 2 * (index - 4) + w % 2);
  endfunction

  function automatic logic [31:0] set_word(input int set, input int w);
    logic [39:0] coef;
    if (w == SET_WORDS - 1) return {27'h0, set_validity[set]};
    coef = set_coef[set][w / 12][(w % 12) / 2];
    return (w % 2 == 1) ? {{24{coef[39]}}, coef[39:32]} : coef[31:0];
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
    for (int w = 0; w < SET_WORDS; w++) c = crc_bits(c, set_word(set, w), 32);
    return ~c;
  endfunction

  // checksum of a host written for cubic sets, over a0 to a3 of each beam and V
  function automatic logic [31:0] cubic_layout_crc(input int set);
    logic [31:0] c;
    c = '1;
    for (int b = 0; b < 4; b++)
      for (int w = 0; w < 8; w++) c = crc_bits(c, set_word(set, word_index(b, 0, w)), 32);
    c = crc_bits(c, set_word(set, SET_WORDS - 1), 32);
    return ~c;
  endfunction

  // checksum of the 49 words taken in register address order
  function automatic logic [31:0] address_order_crc(input int set);
    logic [31:0] c;
    logic [15:0] address;
    c = '1;
    for (int a = 0; a < 16'h50; a++) begin
      address = 16'h0100 + 16'(a);
      for (int w = 0; w < SET_WORDS; w++)
        if (word_address(w) == address) c = crc_bits(c, set_word(set, w), 32);
    end
    return ~c;
  endfunction

  task automatic write_set(input int set);
    for (int w = 0; w < SET_WORDS; w++) bus_write(word_address(w), set_word(set, w));
  endtask

  task automatic write_half(input int set, input int beam, input int index, input int half);
    bus_write(word_address(word_index(beam, index, half)),
              set_word(set, word_index(beam, index, half)));
  endtask

  task automatic expect_shadow(input int set);
    for (int w = 0; w < SET_WORDS; w++) expect_reg(word_address(w), set_word(set, w));
  endtask

  task automatic clear_set(input int set);
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 6; i++) set_coef[set][b][i] = '0;
  endtask

  task automatic copy_set(input int to, input int from);
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 6; i++) set_coef[to][b][i] = set_coef[from][b][i];
    set_validity[to] = set_validity[from];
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
    s = 128'($signed(set_coef[set][beam][5]));
    for (int i = 4; i >= 0; i--) begin
      a = 128'($signed(set_coef[set][beam][i]));
      p = s * u;
      s = 128'($signed(40'(a + (p >>> 24))));
    end
    return 40'(s);
  endfunction

  // Horner in four steps from a3, as in release 1.0, for sets with a4 = a5 = 0
  function automatic logic [39:0] ref_tau_cubic(input int set, input int beam, input logic [31:0] t);
    logic signed [127:0] s, u, a, p;
    u = {104'h0, ref_u(set, t)};
    s = 128'($signed(set_coef[set][beam][3]));
    for (int i = 2; i >= 0; i--) begin
      a = 128'($signed(set_coef[set][beam][i]));
      p = s * u;
      s = 128'($signed(40'(a + (p >>> 24))));
    end
    return 40'(s);
  endfunction

  // tell whether a Horner step leaves the 40-bit range before it wraps
  function automatic logic ref_wraps(input int set, input int beam, input logic [31:0] t);
    logic signed [127:0] s, u, a, p;
    logic wrapped;
    wrapped = 1'b0;
    u = {104'h0, ref_u(set, t)};
    s = 128'($signed(set_coef[set][beam][5]));
    for (int i = 4; i >= 0; i--) begin
      a = 128'($signed(set_coef[set][beam][i]));
      p = s * u;
      s = a + (p >>> 24);
      if (s < -(128'sd1 <<< 39) || s >= (128'sd1 <<< 39)) wrapped = 1'b1;
      s = 128'($signed(40'(s)));
    end
    return wrapped;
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
  int          wrap_seen    [4] = '{default: 0};
  int          cubic_blocks = 0;
  longint      block_strobe_cycle = 0;
  logic [47:0] block_strobe_bsn   = '0;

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
        logic [47:0] step;
        next_block    = e + 32'(tb_bsn[4:0] != 5'd0);
        step          = tb_bsn - ref_last_bsn;
        ref_load_next = 1'b1;
        ref_clean     = 1'b0;

        // backward when the load does not move past the last BSN, modulo 2**48
        if (ref_has_epoch && (step == '0 || step[47])) begin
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
        block_strobe_cycle = clock_count;
        block_strobe_bsn   = tb_bsn;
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

        // count wraps, and check that a set without a4 and a5 evaluates as in release 1.0
        if (ref_active) begin
          for (int b = 0; b < 4; b++) begin
            logic [31:0] t;
            t = e - ref_m0;
            if (ref_wraps(ref_set, b, t)) wrap_seen[b]++;
            if (set_coef[ref_set][b][4] == '0 && set_coef[ref_set][b][5] == '0) begin
              checks++;
              cubic_blocks++;
              if (ref_tau(ref_set, b, t) !== ref_tau_cubic(ref_set, b, t) ||
                  ref_tau(ref_set, b, t + 32'd1) !== ref_tau_cubic(ref_set, b, t + 32'd1)) begin
                failures++;
                $display("  FAIL block %0d beam %0d: quintic reference differs from the cubic one", e, b);
              end
            end
          end
        end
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

  task automatic wait_epoch(input logic [31:0] epoch, input logic [4:0] slot);
    do @(negedge clk); while (!(tb_run && epoch_now() == epoch && tb_bsn[4:0] == slot));
  endtask

  // commit and return the result once the checksum has been decided
  task automatic commit(input int set, input logic [31:0] id, input logic [31:0] block,
                        input logic [31:0] crc, output logic [3:0] result);
    logic [31:0] status;
    bus_write(SET_ID, id);
    bus_write(COMMIT_BLOCK, block);
    bus_write(COMMIT_CRC, crc);
    bus_write(COMMAND, 32'd1);
    repeat (60) @(negedge clk);
    bus_read(ENGINE_STATUS, status);
    result = status[11:8];
    if (result == 4'd1) begin
      ref_pending     = 1'b1;
      ref_pending_set = set;
      ref_pending_m0  = block;
    end
  endtask

  // Write COMMAND = 1 with rb_valid in cycle at and the address a cycle ahead, as the crossing
  // does. Then count the cycles of rb_busy and read ENGINE_STATUS in the first cycle after it.
  longint command_cycle;

  task automatic send_command(input longint at, output int busy_length, output logic [31:0] status);
    while (clock_count < at - 1) @(negedge clk);
    rb_write = 1'b1;
    rb_addr  = COMMAND;
    rb_wdata = 32'd1;
    @(negedge clk);
    rb_valid      = 1'b1;
    command_cycle = clock_count;
    @(negedge clk);
    rb_valid    = 1'b0;
    rb_write    = 1'b0;
    busy_length = 0;
    while (engine_busy && busy_length < 1000) begin
      busy_length++;
      @(negedge clk);
    end
    rb_addr  = ENGINE_STATUS;
    rb_valid = 1'b1;
    @(negedge clk);
    rb_valid = 1'b0;
    status   = timebase_rdata | engine_rdata;
  endtask

  // SET_ID to POLY_ORDER, then the counters up to CANCEL_COUNT
  function automatic logic [15:0] control_address(input int n);
    return n < 9 ? SET_ID + 16'(n) : LATE_COUNT + 16'(n - 9);
  endfunction

  task automatic host_load(input logic [47:0] bsn);
    bus_write(LOAD_LO, bsn[31:0]);
    bus_write(LOAD_HI, {16'h0, bsn[47:32]});
    bus_write(TB_CONTROL, 32'h3);
  endtask

  function automatic logic [39:0] samples(input real value);
    return 40'(longint'(value * 4294967296.0));
  endfunction

  // random cubic, with a4 = a5 = 0
  task automatic random_set(input int set, input logic [4:0] validity, input int seed);
    int s;
    s = seed;
    for (int b = 0; b < 4; b++) begin
      set_coef[set][b][0] = {8'(b * 4 + 2), 32'($random(s))};
      set_coef[set][b][1] = 40'($signed(36'($random(s))));
      set_coef[set][b][2] = {{2{1'b0}}, 38'({$random(s), $random(s)})} - 40'h20_0000_0000;
      set_coef[set][b][3] = {$random(s), 8'($random(s))};
      set_coef[set][b][4] = '0;
      set_coef[set][b][5] = '0;
    end
    set_validity[set] = validity;
  endtask

  // random quintic whose partial sums stay within 102 samples
  task automatic random_quintic(input int set, input logic [4:0] validity, input int seed);
    int s;
    s = seed;
    for (int b = 0; b < 4; b++) begin
      set_coef[set][b][0] = {8'(b * 4 + 2), 32'($random(s))};
      set_coef[set][b][1] = 40'($signed(36'($random(s))));
      set_coef[set][b][2] = 40'($signed(38'({$random(s), $random(s)})));
      for (int i = 3; i < 6; i++) set_coef[set][b][i] = 40'($signed(37'({$random(s), $random(s)})));
    end
    set_validity[set] = validity;
  endtask

  initial begin
    logic [31:0] value;
    logic [3:0]  result;
    logic [31:0] e;
    int          late_expected;
    logic [34:0] held_tau [4];
    logic [31:0] counter_before;
    logic [31:0] late_before;
    logic [31:0] boundary_block;
    logic [47:0] backward_bsn;
    longint      boundary;
    int          busy_length;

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
          for (int b = 0; b < 4; b++)
            for (int i = 0; i < 6; i++) set_coef[11][b][i] = vectors[at + 6 * b + i][39:0];
          set_validity[11] = vectors[at + 24][4:0];
          m0     = vectors[at + 25][31:0];
          blocks = int'(vectors[at + 26]);
          at += 27;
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
    expect_eq("COEF_HI sign extension", 64'(value), 64'({{24{set_coef[0][0][1][39]}}, set_coef[0][0][1][39:32]}));
    e = epoch_now();
    commit(0, 32'h11, e + 3, set_crc(0), result);
    expect_eq("commit accepted", 64'(result), 64'd1);
    expect_reg(ENGINE_STATUS, 32'h103);
    expect_reg(PENDING_ID, 32'h11);
    bus_write(16'h0100, 32'h1234_5678);
    expect_reg(16'h0100, set_coef[0][0][0][31:0]);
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
    clear_set(5);
    set_coef[5][0][0] = samples(31.8);
    set_coef[5][1][0] = samples(-0.7);
    set_coef[5][2][0] = samples(31.4);
    set_coef[5][3][0] = samples(-0.4);
    set_coef[5][2][1] = samples(2.0);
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
    random_quintic(6, 5'd3, 16);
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
    for (int b = 0; b < 4; b++) held_tau[b] = param[b].tau35;
    wait_blocks(1);
    wait_slot(5'd25, 7'd0);
    for (int b = 0; b < 4; b++) begin
      expect_eq($sformatf("beam %0d tau held after expiry", b), 64'(param[b].tau35), 64'(held_tau[b]));
      expect_eq($sformatf("beam %0d delta zero after expiry", b), 64'(param[b].delta35), 64'd0);
    end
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
    backward_bsn = {11'h0, e - 32'd50, 5'd0};
    bus_write(LOAD_LO, backward_bsn[31:0]);
    bus_write(LOAD_HI, {16'h0, backward_bsn[47:32]});
    bus_write(TB_CONTROL, 32'h3);
    commit(10, 32'hA1, e, set_crc(10), result);
    expect_eq("late although the load moved the epoch back", 64'(result), 64'd2);
    expect_eq("epoch moved back", 64'(epoch_now()), 64'(e - 32'd50));
    wait_blocks(2);
    end_test();

    // a commit for the next block on either side of the decision latency
    begin_test("late_boundary");
    random_quintic(6, 5'd20, 31);
    write_set(6);
    bus_read(LATE_COUNT, late_before);
    // away from any strobe
    wait_slot(5'd10, 7'd20);
    e = epoch_now();
    bus_write(SET_ID, 32'hC0);
    bus_write(COMMIT_BLOCK, e + 2);
    bus_write(COMMIT_CRC, set_crc(6));
    send_command(clock_count + 2, busy_length, value);
    expect_eq("rb_busy cycles of a commit away from a strobe", 64'(busy_length), 64'd53);
    expect_eq("commit away from a strobe", 64'(value[11:8]), 64'd1);
    ref_pending     = 1'b1;
    ref_pending_set = 6;
    ref_pending_m0  = e + 2;
    wait_epoch(e + 2, 5'd1);
    expect_reg(ACTIVE_ID, 32'hC0);
    // COMMAND in cycle S - 53 is accepted for the next block
    e = epoch_now();
    bus_write(SET_ID, 32'hC1);
    bus_write(COMMIT_BLOCK, e + 1);
    bus_write(COMMIT_CRC, set_crc(6));
    wait_slot(5'd31, 7'd0);
    boundary        = clock_count + 112;
    ref_pending     = 1'b1;
    ref_pending_set = 6;
    ref_pending_m0  = e + 1;
    send_command(boundary - 53, busy_length, value);
    expect_eq("COMMAND cycle", 64'(command_cycle), 64'(boundary - 53));
    expect_eq("cycle S of the first strobe of the next epoch", 64'(block_strobe_cycle), 64'(boundary));
    expect_eq("BSN at S", 64'(block_strobe_bsn), 64'({11'h0, e + 32'd1, 5'd0}));
    expect_eq("rb_busy cycles up to a decision in cycle S", 64'(busy_length), 64'd53);
    // The first read after rb_busy falls may already see the swap at M0.
    $display("engine: result %0d read in cycle S + 1", value[11:8]);
    expect_eq("commit at S - 53 accepted", 64'(value[11:8] == 4'd1 || value[11:8] == 4'd5), 64'd1);
    wait_epoch(e + 1, 5'd1);
    expect_reg(ENGINE_STATUS, 32'h502);
    expect_reg(ACTIVE_ID, 32'hC1);
    expect_reg(ACTIVE_BLOCK, e + 1);
    expect_reg(LATE_COUNT, late_before);
    // COMMAND in cycle S - 52 is late
    e = epoch_now();
    boundary_block = e;
    bus_write(SET_ID, 32'hC2);
    bus_write(COMMIT_BLOCK, e + 1);
    bus_write(COMMIT_CRC, set_crc(6));
    wait_slot(5'd31, 7'd0);
    boundary = clock_count + 112;
    send_command(boundary - 52, busy_length, value);
    expect_eq("COMMAND cycle", 64'(command_cycle), 64'(boundary - 52));
    expect_eq("cycle S of the first strobe of the next epoch", 64'(block_strobe_cycle), 64'(boundary));
    expect_eq("rb_busy cycles up to a decision moved to S + 3", 64'(busy_length), 64'd55);
    expect_eq("commit at S - 52 late", 64'(value[11:8]), 64'd2);
    expect_eq("nothing pending after S - 52", 64'(value[0]), 64'd0);
    expect_reg(LATE_COUNT, late_before + 32'd1);
    wait_epoch(e + 1, 5'd1);
    expect_reg(ENGINE_STATUS, 32'h202);
    expect_reg(ACTIVE_ID, 32'hC1);
    expect_reg(ACTIVE_BLOCK, boundary_block);
    // swap once more, so that a wrong outcome above leaves the reference out of step only here
    e = epoch_now();
    commit(6, 32'hC3, e + 2, set_crc(6), result);
    expect_eq("accepted", 64'(result), 64'd1);
    wait_epoch(e + 2, 5'd20);
    expect_reg(ACTIVE_ID, 32'hC3);
    end_test();

    // checksums of another word order or of the release 1.0 layout are refused
    begin_test("checksum_layout");
    bus_read(CRC_REFUSED, counter_before);
    random_quintic(8, 5'd18, 32);
    write_set(8);
    e = epoch_now();
    commit(8, 32'hD1, e + 3, address_order_crc(8), result);
    expect_eq("checksum of the words in address order", 64'(result), 64'd4);
    bus_write(word_address(word_index(2, 5, 1)), set_word(8, word_index(2, 5, 1)) ^ 32'h1);
    commit(8, 32'hD1, e + 3, set_crc(8), result);
    expect_eq("a5 half changed after the checksum", 64'(result), 64'd4);
    // a host of release 1.0 writes a cubic set as 33 words, a4 and a5 being zero
    random_set(7, 5'd18, 33);
    for (int k = 0; k < 16; k++) bus_write(UPPER_COEF + 16'(k), 32'h0);
    for (int b = 0; b < 4; b++)
      for (int w = 0; w < 8; w++) write_half(7, b, w / 2, w % 2);
    bus_write(VALIDITY, 32'(set_validity[7]));
    expect_shadow(7);
    e = epoch_now();
    commit(7, 32'hD2, e + 3, cubic_layout_crc(7), result);
    expect_eq("33-word checksum", 64'(result), 64'd4);
    expect_reg(CRC_REFUSED, counter_before + 32'd3);
    expect_reg(ENGINE_STATUS, 32'h402);
    e = epoch_now();
    commit(7, 32'hD2, e + 2, set_crc(7), result);
    expect_eq("the same set with its 49-word checksum", 64'(result), 64'd1);
    wait_blocks(3);
    expect_reg(ACTIVE_ID, 32'hD2);
    expect_reg(CRC_REFUSED, counter_before + 32'd3);
    end_test();

    // the a4 and a5 registers
    begin_test("upper_registers");
    bus_read(WRITE_REFUSED, counter_before);
    random_quintic(9, 5'd20, 34);
    write_set(9);
    // write each half over its register, high halves with bit 7 set in every other beam
    for (int k = 0; k < 16; k++) begin
      int          beam, index;
      logic [31:0] data;
      beam  = k / 4;
      index = 4 + (k % 4) / 2;
      if (k % 2 == 0) begin
        data = 32'h5A00_0000 + 32'h0101_0101 * 32'(k);
        set_coef[9][beam][index][31:0] = data;
      end else begin
        set_coef[9][beam][index][39:32] = (beam % 2 == 1) ? 8'hF0 + 8'(k) : 8'h00 + 8'(k);
        data = {24'hABCDEF ^ 24'(k), set_coef[9][beam][index][39:32]};
      end
      bus_write(UPPER_COEF + 16'(k), data);
    end
    expect_shadow(9);
    e = epoch_now();
    commit(9, 32'hE1, e + 3, set_crc(9), result);
    expect_eq("accepted", 64'(result), 64'd1);
    for (int k = 0; k < 16; k++) bus_write(UPPER_COEF + 16'(k), 32'h1111_1111 * 32'(k + 1));
    expect_shadow(9);
    expect_reg(WRITE_REFUSED, counter_before + 32'd16);
    wait_epoch(e + 3, 5'd20);
    expect_reg(ACTIVE_ID, 32'hE1);
    // a write while the checksum runs is refused too
    e = epoch_now();
    bus_write(SET_ID, 32'hE2);
    bus_write(COMMIT_BLOCK, e + 2);
    bus_write(COMMIT_CRC, set_crc(9));
    bus_write(COMMAND, 32'd1);
    repeat (10) @(negedge clk);
    write_now(16'h0147, 32'h0000_0055);
    repeat (60) @(negedge clk);
    bus_read(ENGINE_STATUS, value);
    expect_eq("commit with a write during its checksum", 64'(value[11:8]), 64'd1);
    if (value[11:8] == 4'd1) begin
      ref_pending     = 1'b1;
      ref_pending_set = 9;
      ref_pending_m0  = e + 2;
    end
    expect_reg(16'h0147, set_word(9, word_index(1, 5, 1)));
    expect_reg(WRITE_REFUSED, counter_before + 32'd17);
    wait_epoch(e + 2, 5'd20);
    expect_reg(ACTIVE_ID, 32'hE2);
    end_test();

    begin_test("version");
    expect_reg(VERSION, 32'h0001_0001);
    end_test();

    begin_test("poly_order");
    expect_reg(POLY_ORDER, 32'd5);
    bus_read(ENGINE_STATUS, counter_before);
    bus_write(POLY_ORDER, 32'd3);
    expect_reg(POLY_ORDER, 32'd5);
    bus_write(POLY_ORDER, 32'hFFFF_FFFF);
    expect_reg(POLY_ORDER, 32'd5);
    expect_reg(ENGINE_STATUS, counter_before);
    end_test();

    // offsets without a register read zero and change nothing
    begin_test("unlisted_offsets");
    begin
      logic [31:0] shadow_before [SET_WORDS];
      logic [31:0] control_before [14];
      for (int w = 0; w < SET_WORDS; w++) bus_read(word_address(w), shadow_before[w]);
      for (int a = 0; a < 14; a++) bus_read(control_address(a), control_before[a]);
      for (int pass = 0; pass < 2; pass++) begin
        for (int a = 16'h2A; a < 16'h100; a++) begin
          if (a < 16'h30 || a >= 16'h50)
            bus_write(16'h0100 + 16'(a), pass == 0 ? 32'hFFFF_FFFF : 32'h0000_0001);
        end
      end
      for (int a = 16'h2A; a < 16'h100; a++) begin
        if (a < 16'h30 || a >= 16'h50 || (a >= 16'h35 && a < 16'h38))
          expect_reg(16'h0100 + 16'(a), 32'h0);
      end
      for (int w = 0; w < SET_WORDS; w++) expect_reg(word_address(w), shadow_before[w]);
      for (int a = 0; a < 14; a++) expect_reg(control_address(a), control_before[a]);
    end
    end_test();

    // each coefficient of each beam alone, so that a swapped or lost coefficient shows
    begin_test("single_coefficient");
    for (int n = 0; n < 24; n++) begin
      int set, beam, index;
      set   = 4 + n % 2;
      beam  = n / 6;
      index = n % 6;
      clear_set(set);
      set_coef[set][beam][index] = samples(3.0 + 4.0 * index + 0.5 * beam) + 40'h0_0123_4567;
      set_validity[set] = 5'd2;
      $display("engine: a%0d of beam %0d alone", index, beam);
      write_set(set);
      e = epoch_now();
      commit(set, 32'h200 + 32'(n), e + 2, set_crc(set), result);
      expect_eq($sformatf("a%0d of beam %0d accepted", index, beam), 64'(result), 64'd1);
      // block M0 + 3, u = 0.75
      wait_epoch(e + 5, 5'd20);
      expect_eq("block at u = 0.75", 64'(param[0].block), 64'(e + 5));
      for (int b = 0; b < 4; b++)
        expect_eq($sformatf("a%0d of beam %0d seen in beam %0d", index, beam, b),
                  64'(param[b].tau35 != '0), 64'(b == beam));
    end
    end_test();

    // the largest coefficients of either sign, and partial sums that wrap
    begin_test("largest_coefficients");
    clear_set(10);
    for (int i = 0; i < 6; i++) begin
      set_coef[10][0][i] = 40'h7F_FFFF_FFFF;
      set_coef[10][1][i] = 40'h80_0000_0000;
      set_coef[10][2][i] = (i % 2 == 0) ? 40'h7F_FFFF_FFFF : 40'h80_0000_0000;
    end
    // s4 of beam 3 reaches 2**39 - 1 at u = 2**23 and wraps from the next u on
    set_coef[10][3][5] = 40'h7F_FFFF_FFFF;
    set_coef[10][3][4] = 40'h40_0000_0000;
    set_validity[10] = 5'd24;
    write_set(10);
    e = epoch_now();
    commit(10, 32'h300, e + 2, set_crc(10), result);
    expect_eq("accepted", 64'(result), 64'd1);
    for (int b = 0; b < 4; b++) wrap_seen[b] = 0;
    wait_epoch(e + 4, 5'd20);
    expect_eq("beam 3 without a wrap at small u", 64'(wrap_seen[3]), 64'd0);
    host_load({11'h0, e + 32'd2 + 32'h7F_FFFF, 5'd0});
    wait_load();
    wait_blocks(2);
    expect_eq("beam 3 without a wrap up to u = 2**23", 64'(wrap_seen[3]), 64'd0);
    wait_blocks(1);
    wait_slot(5'd20, 7'd0);
    expect_eq("beam 3 wraps at u = 2**23 + 1", 64'(wrap_seen[3]), 64'd1);
    host_load({11'h0, e + 32'd2 + 32'hFF_FFFE, 5'd0});
    wait_load();
    wait_blocks(3);
    wait_slot(5'd20, 7'd0);
    expect_eq("expired after u = 2**24 - 1", 64'(param[0].expired), 64'd1);
    expect_eq("beam 0 wrapped", 64'(wrap_seen[0] > 0), 64'd1);
    expect_eq("beam 1 wrapped", 64'(wrap_seen[1] > 0), 64'd1);
    expect_eq("beam 3 wrapped", 64'(wrap_seen[3] > 0), 64'd1);
    end_test();

    // long runs with random quintics, to the end of u
    begin_test("quintic_runs");
    for (int n = 0; n < 2; n++) begin
      int set;
      set = n == 0 ? 11 : 4;
      random_quintic(set, n == 0 ? 5'd24 : 5'd18, 200 + n);
      write_set(set);
      e = epoch_now();
      commit(set, 32'h310 + 32'(n), e + 2, set_crc(set), result);
      expect_eq("accepted", 64'(result), 64'd1);
      wait_blocks(30);
      if (n == 0) host_load({11'h0, e + 32'd2 + 32'hFF_FFF0, 5'd7});
      if (n == 1) host_load({11'h0, e + 32'd2 + 32'h3_FFF8, 5'd0});
      wait_blocks(30);
    end
    $display("engine: %0d blocks compared", presented);
    end_test();

    // rewrite parts of the shadow set after a swap, so that each new set differs only in part
    begin_test("partial_rewrite");
    random_quintic(0, 5'd20, 21);
    write_set(0);
    e = epoch_now();
    commit(0, 32'hA2, e + 2, set_crc(0), result);
    expect_eq("first set accepted", 64'(result), 64'd1);
    wait_blocks(3);
    expect_reg(ACTIVE_ID, 32'hA2);
    expect_shadow(0);
    copy_set(1, 0);
    set_validity[1]          = 5'd18;
    set_coef[1][0][3][31:0]  = 32'h1357_9BDF;
    set_coef[1][1][2][39:32] = 8'hF5;
    set_coef[1][3][0]        = 40'h01_8000_0001;
    set_coef[1][2][5][39:32] = 8'h0A;
    bus_write(word_address(word_index(0, 3, 0)), 32'hDEAD_BEEF);
    write_half(1, 0, 3, 0);
    write_half(1, 1, 2, 1);
    write_half(1, 3, 0, 0);
    write_half(1, 3, 0, 1);
    write_half(1, 2, 5, 1);
    bus_write(VALIDITY, 32'd18);
    expect_shadow(1);
    e = epoch_now();
    commit(1, 32'hA3, e + 2, set_crc(1), result);
    expect_eq("mixed set accepted", 64'(result), 64'd1);
    wait_blocks(3);
    expect_reg(ACTIVE_ID, 32'hA3);
    // go back to the first set's values for two of the halves
    copy_set(2, 1);
    set_coef[2][0][3][31:0] = set_coef[0][0][3][31:0];
    set_coef[2][1][1]       = 40'hFF_FFFF_0000;
    set_coef[2][3][4][31:0] = 32'h2468_ACE0;
    write_half(2, 0, 3, 0);
    write_half(2, 1, 1, 0);
    write_half(2, 1, 1, 1);
    write_half(2, 3, 4, 0);
    expect_shadow(2);
    e = epoch_now();
    commit(2, 32'hA4, e + 2, set_crc(2), result);
    expect_eq("third set accepted", 64'(result), 64'd1);
    wait_blocks(4);
    expect_reg(ACTIVE_ID, 32'hA4);
    expect_shadow(2);
    end_test();

    // a reset ends the timebase and the sets
    begin_test("reset");
    link_up = '0;
    expect_eq("old shadow word nonzero", 64'(set_word(2, word_index(3, 3, 0)) != 32'h0), 64'd1);
    expect_eq("old upper shadow word nonzero", 64'(set_word(2, word_index(3, 4, 0)) != 32'h0), 64'd1);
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
    expect_reg(16'h014E, 32'h0);
    bus_write(16'h011F, 32'h0000_0077);
    bus_write(16'h014F, 32'h0000_0066);
    expect_reg(16'h011F, 32'h0000_0077);
    expect_reg(16'h014F, 32'h0000_0066);
    expect_reg(16'h011E, 32'h0);
    expect_reg(16'h014E, 32'h0);
    repeat (20) @(negedge clk);
    expect_reg(16'h011F, 32'h0000_0077);
    expect_reg(16'h014F, 32'h0000_0066);
    bus_write(16'h011F, 32'h0);
    bus_write(16'h014F, 32'h0);
    @(negedge clk);
    expect_eq("timebase stopped", 64'(tb_run), 64'd0);
    expect_no_set("after the reset");
    expect_reg(ENGINE_STATUS, 32'h0);
    for (int w = 0; w < SET_WORDS; w++) expect_reg(word_address(w), 32'h0);
    host_load(48'h1_0000_0040);
    wait_slot(5'd2, 7'd0);
    expect_eq("host start BSN high", 64'(tb_bsn[47:32]), 64'd1);
    bus_read(BSN_LO, value);
    expect_reg(BSN_HI, 32'h1);
    wait_blocks(2);
    // commit a set of which only a few halves were written after the reset
    clear_set(3);
    set_validity[3]          = 5'd12;
    set_coef[3][1][3]        = samples(0.75);
    set_coef[3][1][0][31:0]  = 32'h8000_0000;
    set_coef[3][2][1][39:32] = 8'h02;
    write_half(3, 1, 3, 0);
    write_half(3, 1, 3, 1);
    write_half(3, 1, 0, 0);
    write_half(3, 2, 1, 1);
    bus_write(VALIDITY, 32'd12);
    expect_shadow(3);
    e = epoch_now();
    commit(3, 32'hB1, e + 2, set_crc(3), result);
    expect_eq("set written after reset accepted", 64'(result), 64'd1);
    wait_blocks(4);
    expect_reg(ACTIVE_ID, 32'hB1);
    end_test();

    // a reset in the middle of a checksum leaves nothing pending and an empty shadow
    begin_test("reset_during_checksum");
    random_quintic(9, 5'd16, 51);
    write_set(9);
    wait_slot(5'd10, 7'd0);
    e = epoch_now();
    bus_write(SET_ID, 32'hB2);
    bus_write(COMMIT_BLOCK, e + 3);
    bus_write(COMMIT_CRC, set_crc(9));
    bus_write(COMMAND, 32'd1);
    repeat (20) @(negedge clk);
    expect_eq("checksum running", 64'(engine_busy), 64'd1);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    expect_no_set("during the reset");
    ref_active    = 1'b0;
    ref_pending   = 1'b0;
    ref_has_epoch = 1'b0;
    ref_clean     = 1'b0;
    presented     = 0;
    // read in the first cycle after the reset
    rst      = 1'b0;
    rb_write = 1'b0;
    rb_addr  = ENGINE_STATUS;
    rb_valid = 1'b1;
    @(negedge clk);
    rb_valid = 1'b0;
    expect_eq("ENGINE_STATUS in the first cycle after the reset", 64'(timebase_rdata | engine_rdata), 64'd0);
    expect_eq("rb_busy after the reset", 64'(engine_busy), 64'd0);
    expect_reg(PENDING_ID, 32'h0);
    expect_reg(CRC_REFUSED, 32'h0);
    expect_reg(LATE_COUNT, 32'h0);
    repeat (30) @(negedge clk);
    for (int w = 0; w < SET_WORDS; w++) expect_reg(word_address(w), 32'h0);
    host_load({11'h0, e, 5'd0});
    wait_load();
    wait_blocks(5);
    wait_slot(5'd20, 7'd0);
    expect_reg(ENGINE_STATUS, 32'h0);
    expect_reg(ACTIVE_ID, 32'h0);
    expect_eq("no set after the interrupted commit", 64'(param[0].noset), 64'd1);
    write_set(9);
    e = epoch_now();
    commit(9, 32'hB2, e + 2, set_crc(9), result);
    expect_eq("set committed again after the reset", 64'(result), 64'd1);
    wait_blocks(3);
    expect_reg(ENGINE_STATUS, 32'h502);
    expect_reg(ACTIVE_ID, 32'hB2);
    end_test();

    // forward loads across the 48-bit BSN wrap keep both sets
    begin_test("load_across_wrap");
    host_load(48'hFFFF_FFFF_F880);
    wait_load();
    bus_read(CANCEL_COUNT, counter_before);
    bus_read(LATE_COUNT, late_before);
    random_quintic(3, 5'd10, 61);
    random_quintic(4, 5'd6, 62);
    write_set(3);
    e = epoch_now();
    commit(3, 32'd51, e + 32'd3, set_crc(3), result);
    expect_eq("set 51 accepted", 64'(result), 64'd1);
    wait_epoch(e + 32'd3, 5'd1);
    expect_reg(ACTIVE_ID, 32'd51);
    write_set(4);
    commit(4, 32'd52, 32'd10, set_crc(4), result);
    expect_eq("set 52 accepted for block 10", 64'(result), 64'd1);
    wait_slot(5'd14, 7'd0);
    expect_eq("BSN before the forward load", 64'(tb_bsn), 64'hFFFF_FFFF_F8EE);
    host_load(48'h80);
    wait_load();
    expect_eq("BSN after the forward load", 64'(tb_bsn), 64'h80);
    wait_slot(5'd1, 7'd0);
    expect_reg(ENGINE_STATUS, 32'h103);
    expect_reg(PENDING_ID, 32'd52);
    expect_reg(ACTIVE_ID, 32'd51);
    expect_reg(CANCEL_COUNT, counter_before);
    expect_reg(LATE_COUNT, late_before);
    wait_slot(5'd20, 7'd0);
    for (int b = 0; b < 4; b++)
      expect_eq($sformatf("beam %0d set after the forward load", b), 64'(param[b].noset), 64'd0);
    wait_epoch(32'd10, 5'd1);
    expect_reg(ENGINE_STATUS, 32'h502);
    expect_reg(ACTIVE_ID, 32'd52);
    expect_reg(ACTIVE_BLOCK, 32'd10);

    // a load from just after BSN 0 to just below 2**48 is backward
    random_quintic(5, 5'd8, 63);
    write_set(5);
    commit(5, 32'd53, 32'd20, set_crc(5), result);
    expect_eq("set 53 accepted for block 20", 64'(result), 64'd1);
    host_load(48'hFFFF_FFFF_FFC0);
    wait_load();
    wait_slot(5'd1, 7'd0);
    expect_reg(ENGINE_STATUS, 32'h600);
    expect_reg(CANCEL_COUNT, counter_before + 32'd1);
    expect_reg(LATE_COUNT, late_before);
    wait_slot(5'd20, 7'd0);
    expect_eq("noset after the backward load", 64'(param[0].noset), 64'd1);

    // a load in the first slot after the wrap is judged by the same rule
    write_set(3);
    commit(3, 32'd54, 32'hFFFF_FFFF, set_crc(3), result);
    expect_eq("set 54 accepted for block 0xFFFFFFFF", 64'(result), 64'd1);
    wait_epoch(32'hFFFF_FFFF, 5'd1);
    expect_reg(ACTIVE_ID, 32'd54);
    write_set(4);
    commit(4, 32'd55, 32'd3, set_crc(4), result);
    expect_eq("set 55 accepted for block 3", 64'(result), 64'd1);
    wait_slot(5'd31, 7'd0);
    expect_eq("BSN before the load after the wrap", 64'(tb_bsn), 64'hFFFF_FFFF_FFFF);
    host_load(48'd5);
    wait_load();
    expect_eq("load taken in the slot after BSN 2**48 - 1", 64'(tb_bsn), 64'd5);
    wait_slot(5'd6, 7'd0);
    expect_reg(ENGINE_STATUS, 32'h103);
    expect_reg(PENDING_ID, 32'd55);
    expect_reg(ACTIVE_ID, 32'd54);
    expect_reg(CANCEL_COUNT, counter_before + 32'd1);
    expect_reg(LATE_COUNT, late_before);
    wait_epoch(32'd1, 5'd20);
    for (int b = 0; b < 4; b++)
      expect_eq($sformatf("beam %0d set after the load after the wrap", b), 64'(param[b].noset), 64'd0);
    wait_epoch(32'd3, 5'd1);
    expect_reg(ENGINE_STATUS, 32'h502);
    expect_reg(ACTIVE_ID, 32'd55);
    expect_reg(ACTIVE_BLOCK, 32'd3);
    end_test();

    begin_test("busy_register");
    expect_eq("rb_busy mismatches", 64'(busy_mismatches), 64'd0);
    expect_eq("rb_busy seen high", 64'(busy_cycles > 1000), 64'd1);
    end_test();

    $display("engine: %0d blocks of cubic sets equal to the release 1.0 reference", cubic_blocks);
    $display("engine: %0d checks, %0d failures", checks, failures);
    $finish;
  end

  initial begin
    #200ms;
    $display("RESULT timeout FAIL");
    $finish;
  end

endmodule
