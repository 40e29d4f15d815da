// SDR SDRAM controller
module sdram_ctrl #(
  parameter int INIT_WAIT        = 25000,
  parameter int INIT_REFRESHES   = 8,
  parameter int REFRESH_INTERVAL = 900,
  parameter int T_RCD            = 3,
  parameter int T_RP             = 3,
  parameter int T_RAS            = 6,
  parameter int T_RC             = 8,
  parameter int T_RFC            = 9,
  parameter int T_WR             = 2,
  parameter int T_MRD            = 2,
  parameter int CAS_LATENCY      = 3,
  parameter int READ_CAPTURE     = 5 + CAS_LATENCY
) (
  input  logic        clk,
  input  logic        rst,
  output logic        ready,

  // writes of 1 to 16 words at any address, data two cycles after ram_word
  input  logic        wr_req,
  input  logic [24:0] wr_addr,
  input  logic [4:0]  wr_length,
  output logic        wr_done,
  output logic [3:0]  ram_word,
  input  logic [63:0] ram_data,

  // single-word reads
  input  logic        rd_go,
  input  logic [24:0] rd_addr,
  output logic        rd_done,
  output logic [63:0] rd_data,

  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_ba,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic        sdram_cke,
  output logic [7:0]  sdram_dqm,
  output logic [63:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [63:0] sdram_dq_in
);

  localparam logic [3:0] CMD_NOP     = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE  = 4'b0011;
  localparam logic [3:0] CMD_READ    = 4'b0101;
  localparam logic [3:0] CMD_WRITE   = 4'b0100;
  localparam logic [3:0] CMD_PRE     = 4'b0010;
  localparam logic [3:0] CMD_REFRESH = 4'b0001;
  localparam logic [3:0] CMD_MODE    = 4'b0000;

  // burst length 8, sequential, CAS latency 3, burst writes
  localparam logic [12:0] MODE_WORD  = 13'h033;
  localparam int BURST = 8;

  typedef enum logic [3:0] {
    S_POWER, S_INIT_PRE, S_INIT_REFRESH, S_INIT_MODE, S_INIT_DONE,
    S_IDLE, S_DECIDE, S_PRE, S_REFRESH, S_ACTIVE, S_WRITE, S_READ, S_READ_WAIT
  } state_t;

  typedef enum logic [1:0] {OP_REFRESH, OP_WRITE, OP_READ} op_t;

  state_t      state;
  op_t         op;
  logic [14:0] power_count;
  logic [3:0]  init_count;
  logic [2:0]  beat;
  logic [2:0]  skip;
  logic [4:0]  left, left_after;
  logic [3:0]  next_word;
  logic [3:0]  row_wait, rw_wait, pre_wait;
  logic        row_ready, rw_ready, pre_ready;
  logic [9:0]  refresh_count;
  logic        refresh_due;
  logic        open_valid;
  logic [1:0]  open_bank;
  logic [12:0] open_row;
  logic [24:0] target;
  logic        read_pending;

  // issue stage, three cycles ahead of the pins to match the record RAM
  logic [3:0]  cmd0, cmd1, cmd2;
  logic [12:0] a0, a1, a2;
  logic [1:0]  ba0, ba1, ba2;
  logic        oe0, oe1, oe2;
  logic [7:0]  dqm0, dqm1, dqm2;
  logic        cke0;
  logic [READ_CAPTURE:1] read_marker;

  logic [1:0]  target_bank;
  logic [12:0] target_row;
  logic [24:0] request_addr;
  logic        row_hit;

  assign target_row   = target[24:12];
  assign target_bank  = target[11:10];
  assign request_addr = wr_req ? wr_addr : rd_addr;
  assign left_after   = skip == 0 && left != 0 ? left - 1'b1 : left;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= S_POWER;
      op            <= OP_REFRESH;
      power_count   <= '0;
      init_count    <= '0;
      beat          <= '0;
      skip          <= '0;
      left          <= '0;
      next_word     <= '0;
      row_wait      <= '0;
      rw_wait       <= '0;
      pre_wait      <= '0;
      row_ready     <= 1'b1;
      rw_ready      <= 1'b1;
      pre_ready     <= 1'b1;
      refresh_count <= '0;
      refresh_due   <= 1'b0;
      open_valid    <= 1'b0;
      row_hit       <= 1'b0;
      read_pending  <= 1'b0;
      ready         <= 1'b0;
      cmd0          <= CMD_NOP;
      a0            <= '0;
      ba0           <= '0;
      oe0           <= 1'b0;
      dqm0          <= '0;
      cke0          <= 1'b0;
      ram_word      <= '0;
      wr_done       <= 1'b0;
    end else begin
      cmd0     <= CMD_NOP;
      oe0      <= 1'b0;
      dqm0     <= '0;
      wr_done  <= 1'b0;

      // count down the command spacing, with a registered zero flag for each counter
      if (!row_ready) begin
        row_wait  <= row_wait - 1'b1;
        row_ready <= row_wait == 4'd1;
      end
      if (!rw_ready) begin
        rw_wait  <= rw_wait - 1'b1;
        rw_ready <= rw_wait == 4'd1;
      end
      if (!pre_ready) begin
        pre_wait  <= pre_wait - 1'b1;
        pre_ready <= pre_wait == 4'd1;
      end

      // count the refresh interval from the last refresh
      if (ready && !refresh_due) begin
        if (refresh_count == 10'(REFRESH_INTERVAL - 1)) refresh_due <= 1'b1;
        else refresh_count <= refresh_count + 1'b1;
      end

      if (rd_go) read_pending <= 1'b1;

      // compare the next request with the open row
      row_hit <= open_valid && open_bank == request_addr[11:10] && open_row == request_addr[24:12];

      case (state)
        // hold NOP for the power-up wait, raising CKE half way
        S_POWER: begin
          power_count <= power_count + 1'b1;
          if (power_count == 15'(INIT_WAIT / 2)) cke0 <= 1'b1;
          if (power_count == 15'(INIT_WAIT - 1)) state <= S_INIT_PRE;
        end

        S_INIT_PRE: begin
          cmd0      <= CMD_PRE;
          a0        <= 13'h0400;
          row_wait  <= 4'(T_RP - 1);
          row_ready <= T_RP == 1;
          state     <= S_INIT_REFRESH;
        end

        S_INIT_REFRESH:
          if (row_ready) begin
            cmd0       <= CMD_REFRESH;
            row_wait   <= 4'(T_RFC - 1);
            row_ready  <= T_RFC == 1;
            init_count <= init_count + 1'b1;
            if (init_count == 4'(INIT_REFRESHES - 1)) state <= S_INIT_MODE;
          end

        S_INIT_MODE:
          if (row_ready) begin
            cmd0      <= CMD_MODE;
            a0        <= MODE_WORD;
            ba0       <= '0;
            row_wait  <= 4'(T_MRD - 1);
            row_ready <= T_MRD == 1;
            rw_wait   <= 4'(T_MRD - 1);
            rw_ready  <= T_MRD == 1;
            pre_wait  <= 4'(T_MRD - 1);
            pre_ready <= T_MRD == 1;
            state     <= S_INIT_DONE;
          end

        S_INIT_DONE:
          if (row_ready) begin
            ready <= 1'b1;
            state <= S_IDLE;
          end

        // Choose refresh, then a record write, then a read
        // next_word is cleared in every idle cycle rather than when a request is taken. Its flops
        // sit by the record RAM, and a request term in their enable ran from the writer to the
        // controller and back across the die.
        S_IDLE: begin
          next_word <= '0;
          if (refresh_due) begin
            op    <= OP_REFRESH;
            state <= open_valid ? S_PRE : S_REFRESH;
          end else if ((wr_req && !wr_done) || read_pending) begin
            op    <= wr_req ? OP_WRITE : OP_READ;
            beat  <= '0;
            skip  <= wr_addr[2:0];
            left  <= wr_length;
            state <= S_DECIDE;
          end
        end

        // keep the open row when it holds the target
        S_DECIDE:
          if (row_hit)
            state <= op == OP_WRITE ? S_WRITE : S_READ;
          else
            state <= open_valid ? S_PRE : S_ACTIVE;

        S_PRE:
          if (pre_ready) begin
            cmd0       <= CMD_PRE;
            a0         <= 13'h0400;
            row_wait   <= 4'(T_RP - 1);
            row_ready  <= T_RP == 1;
            open_valid <= 1'b0;
            state      <= op == OP_REFRESH ? S_REFRESH : S_ACTIVE;
          end

        S_REFRESH:
          if (row_ready) begin
            cmd0          <= CMD_REFRESH;
            row_wait      <= 4'(T_RFC - 1);
            row_ready     <= T_RFC == 1;
            refresh_due   <= 1'b0;
            refresh_count <= '0;
            state         <= S_IDLE;
          end

        S_ACTIVE:
          if (row_ready) begin
            cmd0       <= CMD_ACTIVE;
            a0         <= target_row;
            ba0        <= target_bank;
            row_wait   <= 4'(T_RC - 1);
            row_ready  <= T_RC == 1;
            rw_wait    <= 4'(T_RCD - 1);
            rw_ready   <= T_RCD == 1;
            pre_wait   <= 4'(T_RAS - 1);
            pre_ready  <= T_RAS == 1;
            open_valid <= 1'b1;
            state      <= op == OP_WRITE ? S_WRITE : S_READ;
          end

        // Stream the span in aligned bursts of eight, masking the beats outside it
        // A burst never crosses a row. When the next one starts a new row, that row is opened first.
        S_WRITE:
          if (beat != 0 || rw_ready) begin
            oe0  <= 1'b1;
            beat <= beat + 1'b1;
            if (beat == 0) begin
              cmd0      <= CMD_WRITE;
              a0        <= {3'b000, target[9:3], 3'b000};
              ba0       <= target_bank;
              rw_wait   <= 4'(BURST - 1);
              rw_ready  <= BURST == 1;
              pre_wait  <= 4'(BURST - 2 + T_WR);
              pre_ready <= 1'b0;
            end
            if (skip != 0) begin
              skip <= skip - 1'b1;
              dqm0 <= '1;
            end else if (left != 0) begin
              ram_word  <= next_word;
              next_word <= next_word + 1'b1;
              left      <= left - 1'b1;
            end else begin
              dqm0 <= '1;
            end
            if (beat == 3'(BURST - 1)) begin
              if (left_after == 0) begin
                wr_done <= 1'b1;
                state   <= S_IDLE;
              end else if (target[9:3] == '1) begin
                state <= S_PRE;
              end
            end
          end

        S_READ:
          if (rw_ready) begin
            cmd0         <= CMD_READ;
            a0           <= {3'b000, target[9:0]};
            ba0          <= target_bank;
            rw_wait      <= 4'(CAS_LATENCY + BURST);
            rw_ready     <= 1'b0;
            pre_wait     <= 4'(CAS_LATENCY + BURST);
            pre_ready    <= 1'b0;
            read_pending <= 1'b0;
            state        <= S_READ_WAIT;
          end

        S_READ_WAIT:
          if (read_marker[READ_CAPTURE]) state <= S_IDLE;

        default: state <= S_IDLE;
      endcase
    end
  end

  // hold the request address and the open row, valid only with their state and open_valid
  always_ff @(posedge clk) begin
    if (state == S_IDLE && !refresh_due && ((wr_req && !wr_done) || read_pending)) target <= request_addr;
    if (state == S_WRITE && beat == 3'(BURST - 1)) target[24:3] <= target[24:3] + 1'b1;
    if (state == S_ACTIVE && row_ready) begin
      open_bank <= target_bank;
      open_row  <= target_row;
    end
  end

  // delay the issue stage to the pins
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cmd1        <= CMD_NOP;
      cmd2        <= CMD_NOP;
      a1          <= '0;
      a2          <= '0;
      ba1         <= '0;
      ba2         <= '0;
      oe1         <= 1'b0;
      oe2         <= 1'b0;
      dqm1        <= '1;
      dqm2        <= '1;
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= CMD_NOP;
      sdram_a     <= '0;
      sdram_ba    <= '0;
      sdram_cke   <= 1'b0;
      sdram_dqm   <= '1;
      sdram_dq_oe <= 1'b0;
    end else begin
      cmd1 <= cmd0;
      cmd2 <= cmd1;
      a1   <= a0;
      a2   <= a1;
      ba1  <= ba0;
      ba2  <= ba1;
      oe1  <= oe0;
      oe2  <= oe1;
      dqm1 <= dqm0;
      dqm2 <= dqm1;
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= cmd2;
      sdram_a     <= a2;
      sdram_ba    <= ba2;
      sdram_cke   <= cke0;
      sdram_dqm   <= ready ? dqm2 : 8'hFF;
      sdram_dq_oe <= oe2;
    end
  end

  always_ff @(posedge clk) sdram_dq_out <= ram_data;

  // capture read data at the fixed CAS latency
  logic [63:0] dq_in_reg;

  always_ff @(posedge clk) dq_in_reg <= sdram_dq_in;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_marker <= '0;
      rd_done     <= 1'b0;
    end else begin
      read_marker <= {read_marker[READ_CAPTURE-1:1], state == S_READ && rw_ready};
      rd_done     <= read_marker[READ_CAPTURE];
    end
  end

  always_ff @(posedge clk) begin
    if (read_marker[READ_CAPTURE]) rd_data <= dq_in_reg;
  end

endmodule
