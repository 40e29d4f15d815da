// Register bus crossing
module reg_crossing #(
  parameter int SLAVES = 7,
  parameter int RESPONSE_DELAY = 4
) (
  input  logic        sys_clk,
  input  logic        sys_rst,
  input  logic        req,
  input  logic        write,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic        err,
  output logic [31:0] rdata,

  input  logic        dsp_clk,
  input  logic        dsp_rst,
  output logic        rb_valid,
  output logic        rb_write,
  output logic [15:0] rb_addr,
  output logic [31:0] rb_wdata,
  input  logic [31:0] rb_rdata [SLAVES],
  input  logic        rb_busy
);

  localparam logic [13:0] TIMEOUT = 14'h3FFF;

  function automatic logic mapped(input logic [15:0] address);
    return address < 16'h021C || (address >= 16'h1000 && address < 16'h1400);
  endfunction

  // The toggles, their synchronizers, the held request and the response carry no reset. A reset
  // of either side must not toggle them, or the other side would see a request or an
  // acknowledge that was never made.
  // The initializers are the configuration values of these flops.
  /* verilator lint_off PROCASSINIT */
  logic        req_toggle = 1'b0;
  logic        hold_write = 1'b0;
  logic [15:0] hold_addr  = '0;
  logic [31:0] hold_wdata = '0;
  (* async_reg = "true" *) logic [1:0] ack_meta = '0;

  logic        ack_toggle = 1'b0;
  logic        resp_err   = 1'b1;
  logic [31:0] resp_rdata = '0;
  (* async_reg = "true" *) logic [1:0] req_meta = '0;
  logic        req_seen   = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // sys side
  typedef enum logic [1:0] {SYS_IDLE, SYS_WAIT, SYS_DONE} sys_state_t;

  sys_state_t  sys_state;
  logic [13:0] timer;
  logic        issued;
  logic        dsp_ready;
  logic        dsp_ready_sys;
  logic        outstanding;
  logic        issue_request;

  sync_bit ready_sync (.clk(sys_clk), .rst(sys_rst), .d(dsp_ready), .q(dsp_ready_sys));

  always_ff @(posedge sys_clk) ack_meta <= {ack_meta[0], ack_toggle};

  // A request waits while the dsp side is in reset or still owes an acknowledge from before a
  // timeout, so that it runs once the dsp side is back. The timeout covers the whole wait.
  assign outstanding   = req_toggle ^ ack_meta[1];
  assign issue_request = sys_state == SYS_WAIT && !issued && dsp_ready_sys && !outstanding;

  // hold the request until it is acknowledged
  always_ff @(posedge sys_clk) begin
    if (issue_request) begin
      req_toggle <= ~req_toggle;
      hold_write <= write;
      hold_addr  <= addr;
      hold_wdata <= wdata;
    end
  end

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      sys_state <= SYS_IDLE;
      timer     <= '0;
      issued    <= 1'b0;
      ack       <= 1'b0;
      err       <= 1'b0;
      rdata     <= '0;
    end else begin
      case (sys_state)
        SYS_IDLE: begin
          timer  <= '0;
          issued <= 1'b0;
          if (req) sys_state <= SYS_WAIT;
        end

        SYS_WAIT: begin
          timer <= timer + 14'd1;
          if (issue_request) issued <= 1'b1;
          if (timer == TIMEOUT) begin
            sys_state <= SYS_DONE;
            ack       <= 1'b1;
            err       <= 1'b1;
            rdata     <= '0;
          end else if (issued && !outstanding) begin
            sys_state <= SYS_DONE;
            ack       <= 1'b1;
            err       <= resp_err;
            rdata     <= resp_rdata;
          end
        end

        default: begin
          if (!req) begin
            sys_state <= SYS_IDLE;
            ack       <= 1'b0;
            err       <= 1'b0;
            rdata     <= '0;
          end
        end
      endcase
    end
  end

  // dsp side
  // Each slave sits behind a register slice in each direction, so its registered read data
  // reaches this side two cycles after its own response cycle. The OR of all slaves is
  // registered once more, and the response is collected RESPONSE_DELAY cycles after rb_valid.
  logic                      take;
  logic                      issuing;
  logic                      collect;
  logic [RESPONSE_DELAY-1:0] in_flight;
  logic [31:0]               rdata_any;
  logic [31:0]               rdata_joined;

  always_ff @(posedge dsp_clk) req_meta <= {req_meta[0], req_toggle};

  always_ff @(posedge dsp_clk or posedge dsp_rst) begin
    if (dsp_rst) dsp_ready <= 1'b0;
    else         dsp_ready <= 1'b1;
  end

  // take a new request once the bus and the engine are free
  assign take    = dsp_ready && req_meta[1] != req_seen && !rb_busy && !issuing && !rb_valid &&
                   in_flight == '0;
  assign collect = in_flight[RESPONSE_DELAY-1];

  // While dsp_ready is low the side tracks the request toggle and answers any open request with
  // an error, so a request that meets a reset is never executed after it. The sys side issues
  // no request while it sees the reset, which leaves only those of the synchronizer's delay.
  always_ff @(posedge dsp_clk) begin
    if (!dsp_ready) begin
      req_seen   <= req_meta[1];
      ack_toggle <= req_meta[1];
      resp_err   <= 1'b1;
      resp_rdata <= '0;
    end else begin
      if (take) req_seen <= req_meta[1];
      if (collect) begin
        ack_toggle <= ~ack_toggle;
        resp_err   <= !mapped(rb_addr);
        resp_rdata <= rdata_joined;
      end
    end
  end

  // The address, write flag and data lead rb_valid by one cycle, so that every slave can
  // register its decode and read multiplexer from the address before the request arrives.
  always_ff @(posedge dsp_clk or posedge dsp_rst) begin
    if (dsp_rst) begin
      issuing   <= 1'b0;
      rb_valid  <= 1'b0;
      in_flight <= '0;
    end else begin
      issuing   <= take;
      rb_valid  <= issuing;
      in_flight <= {in_flight[RESPONSE_DELAY-2:0], rb_valid};
    end
  end

  // The address stays put until the next request, which the response also reads.
  always_ff @(posedge dsp_clk) begin
    if (take) begin
      rb_write <= hold_write;
      rb_addr  <= hold_addr;
      rb_wdata <= hold_wdata;
    end
  end

  // combine the slaves
  always_comb begin
    rdata_any = '0;
    for (int n = 0; n < SLAVES; n++) rdata_any |= rb_rdata[n];
  end

  always_ff @(posedge dsp_clk) rdata_joined <= rdata_any;

endmodule
