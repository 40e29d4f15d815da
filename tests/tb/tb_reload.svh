  // Reload and retransmission cases of the control message model
  // The testbench includes this file after its request tasks. A configuration is modelled by
  // forcing the control port's reconfigure net with a sys_clk reset, so the replay record and
  // the boot state return to their configuration values while the flash keeps the boot record.
  // The dsp_clk and link domains run on, which keeps the output frames comparable with the model.
  int sys_soft_pulses = 0;
  int lane_control_writes = 0;

`ifndef TB_NETLIST
  always @(posedge dut.sys_clk) if (dut.soft_reset_request[0]) sys_soft_pulses++;
  always @(posedge dut.dsp_clk)
    if (dut.rb_valid && dut.rb_write && dut.rb_addr == 16'h1001) lane_control_writes++;
`endif

  function automatic bit reload_held();
`ifdef TB_NETLIST
    return 1'b0;
`else
    return dut.port.reload_hold;
`endif
  endfunction

  // Send a request with the given expected epoch and check the response header
  task automatic epoch_request(input logic [7:0] opcode, input logic [31:0] sequence_number, input int words,
                               input logic [31:0] expected, input logic [31:0] board_epoch,
                               output logic [7:0] status, output bit arrived, input int steps = 4000);
    build_request(opcode, sequence_number, words);
    put32(50, expected);
    host.send(1'b0, -1);
    wait_frame(arrived, steps);
    status = 8'd255;
    if (arrived && (host.receive_frame[45] != (opcode | 8'h80) || got32(46) != sequence_number ||
                    got32(50) != board_epoch || frame_sum(14, 20, 1'b0) != 16'hFFFF ||
                    !reply_checksum_ok())) begin
      $display("ERROR: response to request %02h sequence %0d carries opcode %02h sequence %0d epoch %0d",
               opcode, sequence_number, host.receive_frame[45], got32(46), got32(50));
      errors++;
    end else if (arrived) begin
      status = host.receive_frame[54];
    end
  endtask

  task automatic query_epoch(output logic [31:0] board_epoch, output bit arrived, input int steps = 4000);
    net_sequence++;
    build_request(8'h00, net_sequence, 0);
    host.send(1'b0, -1);
    wait_frame(arrived, steps);
    board_epoch = arrived ? got32(58) : 32'hFFFF_FFFF;
  endtask

  // Send a request and cut its response with a sys_clk reset once it has started on the wire
  task automatic cut_response(input logic [7:0] opcode, input logic [31:0] sequence_number, input int words,
                              input logic [31:0] expected);
    bit arrived;
    build_request(opcode, sequence_number, words);
    put32(50, expected);
    fork
      host.send(1'b0, -1);
      begin
        wait (rgmii_tx_ctl === 1'b1);
        #80000;
        $display("tb: sys_clk reset forced during the response to request %02h at %0t ns", opcode, $time / 1000);
        force_sys_reset();
      end
    join
    wait_frame(arrived, 4000);
    reg_checks++;
    if (arrived) begin
      $display("ERROR: the cut response to request %02h arrived", opcode);
      reg_fails++;
    end
    host.receive_errors = 0;
  endtask

  // Count watchdog edges over a time
  task automatic count_edges(input longint duration, output int edges);
    longint start;
    start = longint'($time);
    wait_until(start + duration);
    edges = 0;
    foreach (watchdog_edge_times[i]) if (watchdog_edge_times[i] > start) edges++;
  endtask

  // Let the supervisor see the held watchdog and configure the device again
  task automatic supervisor_pulse(input logic [31:0] old_epoch, output logic [31:0] new_epoch);
    bit arrived;
    int edges;
    count_edges(3 * HEARTBEAT_PS, edges);
    reg_checks++;
    if (edges != 0 || !reload_held()) begin
      $display("ERROR: %0d watchdog edges in three heartbeat periods after the reload, hold %0d", edges,
               reload_held());
      reg_fails++;
    end
`ifndef TB_NETLIST
    $display("tb: supervisor pulse, the device configures again at %0t ns", $time / 1000);
    force dut.port.reconfigure = 1'b1;
    force dut.sys_soft_rst = 1'b1;
    #1_000_000;
    release dut.port.reconfigure;
    release dut.sys_soft_rst;
