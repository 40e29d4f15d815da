// Capture unit
module capture import bv_pkg::*; #(
  parameter int RECORDS          = 48770,
  parameter int INIT_WAIT        = 25000,
  parameter int REFRESH_INTERVAL = 900
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  txf_valid,
  input  logic [31:0] txf_data [4],
  input  logic [3:0]  txf_commit,
  input  logic [31:0] txf_block [4],
  input  logic [5:0]  txf_slot [4],
  input  logic [7:0]  txf_flags [4],

  input  logic        sys_clk,
  input  logic        sys_rst,
  input  logic        trigger_async,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  input  logic        rd_req,
  input  logic [24:0] rd_addr,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        sdram_ready,

  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_ba,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic        sdram_cke,
  output logic [7:0]  sdram_dqm,
  output logic [63:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [63:0] sdram_dq_in
);

  localparam int          INDEX_BITS    = $clog2(RECORDS);
  localparam int          RECORD_FRAMES = 48;
  localparam int          HEADER_WORDS  = 16;
  localparam int          FRAME_WORDS   = 14;
  localparam int          RECORD_WORDS  = HEADER_WORDS + RECORD_FRAMES * FRAME_WORDS;
  localparam logic [15:0] RECORD_MARK   = 16'h5A3C;

  // hold the frame FIFO empty on both sides until the SDRAM is ready and both domains run
  logic sys_hold, fifo_clear, fifo_rst, sys_fifo_rst;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) sys_hold <= 1'b1;
    else         sys_hold <= !sdram_ready;
  end

  // Copy the dsp reset into a local flop before it crosses, because the dsp reset net
  // itself arrives too late for one sys_clk period.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) fifo_clear <= 1'b1;
    else     fifo_clear <= 1'b0;
  end

  reset_sync fifo_reset (.clk(clk), .arst(rst | sys_hold), .rst(fifo_rst));
  reset_sync sys_fifo_reset (.clk(sys_clk), .arst(sys_hold | fifo_clear), .rst(sys_fifo_rst));

  // take the lane selection once it has been stable for two cycles
  logic [3:0] lanes_reg, lanes_seen, lanes_last, lanes_stable;

  sync_bit #(.WIDTH(4)) lanes_sync (.clk(clk), .rst(fifo_rst), .d(lanes_reg), .q(lanes_seen));

  always_ff @(posedge clk or posedge fifo_rst) begin
    if (fifo_rst) begin
      lanes_last   <= '0;
      lanes_stable <= '0;
    end else begin
      lanes_last <= lanes_seen;
      if (lanes_seen == lanes_last) lanes_stable <= lanes_seen;
    end
  end

  // collect records in dsp_clk
  logic        ram_write;
  logic [8:0]  ram_waddr;
  logic [63:0] ram_wdata;
  logic [6:0]  publish_gray, drop_gray, read_count, read_gray, read_gray_seen, freed_count;

  sync_bit #(.WIDTH(7)) read_sync (.clk(clk), .rst(fifo_rst), .d(read_gray), .q(read_gray_seen));

  always_ff @(posedge clk or posedge fifo_rst) begin
    if (fifo_rst) freed_count <= '0;
    else          freed_count <= gray_to_bin7(read_gray_seen);
  end

  capture_collect collect (
    .clk, .rst(fifo_rst), .txf_valid, .txf_data, .txf_commit, .txf_block, .txf_slot, .txf_flags,
    .lane_mask(lanes_stable), .freed_count,
    .ram_write, .ram_addr(ram_waddr), .ram_wdata, .publish_gray, .drop_gray
  );

  // hold 32 frame slots of 16 words
  logic [8:0]  ram_raddr;
  logic [63:0] ram_q, ram_data;
  logic [3:0]  ram_word;
  logic [4:0]  frame_tag;
  logic        streaming;

  // read through the RAM output register, two cycles from the address
  for (genvar quarter = 0; quarter < 4; quarter++) begin : record_ram
    bram_sdp #(.WIDTH(16), .DEPTH(512)) memory (
      .write_clk(clk), .write_enable(ram_write),
      .write_addr(ram_waddr), .write_data(ram_wdata[16 * quarter +: 16]),
      .read_clk(sys_clk), .read_enable(1'b1),
      .read_addr(ram_raddr), .read_data(ram_q[16 * quarter +: 16])
    );
  end

  // address the frame's word 0 while waiting, its payload words while writing and keeping
  logic [3:0] word_offset, keep_word;
  logic       keeping, flushing;

  assign ram_raddr = {frame_tag, keeping ? keep_word : streaming ? ram_word + word_offset : 4'd0};

  // read the published counts in sys_clk
  logic [6:0] publish_gray_seen, write_seen, drop_gray_seen, drop_seen, drop_taken;

  sync_bit #(.WIDTH(7)) publish_sync (.clk(sys_clk), .rst(sys_fifo_rst), .d(publish_gray), .q(publish_gray_seen));
  sync_bit #(.WIDTH(7)) drop_sync (.clk(sys_clk), .rst(sys_fifo_rst), .d(drop_gray), .q(drop_gray_seen));

  always_ff @(posedge sys_clk or posedge sys_fifo_rst) begin
    if (sys_fifo_rst) begin
      write_seen <= '0;
      drop_seen  <= '0;
    end else begin
      write_seen <= gray_to_bin7(publish_gray_seen);
      drop_seen  <= gray_to_bin7(drop_gray_seen);
    end
  end

  // registers
  typedef enum logic [1:0] {IDLE, ARMED, TRIGGERED, FROZEN} mode_t;

  mode_t                 mode;
  logic                  trigger_enable, read_refused, wrapped, started, post_done;
  logic [31:0]           post_length, post_left, drop_total;
  logic [INDEX_BITS-1:0] record_index, trigger_index, block_index;
  logic [31:0]           block_number;
  logic                  block_seen;

  // detect the trigger pin
  logic trigger_seen, trigger_last, pin_edge;

  sync_bit trigger_sync (.clk(sys_clk), .rst(sys_rst), .d(trigger_async), .q(trigger_seen));

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) trigger_last <= 1'b0;
    else         trigger_last <= trigger_seen;
  end

  assign pin_edge = trigger_seen && !trigger_last && trigger_enable;

  // Register the request where it arrives
  // The register bus comes from the far side of the die, so the request is taken into flops
  // with no logic in front of them, and decoded into registered strobes in the next cycle.
  logic        request_valid, request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) request_valid <= 1'b0;
    else         request_valid <= reg_valid;
  end

  always_ff @(posedge sys_clk) begin
    request_write <= reg_write;
    request_addr  <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // decode register accesses
  logic        write_control, write_lanes, write_post, write_drops, arm, trigger, trigger_write;
  logic        answer, read_select;
  logic [3:0]  read_addr_low;
  logic [31:0] write_value;
  logic [2:0]  lane_count;
  logic        request_put;

  assign lane_count  = 3'(request_wdata[0]) + 3'(request_wdata[1]) + 3'(request_wdata[2]) +
                       3'(request_wdata[3]);
  assign request_put = request_valid && request_write;

  (* keep *) always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      write_control <= 1'b0;
      write_lanes   <= 1'b0;
      write_post    <= 1'b0;
      write_drops   <= 1'b0;
      arm           <= 1'b0;
      trigger_write <= 1'b0;
      answer        <= 1'b0;
      read_select   <= 1'b0;
    end else begin
      write_control <= request_put && request_addr == 16'h8010;
      write_lanes   <= request_put && request_addr == 16'h8011 && lane_count <= 3'd2;
      write_post    <= request_put && request_addr == 16'h8012;
      write_drops   <= request_put && request_addr == 16'h8016;
      arm           <= request_put && request_addr == 16'h8010 && request_wdata[0] && sdram_ready;
      trigger_write <= request_put && request_addr == 16'h8010 && request_wdata[1];
      answer        <= request_valid && request_addr[15:4] == 12'h801;
      read_select   <= request_valid && !request_write && request_addr[15:4] == 12'h801;
    end
  end

  always_ff @(posedge sys_clk) begin
    write_value   <= request_wdata;
    read_addr_low <= request_addr[3:0];
  end

  // Keep a second arm strobe for the frame write and the record addresses
  // Between them they load over a hundred flops, which the copy takes off the control strobe.
  // Both blocks carry keep, because synthesis would otherwise merge the two flops.
  logic arm_write;

  (* keep *) always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) arm_write <= 1'b0;
    else         arm_write <= request_put && request_addr == 16'h8010 && request_wdata[0] && sdram_ready;
  end

  assign trigger = trigger_write || pin_edge;

  // Register the readback request where it arrives
  // It waits a second cycle beside the register decode, so a register access and a readback
  // made in the same cycle still act in the same cycle.
  logic        readback_arrived, readback_req;
  logic [24:0] readback_arrived_addr, readback_addr;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      readback_arrived <= 1'b0;
      readback_req     <= 1'b0;
    end else begin
      readback_arrived <= rd_req;
      readback_req     <= readback_arrived;
    end
  end

  always_ff @(posedge sys_clk) begin
    readback_arrived_addr <= rd_addr;
    readback_addr         <= readback_arrived_addr;
  end

  // Frame writer
  // Each frame at the head of the FIFO is looked at through its word 0, then written into the open
  // record or passed over. A record is closed by writing its header when it holds 48 frames, when
  // a frame of another block arrives and when the capture freezes.
  // Only whole aligned bursts of a payload are written with it. The words left over (the tail) are
  // kept and lead the next payload's request, and a record that closes with a tail writes it alone
  // in W_TAIL first. This avoids masked beats inside a record.
  typedef enum logic [2:0] {W_WAIT, W_LOOK, W_HEADER, W_FRAME, W_KEEP, W_TAIL} writer_t;

  writer_t     writer;
  logic [1:0]  look_wait;
  logic        writing, counting, frame_valid, cancel, closing, head_ready;
  logic        wr_req, wr_done, rd_go, rd_done, reading;
  logic [24:0] wr_addr, record_base, frame_addr, next_base, next_frame_addr;
  logic [4:0]  wr_length, frame_length;
  logic [2:0]  tail_count, keep_count;
  logic [3:0]  keep_step;
  logic        keep_end, tail_source;
  logic [5:0]  frame_count;
  logic [31:0] record_block, look_block;
  logic [15:0] look_entry;
  logic        look_slot_zero, new_record, take_frame, pass_frame, close_now, block_new;
  logic [63:0] entry_word [12];
  logic [6:0]  drop_delta;
  logic [32:0] drop_sum;
  logic [24:0] read_addr;
  logic [63:0] read_data;

  assign writing    = mode == ARMED || (mode == TRIGGERED && !post_done);
  assign counting   = mode == ARMED || mode == TRIGGERED;
  assign drop_sum   = {1'b0, write_drops ? 32'd0 : drop_total} + 33'(drop_delta);
  assign new_record = frame_count != 0 && (look_block != record_block || frame_count == 6'(RECORD_FRAMES));
  assign close_now  = mode == TRIGGERED && post_done && writer == W_WAIT && frame_count != 0;
  assign take_frame = keeping && keep_end && frame_valid && !arm_write;
  assign pass_frame = (writer == W_WAIT && head_ready && !writing && !close_now) ||
                      (writer == W_LOOK && look_wait == 0 && frame_valid && !started && !look_slot_zero);

  // Start a payload's request at its tail when one is kept, and end it at its last whole burst
  // With no tail kept after an unfinished frame, the request starts at the payload and the
  // controller masks the words before it, which that frame's request has already written.
  assign frame_length = 5'(tail_count) + 5'(FRAME_WORDS) - 5'(keep_count);
  assign tail_source  = flushing || tail_count != 0;

  assign wr_req    = writer == W_HEADER || writer == W_FRAME || writer == W_TAIL;
  assign wr_addr   = writer == W_HEADER ? record_base : {frame_addr[24:3], tail_source ? 3'd0 : frame_addr[2:0]};
  assign wr_length = writer == W_HEADER ? 5'(HEADER_WORDS) : flushing ? 5'(tail_count) : frame_length;
  assign streaming = writer == W_FRAME;
  assign keeping   = writer == W_KEEP;
  assign flushing  = writer == W_TAIL;

  // Move the FIFO read count, which the FIFO reset clears
  // head_ready is registered and stays low for the cycle after a frame is taken, so it never
  // shows a frame that the read count has just passed.
  always_ff @(posedge sys_clk or posedge sys_fifo_rst) begin
    if (sys_fifo_rst) begin
      read_count  <= '0;
      read_gray   <= '0;
      head_ready  <= 1'b0;
      drop_taken  <= '0;
      drop_delta  <= '0;
      frame_valid <= 1'b0;
    end else begin
      head_ready <= read_count != write_seen && !pass_frame && !take_frame;
      drop_taken <= drop_seen;
      drop_delta <= counting ? drop_seen - drop_taken : 7'd0;

      if (writer == W_WAIT && head_ready && writing && !close_now) frame_valid <= 1'b1;

      if (pass_frame || take_frame) begin
        frame_valid <= 1'b0;
        read_count  <= read_count + 1'b1;
        read_gray   <= (read_count + 1'b1) ^ ((read_count + 1'b1) >> 1);
      end

      // leave a frame cut by an arm in the FIFO, so the new capture takes it again
      if (arm) frame_valid <= 1'b0;
    end
  end

  // Hold the frame's slot, header fields, entries and addresses, read only behind the writer state
  // The next record's addresses settle two cycles after the record index moves, and a record
  // closes no sooner than a frame look and write after that.
  always_ff @(posedge sys_clk) begin
    next_base       <= record_index == INDEX_BITS'(RECORDS - 1) ? 25'd0 : record_base + 25'(RECORD_WORDS);
    next_frame_addr <= next_base + 25'(HEADER_WORDS);

    if (writer == W_WAIT) frame_tag <= read_count[4:0];
    if (writer == W_LOOK) begin
      look_block     <= ram_q[63:32];
      look_entry     <= ram_q[31:16];
      look_slot_zero <= ram_q[29:24] == 6'd0;
    end
    // keep_count follows frame_addr, as the number of words past the payload's last whole burst
    if (take_frame) begin
      entry_word[frame_count[5:2]][16 * (3 - int'(frame_count[1:0])) +: 16] <= look_entry;
      frame_addr <= frame_addr + 25'(FRAME_WORDS);
      keep_count <= keep_count + 3'(FRAME_WORDS);
      if (frame_count == 0) record_block <= look_block;
    end
    if (writer == W_HEADER && wr_done && !cancel && !arm_write) begin
      record_base <= next_base;
      frame_addr  <= next_frame_addr;
      keep_count  <= 3'(next_frame_addr[2:0] + 3'(FRAME_WORDS));
    end
    if (arm_write) begin
      record_base <= '0;
      frame_addr  <= 25'(HEADER_WORDS);
      keep_count  <= 3'(HEADER_WORDS + FRAME_WORDS);
    end
    if (take_frame && block_new) block_number <= look_block;
  end

  // Keep a payload's tail words, slot words 15 - keep_count to 14, after its whole bursts are written
  // Records and payloads start on even words, so a tail never holds more than six words. The words
  // are written and read as a memory, so that it maps to LUT RAM with ram_word on its read address.
  localparam int TAIL_WORDS = 6;

  logic [63:0] tail_word [8];

  always_ff @(posedge sys_clk) begin
    // The offset lags tail_count by a cycle. tail_count moves several cycles ahead of a request,
    // or at an arm, which leaves the request in progress uncounted.
    word_offset <= 4'd1 - 4'(tail_count);

    if (keeping) begin
      keep_word <= keep_word + 1'b1;
      keep_step <= keep_step + 1'b1;
      keep_end  <= keep_step == 4'(keep_count);
    end else begin
      keep_word <= 4'(15 - 4'(keep_count));
      keep_step <= '0;
      keep_end  <= 1'b0;
    end

    // take each word two cycles after its address, through the RAM output register
    if (keeping && keep_step >= 4'd2) tail_word[3'(keep_step - 4'd2)] <= ram_q;
  end

  // Compare the frame's block with the newest block number while the frame is written
  // A frame is taken no sooner than two cycles after its word 0 is looked at, an earlier frame
  // is taken or an arm, so the registered result is always up to date.
  always_ff @(posedge sys_clk) block_new <= look_slot_zero && (!block_seen || look_block != block_number);

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      mode           <= IDLE;
      writer         <= W_WAIT;
      look_wait      <= '0;
      cancel         <= 1'b0;
      closing        <= 1'b0;
      frame_count    <= '0;
      tail_count     <= '0;
      trigger_enable <= 1'b0;
      lanes_reg      <= 4'h3;
      post_length    <= 32'h0010_0000;
      post_left      <= '0;
      post_done      <= 1'b1;
      drop_total     <= '0;
      record_index   <= '0;
      trigger_index  <= '0;
      block_index    <= '0;
      block_seen     <= 1'b0;
      wrapped        <= 1'b0;
      started        <= 1'b0;
      read_refused   <= 1'b0;
      reading        <= 1'b0;
      rd_go          <= 1'b0;
      rd_valid       <= 1'b0;
      reg_ack        <= 1'b0;
    end else begin
      rd_go    <= 1'b0;
      rd_valid <= 1'b0;

      if (write_control) trigger_enable <= write_value[2];
      if (write_lanes)   lanes_reg      <= write_value[3:0];
      if (write_post)    post_length    <= write_value;

      // count dropped frames while a capture runs
      if (write_drops || drop_delta != 0)
        drop_total <= drop_sum[32] ? '1 : drop_sum[31:0];

      // step the frame writer
      case (writer)
        W_WAIT:
          if (close_now) begin
            closing <= 1'b1;
            writer  <= tail_count != 0 ? W_TAIL : W_HEADER;
          end else if (head_ready && writing) begin
            look_wait <= 2'd3;
            writer    <= W_LOOK;
          end

        // wait for word 0 through the RAM, then decide
        W_LOOK:
          if (look_wait != 0) look_wait <= look_wait - 1'b1;
          else if (!frame_valid || pass_frame) writer <= W_WAIT;
          else if (!new_record) writer <= W_FRAME;
          else writer <= tail_count != 0 ? W_TAIL : W_HEADER;

        W_HEADER:
          if (wr_done) begin
            if (!cancel && !arm) begin
              record_index <= record_index == INDEX_BITS'(RECORDS - 1) ? '0 : record_index + 1'b1;
              if (record_index == INDEX_BITS'(RECORDS - 1)) wrapped <= 1'b1;
              frame_count <= '0;
            end
            closing <= 1'b0;
            cancel  <= 1'b0;
            writer  <= closing || cancel || arm ? W_WAIT : W_FRAME;
          end

        // the request has written any kept tail, so keep the new one or none
        W_FRAME:
          if (wr_done) begin
            cancel     <= 1'b0;
            tail_count <= '0;
            writer     <= cancel || arm || !frame_valid ? W_WAIT : W_KEEP;
          end

        W_KEEP:
          if (keep_end) writer <= W_WAIT;

        // write the tail of a record that closes early, ahead of its header
        W_TAIL:
          if (wr_done) begin
            tail_count <= '0;
            cancel     <= 1'b0;
            writer     <= cancel || arm ? W_WAIT : W_HEADER;
          end

        default: writer <= W_WAIT;
      endcase

      // account for a frame written
      if (take_frame) begin
        started     <= 1'b1;
        frame_count <= frame_count + 1'b1;
        tail_count  <= keep_count;
        if (block_new) begin
          block_seen  <= 1'b1;
          block_index <= record_index;
        end
        if (mode == TRIGGERED && !post_done) begin
          post_left <= post_left - 1'b1;
          post_done <= post_left == 32'd1;
        end
      end

      // freeze once the post-trigger frames are written and the last record is closed
      if (mode == TRIGGERED && post_done && writer == W_WAIT && frame_count == 0) mode <= FROZEN;

      // arm, then trigger, in the same cycle if both are asked for
      if (arm) begin
        mode          <= ARMED;
        record_index  <= '0;
        trigger_index <= '0;
        frame_count   <= '0;
        started       <= 1'b0;
        block_seen    <= 1'b0;
        wrapped       <= 1'b0;
        read_refused  <= 1'b0;
        closing       <= 1'b0;
        tail_count    <= '0;
        if (writer == W_LOOK || writer == W_KEEP) writer <= W_WAIT;
        if (wr_req && !wr_done) cancel <= 1'b1;
      end
      if (trigger && (arm || mode == ARMED)) begin
        mode          <= TRIGGERED;
        post_left     <= post_length;
        post_done     <= post_length == 32'd0;
        trigger_index <= arm ? '0 : started ? block_index : record_index;
      end

      // answer a readback, with no data unless frozen
      if (readback_req && !reading) begin
        if (mode == FROZEN) begin
          reading      <= 1'b1;
          rd_go        <= 1'b1;
          read_refused <= 1'b0;
        end else begin
          rd_valid     <= 1'b1;
          read_refused <= 1'b1;
        end
      end
      if (rd_done) begin
        reading  <= 1'b0;
        rd_valid <= 1'b1;
      end

      // acknowledge in the cycle after the decode
      reg_ack <= answer;
    end
  end

  // answer a register read from the state after every earlier write
  always_ff @(posedge sys_clk) begin
    reg_rdata <= '0;
    if (read_select)
      case (read_addr_low)
        4'h0:    reg_rdata <= {29'd0, trigger_enable, 2'b00};
        4'h1:    reg_rdata <= {28'd0, lanes_reg};
        4'h2:    reg_rdata <= post_length;
        4'h3:    reg_rdata <= {26'd0, read_refused, sdram_ready, wrapped, mode == FROZEN,
                               mode == TRIGGERED || mode == FROZEN, mode == ARMED || mode == TRIGGERED};
        4'h4:    reg_rdata <= 32'(trigger_index);
        4'h5:    reg_rdata <= 32'(record_index);
        4'h6:    reg_rdata <= drop_total;
        default: reg_rdata <= '0;
      endcase
  end

  // Make the header and tail words two cycles after ram_word, as the RAM does
  // The source select travels with the data, so the last beat of a request keeps its source.
  logic [63:0] header_word, header_next, tail_next, side_data;
  logic [1:0]  side_source;
  logic        header_source;

  always_comb begin
    header_word = '0;
    if (ram_word == 4'd0) header_word = {record_block, 10'd0, frame_count, RECORD_MARK};
    else if (ram_word <= 4'd12)
      for (int lane = 0; lane < 4; lane++)
        if ({ram_word - 4'd1, 2'(lane)} < frame_count)
          header_word[16 * (3 - lane) +: 16] = entry_word[ram_word - 4'd1][16 * (3 - lane) +: 16];
  end

  always_ff @(posedge sys_clk) begin
    header_next   <= header_word;
    tail_next     <= tail_word[ram_word[2:0]];
    header_source <= writer == W_HEADER;
    side_data     <= header_source ? header_next : tail_next;
    side_source   <= {side_source[0], writer == W_HEADER || ram_word < 4'(tail_count)};
  end

  assign ram_data = side_source[1] ? side_data : ram_q;

  // hold the readback address and answer, which count only with rd_go and rd_valid
  always_ff @(posedge sys_clk) begin
    if (readback_req && !reading) begin
      read_addr <= readback_addr;
      rd_data   <= '0;
    end
    if (rd_done) rd_data <= read_data;
  end

  // Register the write request next to the writer
  // The controller sits across the die from the writer's address and length logic, so the request
  // reaches it a cycle later. It is dropped with wr_done, so the registered copy never asks twice.
  // An arm in W_FRAME clears tail_count, which can move the address and length while the request
  // waits. The controller still takes both from one cycle, a cycle later than it would have taken
  // them unregistered, and the write is cancelled by the arm.
  logic        write_valid;
  logic [24:0] write_address;
  logic [4:0]  write_length;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) write_valid <= 1'b0;
    else         write_valid <= wr_req && !wr_done;
  end

  always_ff @(posedge sys_clk) begin
    write_address <= wr_addr;
    write_length  <= wr_length;
  end

  // SDRAM controller
  sdram_ctrl #(.INIT_WAIT(INIT_WAIT), .REFRESH_INTERVAL(REFRESH_INTERVAL)) controller (
    .clk(sys_clk), .rst(sys_rst), .ready(sdram_ready),
    .wr_req(write_valid), .wr_addr(write_address), .wr_length(write_length), .wr_done,
    .ram_word, .ram_data,
    .rd_go, .rd_addr(read_addr), .rd_done, .rd_data(read_data),
    .sdram_a, .sdram_ba, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_cke,
    .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in
  );

`ifndef SYNTHESIS
  // Check that a kept tail ends at the next payload and fits its memory
  always_ff @(posedge sys_clk)
    if (tail_count != 0 && (tail_count != frame_addr[2:0] || int'(tail_count) > TAIL_WORDS))
      $error("capture: %0d tail words kept for a payload at word %0d", tail_count, frame_addr);
`endif

endmodule
