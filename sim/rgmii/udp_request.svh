// UDP control requests for the RGMII host model
// Include inside a testbench module that holds an rgmii_host named host and the localparams
// HOST_MAC and HOST_IP.

  // Frame fields
  task automatic put16(input int offset, input logic [15:0] value);
    host.send_frame[offset]     = value[15:8];
    host.send_frame[offset + 1] = value[7:0];
  endtask

  task automatic put32(input int offset, input logic [31:0] value);
    put16(offset, value[31:16]);
    put16(offset + 2, value[15:0]);
  endtask

  task automatic put_mac(input int offset, input logic [47:0] value);
    for (int i = 0; i < 6; i++) host.send_frame[offset + i] = value[8 * (5 - i) +: 8];
  endtask

  function automatic logic [31:0] got32(input int offset);
    return {host.receive_frame[offset], host.receive_frame[offset + 1], host.receive_frame[offset + 2],
            host.receive_frame[offset + 3]};
  endfunction

  // Ones' complement sums over the frame to send or the frame received
  function automatic logic [15:0] sum16(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] total;
    total = {1'b0, a} + {1'b0, b};
    return total[15:0] + {15'd0, total[16]};
  endfunction

  function automatic logic [15:0] frame_sum(input int first, input int bytes, input bit sent);
    logic [15:0] total;
    logic [7:0]  high, low;
    total = 16'h0000;
    for (int i = 0; i < bytes; i += 2) begin
      high = sent ? host.send_frame[first + i] : host.receive_frame[first + i];
      low  = i + 1 >= bytes ? 8'h00 : sent ? host.send_frame[first + i + 1] : host.receive_frame[first + i + 1];
      total = sum16(total, {high, low});
    end
    return total;
  endfunction

  // Sum a UDP datagram with its pseudo-header, 0xFFFF when its checksum is right
  function automatic logic [15:0] udp_sum(input bit sent);
    logic [15:0] length;
    length = sent ? {host.send_frame[38], host.send_frame[39]} : {host.receive_frame[38], host.receive_frame[39]};
    return sum16(sum16(sum16(frame_sum(26, 8, sent), 16'h0011), length), frame_sum(34, int'(length), sent));
  endfunction

  // A computed sum of zero is sent as 0xFFFF, because zero means no checksum
  task automatic put_udp_sum();
    logic [15:0] value;
    put16(40, 16'h0000);
    value = ~udp_sum(1'b1);
    put16(40, value == 16'h0000 ? 16'hFFFF : value);
  endtask

  // IPv4 frame from the host to the board, padded to the Ethernet minimum
  task automatic build_ipv4(input logic [47:0] board_mac, input logic [31:0] board_ip, input int ip_length,
                            input logic [7:0] protocol);
    put_mac(0, board_mac);
    put_mac(6, HOST_MAC);
    put16(12, 16'h0800);
    put16(14, 16'h4500);
    put16(16, 16'(ip_length));
    put32(18, 32'h1234_0000);
    put16(22, {8'd64, protocol});
    put16(24, 16'h0000);
    put32(26, HOST_IP);
    put32(30, board_ip);
    put16(24, ~frame_sum(14, 20, 1'b1));
    host.send_length = 14 + ip_length < 60 ? 60 : 14 + ip_length;
    for (int i = 14 + ip_length; i < host.send_length; i++) host.send_frame[i] = 8'h00;
  endtask

  // Control request header from port 5000, for the caller to follow with the payload words
  task automatic build_udp_header(input logic [47:0] board_mac, input logic [31:0] board_ip,
                                  input logic [7:0] opcode, input logic [31:0] sequence_number,
                                  input logic [31:0] expected, input int words);
    build_ipv4(board_mac, board_ip, 20 + 8 + 16 + 4 * words, 8'd17);
    put16(34, 16'd5000);
    put16(36, 16'h4256);
    put16(38, 16'(8 + 16 + 4 * words));
    put16(40, 16'h0000);
    put16(42, 16'h4256);
    host.send_frame[44] = 8'd1;
    host.send_frame[45] = opcode;
    put32(46, sequence_number);
    put32(50, expected);
    put16(54, 16'(words));
    put16(56, 16'h0000);
  endtask
