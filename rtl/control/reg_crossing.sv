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
  output logic        late_ack,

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

  // Every request passes four one-bit tags in turn: the sys side offers it (req_tag), the dsp
  // side claims it once the bus is free (claim_tag), the sys side grants or withdraws it
  // (decision_tag with hold_go), and the dsp side closes it (ack_tag). Each tag is set equal to
  // the one before it, so a stale tag never matches the next request.
  // The tags, their synchronizers, the held request and the response carry no reset. A reset
  // of either side must not move them, or the other side would see a step that was never made.
  // The initializers are the configuration values of these flops.
  // The tags, hold_go and the dsp flops that read hold_go are kept by name, because the
  // clock-crossing check matches them by name and synthesis would otherwise rename their nets.
  /* verilator lint_off PROCASSINIT */
  (* keep *) logic req_tag      = 1'b0;
  (* keep *) logic decision_tag = 1'b0;
  (* keep *) logic hold_go      = 1'b0;
  logic        hold_write   = 1'b0;
  logic [15:0] hold_addr    = '0;
  logic [31:0] hold_wdata   = '0;
  (* async_reg = "true" *) logic [1:0] claim_meta = '0;
  (* async_reg = "true" *) logic [1:0] ack_meta   = '0;

  (* keep *) logic claim_tag = 1'b0;
  (* keep *) logic ack_tag   = 1'b0;
  logic        resp_err   = 1'b1;
  logic [31:0] resp_rdata = '0;
  (* async_reg = "true" *) logic [1:0] req_meta      = '0;
  (* async_reg = "true" *) logic [1:0] decision_meta = '0;
  /* verilator lint_on PROCASSINIT */

  // sys side
  typedef enum logic [1:0] {SYS_IDLE, SYS_WAIT, SYS_DONE} sys_state_t;

  sys_state_t  sys_state;
  logic [13:0] timer;
  logic        issued;
  logic        granted;
  logic        dsp_ready;
  logic        dsp_ready_sys;
  logic        open_request;
  logic        decision_owed;
  logic        grant;
  logic        issue_request;

  sync_bit ready_sync (.clk(sys_clk), .rst(sys_rst), .d(dsp_ready), .q(dsp_ready_sys));

  always_ff @(posedge sys_clk) begin
    claim_meta <= {claim_meta[0], claim_tag};
    ack_meta   <= {ack_meta[0], ack_tag};
  end

  // One request is open at a time. A new one is offered only once the last has been closed,
  // and only while the dsp side is out of reset. The timeout covers the whole wait.
  assign open_request  = req_tag != ack_meta[1];
  assign issue_request = sys_state == SYS_WAIT && !issued && dsp_ready_sys && !open_request &&
                         timer != TIMEOUT;

  // Decide every claim, including one that arrives after its access has ended. Only the access
  // that offered the request, still waiting and inside its timeout, grants it. A grant cannot be
  // taken back, so a granted access no longer times out.
  assign decision_owed = open_request && claim_meta[1] == req_tag && decision_tag != req_tag;
  assign grant         = decision_owed && sys_state == SYS_WAIT && issued && dsp_ready_sys &&
                         timer != TIMEOUT;

  // hold the request until it is closed
  always_ff @(posedge sys_clk) begin
    if (issue_request) begin
      req_tag    <= ~req_tag;
      hold_write <= write;
      hold_addr  <= addr;
      hold_wdata <= wdata;
    end
    if (decision_owed) begin
      decision_tag <= req_tag;
      hold_go      <= grant;
    end
  end

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      sys_state <= SYS_IDLE;
      timer     <= '0;
      issued    <= 1'b0;
      granted   <= 1'b0;
      ack       <= 1'b0;
      err       <= 1'b0;
      rdata     <= '0;
    end else begin
      case (sys_state)
        SYS_IDLE: begin
          timer   <= '0;
          issued  <= 1'b0;
          granted <= 1'b0;
          if (req) sys_state <= SYS_WAIT;
        end

        // A dsp reset seen after the offer ends the access even when granted, because the dsp
        // side executes no claim that a reset has met.
        SYS_WAIT: begin
          timer <= timer + 14'd1;
          if (issue_request) issued  <= 1'b1;
          if (grant)         granted <= 1'b1;
          if (issued && !dsp_ready_sys || timer == TIMEOUT && !granted) begin
            sys_state <= SYS_DONE;
            ack       <= 1'b1;
            err       <= 1'b1;
            rdata     <= '0;
          end else if (issued && !open_request) begin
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

  // Flag each access that the dsp side closes after its answer, so its response is discarded
  logic open_seen;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      open_seen <= 1'b0;
      late_ack  <= 1'b0;
    end else begin
      open_seen <= open_request;
      late_ack  <= open_seen && !open_request && !(sys_state == SYS_WAIT && issued);
    end
  end

  // dsp side
  // Each slave sits behind a register slice in each direction, so its registered read data
  // reaches this side two cycles after its own response cycle. The OR of all slaves is
  // registered once more, and the response is collected RESPONSE_DELAY cycles after rb_valid.
  logic                      bus_free;
  logic                      claimed;
  logic                      decided;
  logic                      claim;
  logic                      take;
  logic                      refuse;
  (* keep *) logic           claim_live;
  (* keep *) logic           started;
  (* keep *) logic           issuing;
  logic                      collect;
  logic [RESPONSE_DELAY-1:0] in_flight;
  logic [31:0]               rdata_any;
  logic [31:0]               rdata_joined;

  always_ff @(posedge dsp_clk) begin
    req_meta      <= {req_meta[0], req_tag};
    decision_meta <= {decision_meta[0], decision_tag};
  end

  always_ff @(posedge dsp_clk or posedge dsp_rst) begin
    if (dsp_rst) dsp_ready <= 1'b0;
    else         dsp_ready <= 1'b1;
  end

  // claim an offer once the bus and the engine are free, and run it only when granted
  assign bus_free = !rb_busy && !issuing && !rb_valid && in_flight == '0;
  assign claimed  = claim_tag != ack_tag;
  assign decided  = claimed && decision_meta[1] == claim_tag;
  assign claim    = dsp_ready && !claimed && req_meta[1] != claim_tag && bus_free;
  assign take     = dsp_ready && decided && claim_live && hold_go && !started && bus_free;
  assign collect  = in_flight[RESPONSE_DELAY-1];

  // Close a withdrawn claim, or one that a dsp reset has met, with an error and without a bus
  // request. claim_live and started clear with the reset, so a grant that arrives after it
  // is refused too.
  assign refuse = decided && !started && !(claim_live && hold_go);

  // Toggling gives the same values as copying the tag before, and keeps the clock-crossing check
  // from taking claim_tag and ack_tag for further stages of the req_meta synchronizer.
  always_ff @(posedge dsp_clk) begin
    if (claim) claim_tag <= ~claim_tag;
    if (refuse) begin
      ack_tag    <= ~ack_tag;
      resp_err   <= 1'b1;
      resp_rdata <= '0;
    end else if (collect) begin
      ack_tag    <= ~ack_tag;
      resp_err   <= !mapped(rb_addr);
      resp_rdata <= rdata_joined;
    end
  end

  // The address, write flag and data lead rb_valid by one cycle, so that every slave can
  // register its decode and read multiplexer from the address before the request arrives.
  always_ff @(posedge dsp_clk or posedge dsp_rst) begin
    if (dsp_rst) begin
      claim_live <= 1'b0;
      started    <= 1'b0;
      issuing    <= 1'b0;
      rb_valid   <= 1'b0;
      in_flight  <= '0;
    end else begin
      if (claim)                   claim_live <= 1'b1;
      else if (refuse || collect)  claim_live <= 1'b0;
      if (take)         started <= 1'b1;
      else if (collect) started <= 1'b0;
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
