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

  localparam int DONE_STEP = 16;

  // One bit per step after the start, so that every step enable is a register
  logic [DONE_STEP:1] step;
  logic [6:0]         stream_held;
  logic [34:0]        tau_addend, delta_addend;
  logic [34:0]        tau_product, delta_product;
  logic [34:0]        tau_phase, delta_phase;
  logic [34:0]        stored_phase, write_phase;
  logic               write_enable;

  // Keep one copy of the channel bits and of the load step for each product, because every
  // bit selects 35 addend bits.
  (* keep *) logic [8:0] tau_bits, delta_bits;
  (* keep *) logic [1:0] load_step, scale_step;

  assign write_enable = step[DONE_STEP];

  // Step through one stream
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      step       <= '0;
      busy       <= 1'b0;
      load_step  <= '0;
      scale_step <= '0;
    end else begin
      step       <= {step[DONE_STEP-1:1], start};
      busy       <= start || (busy && !step[DONE_STEP]);
      load_step  <= {2{step[1]}};
      scale_step <= {2{step[12]}};
    end
  end

  always_ff @(posedge clk) begin
    if (start) stream_held <= stream;
  end

  // Multiply by the channel number, most significant bit first
  // The channel comes from the table's read register at step 2. The bits select a registered
  // addend at steps 3 to 11, which is added at steps 4 to 12, and the products are complete
  // at step 13. Later updates shift them on unused.
  always_ff @(posedge clk) begin
    if (load_step[0]) begin
      tau_bits    <= channel;
      tau_addend  <= '0;
      tau_product <= '0;
    end else begin
      tau_bits    <= tau_bits << 1;
      tau_addend  <= tau_bits[8] ? tau35 : 35'd0;
      tau_product <= (tau_product << 1) + tau_addend;
    end
    if (load_step[1]) begin
      delta_bits    <= channel;
      delta_addend  <= '0;
      delta_product <= '0;
    end else begin
      delta_bits    <= delta_bits << 1;
      delta_addend  <= delta_bits[8] ? delta35 : 35'd0;
      delta_product <= (delta_product << 1) + delta_addend;
    end
  end

  // Scale by 7 and pick the absolute or the stored phase
  always_ff @(posedge clk) begin
    if (scale_step[0]) tau_phase   <= (tau_product << 3) - tau_product;
    if (scale_step[1]) delta_phase <= (delta_product << 3) - delta_product;
    if (step[14])      phase       <= load ? tau_phase : stored_phase;
    write_phase <= phase + delta_phase;
  end

  // Read at the start and write back once per stream
  // The read data leaves the block RAM output register two cycles after the start and is
  // used at step 14. The array is read only at the start, so the output holds until then,
  // and the write of the same stream comes at step 16, after the use.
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
