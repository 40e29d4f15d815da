// SDR SDRAM model, 64 bits wide
module sdram_model #(
  parameter real CLOCK_NS   = 8.0,
  parameter real T_RCD_NS   = 20.0,
  parameter real T_RP_NS    = 20.0,
  parameter real T_RAS_NS   = 42.0,
  parameter real T_RC_NS    = 60.0,
  parameter real T_RFC_NS   = 70.0,
  parameter real T_RRD_NS   = 14.0,
  parameter real T_WR_NS    = 15.0,
  parameter int  T_MRD_CK   = 2,
  parameter real T_REFI_NS  = 7812.5,
  parameter real T_POWER_NS = 100000.0,
  parameter int  INIT_REFRESHES = 2,
  parameter int  CAS_LATENCY = 3,
  parameter int  BURST = 8,
  parameter real T_AC_NS    = 5.4,
  parameter real T_OH_NS    = 3.0,
  parameter real T_IS_NS    = 1.5,
  parameter real T_IH_NS    = 0.8,
  parameter real CLOCK_PATH_NS  = 3.35,
  parameter real OUTPUT_PATH_NS = 3.62,
  parameter real INPUT_PATH_NS  = 1.545
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [7:0]  dqm,
  input  logic [63:0] dq_in,
  input  logic        dq_in_oe,
  output logic [63:0] dq_out,
  output logic        dq_oe
);

  localparam longint NEVER = -1000000;

  // Move the pins to the SDRAM's side of the board
  // clk, the commands and the write data are the device's register outputs, and dq_out is what
  // reaches its input register, so the board and I/O cell delays of the timing budget sit here.
  wire        clock;
  wire        cke_in, cs_n_in, ras_n_in, cas_n_in, we_n_in, write_oe;
  wire [1:0]  ba_in;
  wire [12:0] a_in;
  wire [7:0]  dqm_in;
  wire [63:0] write_data;

  assign #(CLOCK_PATH_NS * 1ns)  clock = clk;
  assign #(OUTPUT_PATH_NS * 1ns) {cke_in, cs_n_in, ras_n_in, cas_n_in, we_n_in, ba_in, a_in, dqm_in} =
                                 {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm};
  assign #(OUTPUT_PATH_NS * 1ns) {write_oe, write_data} = {dq_in_oe, dq_in};

  logic [63:0] memory [logic [24:0]];

  int     errors = 0;
  int     commands = 0;
  int     refreshes = 0;
  longint cycle = 0;

  // bank and device state
  logic        bank_active [4];
  logic [12:0] bank_row [4];
  longint      last_activate [4];
  longint      last_precharge [4];
  longint      last_write_data [4];
  longint      last_activate_any = NEVER;
  longint      last_precharge_any = NEVER;
  longint      last_refresh = NEVER;
  longint      last_mode = NEVER;
  longint      refresh_reference = NEVER;
  logic        mode_set = 1'b0;
  logic        powered_up = 1'b0;
  int          init_refreshes = 0;
  logic        cke_seen_low = 1'b0;

  // read data as presented at each clock edge, before the access and hold times
  logic [63:0] presented;
  logic        presented_oe;

  // bursts in flight
  longint      write_until = NEVER;
  longint      read_until = NEVER;
  logic [1:0]  write_bank;
  logic [12:0] write_row;
  logic [9:0]  write_column;
  longint      write_start;
  logic [24:0] read_address [$];
  longint      read_cycle [$];

  initial begin
    for (int b = 0; b < 4; b++) begin
      bank_active[b]     = 1'b0;
      bank_row[b]        = '0;
      last_activate[b]   = NEVER;
      last_precharge[b]  = NEVER;
      last_write_data[b] = NEVER;
    end
    presented    = '0;
    presented_oe = 1'b0;
  end

  function automatic real since(longint then);
    return real'(cycle - then) * CLOCK_NS;
  endfunction

  task automatic violation(string text);
    errors++;
    $display("%t sdram_model: ERROR %s", $time, text);
  endtask

  function automatic logic [24:0] address(logic [12:0] row, logic [1:0] bank, logic [9:0] column);
    return {row, bank, column};
  endfunction

  function automatic logic [9:0] burst_column(logic [9:0] start, int beat);
    return {start[9:3], 3'(start[2:0] + beat)};
  endfunction

  function automatic logic all_idle();
    return !(bank_active[0] || bank_active[1] || bank_active[2] || bank_active[3]);
  endfunction

  always @(posedge clock) begin
    logic [3:0] command;
    cycle++;
    command = {cs_n_in, ras_n_in, cas_n_in, we_n_in};

    // take write data for a burst in progress, which a low CKE suspends
    if (cke_in && cycle <= write_until) begin
      if (!write_oe) violation("write data beat without the controller driving dq");
      for (int i = 0; i < 8; i++)
        if (!dqm_in[i]) begin
          logic [24:0] where;
          where = address(write_row, write_bank, burst_column(write_column, int'(cycle - write_start)));
          if (!memory.exists(where)) memory[where] = 'x;
          memory[where][8*i +: 8] = write_data[8*i +: 8];
        end
    end

    // check the bus for two drivers
    if (driving && write_oe) violation("controller and SDRAM drive dq together");

    // check the refresh interval while the clock is enabled
    if (!cke_in) begin
      if (mode_set && !cke_seen_low) begin
        cke_seen_low = 1'b1;
        memory.delete();
        $display("%t sdram_model: CKE low, refresh stops and the contents are discarded", $time);
      end
    end else if (mode_set && !cke_seen_low && since(refresh_reference) > T_REFI_NS) begin
      violation($sformatf("no refresh for %0.1f ns", since(refresh_reference)));
      refresh_reference = cycle;
    end

    if (cke_in && !cs_n_in && command != 4'b0111) begin
      commands++;
      if (!powered_up) begin
        if (real'(cycle) * CLOCK_NS < T_POWER_NS) violation("command before the power-up wait");
        if (command != 4'b0010 || !a_in[10]) violation("first command is not PRECHARGE ALL");
        powered_up = 1'b1;
      end
      if (last_mode != NEVER && cycle - last_mode < T_MRD_CK) violation("command within tMRD");
      if (cycle <= write_until && command != 4'b0100) violation("command during a write burst");

      case (command)
        // ACTIVE
        4'b0011: begin
          if (!mode_set) violation("ACTIVE before the mode register is loaded");
          if (bank_active[ba_in]) violation($sformatf("ACTIVE to open bank %0d", ba_in));
          if (since(last_precharge[ba_in]) < T_RP_NS) violation("tRP before ACTIVE");
          if (since(last_activate[ba_in]) < T_RC_NS) violation("tRC");
          if (since(last_activate_any) < T_RRD_NS) violation("tRRD");
          if (since(last_refresh) < T_RFC_NS) violation("tRFC before ACTIVE");
          bank_active[ba_in]   = 1'b1;
          bank_row[ba_in]      = a_in;
          last_activate[ba_in] = cycle;
          last_activate_any = cycle;
        end

        // READ and WRITE, burst of eight, no auto precharge
        4'b0101, 4'b0100: begin
          if (!bank_active[ba_in]) violation($sformatf("READ or WRITE to closed bank %0d", ba_in));
          if (since(last_activate[ba_in]) < T_RCD_NS) violation("tRCD");
          if (a_in[10]) violation("auto precharge is not expected");
          if (cycle <= write_until || cycle <= read_until) violation("burst interrupted");
          if (command == 4'b0100) begin
            if (cycle <= read_until + 1) violation("WRITE too soon after READ data");
            write_start     = cycle;
            write_until     = cycle + BURST - 1;
            write_bank      = ba_in;
            write_row       = bank_row[ba_in];
            write_column    = a_in[9:0];
            last_write_data[ba_in] = write_until;
            // the first beat is taken with the command
            if (!write_oe) violation("write data beat without the controller driving dq");
            for (int i = 0; i < 8; i++)
              if (!dqm_in[i]) begin
                logic [24:0] where;
                where = address(write_row, write_bank, write_column);
                if (!memory.exists(where)) memory[where] = 'x;
                memory[where][8*i +: 8] = write_data[8*i +: 8];
              end
          end else begin
            read_until = cycle + CAS_LATENCY + BURST - 1;
            for (int beat = 0; beat < BURST; beat++) begin
              read_address.push_back(address(bank_row[ba_in], ba_in, burst_column(a_in[9:0], beat)));
              read_cycle.push_back(cycle + CAS_LATENCY - 1 + beat);
            end
          end
        end

        // PRECHARGE, one bank or all
        4'b0010: begin
          for (int b = 0; b < 4; b++)
            if (a_in[10] || b == int'(ba_in)) begin
              if (bank_active[b] && since(last_activate[b]) < T_RAS_NS) violation("tRAS");
              if (since(last_write_data[b]) < T_WR_NS) violation("tWR");
              bank_active[b]    = 1'b0;
              last_precharge[b] = cycle;
            end
          last_precharge_any = cycle;
        end

        // AUTO REFRESH
        4'b0001: begin
          if (!all_idle()) violation("REFRESH with a bank open");
          if (since(last_precharge_any) < T_RP_NS) violation("tRP before REFRESH");
          if (since(last_refresh) < T_RFC_NS) violation("tRFC between refreshes");
          last_refresh      = cycle;
          refresh_reference = cycle;
          refreshes++;
          if (!mode_set) init_refreshes++;
        end

        // LOAD MODE REGISTER
        4'b0000: begin
          if (!all_idle()) violation("LOAD MODE with a bank open");
          if (since(last_precharge_any) < T_RP_NS) violation("tRP before LOAD MODE");
          if (since(last_refresh) < T_RFC_NS) violation("tRFC before LOAD MODE");
          if (!mode_set && init_refreshes < INIT_REFRESHES) violation("too few refreshes before LOAD MODE");
          if (a_in[2:0] != 3'd3 || a_in[3] || a_in[6:4] != 3'(CAS_LATENCY) || a_in[9] || ba_in != 0)
            violation($sformatf("mode word 0x%0h is not burst 8, sequential, CL %0d", a_in, CAS_LATENCY));
          mode_set          = 1'b1;
          last_mode         = cycle;
          if (cke_seen_low || refresh_reference == NEVER) refresh_reference = cycle;
          cke_seen_low      = 1'b0;
        end

        default: violation($sformatf("unknown command %b", command));
      endcase
    end

    // present the beat of the next edge, which the CAS latency counts to
    presented_oe <= 1'b0;
    while (read_cycle.size() > 0 && read_cycle[0] < cycle) begin
      void'(read_cycle.pop_front());
      void'(read_address.pop_front());
    end
    if (read_cycle.size() > 0 && read_cycle[0] == cycle) begin
      presented_oe <= 1'b1;
      presented    <= memory.exists(read_address[0]) ? memory[read_address[0]] : 'x;
    end
  end

  // Drive each beat from tAC after the edge before it until tOH after its own edge
  // Between the two, while an old beat has gone and the new one is not yet valid, dq is unknown.
  wire [64:0] access_copy, hold_copy, at_pins;
  wire        driving;

  assign #(T_AC_NS * 1ns) access_copy = {presented_oe, presented};
  assign #(T_OH_NS * 1ns) hold_copy   = {presented_oe, presented};
  assign at_pins = access_copy === hold_copy ? access_copy : {access_copy[64] | hold_copy[64], 64'bx};
  assign driving = at_pins[64];

  assign #(INPUT_PATH_NS * 1ns) {dq_oe, dq_out} = at_pins;

  // check setup and hold at the SDRAM pins while the clock is enabled
  realtime last_edge = -1.0e9;
  realtime last_change = -1.0e9;
  int      setup_hold_errors = 0;

  always @(posedge clock) begin
    if (cke_in && $realtime - last_change < T_IS_NS * 1ns) begin
      setup_hold_errors++;
      violation($sformatf("input setup %0.2f ns before the clock", ($realtime - last_change) / 1ns));
    end
    last_edge = $realtime;
  end

  task automatic input_changed();
    if (cke_in && $realtime - last_edge < T_IH_NS * 1ns) begin
      setup_hold_errors++;
      violation($sformatf("input hold %0.2f ns after the clock", ($realtime - last_edge) / 1ns));
    end
    last_change = $realtime;
  endtask

  always @(cs_n_in, ras_n_in, cas_n_in, we_n_in, ba_in, a_in, dqm_in) input_changed();
  always @(write_data) if (write_oe) input_changed();

endmodule
