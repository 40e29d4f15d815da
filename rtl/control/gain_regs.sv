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

  logic            in_range;
  logic [4:0]      index;
  logic [16:0]     gain [BINS];
  logic [BINS-1:0] gain_written;

  assign in_range = rb_addr >= 16'h0200 && rb_addr < 16'h0200 + 16'(BINS);
  assign index    = rb_addr[4:0];

  // decode the request one cycle ahead
  // The crossing sets rb_addr and rb_write one cycle before rb_valid, so only rb_valid meets
  // the registered decode in the request cycle.
  logic       read_request;
  logic       write_request;
  logic [4:0] write_index;
  logic       gain_write;

  always_ff @(posedge clk) begin
    read_request  <= in_range && !rb_write;
    write_request <= in_range && rb_write;
    write_index   <= index;
  end

  assign gain_write = rb_valid && write_request;

  // pass writes to the lanes
  always_ff @(posedge clk or posedge rst) begin
    if (rst) gain_we <= 1'b0;
    else     gain_we <= gain_write;
  end

  // keep a copy for reads in LUT RAM
  // The RAM has no reset, so an entry reads its default until it is written after reset.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)             gain_written              <= '0;
    else if (gain_write) gain_written[write_index] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (gain_write) begin
      gain[write_index] <= rb_wdata[16:0];
      gain_addr         <= write_index;
      gain_wdata        <= rb_wdata[16:0];
    end
  end

  // select read data from the address
  logic [16:0] gain_read;

  always_ff @(posedge clk) gain_read <= gain_written[index] ? gain[index] : GAIN_DEFAULT[index];

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                           rb_rdata <= '0;
    else if (rb_valid && read_request) rb_rdata <= {15'h0, gain_read};
    else                               rb_rdata <= '0;
  end

endmodule
