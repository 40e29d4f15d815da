// RGMII receive framing
module rgmii_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  rxd_ddr,
  input  logic [1:0]  rx_ctl_ddr,
  input  logic        fifo_enable,
  input  logic        fifo_full,
  output logic        fifo_valid,
  output logic [10:0] fifo_data
);

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, ENDING, DISCARD} state_t;

  state_t     state;
  logic [7:0] data_byte;
  logic       data_valid;
  logic       data_error;
  logic       first;
  logic       frame_error;

  // Register the pins
  always_ff @(posedge clk or posedge rst) begin
    if (rst) data_valid <= 1'b0;
    else     data_valid <= rx_ctl_ddr[1];
  end

  always_ff @(posedge clk) begin
    data_byte  <= {rxd_ddr[3:0], rxd_ddr[7:4]};
    data_error <= rx_ctl_ddr[1] ^ rx_ctl_ddr[0];
  end

  // Find the start frame delimiter and pass the frame on
  // Word format: bit 10 first byte, bit 9 end of frame, bit 8 error, bits 7:0 byte.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= IDLE;
      fifo_valid  <= 1'b0;
      first       <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      fifo_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (data_valid && data_byte == 8'h55) state <= PREAMBLE;
          else if (data_valid)                   state <= DISCARD;
        end

        PREAMBLE: begin
          if (!data_valid) begin
            state <= IDLE;
          end else if (data_byte == 8'hD5) begin
            if (fifo_enable) state <= DATA;
            else             state <= DISCARD;
            first       <= 1'b1;
            frame_error <= 1'b0;
          end else if (data_byte != 8'h55) begin
            state <= DISCARD;
          end
        end

        DATA: begin
          if (!fifo_enable) begin
            state <= DISCARD;
          end else if (data_valid) begin
            if (fifo_full) begin
              frame_error <= 1'b1;
            end else begin
              fifo_valid <= 1'b1;
              first      <= 1'b0;
            end
            if (data_error) frame_error <= 1'b1;
          end else if (!fifo_full) begin
            fifo_valid <= 1'b1;
            state      <= IDLE;
          end else begin
            state <= ENDING;
          end
        end

        ENDING: begin
          if (!fifo_enable) begin
            state <= DISCARD;
          end else if (!fifo_full) begin
            fifo_valid <= 1'b1;
            if (data_valid) state <= DISCARD;
            else            state <= IDLE;
          end
        end

        default: begin
          if (!data_valid) state <= IDLE;
        end
      endcase
    end
  end

  // Form the word that fifo_valid writes, a byte or the end of the frame
  always_ff @(posedge clk) begin
    if (state == DATA && data_valid)           fifo_data <= {first, 2'b00, data_byte};
    else if (state == DATA || state == ENDING) fifo_data <= {2'b01, frame_error, 8'h00};
  end

endmodule
