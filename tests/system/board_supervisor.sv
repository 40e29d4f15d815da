// Board supervisor model
`timescale 1ps/1ps
module board_supervisor #(
  parameter longint TIMEOUT_PS       = 2_000_000_000_000,
  parameter longint FIRST_TIMEOUT_PS = 4_000_000_000_000,
  parameter longint PULSE_PS         = 1_000_000
) (
  input  wire watchdog,
  output reg  programn
);

  longint last_edge = 0;
  longint limit     = FIRST_TIMEOUT_PS;
  int     pulses    = 0;

  initial programn = 1'b1;

  // Restart the timeout at every watchdog edge
  always @(posedge watchdog or negedge watchdog) begin
    last_edge = $time;
    limit     = TIMEOUT_PS;
  end

  // Pulse PROGRAMN once the timeout passes
  // The first timeout after power-up or a pulse is the longer one, because it covers configuration.
  initial forever begin
    #(PULSE_PS);
    if ($time - last_edge >= limit) begin
      pulses++;
      $display("supervisor: no watchdog edge for %0d us, pulsing PROGRAMN at %0t", ($time - last_edge) / 1_000_000, $time);
      $fflush();
      programn = 1'b0;
      #(PULSE_PS);
      programn  = 1'b1;
      last_edge = $time;
      limit     = FIRST_TIMEOUT_PS;
    end
  end

endmodule
