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
    if (entered == 0 || left == 0 || left < entered)
      $error("tb_fft32: realignment entered %0d and left %0d times, expected both", entered, left);
    $fclose(results);
    $display("tb_fft32: %0d cycles replayed", cycles);
    $finish;
  end

  // record every valid output
  always @(posedge clk) begin
    if (out_valid) $fdisplay(results, "%0d %0d %0d", out_bin, out_re, out_im);
  end

  // Predict each frame's latency
  // A frame that would reach the butterflies 16 cycles off the grid while points are inside is
  // moved onto the grid and takes 16 cycles more, as do the frames after it until the input has
  // been idle for 16 cycles.
  localparam int LATENCY = 49;
  int edges = 0, latency, direct_frames = 0, delayed_frames = 0;
  int points_in = 0, points_out = 0, idle_run = 1000, last_arrival = 0, arrival;
  int entered = 0, left = 0;
  bit realigned = 1'b0;
  int expected [$];

  always @(posedge clk) begin
    edges++;
    if (!rst && in_valid && in_sop) begin
      arrival = realigned ? edges + 16 : edges;
      if (!realigned && points_in != points_out && (arrival - last_arrival) % 32 == 16) begin
        realigned = 1'b1;
        arrival += 16;
        entered++;
      end
      last_arrival = arrival;
      expected.push_back(realigned ? LATENCY + 16 : LATENCY);
    end
    if (!rst && in_valid) begin
      points_in++;
      idle_run = 0;
    end else if (!rst) begin
      idle_run++;
      if (realigned && idle_run >= 16) begin
        realigned = 1'b0;
        left++;
      end
    end
    if (out_valid) points_out++;
  end

  // check each frame's latency from its first point to its first bin
  int frame_starts [$];

  always @(posedge clk) begin
    if (!rst && in_valid && in_sop) frame_starts.push_back(edges);
    if (out_valid && out_label == 5'd0) begin
      latency = frame_starts.size() > 0 ? edges - frame_starts.pop_front() : -1;
      if (expected.size() == 0) $error("tb_fft32: frame out with no frame in");
      else if (latency != expected[0])
        $error("tb_fft32: frame latency %0d cycles, expected %0d", latency, expected[0]);
      if (expected.size() > 0) void'(expected.pop_front());
      if (latency == LATENCY) direct_frames++;
      else if (latency == LATENCY + 16) delayed_frames++;
    end
  end

  final begin
    $display("tb_fft32: %0d frames after %0d cycles, %0d after %0d cycles", direct_frames, LATENCY,
             delayed_frames, LATENCY + 16);
    $display("tb_fft32: realignment entered %0d times and left %0d times", entered, left);
  end

endmodule
