// Passband gain registers
module gain_regs (
  input  logic        clk,
  input  logic        rst,

  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [15:0] rb_addr,
  // Registers narrower than the bus ignore the upper write bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] rb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] rb_rdata,

  output logic        gain_we,
  output logic [4:0]  gain_addr,
  output logic [16:0] gain_wdata
);

  `include "gain_default.svh"

  localparam int BINS = 28;

  logic            selected;
  logic            gain_write;
  logic [4:0]      index;
  logic [16:0]     gain [BINS];
  logic [BINS-1:0] gain_written;

  assign selected   = rb_valid && rb_addr >= 16'h0200 && rb_addr < 16'h0200 + 16'(BINS);
  assign index      = rb_addr[4:0];
  assign gain_write = selected && rb_write;

  // pass writes to the lanes
  always_ff @(posedge clk or posedge rst) begin
    if (rst) gain_we <= 1'b0;
    else     gain_we <= gain_write;
  end

  // keep a copy for reads in LUT RAM
  // The RAM has no reset, so an entry reads its default until it is written after reset.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)             gain_written        <= '0;
    else if (gain_write) gain_written[index] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (gain_write) begin
      gain[index] <= rb_wdata[16:0];
      gain_addr   <= index;
      gain_wdata  <= rb_wdata[16:0];
    end
  end

  logic [16:0] gain_read;

  assign gain_read = gain_written[index] ? gain[index] : GAIN_DEFAULT[index];

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                        rb_rdata <= '0;
    else if (selected && !rb_write) rb_rdata <= {15'h0, gain_read};
    else                            rb_rdata <= '0;
  end

endmodule
