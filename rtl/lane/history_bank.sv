// History bank
module history_bank (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [11:0] write_address,
  input  logic [17:0] write_data,
  input  logic [11:0] read_address,
  output logic [17:0] read_data
);

  logic [17:0] block_data [3];
  logic [1:0]  block_select [2];

  // Take the write into the bank's own registers
  // The ten banks of a lane lie in two RAM rows, so one write register for all of them would
  // reach the far row through a long route. A write lands one cycle later than it is offered.
  // Synthesis would merge the banks' copies of the address and data, so they carry keep.
  logic        write_take;
  logic [11:0] write_at;
  logic [17:0] write_word;

  (* keep *) always_ff @(posedge clk) begin
    write_take <= write_enable;
    write_at   <= write_address;
    write_word <= write_data;
  end

  // Read each 1024-word block through its own output register, so that the mux below
  // starts from a short clock-to-out instead of the 4.26 ns of the bare array.
  for (genvar k = 0; k < 3; k++) begin : g_block
    bram_sdp #(.WIDTH(18), .DEPTH(1024), .OUTPUT_REG(1'b1)) memory (
      .write_clk    (clk),
      .write_enable (write_take && write_at[11:10] == 2'(k)),
      .write_addr   (write_at[9:0]),
      .write_data   (write_word),
      .read_clk     (clk),
      .read_enable  (1'b1),
      .read_addr    (read_address[9:0]),
      .read_data    (block_data[k])
    );
  end

  // Select the block
  always_ff @(posedge clk) begin
    block_select[0] <= read_address[11:10];
    block_select[1] <= block_select[0];
    read_data       <= block_data[block_select[1]];
  end

endmodule
