// Link lead and BSN wrap checks

  localparam int OP_LINK_LEAD = 50;

  // Options of the lead and wrap scenarios
  int          start_latency;
  int          follow;
  logic [31:0] full_from;
  int          full_count;

  initial begin
    if (!$value$plusargs("align_latency=%d", start_latency)) start_latency = 8;
    if (!$value$plusargs("follow=%d", follow)) follow = 0;
    if (!$value$plusargs("full_from=%d", full_from)) full_from = '0;
    if (!$value$plusargs("full_count=%d", full_count)) full_count = 0;
  end

  // Count the frames compared in full in the named blocks
  int range_full [4];

  function automatic void note_full_frame(int n, logic [31:0] block);
    if (full_count > 0 && block - full_from < 32'(full_count)) range_full[n]++;
  endfunction

  bit          timebase_started = 1'b0;
  bit          started_on_link0 = 1'b0;
  int          load_moves = 0;
  int          lead_checks = 0;
  logic [47:0] bsn_before;

`ifndef TB_NETLIST
  // Note the timebase start and every later load
  always @(posedge dut.dsp_clk) begin
    if (dut.tb_strobe && (follow != 0 || full_count > 0)) begin
      if (!timebase_started) begin
        timebase_started = 1'b1;
        started_on_link0 = dut.link_up[0] && !dut.link_up[1] &&
                           dut.tb_bsn[31:0] == dut.head_bsn[0] - 32'(start_latency);
        $display("tb: timebase started at BSN %0h with links %b up, link 0 head %0h, testbench slot %.2f",
                 dut.tb_bsn, dut.link_up, dut.head_bsn[0], real'(longint'($time) - origin) / real'(SLOT_PS));
      end else if (dut.tb_load) begin
        $display("tb: load takes the timebase to BSN %0h, %0d slots from where it was going",
                 dut.tb_bsn, $signed(dut.tb_bsn - bsn_before - 48'd1));
        if (dut.tb_bsn != bsn_before + 48'd1) load_moves++;
      end
      bsn_before = dut.tb_bsn;
    end
  end

  function automatic int frames_held(int n);
    case (n)
      0: return int'(7'(dut.lane_slice[0].rx.write_seen - dut.lane_slice[0].rx.read_count));
      1: return int'(7'(dut.lane_slice[1].rx.write_seen - dut.lane_slice[1].rx.read_count));
      2: return int'(7'(dut.lane_slice[2].rx.write_seen - dut.lane_slice[2].rx.read_count));
      default: return int'(7'(dut.lane_slice[3].rx.write_seen - dut.lane_slice[3].rx.read_count));
    endcase
  endfunction

  // Measure how many frames link n holds beyond link 0, in the middle of eight slots
  // A lead of k samples and a fraction shows as k or k + 1 frames, depending on the point in the slot.
  task automatic measure_lead(input int n, input int hundredths);
    int base, extra, low, high, base_low, base_high;
    low = 99;
    high = -99;
    base_low = 99;
    base_high = -99;
    for (int k = 0; k < 8; k++) begin
      do @(posedge dut.dsp_clk); while (!dut.tb_strobe);
      repeat (56) @(posedge dut.dsp_clk);
      base = frames_held(0);
      extra = frames_held(n) - base;
      low = extra < low ? extra : low;
      high = extra > high ? extra : high;
      base_low = base < base_low ? base : base_low;
      base_high = base > base_high ? base : base_high;
    end
    lead_checks++;
    $display("tb: link %0d set %0d.%02d samples ahead holds %0d to %0d frames more than link 0, which holds %0d to %0d",
             n, hundredths / 100, hundredths % 100, low, high, base_low, base_high);
    if (low < hundredths / 100 || high > (hundredths + 99) / 100) begin
      $display("ERROR: link %0d holds %0d to %0d frames more than link 0, not the lead of %0d.%02d samples",
               n, low, high, hundredths / 100, hundredths % 100);
      errors++;
    end
    if (base_low != start_latency + 1 || base_high != start_latency + 1) begin
      $display("ERROR: link 0 holds %0d to %0d frames in mid-slot, not ALIGN_LATENCY + 1 = %0d",
               base_low, base_high, start_latency + 1);
      errors++;
    end
  endtask
`else
  task automatic measure_lead(input int n, input int hundredths);
    $display("ERROR: the lead of link %0d needs the RTL's FIFO counts, which a netlist does not keep", n);
    errors++;
  endtask
`endif

  // Judge the named blocks, the start on link 0 and the leads
  task automatic check_lane_cases();
    if (full_count > 0) begin
      for (int n = 0; n < 4; n++) begin
        if (range_full[n] != 48 * full_count) begin
          $display("ERROR: lane %0d compared %0d of the %0d frames of blocks %0h to %0h in full", n,
                   range_full[n], 48 * full_count, full_from, full_from + 32'(full_count - 1));
          errors++;
        end else begin
          $display("tb: lane %0d compared all %0d frames of blocks %0h to %0h in full", n, range_full[n],
                   full_from, full_from + 32'(full_count - 1));
        end
      end
    end
    if (follow != 0) begin
      if (!timebase_started) begin
        $display("ERROR: the timebase start was not seen, the start check did not run");
        errors++;
      end else if (!started_on_link0) begin
        $display("ERROR: the timebase did not start on link 0 alone at ALIGN_LATENCY %0d", start_latency);
        errors++;
      end
      if (load_moves != 0) begin
        $display("ERROR: a load moved the timebase away from the auto-start, so the leads are not measured from it");
        errors++;
      end
      if (lead_checks == 0) begin
        $display("ERROR: no lead was measured");
        errors++;
      end
    end
  endtask
