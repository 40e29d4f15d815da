// Per-stream fringe phase
module back_phase (
  input  logic        clk, rst,
  input  logic        block_start,
  input  logic        start,
  input  logic [6:0]  stream,
  input  logic [8:0]  channel,
  input  logic        load,
  input  logic [34:0] tau35, delta35,
  output logic        busy,
  output logic [34:0] phase
);

  localparam int DONE_STEP = 13;

  logic [3:0]  step;
  logic [6:0]  stream_held;
  logic [8:0]  channel_bits;
  logic [34:0] tau_product, delta_product;
  logic [34:0] tau_phase, delta_phase;
  logic [34:0] stored_phase, write_phase;
  logic        write_enable;


  // Step through one stream
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      step         <= 4'd0;
      busy         <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      write_enable <= busy && step == 4'(DONE_STEP - 1);
      if (start) begin
        busy <= 1'b1;
        step <= 4'd1;
      end else if (busy) begin
        busy <= step != 4'(DONE_STEP);
        step <= step + 4'd1;
      end
    end
  end

  // Multiply by the channel number, most significant bit first
  always_ff @(posedge clk) begin
    if (start) begin
      stream_held   <= stream;
      channel_bits  <= channel;
      tau_product   <= '0;
      delta_product <= '0;
    end else if (busy && step <= 4'd9) begin
      channel_bits  <= channel_bits << 1;
      tau_product   <= (tau_product << 1) + (channel_bits[8] ? tau35 : 35'd0);
      delta_product <= (delta_product << 1) + (channel_bits[8] ? delta35 : 35'd0);
    end
  end

  // Scale by 7 and pick the absolute or the stored phase
  always_ff @(posedge clk) begin
    if (step == 4'd10) begin
      tau_phase   <= (tau_product << 3) - tau_product;
      delta_phase <= (delta_product << 3) - delta_product;
    end
    if (step == 4'd11) phase <= load ? tau_phase : stored_phase;
    if (step == 4'd12) write_phase <= phase + delta_phase;
  end

  // Read at the start and write back once per stream
  // The read data leaves the block RAM output register two cycles after the start and is
  // used at step 11. The array is read only at the start, so the output holds until then,
  // and the write of the same stream comes at step 13, after the use.
  bram_sdp #(.WIDTH(18), .DEPTH(128), .OUTPUT_REG(1'b1)) phase_low (
    .write_clk (clk), .write_enable, .write_addr(stream_held), .write_data(write_phase[17:0]),
    .read_clk  (clk), .read_enable(start), .read_addr(stream), .read_data(stored_phase[17:0])
  );

  bram_sdp #(.WIDTH(17), .DEPTH(128), .OUTPUT_REG(1'b1)) phase_high (
    .write_clk (clk), .write_enable, .write_addr(stream_held), .write_data(write_phase[34:18]),
    .read_clk  (clk), .read_enable(start), .read_addr(stream), .read_data(stored_phase[34:18])
  );

`ifndef SYNTHESIS
  // Check for a second write to one stream within a block
  logic [95:0] written;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      written <= '0;
    end else begin
      if (block_start) written <= '0;
      if (write_enable) begin
        if (written[stream_held] && !block_start)
          $error("back_phase: stream %0d written twice in one block", stream_held);
        written[stream_held] <= 1'b1;
      end
    end
  end
`endif

endmodule
