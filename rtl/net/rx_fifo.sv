// Receive frame FIFO
module rx_fifo #(
  parameter int WIDTH      = 11,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             write_clk,
  input  logic             write_rst,
  output logic             write_enable,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_rst,
  output logic             read_enable,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;

  logic [WIDTH-1:0]    memory [DEPTH];
  logic [DEPTH_LOG2:0] write_binary;
  logic [DEPTH_LOG2:0] write_gray;
  logic [DEPTH_LOG2:0] read_binary;
  logic [DEPTH_LOG2:0] read_gray;
  logic                write_alive;
  logic                read_alive;
  logic                read_alive_sync;
  logic                write_enable_sync;
  logic [DEPTH_LOG2:0] read_gray_sync;
  logic [DEPTH_LOG2:0] write_gray_sync;
  logic [DEPTH_LOG2:0] read_binary_sync;
  logic                empty;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  // write side
  always_ff @(posedge write_clk or posedge write_rst) begin
    if (write_rst) write_alive <= 1'b0;
    else           write_alive <= 1'b1;
  end

  sync_bit read_alive_synchronizer (
    .clk (write_clk),
    .rst (write_rst),
    .d   (read_alive),
    .q   (read_alive_sync)
  );

  always_ff @(posedge write_clk or posedge write_rst) begin
    if (write_rst) write_enable <= 1'b0;
    else           write_enable <= write_alive && read_alive_sync;
  end

  sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) read_pointer_synchronizer (
    .clk (write_clk),
    .rst (write_rst),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  assign read_binary_sync = from_gray(read_gray_sync);

  // Flag full two entries early from a registered fill level, which is at most one write stale
  logic [DEPTH_LOG2:0] write_used;

  always_ff @(posedge write_clk or posedge write_rst) begin
    if (write_rst) write_used <= '0;
    else           write_used <= write_binary - read_binary_sync;
  end

  assign write_full = write_used >= DEPTH[DEPTH_LOG2:0] - 2;

  // The pointers clear on a clock edge while their side is disabled, never asynchronously, so a
  // reset cannot make the Gray count jump while the other side still samples it.
  always_ff @(posedge write_clk) begin
    if (!write_enable) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_valid && !write_full) begin
      write_binary <= write_binary + 1'b1;
      write_gray   <= to_gray(write_binary + 1'b1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable && write_valid && !write_full) memory[write_binary[DEPTH_LOG2-1:0]] <= write_data;
  end

  // read side
  always_ff @(posedge read_clk or posedge read_rst) begin
    if (read_rst) read_alive <= 1'b0;
    else          read_alive <= 1'b1;
  end

  sync_bit write_enable_synchronizer (
    .clk (read_clk),
    .rst (read_rst),
    .d   (write_enable),
    .q   (write_enable_sync)
  );

  always_ff @(posedge read_clk or posedge read_rst) begin
    if (read_rst) read_enable <= 1'b0;
    else          read_enable <= read_alive && write_enable_sync;
  end

  sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) write_pointer_synchronizer (
    .clk (read_clk),
    .rst (read_rst),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign empty = read_gray == write_gray_sync;

  always_ff @(posedge read_clk) begin
    if (!read_enable) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (!empty) begin
      read_binary <= read_binary + 1'b1;
      read_gray   <= to_gray(read_binary + 1'b1);
    end
  end

  always_ff @(posedge read_clk or posedge read_rst) begin
    if (read_rst) read_valid <= 1'b0;
    else          read_valid <= read_enable && !empty;
  end

  always_ff @(posedge read_clk) read_data <= memory[read_binary[DEPTH_LOG2-1:0]];

endmodule