`endif
    // poll, because the board drops frames until it has read its identity after the reset
    // A query that arrives after that waits in its frame slot while the boot record is updated.
    arrived = 1'b0;
    for (int attempt = 0; attempt < 20 && !arrived; attempt++) query_epoch(new_epoch, arrived, 20000);
    $display("tb: epoch %0d after the configuration, %0d before", new_epoch, old_epoch);
    reg_checks++;
    if (!arrived || new_epoch != old_epoch + 32'd1) begin
      $display("ERROR: epoch query after the configuration gave %0d (answered %0d), expected %0d", new_epoch,
               arrived, old_epoch + 32'd1);
      reg_fails++;
    end
  endtask

  // murphi_reload_reply_lost
  task automatic reload_reply_lost();
    logic [31:0] first_epoch, second_epoch, sequence_number, probe;
    logic [7:0]  status;
    bit          arrived;
    int          pulses;

    query_epoch(first_epoch, arrived);
    $display("tb: reload whose response is cut, epoch %0d", first_epoch);
    net_payload[0] = 32'd0;
    net_payload[1] = 32'd0;
    net_sequence++;
    sequence_number = net_sequence;
    cut_response(8'h0F, sequence_number, 2, first_epoch);
    reg_checks++;
    if (reload_held()) begin
      $display("ERROR: the reload acted before its response left the MAC");
      reg_fails++;
    end

    // the retransmission gets the kept response and starts the reload
    epoch_request(8'h0F, sequence_number, 2, first_epoch, first_epoch, status, arrived);
    $display("tb: retransmitted reload answered with status %0d", status);
    reg_checks++;
    if (!arrived || status != 8'd0) begin
      $display("ERROR: retransmitted reload: arrived %0d status %0d", arrived, status);
      reg_fails++;
    end
    query_epoch(probe, arrived);
    reg_checks++;
    if (arrived) begin
      $display("ERROR: epoch query answered after the reload");
      reg_fails++;
    end
    supervisor_pulse(first_epoch, second_epoch);

    // a sys_clk soft reset whose response is cut is performed once
    $display("tb: sys_clk soft reset whose response is cut");
    pulses = sys_soft_pulses;
    net_payload[0] = 32'd1;
    net_sequence++;
    sequence_number = net_sequence;
    cut_response(8'h0E, sequence_number, 1, second_epoch);
    epoch_request(8'h0E, sequence_number, 1, second_epoch, second_epoch, status, arrived);
    wait_until(longint'($time) + 64'd2_000_000);
    reg_checks++;
    if (!arrived || status != 8'd0 || sys_soft_pulses != pulses + 1) begin
      $display("ERROR: retransmitted soft reset: arrived %0d status %0d, %0d pulses", arrived, status,
               sys_soft_pulses - pulses);
      reg_fails++;
    end
    epoch_request(8'h0E, sequence_number, 1, second_epoch, second_epoch, status, arrived);
    wait_until(longint'($time) + 64'd2_000_000);
    reg_checks++;
    if (!arrived || status != 8'd0 || sys_soft_pulses != pulses + 1) begin
      $display("ERROR: second retransmission of the soft reset: arrived %0d status %0d, %0d pulses", arrived,
               status, sys_soft_pulses - pulses);
      reg_fails++;
    end
    $display("tb: soft reset performed %0d times", sys_soft_pulses - pulses);
  endtask

  // murphi_reload_retransmit
  task automatic reload_retransmit();
    logic [31:0] first_epoch, second_epoch, write_sequence, reload_sequence, probe, value;
    logic [7:0]  status;
    bit          arrived;
    int          writes;

    query_epoch(first_epoch, arrived);
    writes = lane_control_writes;
    $display("tb: LANE_CONTROL write whose response is dropped, epoch %0d", first_epoch);
    net_payload[0] = 32'h0000_1001;
    net_payload[1] = 32'd1;
    net_payload[2] = 32'd1;
    net_sequence++;
    write_sequence = net_sequence;
    epoch_request(8'h02, write_sequence, 3, first_epoch, first_epoch, status, arrived);

    net_payload[0] = 32'd0;
    net_payload[1] = 32'd0;
    net_sequence++;
    reload_sequence = net_sequence;
    epoch_request(8'h0F, reload_sequence, 2, first_epoch, first_epoch, status, arrived);
    reg_checks++;
    if (!arrived || status != 8'd0) begin
      $display("ERROR: reload: arrived %0d status %0d", arrived, status);
      reg_fails++;
    end
    supervisor_pulse(first_epoch, second_epoch);

    // both old requests are refused under the new epoch
    net_payload[0] = 32'h0000_1001;
    net_payload[1] = 32'd1;
    net_payload[2] = 32'd1;
    epoch_request(8'h02, write_sequence, 3, first_epoch, second_epoch, status, arrived);
    $display("tb: retransmitted write answered with status %0d", status);
    reg_checks++;
    if (!arrived || status != 8'd1) begin
      $display("ERROR: retransmitted write: arrived %0d status %0d", arrived, status);
      reg_fails++;
    end
    net_payload[0] = 32'd0;
    net_payload[1] = 32'd0;
    epoch_request(8'h0F, reload_sequence, 2, first_epoch, second_epoch, status, arrived);
    $display("tb: retransmitted reload answered with status %0d", status);
    wait_until(longint'($time) + 64'd2_000_000);
    reg_checks++;
    if (!arrived || status != 8'd1 || reload_held()) begin
      $display("ERROR: retransmitted reload: arrived %0d status %0d hold %0d", arrived, status, reload_held());
      reg_fails++;
    end

    // the register was written once, keeps its value, and the epoch stays
    net_payload[0] = 32'h0000_1001;
    net_payload[1] = 32'd1;
    net_sequence++;
    epoch_request(8'h01, net_sequence, 2, second_epoch, second_epoch, status, arrived);
    value = got32(58);
    query_epoch(probe, arrived);
    reg_checks++;
    if (status != 8'd0 || value != 32'd1 || lane_control_writes != writes + 1 || probe != second_epoch) begin
      $display("ERROR: LANE_CONTROL %08h status %0d, %0d bus writes, epoch %0d after the refusals", value, status,
               lane_control_writes - writes, probe);
      reg_fails++;
    end
  endtask
