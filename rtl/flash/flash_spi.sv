// Configuration flash SPI shifter
module flash_spi (
  input  logic       clk,
  input  logic       rst,
  input  logic       select,
  input  logic       start,
  input  logic [7:0] transmit,
  output logic       ready,
  output logic       done,
  output logic [7:0] receive,
  output logic       flash_cs_n,
  output logic       flash_mosi,
  input  logic       flash_miso
);

  logic       shifting;
  logic [1:0] phase;
  logic [2:0] bit_index;
  logic       sck;
  logic [6:0] shift;
  logic       miso_q;

  assign ready = !shifting && !start;

  // Run mode 0 at a quarter of clk, four cycles per bit
  // MISO is registered at the start of the high phase's second cycle and shifted in at its
  // end, 24 ns after the falling edge that launched it, which leaves room for the clock's
  // path through USRMCLK and the flash's output delay.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      flash_cs_n <= 1'b1;
      flash_mosi <= 1'b0;
      sck        <= 1'b0;
      shifting   <= 1'b0;
      phase      <= '0;
      bit_index  <= '0;
      done       <= 1'b0;
    end else begin
      done       <= 1'b0;
      flash_cs_n <= !select;
      if (start) begin
        shifting   <= 1'b1;
        phase      <= '0;
        bit_index  <= '0;
        sck        <= 1'b0;
        flash_mosi <= transmit[7];
      end else if (shifting) begin
        phase <= phase + 2'd1;
        if (phase == 2'd1) sck <= 1'b1;
        if (phase == 2'd3) begin
          sck        <= 1'b0;
          bit_index  <= bit_index + 3'd1;
          flash_mosi <= shift[6];
          if (bit_index == 3'd7) begin
            shifting <= 1'b0;
            done     <= 1'b1;
          end
        end
      end
    end
  end

  // Shift the data bytes
  always_ff @(posedge clk) begin
    miso_q <= flash_miso;
    if (start) shift <= transmit[6:0];
    else if (shifting && phase == 2'd3) begin
      shift   <= {shift[5:0], 1'b0};
      receive <= {receive[6:0], miso_q};
    end
  end

  // Drive the configuration clock pin
  USRMCLK clock_pin (
    .USRMCLKI  (sck),
    .USRMCLKTS (1'b0)
  );

endmodule
