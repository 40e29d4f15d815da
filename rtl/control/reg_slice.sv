// Register bus slice
module reg_slice (
  input  logic        clk,
  input  logic        rst,

  input  logic        up_valid,
  input  logic        up_write,
  input  logic [15:0] up_addr,
  input  logic [31:0] up_wdata,
  output logic [31:0] up_rdata,
  output logic        up_busy,

  output logic        down_valid,
  output logic        down_write,
  output logic [15:0] down_addr,
  output logic [31:0] down_wdata,
  input  logic [31:0] down_rdata,
  input  logic        down_busy
);

  // register the request toward the slave
  // Every slice keeps its own registers, which synthesis would otherwise merge across slices.
  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) down_valid <= 1'b0;
    else     down_valid <= up_valid;
  end

  (* keep *) always_ff @(posedge clk) begin
    down_write <= up_write;
    down_addr  <= up_addr;
    down_wdata <= up_wdata;
  end

  // register the response toward the crossing
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      up_rdata <= '0;
      up_busy  <= 1'b0;
    end else begin
      up_rdata <= down_rdata;
      up_busy  <= down_busy;
    end
  end

endmodule
