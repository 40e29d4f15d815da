// Delay-model engine
module delay_engine
  import bv_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        tb_run,
  input  logic        tb_strobe,
  input  logic [47:0] tb_bsn,
  input  logic [6:0]  tb_cycle,
  input  logic        tb_load,

  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [15:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic [31:0] rb_rdata,
  output logic        rb_busy,

  output beam_param_t param [4]
);

  localparam logic [7:0] ADDR_VALIDITY       = 8'h20;
  localparam logic [7:0] ADDR_SET_ID         = 8'h21;
  localparam logic [7:0] ADDR_COMMIT_BLOCK   = 8'h22;
  localparam logic [7:0] ADDR_COMMIT_CRC     = 8'h23;
  localparam logic [7:0] ADDR_COMMAND        = 8'h24;
  localparam logic [7:0] ADDR_ENGINE_STATUS  = 8'h25;
  localparam logic [7:0] ADDR_ACTIVE_ID      = 8'h26;
  localparam logic [7:0] ADDR_PENDING_ID     = 8'h27;
  localparam logic [7:0] ADDR_ACTIVE_BLOCK   = 8'h28;
  localparam logic [7:0] ADDR_POLY_ORDER     = 8'h29;
  localparam logic [7:0] ADDR_COUNTERS       = 8'h30;
  localparam logic [7:0] ADDR_UPPER_COEFS    = 8'h40;

  localparam logic [31:0] POLY_ORDER = 32'd5;

  localparam logic [3:0] RESULT_NONE       = 4'd0;
  localparam logic [3:0] RESULT_PENDING    = 4'd1;
  localparam logic [3:0] RESULT_LATE       = 4'd2;
  localparam logic [3:0] RESULT_REFUSED    = 4'd3;
  localparam logic [3:0] RESULT_BAD_CRC    = 4'd4;
  localparam logic [3:0] RESULT_EFFECT     = 4'd5;
  localparam logic [3:0] RESULT_CANCELLED  = 4'd6;
  localparam logic [3:0] RESULT_IS_PENDING = 4'd7;
  localparam logic [3:0] RESULT_IS_ACTIVE  = 4'd8;

  // serial comparison of block numbers
  function automatic logic later(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] diff;
    diff = a - b;
    return diff != 32'd0 && !diff[31];
  endfunction

  // Each bit of a 32-bit CRC step is the parity of a fixed mask over {crc, word}. The masks are
  // built from unit vectors, so the step maps to balanced XOR trees instead of a 32-deep chain.
  function automatic logic [31:0][63:0] crc_masks();
    logic [31:0][63:0] masks;
    logic [63:0]       unit;
    logic [31:0]       response;
    masks = '0;
    for (int j = 0; j < 64; j++) begin
      unit     = 64'd1 << j;
      response = crc32_step(crc32_step(unit[63:32], unit[31:16], 16), unit[15:0], 16);
      for (int k = 0; k < 32; k++) masks[k][j] = response[k];
    end
    return masks;
  endfunction

  localparam logic [31:0][63:0] CRC_MASKS = crc_masks();

  // shadow word of a coefficient register, from offset bits 6 and 4:1
  function automatic logic [4:0] register_word(input logic upper, input logic [3:0] pair);
    return upper ? {2'b10, pair[2:0]} : {1'b0, pair};
  endfunction

  // shadow word of coefficient a_index of a beam
  function automatic logic [4:0] coefficient_word(input logic [1:0] beam, input logic [2:0] index);
    return index[2] ? {2'b10, beam, index[0]} : {1'b0, beam, index[1:0]};
  endfunction

  // shadow word of each pair of checksum words, beam by beam from a0 to a5
  function automatic logic [31:0][4:0] checksum_order();
    logic [31:0][4:0] order;
    order = '0;
    for (int beam = 0; beam < 4; beam++) begin
      for (int index = 0; index < 6; index++)
        order[6 * beam + index] = coefficient_word(2'(beam), 3'(index));
    end
    return order;
  endfunction

  localparam logic [31:0][4:0] CHECKSUM_ORDER = checksum_order();

  // saturating count
  // The carry out of count + 1 is set only at the maximum, and ORing it into the sum holds the
  // count there without a separate all-ones compare.
  function automatic logic [31:0] bump(input logic [31:0] count);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'd1;
    return sum[31:0] | {32{sum[32]}};
  endfunction

  // shadow and active sets
  // The shadow coefficients sit in LUT RAM written by the host, the active ones in two LUT RAM
  // banks. The checksum fetch of a commit copies every shadow word into the bank that is not
  // active, so the swap only flips active_bank and no data moves at the block start.
  // Word 4b + i holds a0 to a3 of beam b and word 16 + 2b + i - 4 holds a4 and a5, so that a
  // register offset selects its word with bit fields alone. The banks interleave by word
  // ({word, bank}), which keeps the pair at 48 words, three LUT RAM deep.
  logic [31:0] shadow_low  [24];
  logic [7:0]  shadow_high [24];
  logic [31:0] active_low  [48];
  logic [7:0]  active_high [48];
  logic        active_bank;
  logic        sweeping;
  logic [4:0]  sweep_index;
  logic [23:0] low_written;
  logic [23:0] high_written;
  logic        coef_write;
  logic [4:0]  shadow_validity;
  logic [31:0] set_id;
  logic [31:0] commit_block;
  logic [31:0] commit_crc;

  logic [4:0]  active_validity;
  logic [31:0] active_id;
  logic [31:0] active_block;
  logic        active_valid;

  logic        pending;
  logic        checking;
  logic [31:0] pending_id;
  logic [31:0] pending_block;
  logic [31:0] pending_crc;
  logic        late_at_arrival;
  logic [3:0]  result;

  logic [31:0] epoch;
  logic        has_epoch;

  // counters at offsets 0x30 to 0x3F, where 0x35 to 0x37 stay zero
  logic [31:0] counter [16];

  // timebase events
  // The events are registered and their epoch compared in the strobe cycle, so that the set
  // state acts one cycle later on precomputed comparisons.
  logic        block_start;
  logic        load_event;
  logic        strobe_seen;
  logic [47:0] strobe_bsn;
  logic [47:0] last_bsn;
  logic [31:0] strobe_epoch;
  logic [31:0] next_block;
  logic        bsn_earlier;
  logic        m0_passed;
  logic        m0_equal;
  logic        backward;
  logic        cancel_by_load;
  logic        late_by_load;
  logic        swap;
  logic        busy;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      strobe_seen <= 1'b0;
      block_start <= 1'b0;
      load_event  <= 1'b0;
    end else begin
      strobe_seen <= tb_strobe;
      block_start <= tb_strobe && tb_bsn[4:0] == 5'd0;
      load_event  <= tb_strobe && tb_load;
    end
  end

  // Compare the load as a 48-bit serial number, because the BSN counts modulo 2**48. It is not
  // later when the step is zero or has its top bit set.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] load_step;
  /* verilator lint_on UNUSEDSIGNAL */
  assign load_step = tb_bsn - last_bsn;

  always_ff @(posedge clk) begin
    strobe_bsn  <= tb_bsn;
    if (strobe_seen) last_bsn <= strobe_bsn;
    bsn_earlier <= has_epoch && (tb_bsn == last_bsn || load_step[47]);
    m0_passed   <= later(next_block, pending_block);
    m0_equal    <= pending_block == tb_bsn[36:5];
  end

  // A load is backward when it does not move past the BSN of the slot before it, modulo 2**48.
  // A pending M0 survives a forward load while it is not earlier than the first block start
  // after the load.
  assign strobe_epoch   = strobe_bsn[36:5];
  assign next_block     = tb_bsn[36:5] + 32'(tb_bsn[4:0] != 5'd0);
  assign backward       = load_event && bsn_earlier;
  assign cancel_by_load = backward && pending;
  assign late_by_load   = load_event && !backward && pending && m0_passed;
  assign swap           = block_start && pending && m0_equal && !cancel_by_load && !late_by_load;
  assign busy           = pending || checking;

  // register bus decode
  // Writes are registered and predecoded, and act in the next cycle. A write whose turn falls
  // on a timebase event waits one more cycle, so that commands never meet an event. The
  // crossing spaces requests far wider than these two cycles.
  logic        selected;
  logic        write_strobe;
  logic [7:0]  offset;
  logic        write_waiting;
  logic [7:0]  exec_offset;
  logic [4:0]  exec_word;
  logic [31:0] exec_data;
  logic        exec_shadow;
  logic        exec_command_1;
  logic        exec_command_2;
  logic        exec_write;

  assign selected     = rb_valid && rb_addr[15:8] == 8'h01;
  assign write_strobe = selected && rb_write;
  assign offset       = rb_addr[7:0];
  assign exec_write   = write_waiting && !strobe_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_waiting <= 1'b0;
    end else begin
      if (exec_write)   write_waiting <= 1'b0;
      if (write_strobe) write_waiting <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_strobe) begin
      exec_offset    <= offset;
      exec_word      <= register_word(offset[6], offset[4:1]);
      exec_data      <= rb_wdata;
      exec_shadow    <= offset <= ADDR_VALIDITY || offset[7:4] == ADDR_UPPER_COEFS[7:4];
      exec_command_1 <= offset == ADDR_COMMAND && rb_wdata == 32'd1;
      exec_command_2 <= offset == ADDR_COMMAND && rb_wdata == 32'd2;
    end
  end

  logic       shadow_write;
  logic       shadow_refused;
  logic       command;
  logic       commit_cmd;
  logic       cancel_cmd;
  logic       commit_repeat_pending;
  logic       commit_busy;
  logic       commit_repeat_active;
  logic       commit_start;
  logic       cancel_check;
  logic       cancel_pending;

  assign shadow_write   = exec_write && exec_shadow;
  assign shadow_refused = shadow_write && busy;
  assign command        = exec_write && exec_offset == ADDR_COMMAND;
  assign commit_cmd     = exec_write && exec_command_1;
  assign cancel_cmd     = exec_write && exec_command_2;

  assign commit_repeat_pending = commit_cmd && busy && set_id == pending_id;
  assign commit_busy           = commit_cmd && busy && set_id != pending_id;
  assign commit_repeat_active  = commit_cmd && !busy && active_valid && set_id == active_id;
  assign commit_start          = commit_cmd && !busy && !commit_repeat_active;
  assign cancel_check          = cancel_cmd && checking;
  assign cancel_pending        = cancel_cmd && pending;

  // select shadow words for reads and for the checksum
  function automatic logic [31:0] shadow_word(input logic is_validity, input logic is_high,
                                              input logic [39:0] coef, input logic [4:0] validity);
    if (is_validity)  return {27'h0, validity};
    else if (is_high) return {{24{coef[39]}}, coef[39:32]};
    else              return coef[31:0];
  endfunction

  logic        read_shadow;
  logic        read_zero;
  logic [4:0]  read_word;
  logic [4:0]  fetch_word;
  logic [4:0]  shadow_address;
  logic        shadow_is_high;
  logic        shadow_is_validity;
  logic [39:0] shadow_coef;
  logic [31:0] shadow_value;
  logic [5:0]  crc_index;
  logic [31:0] crc_state;
  logic [31:0] crc_word;
  logic        crc_word_valid;
  logic [31:0] crc_next;
  logic        crc_done;

  assign read_shadow = selected && !rb_write &&
                       (offset <= ADDR_VALIDITY || offset[7:4] == ADDR_UPPER_COEFS[7:4]);
  assign read_word   = register_word(offset[6], offset[4:1]);
  assign read_zero   = sweeping && !offset[5] &&
                       !(offset[0] ? high_written[read_word] : low_written[read_word]);
  assign crc_done    = crc_index == 6'd51;

  // Register reads and the checksum share one read port. The port follows the checksum while
  // it runs, because the crossing starts no request while rb_busy is high.
  assign shadow_address     = checking ? fetch_word : read_word;
  assign shadow_is_high     = checking ? crc_index[0] : offset[0];
  assign shadow_is_validity = checking ? crc_index[5] && crc_index[4] : offset[5];

  assign shadow_coef  = {shadow_high[shadow_address], shadow_low[shadow_address]};
  assign shadow_value = shadow_word(shadow_is_validity, shadow_is_high, shadow_coef,
                                     shadow_validity);

  always_comb begin
    for (int k = 0; k < 32; k++) crc_next[k] = ^({crc_state, crc_word} & CRC_MASKS[k]);
  end

  // decide a commit once its checksum is known
  // The decision waits out a strobe cycle and the cycle after it, which keeps it apart from the
  // events and gives late_now a settled epoch.
  logic crc_match;
  logic late_now;
  logic strobe_seen_d;
  logic check_finish;
  logic check_bad_crc;
  logic check_late;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) strobe_seen_d <= 1'b0;
    else     strobe_seen_d <= strobe_seen;
  end

  always_ff @(posedge clk) begin
    crc_match <= ~crc_state == pending_crc;
    late_now  <= !has_epoch || !later(pending_block, epoch);
  end

  assign check_finish  = checking && crc_done && !command && !strobe_seen && !strobe_seen_d;

  assign check_bad_crc = check_finish && !crc_match;
  assign check_late    = check_finish && !check_bad_crc && (late_at_arrival || late_now);

  // clear the shadow set after a reset
  // The RAM has no reset, so a sweep writes zero into every half not written since the reset,
  // one word per cycle, and gives way to bus writes. Until it ends, a register read of a half
  // not yet written returns zero and the checksum waits.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sweeping     <= 1'b1;
      sweep_index  <= '0;
      low_written  <= '0;
      high_written <= '0;
    end else begin
      if (sweeping && !coef_write) begin
        sweep_index <= sweep_index + 5'd1;
        if (sweep_index == 5'd23) sweeping <= 1'b0;
      end
      if (coef_write && !exec_offset[0]) low_written[exec_word]  <= 1'b1;
      if (coef_write && exec_offset[0])  high_written[exec_word] <= 1'b1;
    end
  end

  // write the shadow words
  logic        low_write;
  logic        high_write;
  logic [4:0]  write_address;
  logic [31:0] write_data;

  assign coef_write    = shadow_write && !busy && !exec_offset[5];
  assign low_write     = coef_write ? !exec_offset[0] : sweeping && !low_written[sweep_index];
  assign high_write    = coef_write ? exec_offset[0] : sweeping && !high_written[sweep_index];
  assign write_address = coef_write ? exec_word : sweep_index;
  assign write_data    = coef_write ? exec_data : '0;

  always_ff @(posedge clk) begin
    if (low_write)  shadow_low[write_address]  <= write_data;
    if (high_write) shadow_high[write_address] <= write_data[7:0];
  end

  // copy each fetched shadow half into the bank that is not active
  logic       copy_write;
  logic [5:0] copy_address;

  assign copy_write   = checking && !sweeping && crc_index < 6'd48;
  assign copy_address = {fetch_word, !active_bank};

  always_ff @(posedge clk) begin
    if (copy_write && !crc_index[0]) active_low[copy_address]  <= shadow_coef[31:0];
    if (copy_write && crc_index[0])  active_high[copy_address] <= shadow_coef[39:32];
  end

  // command and set state
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active_bank     <= 1'b0;
      shadow_validity <= '0;
      set_id          <= '0;
      commit_block    <= '0;
      commit_crc      <= '0;
      active_valid    <= 1'b0;
      pending         <= 1'b0;
      checking        <= 1'b0;
      result          <= RESULT_NONE;
      has_epoch       <= 1'b0;
      crc_index       <= '0;
      crc_word_valid  <= 1'b0;
    end else begin
      if (strobe_seen) has_epoch <= 1'b1;

      // apply timebase loads and the swap
      if (late_by_load) begin
        pending <= 1'b0;
        result  <= RESULT_LATE;
      end
      if (cancel_by_load) begin
        pending <= 1'b0;
        result  <= RESULT_CANCELLED;
      end
      if (backward) active_valid <= 1'b0;
      if (swap) begin
        active_bank  <= !active_bank;
        active_valid <= 1'b1;
        pending      <= 1'b0;
        result       <= RESULT_EFFECT;
      end

      // write the shadow set and command arguments
      if (shadow_write && !busy && exec_offset[5])
        shadow_validity <= (exec_data[4:0] > 5'd24) ? 5'd24 : exec_data[4:0];
      if (exec_write && exec_offset == ADDR_SET_ID)       set_id       <= exec_data;
      if (exec_write && exec_offset == ADDR_COMMIT_BLOCK) commit_block <= exec_data;
      if (exec_write && exec_offset == ADDR_COMMIT_CRC)   commit_crc   <= exec_data;

      // execute commands
      if (commit_repeat_pending) result <= RESULT_IS_PENDING;
      if (commit_busy)           result <= RESULT_REFUSED;
      if (commit_repeat_active)  result <= RESULT_IS_ACTIVE;
      if (commit_start) begin
        checking <= 1'b1;
        result   <= RESULT_NONE;
      end
      if (cancel_cmd) result <= (cancel_check || cancel_pending) ? RESULT_CANCELLED : RESULT_NONE;
      if (cancel_check)   checking <= 1'b0;
      if (cancel_pending) pending  <= 1'b0;

      // run the checksum, then decide
      // Words 0 to 48 are fetched at indices 0 to 48 and folded in a cycle later, and the match
      // is ready at index 51.
      crc_word_valid <= 1'b0;
      if (!checking) crc_index <= '0;
      if (checking && !sweeping && crc_index < 6'd49) begin
        crc_word_valid <= 1'b1;
        crc_index      <= crc_index + 6'd1;
      end else if (checking && crc_index >= 6'd49 && !crc_done) begin
        crc_index <= crc_index + 6'd1;
      end
      if (check_finish) begin
        checking <= 1'b0;
        if (check_bad_crc)   result <= RESULT_BAD_CRC;
        else if (check_late) result <= RESULT_LATE;
        else begin
          pending <= 1'b1;
          result  <= RESULT_PENDING;
        end
      end
    end
  end

  // copy set data and checksum words
  always_ff @(posedge clk) begin
    if (strobe_seen) epoch <= strobe_epoch;
    if (swap) begin
      active_validity <= shadow_validity;
      active_id       <= pending_id;
      active_block    <= pending_block;
    end

    // The command arguments are copied in every cycle without a commit, so that a commit
    // only has to stop copying. This keeps the commit decision off wide enables.
    if (!busy) begin
      pending_id      <= set_id;
      pending_block   <= commit_block;
      pending_crc     <= commit_crc;
      late_at_arrival <= !has_epoch || !later(commit_block, epoch);
    end

    if (!checking)                     crc_state <= '1;
    if (checking && !sweeping && crc_index < 6'd49) crc_word <= shadow_value;
    if (crc_word_valid)                crc_state <= crc_next;

    // The shadow word of the next fetch is looked up a cycle ahead, which keeps the table off
    // the read port.
    if (!checking) fetch_word <= CHECKSUM_ORDER[0];
    if (checking && !sweeping && crc_index < 6'd49)
      fetch_word <= CHECKSUM_ORDER[5'(crc_index[5:1] + 5'(crc_index[0]))];
  end

  // hold off the next bus request until a write has acted and a commit is decided
  // The flag is registered from the next values of write_waiting and checking.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) rb_busy <= 1'b0;
    else     rb_busy <= write_strobe || (write_waiting && !exec_write) || commit_start
                        || (checking && !cancel_check && !check_finish);
  end

  // evaluation schedule
  // Steps 0 to 26 derive u. Steps 32 to 79 issue the six Horner steps of eight evaluations
  // (tau(e) and tau(e+1) of four beams) round robin, one per cycle, and steps 88 to 91 read the
  // results of each beam into a three-stage pipeline that derives its parameters. The first
  // eight steps multiply zero and so load a5, which leaves the active set with a single read
  // port.
  localparam logic [6:0] STEP_LAST = 7'd96;

  logic        running;
  logic [6:0]  step;
  logic        prepared;
  logic        load_next;
  logic [31:0] eval_epoch;
  logic        eval_load;
  logic [31:0] elapsed [2];
  logic [23:0] eval_u [2];
  logic        eval_expired;

  logic        prepared_next;
  logic        present_next;
  logic [7:0]  present;

  // Cycle 2048 of the epoch is slot 18, cycle 32. The output register loads at the end of the
  // cycle before, so the new value is seen from cycle 2048 on.
  // The load strobe is decoded from cycle 30 and the next value of prepared, one cycle ahead,
  // because slot 18 cycle 30 is always followed by cycle 31 of the same slot. Two copies per
  // beam, one for block, d and r and one for the rest, keep every clock enable net near 72
  // flip-flops.
  assign prepared_next = !block_start && !load_event &&
                         (prepared || (running && step == STEP_LAST));
  assign present_next  = tb_run && tb_bsn[4:0] == 5'd18 && tb_cycle == 7'd30 && prepared_next;

  for (genvar b = 0; b < 8; b++) begin : g_present
    (* keep *) logic copy;

    (* keep *) always_ff @(posedge clk or posedge rst) begin
      if (rst) copy <= 1'b0;
      else     copy <= present_next;
    end

    assign present[b] = copy;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running   <= 1'b0;
      step      <= '0;
      prepared  <= 1'b0;
      load_next <= 1'b0;
    end else begin
      if (running) begin
        step <= step + 7'd1;
        if (step == STEP_LAST) begin
          running  <= 1'b0;
          prepared <= 1'b1;
        end
      end

      // A load off a block boundary abandons the block in preparation, because the lanes skip
      // the partial block and take the absolute phase at the next block start.
      if (block_start) begin
        running   <= 1'b1;
        step      <= '0;
        prepared  <= 1'b0;
        load_next <= 1'b0;
      end else if (load_event) begin
        running   <= 1'b0;
        prepared  <= 1'b0;
        load_next <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      eval_epoch <= strobe_epoch;
      eval_load  <= load_next || load_event || swap;
    end
  end

  // derive u for blocks e and e+1
  // u moves left by one place per step from step 3 on, in place of a barrel shifter. The shift
  // is at most 24, so u is settled by step 26, before the first issue at step 32.
  logic [31:0] limit;
  logic [4:0]  shift;
  logic        beyond [2];

  always_ff @(posedge clk) begin
    if (running && step == 7'd0) begin
      elapsed[0] <= eval_epoch - active_block;
      elapsed[1] <= eval_epoch - active_block + 32'd1;
      limit      <= 32'd1 << active_validity;
      shift      <= 5'd24 - active_validity;
    end
    if (running && step == 7'd1) begin
      for (int n = 0; n < 2; n++) beyond[n] <= elapsed[n] >= limit;
    end
    if (running && step == 7'd2) begin
      for (int n = 0; n < 2; n++) eval_u[n] <= beyond[n] ? 24'hFF_FFFF : elapsed[n][23:0];
    end else if (running && step > 7'd2 && shift != 5'd0) begin
      for (int n = 0; n < 2; n++) eval_u[n] <= {eval_u[n][22:0], 1'b0};
      shift <= shift - 5'd1;
    end
  end

  assign eval_expired = beyond[0];

  // tie flip-flops
  // The multiplier controls and the spare address bits of sum_reg take these in place of the
  // global constant nets.
  logic tie_low;
  logic tie_high;

  tie_pair ties (.clk, .rst, .tie_low, .tie_high);

  // issue operands
  logic        issue;
  logic [2:0]  issue_eval;
  logic [2:0]  issue_step;
  logic [39:0] sum_reg [16];

  assign issue      = running && step >= 7'd32 && step < 7'd80;
  assign issue_eval = step[2:0];
  assign issue_step = 3'(step[6:3] - 4'd4);

  logic [39:0] mul_s;
  logic [23:0] mul_u;
  logic [2:0]  tag_eval  [6];
  logic [2:0]  tag_step  [4];
  logic [5:0]  tag_valid;

  always_ff @(posedge clk) begin
    mul_s <= (issue_step == 3'd0) ? '0 : sum_reg[{tie_low, issue_eval}];
    mul_u <= eval_u[issue_eval[0]];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) tag_valid <= '0;
    else     tag_valid <= {tag_valid[4:0], issue};
  end

  always_ff @(posedge clk) begin
    tag_eval[0] <= issue_eval;
    tag_step[0] <= issue_step;
    for (int n = 1; n < 6; n++) tag_eval[n] <= tag_eval[n - 1];
    for (int n = 1; n < 4; n++) tag_step[n] <= tag_step[n - 1];
  end

  // multiply in 17-bit pieces
  // s splits into s[39:34] (signed), s[33:17] and s[16:0], u into u[23:17] and u[16:0].
  logic signed [17:0] piece_sl, piece_sm, piece_sh, piece_ul, piece_uh;
  // The pieces leave the top product bits constant, and only the bits that can change are summed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] prod_ll, prod_lh, prod_ml, prod_mh, prod_hl, prod_hh;
  /* verilator lint_on UNUSEDSIGNAL */

  assign piece_sl = {1'b0, mul_s[16:0]};
  assign piece_sm = {1'b0, mul_s[33:17]};
  assign piece_sh = {{12{mul_s[39]}}, mul_s[39:34]};
  assign piece_ul = {1'b0, mul_u[16:0]};
  assign piece_uh = {11'h0, mul_u[23:17]};

  // Each piece multiplies in a MULT18X18D with its own operand and product registers, behind
  // the fabric operand registers, so no route to the multiplier row carries logic. This costs
  // one cycle, which the tags and the schedule absorb.
  mult_reg multiply_ll (.clk, .a(piece_sl), .b(piece_ul), .tie_low, .tie_high, .p(prod_ll));
  mult_reg multiply_lh (.clk, .a(piece_sl), .b(piece_uh), .tie_low, .tie_high, .p(prod_lh));
  mult_reg multiply_ml (.clk, .a(piece_sm), .b(piece_ul), .tie_low, .tie_high, .p(prod_ml));
  mult_reg multiply_mh (.clk, .a(piece_sm), .b(piece_uh), .tie_low, .tie_high, .p(prod_mh));
  mult_reg multiply_hl (.clk, .a(piece_sh), .b(piece_ul), .tie_low, .tie_high, .p(prod_hl));
  mult_reg multiply_hh (.clk, .a(piece_sh), .b(piece_uh), .tie_low, .tie_high, .p(prod_hh));

  // add the pieces
  // Only product bits 63:24 are kept, so the weight 2**34 terms are summed modulo 2**30.
  logic [34:0] part_mid;
  logic [33:0] part_low;
  logic [29:0] part_high;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [52:0] part_sum;  // bits 23:0 lie below the kept product
  /* verilator lint_on UNUSEDSIGNAL */
  logic [29:0] part_high_d;
  logic [39:0] product;

  always_ff @(posedge clk) begin
    part_mid    <= 35'(prod_lh[23:0]) + 35'(prod_ml[33:0]);
    part_low    <= prod_ll[33:0];
    part_high   <= 30'(prod_mh) + 30'(prod_hl) + {prod_hh[12:0], 17'h0};

    part_sum    <= 53'(part_low) + {part_mid, 17'h0};
    part_high_d <= part_high;

    product     <= {30'(part_sum[52:34]) + part_high_d, part_sum[33:24]};
  end

  // add the coefficient
  // The bank address is registered a stage ahead of the read, so no logic sits before the RAM.
  logic [5:0]  active_address;
  logic [39:0] addend;

  always_ff @(posedge clk) begin
    active_address <= {coefficient_word(tag_eval[3][2:1], 3'd5 - tag_step[3]), active_bank};
    addend         <= {active_high[active_address], active_low[active_address]};
    if (tag_valid[5]) sum_reg[{tie_low, tag_eval[5]}] <= addend + product;
  end

  // derive d, r and the flags
  logic        post_read;
  logic [1:0]  post_beam [3];
  logic [2:0]  post_valid;
  logic [39:0] tau_now;
  logic [39:0] tau_next;
  logic [40:0] rounded;
  logic [34:0] tau35;
  logic [34:0] delta35;
  beam_param_t post_param, post_held;
  beam_param_t staged [4];

  assign post_read = running && step[6:2] == 5'b10110;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) post_valid <= '0;
    else     post_valid <= {post_valid[1:0], post_read};
  end

  always_ff @(posedge clk) begin
    post_beam[0] <= step[1:0];
    tau_now      <= sum_reg[{tie_low, step[1:0], tie_low}];
    tau_next     <= sum_reg[{tie_low, step[1:0], tie_high}];

    post_beam[1] <= post_beam[0];
    rounded      <= {tau_now[39], tau_now} + 41'h0_8000_0000;
    tau35        <= tau_now[34:0];
    delta35      <= 35'(tau_next - tau_now);

    // Register the derived parameters before the beam's set takes them, which is done by step
    // 94, before the block is marked prepared at step 97
    post_beam[2] <= post_beam[1];
    post_held    <= post_param;
    if (post_valid[2]) staged[post_beam[2]] <= post_held;
  end

  always_comb begin
    post_param         = '0;
    post_param.block   = eval_epoch;
    post_param.load    = eval_load;
    if (!active_valid) begin
      post_param.noset = 1'b1;
    end else begin
      post_param.expired = eval_expired;
      post_param.tau35   = tau35;
      post_param.delta35 = delta35;
      if (rounded[40]) begin
        post_param.d     = 5'd0;
        post_param.r     = -33'sh8000_0000;
        post_param.clamp = 1'b1;
      end else if (rounded[39:32] > 8'd31) begin
        post_param.d     = 5'd31;
        post_param.r     = 33'sh7FFF_FFFF;
        post_param.clamp = 1'b1;
      end else begin
        post_param.d = rounded[36:32];
        post_param.r = 33'($signed({~rounded[31], rounded[30:0]}));
      end
    end
  end

  // present block e from cycle 2048 of its epoch
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int b = 0; b < 4; b++) begin
        param[b]       <= '0;
        param[b].noset <= 1'b1;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (present[2 * b]) begin
          param[b].block <= staged[b].block;
          param[b].d     <= staged[b].d;
          param[b].r     <= staged[b].r;
        end
        if (present[2 * b + 1]) begin
          param[b].tau35   <= staged[b].tau35;
          param[b].delta35 <= staged[b].delta35;
          param[b].load    <= staged[b].load;
          param[b].clamp   <= staged[b].clamp;
          param[b].noset   <= staged[b].noset;
          param[b].expired <= staged[b].expired;
        end
      end
    end
  end

  // count clamped and expired blocks a cycle after their parameters
  logic       count_valid;
  logic [1:0] count_beam;
  logic       count_clamp;
  logic       count_expired;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) count_valid <= 1'b0;
    else     count_valid <= post_valid[1];
  end

  always_ff @(posedge clk) begin
    count_beam    <= post_beam[1];
    count_clamp   <= post_param.clamp;
    count_expired <= post_param.expired;
  end

  // counter events in register order
  logic [15:0] count_event;
  logic [15:0] count_clear;

  always_comb begin
    count_event    = '0;
    count_event[0] = late_by_load || check_late;
    count_event[1] = shadow_refused;
    count_event[2] = commit_busy;
    count_event[3] = check_bad_crc;
    count_event[4] = cancel_by_load || cancel_check || cancel_pending;
    for (int b = 0; b < 4; b++) begin
      count_event[8 + b]  = count_valid && count_beam == 2'(b) && count_clamp;
      count_event[12 + b] = count_valid && count_beam == 2'(b) && count_expired;
    end
    for (int n = 0; n < 16; n++)
      count_clear[n] = exec_write && exec_offset == ADDR_COUNTERS + 8'(n);
  end

  // A clear in the same cycle as an event leaves the count at 1.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int n = 0; n < 16; n++) counter[n] <= '0;
    end else begin
      for (int n = 0; n < 16; n++) begin
        if (count_clear[n])      counter[n] <= 32'(count_event[n]);
        else if (count_event[n]) counter[n] <= bump(counter[n]);
      end
    end
  end

  // register reads
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rb_rdata <= '0;
    end else begin
      rb_rdata <= '0;
      if (selected && !rb_write) begin
        if (read_shadow && !read_zero) begin
          rb_rdata <= shadow_value;
        end else if (offset[7:4] == ADDR_COUNTERS[7:4]) begin
          rb_rdata <= counter[offset[3:0]];
        end else begin
          case (offset)
            ADDR_SET_ID:        rb_rdata <= set_id;
            ADDR_COMMIT_BLOCK:  rb_rdata <= commit_block;
            ADDR_COMMIT_CRC:    rb_rdata <= commit_crc;
            ADDR_ENGINE_STATUS: rb_rdata <= {20'h0, result, 6'h0, active_valid, pending};
            ADDR_ACTIVE_ID:     rb_rdata <= active_valid ? active_id : '0;
            ADDR_PENDING_ID:    rb_rdata <= pending ? pending_id : '0;
            ADDR_ACTIVE_BLOCK:  rb_rdata <= active_valid ? active_block : '0;
            ADDR_POLY_ORDER:    rb_rdata <= POLY_ORDER;
            default:            rb_rdata <= '0;
          endcase
        end
      end
    end
  end

endmodule
