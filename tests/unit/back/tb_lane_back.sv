// Lane back end unit testbench
module tb_lane_back;
  import bv_pkg::*;

  logic clk = 1'b0, rst = 1'b1;
  logic tb_strobe = 1'b0;
  logic [47:0] tb_bsn = '0;
  beam_param_t blk_param;
  logic v_valid, v_sop, v_eop, v_data_valid;
  logic [6:0] v_stream;
  logic signed [15:0] v_re, v_im;
  logic [31:0] v_block;
  logic [3:0] requant_shift;
  logic chan_we, gain_we;
  logic [5:0] chan_addr;
  logic [8:0] chan_wdata;
  logic [4:0] gain_addr;
  logic [16:0] gain_wdata;
  logic txf_valid, txf_first, txf_commit, txf_ready;
  logic [31:0] txf_data, txf_block;
  logic [5:0] txf_slot;
  logic [7:0] txf_flags;
  logic saturation_inc, tx_frame_inc, overflow_inc;

  // Decode the block starts as lane does in its stage registers
  logic table_start;
  logic [1:0] v_first;

  assign table_start = tb_strobe && tb_bsn[4:0] == 5'd0;
  assign v_first     = {2{v_valid && v_sop && v_stream == 7'd0}};

  lane_back dut (.*);

  always #5 clk = ~clk;

  int stimulus, results, cycles, block_index, saturations, commits, words;
  int pair_end_cycle, latency = -1;
  longint field [27];
  string stimulus_name, results_name;

  // replay the stimulus one line per cycle
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("results=%s", results_name)) $fatal(1, "no +results");
    stimulus = $fopen(stimulus_name, "r");
    results  = $fopen(results_name, "w");
    if (stimulus == 0 || results == 0) $fatal(1, "cannot open the vector files");
    blk_param = '0;
    {v_valid, v_sop, v_eop, v_data_valid, v_stream, v_re, v_im, v_block} = '0;
    {chan_we, chan_addr, chan_wdata, gain_we, gain_addr, gain_wdata} = '0;
    requant_shift = 4'd4;
    txf_ready = 1'b1;
    block_index = 0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    cycles = 0;
    while ($fscanf(stimulus, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n",
                   field[0], field[1], field[2], field[3], field[4], field[5], field[6], field[7],
                   field[8], field[9], field[10], field[11], field[12], field[13], field[14],
                   field[15], field[16], field[17], field[18], field[19], field[20], field[21],
                   field[22], field[23], field[24], field[25], field[26]) == 27) begin
      rst                <= field[0][0];
      v_valid            <= field[1][0];
      v_sop              <= field[2][0];
      v_eop              <= field[3][0];
      v_stream           <= 7'(field[4]);
      v_re               <= 16'(field[5]);
      v_im               <= 16'(field[6]);
      v_data_valid       <= field[7][0];
      v_block            <= 32'(field[8]);
      blk_param.block    <= 32'(field[8]);
      blk_param.r        <= 33'(field[9]);
      blk_param.tau35    <= 35'(field[10]);
      blk_param.delta35  <= 35'(field[11]);
      blk_param.load     <= field[12][0];
      blk_param.clamp    <= field[13][0];
      blk_param.noset    <= field[14][0];
      blk_param.expired  <= field[15][0];
      requant_shift      <= 4'(field[16]);
      chan_we            <= field[17][0];
      chan_addr          <= 6'(field[18]);
      chan_wdata         <= 9'(field[19]);
      gain_we            <= field[20][0];
      gain_addr          <= 5'(field[21]);
      gain_wdata         <= 17'(field[22]);
      txf_ready          <= field[23][0];
      tb_strobe          <= field[25][0];
      tb_bsn             <= 48'(field[26]);
      if (int'(field[24]) != block_index) begin
        $fdisplay(results, "S %0d %0d", block_index, saturations);
        $display("tb_lane_back: block %0d done, %0d frames committed so far", block_index, commits);
        block_index = int'(field[24]);
        saturations = 0;
      end
      @(posedge clk);
      cycles++;
    end
    $fdisplay(results, "S %0d %0d", block_index, saturations);
    $fclose(results);
    $display("tb_lane_back: %0d cycles replayed, %0d frames committed", cycles, commits);
    $finish;
  end

  // record words, commits, drops and saturations
  always @(posedge clk) begin
    if (txf_valid) begin
      $fdisplay(results, "W %08x", txf_data);
      words++;
    end
    if (v_valid && v_eop && v_stream == 7'd1 && latency < 0) pair_end_cycle = cycles;
    if (txf_commit && latency < 0) begin
      latency = cycles - pair_end_cycle;
      $display("tb_lane_back: first commit %0d cycles after the last point of its Y stream", latency);
    end
    if (txf_commit) begin
      if (words != 28) $display("tb_lane_back: commit after %0d words", words);
      $fdisplay(results, "C %0d %0d %0d %0d", block_index, txf_block, txf_slot, txf_flags);
      commits++;
      words = 0;
    end
    if (tx_frame_inc != txf_commit) $display("tb_lane_back: tx_frame_inc differs from txf_commit");
    if (overflow_inc) $fdisplay(results, "O %0d", block_index);
    if (dut.rotated_valid)
      $fdisplay(results, "Y %0d %0d %0d", block_index, $signed(dut.rotated_re), $signed(dut.rotated_im));
    if (saturation_inc) saturations++;
    if (rst && words != 0) begin
      $fdisplay(results, "R");
      words = 0;
    end
  end

  // Count output pulses from each reset until its first point has had 49 cycles in the FFT
  // Sample at the falling edge, because the asynchronous reset and the outputs settle after
  // the rising edge at which the stimulus raises it.
  int quiet_pulses = 0, since_point = -1;
  bit quiet = 1'b1;

  always @(negedge clk) begin
    if (rst) begin
      if (!quiet) quiet_pulses = 0;
      quiet       = 1'b1;
      since_point = -1;
    end else if (quiet) begin
      if (since_point >= 0) since_point++;
      else if (v_valid) since_point = 0;
      if (since_point == 49) begin
        $fdisplay(results, "Q %0d", quiet_pulses);
        quiet = 1'b0;
      end
    end
    if (quiet && (txf_valid || txf_commit || saturation_inc || overflow_inc || tx_frame_inc)) begin
      $display("tb_lane_back: output pulse %0d cycles after the first point that follows a reset", since_point);
      quiet_pulses++;
    end
  end

endmodule
