// Receive link
module rx_link import bv_pkg::*; #(
  parameter int LANE = 0
) (
  input  logic        rx_clk,
  input  logic        rx_arst,
  input  logic [9:0]  rx_bits,
  output logic [4:0]  dly_loadn,
  output logic [4:0]  dly_move,
  output logic [4:0]  dly_direction,
  input  logic [4:0]  dly_cflag,

  input  logic        clk,
  input  logic        rst,
  output logic        head_valid,
  output logic [31:0] head_bsn,
  output logic [7:0]  head_flags,
  input  logic        head_pop,
  input  logic        head_take,
  input  logic [6:0]  rd_stream,
  output logic [15:0] rd_sample,
  output logic        link_up,
  output logic        clock_present,
  output logic        frame_lock,
  output logic        training,
  output logic        frame_good_inc,
  output logic        crc_error_inc,
  output logic        lock_loss_inc
);

  localparam int CLOCK_TIMEOUT = 32;
  localparam int CLOCK_EDGES   = 16;
  localparam int FIFO_FRAMES   = 16;

  // generate the receive domain resets
  // keep_rst follows the soft reset alone, so the clock divider and the saved taps outlive a lost clock.
  logic clock_lost, fifo_clear;
  logic link_arst;
  logic keep_rst, deframer_rst, rx_rst, rx_fifo_rst, fifo_rst;

  // Merge the dsp reset with the lost-clock flag in a local flop, because the dsp reset net
  // itself arrives too late for one rx_clk period.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) fifo_clear <= 1'b1;
    else     fifo_clear <= clock_lost;
  end

  reset_sync keep_reset (.clk(rx_clk), .arst(rx_arst), .rst(keep_rst));

  // Give the deframer and the trainer their own last stage of the domain reset, so each can be
  // placed beside its loads. Only the asynchronous request then runs from the dsp_clk side.
  // The request comes from the clock monitor beside the lane, up to half the die from the
  // receive pins, so the synchronized reset passes one more stage on its way. Each stage is set
  // by the stage before it, which keeps the assertion asynchronous when rx_clk has stopped.
  assign link_arst = rx_arst | clock_lost;

  if (1) begin : rx_reset
    /* verilator lint_off PROCASSINIT */
    (* async_reg = "true" *) logic [1:0] stages = '1;
    logic relay    = 1'b1;
    logic deframer = 1'b1;
    logic trainer  = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge rx_clk or posedge link_arst) begin
      if (link_arst) stages <= '1;
      else           stages <= {stages[0], 1'b0};
    end

    logic synced;

    assign synced = stages[1];

    always_ff @(posedge rx_clk or posedge synced) begin
      if (synced) relay <= 1'b1;
      else        relay <= 1'b0;
    end

    (* keep *) always_ff @(posedge rx_clk or posedge relay) begin
      if (relay) begin
        deframer <= 1'b1;
        trainer  <= 1'b1;
      end else begin
        deframer <= 1'b0;
        trainer  <= 1'b0;
      end
    end

    assign deframer_rst = deframer;
    assign rx_rst       = trainer;
  end

  reset_sync rx_fifo_reset (.clk(rx_clk), .arst(rx_arst | fifo_clear), .rst(rx_fifo_rst));
  reset_sync fifo_reset (.clk(clk), .arst(rst | rx_fifo_rst), .rst(fifo_rst));

  // divide the forwarded clock for the monitor
  logic [2:0] divider;

  always_ff @(posedge rx_clk or posedge keep_rst) begin
    if (keep_rst) divider <= '0;
    else          divider <= divider + 1'b1;
  end

  // watch the divided clock from the dsp domain
  logic       toggle_seen, toggle_last;
  logic [5:0] quiet;
  logic [4:0] edges;

  sync_bit toggle_sync (.clk(clk), .rst(rst), .d(divider[2]), .q(toggle_seen));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      toggle_last   <= 1'b0;
      quiet         <= '0;
      edges         <= '0;
      clock_present <= 1'b0;
      clock_lost    <= 1'b0;
    end else begin
      toggle_last <= toggle_seen;
      if (toggle_seen != toggle_last) begin
        quiet <= '0;
        if (edges != 5'(CLOCK_EDGES)) begin
          edges <= edges + 1'b1;
        end else begin
          clock_present <= 1'b1;
          clock_lost    <= 1'b0;
        end
      end else if (quiet != 6'(CLOCK_TIMEOUT)) begin
        quiet <= quiet + 1'b1;
      end else begin
        edges         <= '0;
        clock_present <= 1'b0;
        clock_lost    <= 1'b1;
      end
    end
  end

  // deframe and train
  logic        sync_event;
  logic [4:0]  sync_pairs;
  logic        frame_start, frame_done, frame_good, frame_crc_bad;
  logic [31:0] frame_bsn;
  logic [7:0]  frame_flags;
  logic        sample_valid;
  logic [6:0]  sample_index;
  logic [15:0] sample;
  logic        rx_lock, rx_training;

  rx_deframer #(.LANE(LANE)) deframer (
    .rx_clk, .rst(deframer_rst), .rx_bits,
    .sync_event, .sync_pairs,
    .frame_start, .frame_done, .frame_good, .frame_crc_bad, .frame_bsn, .frame_flags,
    .sample_valid, .sample_index, .sample
  );

  rx_training trainer (
    .rx_clk, .rst(rx_rst), .keep_rst,
    .sync_event, .sync_pairs,
    .frame_start, .frame_done, .frame_good,
    .dly_loadn, .dly_move, .dly_direction, .dly_cflag,
    .frame_lock(rx_lock), .training(rx_training)
  );

  // hold 16 frame slots of 128 samples and a header per slot
  logic [39:0] header_ram [FIFO_FRAMES];

  // write frames in the receive domain
  logic [6:0] read_count, read_gray;
  logic [6:0] write_count, write_gray;
  logic [6:0] read_gray_seen, read_seen;
  logic       writing, confirmed, publish, published, header_write;
  logic [6:0] write_word;
  logic [3:0] header_slot;
  logic [39:0] header_data;
  logic [6:0] used;
  logic       good_toggle, crc_toggle;

  sync_bit #(.WIDTH(7)) read_sync (.clk(rx_clk), .rst(rx_fifo_rst), .d(read_gray), .q(read_gray_seen));

  always_ff @(posedge rx_clk or posedge rx_fifo_rst) begin
    if (rx_fifo_rst) read_seen <= '0;
    else             read_seen <= gray_to_bin7(read_gray_seen);
  end

  // register the slot count, with the last cycle's publish counted separately
  assign publish = frame_done && writing && confirmed && frame_good;

  always_ff @(posedge rx_clk or posedge rx_fifo_rst) begin
    if (rx_fifo_rst) begin
      used      <= '0;
      published <= 1'b0;
    end else begin
      used      <= write_count - read_seen;
      published <= publish;
    end
  end

  always_ff @(posedge rx_clk or posedge rx_fifo_rst) begin
    if (rx_fifo_rst) begin
      write_count <= '0;
      write_gray  <= '0;
      writing     <= 1'b0;
      good_toggle <= 1'b0;
      crc_toggle  <= 1'b0;
      header_write <= 1'b0;
      confirmed   <= 1'b0;
    end else begin
      // count a good frame, and publish it a cycle later with its header
      header_write <= publish;
      if (header_write) write_gray <= write_count ^ (write_count >> 1);

      if (frame_done) begin
        writing <= 1'b0;
        if (publish) write_count <= write_count + 1'b1;
        if (rx_lock && frame_good)    good_toggle <= !good_toggle;
        if (rx_lock && frame_crc_bad) crc_toggle  <= !crc_toggle;
      end

      // Open every frame in the next slot, and keep it once that slot is released
      // At most 16 frames are held, so the next slot is empty or holds the oldest frame, and
      // samples 0 to 31 go to the 32 words that this frame leaves unused. Sample k + 32, which
      // overwrites its sample k, is written five rx_clk cycles or more after the take has left
      // dsp_clk. The lane reads word 0 one dsp_clk cycle after that and then one word per
      // cycle, faster than the 1.6 rx_clk cycles per sample of the writer, so it stays ahead.
      if (frame_start) begin
        writing   <= rx_lock;
        confirmed <= used < (published ? 7'(FIFO_FRAMES - 1) : 7'(FIFO_FRAMES));
      end else if (used < 7'(FIFO_FRAMES)) begin
        confirmed <= 1'b1;
      end

      // drop a frame whose slot is still held at its sample 32
      if (writing && sample_valid && !confirmed && sample_index[6:5] != 2'b00) writing <= 1'b0;
    end
  end

  // Start each pass through a slot 32 words below the previous one, modulo 128
  always_ff @(posedge rx_clk) begin
    if (frame_start)       write_word <= {2'(-write_count[5:4]), 5'd0};
    else if (sample_valid) write_word <= write_word + 1'b1;
  end

  // register the header write, so the LUT RAM write port starts from flops
  always_ff @(posedge rx_clk) begin
    header_slot <= write_count[3:0];
    header_data <= {frame_bsn, frame_flags};
    if (header_write) header_ram[header_slot] <= header_data;
  end

  // read frames in the dsp domain
  logic [6:0]  write_gray_seen, write_seen;

  sync_bit #(.WIDTH(7)) write_sync (.clk(clk), .rst(fifo_rst), .d(write_gray), .q(write_gray_seen));

  // Register head_valid from the next values of both counts, so that it leaves a flop on its
  // way to the lane and the timebase and equals write_seen != read_count in every cycle
  logic [6:0] write_seen_next, read_count_next;

  assign write_seen_next = gray_to_bin7(write_gray_seen);
  assign read_count_next = read_count + 7'(head_valid && head_pop);

  always_ff @(posedge clk or posedge fifo_rst) begin
    if (fifo_rst) begin
      write_seen <= '0;
      head_valid <= 1'b0;
    end else begin
      write_seen <= write_seen_next;
      head_valid <= write_seen_next != read_count_next;
    end
  end

  assign {head_bsn, head_flags} = header_ram[read_count[3:0]];

  // Count a slot as released once the lane takes its frame for reading, or pops it unread
  logic       taken;
  logic [6:0] release_count;

  always_ff @(posedge clk or posedge fifo_rst) begin
    if (fifo_rst) begin
      read_count    <= '0;
      taken         <= 1'b0;
      release_count <= '0;
      read_gray     <= '0;
    end else begin
      if (head_valid && head_pop) begin
        read_count <= read_count + 1'b1;
        taken      <= 1'b0;
      end else if (head_valid && head_take) begin
        taken <= 1'b1;
      end

      if (head_valid && (head_pop || head_take) && !taken) begin
        release_count <= release_count + 1'b1;
        read_gray     <= (release_count + 1'b1) ^ ((release_count + 1'b1) >> 1);
      end
    end
  end

  // read samples through the RAM output register, two cycles from the address
  logic       sample_write;
  logic [6:0] read_word;

  assign sample_write = writing && sample_valid && (confirmed || sample_index[6:5] == 2'b00);
  assign read_word    = {rd_stream[6:5] - read_count[5:4], rd_stream[4:0]};

  for (genvar half = 0; half < 2; half++) begin : sample_ram
    bram_sdp #(.WIDTH(8), .DEPTH(FIFO_FRAMES * 128)) memory (
      .write_clk(rx_clk), .write_enable(sample_write),
      .write_addr({write_count[3:0], write_word}), .write_data(sample[8 * half +: 8]),
      .read_clk(clk), .read_enable(1'b1),
      .read_addr({read_count[3:0], read_word}), .read_data(rd_sample[8 * half +: 8])
    );
  end

  // carry status and event pulses into the dsp domain
  logic [1:0] status_seen;
  logic [1:0] toggles_seen, toggles_last;
  logic       link_up_last;

  logic [1:0] status_held;

  // register the trainer status before it crosses, because the training flag is a gate
  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) status_held <= 2'b01;
    else        status_held <= {rx_lock, rx_training};
  end

  sync_bit #(.WIDTH(2)) status_sync (.clk(clk), .rst(rst), .d(status_held), .q(status_seen));
  sync_bit #(.WIDTH(2)) event_sync (.clk(clk), .rst(fifo_rst), .d({good_toggle, crc_toggle}),
                                    .q(toggles_seen));

  assign frame_lock = status_seen[1];
  assign training   = status_seen[0] && clock_present;
  assign link_up    = clock_present && frame_lock;

  always_ff @(posedge clk or posedge fifo_rst) begin
    if (fifo_rst) toggles_last <= '0;
    else          toggles_last <= toggles_seen;
  end

  assign frame_good_inc = toggles_seen[1] != toggles_last[1];
  assign crc_error_inc  = toggles_seen[0] != toggles_last[0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) link_up_last <= 1'b0;
    else     link_up_last <= link_up;
  end

  assign lock_loss_inc = link_up_last && !link_up;

`ifndef SYNTHESIS
  // check that a frame never starts as the previous one is judged
  always @(posedge rx_clk or posedge rx_fifo_rst) begin
    if (!rx_fifo_rst && frame_start && frame_done)
      $error("rx_link %0d: frame start and frame end in one cycle", LANE);
  end

  // check that the published count only steps forward by one
  logic [6:0] write_seen_last;

  always @(posedge clk or posedge fifo_rst) begin
    if (fifo_rst) begin
      write_seen_last <= '0;
    end else begin
      write_seen_last <= write_seen;
      if (7'(write_seen - write_seen_last) > 7'd1)
        $error("rx_link %0d: frame count moved from %0d to %0d", LANE, write_seen_last, write_seen);
    end
  end

  // Follow how far the lane has read the frame that it took
  // The lane reads streams in rising order, so one mark per frame is enough.
  logic [7:0] read_reach;

  always @(posedge clk or posedge fifo_rst) begin
    if (fifo_rst)                                  read_reach <= '0;
    else if (head_valid && head_take && !taken)    read_reach <= '0;
    else if (taken && {1'b0, rd_stream} >= read_reach) read_reach <= {1'b0, rd_stream} + 8'd1;
  end

  // check that no sample lands on a word of a held frame before the lane has read it
  logic [6:0] older;

  assign older = write_count - 7'(FIFO_FRAMES);

  always @(posedge rx_clk or posedge rx_fifo_rst) begin
    if (!rx_fifo_rst && sample_write && sample_index >= 7'd32 &&
        7'(write_count - read_count) >= 7'(FIFO_FRAMES) &&
        !(older == read_count && taken && {1'b0, sample_index - 7'd32} < read_reach))
      $error("rx_link %0d: sample %0d of frame %0d overwrites unread sample %0d of frame %0d",
             LANE, sample_index, write_count, sample_index - 7'd32, older);
  end
`endif

endmodule
