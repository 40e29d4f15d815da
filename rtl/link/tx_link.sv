// Transmit link
module tx_link import bv_pkg::*; #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        txf_valid,
  input  logic        txf_first,
  input  logic [31:0] txf_data,
  input  logic        txf_commit,
  input  logic [31:0] txf_block,
  input  logic [5:0]  txf_slot,
  input  logic [7:0]  txf_flags,
  output logic        txf_ready,

  input  logic        tx_clk,
  input  logic        tx_rst,
  output logic [11:0] tx_word
);

  localparam int FIFO_FRAMES   = 32;
  localparam int PAYLOAD_WORDS = 28;
  localparam int PREFETCH      = 4;
  localparam logic [11:0] IDLE_WORD = 12'hAAA;

  // hold both sides of the crossing empty while either is in reset
  logic fifo_rst, tx_fifo_rst, fifo_clear;

  // Copy the dsp reset into a local flop before it crosses, because the dsp reset net
  // itself arrives too late for one tx_clk period.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) fifo_clear <= 1'b1;
    else     fifo_clear <= 1'b0;
  end

  reset_sync fifo_reset (.clk(clk), .arst(rst | tx_rst), .rst(fifo_rst));
  reset_sync tx_fifo_reset (.clk(tx_clk), .arst(tx_rst | fifo_clear), .rst(tx_fifo_rst));

  // hold 32 frame slots of 32 words and a header per slot
  logic [45:0] header_ram [FIFO_FRAMES];

  // accept frames from the lane
  logic [6:0] write_count, write_gray;
  logic [6:0] read_count, read_gray;
  logic [6:0] read_gray_seen, read_seen;
  logic [4:0] word_index;
  logic       frame_open, dropping, accepting, opening, aligned, committing;

  sync_bit #(.WIDTH(7)) read_sync (.clk(clk), .rst(fifo_rst), .d(read_gray), .q(read_gray_seen));

  always_ff @(posedge clk or posedge fifo_rst) begin
    if (fifo_rst) read_seen <= '0;
    else          read_seen <= gray_to_bin7(read_gray_seen);
  end

  // Open a frame only at its first word, and after a reset of either side only at slot 0.
  // The lane may be in the middle of a frame or a block when the reset ends, and neither may
  // be sent in part.
  assign txf_ready = !fifo_rst && 7'(write_count - read_seen) < 7'(FIFO_FRAMES);
  assign opening   = txf_valid && txf_first && !frame_open && (aligned || txf_slot == '0);
  assign accepting = frame_open ? !dropping : opening && txf_ready;

  // Decide the commit from the open frame alone, so txf_ready stays off the header write path
  assign committing = txf_commit && frame_open && !dropping;

  always_ff @(posedge clk or posedge fifo_rst) begin
    if (fifo_rst) begin
      write_count <= '0;
      write_gray  <= '0;
      word_index  <= '0;
      frame_open  <= 1'b0;
      dropping    <= 1'b0;
      aligned     <= 1'b0;
    end else begin
      if (opening) begin
        frame_open <= 1'b1;
        dropping   <= !txf_ready;
        if (txf_ready) aligned <= 1'b1;
      end
      if (txf_valid && accepting) word_index <= word_index + 1'b1;

      // publish the frame by one step of the count
      if (txf_commit) begin
        frame_open <= 1'b0;
        dropping   <= 1'b0;
        word_index <= '0;
        if (committing) begin
          write_count <= write_count + 1'b1;
          write_gray  <= (write_count + 1'b1) ^ ((write_count + 1'b1) >> 1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (committing)
      header_ram[write_count[4:0]] <= {txf_block, txf_slot, txf_flags};
  end

  // send frames in the transmit domain
  logic [6:0] write_gray_seen, write_seen;

  sync_bit #(.WIDTH(7)) write_sync (.clk(tx_clk), .rst(tx_fifo_rst), .d(write_gray), .q(write_gray_seen));

  always_ff @(posedge tx_clk or posedge tx_fifo_rst) begin
    if (tx_fifo_rst) write_seen <= '0;
    else             write_seen <= gray_to_bin7(write_gray_seen);
  end

  typedef enum logic [1:0] {IDLE, SYNC_HIGH, SYNC_LOW, BODY} phase_t;

  phase_t      phase;
  logic [6:0]  position;
  logic [45:0] header;
  logic        start, waiting, frame_end;
  logic [6:0]  read_next;

  // note a waiting frame a cycle ahead, counting the frame that ends in this cycle as read
  always_ff @(posedge tx_clk or posedge tx_fifo_rst) begin
    if (tx_fifo_rst) waiting <= 1'b0;
    else             waiting <= write_seen != (frame_end ? read_next : read_count);
  end

  assign start = phase == IDLE && waiting;

  // fetch payload words ahead of the gearbox
  logic [4:0]  fetch_index;
  logic [2:0]  credits;
  logic        fetch, fetch_all, fetched, fetched_late;
  logic [31:0] ram_word_late;
  logic [31:0] queue [PREFETCH];
  logic [1:0]  queue_head, queue_tail;
  logic [2:0]  queue_count;
  logic        pop;

  assign fetch = (phase != IDLE || start) && !fetch_all && credits != 0;

  // read through the RAM output register, two cycles from the address
  for (genvar half = 0; half < 2; half++) begin : frame_ram
    bram_sdp #(.WIDTH(16), .DEPTH(FIFO_FRAMES * 32)) memory (
      .write_clk(clk), .write_enable(txf_valid && accepting),
      .write_addr({write_count[4:0], word_index}), .write_data(txf_data[16 * half +: 16]),
      .read_clk(tx_clk), .read_enable(1'b1),
      .read_addr({read_count[4:0], fetch_index}), .read_data(ram_word_late[16 * half +: 16])
    );
  end

  always_ff @(posedge tx_clk or posedge tx_fifo_rst) begin
    if (tx_fifo_rst) begin
      fetch_index  <= '0;
      fetch_all    <= 1'b0;
      credits      <= 3'(PREFETCH);
      fetched      <= 1'b0;
      fetched_late <= 1'b0;
      queue_head   <= '0;
      queue_tail   <= '0;
      queue_count  <= '0;
    end else begin
      fetched      <= fetch;
      fetched_late <= fetched;
      credits      <= credits - 3'(fetch) + 3'(pop);
      if (frame_end) begin
        fetch_index <= '0;
        fetch_all   <= 1'b0;
      end else if (fetch) begin
        fetch_index <= fetch_index + 1'b1;
        fetch_all   <= fetch_index == 5'(PAYLOAD_WORDS - 1);
      end

      if (fetched_late) queue_tail <= queue_tail + 1'b1;
      if (pop) queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + 3'(fetched_late) - 3'(pop);
    end
  end

  always_ff @(posedge tx_clk) begin
    if (fetched_late) queue[queue_tail] <= ram_word_late;
  end

  // stage the next 16-bit unit
  // The units are the block (2), beam, slot and flags (1), payload (56), CRC (2) and a zero unit.
  // Only 8 bits of the zero unit are sent, and the rest is dropped at the frame end.
  localparam logic [5:0] UNIT_META      = 6'd2;
  localparam logic [5:0] UNIT_CRC_HIGH  = 6'd59;
  localparam logic [5:0] UNIT_LAST      = 6'd61;

  logic [5:0]  unit;
  logic        unit_payload, unit_crc;
  logic        units_done;
  logic [15:0] staged;
  logic        staged_valid;
  logic        load, push, unit_ready;
  logic [31:0] crc;
  logic        crc_pending;
  logic [7:0]  flags_reversed;

  always_comb
    for (int i = 0; i < 8; i++) flags_reversed[i] = header[7 - i];

  // decide readiness from flags that follow unit, not from unit itself
  always_comb begin
    if (unit_payload)  unit_ready = queue_count != 0;
    else if (unit_crc) unit_ready = !crc_pending;
    else               unit_ready = 1'b1;
  end

  assign load = phase != IDLE && !units_done && (!staged_valid || push) && unit_ready;
  assign pop  = load && unit_payload && !unit[0];

  // run the CRC one cycle behind the stage, over units 0 to 58
  always_ff @(posedge tx_clk or posedge tx_fifo_rst) begin
    if (tx_fifo_rst) crc_pending <= 1'b0;
    else             crc_pending <= load && unit < UNIT_CRC_HIGH;
  end

  always_ff @(posedge tx_clk) begin
    if (start)            crc <= '1;
    else if (crc_pending) crc <= crc32_step(crc, staged, 16);
  end

  // shift out 12 bits per body word and append units below the held bits
  // Fill is counted in nibbles. fill_body is fill less the three nibbles a body word takes.
  logic [63:0] buffer, buffer_kept;
  logic [4:0]  fill, fill_body, fill_kept, fill_next;

  always_comb begin
    if (phase == BODY) begin
      buffer_kept = buffer << 12;
      fill_kept   = fill_body;
      push        = staged_valid && fill <= 5'd15;
    end else begin
      buffer_kept = buffer;
      fill_kept   = fill;
      push        = staged_valid && phase != IDLE && fill <= 5'd12;
    end
    fill_next = push ? fill_kept + 5'd4 : fill_kept;
  end

  always_ff @(posedge tx_clk or posedge tx_fifo_rst) begin
    if (tx_fifo_rst) begin
      phase        <= IDLE;
      position     <= '0;
      fill         <= '0;
      fill_body    <= '0;
      unit         <= '0;
      unit_payload <= 1'b0;
      unit_crc     <= 1'b0;
      units_done   <= 1'b0;
      staged_valid <= 1'b0;
      read_count   <= '0;
      read_next    <= 7'd1;
      read_gray    <= '0;
      frame_end    <= 1'b0;
      tx_word      <= IDLE_WORD;
    end else begin
      case (phase)
        IDLE: begin
          tx_word <= IDLE_WORD;
          if (start) begin
            unit         <= '0;
            unit_payload <= 1'b0;
            unit_crc     <= 1'b0;
            units_done   <= 1'b0;
            phase        <= SYNC_HIGH;
          end
        end
        SYNC_HIGH: begin
          tx_word <= 12'hFFF;
          phase   <= SYNC_LOW;
        end
        SYNC_LOW: begin
          tx_word  <= 12'h000;
          position <= 7'd2;
          phase    <= BODY;
        end
        BODY: begin
          tx_word  <= buffer[63:52];
          position <= position + 1'b1;
          if (frame_end) begin
            phase      <= IDLE;
            read_count <= read_next;
            read_next  <= read_next + 1'b1;
            read_gray  <= read_next ^ (read_next >> 1);
          end
        end
        default: phase <= IDLE;
      endcase

      // mark the last body word one cycle ahead
      frame_end <= phase == BODY && position == 7'(TX_FRAME_WORDS - 2);

      // count the held nibbles
      if (frame_end) begin
        fill      <= '0;
        fill_body <= '0;
      end else begin
        fill      <= fill_next;
        fill_body <= fill_next - 5'd3;
      end

      // stage the next unit
      if (push) staged_valid <= 1'b0;
      if (load) begin
        staged_valid <= 1'b1;
        if (unit == UNIT_LAST) units_done <= 1'b1;
        else                   unit <= unit + 1'b1;
        unit_payload <= unit >= UNIT_META && unit < UNIT_CRC_HIGH - 1;
        unit_crc     <= unit == UNIT_CRC_HIGH - 1;
      end
    end
  end

  // Clear the shift buffer while idle rather than at reset. Units are ORed in below the held
  // bits, so it must be zero when a frame starts.
  always_ff @(posedge tx_clk) begin
    if (start) header <= header_ram[read_count[4:0]];

    if (frame_end || phase == IDLE)
      buffer <= '0;
    else
      buffer <= push ? buffer_kept | ({staged, 48'd0} >> {fill_kept, 2'b00}) : buffer_kept;

    if (load)
      case (unit)
        6'd0:          staged <= header[45:30];
        6'd1:          staged <= header[29:14];
        UNIT_META:     staged <= {2'(LANE), header[13:8], flags_reversed};
        UNIT_CRC_HIGH: staged <= ~crc[31:16];
        6'd60:         staged <= ~crc[15:0];
        UNIT_LAST:     staged <= '0;
        default:       staged <= unit[0] ? queue[queue_head][31:16] : queue[queue_head][15:0];
      endcase
  end

`ifndef SYNTHESIS
  // check that the published count only steps forward by one
  logic [6:0] write_seen_last;

  always @(posedge tx_clk or posedge tx_fifo_rst) begin
    if (tx_fifo_rst) begin
      write_seen_last <= '0;
    end else begin
      write_seen_last <= write_seen;
      if (7'(write_seen - write_seen_last) > 7'd1)
        $error("tx_link %0d: frame count moved from %0d to %0d", LANE, write_seen_last, write_seen);
    end
  end

  // check the gearbox never runs dry and the writer sends whole frames
  always @(posedge tx_clk or posedge tx_fifo_rst) begin
    if (!tx_fifo_rst && phase == BODY && fill < 5'd3)
      $error("tx_link %0d: gearbox ran dry at word %0d", LANE, position);
    if (!tx_fifo_rst && frame_end && (fill_kept != 5'd2 || staged_valid || !units_done))
      $error("tx_link %0d: frame ended with %0d nibbles left", LANE, fill_kept);
  end

  always @(posedge clk or posedge fifo_rst) begin
    if (!fifo_rst && committing && word_index + 5'(txf_valid) != 5'(PAYLOAD_WORDS))
      $error("tx_link %0d: frame committed with %0d words", LANE, word_index + 5'(txf_valid));
    if (!fifo_rst && opening && !txf_ready)
      $error("tx_link %0d: frame started without room", LANE);
    if (!fifo_rst && txf_valid && txf_first && frame_open)
      $error("tx_link %0d: frame started inside a frame", LANE);
  end
`endif

endmodule
