// Timebase load checks

  // Options of the load scenarios
  logic [31:0] set_from;
  int          set_count;
  longint      load_after;

  initial begin
    if (!$value$plusargs("set_from=%d", set_from)) set_from = '0;
    if (!$value$plusargs("set_count=%d", set_count)) set_count = 0;
    if (!$value$plusargs("load_after=%d", load_after)) load_after = -1;
  end

  // Count the frames of the named blocks and those with the no-set flag
  int set_frames [4];
  int noset_frames [4];

  function automatic void note_set_flag(int n, logic [31:0] block, int slot, logic [11:0] flags, bit crc_ok);
    if (set_count == 0 || !crc_ok || block - set_from >= 32'(set_count)) return;
    set_frames[n]++;
    if (flags[4]) begin
      noset_frames[n]++;
      if (noset_frames[n] <= 3)
        $display("ERROR: lane %0d block %0h slot %0d carries the no-set flag, flags %02h", n, block, slot,
                 flags[7:0]);
    end
  endfunction

  bit load_placed = 1'b0;

`ifndef TB_NETLIST
  // Note every load after the start with the BSN of the slot before it
  logic [47:0] slot_bsn_before;
  bit          slot_seen = 1'b0;

  always @(posedge dut.dsp_clk) begin
    if (dut.tb_strobe && load_after >= 0) begin
      if (dut.tb_load && slot_seen) begin
        $display("tb: load in the slot after BSN %0h takes the timebase to BSN %0h, testbench slot %.2f",
                 slot_bsn_before, dut.tb_bsn, real'(longint'($time) - origin) / real'(SLOT_PS));
        if (slot_bsn_before == 48'(load_after)) load_placed = 1'b1;
      end
      slot_bsn_before = dut.tb_bsn;
      slot_seen = 1'b1;
    end
  end
`endif

  // Judge the named blocks and the placement of the load
  task automatic check_loads();
    if (set_count > 0) begin
      for (int n = 0; n < 4; n++) begin
        if (set_frames[n] != 48 * set_count) begin
          $display("ERROR: lane %0d sent %0d good frames of blocks %0h to %0h, expected %0d", n, set_frames[n],
                   set_from, set_from + 32'(set_count - 1), 48 * set_count);
          errors++;
        end else if (noset_frames[n] != 0) begin
          $display("ERROR: lane %0d sent %0d of the %0d frames of blocks %0h to %0h with the no-set flag", n,
                   noset_frames[n], set_frames[n], set_from, set_from + 32'(set_count - 1));
          errors++;
        end else begin
          $display("tb: lane %0d sent all %0d frames of blocks %0h to %0h without the no-set flag", n,
                   set_frames[n], set_from, set_from + 32'(set_count - 1));
        end
      end
    end
    if (load_after >= 0) begin
`ifdef TB_NETLIST
      $display("ERROR: the load placement needs the RTL's timebase names, which a netlist does not keep");
      errors++;
`else
      if (!load_placed) begin
        $display("ERROR: no load was taken in the slot after BSN %0h", 48'(load_after));
        errors++;
      end
`endif
    end
  endtask
