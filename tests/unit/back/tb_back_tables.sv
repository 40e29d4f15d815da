// Paged table equivalence testbench
module tb_back_tables;
  import bv_pkg::*;

  `include "gain_default.svh"

  logic clk = 1'b0, rst = 1'b1;

  always #5 clk = ~clk;

  // Drive both units with their data paths idle
  logic        table_start, copy_start, copy_bank, in_bank;
  logic        chan_we, gain_we;
  logic [5:0]  chan_addr;
  logic [8:0]  chan_wdata;
  logic [4:0]  gain_addr, in_channel;
  logic [16:0] gain_wdata;
  logic [6:0]  v_stream;
  beam_param_t blk_param;

  // verilator lint_off UNUSEDSIGNAL
  logic        txf_valid, txf_commit, saturation_inc, tx_frame_inc, overflow_inc;
  logic [31:0] txf_data, txf_block;
  logic [5:0]  txf_slot;
  logic [7:0]  txf_flags;
  logic        out_valid;
  logic [7:0]  out_tag;
  logic signed [18:0] out_re, out_im;
  // verilator lint_on UNUSEDSIGNAL

  assign blk_param = '0;

  lane_back back (
    .clk, .rst, .table_start, .blk_param,
    .v_valid(1'b0), .v_sop(1'b0), .v_eop(1'b0), .v_first(2'b00), .v_stream,
    .v_re(16'sd0), .v_im(16'sd0), .v_data_valid(1'b0), .v_block(32'd0),
    .requant_shift(4'd4), .chan_we, .chan_addr, .chan_wdata,
    .gain_we(1'b0), .gain_addr(5'd0), .gain_wdata(17'd0),
    .txf_valid, .txf_data, .txf_commit, .txf_block, .txf_slot, .txf_flags, .txf_ready(1'b1),
    .saturation_inc, .tx_frame_inc, .overflow_inc
  );

  back_rotator #(.TAG_WIDTH(8)) rotator (
    .clk, .rst, .in_valid(1'b0), .in_first(1'b0), .in_channel, .in_tag(8'd0),
    .in_re(17'sd0), .in_im(17'sd0), .phase(35'd0), .residual(33'sd0), .in_bank,
    .gain_copy(copy_start), .gain_copy_bank(copy_bank), .gain_we, .gain_addr, .gain_wdata,
    .out_valid, .out_tag, .out_re, .out_im
  );

  // Take the copies and writes a cycle late, as the tables do at their entry registers
  logic        model_table_start, model_copy_start, model_copy_bank, model_chan_we, model_gain_we;
  logic [5:0]  model_chan_addr;
  logic [8:0]  model_chan_wdata;
  logic [4:0]  model_gain_addr;
  logic [16:0] model_gain_wdata;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) {model_table_start, model_copy_start, model_chan_we, model_gain_we} <= '0;
    else     {model_table_start, model_copy_start, model_chan_we, model_gain_we} <= {table_start, copy_start, chan_we, gain_we};
  end

  always_ff @(posedge clk) begin
    model_copy_bank  <= copy_bank;
    model_chan_addr  <= chan_addr;
    model_chan_wdata <= chan_wdata;
    model_gain_addr  <= gain_addr;
    model_gain_wdata <= gain_wdata;
  end

  // Model the flip-flop tables that the LUT RAM pages replace
  // Every copy of the gains fills one bank with the whole shadow, in which an entry that was
  // not written since reset holds its default.
  logic [8:0]  channel_shadow [48];
  logic [8:0]  channel [48];
  logic [16:0] gain_shadow [28];
  logic [27:0] gain_written;
  logic [16:0] gain [2][28];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int ch = 0; ch < 48; ch++) channel_shadow[ch] <= 9'd0;
    end else if (model_chan_we && model_chan_addr < 6'd48) begin
      channel_shadow[model_chan_addr] <= model_chan_wdata;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int ch = 0; ch < 48; ch++) channel[ch] <= 9'd0;
    end else if (model_table_start) begin
      for (int ch = 0; ch < 48; ch++) channel[ch] <= channel_shadow[ch];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 28; k++) begin
      if (model_gain_we && model_gain_addr == 5'(k)) gain_shadow[k] <= model_gain_wdata;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      gain_written <= '0;
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < 28; k++) gain[b][k] <= GAIN_DEFAULT[k];
      end
    end else begin
      for (int k = 0; k < 28; k++) begin
        if (model_copy_start) gain[model_copy_bank][k] <= gain_written[k] ? gain_shadow[k] : GAIN_DEFAULT[k];
        if (model_gain_we && model_gain_addr == 5'(k)) gain_written[k] <= 1'b1;
      end
    end
  end

  // Register the expected read of each port
  // The channel read takes the table in its first cycle and answers in its second.
  logic [8:0]  channel_sampled, channel_expected;
  logic [16:0] gain_expected;

  always_ff @(posedge clk) begin
    channel_sampled  <= channel[v_stream[6:1]];
    channel_expected <= channel_sampled;
    gain_expected    <= gain[rotator.bank_line[3]][rotator.channel_line[3]];
  end

  // Pick an address, often one of a few, so that writes meet copies and each other
  function automatic logic [5:0] pick(input int limit);
    if ($urandom_range(0, 1) == 0) return 6'($urandom_range(0, 3) == 0 ? limit - 1 : $urandom_range(0, 2));
    return 6'($urandom_range(0, limit + 3));
  endfunction

  int cycles = 200000, seed = 1;
  int copies = 0, copy_writes = 0, resets = 0, writes = 0, mismatches = 0, reads = 0, entries = 0;
  int reset_left = 0;
  bit started = 1'b0;

  // Drive random writes, copies and resets
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    {table_start, copy_start, copy_bank, in_bank, chan_we, gain_we} = '0;
    {chan_addr, chan_wdata, gain_addr, gain_wdata} = '0;
    v_stream   = '0;
    in_channel = '0;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    started = 1'b1;
    for (int n = 0; n < cycles; n++) begin
      if (reset_left > 0) begin
        reset_left--;
        rst <= reset_left > 0;
      end else if ($urandom_range(0, 2999) == 0) begin
        reset_left = $urandom_range(1, 3);
        rst <= 1'b1;
        resets++;
      end
      table_start <= $urandom_range(0, 19) == 0;
      copy_start  <= $urandom_range(0, 19) == 0;
      copy_bank   <= 1'($urandom);
      in_bank     <= 1'($urandom);
      chan_we     <= $urandom_range(0, 2) == 0;
      chan_addr   <= pick(48);
      chan_wdata  <= 9'($urandom);
      gain_we     <= $urandom_range(0, 2) == 0;
      gain_addr   <= 5'(pick(28));
      gain_wdata  <= 17'($urandom);
      v_stream    <= 7'($urandom_range(0, 95));
      in_channel  <= 5'($urandom_range(0, 27));
      @(posedge clk);
    end
    $display("tb_back_tables: %0d cycles, %0d writes, %0d copies, %0d writes in a copy cycle, %0d resets",
             cycles, writes, copies, copy_writes, resets);
    $display("tb_back_tables: %0d table entries and %0d reads compared, %0d mismatches", entries, reads,
             mismatches);
    if (mismatches == 0 && copy_writes > 0 && resets > 0) $display("tb_back_tables: PASS");
    else $display("tb_back_tables: FAIL");
    $finish;
  end

  // Compare every entry of the active tables and both read registers in every cycle
  logic [8:0]  channel_entry;
  logic [16:0] gain_entry;

  always @(negedge clk) begin
    if (!rst) begin
      if (chan_we && chan_addr < 6'd48) writes++;
      if (gain_we && gain_addr < 5'd28) writes++;
      if (table_start) copies++;
      if (copy_start) copies++;
      if (table_start && chan_we && chan_addr < 6'd48) copy_writes++;
      if (copy_start && gain_we && gain_addr < 5'd28) copy_writes++;
    end
    for (int ch = 0; ch < 48; ch++) begin
      channel_entry = back.channel[ch];
      if (channel_entry !== channel[ch]) begin
        if (mismatches < 10) $display("tb_back_tables: channel %0d is %0d, expected %0d", ch, channel_entry, channel[ch]);
        mismatches++;
      end
    end
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 28; k++) begin
        gain_entry = rotator.gain_table.bank_live[b][k] ? rotator.gain_table.bank_value[b][k] : GAIN_DEFAULT[k];
        if (gain_entry !== gain[b][k]) begin
          if (mismatches < 10) $display("tb_back_tables: gain %0d of bank %0d is %0d, expected %0d", k, b,
                                        gain_entry, gain[b][k]);
          mismatches++;
        end
      end
    end
    // The reference reads only from the first reset edge, so the read registers are compared
    // from the end of the first reset.
    if (started && (back.channel_read !== channel_expected || rotator.gain_held !== gain_expected)) begin
      if (mismatches < 10) $display("tb_back_tables: read %0d/%0d, expected %0d/%0d", back.channel_read,
                                    rotator.gain_held, channel_expected, gain_expected);
      mismatches++;
    end
    entries += 104;
    if (started) reads += 2;
  end

endmodule
