// Control request engine
module request_engine import net_pkg::*; #(
  parameter logic        IMAGE_PRIMARY    = 1'b1,
  parameter logic [15:0] IMAGE_VERSION    = 16'h0001,
  parameter int          CAPTURE_TIMEOUT  = 1023,
  parameter int          FLASH_HEARTBEATS = 50
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        frame_ready,
  input  logic [10:0] frame_length,
  output logic [10:0] frame_addr,
  input  logic [7:0]  frame_data,
  output logic        frame_release,

  input  logic        heartbeat_due,
  output logic        heartbeat_taken,
  output logic        heartbeat_answered,

  output logic        tx_write,
  output logic [10:0] tx_addr,
  output logic [7:0]  tx_data,
  output logic        tx_start,
  output logic [10:0] tx_length,
  input  logic        tx_done,

  input  logic        rx_good,
  input  logic        rx_bad,

  output logic        rb_req,
  output logic        rb_write,
  output logic [15:0] rb_addr,
  output logic [31:0] rb_wdata,
  input  logic        rb_ack,
  input  logic        rb_err,
  input  logic [31:0] rb_rdata,
  input  logic        rb_late_ack,

  output logic        cap_rd_req,
  output logic [24:0] cap_rd_addr,
  input  logic        cap_rd_valid,
  input  logic [63:0] cap_rd_data,

  output logic [6:0]  soft_reset_request,

  input  logic        reconfigure,
  input  logic        boot_ready,
  input  logic [31:0] boot_epoch,
  input  logic [4:0]  boot_status,
  input  logic [10:0] confirm_seconds,
  input  logic        reload_hold,
  output logic        reload_start,
  output logic        request_seen,

  output logic        flash_request,
  output logic [2:0]  flash_operation,
  output logic [23:0] flash_address,
  output logic [31:0] flash_word,
  output logic [23:0] flash_length,
  output logic [31:0] flash_crc,
  input  logic        flash_done,
  input  logic [31:0] flash_rdata,
  input  logic        flash_refused,

  input  logic [47:0] board_mac,
  input  logic [31:0] board_ip,
  input  logic        identity_ready
);

  // opcodes and status codes
  localparam logic [7:0] OP_EPOCH   = 8'h00;
  localparam logic [7:0] OP_READ    = 8'h01;
  localparam logic [7:0] OP_WRITE   = 8'h02;
  localparam logic [7:0] OP_SHADOW  = 8'h03;
  localparam logic [7:0] OP_COMMIT  = 8'h04;
  localparam logic [7:0] OP_CANCEL  = 8'h05;
  localparam logic [7:0] OP_ARM     = 8'h06;
  localparam logic [7:0] OP_TRIGGER = 8'h07;
  localparam logic [7:0] OP_CAPTURE = 8'h08;
  localparam logic [7:0] OP_ERASE   = 8'h09;
  localparam logic [7:0] OP_PROGRAM = 8'h0A;
  localparam logic [7:0] OP_FLASH   = 8'h0B;
  localparam logic [7:0] OP_CHECK   = 8'h0C;
  localparam logic [7:0] OP_CONFIRM = 8'h0D;
  localparam logic [7:0] OP_RESET   = 8'h0E;
  localparam logic [7:0] OP_RELOAD  = 8'h0F;

  localparam logic [7:0] STATUS_OK          = 8'd0;
  localparam logic [7:0] STATUS_EPOCH       = 8'd1;
  localparam logic [7:0] STATUS_UNKNOWN     = 8'd2;
  localparam logic [7:0] STATUS_MALFORMED   = 8'd3;
  localparam logic [7:0] STATUS_ADDRESS     = 8'd4;
  localparam logic [7:0] STATUS_DSP         = 8'd5;
  localparam logic [7:0] STATUS_NOT_FROZEN  = 8'd6;
  localparam logic [7:0] STATUS_RELOAD      = 8'd7;
  localparam logic [7:0] STATUS_NOT_PENDING = 8'd8;

  localparam logic [2:0] FLASH_READ    = 3'd0;
  localparam logic [2:0] FLASH_CHECK   = 3'd1;
  localparam logic [2:0] FLASH_ERASE   = 3'd2;
  localparam logic [2:0] FLASH_LOAD    = 3'd3;
  localparam logic [2:0] FLASH_PROGRAM = 3'd4;
  localparam logic [2:0] FLASH_RELOAD  = 3'd5;
  localparam logic [2:0] FLASH_CONFIRM = 3'd6;

  localparam logic [31:0] CONFIRM_WORD  = 32'h434F_4E46;
  localparam logic [23:0] PRIMARY_BASE  = 24'h40_0000;

  localparam logic [15:0] ENGINE_STATUS  = 16'h0125;
  localparam logic [15:0] ACTIVE_ID      = 16'h0126;
  localparam logic [15:0] PENDING_ID     = 16'h0127;
  localparam logic [15:0] COMMAND        = 16'h0124;
  localparam logic [15:0] SET_ID         = 16'h0121;
  localparam logic [15:0] VALIDITY       = 16'h0120;
  localparam logic [15:0] COEF_BASE      = 16'h0100;
  localparam logic [15:0] COEF_UPPER     = 16'h0140;
  localparam logic [15:0] CAPTURE_CONTROL = 16'h8010;
  localparam logic [15:0] CAPTURE_LANES  = 16'h8011;
  localparam logic [15:0] CAPTURE_STATUS = 16'h8013;

  localparam int HEADER_BYTES = 74;
  localparam int REPLY_HEADER = 58;
  localparam logic [10:0] PAYLOAD = 11'd58;

  typedef enum logic [5:0] {
    IDLE, LOAD, CLASSIFY, DISPATCH, FOLD, ROUTE, CONTROL_CHECK, DECIDE, CONTROL, EXEC, ISSUE, FETCH,
    ACCESS, LOCAL, ACCESS_WAIT, ACCESS_RELEASE, AFTER, CAPTURE_WAIT, FLASH_WAIT, PUT, PUT_CHECK, PUT_WORDS,
    FINISH,
    REPLY, HEADER_SUM, HEADER_LOAD, HEADER, COPY, SEND, SEND_WAIT, DONE
  } state_t;

  typedef enum logic [1:0] {KIND_ARP, KIND_ICMP, KIND_UDP} kind_t;

  typedef enum logic [2:0] {
    DO_MALFORMED, DO_EPOCH_QUERY, DO_EPOCH_REFUSE, DO_UNKNOWN, DO_REPLAY, DO_DROP, DO_EXECUTE
  } action_t;

  // Build the heartbeat request, an epoch query addressed to the board itself
  localparam logic [15:0] HEARTBEAT_FIXED = ones_add(ones_add(16'h4500, 16'h002C), 16'h4011);

  // The address fields are picked by a code registered a cycle ahead, which keeps the wide
  // byte select off the read address.
  function automatic logic [3:0] heartbeat_field(input logic [10:0] offset);
    case (offset)
      11'd0, 11'd6:   return 4'd1;
      11'd1, 11'd7:   return 4'd2;
      11'd2, 11'd8:   return 4'd3;
      11'd3, 11'd9:   return 4'd4;
      11'd4, 11'd10:  return 4'd5;
      11'd5, 11'd11:  return 4'd6;
      11'd24:         return 4'd7;
      11'd25:         return 4'd8;
      11'd26, 11'd30: return 4'd9;
      11'd27, 11'd31: return 4'd10;
      11'd28, 11'd32: return 4'd11;
      11'd29, 11'd33: return 4'd12;
      default:        return 4'd0;
    endcase
  endfunction

  function automatic logic [7:0] heartbeat_constant(input logic [10:0] offset);
    case (offset)
      11'd12:         return 8'h08;
      11'd14:         return 8'h45;
      11'd17:         return 8'h2C;
      11'd22:         return 8'h40;
      11'd23:         return 8'h11;
      11'd34, 11'd36, 11'd42: return 8'h42;
      11'd35, 11'd37, 11'd43: return 8'h56;
      11'd39:         return 8'h18;
      11'd44:         return 8'h01;
      default:        return 8'h00;
    endcase
  endfunction

  function automatic logic [7:0] heartbeat_byte(input logic [3:0] field, input logic [7:0] constant,
                                                input logic [47:0] mac, input logic [31:0] ip,
                                                input logic [15:0] checksum);
    case (field)
      4'd1:    return mac[47:40];
      4'd2:    return mac[39:32];
      4'd3:    return mac[31:24];
      4'd4:    return mac[23:16];
      4'd5:    return mac[15:8];
      4'd6:    return mac[7:0];
      4'd7:    return checksum[15:8];
      4'd8:    return checksum[7:0];
      4'd9:    return ip[31:24];
      4'd10:   return ip[23:16];
      4'd11:   return ip[15:8];
      4'd12:   return ip[7:0];
      default: return constant;
    endcase
  endfunction

  // The golden image has only the board registers, without the capture block at 0x8010. Its
  // two remaining blocks get different codes, so that an access across the gap is refused.
  function automatic logic [1:0] region(input logic [16:0] address);
    if (!IMAGE_PRIMARY) begin
      if (address >= 17'h08000 && address < 17'h08010) return 2'd3;
      if (address >= 17'h08020 && address < 17'h08030) return 2'd2;
      return 2'd0;
    end
    if (address < 17'h0021C)                           return 2'd1;
    if (address >= 17'h01000 && address < 17'h01400) return 2'd2;
    if (address >= 17'h08000 && address < 17'h08030) return 2'd3;
    return 2'd0;
  endfunction

  state_t      state;
  logic        put_to_words;
  logic        fold_to_route;
  logic [1:0]  fold_count;
  kind_t       kind;
  logic        internal;
  logic [10:0] length;
  logic [7:0]  request [HEADER_BYTES];

  // read pipeline
  logic [10:0] read_addr;
  logic [3:0]  read_valid;
  logic [10:0] read_offset [4];
  logic [7:0]  source_q;
  logic [3:0]  heartbeat_q1_field;
  logic [7:0]  heartbeat_q1;
  logic [7:0]  heartbeat_q2;
  logic [7:0]  source_byte;
  logic [10:0] load_next;

  // decoded request
  logic [15:0] icmp_sum;
  logic [16:0] last_address_q;
  logic        count_low;
  logic        count_high;
  logic        capture_count_high;
  logic [31:0] write_words;
  logic        block_misplaced;
  logic        page_misplaced;
  logic        flash_offset_high;
  logic        check_length_high;
  logic        reload_length_high;
  logic        confirm_word;
  logic [15:0] ip_room;
  logic [15:0] udp_expected;
  logic [15:0] words_expected;
  logic        long_enough;
  logic [7:0]  opcode;
  logic [31:0] sequence_number;
  logic [8:0]  count;
  logic [20:0] record_index;
  logic        request_malformed;
  logic        address_refused;
  logic        request_is_read;
  logic        epoch_matches;
  action_t     action;
  action_t     action_taken;
  logic        same_sequence;

  // execution
  logic        op_read;
  logic        op_write;
  logic        op_shadow;
  logic        op_commit;
  logic        op_engine;
  logic        op_capture_control;
  logic        op_capture;
  logic        op_erase;
  logic        op_program;
  logic        op_flash;
  logic        op_check;
  logic        op_confirm;
  logic        op_reload;
  logic        op_flash_any;
  logic [2:0]  flash_code;
  logic [8:0]  flash_last;
  logic [8:0]  flash_words;
  logic [23:0] flash_step;
  logic        plan_flash;
  logic [2:0]  plan_flash_operation;
  logic [23:0] plan_flash_address;
  logic        access_flash;
  logic [2:0]  access_flash_operation;
  logic [23:0] access_flash_address;
  logic        action_reload;
  logic        plan_finish;
  logic        plan_step;
  logic        plan_capture;
  logic        plan_fetch;
  logic        plan_write;
  logic        plan_command;
  logic [8:0]  plan_words;
  logic [15:0] plan_sum;
  logic [2:0]  plan_fixed;
  logic [15:0] access_base;
  logic [10:0] plan_offset;
  logic [24:0] plan_capture_addr;
  logic        after_word;
  logic        after_shadow;
  logic        after_engine;
  logic        after_control;
  logic        after_capture;
  logic        after_count;
  logic        after_status;
  logic        lanes_refused;
  logic        words_done;
  logic [18:0] local_select;
  logic [1:0]  step;
  logic [8:0]  index;
  logic [7:0]  status;
  logic [7:0]  result;
  logic        result_clear;
  logic        result_replay;
  logic        result_status;
  logic        result_shadow;
  logic [8:0]  reply_words;
  logic [31:0] reply_word [3];
  logic        recordable;
  logic        action_pending;
  logic [6:0]  action_mask;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_err;
  logic        access_local;
  logic [31:0] local_rdata;
  logic [31:0] local_rdata_q;
  logic        local_write;
  logic [10:0] fetch_offset;
  logic [2:0]  fetch_issued;
  logic [23:0] fetch_word;
  logic [10:0] put_offset;
  logic [63:0] put_value;
  logic [3:0]  put_left;
  logic [9:0]  capture_timer;
  logic [$clog2(FLASH_HEARTBEATS + 1)-1:0] flash_heartbeats;
  logic [25:0] udp_total;
  logic [15:0] udp_addend;

  // reply
  logic [4:0]  sum_index;
  logic [19:0] sum;
  logic [15:0] reply_half;
  logic [15:0] sum_addend;
  logic [15:0] reply_ip_length;
  logic [10:0] header_offset;
  logic [7:0]  header_shift [REPLY_HEADER];
  logic [10:0] header_last;
  logic [10:0] copy_end;
  logic [10:0] copy_last;
  logic        load_more;

  // replay record, cleared only by configuration
  // The initializers are the configuration values, because these flops have no reset input.
  /* verilator lint_off PROCASSINIT */
  logic        record_valid    = 1'b0;
  logic [31:0] record_sequence = '0;
  logic        record_done     = 1'b0;
  logic [7:0]  record_status   = '0;
  logic [7:0]  record_result   = '0;
  logic [1:0]  record_words    = '0;
  logic [31:0] record_word [3] = '{32'd0, 32'd0, 32'd0};
  logic        record_owed     = 1'b0;
  logic [6:0]  record_mask     = '0;
  logic        record_reload   = 1'b0;
  /* verilator lint_on PROCASSINIT */

  logic        record_open;
  logic        record_close;
  logic        record_acted;

  // counters
  logic        count_timeout;
  logic        count_request;
  logic        count_replay;
  logic        count_refused;
  logic        count_stale;
  logic        count_malformed;
  logic        count_checksum;
  logic [31:0] rb_timeouts;
  logic [31:0] requests;
  logic [31:0] replays;
  logic [31:0] epoch_refused;
  logic [31:0] stale_dropped;
  logic [31:0] malformed;
  logic [31:0] heartbeats;
  logic [31:0] rx_frames;
  logic [31:0] rx_errors;
  logic [31:0] tx_frames;
  logic [31:0] checksum_dropped;
  logic [31:0] late_acks;

  // request fields
  logic [47:0] destination_mac;
  logic [15:0] ether_type;
  logic [15:0] ip_length;
  logic [31:0] source_ip;
  logic [31:0] destination_ip;
  logic [15:0] source_port;
  logic [15:0] destination_port;
  logic [15:0] udp_length;
  logic [15:0] words;
  logic [31:0] expected_epoch;
  logic [31:0] argument [4];

  assign destination_mac  = {request[0], request[1], request[2], request[3], request[4], request[5]};
  assign ether_type       = {request[12], request[13]};
  assign ip_length        = {request[16], request[17]};
  assign source_ip        = {request[26], request[27], request[28], request[29]};
  assign destination_ip   = {request[30], request[31], request[32], request[33]};
  assign source_port      = {request[34], request[35]};
  assign destination_port = {request[36], request[37]};
  assign udp_length       = {request[38], request[39]};
  assign words            = {request[54], request[55]};
  assign expected_epoch   = {request[50], request[51], request[52], request[53]};

  logic [23:0] address_offset;

  assign address_offset = argument[0][23:0];
  assign flash_step     = op_flash   ? {13'd0, index, 2'b00} :
                          op_program ? {16'd0, index[5:0], 2'b00} : 24'd0;

  for (genvar w = 0; w < 4; w++) begin : g_argument
    assign argument[w] = {request[58 + 4 * w], request[59 + 4 * w], request[60 + 4 * w],
                          request[61 + 4 * w]};
  end

  // Sum the heartbeat's IP header from the board address
  // The address holds still while identity_ready is high, so the sum is pipelined and the
  // engine waits for a delayed copy of identity_ready before it takes a frame or a heartbeat.
  logic [15:0] address_sum;
  logic [15:0] address_double;
  logic [15:0] heartbeat_sum;
  logic [3:0]  identity_delay;
  logic        identity_valid;

  always_ff @(posedge clk) begin
    address_sum    <= ones_add(board_ip[31:16], board_ip[15:0]);
    address_double <= ones_add(address_sum, address_sum);
    heartbeat_sum  <= ~ones_add(address_double, HEARTBEAT_FIXED);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) identity_delay <= '0;
    else     identity_delay <= {identity_delay[2:0], identity_ready};
  end

  assign identity_valid = identity_delay[3];

  // Select the byte source, the slot buffer or the heartbeat request
  always_ff @(posedge clk) begin
    heartbeat_q1_field <= heartbeat_field(read_addr);
    heartbeat_q1       <= heartbeat_constant(read_addr);
    heartbeat_q2       <= heartbeat_byte(heartbeat_q1_field, heartbeat_q1, board_mac, board_ip, heartbeat_sum);
  end

  assign frame_addr  = read_addr;
  assign source_byte = internal ? heartbeat_q2 : frame_data;

  always_ff @(posedge clk) source_q <= source_byte;

  // Check the request header
  logic        count_in_range;
  logic        shape_ok;
  logic [16:0] last_address;

  assign count_in_range    = !count_low && !count_high;
  assign last_address      = {1'b0, argument[0][15:0]} + {8'd0, argument[1][8:0]} - 17'd1;

  always_comb begin
    case (request[45])
      OP_EPOCH, OP_CANCEL, OP_ARM, OP_TRIGGER: shape_ok = words == 16'd0;
      OP_READ:    shape_ok = words == 16'd2 && count_in_range;
      OP_WRITE:   shape_ok = count_in_range && {16'd0, words} == write_words;
      OP_SHADOW:  shape_ok = words == 16'd49;
      OP_COMMIT:  shape_ok = words == 16'd3;
      OP_CAPTURE: shape_ok = words == 16'd2 && !count_low && !capture_count_high;
      OP_RESET:   shape_ok = words == 16'd1;
      OP_ERASE:   shape_ok = words == 16'd1;
      OP_PROGRAM: shape_ok = words == 16'd65;
      OP_FLASH:   shape_ok = words == 16'd2 && count_in_range;
      OP_CHECK:   shape_ok = words == 16'd2;
      OP_CONFIRM: shape_ok = words == 16'd1 && confirm_word;
      OP_RELOAD:  shape_ok = words == 16'd2;
      default:    shape_ok = 1'b0;
    endcase
  end

  // Classify the stored header a cycle ahead of its use
  logic        arp_match;
  logic        ip_match;
  logic        icmp_echo;
  logic        udp_control;
  logic        header_ok;
  logic        shape_match;
  logic        length_match;
  logic [1:0]  first_region;
  logic [1:0]  last_region;
  logic        address_high;
  logic        index_high;
  logic [7:0]  decoded_opcode;
  logic        sequence_same;
  logic        sequence_old;
  logic [1:0]  mac_is_board;
  logic [1:0]  ip_is_board;
  logic [1:0]  arp_for_board;
  logic [18:0] pseudo_sum;
  logic        udp_sum_present;
  logic [10:0] udp_end;
  logic [10:0] udp_last;
  logic [10:0] load_end;
  logic [10:0] load_last;

  // The flags read bytes below offset 42, which arrive long before LOAD ends, so the arithmetic
  // can take a stage of its own.


  // Adjust the ICMP checksum for the echo reply type in two steps
  logic [16:0] icmp_partial;

  always_ff @(posedge clk) begin
    icmp_partial <= {1'b0, ~request[36], ~request[37]} + 17'h0F7FF;
    icmp_sum     <= ~(icmp_partial[15:0] + {15'd0, icmp_partial[16]});
  end

  always_ff @(posedge clk) begin
    last_address_q     <= last_address;
    count_low          <= argument[1] < 32'd1;
    count_high         <= argument[1] > 32'd254;
    capture_count_high <= argument[1] > 32'd8;
    write_words        <= argument[1] + 32'd2;
    block_misplaced    <= argument[0][31:22] != 10'd0 || argument[0][15:0] != 16'd0;
    page_misplaced     <= argument[0][31:22] != 10'd0 || argument[0][7:0] != 8'd0;
    flash_offset_high  <= argument[0][31:24] != 8'd0;
    check_length_high  <= argument[1] > 32'h40_0000;
    reload_length_high <= argument[0] > 32'h40_0000;
    confirm_word       <= argument[0] == CONFIRM_WORD;
  end

  always_ff @(posedge clk) begin
    ip_room        <= {5'd0, length} - 16'd14;
    udp_expected   <= ip_length - 16'd20;
    words_expected <= 16'd24 + {words[13:0], 2'b00};
    long_enough    <= length >= 11'd42;

    // compare the addresses in halves, a stage ahead of the flags
    mac_is_board   <= {destination_mac[47:24] == board_mac[47:24], destination_mac[23:0] == board_mac[23:0]};
    ip_is_board    <= {destination_ip[31:16] == board_ip[31:16], destination_ip[15:0] == board_ip[15:0]};
    arp_for_board  <= {{request[38], request[39]} == board_ip[31:16],
                       {request[40], request[41]} == board_ip[15:0]};
  end

  // Sum the UDP pseudo-header in two steps
  logic [16:0] pseudo_source;
  logic [16:0] pseudo_destination;
  logic [16:0] pseudo_length;

  always_ff @(posedge clk) begin
    pseudo_source      <= {1'b0, source_ip[31:16]} + {1'b0, source_ip[15:0]};
    pseudo_destination <= {1'b0, destination_ip[31:16]} + {1'b0, destination_ip[15:0]};
    pseudo_length      <= {1'b0, udp_length} + 17'd17;
    pseudo_sum         <= {2'd0, pseudo_source} + {2'd0, pseudo_destination} + {2'd0, pseudo_length};
    udp_sum_present    <= {request[40], request[41]} != 16'd0;
    udp_end            <= 11'(udp_length + 16'd34);
    udp_last           <= 11'(udp_length + 16'd33);
  end

  // Load the whole datagram when its UDP checksum is to be checked
  // The bytes that decide the length arrive by offset 42, long before the load passes offset 73.
  // The load compares with HEADER_BYTES too, because these registers start from the stored
  // header, which is unknown before the first frame.
  logic load_datagram;

  always_ff @(posedge clk) begin
    load_datagram <= ether_type == 16'h0800 && request[23] == 8'd17 && udp_sum_present &&
                     udp_end > 11'(HEADER_BYTES) && udp_end <= length;
    load_end      <= load_datagram ? udp_end : 11'(HEADER_BYTES);
    load_last     <= load_datagram ? udp_last : 11'(HEADER_BYTES - 1);
  end

  // Fold the UDP sum of the request while the header flags settle
  logic [26:0] udp_check;
  logic [16:0] udp_fold;
  logic [15:0] udp_folded;
  logic        udp_bad;

  always_ff @(posedge clk) begin
    udp_check  <= {1'b0, udp_total} + {8'd0, pseudo_sum};
    udp_fold   <= {1'b0, udp_check[15:0]} + {6'd0, udp_check[26:16]};
    udp_folded <= udp_fold[15:0] + {15'd0, udp_fold[16]};
    udp_bad    <= udp_sum_present && !(&udp_folded);
  end

  always_ff @(posedge clk) begin
    arp_match      <= ether_type == 16'h0806 && long_enough && (&mac_is_board || &destination_mac) &&
                      {request[14], request[15], request[16], request[17]} == 32'h0001_0800 &&
                      {request[18], request[19], request[20], request[21]} == 32'h0604_0001 &&
                      &arp_for_board;
    ip_match       <= ether_type == 16'h0800 && &mac_is_board &&
                      request[14] == 8'h45 && {request[20][5:0], request[21]} == 14'd0 &&
                      &ip_is_board && ip_length >= 16'd28 && ip_length <= ip_room;
    icmp_echo      <= request[23] == 8'd1 && request[34] == 8'd8 && request[35] == 8'd0;
    udp_control    <= request[23] == 8'd17 && destination_port == CONTROL_PORT &&
                      udp_length >= 16'd24 && udp_length == udp_expected;
    header_ok      <= {request[42], request[43]} == CONTROL_MAGIC && request[44] == 8'd1;
    shape_match    <= shape_ok;
    length_match   <= words <= 16'd256 && udp_length == words_expected;
    first_region   <= region({1'b0, argument[0][15:0]});
    last_region    <= region(last_address_q);
    address_high   <= argument[0][31:16] != 16'd0;
    index_high     <= argument[0][31:21] != 11'd0;
    decoded_opcode <= request[45];
    sequence_same  <= {request[46], request[47], request[48], request[49]} == record_sequence;
    sequence_old   <= ({request[46], request[47], request[48], request[49]} - record_sequence) >= 32'h8000_0000;
  end

  // Decide the handling of an access result while the access runs
  // The flags are exclusive, so the result handling needs no priority chain.
  always_ff @(posedge clk) begin
    after_word    <= op_read || op_engine && step == 2'd2 || op_capture_control && step == 2'd2 ||
                     op_flash || op_check;
    after_shadow  <= op_shadow && step == 2'd0;
    after_engine  <= op_engine && !op_shadow && step != 2'd2 && (!op_commit || index == 9'd3);
    after_control <= op_capture_control && step != 2'd2;
    after_capture <= op_capture;
    after_status  <= op_engine && !op_shadow && step == 2'd2 && index == 9'd0;
    after_count   <= op_write || op_shadow && step == 2'd1 || op_commit && step != 2'd2 && index != 9'd3 ||
                     op_erase || op_program || op_confirm || op_reload;
  end

  // Choose what to do with a well-formed request
  always_comb begin
    if (request_malformed)                                    action = DO_MALFORMED;
    else if (opcode == OP_EPOCH)                              action = DO_EPOCH_QUERY;
    else if (!epoch_matches)                                  action = DO_EPOCH_REFUSE;
    else if (record_valid && sequence_same) begin
      if (!record_done)                                       action = DO_UNKNOWN;
      else if (request_is_read)                               action = DO_EXECUTE;
      else                                                    action = DO_REPLAY;
    end else if (record_valid && sequence_old) begin
      action = DO_DROP;
    end else begin
      action = DO_EXECUTE;
    end
  end

  // Free the slot in the cycle that leaves DONE, so IDLE never sees it again
  assign frame_release = state == DONE && !internal;

  assign record_open  = state == CONTROL && action_taken == DO_EXECUTE && !same_sequence;
  assign record_close = state == FINISH && recordable;
  assign record_acted = state == SEND_WAIT && tx_done && action_pending;

  // Keep the replay record
  always_ff @(posedge clk) begin
    if (record_open) begin
      record_valid    <= 1'b1;
      record_sequence <= sequence_number;
      record_done     <= 1'b0;
      record_owed     <= 1'b0;
    end
    if (record_close) begin
      record_done    <= 1'b1;
      record_status  <= status;
      record_result  <= result;
      record_words   <= reply_words[1:0];
      for (int i = 0; i < 3; i++) record_word[i] <= reply_word[i];
      record_owed    <= (opcode == OP_RESET || opcode == OP_RELOAD) && status == STATUS_OK;
      record_mask    <= action_mask;
      record_reload  <= opcode == OP_RELOAD;
    end
    if (record_acted) record_owed <= 1'b0;
    if (reconfigure) begin
      record_valid <= 1'b0;
      record_owed  <= 1'b0;
    end
  end

  // Place the words of a shadow set write
  // Word 12b + 2i + h goes to COEF_LO or COEF_HI of a_i of beam b, a0 to a3 from 0x0100 + 8b and
  // a4 and a5 from 0x0140 + 4b. VALIDITY, word 48, is a fixed register.
  function automatic logic [15:0] set_word_address(input logic [5:0] word);
    logic [15:0] address;
    address = COEF_BASE;
    for (int beam = 0; beam < 4; beam++) begin
      for (int rest = 0; rest < 12; rest++) begin
        if (int'(word) == 12 * beam + rest)
          address = rest < 8 ? COEF_BASE + 16'(8 * beam + rest)
                             : COEF_UPPER + 16'(4 * beam + rest - 8);
      end
    end
    return address;
  endfunction

  // Name the fixed registers that a request's planning can pick
  function automatic logic [15:0] fixed_address(input logic [2:0] code, input logic [15:0] base_sum);
    case (code)
      3'd1:    return ENGINE_STATUS;
      3'd2:    return PENDING_ID;
      3'd3:    return ACTIVE_ID;
      3'd4:    return VALIDITY;
      3'd5:    return COMMAND;
      3'd6:    return CAPTURE_STATUS;
      3'd7:    return CAPTURE_CONTROL;
      default: return base_sum;
    endcase
  endfunction

  // Address the board registers through a one-hot select decoded a cycle ahead
  function automatic logic [5:0] local_address(input int number);
    case (number)
      0, 1, 2: return 6'(number);
      3:       return 6'h08;
      10:      return 6'h20;
      11:      return 6'h21;
      12:      return 6'h22;
      13:      return 6'h23;
      14:      return 6'h24;
      15:      return 6'h25;
      16:      return 6'h03;
      17:      return 6'h26;
      18:      return 6'h09;
      default: return 6'(6 + number);
    endcase
  endfunction

  logic [31:0] local_value [19];

  assign local_value[0]  = {IMAGE_VERSION, 15'd0, IMAGE_PRIMARY};
  assign local_value[1]  = boot_epoch;
  assign local_value[2]  = {27'd0, boot_status};
  assign local_value[3]  = rb_timeouts;
  assign local_value[4]  = requests;
  assign local_value[5]  = replays;
  assign local_value[6]  = epoch_refused;
  assign local_value[7]  = stale_dropped;
  assign local_value[8]  = malformed;
  assign local_value[9]  = heartbeats;
  assign local_value[10] = {16'd0, board_mac[47:32]};
  assign local_value[11] = board_mac[31:0];
  assign local_value[12] = board_ip;
  assign local_value[13] = rx_frames;
  assign local_value[14] = rx_errors;
  assign local_value[15] = tx_frames;
  assign local_value[16] = {21'd0, confirm_seconds};
  assign local_value[17] = checksum_dropped;
  assign local_value[18] = late_acks;

  always_comb begin
    local_rdata = '0;
    for (int i = 0; i < 19; i++) local_rdata |= local_select[i] ? local_value[i] : 32'd0;
  end

  always_ff @(posedge clk) local_rdata_q <= local_rdata;

  assign local_write = state == ACCESS && access_local && access_write;

  // Clear a counter in the cycle after its write, which no request can observe
  function automatic logic [5:0] counter_address(input int number);
    case (number)
      0:       return 6'h08;
      7:       return 6'h23;
      8:       return 6'h24;
      9:       return 6'h25;
      10:      return 6'h26;
      11:      return 6'h09;
      default: return 6'(9 + number);
    endcase
  endfunction

  logic [11:0] clear;

  // Copy the reset next to the counters
  // The sys_clk reset net arrives from the far side of the die. The copy is asserted with it and
  // released one cycle after it, which is before any counted event can reach a counter.
  logic counter_rst;

  (* keep *) always_ff @(posedge clk or posedge rst) begin
    if (rst) counter_rst <= 1'b1;
    else     counter_rst <= 1'b0;
  end

  // count sent frames from a local copy of the transmitter's done pulse
  logic tx_done_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) tx_done_seen <= 1'b0;
    else     tx_done_seen <= tx_done;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      clear <= '0;
    end else begin
      for (int i = 0; i < 12; i++) clear[i] <= local_write && access_addr[5:0] == counter_address(i);
    end
  end

  net_counter timeout_counter (.clk, .rst(counter_rst), .clear(clear[0]),
    .increment(count_timeout), .value(rb_timeouts));
  net_counter request_counter (.clk, .rst(counter_rst), .clear(clear[1]),
    .increment(count_request), .value(requests));
  net_counter replay_counter (.clk, .rst(counter_rst), .clear(clear[2]),
    .increment(count_replay), .value(replays));
  net_counter refused_counter (.clk, .rst(counter_rst), .clear(clear[3]),
    .increment(count_refused), .value(epoch_refused));
  net_counter stale_counter (.clk, .rst(counter_rst), .clear(clear[4]),
    .increment(count_stale), .value(stale_dropped));
  net_counter malformed_counter (.clk, .rst(counter_rst), .clear(clear[5]),
    .increment(count_malformed), .value(malformed));
  net_counter heartbeat_counter (.clk, .rst(counter_rst), .clear(clear[6]),
    .increment(heartbeat_answered), .value(heartbeats));
  net_counter rx_frame_counter (.clk, .rst(counter_rst), .clear(clear[7]),
    .increment(rx_good), .value(rx_frames));
  net_counter rx_error_counter (.clk, .rst(counter_rst), .clear(clear[8]),
    .increment(rx_bad), .value(rx_errors));
  net_counter tx_frame_counter (.clk, .rst(counter_rst), .clear(clear[9]),
    .increment(tx_done_seen), .value(tx_frames));
  net_counter checksum_counter (.clk, .rst(counter_rst), .clear(clear[10]),
    .increment(count_checksum), .value(checksum_dropped));

  // count the register answers that the crossing discarded, from a local copy of its pulse
  logic late_ack_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) late_ack_seen <= 1'b0;
    else     late_ack_seen <= rb_late_ack;
  end

  net_counter late_ack_counter (.clk, .rst(counter_rst), .clear(clear[11]),
    .increment(late_ack_seen), .value(late_acks));

  // Form the reply IP header checksum
  always_comb begin
    case (sum_index)
      5'd0:    reply_half = 16'h4500;
      5'd1:    reply_half = reply_ip_length;
      5'd4:    reply_half = {8'd64, kind == KIND_ICMP ? 8'd1 : 8'd17};
      5'd6:    reply_half = board_ip[31:16];
      5'd7:    reply_half = board_ip[15:0];
      5'd8:    reply_half = source_ip[31:16];
      5'd9:    reply_half = source_ip[15:0];
      default: reply_half = 16'h0000;
    endcase
  end

  // Form the reply UDP checksum in the same steps
  // Every byte written to the transmit buffer after the request's CONTROL state is payload,
  // and its sum is folded while the reply header is laid out. The payload part is dropped when
  // the reply carries no words, because a request that fails leaves its earlier words behind.
  localparam logic [15:0] UDP_FIXED = ones_add(ones_add(16'h0011, CONTROL_PORT), CONTROL_MAGIC);

  logic [15:0] udp_reply_length;
  logic [15:0] udp_half;
  logic        payload_clear;
  logic [15:0] payload_addend;
  logic [25:0] payload_sum;
  logic [16:0] payload_low;
  logic [15:0] payload_fold;
  logic        reply_has_words;
  logic [15:0] reply_udp_addend;
  logic [19:0] reply_udp_total;
  logic [15:0] reply_udp_sum;

  assign udp_reply_length = reply_ip_length - 16'd20;

  always_comb begin
    case (sum_index)
      5'd0:    udp_half = board_ip[31:16];
      5'd1:    udp_half = board_ip[15:0];
      5'd2:    udp_half = source_ip[31:16];
      5'd3:    udp_half = source_ip[15:0];
      5'd4:    udp_half = UDP_FIXED;
      5'd5:    udp_half = udp_reply_length;
      5'd6:    udp_half = udp_reply_length;
      5'd7:    udp_half = source_port;
      5'd8:    udp_half = {8'h01, opcode | 8'h80};
      5'd9:    udp_half = sequence_number[31:16];
      5'd10:   udp_half = sequence_number[15:0];
      5'd11:   udp_half = boot_epoch[31:16];
      5'd12:   udp_half = boot_epoch[15:0];
      5'd13:   udp_half = {status, result};
      5'd14:   udp_half = {7'd0, reply_words};
      5'd15:   udp_half = reply_has_words ? payload_fold : 16'h0000;
      default: udp_half = 16'h0000;
    endcase
  end

  always_ff @(posedge clk) begin
    payload_clear  <= state == CONTROL;
    payload_addend <= !tx_write ? 16'd0 : tx_addr[0] ? {8'd0, tx_data} : {tx_data, 8'd0};
    payload_sum    <= payload_clear ? 26'd0 : payload_sum + {10'd0, payload_addend};
    payload_low    <= {1'b0, payload_sum[15:0]} + {7'd0, payload_sum[25:16]};
    payload_fold   <= payload_low[15:0] + {15'd0, payload_low[16]};
  end

  // Send an all-ones checksum for a zero result, because zero means none was computed
  assign reply_udp_sum = &reply_udp_total[15:0] ? 16'hFFFF : ~reply_udp_total[15:0];

  // Lay out every reply header byte in parallel
  logic [15:0] reply_sum;
  logic [7:0]  reply_protocol;
  logic [7:0]  header_value [REPLY_HEADER];

  assign reply_sum      = ~sum[15:0];
  assign reply_protocol = kind == KIND_ICMP ? 8'd1 : 8'd17;

  function automatic logic [7:0] ip_header_byte(input int position, input logic [15:0] total_length,
                                               input logic [7:0] protocol, input logic [15:0] checksum,
                                               input logic [31:0] source, input logic [31:0] destination);
    case (position)
      0:       return 8'h45;
      2:       return total_length[15:8];
      3:       return total_length[7:0];
      8:       return 8'd64;
      9:       return protocol;
      10:      return checksum[15:8];
      11:      return checksum[7:0];
      12:      return source[31:24];
      13:      return source[23:16];
      14:      return source[15:8];
      15:      return source[7:0];
      16:      return destination[31:24];
      17:      return destination[23:16];
      18:      return destination[15:8];
      19:      return destination[7:0];
      default: return 8'h00;
    endcase
  endfunction

  for (genvar i = 0; i < REPLY_HEADER; i++) begin : g_header
    always_comb begin
      header_value[i] = 8'h00;
      if (i < 6) begin
        header_value[i] = kind == KIND_ARP ? request[(22 + i) % HEADER_BYTES] : request[(6 + i) % HEADER_BYTES];
      end else if (i < 12) begin
        header_value[i] = board_mac[8 * ((71 - i) % 6) +: 8];
      end else if (i == 12) begin
        header_value[i] = 8'h08;
      end else if (i == 13) begin
        header_value[i] = kind == KIND_ARP ? 8'h06 : 8'h00;
      end else if (kind == KIND_ARP) begin
        // return the sender's hardware and protocol addresses as the target
        if (i == 15)                       header_value[i] = 8'h01;
        if (i == 16)                       header_value[i] = 8'h08;
        if (i == 18)                       header_value[i] = 8'h06;
        if (i == 19)                       header_value[i] = 8'h04;
        if (i == 21)                       header_value[i] = 8'h02;
        if (i >= 22 && i < 28)             header_value[i] = board_mac[8 * ((87 - i) % 6) +: 8];
        if (i >= 28 && i < 32)             header_value[i] = board_ip[8 * ((91 - i) % 4) +: 8];
        if (i >= 32 && i < 42)             header_value[i] = request[(i + 64) % HEADER_BYTES];
      end else if (i < 34) begin
        header_value[i] = ip_header_byte(i - 14, reply_ip_length, reply_protocol, reply_sum, board_ip,
                                         source_ip);
      end else if (kind == KIND_ICMP) begin
        if (i == 36) header_value[i] = icmp_sum[15:8];
        if (i == 37) header_value[i] = icmp_sum[7:0];
      end else begin
        case (i)
          34:      header_value[i] = CONTROL_PORT[15:8];
          35:      header_value[i] = CONTROL_PORT[7:0];
          36:      header_value[i] = source_port[15:8];
          37:      header_value[i] = source_port[7:0];
          38:      header_value[i] = udp_reply_length[15:8];
          39:      header_value[i] = udp_reply_length[7:0];
          40:      header_value[i] = reply_udp_sum[15:8];
          41:      header_value[i] = reply_udp_sum[7:0];
          42:      header_value[i] = CONTROL_MAGIC[15:8];
          43:      header_value[i] = CONTROL_MAGIC[7:0];
          44:      header_value[i] = 8'h01;
          45:      header_value[i] = opcode | 8'h80;
          46:      header_value[i] = sequence_number[31:24];
          47:      header_value[i] = sequence_number[23:16];
          48:      header_value[i] = sequence_number[15:8];
          49:      header_value[i] = sequence_number[7:0];
          50:      header_value[i] = boot_epoch[31:24];
          51:      header_value[i] = boot_epoch[23:16];
          52:      header_value[i] = boot_epoch[15:8];
          53:      header_value[i] = boot_epoch[7:0];
          54:      header_value[i] = status;
          55:      header_value[i] = result;
          56:      header_value[i] = {7'd0, reply_words[8]};
          57:      header_value[i] = reply_words[7:0];
          default: header_value[i] = 8'h00;
        endcase
      end
    end
  end

  // Run the request
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state              <= IDLE;
      put_to_words       <= 1'b0;
      internal           <= 1'b0;
      read_valid         <= '0;
      load_next          <= '0;
      request_malformed  <= 1'b0;
      address_refused    <= 1'b0;
      request_is_read    <= 1'b0;
      epoch_matches      <= 1'b0;
      step               <= '0;
      op_read            <= 1'b0;
      op_write           <= 1'b0;
      op_shadow          <= 1'b0;
      op_commit          <= 1'b0;
      op_engine          <= 1'b0;
      op_capture_control <= 1'b0;
      op_capture         <= 1'b0;
      op_erase           <= 1'b0;
      op_program         <= 1'b0;
      op_flash           <= 1'b0;
      op_check           <= 1'b0;
      op_confirm         <= 1'b0;
      op_reload          <= 1'b0;
      op_flash_any       <= 1'b0;
      plan_flash         <= 1'b0;
      access_flash       <= 1'b0;
      action_reload      <= 1'b0;
      reload_start       <= 1'b0;
      request_seen       <= 1'b0;
      flash_request      <= 1'b0;
      plan_finish        <= 1'b0;
      plan_step          <= 1'b0;
      plan_capture       <= 1'b0;
      plan_fetch         <= 1'b0;
      plan_write         <= 1'b0;
      plan_command       <= 1'b0;
      lanes_refused      <= 1'b0;
      words_done         <= 1'b0;
      index              <= '0;
      recordable         <= 1'b0;
      action_pending     <= 1'b0;
      access_write       <= 1'b0;
      access_err         <= 1'b0;
      access_local       <= 1'b0;
      fetch_issued       <= '0;
      put_left           <= '0;
      capture_timer      <= '0;
      sum_index          <= '0;
      fold_to_route      <= 1'b0;
      fold_count         <= '0;
      load_more          <= 1'b0;
      action_taken       <= DO_DROP;
      same_sequence      <= 1'b0;
      result_clear       <= 1'b0;
      result_replay      <= 1'b0;
      result_status      <= 1'b0;
      result_shadow      <= 1'b0;
      header_offset      <= '0;
      heartbeat_taken    <= 1'b0;
      heartbeat_answered <= 1'b0;
      tx_write           <= 1'b0;
      tx_start           <= 1'b0;
      rb_req             <= 1'b0;
      cap_rd_req         <= 1'b0;
      soft_reset_request <= '0;
      count_timeout      <= 1'b0;
      count_request      <= 1'b0;
      count_replay       <= 1'b0;
      count_refused      <= 1'b0;
      count_stale        <= 1'b0;
      count_malformed    <= 1'b0;
      count_checksum     <= 1'b0;
      flash_heartbeats   <= '0;
    end else begin
      heartbeat_taken    <= 1'b0;
      heartbeat_answered <= 1'b0;
      tx_write           <= 1'b0;
      tx_start           <= 1'b0;
      cap_rd_req         <= 1'b0;
      soft_reset_request <= '0;
      count_timeout      <= 1'b0;
      count_request      <= 1'b0;
      count_replay       <= 1'b0;
      count_refused      <= 1'b0;
      count_stale        <= 1'b0;
      count_malformed    <= 1'b0;
      count_checksum     <= 1'b0;
      reload_start       <= 1'b0;
      request_seen       <= 1'b0;
      flash_request      <= 1'b0;
      result_clear       <= 1'b0;
      result_replay      <= 1'b0;
      result_status      <= 1'b0;
      result_shadow      <= 1'b0;

      // advance the read pipeline
      read_valid     <= {read_valid[2:0], 1'b0};

      case (state)
        // take the heartbeat first, then the oldest frame
        IDLE: begin
          load_next  <= '0;
          if (!identity_valid) begin
            // drop every frame until the board addresses are known
            internal <= 1'b0;
            if (frame_ready) state <= DONE;
          end else if (!boot_ready) begin
            internal <= 1'b0;
          end else if (reload_hold) begin
            // drop every frame until the device configures again
            internal <= 1'b0;
            if (frame_ready) state <= DONE;
          end else if (heartbeat_due) begin
            internal        <= 1'b1;
            heartbeat_taken <= 1'b1;
            state           <= LOAD;
          end else if (frame_ready) begin
            internal <= 1'b0;
            state    <= LOAD;
          end
        end

        // copy the first bytes of the frame into registers
        LOAD: begin
          if (load_next < 11'(HEADER_BYTES) || load_next < load_end) begin
            read_valid[0]  <= 1'b1;
            load_next      <= load_next + 11'd1;
          end
          if (read_valid[3] && read_offset[3] == load_last) state <= CLASSIFY;
        end

        // let the header flags settle
        CLASSIFY: begin
          fold_count    <= '0;
          fold_to_route <= 1'b1;
          state         <= DISPATCH;
        end

        // answer ARP, or check an IPv4 header addressed to the board
        DISPATCH: begin
          if (arp_match) begin
            state         <= HEADER_LOAD;
          end else if (ip_match) begin
            state <= FOLD;
          end else begin
            state <= DONE;
          end
        end

        // fold the carries of the 20-bit header sum
        FOLD: begin
          fold_count <= fold_count + 2'd1;
          if (fold_count == 2'd1 && fold_to_route) state <= ROUTE;
          else if (fold_count == 2'd1)             state <= HEADER_LOAD;
        end

        ROUTE: begin
          if (sum[15:0] != 16'hFFFF) begin
            state <= DONE;
          end else if (icmp_echo) begin
            sum_index       <= '0;
            state           <= HEADER_SUM;
          end else if (udp_control) begin
            state <= CONTROL_CHECK;
          end else begin
            state <= DONE;
          end
        end

        // decode the control header
        CONTROL_CHECK: begin
          op_read            <= decoded_opcode == OP_READ;
          op_write           <= decoded_opcode == OP_WRITE;
          op_shadow          <= decoded_opcode == OP_SHADOW;
          op_commit          <= decoded_opcode == OP_COMMIT;
          op_engine          <= decoded_opcode == OP_SHADOW || decoded_opcode == OP_COMMIT ||
                                decoded_opcode == OP_CANCEL;
          op_capture_control <= decoded_opcode == OP_ARM || decoded_opcode == OP_TRIGGER;
          op_capture         <= decoded_opcode == OP_CAPTURE;
          op_erase           <= decoded_opcode == OP_ERASE;
          op_program         <= decoded_opcode == OP_PROGRAM;
          op_flash           <= decoded_opcode == OP_FLASH;
          op_check           <= decoded_opcode == OP_CHECK;
          op_confirm         <= decoded_opcode == OP_CONFIRM;
          op_reload          <= decoded_opcode == OP_RELOAD;
          op_flash_any       <= decoded_opcode >= OP_ERASE && decoded_opcode <= OP_CONFIRM ||
                                decoded_opcode == OP_RELOAD;
          request_malformed <= !header_ok || !length_match || !shape_match;
          epoch_matches     <= expected_epoch == boot_epoch;
          request_is_read   <= decoded_opcode == OP_READ || decoded_opcode == OP_CAPTURE ||
                               decoded_opcode == OP_FLASH || decoded_opcode == OP_CHECK;
          case (decoded_opcode)
            OP_READ, OP_WRITE: address_refused <= address_high || first_region == 2'd0 ||
                                                  first_region != last_region;
            OP_CAPTURE:        address_refused <= index_high || !IMAGE_PRIMARY;
            OP_SHADOW, OP_COMMIT, OP_CANCEL, OP_ARM, OP_TRIGGER:
                               address_refused <= !IMAGE_PRIMARY;
            OP_ERASE:          address_refused <= block_misplaced;
            OP_PROGRAM:        address_refused <= page_misplaced;
            OP_FLASH:          address_refused <= flash_offset_high;
            OP_CHECK:          address_refused <= flash_offset_high || check_length_high;
            OP_RELOAD:         address_refused <= reload_length_high;
            default:           address_refused <= 1'b0;
          endcase
          state <= DECIDE;
        end

        // drop a request whose UDP checksum fails, as the network would
        DECIDE: begin
          action_taken   <= action;
          same_sequence  <= record_valid && sequence_same;
          count_checksum <= udp_bad;
          result_clear   <= !udp_bad && action != DO_REPLAY;
          result_replay  <= !udp_bad && action == DO_REPLAY;
          if (udp_bad) state <= DONE;
          else         state <= CONTROL;
        end

        // apply the replay rules
        CONTROL: begin
          // A read-only request leaves the golden image's automatic reload waiting
          request_seen   <= !internal && action_taken != DO_EPOCH_QUERY && !request_is_read;
          action_reload  <= op_reload;
          step           <= '0;
          index          <= '0;
          recordable     <= 1'b0;
          action_pending <= 1'b0;
          case (action_taken)
            DO_MALFORMED: begin
              count_malformed <= 1'b1;
              state           <= REPLY;
            end
            DO_EPOCH_QUERY: begin
              put_to_words  <= 1'b1;
              state         <= PUT_CHECK;
            end
            DO_EPOCH_REFUSE: begin
              count_refused <= 1'b1;
              state         <= REPLY;
            end
            DO_UNKNOWN: begin
              count_replay <= 1'b1;
              state        <= REPLY;
            end
            DO_REPLAY: begin
              action_pending <= record_owed;
              action_reload  <= record_reload;
              count_replay   <= 1'b1;
              put_to_words   <= 1'b1;
              state          <= PUT_CHECK;
            end
            DO_DROP: begin
              count_stale <= 1'b1;
              state       <= DONE;
            end
            default: begin
              recordable <= 1'b1;
              if (same_sequence) count_replay <= 1'b1;
              else               count_request <= 1'b1;
              if (address_refused) begin
                state  <= FINISH;
              end else begin
                state <= EXEC;
              end
            end
          endcase
        end

        // plan the next access of the request
        EXEC: begin
          put_to_words      <= 1'b0;
          plan_finish       <= 1'b0;
          plan_step         <= 1'b0;
          plan_capture      <= 1'b0;
          plan_fetch        <= 1'b0;
          plan_write        <= 1'b0;
          plan_command      <= 1'b0;
          plan_flash        <= 1'b0;
          if (op_flash_any) begin
            plan_finish <= index == flash_last;
            plan_flash  <= 1'b1;
            plan_fetch  <= op_program && index != 9'd64;
          end else if (op_read) begin
            plan_finish <= index == count;
          end else if (op_write) begin
            plan_finish <= index == count;
            plan_write  <= 1'b1;
            plan_fetch  <= 1'b1;
          end else if (op_engine && step == 2'd2) begin
            plan_finish <= index == 9'd3;
          end else if (op_shadow && step == 2'd0) begin
          end else if (op_shadow) begin
            plan_step  <= index == 9'd49;
            plan_write <= 1'b1;
            plan_fetch <= 1'b1;
          end else if (op_commit && index != 9'd3) begin
            plan_write <= 1'b1;
            plan_fetch <= 1'b1;
          end else if (op_engine) begin
            plan_write   <= 1'b1;
            plan_command <= 1'b1;
          end else if (op_capture_control) begin
            plan_finish <= step == 2'd3;
            plan_write  <= step == 2'd1;
          end else if (op_capture && step == 2'd0) begin
          end else if (op_capture) begin
            plan_finish  <= index == {count[4:0], 4'd0};
            plan_capture <= 1'b1;
          end else begin
            // soft reset, acted on after the response has been sent
            plan_finish <= 1'b1;
          end
          state <= ISSUE;
        end

        ISSUE: begin
          lanes_refused <= 1'b0;
          access_local  <= plan_fixed == 3'd0 && (plan_sum[15:4] == 12'h800 || plan_sum[15:4] == 12'h802);
          access_write <= plan_write;
          access_flash <= plan_flash;
          fetch_issued <= '0;
          if (plan_finish) begin
            state       <= FINISH;
          end else if (plan_step) begin
            step  <= 2'd2;
            index <= '0;
            state <= EXEC;
          end else if (plan_capture) begin
            cap_rd_req    <= 1'b1;
            capture_timer <= '0;
            state         <= CAPTURE_WAIT;
          end else if (plan_fetch) begin
            state <= FETCH;
          end else begin
            state <= ACCESS;
          end
        end

        // read one payload word of the request
        FETCH: begin
          if (fetch_issued != 3'd4) begin
            read_valid[0]  <= 1'b1;
            fetch_issued   <= fetch_issued + 3'd1;
          end
          if (read_valid[3] && !read_valid[2] && fetch_issued == 3'd4) begin
            lanes_refused <= access_addr == CAPTURE_LANES &&
                             {2'd0, source_q[0]} + {2'd0, source_q[1]} + {2'd0, source_q[2]} +
                             {2'd0, source_q[3]} > 3'd2;
            state        <= ACCESS;
          end
        end

        // access a register here or across the bus
        ACCESS: begin
          if (lanes_refused) begin
            state  <= FINISH;
          end else if (access_flash) begin
            flash_request    <= 1'b1;
            flash_heartbeats <= '0;
            access_err       <= 1'b0;
            state            <= FLASH_WAIT;
          end else if (access_local) begin
            access_err <= 1'b0;
            state      <= LOCAL;
          end else begin
            rb_req   <= 1'b1;
            state    <= ACCESS_WAIT;
          end
        end

        LOCAL: begin
          result_status <= after_status;
          result_shadow <= after_shadow;
          state         <= AFTER;
        end

        ACCESS_WAIT: begin
          if (rb_ack) begin
            rb_req        <= 1'b0;
            access_err    <= rb_err;
            count_timeout <= rb_err;
            state         <= ACCESS_RELEASE;
          end
        end

        ACCESS_RELEASE: begin
          if (!rb_ack) begin
            result_status <= after_status;
            result_shadow <= after_shadow;
            state         <= AFTER;
          end
        end

        // take the result of the access, a bus error ending the request
        AFTER: begin
          state <= EXEC;

          // return the word read
          if (after_word) begin
            put_left   <= 4'd4;
            index      <= index + 9'd1;
            step       <= op_capture_control ? 2'd3 : step;
            state      <= PUT;
          end

          // refuse the whole set while a commit is pending
          if (after_shadow) begin
            step   <= access_rdata[0] ? 2'd2 : 2'd1;
            index  <= '0;
          end

          if (after_engine) begin
            step  <= 2'd2;
            index <= '0;
          end

          if (after_control) begin
            step         <= step + 2'd1;
          end

          if (after_capture && !access_rdata[2]) begin
            state  <= FINISH;
          end else if (after_capture) begin
            step  <= 2'd1;
            index <= '0;
          end

          if (after_count) index <= index + 9'd1;

          if (access_err) begin
            state       <= FINISH;
          end
        end

        // A refused reload or confirmation ends the request. The heartbeat is answered here while
        // the flash runs, because loading the query would overwrite the request. The count of
        // these answers is limited, so a flash that never finishes still stops the watchdog.
        FLASH_WAIT: begin
          if (flash_done && flash_refused) begin
            state  <= FINISH;
          end else if (flash_done) begin
            result_status <= after_status;
            result_shadow <= after_shadow;
            state         <= AFTER;
          end else if (heartbeat_due && !heartbeat_taken && !reload_hold &&
                       flash_heartbeats != FLASH_HEARTBEATS[$bits(flash_heartbeats)-1:0]) begin
            heartbeat_taken    <= 1'b1;
            heartbeat_answered <= 1'b1;
            flash_heartbeats   <= flash_heartbeats + 1'b1;
          end
        end

        CAPTURE_WAIT: begin
          capture_timer <= capture_timer + 10'd1;
          if (cap_rd_valid) begin
            put_left   <= 4'd8;
            index      <= index + 9'd1;
            state      <= PUT;
          end else if (capture_timer == 10'(CAPTURE_TIMEOUT)) begin
            state  <= FINISH;
          end
        end

        // write bytes of the response payload
        PUT: begin
          tx_write   <= 1'b1;
          put_left   <= put_left - 4'd1;
          if (put_left == 4'd1 && put_to_words) state <= PUT_CHECK;
          else if (put_left == 4'd1)              state <= EXEC;
        end

        PUT_CHECK: begin
          words_done <= index == reply_words;
          state      <= PUT_WORDS;
        end

        PUT_WORDS: begin
          if (words_done) begin
            state <= REPLY;
          end else begin
            put_left   <= 4'd4;
            index      <= index + 9'd1;
            state      <= PUT;
          end
        end

        // close the record and owe the soft reset
        FINISH: begin
          action_pending <= (opcode == OP_RESET || opcode == OP_RELOAD) && status == STATUS_OK;
          state          <= REPLY;
        end

        REPLY: begin
          sum_index       <= '0;
          state           <= HEADER_SUM;
        end

        // add the header halves one cycle after they are selected
        HEADER_SUM: begin
          sum_index     <= sum_index + 5'd1;
          fold_count    <= '0;
          fold_to_route <= 1'b0;
          if (sum_index == 5'd16) state <= FOLD;
        end

        HEADER_LOAD: begin
          header_offset <= '0;
          load_next     <= 11'd38;
          state         <= HEADER;
        end

        HEADER: begin
          tx_write      <= 1'b1;
          header_offset <= header_offset + 11'd1;
          load_more     <= load_next < copy_end;
          if (header_offset == header_last && kind == KIND_ICMP) state <= COPY;
          else if (header_offset == header_last)                 state <= SEND;
        end

        // echo the ICMP identifier, sequence and data
        // The next comparison is made a cycle ahead from the registered count.
        COPY: begin
          if (load_more) begin
            read_valid[0] <= 1'b1;
            load_next     <= load_next + 11'd1;
            load_more     <= load_next + 11'd1 < copy_end;
          end
          if (read_valid[3]) begin
            tx_write <= 1'b1;
          end
          if (read_valid[3] && read_offset[3] == copy_last) state <= SEND;
        end

        // keep the heartbeat answer off the wire
        SEND: begin
          if (internal) begin
            heartbeat_answered <= 1'b1;
            state              <= DONE;
          end else begin
            tx_start <= 1'b1;
            state    <= SEND_WAIT;
          end
        end

        SEND_WAIT: begin
          if (tx_done) begin
            if (action_pending && action_reload) reload_start <= 1'b1;
            else if (action_pending)             soft_reset_request <= action_mask;
            state <= DONE;
          end
        end

        default: begin
          internal      <= 1'b0;
          state         <= IDLE;
        end
      endcase
    end
  end

  // Write the result in CONTROL and AFTER through selects registered on the way in
  // The selects leave the state, index and opcode decode off the result's clear and enable.
  always_ff @(posedge clk) begin
    if (result_clear)  result <= '0;
    if (result_replay) result <= record_result;
    if (result_status) result <= {4'd0, access_rdata[11:8]};

    // refuse the whole set while a commit is pending
    if (result_shadow) result <= access_rdata[0] ? 8'd3 : 8'd0;
  end

  // Store the header bytes through enables decoded a cycle ahead
  // A byte read in LOAD arrives in LOAD, because LOAD ends only with its last byte and starts with
  // an empty read pipeline.
  logic [HEADER_BYTES-1:0] request_enable;

  always_ff @(posedge clk) begin
    for (int i = 0; i < HEADER_BYTES; i++)
      request_enable[i] <= state == LOAD && read_valid[2] && read_offset[2][10:7] == 4'd0 &&
                           read_offset[2][6:0] == 7'(i);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HEADER_BYTES; i++)
      if (request_enable[i]) request[i] <= source_q;
  end

  // Keep the request data, which takes no reset
  always_ff @(posedge clk) begin
    // advance the read pipeline
    read_offset[1] <= read_offset[0];
    read_offset[2] <= read_offset[1];
    read_offset[3] <= read_offset[2];

    case (state)
      // take the heartbeat first, then the oldest frame
      IDLE: begin
        sum        <= '0;
        sum_addend <= '0;
        udp_total  <= '0;
        udp_addend <= '0;
        length     <= heartbeat_due ? 11'd60 : frame_length;
      end

      // copy the first bytes of the frame into registers
      LOAD: begin
        if (load_next < 11'(HEADER_BYTES) || load_next < load_end) begin
          read_addr      <= load_next;
          read_offset[0] <= load_next;
        end
        sum_addend <= '0;
        if (read_valid[3] && read_offset[3] >= 11'd14 && read_offset[3] < 11'd34) begin
          sum_addend <= read_offset[3][0] ? {8'd0, source_q} : {source_q, 8'd0};
        end
        sum <= sum + {4'd0, sum_addend};

        // sum the UDP datagram, whose end is known from offset 42
        udp_addend <= '0;
        if (read_valid[3] && read_offset[3] >= 11'd34 &&
            (read_offset[3] < 11'd58 || read_offset[3] < udp_end)) begin
          udp_addend <= read_offset[3][0] ? {8'd0, source_q} : {source_q, 8'd0};
        end
        udp_total <= udp_total + {10'd0, udp_addend};
      end

      CLASSIFY: begin
        udp_total <= udp_total + {10'd0, udp_addend};
      end

      // answer ARP, or check an IPv4 header addressed to the board
      DISPATCH: begin
        if (arp_match) begin
          kind          <= KIND_ARP;
          tx_length     <= 11'd42;
          header_last   <= 11'd41;
        end
      end

      // fold the carries of the 20-bit header sum
      FOLD: begin
        sum             <= {4'd0, sum[15:0]} + {16'd0, sum[19:16]};
        reply_udp_total <= {4'd0, reply_udp_total[15:0]} + {16'd0, reply_udp_total[19:16]};
      end

      ROUTE: begin
        if (icmp_echo) begin
          kind            <= KIND_ICMP;
          reply_ip_length <= ip_length;
          tx_length       <= 11'(ip_length + 16'd14);
          copy_end        <= 11'(ip_length + 16'd14);
          copy_last       <= 11'(ip_length + 16'd13);
          header_last     <= 11'd37;
          sum             <= '0;
          sum_addend      <= '0;
        end else begin
          kind <= KIND_UDP;
        end
      end

      // decode the control header
      CONTROL_CHECK: begin
        opcode             <= decoded_opcode;
        flash_length       <= decoded_opcode == OP_RELOAD ? argument[0][23:0] : argument[1][23:0];
        flash_crc          <= argument[1];
        action_mask        <= argument[0][6:0];
        sequence_number   <= {request[46], request[47], request[48], request[49]};
        count             <= argument[1][8:0];
        record_index      <= argument[0][20:0];
        access_base       <= decoded_opcode == OP_COMMIT ? SET_ID : argument[0][15:0];
        case (decoded_opcode)
          OP_FLASH: begin
            flash_code  <= FLASH_READ;
            flash_last  <= argument[1][8:0];
            flash_words <= argument[1][8:0];
          end
          OP_CHECK: begin
            flash_code  <= FLASH_CHECK;
            flash_last  <= 9'd1;
            flash_words <= 9'd1;
          end
          OP_PROGRAM: begin
            flash_code  <= FLASH_PROGRAM;
            flash_last  <= 9'd65;
            flash_words <= 9'd0;
          end
          default: begin
            flash_code  <= decoded_opcode == OP_ERASE ? FLASH_ERASE :
                           decoded_opcode == OP_CONFIRM ? FLASH_CONFIRM : FLASH_RELOAD;
            flash_last  <= 9'd1;
            flash_words <= 9'd0;
          end
        endcase
      end

      // apply the replay rules
      CONTROL: begin
        status         <= STATUS_OK;
        reply_words    <= '0;
        case (action_taken)
          DO_MALFORMED: begin
            status          <= STATUS_MALFORMED;
          end
          DO_EPOCH_QUERY: begin
            reply_word[0] <= boot_epoch;
            reply_word[1] <= {31'd0, IMAGE_PRIMARY};
            reply_word[2] <= {31'd0, boot_status[0]};
            reply_words   <= 9'd3;
          end
          DO_EPOCH_REFUSE: begin
            status        <= STATUS_EPOCH;
          end
          DO_UNKNOWN: begin
            status       <= STATUS_UNKNOWN;
          end
          DO_REPLAY: begin
            status         <= record_status;
            reply_words    <= {7'd0, record_words};
            for (int i = 0; i < 3; i++) reply_word[i] <= record_word[i];
            action_mask    <= record_mask;
          end
          default: begin
            if (address_refused) begin
              status <= STATUS_ADDRESS;
            end
          end
        endcase
      end

      // plan the next access of the request
      EXEC: begin
        plan_words        <= '0;
        plan_offset       <= PAYLOAD + {index, 2'b00};
        plan_capture_addr <= {record_index, 4'd0} + {16'd0, index};
        if (op_read) begin
          plan_words  <= count;
        end else if (op_write) begin
          plan_offset <= PAYLOAD + 11'd8 + {index, 2'b00};
        end else if (op_engine && step == 2'd2) begin
          plan_words  <= 9'd3;
        end else if (op_capture_control) begin
          plan_words  <= 9'd1;
        end else if (op_capture && step != 2'd0) begin
          plan_words   <= {count[3:0], 5'd0};
        end

        // Plan the register address as the request's base plus the index, the index's place in a
        // shadow set, or one fixed register. The base is chosen when the request is decoded, and
        // the fixed register is applied in ISSUE, which keeps both the adder and the address
        // select off the decode.
        plan_sum   <= op_shadow ? set_word_address(index[5:0]) : access_base + {7'd0, index};
        plan_fixed <= 3'd0;
        if (op_engine && step == 2'd2) begin
          plan_fixed <= index == 9'd0 ? 3'd1 : index == 9'd1 ? 3'd2 : 3'd3;
        end else if (op_shadow && step == 2'd0) begin
          plan_fixed <= 3'd1;
        end else if (op_shadow && index == 9'd48) begin
          plan_fixed <= 3'd4;
        end else if (op_engine && !op_shadow && !(op_commit && index != 9'd3)) begin
          plan_fixed <= 3'd5;
        end else if (op_capture_control) begin
          plan_fixed <= step == 2'd2 ? 3'd6 : 3'd7;
        end else if (op_capture && step == 2'd0) begin
          plan_fixed <= 3'd6;
        end

        // plan a flash operation, each flash request being a sequence of them
        if (op_flash_any) begin
          plan_words           <= flash_words;
          plan_offset          <= PAYLOAD + 11'd4 + {index, 2'b00};
          plan_flash_operation <= op_program && index != 9'd64 ? FLASH_LOAD : flash_code;
          plan_flash_address   <= PRIMARY_BASE + address_offset + flash_step;
        end
      end

      ISSUE: begin
        for (int i = 0; i < 19; i++) local_select[i] <= plan_sum[5:0] == local_address(i);
        access_addr  <= fixed_address(plan_fixed, plan_sum);
        access_flash_operation <= plan_flash_operation;
        access_flash_address   <= plan_flash_address;
        fetch_offset <= plan_offset;
        if (plan_command) access_wdata <= op_commit ? 32'd1 : 32'd2;
        if (plan_finish)  reply_words <= plan_words;
        if (plan_capture) cap_rd_addr <= plan_capture_addr;
      end

      // read one payload word of the request
      FETCH: begin
        if (fetch_issued != 3'd4) begin
          read_addr      <= fetch_offset;
          fetch_offset   <= fetch_offset + 11'd1;
        end
        if (read_valid[3]) fetch_word <= {fetch_word[15:0], source_q};
        if (read_valid[3] && !read_valid[2] && fetch_issued == 3'd4) begin
          access_wdata  <= {fetch_word, source_q};
        end
      end

      // access a register here or across the bus
      ACCESS: begin
        flash_operation <= access_flash_operation;
        flash_address   <= access_flash_address;
        flash_word      <= access_wdata;
        if (lanes_refused) status <= STATUS_ADDRESS;
        if (!lanes_refused && !access_flash && !access_local) begin
          rb_write <= access_write;
          rb_addr  <= access_addr;
          rb_wdata <= access_wdata;
        end
      end

      LOCAL: begin
        access_rdata <= local_rdata_q;
      end

      ACCESS_WAIT: begin
        if (rb_ack) begin
          access_rdata  <= rb_rdata;
        end
      end

      // take the result of the access, a bus error ending the request
      AFTER: begin
        // return the word read
        if (after_word) begin
          reply_word[index[1:0]] <= access_rdata;
          put_offset <= PAYLOAD + {index, 2'b00};
          put_value[63:32] <= access_rdata;
        end

        if (after_control) begin
          access_wdata <= {29'd0, access_rdata[2], opcode == OP_TRIGGER, opcode == OP_ARM};
        end

        if (after_capture && !access_rdata[2]) begin
          status <= STATUS_NOT_FROZEN;
        end

        if (access_err) begin
          status      <= STATUS_DSP;
          reply_words <= '0;
        end
      end

      // A refused reload or confirmation ends the request.
      FLASH_WAIT: begin
        access_rdata <= flash_rdata;
        if (flash_done && flash_refused) begin
          status <= op_reload ? STATUS_RELOAD : STATUS_NOT_PENDING;
        end
      end

      CAPTURE_WAIT: begin
        if (cap_rd_valid) begin
          put_offset <= PAYLOAD + {index[7:0], 3'b000};
          put_value  <= cap_rd_data;
        end else if (capture_timer == 10'(CAPTURE_TIMEOUT)) begin
          status <= STATUS_DSP;
        end
      end

      // Write bytes of the response payload
      // A four-byte value fills only the upper word and the shift rotates, because the bytes below
      // are never sent and a constant load would use the flops' local set and reset.
      PUT: begin
        tx_addr    <= put_offset;
        tx_data    <= put_value[63:56];
        put_value  <= {put_value[55:0], put_value[63:56]};
        put_offset <= put_offset + 11'd1;
      end

      PUT_WORDS: begin
        if (!words_done) begin
          put_offset <= PAYLOAD + {index, 2'b00};
          put_value[63:32] <= reply_word[index[1:0]];
        end
      end

      // close the record and owe the soft reset
      FINISH: begin
        if (status != STATUS_OK) reply_words <= '0;
      end

      REPLY: begin
        reply_ip_length  <= 16'd44 + {5'd0, reply_words, 2'b00};
        tx_length        <= PAYLOAD + {reply_words, 2'b00};
        header_last      <= PAYLOAD - 11'd1;
        sum              <= '0;
        sum_addend       <= '0;
        reply_udp_total  <= '0;
        reply_udp_addend <= '0;
        reply_has_words  <= reply_words != 9'd0;
      end

      // add the header halves one cycle after they are selected
      HEADER_SUM: begin
        sum_addend       <= reply_half;
        sum              <= sum + {4'd0, sum_addend};
        reply_udp_addend <= udp_half;
        reply_udp_total  <= reply_udp_total + {4'd0, reply_udp_addend};
      end

      HEADER_LOAD: begin
        for (int i = 0; i < REPLY_HEADER; i++) header_shift[i] <= header_value[i];
      end

      HEADER: begin
        tx_addr       <= header_offset;
        tx_data       <= header_shift[0];
        for (int i = 0; i < REPLY_HEADER - 1; i++) header_shift[i] <= header_shift[i + 1];
      end

      // echo the ICMP identifier, sequence and data
      COPY: begin
        if (load_more) begin
          read_addr      <= load_next;
          read_offset[0] <= load_next;
        end
        if (read_valid[3]) begin
          tx_addr  <= read_offset[3];
          tx_data  <= source_q;
        end
      end

      default: ;
    endcase
  end

`ifndef SYNTHESIS
  // Check that the result selects are set on entry to CONTROL and AFTER only
  // They must match the decode of action_taken in CONTROL and of the opcode and index in AFTER.
  always @(posedge clk or posedge rst) begin
    if (!rst) begin
      if ((result_clear || result_replay) && state != CONTROL)
        $error("request_engine: result clear or replay selected in state %0d", state);
      if ((result_status || result_shadow) && state != AFTER)
        $error("request_engine: result status or shadow selected in state %0d", state);
      if (state == CONTROL && (result_clear != (action_taken != DO_REPLAY) ||
                               result_replay != (action_taken == DO_REPLAY)))
        $error("request_engine: CONTROL entered with result clear %0b, replay %0b for action %0d",
               result_clear, result_replay, action_taken);
      if (state == AFTER && (result_status != (after_word && op_engine && !op_shadow && index == 9'd0) ||
                             result_shadow != after_shadow))
        $error("request_engine: AFTER entered with result status %0b, shadow %0b",
               result_status, result_shadow);
    end
  end
`endif

endmodule
