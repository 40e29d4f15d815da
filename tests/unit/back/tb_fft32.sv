// FFT unit testbench
module tb_fft32;

  logic clk = 1'b0, rst = 1'b1;
  logic in_valid, in_sop;
  logic signed [15:0] in_re, in_im;
  logic out_valid;
  logic [4:0] out_label, out_bin;
  logic signed [16:0] out_re, out_im;

  fft32 dut (.*);

  always #5 clk = ~clk;

  int stimulus, results, count, cycles;
  int valid_value, sop_value, re_value, im_value;
  string stimulus_name, results_name;

  // replay the stimulus one line per cycle
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("results=%s", results_name)) $fatal(1, "no +results");
    stimulus = $fopen(stimulus_name, "r");
    results  = $fopen(results_name, "w");
    if (stimulus == 0 || results == 0) $fatal(1, "cannot open the vector files");
    {in_valid, in_sop, in_re, in_im} = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    cycles = 0;
    while ($fscanf(stimulus, "%d %d %d %d\n", valid_value, sop_value, re_value, im_value) == 4) begin
      in_valid <= valid_value[0];
      in_sop   <= sop_value[0];
      in_re    <= 16'(re_value);
      in_im    <= 16'(im_value);
      @(posedge clk);
      cycles++;
      if (cycles % 2000 == 0) $display("tb_fft32: %0d cycles", cycles);
    end
    {in_valid, in_sop} <= '0;
    repeat (200) @(posedge clk);
    $fclose(results);
    $display("tb_fft32: %0d cycles replayed", cycles);
    $finish;
  end

  // record every valid output
  always @(posedge clk) begin
    if (out_valid) $fdisplay(results, "%0d %0d %0d", out_bin, out_re, out_im);
  end

  // check each frame's latency from its first point to its first bin
  // A frame of a block that was moved onto the 32-cycle grid takes 16 cycles more.
  localparam int LATENCY = 49;
  int edges = 0, latency, direct_frames = 0, delayed_frames = 0;
  int frame_starts [$];

  always @(posedge clk) begin
    edges++;
    if (!rst && in_valid && in_sop) frame_starts.push_back(edges);
    if (out_valid && out_label == 5'd0) begin
      latency = frame_starts.size() > 0 ? edges - frame_starts.pop_front() : -1;
      if (latency == LATENCY) direct_frames++;
      else if (latency == LATENCY + 16) delayed_frames++;
      else $error("tb_fft32: frame latency %0d cycles, expected %0d or %0d", latency, LATENCY, LATENCY + 16);
    end
  end

  final $display("tb_fft32: %0d frames after %0d cycles, %0d after %0d cycles", direct_frames, LATENCY,
                 delayed_frames, LATENCY + 16);

endmodule
