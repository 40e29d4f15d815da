// Ethernet transmitter
module mac_tx import net_pkg::*; (
  input  logic        clk,
  input  logic        rst,

  input  logic        buffer_write,
  input  logic [10:0] buffer_addr,
  input  logic [7:0]  buffer_data,

  input  logic        start,
  input  logic [10:0] length,
  output logic        done,

  output logic [7:0]  txd_ddr,
  output logic [1:0]  tx_ctl_ddr
);

  localparam logic [10:0] MIN_DATA  = 11'd60;
  localparam logic [10:0] GAP_BYTES = 11'd12;

  typedef enum logic [2:0] {IDLE, PREAMBLE, DELIMITER, DATA, PAD, FCS, GAP} phase_t;

  logic [7:0]  buffer_q2;
  phase_t      phase;
  logic [10:0] count;
  logic [10:0] sent;
  logic [10:0] data_last;
  logic        needs_pad;
  logic [10:0] read_addr;
  logic [31:0] crc;
  logic [7:0]  line_byte;
  logic [7:0]  fcs_byte;

  // Hold the frame to send, read two cycles ahead of the byte on the wire
  // The block RAM's own output register takes the second cycle, because its read register
  // leaves no room for the routing that follows.
  bram_sdp #(
    .WIDTH (8),
    .DEPTH (2048)
  ) buffer (
    .write_clk    (clk),
    .write_enable (buffer_write),
    .write_addr   (buffer_addr),
    .write_data   (buffer_data),
    .read_clk     (clk),
    .read_enable  (1'b1),
    .read_addr    (read_addr),
    .read_data    (buffer_q2)
  );

  assign line_byte = phase == DATA ? buffer_q2 : 8'h00;

  always_comb begin
    case (count[1:0])
      2'd0:    fcs_byte = ~crc[7:0];
      2'd1:    fcs_byte = ~crc[15:8];
      2'd2:    fcs_byte = ~crc[23:16];
      default: fcs_byte = ~crc[31:24];
    endcase
  end

  // Step the buffer address and the FCS, and take the frame size at the start
  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      read_addr <= '0;
      crc       <= '1;
      data_last <= length - 11'd1;
      needs_pad <= length < MIN_DATA;
    end else if (phase == PREAMBLE && count == 11'd6 || phase == DELIMITER || phase == DATA) begin
      read_addr <= read_addr + 11'd1;
    end
    if (phase == DATA || phase == PAD) crc <= crc32_byte(crc, line_byte);
  end

  // Send preamble, data, padding, FCS and gap
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase      <= IDLE;
      count      <= '0;
      sent       <= '0;
      done       <= 1'b0;
      txd_ddr    <= '0;
      tx_ctl_ddr <= '0;
    end else begin
      done  <= 1'b0;
      count <= count + 11'd1;

      case (phase)
        IDLE: begin
          txd_ddr    <= '0;
          tx_ctl_ddr <= '0;
          count      <= '0;
          sent       <= '0;
          if (start) phase <= PREAMBLE;
        end

        PREAMBLE: begin
          txd_ddr    <= 8'h55;
          tx_ctl_ddr <= 2'b11;
          if (count == 11'd6) phase <= DELIMITER;
        end

        DELIMITER: begin
          txd_ddr    <= 8'h5D;
          tx_ctl_ddr <= 2'b11;
          count      <= '0;
          phase      <= DATA;
        end

        DATA, PAD: begin
          txd_ddr    <= {line_byte[3:0], line_byte[7:4]};
          tx_ctl_ddr <= 2'b11;
          sent       <= sent + 11'd1;
          if (phase == DATA && count == data_last) begin
            if (needs_pad) phase <= PAD;
            else           phase <= FCS;
            count <= '0;
          end else if (phase == PAD && sent == MIN_DATA - 11'd1) begin
            phase <= FCS;
            count <= '0;
          end
        end

        FCS: begin
          txd_ddr    <= {fcs_byte[3:0], fcs_byte[7:4]};
          tx_ctl_ddr <= 2'b11;
          if (count == 11'd3) begin
            phase <= GAP;
            count <= '0;
          end
        end

        default: begin
          txd_ddr    <= '0;
          tx_ctl_ddr <= '0;
          if (count == GAP_BYTES - 11'd1) begin
            phase <= IDLE;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
