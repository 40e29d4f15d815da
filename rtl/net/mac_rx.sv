// Ethernet receive check and frame slots
module mac_rx import net_pkg::*; #(
  parameter int MAX_FRAME = 1522
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        fifo_enable,
  input  logic        fifo_valid,
  input  logic [10:0] fifo_data,

  output logic        frame_ready,
  output logic [10:0] frame_length,
  input  logic [10:0] frame_addr,
  output logic [7:0]  frame_data,
  input  logic        frame_release,

  output logic        good_frame,
  output logic        bad_frame
);

  logic [7:0]  slot_buffer_0 [2048];
  logic [7:0]  slot_buffer_1 [2048];
  logic [7:0]  slot_q_0;
  logic [7:0]  slot_q_1;
  logic [7:0]  slot_r_0;
  logic [7:0]  slot_r_1;
  logic        read_slot_q;
  logic        read_slot_r;
  logic [1:0]  slot_full;
  logic [10:0] slot_length [2];
  logic        write_slot;
  logic        read_slot;
  logic        receiving;
  logic [10:0] count;
  logic        too_long;
  logic        long_enough;
  logic        too_big;
  logic [31:0] crc;
  logic        word_first;
  logic        word_end;
  logic        word_error;
  logic [7:0]  word_byte;
  logic        start;
  logic        store;
  logic [11:0] store_addr;
  logic        frame_good;
  logic        closing;
  logic        closing_error;
  logic        crc_match;

  assign word_first = fifo_data[10];
  assign word_end   = fifo_data[9];
  assign word_error = fifo_data[8];
  assign word_byte  = fifo_data[7:0];

  assign start      = fifo_enable && fifo_valid && word_first && !word_end;
  assign store      = fifo_enable && fifo_valid && !word_end &&
                      (start ? !slot_full[write_slot] : receiving && count != 11'h7FF);
  assign store_addr = {write_slot, start ? 11'd0 : count};
  assign frame_good = !closing_error && !too_long && crc_match && long_enough && !too_big;

  // Store the frame bytes, one block RAM per slot
  always_ff @(posedge clk) begin
    if (store && !store_addr[11]) slot_buffer_0[store_addr[10:0]] <= word_byte;
  end

  always_ff @(posedge clk) begin
    if (store && store_addr[11]) slot_buffer_1[store_addr[10:0]] <= word_byte;
  end

  // Read the held frame with two cycles of latency
  // The second register stage takes the RAM outputs directly, because the block RAM's own read
  // register is too slow to drive the slot select in the same cycle.
  always_ff @(posedge clk) begin
    slot_q_0    <= slot_buffer_0[frame_addr];
    slot_q_1    <= slot_buffer_1[frame_addr];
    slot_r_0    <= slot_q_0;
    slot_r_1    <= slot_q_1;
    read_slot_q <= read_slot;
    read_slot_r <= read_slot_q;
  end

  assign frame_data = read_slot_r ? slot_r_1 : slot_r_0;

  // Compare the residue every cycle, so it is ready in the cycle after the end word
  always_ff @(posedge clk) crc_match <= crc == FCS_RESIDUE;

  // Run the frame check sequence and keep the length of a good frame
  always_ff @(posedge clk) begin
    if (start)                                                crc <= crc32_byte(32'hFFFF_FFFF, word_byte);
    else if (fifo_enable && fifo_valid && receiving && !word_end) crc <= crc32_byte(crc, word_byte);
    if (closing && frame_good) slot_length[write_slot] <= count - 11'd4;
  end

  // Check the FCS and hand good frames over in arrival order
  // The frame is judged in the cycle after its end word. The next frame's first byte is at
  // least a gap and a preamble later.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slot_full      <= '0;
      write_slot     <= 1'b0;
      read_slot      <= 1'b0;
      receiving      <= 1'b0;
      count          <= '0;
      too_long       <= 1'b0;
      long_enough    <= 1'b0;
      too_big        <= 1'b0;
      closing        <= 1'b0;
      closing_error  <= 1'b0;
      good_frame     <= 1'b0;
      bad_frame      <= 1'b0;
    end else begin
      good_frame <= 1'b0;
      bad_frame  <= 1'b0;

      if (!fifo_enable) begin
        receiving <= 1'b0;
      end else if (start) begin
        receiving   <= !slot_full[write_slot];
        count       <= 11'd1;
        too_long    <= 1'b0;
        long_enough <= 1'b0;
        too_big     <= 1'b0;
      end else if (fifo_valid && receiving) begin
        if (!word_end) begin
          // track the size limits as the count passes them
          if (count == 11'h7FF) too_long <= 1'b1;
          else                  count <= count + 11'd1;
          if (count == 11'd63) long_enough <= 1'b1;
          if (count == 11'(MAX_FRAME)) too_big <= 1'b1;
        end else begin
          receiving     <= 1'b0;
          closing       <= 1'b1;
          closing_error <= word_error;
        end
      end

      if (closing) begin
        closing <= 1'b0;
        if (frame_good) begin
          slot_full[write_slot] <= 1'b1;
          write_slot            <= !write_slot;
          good_frame            <= 1'b1;
        end else begin
          bad_frame <= 1'b1;
        end
      end

      if (frame_release) begin
        slot_full[read_slot] <= 1'b0;
        read_slot            <= !read_slot;
      end
    end
  end

  assign frame_ready  = slot_full[read_slot];
  assign frame_length = slot_length[read_slot];

endmodule
