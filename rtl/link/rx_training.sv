// Receive link tap training and frame lock
module rx_training (
  input  logic       rx_clk,
  input  logic       rst,
  input  logic       keep_rst,

  input  logic       sync_event,
  input  logic [4:0] sync_pairs,
  input  logic       frame_start,
  input  logic       frame_done,
  input  logic       frame_good,

  output logic [4:0] dly_loadn,
  output logic [4:0] dly_move,
  output logic [4:0] dly_direction,
  input  logic [4:0] dly_cflag,

  output logic       frame_lock,
  output logic       training
);

  localparam int PAIRS          = 5;
  localparam int TAP_STEP       = 2;
  localparam int POINTS         = 64;
  localparam int EVENTS_PER_TAP = 4;
  localparam int FRAME_TIMEOUT  = 176;
  localparam int FRAME_PERIOD   = 168;
  localparam int POINT_TIMEOUT  = (EVENTS_PER_TAP + 1) * FRAME_TIMEOUT;
  localparam int MIN_EYE_POINTS = 8;
  localparam int VERIFY_FRAMES  = 4;
  localparam int VERIFY_LIMIT   = 8;
  localparam int LOSS_FRAMES    = 4;

  typedef enum logic [3:0] {
    START, LOAD, MOVE_CHECK, MOVE_PULSE, MOVE_STEP, ARRIVE, SCAN, EVAL, SETTLE, PICK, VERIFY, LOCKED
  } state_t;

  state_t     state;
  logic       scan_next, rescan;
  logic [1:0] load_count;
  logic [6:0] tap    [PAIRS];
  logic [6:0] target [PAIRS];
  logic [PAIRS-1:0] differs;

  // remember the taps of the last lock across a loss of clock
  logic [6:0] saved_tap [PAIRS];
  logic       saved_valid;
  logic       save;

  always_ff @(posedge rx_clk or posedge keep_rst) begin
    if (keep_rst)  saved_valid <= 1'b0;
    else if (save) saved_valid <= 1'b1;
  end

  always_ff @(posedge rx_clk) begin
    if (save)
      for (int p = 0; p < PAIRS; p++) saved_tap[p] <= tap[p];
  end

  // register the deframer results one cycle ahead of the decisions
  logic       event_seen;
  logic [4:0] event_pairs;
  logic [4:0] cflag;
  logic       frame_began, frame_pass, frame_fail;

  always_ff @(posedge rx_clk or posedge rst) begin
    if (rst) begin
      event_seen  <= 1'b0;
      frame_began <= 1'b0;
      frame_pass  <= 1'b0;
      frame_fail  <= 1'b0;
    end else begin
      event_seen  <= sync_event;
      frame_began <= frame_start;
      frame_pass  <= frame_done && frame_good;
      frame_fail  <= frame_done && !frame_good;
    end
  end

  always_ff @(posedge rx_clk) begin
    event_pairs <= sync_pairs;
    cflag       <= dly_cflag;
  end

  // track the scan
  logic [5:0] point;
  logic [2:0] events;
  logic [9:0] point_timer;
  logic [PAIRS-1:0] pass, cflag_seen, point_good;
  logic [5:0] run_start  [PAIRS];
  logic [6:0] run_length [PAIRS];
  logic [5:0] best_start [PAIRS];
  logic [6:0] best_length[PAIRS];
  logic       last_event, last_point, point_expired, eye_ok;
  logic [PAIRS-1:0] run_empty, run_longer;
  logic [6:0] centre [PAIRS];

  assign last_event = event_seen && events == 3'(EVENTS_PER_TAP - 1);

  // precompute the run comparisons, the eye check and the centres
  // Their inputs change only in EVAL and START, and SETTLE gives the last EVAL a cycle to land before PICK.
  always_ff @(posedge rx_clk) begin
    last_point    <= point == 6'(POINTS - 1);
    point_expired <= state == SCAN && point_timer == 10'(POINT_TIMEOUT - 1);
    eye_ok        <= 1'b1;
    for (int p = 0; p < PAIRS; p++) begin
      run_empty[p]  <= run_length[p] == '0;
      run_longer[p] <= run_length[p] >= best_length[p];
      centre[p]     <= {best_start[p], 1'b0} + best_length[p] - 1'b1;
      if (best_length[p] < 7'(MIN_EYE_POINTS)) eye_ok <= 1'b0;
    end
  end

  // classify each frame as good, bad or missing
  logic [7:0] frame_timer;
  logic       frame_missing;
  logic [3:0] good_run;
  logic [3:0] attempts;
  logic [2:0] misses;
  logic       frame_lost;

  assign frame_lost = frame_fail || frame_missing;

  always_ff @(posedge rx_clk or posedge rst) begin
    if (rst) begin
      state       <= START;
      scan_next   <= 1'b0;
      rescan      <= 1'b0;
      load_count  <= '0;
      differs     <= '0;
      dly_loadn   <= '1;
      dly_move    <= '0;
      point       <= '0;
      events      <= '0;
      point_timer <= '0;
      pass        <= '1;
      cflag_seen  <= '0;
      point_good  <= '0;
      frame_timer <= '0;
      frame_missing <= 1'b0;
      good_run    <= '0;
      attempts    <= '0;
      misses      <= '0;
      save        <= 1'b0;
      frame_lock  <= 1'b0;
      for (int p = 0; p < PAIRS; p++) begin
        tap[p]         <= '0;
        target[p]      <= '0;
        run_start[p]   <= '0;
        run_length[p]  <= '0;
        best_start[p]  <= '0;
        best_length[p] <= '0;
      end
    end else begin
      save <= 1'b0;

      // time frames from the last frame start
      // frame_missing is kept equal to frame_timer == FRAME_TIMEOUT.
      frame_missing <= !frame_began && !frame_missing && frame_timer == 8'(FRAME_TIMEOUT - 1);
      if (frame_began)        frame_timer <= '0;
      else if (frame_missing) frame_timer <= 8'(FRAME_TIMEOUT - FRAME_PERIOD);
      else                    frame_timer <= frame_timer + 1'b1;

      case (state)

        // try the taps of the last lock first
        START: begin
          scan_next <= !saved_valid || rescan;
          rescan    <= 1'b0;
          point     <= '0;
          for (int p = 0; p < PAIRS; p++) begin
            target[p]      <= saved_tap[p];
            run_length[p]  <= '0;
            best_length[p] <= '0;
          end
          state <= LOAD;
        end

        // return every delay to tap 0
        LOAD: begin
          dly_loadn  <= '0;
          load_count <= load_count + 1'b1;
          if (load_count == 2'd3) begin
            dly_loadn  <= '1;
            load_count <= '0;
            for (int p = 0; p < PAIRS; p++) tap[p] <= '0;
            state <= MOVE_CHECK;
          end
        end

        // step each delay up to its target, one tap per three cycles
        // A scan starts at tap 0 whatever the targets hold.
        MOVE_CHECK: begin
          for (int p = 0; p < PAIRS; p++)
            differs[p] <= tap[p] != target[p] && !(scan_next && point == '0);
          state <= MOVE_PULSE;
        end

        MOVE_PULSE: begin
          if (differs != '0) begin
            dly_move <= differs;
            state    <= MOVE_STEP;
          end else begin
            state <= ARRIVE;
          end
        end

        MOVE_STEP: begin
          dly_move <= '0;
          for (int p = 0; p < PAIRS; p++)
            if (dly_move[p]) tap[p] <= tap[p] + 1'b1;
          state <= MOVE_CHECK;
        end

        // clear the counts for the new tap setting
        ARRIVE: begin
          events        <= '0;
          point_timer   <= '0;
          pass          <= '1;
          cflag_seen    <= '0;
          frame_timer   <= '0;
          frame_missing <= 1'b0;
          good_run      <= '0;
          attempts      <= '0;
          if (scan_next) state <= SCAN;
          else           state <= VERIFY;
        end

        // count the pairs that show the sync word at this tap
        SCAN: begin
          point_timer <= point_timer + 1'b1;
          cflag_seen  <= cflag_seen | cflag;
          if (event_seen) begin
            events <= events + 1'b1;
            pass   <= pass & event_pairs;
          end
          if (last_event || point_expired) begin
            point_good <= last_event ? pass & event_pairs & ~cflag_seen : '0;
            state      <= EVAL;
          end
        end

        // extend or end each pair's run of good taps
        EVAL: begin
          for (int p = 0; p < PAIRS; p++) begin
            if (point_good[p]) begin
              logic [5:0] start;
              logic [6:0] length;
              start  = run_empty[p] ? point : run_start[p];
              length = run_length[p] + 1'b1;
              run_start[p]  <= start;
              run_length[p] <= length;
              if (run_longer[p]) begin
                best_start[p]  <= start;
                best_length[p] <= length;
              end
            end else begin
              run_length[p] <= '0;
            end
          end

          if (last_point) begin
            state <= SETTLE;
          end else begin
            point <= point + 1'b1;
            for (int p = 0; p < PAIRS; p++) target[p] <= tap[p] + 7'(TAP_STEP);
            state <= MOVE_CHECK;
          end
        end

        SETTLE: state <= PICK;

        // centre each pair in its widest run of good taps, or scan again from START
        PICK: begin
          if (eye_ok) begin
            for (int p = 0; p < PAIRS; p++) target[p] <= centre[p];
            scan_next <= 1'b0;
            state     <= LOAD;
          end else begin
            rescan <= 1'b1;
            state  <= START;
          end
        end

        // demand consecutive good frames before declaring lock
        VERIFY: begin
          if (frame_pass) begin
            good_run <= good_run + 1'b1;
            if (good_run == 4'(VERIFY_FRAMES - 1)) begin
              save       <= 1'b1;
              misses     <= '0;
              frame_lock <= 1'b1;
              state      <= LOCKED;
            end
          end else if (frame_lost) begin
            good_run <= '0;
            attempts <= attempts + 1'b1;
            if (attempts == 4'(VERIFY_LIMIT - 1)) begin
              rescan <= 1'b1;
              state  <= START;
            end
          end
        end

        // drop lock after consecutive bad or missing frames
        LOCKED: begin
          if (frame_pass) begin
            misses <= '0;
          end else if (frame_lost) begin
            misses <= misses + 1'b1;
            if (misses == 3'(LOSS_FRAMES - 1)) begin
              frame_lock <= 1'b0;
              state      <= START;
            end
          end
        end

        default: state <= START;
      endcase
    end
  end

  assign dly_direction = '0;
  assign training      = !frame_lock;

`ifndef SYNTHESIS
  // check that the precomputed flags match their definitions where they are used
  always @(posedge rx_clk or posedge rst) begin
    if (!rst) begin
      logic eye_now;
      eye_now = 1'b1;
      if (frame_missing != (frame_timer == 8'(FRAME_TIMEOUT)))
        $error("rx_training: frame_missing disagrees with frame_timer %0d", frame_timer);
      if (state == SCAN && point_expired != (point_timer == 10'(POINT_TIMEOUT)))
        $error("rx_training: point_expired disagrees with point_timer %0d", point_timer);
      if (state == EVAL && last_point != (point == 6'(POINTS - 1)))
        $error("rx_training: last_point disagrees with point %0d", point);
      for (int p = 0; p < PAIRS; p++) begin
        if (best_length[p] < 7'(MIN_EYE_POINTS)) eye_now = 1'b0;
        if (state == EVAL && (run_empty[p] != (run_length[p] == '0) ||
                              run_longer[p] != (run_length[p] >= best_length[p])))
          $error("rx_training: run flags of pair %0d are stale", p);
        if (state == PICK && centre[p] != 7'({best_start[p], 1'b0} + best_length[p] - 1'b1))
          $error("rx_training: centre of pair %0d is stale", p);
      end
      if (state == PICK && eye_ok != eye_now)
        $error("rx_training: eye check is stale");
      if (frame_lock != (state == LOCKED))
        $error("rx_training: frame_lock disagrees with the state");
    end
  end
`endif

endmodule
