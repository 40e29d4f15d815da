// Flash programmer and boot record
module flash_programmer import net_pkg::*; #(
  parameter logic IMAGE_PRIMARY     = 1'b1,
  parameter int   SECOND_CYCLES     = 125_000_000,
  parameter int   CONFIRM_SECONDS   = 1800,
  parameter int   AUTOSTART_SECONDS = 30,
  parameter logic [47:0] FALLBACK_MAC = 48'h02_42_56_00_00_01,
  parameter logic [31:0] FALLBACK_IP  = 32'hC0A8_0A02
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        reconfigure,

  input  logic        request,
  input  logic [2:0]  operation,
  input  logic [23:0] address,
  input  logic [31:0] word,
  input  logic [23:0] length,
  input  logic [31:0] crc,
  output logic        done,
  output logic [31:0] read_data,
  output logic        refused,

  output logic        ready,
  output logic [31:0] epoch,
  output logic [4:0]  boot_status,
  output logic [10:0] confirm_seconds,
  input  logic        reload_start,
  input  logic        request_seen,
  output logic        reload_hold,
  output logic        watchdog_hold,

  output logic [47:0] board_mac,
  output logic [31:0] board_ip,
  output logic        identity_ready,

  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  // operations of the request engine
  localparam logic [2:0] FLASH_READ    = 3'd0;
  localparam logic [2:0] FLASH_CHECK   = 3'd1;
  localparam logic [2:0] FLASH_ERASE   = 3'd2;
  localparam logic [2:0] FLASH_LOAD    = 3'd3;
  localparam logic [2:0] FLASH_PROGRAM = 3'd4;
  localparam logic [2:0] FLASH_RELOAD  = 3'd5;
  localparam logic [2:0] FLASH_CONFIRM = 3'd6;

  // device commands
  localparam logic [7:0] CMD_READ         = 8'h03;
  localparam logic [7:0] CMD_PAGE_PROGRAM = 8'h02;
  localparam logic [7:0] CMD_SECTOR_ERASE = 8'h20;
  localparam logic [7:0] CMD_BLOCK_ERASE  = 8'hD8;
  localparam logic [7:0] CMD_WRITE_ENABLE = 8'h06;
  localparam logic [7:0] CMD_READ_STATUS  = 8'h05;

  localparam logic [23:0] PRIMARY_BASE  = 24'h40_0000;
  localparam logic [23:0] IDENTITY_BASE = 24'hFF_D000;
  localparam logic [23:0] RECORD_BASE   = 24'hFF_E000;

  // SPI shifter
  logic       spi_select;
  logic       spi_start;
  logic [7:0] spi_transmit;
  logic       spi_ready;
  logic       spi_done;
  logic [7:0] spi_receive;

  flash_spi shifter (
    .clk        (clk),
    .rst        (rst),
    .select     (spi_select),
    .start      (spi_start),
    .transmit   (spi_transmit),
    .ready      (spi_ready),
    .done       (spi_done),
    .receive    (spi_receive),
    .flash_cs_n (flash_cs_n),
    .flash_mosi (flash_mosi),
    .flash_miso (flash_miso)
  );

  // Command runner
  // Every command first polls the status register until the device is idle, so a program
  // or erase cut by a sys_clk reset cannot meet the next command. A write command is
  // preceded by a write enable and followed by a second poll.
  typedef enum logic [3:0] {
    RUN_IDLE, RUN_POLL, RUN_POLL_READ, RUN_GAP, RUN_ENABLE, RUN_COMMAND, RUN_ADDRESS, RUN_DATA,
    RUN_END
  } run_t;

  run_t        run_state;
  logic [1:0]  run_stage;
  logic        run_start;
  logic [7:0]  run_code;
  logic [23:0] run_address;
  logic [23:0] run_bytes;
  logic        run_write;
  logic        run_from_entry;
  logic        run_abort;
  logic        run_done;
  logic        run_waiting;
  logic [1:0]  run_address_index;
  logic [2:0]  run_gap;
  logic [23:0] run_left;
  logic [23:0] run_index;
  logic        run_byte_valid;
  logic [7:0]  run_byte;
  logic [4:0]  run_byte_index;
  logic [7:0]  source_byte;
  logic [7:0]  source_q;
  logic [1:0]  run_settle;
  logic        run_send;

  // Hold each send for three cycles after a byte, so the page buffer read, its plain register
  // and the byte select can follow the index
  assign run_send = !run_waiting && spi_ready && run_settle == 2'd0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      run_state         <= RUN_IDLE;
      run_stage         <= '0;
      run_done          <= 1'b0;
      run_waiting       <= 1'b0;
      run_address_index <= '0;
      run_gap           <= '0;
      run_left          <= '0;
      run_index         <= '0;
      run_byte_valid    <= 1'b0;
      run_settle        <= '0;
      spi_select        <= 1'b0;
      spi_start         <= 1'b0;
    end else begin
      run_done       <= 1'b0;
      run_byte_valid <= 1'b0;
      spi_start      <= 1'b0;
      if (spi_done) run_waiting <= 1'b0;
      if (spi_done)                run_settle <= 2'd3;
      else if (run_settle != 2'd0) run_settle <= run_settle - 2'd1;

      case (run_state)
        RUN_IDLE: begin
          run_stage <= 2'd0;
          if (run_start) run_state <= RUN_POLL;
        end

        // send the status command, then read status bytes until the busy bit clears
        RUN_POLL: begin
          if (run_send) begin
            spi_select  <= 1'b1;
            spi_start   <= 1'b1;
            run_waiting <= 1'b1;
          end else if (spi_done) begin
            run_state <= RUN_POLL_READ;
          end
        end

        RUN_POLL_READ: begin
          if (run_send) begin
            spi_start   <= 1'b1;
            run_waiting <= 1'b1;
          end else if (spi_done && !spi_receive[0]) begin
            spi_select <= 1'b0;
            run_gap    <= '1;
            if (run_stage == 2'd1) run_stage <= 2'd2;
            run_state  <= RUN_GAP;
          end
        end

        // keep the chip select high between commands
        RUN_GAP: begin
          run_gap <= run_gap - 3'd1;
          if (run_gap == 3'd0) begin
            case (run_stage)
              2'd0: begin
                if (run_write) run_state <= RUN_ENABLE;
                else           run_state <= RUN_COMMAND;
              end
              2'd1:    run_state <= RUN_POLL;
              2'd2: begin
                run_done  <= 1'b1;
                run_state <= RUN_IDLE;
              end
              default: run_state <= RUN_COMMAND;
            endcase
          end
        end

        RUN_ENABLE: begin
          if (run_send) begin
            spi_select  <= 1'b1;
            spi_start   <= 1'b1;
            run_waiting <= 1'b1;
          end else if (spi_done) begin
            spi_select <= 1'b0;
            run_gap    <= '1;
            run_state  <= RUN_GAP;
            run_stage  <= 2'd3;
          end
        end

        RUN_COMMAND: begin
          run_address_index <= '0;
          run_left          <= run_bytes;
          run_index         <= '0;
          if (run_send) begin
            spi_select  <= 1'b1;
            spi_start   <= 1'b1;
            run_waiting <= 1'b1;
          end else if (spi_done) begin
            run_state <= RUN_ADDRESS;
          end
        end

        RUN_ADDRESS: begin
          if (run_send) begin
            spi_start   <= 1'b1;
            run_waiting <= 1'b1;
          end else if (spi_done) begin
            run_address_index <= run_address_index + 2'd1;
            if (run_address_index == 2'd2 && run_bytes == 24'd0) run_state <= RUN_END;
            else if (run_address_index == 2'd2)                  run_state <= RUN_DATA;
          end
        end

        // move the data bytes, or stop at the job's request between two bytes
        RUN_DATA: begin
          if (run_abort && run_send) begin
            run_state <= RUN_END;
          end else if (run_send) begin
            spi_start   <= 1'b1;
            run_waiting <= 1'b1;
            run_left    <= run_left - 24'd1;
          end else if (spi_done) begin
            run_byte_valid <= 1'b1;
            run_index      <= run_index + 24'd1;
            if (run_left == 24'd0) run_state <= RUN_END;
          end
        end

        RUN_END: begin
          spi_select <= 1'b0;
          run_gap    <= '1;
          run_stage  <= run_write ? 2'd1 : 2'd2;
          run_state  <= RUN_GAP;
        end

        default: run_state <= RUN_IDLE;
      endcase
    end
  end

  // Choose the byte to send
  always_ff @(posedge clk) begin
    case (run_state)
      RUN_POLL:      spi_transmit <= CMD_READ_STATUS;
      RUN_ENABLE:    spi_transmit <= CMD_WRITE_ENABLE;
      RUN_COMMAND:   spi_transmit <= run_code;
      RUN_ADDRESS:   spi_transmit <= run_address_index == 2'd0 ? run_address[23:16] :
                                     run_address_index == 2'd1 ? run_address[15:8] : run_address[7:0];
      RUN_DATA:      spi_transmit <= source_q;
      default:       spi_transmit <= 8'h00;
    endcase
  end

  // Pass each received byte on with its position in the command
  always_ff @(posedge clk) begin
    run_byte       <= spi_receive;
    run_byte_index <= run_index[4:0];
  end

  // Page buffer, loaded a word at a time
  // A plain register follows the block RAM's output, whose clock-to-output delay leaves no
  // room for the byte select.
  logic [31:0] page [64];
  logic [31:0] page_word;
  logic [31:0] page_hold;

  always_ff @(posedge clk) begin
    if (request && operation == FLASH_LOAD) page[address[7:2]] <= word;
    page_word <= page[run_index[7:2]];
    page_hold <= page_word;
  end

  // Boot record entry being written
  logic [31:0] entry_epoch;
  logic [1:0]  entry_flags;
  logic [31:0] entry_length;
  logic [31:0] entry_image_crc;
  logic [31:0] entry_number;
  logic [31:0] entry_check;

  function automatic logic [7:0] entry_byte(input logic [4:0] position);
    case (position[4:2])
      3'd0:    return entry_epoch[{~position[1:0], 3'b000} +: 8];
      3'd1:    return position[1:0] == 2'd3 ? {6'd0, entry_flags} : 8'h00;
      3'd2:    return entry_length[{~position[1:0], 3'b000} +: 8];
      3'd3:    return entry_image_crc[{~position[1:0], 3'b000} +: 8];
      3'd4:    return entry_number[{~position[1:0], 3'b000} +: 8];
      3'd7:    return entry_check[{~position[1:0], 3'b000} +: 8];
      default: return 8'h00;
    endcase
  endfunction

  assign source_byte = run_from_entry ? entry_byte(run_index[4:0]) :
                                        page_hold[{~run_index[1:0], 3'b000} +: 8];

  always_ff @(posedge clk) source_q <= source_byte;

  // Boot state, kept from configuration through every sys_clk reset
  // The initializers are the configuration values, because these flops have no reset input.
  /* verilator lint_off PROCASSINIT */
  logic        booted         = 1'b0;
  logic [31:0] current_epoch  = '0;
  logic        confirmed      = 1'b0;
  logic        trial_found    = 1'b0;
  logic [31:0] record_length  = '0;
  logic [31:0] record_crc     = '0;
  logic [31:0] record_number  = '0;
  logic        slot_sector    = 1'b0;
  logic [7:0]  slot_next      = '0;
  logic        window_running = 1'b0;
  logic        window_expired = 1'b0;
  logic        autostart      = 1'b0;
  logic        hold           = 1'b0;
  logic [10:0] seconds_left   = '0;
  logic [26:0] second_timer   = '0;
  logic        second_tick    = 1'b0;
  logic        identity_read  = 1'b0;
  logic        identity_found = 1'b0;
  logic [79:0] identity       = {FALLBACK_MAC, FALLBACK_IP};
  /* verilator lint_on PROCASSINIT */

  // Job sequencer
  typedef enum logic [4:0] {
    JOB_START, JOB_IDENTITY, JOB_IDENTITY_WAIT, JOB_IDENTITY_JUDGE, JOB_SCAN, JOB_SCAN_WAIT, JOB_DECIDE,
    JOB_ENTRY_SUM, JOB_ENTRY_PLACE, JOB_SECTOR_WAIT, JOB_SLOT_READ, JOB_SLOT_WAIT,
    JOB_ENTRY_PROGRAM, JOB_ENTRY_WRITTEN, JOB_ENTRY_VERIFY, JOB_ENTRY_DONE, JOB_BOOT_CHECK,
    JOB_BOOT_JUDGE, JOB_FAILED, JOB_IDLE, JOB_READ, JOB_CHECK, JOB_WAIT_RUN, JOB_CHECK_SETTLE,
    JOB_CHECK_DONE, JOB_BLOCK_ERASE, JOB_PROGRAM, JOB_RELOAD, JOB_FINISH
  } job_t;

  typedef enum logic [1:0] {FOR_BOOT, FOR_ERASE, FOR_REQUEST} purpose_t;

  job_t        job;
  purpose_t    purpose;
  logic [2:0]  job_operation;
  logic        reload_with_length;
  logic [23:0] job_address;
  logic [23:0] job_length;
  logic [31:0] job_crc;
  logic [31:0] sum;
  logic [4:0]  sum_index;
  logic        mismatch;
  logic        scan_sector;
  logic        sector_full;
  logic        sector_erased;
  logic        check_matches;

  // scan results
  logic        best_found;
  logic [31:0] best_number;
  logic [31:0] best_epoch;
  logic [1:0]  best_flags;
  logic [31:0] best_length;
  logic [31:0] best_crc;
  logic        best_sector;
  logic [7:0]  used [2];

  // fields of the entry being scanned
  logic [31:0] scan_epoch;
  logic [1:0]  scan_flags;
  logic [31:0] scan_length;
  logic [31:0] scan_crc;
  logic [31:0] scan_number;
  logic [31:0] scan_check;
  logic        scan_free;
  logic [7:0]  scan_count;
  logic        scan_last;
  logic        scan_judge;
  logic        scan_valid;
  logic        scan_newer;
  logic        scan_take;
  logic [7:0]  crc_input;
  logic        crc_step;
  logic [7:0]  entry_q;
  logic [7:0]  verify_byte;
  logic        verify_pending;
  logic        scan_ends_free;
  logic        identity_valid;

  assign scan_last      = run_byte_valid && run_byte_index[4:0] == 5'd31;
  assign scan_ends_free = scan_free && run_byte == 8'hFF;
  assign scan_take      = scan_valid && scan_newer;
  assign sector_full    = slot_next[7];

  // Step the job
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      job                <= JOB_START;
      purpose            <= FOR_BOOT;
      job_operation      <= '0;
      reload_with_length <= 1'b0;
      run_start          <= 1'b0;
      run_abort          <= 1'b0;
      done               <= 1'b0;
      refused            <= 1'b0;
      mismatch           <= 1'b0;
      sector_erased      <= 1'b0;
      scan_sector        <= 1'b0;
      scan_free          <= 1'b1;
      scan_count         <= '0;
      best_found         <= 1'b0;
      sum_index          <= '0;
      scan_judge         <= 1'b0;
      scan_valid         <= 1'b0;
      scan_newer         <= 1'b0;
      crc_step           <= 1'b0;
      verify_pending     <= 1'b0;
    end else begin
      verify_pending <= run_byte_valid;
      run_start  <= 1'b0;
      done       <= 1'b0;
      scan_judge <= 1'b0;
      scan_valid <= 1'b0;

      // Feed the CRC-32 one registered byte at a time, an entry byte two cycles after it is chosen
      crc_step <= job == JOB_ENTRY_SUM && sum_index != 5'd0 && sum_index < 5'd29 ||
                  job == JOB_IDENTITY_WAIT && run_byte_valid && run_byte_index < 5'd12 ||
                  job == JOB_SCAN_WAIT && run_byte_valid && run_byte_index < 5'd28 ||
                  job == JOB_WAIT_RUN && run_byte_valid;

      case (job)
        JOB_START: begin
          best_found  <= 1'b0;
          scan_sector <= 1'b0;
          if (!identity_read) job <= JOB_IDENTITY;
          else if (booted)    job <= JOB_IDLE;
          else                job <= JOB_SCAN;
        end

        // read the board identity once per configuration, before the boot record
        JOB_IDENTITY: begin
          run_start <= 1'b1;
          run_abort <= 1'b0;
          job       <= JOB_IDENTITY_WAIT;
        end

        JOB_IDENTITY_WAIT: if (run_done) job <= JOB_IDENTITY_JUDGE;

        JOB_IDENTITY_JUDGE: begin
          if (booted) job <= JOB_IDLE;
          else        job <= JOB_SCAN;
        end

        // read each record sector until its first free entry
        JOB_SCAN: begin
          run_start  <= 1'b1;
          run_abort  <= 1'b0;
          scan_free  <= 1'b1;
          scan_count <= '0;
          job        <= JOB_SCAN_WAIT;
        end

        JOB_SCAN_WAIT: begin
          if (run_byte_valid) scan_free <= scan_ends_free;
          if (scan_last) begin
            scan_free  <= 1'b1;
            scan_judge <= 1'b1;
            if (scan_ends_free) run_abort  <= 1'b1;
            else                scan_count <= scan_count + 8'd1;
          end

          // judge an entry in the two cycles after its last byte, long before the next byte
          if (scan_judge) begin
            scan_valid <= scan_check == ~sum;
            scan_newer <= !best_found || $signed(scan_number - best_number) > 0;
          end
          if (scan_take) best_found <= 1'b1;
          if (run_done) begin
            run_abort   <= 1'b0;
            scan_sector <= 1'b1;
            if (scan_sector) job <= JOB_DECIDE;
            else             job <= JOB_SCAN;
          end
        end

        JOB_DECIDE: begin
          purpose   <= FOR_BOOT;
          sum_index <= '0;
          job       <= JOB_ENTRY_SUM;
        end

        // add the entry check, then move to the other sector when this one is full
        JOB_ENTRY_SUM: begin
          sum_index <= sum_index + 5'd1;
          if (sum_index == 5'd29) job <= JOB_ENTRY_PLACE;
        end

        JOB_ENTRY_PLACE: begin
          run_start <= sector_full;
          if (sector_full) job <= JOB_SECTOR_WAIT;
          else             job <= JOB_SLOT_READ;
        end

        JOB_SECTOR_WAIT: begin
          if (run_done) begin
            sector_erased <= 1'b1;
            job           <= JOB_SLOT_READ;
          end
        end

        // read the slot, so that a program cut by a reset is never repeated over its bytes
        JOB_SLOT_READ: begin
          run_start <= 1'b1;
          run_abort <= 1'b0;
          scan_free <= 1'b1;
          job       <= JOB_SLOT_WAIT;
        end

        // A slot that is not blank right after its sector was erased means the erase failed,
        // and moving on would end in erasing the sector of the current entry.
        JOB_SLOT_WAIT: begin
          if (run_byte_valid) scan_free <= scan_ends_free;
          if (run_done) begin
            if (scan_free)          job <= JOB_ENTRY_PROGRAM;
            else if (sector_erased) job <= JOB_FAILED;
            else                    job <= JOB_ENTRY_PLACE;
          end
        end

        JOB_ENTRY_PROGRAM: begin
          run_start     <= 1'b1;
          mismatch      <= 1'b0;
          sector_erased <= 1'b0;
          job           <= JOB_ENTRY_WRITTEN;
        end

        // read the entry back
        JOB_ENTRY_WRITTEN: begin
          if (run_done) begin
            run_start <= 1'b1;
            job       <= JOB_ENTRY_VERIFY;
          end
        end

        JOB_ENTRY_VERIFY: begin
          if (verify_pending && run_byte != verify_byte) mismatch <= 1'b1;
          if (run_done) job <= JOB_ENTRY_DONE;
        end

        // An entry that does not read back leaves the image silent until the next configuration.
        JOB_ENTRY_DONE: begin
          if (mismatch) begin
            job <= JOB_FAILED;
          end else begin
            case (purpose)
              FOR_BOOT:  job <= JOB_BOOT_CHECK;
              FOR_ERASE: job <= JOB_BLOCK_ERASE;
              default:   job <= JOB_FINISH;
            endcase
          end
        end

        // check a confirmed primary image before the golden image offers to start it
        JOB_BOOT_CHECK: begin
          job_operation <= FLASH_CHECK;
          if (!IMAGE_PRIMARY && !trial_found && confirmed && record_length <= 32'h40_0000) begin
            job <= JOB_CHECK;
          end else begin
            job <= JOB_BOOT_JUDGE;
          end
        end

        JOB_BOOT_JUDGE: job <= JOB_IDLE;

        JOB_FAILED: ;

        // take a request of the engine
        JOB_IDLE: begin
          refused   <= 1'b0;
          sum_index <= '0;
          if (request) begin
            job_operation      <= operation;
            reload_with_length <= length != 24'd0;
            case (operation)
              FLASH_READ:    job <= JOB_READ;
              FLASH_CHECK:   job <= JOB_CHECK;
              FLASH_PROGRAM: job <= JOB_PROGRAM;
              FLASH_RELOAD:  job <= JOB_RELOAD;
              FLASH_ERASE: begin
                purpose <= FOR_ERASE;
                if (confirmed || trial_found || window_running) job <= JOB_ENTRY_SUM;
                else                                            job <= JOB_BLOCK_ERASE;
              end
              FLASH_CONFIRM: begin
                purpose <= FOR_REQUEST;
                refused <= !window_running;
                if (window_running) job <= JOB_ENTRY_SUM;
                else                job <= JOB_FINISH;
              end
              default:       done <= 1'b1;
            endcase
          end
        end

        JOB_READ: begin
          run_start <= 1'b1;
          run_abort <= 1'b0;
          job       <= JOB_WAIT_RUN;
        end

        // sum a range, for the engine's check, a reload or the boot
        JOB_CHECK: begin
          run_start <= job_length != 24'd0;
          run_abort <= 1'b0;
          if (job_length != 24'd0) job <= JOB_WAIT_RUN;
          else                     job <= JOB_CHECK_SETTLE;
        end

        JOB_WAIT_RUN: begin
          if (run_done) begin
            if (job_operation == FLASH_CHECK || job_operation == FLASH_RELOAD) job <= JOB_CHECK_DONE;
            else                                                               job <= JOB_FINISH;
          end
        end

        // let the comparison of an empty range see the initial sum
        JOB_CHECK_SETTLE: job <= JOB_CHECK_DONE;

        JOB_CHECK_DONE: begin
          if (!booted) begin
            job <= JOB_BOOT_JUDGE;
          end else if (job_operation == FLASH_RELOAD && !check_matches) begin
            refused <= 1'b1;
            job     <= JOB_FINISH;
          end else if (job_operation == FLASH_RELOAD && reload_with_length) begin
            purpose <= FOR_REQUEST;
            job     <= JOB_ENTRY_SUM;
          end else begin
            job <= JOB_FINISH;
          end
        end

        JOB_BLOCK_ERASE: begin
          run_start <= 1'b1;
          job       <= JOB_WAIT_RUN;
        end

        JOB_PROGRAM: begin
          run_start <= 1'b1;
          job       <= JOB_WAIT_RUN;
        end

        // A reload of the recorded image in the golden image needs a confirmed record.
        JOB_RELOAD: begin
          if (reload_with_length || (!IMAGE_PRIMARY && confirmed)) begin
            job <= JOB_CHECK;
          end else begin
            refused <= !IMAGE_PRIMARY;
            job     <= JOB_FINISH;
          end
        end

        JOB_FINISH: begin
          done <= 1'b1;
          job  <= JOB_IDLE;
        end

        default: job <= JOB_IDLE;
      endcase
    end
  end

  // Keep the job's data
  always_ff @(posedge clk) begin
    entry_q     <= entry_byte(sum_index);
    crc_input   <= job == JOB_ENTRY_SUM ? entry_q : run_byte;
    verify_byte <= entry_byte(run_byte_index);
    if (crc_step) sum <= crc32_byte(sum, crc_input);

    // The last byte of a range is summed at least eight cycles before the check is judged.
    check_matches <= ~sum == job_crc;

    // collect the fields of a boot record entry as its bytes arrive
    if (run_byte_valid) begin
      case (run_byte_index[4:2])
        3'd0:    scan_epoch  <= {scan_epoch[23:0], run_byte};
        3'd1:    scan_flags  <= run_byte[1:0];
        3'd2:    scan_length <= {scan_length[23:0], run_byte};
        3'd3:    scan_crc    <= {scan_crc[23:0], run_byte};
        3'd4:    scan_number <= {scan_number[23:0], run_byte};
        default: ;
      endcase
      scan_check <= {scan_check[23:0], run_byte};
    end

    case (job)
      JOB_IDENTITY: begin
        run_code       <= CMD_READ;
        run_address    <= IDENTITY_BASE;
        run_bytes      <= 24'd16;
        run_write      <= 1'b0;
        run_from_entry <= 1'b0;
        sum            <= '1;
      end

      JOB_SCAN: begin
        run_code       <= CMD_READ;
        run_address    <= RECORD_BASE + {11'd0, scan_sector, 12'd0};
        run_bytes      <= 24'd4096;
        run_write      <= 1'b0;
        run_from_entry <= 1'b0;
        sum            <= '1;
      end

      JOB_SCAN_WAIT: begin
        if (scan_judge) sum <= '1;
        if (scan_take) begin
          best_number <= scan_number;
          best_epoch  <= scan_epoch;
          best_flags  <= scan_flags;
          best_length <= scan_length;
          best_crc    <= scan_crc;
          best_sector <= scan_sector;
        end
        if (run_done) used[scan_sector] <= scan_count;
      end

      // advance the epoch and clear the trial flag
      JOB_DECIDE: begin
        entry_epoch     <= best_found ? best_epoch + 32'd1 : 32'd1;
        entry_flags     <= best_found ? {1'b0, best_flags[0]} : 2'b00;
        entry_length    <= best_found ? best_length : 32'd0;
        entry_image_crc <= best_found ? best_crc : 32'd0;
        entry_number    <= best_found ? best_number + 32'd1 : 32'd0;
        sum             <= '1;
      end


      JOB_ENTRY_PLACE: begin
        entry_check    <= ~sum;
        run_code       <= CMD_SECTOR_ERASE;
        run_address    <= RECORD_BASE + {11'd0, !slot_sector, 12'd0};
        run_bytes      <= '0;
        run_write      <= 1'b1;
        run_from_entry <= 1'b0;
      end

      JOB_SLOT_READ: begin
        run_code       <= CMD_READ;
        run_address    <= RECORD_BASE + {11'd0, slot_sector, slot_next[6:0], 5'd0};
        run_bytes      <= 24'd32;
        run_write      <= 1'b0;
        run_from_entry <= 1'b0;
      end

      JOB_ENTRY_PROGRAM: begin
        run_code       <= CMD_PAGE_PROGRAM;
        run_address    <= RECORD_BASE + {11'd0, slot_sector, slot_next[6:0], 5'd0};
        run_bytes      <= 24'd32;
        run_write      <= 1'b1;
        run_from_entry <= 1'b1;
      end

      JOB_ENTRY_WRITTEN: begin
        if (run_done) begin
          run_code  <= CMD_READ;
          run_write <= 1'b0;
        end
      end

      JOB_BOOT_CHECK: begin
        job_address <= PRIMARY_BASE;
        job_length  <= record_length[23:0];
        job_crc     <= record_crc;
      end

      // take the request's arguments and lay out a boot record entry for it
      JOB_IDLE: begin
        job_address     <= address;
        job_length      <= length;
        job_crc         <= crc;
        entry_epoch     <= current_epoch;
        entry_number    <= record_number + 32'd1;
        sum             <= '1;
        if (operation == FLASH_CONFIRM) begin
          entry_flags     <= 2'b01;
          entry_length    <= record_length;
          entry_image_crc <= record_crc;
        end else if (operation == FLASH_RELOAD) begin
          entry_flags     <= 2'b10;
          entry_length    <= {8'd0, length};
          entry_image_crc <= crc;
        end else begin
          entry_flags     <= 2'b00;
          entry_length    <= '0;
          entry_image_crc <= '0;
        end
      end

      JOB_READ: begin
        run_code       <= CMD_READ;
        run_address    <= job_address;
        run_bytes      <= 24'd4;
        run_write      <= 1'b0;
        run_from_entry <= 1'b0;
      end

      JOB_CHECK: begin
        run_code       <= CMD_READ;
        run_address    <= job_address;
        run_bytes      <= job_length;
        run_write      <= 1'b0;
        run_from_entry <= 1'b0;
        sum            <= '1;
      end

      JOB_WAIT_RUN: begin
        if (run_byte_valid) read_data <= {read_data[23:0], run_byte};
      end

      JOB_CHECK_DONE: begin
        read_data <= ~sum;
        sum       <= '1;
      end

      JOB_BLOCK_ERASE: begin
        run_code    <= CMD_BLOCK_ERASE;
        run_address <= job_address;
        run_bytes   <= '0;
        run_write   <= 1'b1;
      end

      JOB_PROGRAM: begin
        run_code       <= CMD_PAGE_PROGRAM;
        run_address    <= job_address;
        run_bytes      <= 24'd256;
        run_write      <= 1'b1;
        run_from_entry <= 1'b0;
      end

      JOB_RELOAD: begin
        job_address <= PRIMARY_BASE;
        if (!reload_with_length) begin
          job_length <= record_length[23:0];
          job_crc    <= record_crc;
        end
      end

      default: ;
    endcase
  end

  // Keep the boot state
  // The tick is decoded a cycle ahead, so it marks the last cycle of each second.
  always_ff @(posedge clk) begin
    second_tick  <= second_timer == 27'(SECOND_CYCLES - 2);
    second_timer <= second_tick ? '0 : second_timer + 27'd1;
    if (second_tick && (window_running || autostart) && seconds_left != 11'd0) seconds_left <= seconds_left - 11'd1;

    // count down the confirmation window and the automatic start
    if (window_running && seconds_left == 11'd0) begin
      window_running <= 1'b0;
      window_expired <= 1'b1;
    end
    if (autostart && seconds_left == 11'd0) begin
      autostart <= 1'b0;
      hold      <= 1'b1;
    end
    if (autostart && request_seen) autostart <= 1'b0;
    if (reload_start) hold <= 1'b1;

    // Take the MAC and IPv4 address from the identity sector, or the build's own when the
    // sector is blank or fails its CRC-32, so an unprogrammed board is still reachable
    if (job == JOB_IDENTITY_WAIT && run_byte_valid && run_byte_index < 5'd10)
      identity <= {identity[71:0], run_byte};
    if (job == JOB_IDENTITY_JUDGE) begin
      identity_read  <= 1'b1;
      identity_found <= identity_valid;
      if (!identity_valid) identity <= {FALLBACK_MAC, FALLBACK_IP};
    end

    // move to the other sector once it is erased
    if (job == JOB_SECTOR_WAIT && run_done) begin
      slot_sector <= !slot_sector;
      slot_next   <= '0;
    end
    if (job == JOB_DECIDE) begin
      trial_found <= best_found && best_flags[1];
      slot_sector <= best_found ? best_sector : 1'b0;
      slot_next   <= best_found ? used[best_sector] : used[0];
    end

    // Pass a slot that holds bytes, and a slot once its program has ended. The entry number is
    // spent when the program starts, because the cut entry may be whole and valid.
    if (job == JOB_SLOT_WAIT && run_done && !scan_free) slot_next <= slot_next + 8'd1;
    if (job == JOB_ENTRY_WRITTEN && run_done)           slot_next <= slot_next + 8'd1;
    if (job == JOB_ENTRY_PROGRAM)                       record_number <= entry_number;

    if (job == JOB_ENTRY_DONE && !mismatch) begin
      record_number <= entry_number;
      record_length <= entry_length;
      record_crc    <= entry_image_crc;
      confirmed     <= entry_flags[0];
      if (purpose == FOR_BOOT) current_epoch <= entry_epoch;
      if (purpose != FOR_BOOT) window_running <= 1'b0;
    end

    // start the confirmation window, the trial's reload or the automatic start
    if (job == JOB_BOOT_JUDGE) begin
      booted <= 1'b1;
      if (IMAGE_PRIMARY && !confirmed) begin
        window_running <= 1'b1;
        seconds_left   <= 11'(CONFIRM_SECONDS);
      end
      if (!IMAGE_PRIMARY && trial_found) hold <= 1'b1;
    end
    if (job == JOB_CHECK_DONE && !booted && check_matches) begin
      autostart    <= 1'b1;
      seconds_left <= 11'(AUTOSTART_SECONDS);
    end

    // return to the configuration values
    if (reconfigure) begin
      identity_read  <= 1'b0;
      booted         <= 1'b0;
      window_running <= 1'b0;
      window_expired <= 1'b0;
      autostart      <= 1'b0;
      hold           <= 1'b0;
    end
  end

  assign ready           = booted && job == JOB_IDLE;
  assign epoch           = current_epoch;

  // Compare the check bytes in a register stage of their own, to keep the wide compare off the
  // identity registers. The sector's last byte arrives at least nine cycles before its judgement.
  always_ff @(posedge clk) identity_valid <= scan_check == ~sum;

  // Mark the identity ready a cycle after it is taken, and again after every sys_clk reset
  always_ff @(posedge clk or posedge rst) begin
    if (rst) identity_ready <= 1'b0;
    else     identity_ready <= identity_read;
  end

  assign board_mac       = identity[79:32];
  assign board_ip        = identity[31:0];
  assign boot_status     = {identity_found, autostart, window_running, trial_found, confirmed};
  assign confirm_seconds = window_running ? seconds_left : 11'd0;
  assign reload_hold     = hold;
  assign watchdog_hold   = hold || window_expired;

endmodule
