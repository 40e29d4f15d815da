// Capture unit
module capture import bv_pkg::*; #(
  parameter int RECORD_BITS      = 21,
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

  localparam logic [RECORD_BITS-1:0] LAST_RECORD = '1;

  // hold the record FIFO empty on both sides until the SDRAM is ready and both domains run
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

  // hold 32 record slots of 16 words
  logic [8:0]  ram_raddr;
  logic [63:0] ram_q, ram_data;
  logic        ram_read;
  logic [1:0]  last_word_read;
  logic [4:0]  ram_tag;
  logic [3:0]  ram_word;

  assign ram_raddr = {ram_tag, ram_word};

  // read through the RAM output register, two cycles from the address
  for (genvar quarter = 0; quarter < 4; quarter++) begin : record_ram
    bram_sdp #(.WIDTH(16), .DEPTH(512)) memory (
      .write_clk(clk), .write_enable(ram_write),
      .write_addr(ram_waddr), .write_data(ram_wdata[16 * quarter +: 16]),
      .read_clk(sys_clk), .read_enable(1'b1),
      .read_addr(ram_raddr), .read_data(ram_q[16 * quarter +: 16])
    );
  end

  // supply the zero last word
  always_ff @(posedge sys_clk) last_word_read <= {last_word_read[0], ram_word == 4'd15};

  assign ram_data = last_word_read[1] ? '0 : ram_q;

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

  mode_t                  mode;
  logic                   trigger_enable, read_refused, wrapped, started, post_done;
  logic [31:0]            post_length, post_left, drop_total;
  logic [RECORD_BITS-1:0] record_index, trigger_index, block_index;
  logic [31:0]            block_number;
  logic                   block_seen;

  // detect the trigger pin
  logic trigger_seen, trigger_last, pin_edge;

  sync_bit trigger_sync (.clk(sys_clk), .rst(sys_rst), .d(trigger_async), .q(trigger_seen));

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) trigger_last <= 1'b0;
    else         trigger_last <= trigger_seen;
  end

  assign pin_edge = trigger_seen && !trigger_last && trigger_enable;

  // decode register writes
  logic       write_control, write_lanes, write_post, write_drops, arm, trigger;
  logic [2:0] lane_count;

  always_comb begin
    lane_count    = 3'(reg_wdata[0]) + 3'(reg_wdata[1]) + 3'(reg_wdata[2]) + 3'(reg_wdata[3]);
    write_control = reg_valid && reg_write && reg_addr == 16'h8010;
    write_lanes   = reg_valid && reg_write && reg_addr == 16'h8011 && lane_count <= 3'd2;
    write_post    = reg_valid && reg_write && reg_addr == 16'h8012;
    write_drops   = reg_valid && reg_write && reg_addr == 16'h8016;
    arm           = write_control && reg_wdata[0] && sdram_ready;
    trigger       = (write_control && reg_wdata[1]) || pin_edge;
  end

  // record writer: each record of the FIFO is written or passed over
  logic                   writing, counting, in_flight, flight_valid;
  logic                   wr_done, rd_go, rd_done, reading;
  logic [31:0]            header_block;
  logic                   header_first, header_new_block, header_slot_zero;
  logic [2:0]             header_next;
  logic                   record_counts;
  logic [RECORD_BITS-1:0] next_index;
  logic [6:0]             drop_delta;
  logic [32:0]            drop_sum;
  logic [24:0]            read_addr;
  logic [63:0]            read_data;

  assign writing       = mode == ARMED || (mode == TRIGGERED && !post_done);
  assign record_counts = flight_valid && (started || header_first);
  assign next_index    = record_index + 1'b1;
  assign counting      = mode == ARMED || mode == TRIGGERED;
  assign drop_sum      = {1'b0, write_drops ? 32'd0 : drop_total} + 33'(drop_delta);

  always_ff @(posedge sys_clk or posedge sys_fifo_rst) begin
    if (sys_fifo_rst) begin
      read_count   <= '0;
      read_gray    <= '0;
      drop_taken   <= '0;
      drop_delta   <= '0;
      flight_valid <= 1'b0;
    end else begin
      drop_taken <= drop_seen;
      drop_delta <= counting ? drop_seen - drop_taken : 7'd0;

      // pass over records while not writing, one per cycle
      if (!in_flight && read_count != write_seen && !writing) begin
        read_count <= read_count + 1'b1;
        read_gray  <= (read_count + 1'b1) ^ ((read_count + 1'b1) >> 1);
      end

      if (!in_flight && read_count != write_seen && writing) flight_valid <= 1'b1;

      // leave a record cut by an arm in the FIFO, so the new capture takes it again
      if (arm) flight_valid <= 1'b0;

      if (wr_done && flight_valid) begin
        flight_valid <= 1'b0;
        read_count   <= read_count + 1'b1;
        read_gray    <= (read_count + 1'b1) ^ ((read_count + 1'b1) >> 1);
      end
    end
  end

  // note the header word as the controller streams it, and whether it starts a new block
  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      header_next      <= '0;
      header_slot_zero <= 1'b0;
      header_first     <= 1'b0;
      header_new_block <= 1'b0;
    end else begin
      header_next <= {header_next[1:0], ram_read && ram_word == 4'd0};
      if (header_next[1]) header_slot_zero <= ram_q[29:24] == 6'd0;
      if (header_next[2]) begin
        header_first     <= header_slot_zero;
        header_new_block <= header_slot_zero && (!block_seen || header_block != block_number);
      end
    end
  end

  // keep the block number of the header and of the newest block, read only behind their flags
  always_ff @(posedge sys_clk) begin
    if (header_next[1]) header_block <= ram_q[63:32];
    if (wr_done && record_counts && header_new_block) block_number <= header_block;
  end

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      mode           <= IDLE;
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
      in_flight      <= 1'b0;
      read_refused   <= 1'b0;
      reading        <= 1'b0;
      rd_go          <= 1'b0;
      rd_valid       <= 1'b0;
      reg_ack        <= 1'b0;
      reg_rdata      <= '0;
    end else begin
      rd_go    <= 1'b0;
      rd_valid <= 1'b0;

      if (write_control) trigger_enable <= reg_wdata[2];
      if (write_lanes)   lanes_reg      <= reg_wdata[3:0];
      if (write_post)    post_length    <= reg_wdata;

      // count dropped records while a capture runs
      if (write_drops || drop_delta != 0)
        drop_total <= drop_sum[32] ? '1 : drop_sum[31:0];

      // start a record write
      if (!in_flight && read_count != write_seen && writing) in_flight <= 1'b1;

      // account for a finished record
      if (wr_done) begin
        in_flight <= 1'b0;
        if (record_counts) begin
          started      <= 1'b1;
          record_index <= next_index;
          if (record_index == LAST_RECORD) wrapped <= 1'b1;
          if (header_new_block) begin
            block_seen   <= 1'b1;
            block_index  <= record_index;
          end
          if (mode == TRIGGERED && !post_done) begin
            post_left <= post_left - 1'b1;
            post_done <= post_left == 32'd1;
          end
        end
      end

      // freeze once the post-trigger records are written
      if (mode == TRIGGERED && !writing && !in_flight) mode <= FROZEN;

      // arm, then trigger, in the same cycle if both are asked for
      if (arm) begin
        mode          <= ARMED;
        record_index  <= '0;
        trigger_index <= '0;
        started       <= 1'b0;
        block_seen    <= 1'b0;
        wrapped       <= 1'b0;
        read_refused  <= 1'b0;
      end
      if (trigger && (arm || mode == ARMED)) begin
        mode          <= TRIGGERED;
        post_left     <= post_length;
        post_done     <= post_length == 32'd0;
        trigger_index <= arm ? '0 : started ? block_index : record_index;
      end

      // answer a readback, with no data unless frozen
      if (rd_req && !reading) begin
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

      // answer register accesses in the next cycle
      reg_ack   <= reg_valid && reg_addr[15:4] == 12'h801;
      reg_rdata <= '0;
      if (reg_valid && !reg_write)
        case (reg_addr)
          16'h8010: reg_rdata <= {29'd0, trigger_enable, 2'b00};
          16'h8011: reg_rdata <= {28'd0, lanes_reg};
          16'h8012: reg_rdata <= post_length;
          16'h8013: reg_rdata <= {26'd0, read_refused, sdram_ready, wrapped, mode == FROZEN,
                                  mode == TRIGGERED || mode == FROZEN, mode == ARMED || mode == TRIGGERED};
          16'h8014: reg_rdata <= 32'(trigger_index);
          16'h8015: reg_rdata <= 32'(record_index);
          16'h8016: reg_rdata <= drop_total;
          default:  reg_rdata <= '0;
        endcase
    end
  end

  // hold the readback address and answer, which count only with rd_go and rd_valid
  always_ff @(posedge sys_clk) begin
    if (rd_req && !reading) begin
      read_addr <= rd_addr;
      rd_data   <= '0;
    end
    if (rd_done) rd_data <= read_data;
  end

  // SDRAM controller
  sdram_ctrl #(.INIT_WAIT(INIT_WAIT), .REFRESH_INTERVAL(REFRESH_INTERVAL)) controller (
    .clk(sys_clk), .rst(sys_rst), .ready(sdram_ready),
    .wr_req(in_flight), .wr_record(21'(record_index)), .wr_tag(read_count[4:0]), .wr_done,
    .ram_read, .ram_tag, .ram_word, .ram_data,
    .rd_go, .rd_addr(read_addr), .rd_done, .rd_data(read_data),
    .sdram_a, .sdram_ba, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_cke,
    .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in
  );

endmodule
