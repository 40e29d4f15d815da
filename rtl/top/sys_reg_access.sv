// System-side register access
module sys_reg_access #(
  parameter int POLL_LOG2 = 10
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        port_req,
  input  logic        port_write,
  input  logic [15:0] port_addr,
  input  logic [31:0] port_wdata,
  output logic        port_ack,
  output logic        port_err,
  output logic [31:0] port_rdata,

  input  logic        host_req,
  input  logic        host_write,
  input  logic [15:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic        host_err,
  output logic [31:0] host_rdata,

  output logic        req,
  output logic        write,
  output logic [15:0] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic        err,
  input  logic [31:0] rdata,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,

  output logic        frozen
);

  localparam logic [15:0] CAPTURE_STATUS = 16'h8013;

  // The capture registers answer three cycles after the request, and the answer is registered
  // once more here, so it is taken at the latest in the fifth cycle of LOCAL_ISSUE.
  localparam logic [2:0]  LOCAL_LAST     = 3'd4;

  typedef enum logic [2:0] {IDLE, WAIT_ACK, WAIT_RELEASE, LOCAL_ISSUE, HOLD} state_t;
  typedef enum logic [1:0] {OWNER_POLL, OWNER_PORT, OWNER_HOST} owner_t;

  state_t             state;
  owner_t             owner;
  logic               port_last;
  logic               host_req_sync;
  logic               poll_due;
  logic [POLL_LOG2-1:0] interval;

  logic               pick_port, pick_host;
  logic               next_write;
  logic [15:0]        next_addr;
  logic [31:0]        next_wdata;
  logic               answer_ack, answer_err;
  logic [31:0]        answer_rdata;
  logic [2:0]         local_wait;
  logic               local_ack;
  logic [31:0]        local_rdata;

  // Synchronize the simulation port request
  sync_bit host_req_synchronizer (
    .clk (clk),
    .rst (rst),
    .d   (host_req),
    .q   (host_req_sync)
  );

  // Schedule the capture status poll
  always_ff @(posedge clk or posedge rst) begin
    if (rst) interval <= '0;
    else     interval <= interval + 1'b1;
  end

  // Register the capture answer where it arrives
  always_ff @(posedge clk or posedge rst) begin
    if (rst) local_ack <= 1'b0;
    else     local_ack <= reg_ack;
  end

  always_ff @(posedge clk) local_rdata <= reg_rdata;

  // Alternate between the two requesters when both wait
  assign pick_port  = port_req && (!host_req_sync || !port_last);
  assign pick_host  = host_req_sync && !pick_port;
  assign next_write = pick_port ? port_write : host_write;
  assign next_addr  = pick_port ? port_addr  : host_addr;
  assign next_wdata = pick_port ? port_wdata : host_wdata;

  // Serve one access at a time. Addresses below 0x8000 cross to dsp_clk, 0x8010 to 0x801F go
  // to the capture registers, and the rest of the 0x8000 block ends with an error without an
  // access.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= IDLE;
      owner        <= OWNER_POLL;
      port_last    <= 1'b0;
      poll_due     <= 1'b0;
      req          <= 1'b0;
      reg_valid    <= 1'b0;
      local_wait   <= '0;
      answer_ack   <= 1'b0;
      answer_err   <= 1'b0;
      answer_rdata <= '0;
      frozen       <= 1'b0;
    end else begin
      reg_valid <= 1'b0;
      if (interval == '1) poll_due <= 1'b1;

      case (state)
        IDLE: begin
          if (pick_port || pick_host) begin
            port_last <= pick_port;
            if (pick_port) owner <= OWNER_PORT;
            else           owner <= OWNER_HOST;
            if (!next_addr[15]) begin
              req   <= 1'b1;
              state <= WAIT_ACK;
            end else if (next_addr[14:4] == 11'h001) begin
              reg_valid  <= 1'b1;
              local_wait <= '0;
              state      <= LOCAL_ISSUE;
            end else begin
              answer_ack   <= 1'b1;
              answer_err   <= 1'b1;
              answer_rdata <= '0;
              state        <= HOLD;
            end
          end else if (poll_due) begin
            poll_due   <= 1'b0;
            owner      <= OWNER_POLL;
            reg_valid  <= 1'b1;
            local_wait <= '0;
            state      <= LOCAL_ISSUE;
          end
        end

        // take the capture answer, or end without one
        LOCAL_ISSUE: begin
          local_wait <= local_wait + 1'b1;
          if (local_ack || local_wait == LOCAL_LAST) begin
            if (owner == OWNER_POLL) begin
              if (local_ack) frozen <= local_rdata[2];
              state <= IDLE;
            end else begin
              answer_ack   <= 1'b1;
              answer_err   <= !local_ack;
              answer_rdata <= local_ack ? local_rdata : '0;
              state        <= HOLD;
            end
          end
        end

        WAIT_ACK: begin
          if (ack) begin
            req          <= 1'b0;
            answer_ack   <= 1'b1;
            answer_err   <= err;
            answer_rdata <= rdata;
            state        <= WAIT_RELEASE;
          end
        end

        WAIT_RELEASE: begin
          if (!ack) state <= HOLD;
        end

        default: begin
          if ((owner == OWNER_PORT && !port_req) || (owner == OWNER_HOST && !host_req_sync)) begin
            answer_ack <= 1'b0;
            state      <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the access address and data, which take no reset
  always_ff @(posedge clk) begin
    if (state == IDLE && (pick_port || pick_host)) begin
      if (!next_addr[15]) begin
        write <= next_write;
        addr  <= next_addr;
        wdata <= next_wdata;
      end else begin
        reg_write <= next_write;
        reg_addr  <= next_addr;
        reg_wdata <= next_wdata;
      end
    end else if (state == IDLE && poll_due) begin
      reg_write <= 1'b0;
      reg_addr  <= CAPTURE_STATUS;
      reg_wdata <= '0;
    end
  end

  // Return the answer to its requester only
  assign port_ack   = answer_ack && owner == OWNER_PORT;
  assign port_err   = answer_err;
  assign port_rdata = answer_rdata;
  assign host_ack   = answer_ack && owner == OWNER_HOST;
  assign host_err   = answer_err;
  assign host_rdata = answer_rdata;

endmodule
