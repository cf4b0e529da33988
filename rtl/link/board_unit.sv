// Board tracking and demux

module board_unit
  import sheave_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [FRAME_BITS-5:0]  frame,
  input  logic                   frame_valid,
  output logic                   frame_ready,
  input  logic [COARSE_BITS-1:0] frame_g,
  input  logic [3:0]             crc_error_count,
  input  logic [3:0]             sync_loss_count,
  input  logic [11:0]            link_cycle_count,
  input  logic                   restarting,
  input  logic                   link_reset_request,
  input  logic                   frame_lost,
  input  logic [COARSE_BITS-1:0] g_coarse,
  input  logic                   epoch,
  input  logic                   run,
  input  logic [15:0]            plausible_window,
  input  logic                   clear_counters,
  output logic                   death,
  output logic                   beat_valid,
  output logic [3:0]             beat_tag,
  output raw_tag_t               beat_raw,
  output logic [COARSE_BITS-1:0] beat_watermark,
  output logic                   beat_joined,
  output logic [COARSE_BITS-1:0] floor_g,
  input  logic [3:0]             tag_ready,
  output logic                   gap_valid,
  output logic                   gap_kind,
  output logic [5:0]             gap_cause,
  output logic [31:0]            gap_coarse,
  output logic                   joined,
  output logic [31:0]            frames,
  output logic [31:0]            crc_errors,
  output logic [31:0]            implausible,
  output logic [31:0]            sync_losses,
  output logic [31:0]            deaths,
  output logic [5:0]             cause,
  output logic [15:0]            latency
);

  localparam int SILENCE_CYCLES  = 150;
  localparam int RATE_WINDOW     = 480;
  localparam int RATE_LOW        = 396;
  localparam int RATE_HIGH       = 404;
  localparam int IDLES_TO_JOIN   = 16;
  localparam int REJECTS_TO_LOSE = 4;
  localparam int QUIET_CYCLES    = 16;
  localparam int RATE_SKIPPED    = 2;

  // Allow one 24-tick step of G above the 64-tick drift limit. The latency
  // is taken at the bottom of a step, and a single frame can fall anywhere
  // on it.
  localparam int BEHIND_LIMIT    = 88;

  // Frame fields, bits 47:4 of the frame
  localparam int P_KIND   = F_KIND - 4;
  localparam int P_CHAN   = F_CHAN_LO - 4;
  localparam int P_LOCKED = F_LOCKED - 4;
  localparam int P_VALID  = F_VALID - 4;
  localparam int P_BASIS  = F_BASIS - 4;
  localparam int P_COARSE = F_COARSE_LO - 4;

  // Count cycles with 10-bit LFSRs, which need no carry chains. Each
  // counter starts from zero, and the state after n steps stands for n.
  typedef logic [9:0] tally_t;

  function automatic tally_t tally_step(input tally_t state);
    return {state[8:0], !(state[9] ^ state[6])};
  endfunction

  function automatic tally_t tally_after(input int steps);
    tally_t state;
    state = '0;
    for (int i = 0; i < steps; i++) state = tally_step(state);
    return state;
  endfunction

  localparam tally_t QUIET_LAST     = tally_after(QUIET_CYCLES - 1);
  localparam tally_t QUIET_BEFORE   = tally_after(QUIET_CYCLES - 2);
  localparam tally_t SILENCE_LAST   = tally_after(SILENCE_CYCLES - 1);
  localparam tally_t SILENCE_BEFORE = tally_after(SILENCE_CYCLES - 2);
  localparam tally_t RATE_LAST    = tally_after(RATE_WINDOW - 1);

  tally_t     quiet;
  logic       quiet_done;
  logic       quiet_last;
  logic       silence_last;
  logic       generation;
  logic       r1_valid;
  logic       r2_valid;
  logic       r2_done;
  logic       flush;
  logic       sync_lost;
  logic       rate_judged;
  logic       rate_off;
  logic       r1_below_lowest;
  logic       r1_below_r2;
  logic       lowest_moved;

  // Stamp against G on entry
  // A frame stays at least two cycles in the first stage, the second to test
  // its offset, and it moves up only into an empty stage, so no ready runs
  // back through the decision. Frames arrive at most every second cycle.
  logic [FRAME_BITS-5:0]  r1_frame;
  logic [COARSE_BITS-1:0] r1_back;
  logic [COARSE_BITS-1:0] r1_g;
  logic                   r1_generation;
  logic                   r1_tested;
  logic                   r1_move;
  logic                   latency_written;

  assign r1_move     = r1_valid && !r2_valid && r1_tested;
  assign frame_ready = !r1_valid || r1_move;

  // Hold the frame a cycle longer after a new latency, so that its lag is
  // taken against the latency of the cycle in which it moves up
  always_ff @(posedge clk)
    r1_tested <= !frame_ready && !latency_written;

  always_ff @(posedge clk) begin
    if (rst || flush) r1_valid <= 1'b0;
    else if (frame_ready) r1_valid <= frame_valid;
    else if (r1_move) r1_valid <= 1'b0;
    if (frame_ready) begin
      r1_frame      <= frame;
      r1_back       <= frame_g - frame[P_COARSE +: COARSE_BITS];
      r1_g          <= frame_g;
      r1_generation <= generation;
    end
  end

  // Test plausibility and lag
  logic [FRAME_BITS-5:0]  r2_frame;
  logic [COARSE_BITS-1:0] r2_g;
  logic                   r2_stale;
  logic                   r2_implausible;
  logic                   r2_ahead;
  logic                   r2_within;
  logic                   r2_near;
  logic                   r2_lower;
  logic                   r2_is_tag;
  logic                   r2_good_idle;
  logic [3:0]             r2_channel;
  logic [15:0]            r2_back;
  logic [17:0]            r1_lag;
  logic                   r1_implausible;
  logic [15:0]            lowest_back;
  logic                   r2_run_lost;
  logic                   r2_bad_idle;
  logic                   r2_judge_ahead;
  logic                   r2_judge_behind;
  logic                   r2_join_frame;
  logic                   lag_ahead;
  logic                   lag_within;
  logic                   lag_near;
  logic                   latency_known;
  logic [1:0]             reject_run;

  // Test the offset against the plausible window on its low half
  // The window is below 2^16, so an offset whose upper half is not a sign
  // extension lies outside it, and one that is needs only a 16-bit compare
  // (above) or the carry of a 16-bit sum (below).
  logic back_above;
  logic back_below;
  logic back_carry;

  assign back_carry = 1'((17'(r1_back[15:0]) + 17'(plausible_window)) >> 16);
  assign back_above = !r1_back[31] && ((r1_back[30:16] != '0) || (r1_back[15:0] > plausible_window));
  assign back_below = r1_back[31] && ((r1_back[30:16] != '1) || !back_carry);

  // Find the lag behind G less the latency, and register both tests while
  // the frame waits its second cycle. The plausible window is a setting, so
  // a test a cycle old differs only in the cycle of a write to it.
  always_ff @(posedge clk) begin
    r1_lag         <= r1_back[17:0] - {{2{latency[15]}}, latency};
    r1_implausible <= back_above || back_below;
  end

  // Test the lag limits on its upper bits, with no second carry chain
  assign lag_ahead  = r1_lag[17] && (r1_lag[17:6] != '1);
  assign lag_within = r1_lag[17] || ((r1_lag[17:7] == '0) && (r1_lag[6:0] <= 7'(BEHIND_LIMIT)));
  assign lag_near   = (r1_lag[17:5] == '0) || (r1_lag[17:5] == '1) || (r1_lag == 18'd32);

  always_ff @(posedge clk) begin
    if (rst || flush) r2_valid <= 1'b0;
    else if (r1_move) r2_valid <= 1'b1;
    else if (r2_done) r2_valid <= 1'b0;

    if (r1_move) begin
      r2_frame       <= r1_frame;
      r2_g           <= r1_g;
      r2_implausible <= r1_implausible;
      r2_back        <= r1_back[15:0];
      r2_ahead       <= lag_ahead;
      r2_within      <= lag_within;
      r2_near        <= lag_near;
      // The run minimum cannot change before this frame is decided, because
      // a frame moves up only into an empty stage
      r2_lower       <= lowest_moved ? r1_below_r2 : r1_below_lowest;
      r2_is_tag      <= r1_frame[P_KIND];
      r2_good_idle   <= !r1_frame[P_KIND] && r1_frame[P_LOCKED] && r1_frame[P_VALID];
      r2_channel     <= 4'b0001 << r1_frame[P_CHAN +: 2];
      // Combine the tests that decide a death or a join. The state they read
      // changes only when a frame is decided or at an epoch, which marks the
      // frame stale, so they hold until this frame is decided.
      r2_run_lost     <= r1_implausible && (reject_run == 2'(REJECTS_TO_LOSE - 1));
      r2_bad_idle     <= !r1_implausible && !r1_frame[P_KIND] && !(r1_frame[P_LOCKED] && r1_frame[P_VALID]);
      r2_judge_ahead  <= !r1_implausible && !r1_frame[P_KIND] && latency_known && lag_ahead;
      r2_judge_behind <= !r1_implausible && !r1_frame[P_KIND] && latency_known && !lag_within;
      r2_join_frame   <= !r1_implausible && !r1_frame[P_KIND] && r1_frame[P_LOCKED] && r1_frame[P_VALID]
                      && (!latency_known || lag_near);
    end

    if (r1_move) r2_stale <= (r1_generation != generation) || epoch;
    else if (epoch) r2_stale <= 1'b1;
  end

  // Decode the frame under decision
  // The run of good idle frames is a thermometer code, one flop a frame,
  // which saturates at IDLES_TO_JOIN by itself.
  logic                     plausible;
  logic [1:0]               channel;
  logic                     locked;
  logic                     count_valid;
  logic [COARSE_BITS-1:0]   coarse;
  logic [IDLES_TO_JOIN-1:0] good_idles;
  logic                     almost_joined;
  logic [15:0]              lowest_next;

  assign channel     = r2_frame[P_CHAN +: 2];
  assign locked      = r2_frame[P_LOCKED];
  assign count_valid = r2_frame[P_VALID];
  assign coarse      = r2_frame[P_COARSE +: COARSE_BITS];
  assign plausible   = !r2_implausible;

  logic considered;
  logic rejected;
  logic idle;
  logic judged;
  logic run_lost;
  logic deliver;
  logic blocked;
  logic good_idle;
  logic agrees;
  logic counted;
  logic rate_good;
  logic joining;
  logic recording;
  logic join_now;

  assign considered = r2_valid && quiet_done;
  assign rejected   = considered && r2_implausible;
  assign idle       = considered && plausible && !r2_is_tag;
  assign judged     = idle && latency_known && !r2_stale;
  assign run_lost   = considered && r2_run_lost;
  assign deliver    = considered && plausible && r2_is_tag && joined && run;
  assign blocked    = plausible && r2_is_tag && joined && run && ((r2_channel & tag_ready) == '0);
  assign good_idle  = considered && plausible && r2_good_idle;
  assign agrees     = !latency_known || r2_near;
  assign counted    = good_idle && agrees && !r2_stale;
  assign joining    = !joined && considered && r2_join_frame && almost_joined && !r2_stale && rate_good;
  assign recording  = good_idle && !r2_stale && !latency_known && (joined || almost_joined);
  assign r2_done    = considered && !blocked;

  // Compare the offset with the run minimum a cycle ahead, and with the
  // offset of the frame under decision, which becomes the minimum when that
  // frame lowers it. The frame moves up at the earliest in the cycle after
  // that decision, and the flag picks the compare that holds then. Each
  // compare is the sign of a 17-bit difference, which synthesis leaves as
  // one carry chain.
  always_ff @(posedge clk) begin
    r1_below_lowest <= 1'(({r1_back[15], r1_back[15:0]} - {lowest_back[15], lowest_back}) >> 16);
    r1_below_r2     <= 1'(({r1_back[15], r1_back[15:0]} - {r2_back[15], r2_back}) >> 16);
    lowest_moved    <= counted && (!good_idles[0] || r2_lower);
  end

  // A board that joins is not joined yet, so nothing blocks its frame
  assign join_now   = joining && !epoch;
  assign latency_written = recording;

  // Keep the smallest offset of the run of good idle frames
  // The latency is the minimum over the frames that qualify the board, so a
  // frame held up in the board queue never sets it.
  assign lowest_next = (!good_idles[0] || r2_lower) ? r2_back : lowest_back;

  // Register the causes that a frame carries
  // The death follows one cycle after its frame. The next frame cannot reach
  // the decision before the flush, because a stage refills only when empty.
  logic [5:0] frame_cause;
  logic       frame_fault;
  logic       after_idle;

  assign frame_fault = run_lost || (idle && (!locked || !count_valid)) || (judged && r2_ahead);

  always_ff @(posedge clk) begin
    frame_cause    <= '0;
    frame_cause[0] <= !rst && run_lost;
    frame_cause[2] <= !rst && idle && !locked;
    frame_cause[3] <= !rst && idle && !count_valid;
    frame_cause[5] <= !rst && judged && (r2_ahead || (after_idle && !r2_within));
  end

  // Judge the behind limit only on an idle frame that follows an idle frame
  // A board sends an idle frame while tags wait only to keep the idle rate,
  // and it carries the oldest waiting tag's count. The next frame is then a
  // tag, so an idle frame after an idle frame carries the board's own time.
  always_ff @(posedge clk)
    if (rst || flush) after_idle <= 1'b0;
    else if (r2_done) after_idle <= idle;

  // Collect causes of death
  logic       pending_sync;
  logic       pending_rate;
  logic       pending_reset;
  logic       pending_lost;
  logic       silent;
  tally_t     silence;
  logic [5:0] death_cause;

  always_comb begin
    death_cause    = frame_cause;
    death_cause[0] = frame_cause[0] || pending_sync || pending_reset || pending_lost;
    death_cause[1] = silent;
    death_cause[4] = pending_rate;
    death_cause[5] = frame_cause[5];
  end

  // Decide the death a cycle ahead
  // The death is taken from registers that hold the decision of the cycle
  // before, from the next values of the joined and quiet state and of every
  // cause, so that the wide fanout of the death starts at a flip-flop. Only
  // the epoch, which leaves a joined board without a death, is applied in
  // the cycle itself. The join state takes its own copy without the epoch,
  // because the epoch clears that state too.
  logic frame_cause_next;
  logic pending_next;
  logic silent_next;
  logic quiet_next;
  logic death_next;
  logic death_ahead;
  logic death_ahead_flush;
  logic death_ahead_state;
  logic death_state;

  assign frame_cause_next = considered && (r2_run_lost || r2_bad_idle
                                           || (!r2_stale && (r2_judge_ahead || (after_idle && r2_judge_behind))));
  assign pending_next     = pending_sync || pending_rate || pending_reset || pending_lost || sync_lost
                         || link_reset_request || frame_lost || (rate_judged && rate_off);
  assign silent_next      = !(frame_valid || r1_valid || r2_valid) && (silent || silence_last);
  assign quiet_next       = quiet_done || quiet_last;
  assign death_next       = !rst && !epoch && !death_ahead && joined && quiet_next
                         && (frame_cause_next || pending_next || silent_next);

  // Keep the three copies apart, or synthesis merges them into one register
  (* keep *) always_ff @(posedge clk) death_ahead <= death_next;
  (* keep *) always_ff @(posedge clk) death_ahead_flush <= death_next;
  (* keep *) always_ff @(posedge clk) death_ahead_state <= death_next;

  assign death       = death_ahead && !epoch;
  assign flush       = death_ahead_flush && !epoch;
  assign death_state = death_ahead_state;

`ifndef SYNTHESIS
  // Check the decision against its causes once the unit has been reset
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
    if (reset_seen && !rst && death != (joined && quiet_done && !epoch && (death_cause != '0)))
      $fatal(1, "board_unit %m: death %0d does not follow its causes", death);
    if (reset_seen && !rst && r1_move && (lowest_moved ? r1_below_r2 : r1_below_lowest)
                                 != ($signed(r1_back[15:0]) < $signed(lowest_back)))
      $fatal(1, "board_unit %m: run minimum compare out of date");
    if (reset_seen && !rst && run_lost != (rejected && (reject_run == 2'(REJECTS_TO_LOSE - 1))))
      $fatal(1, "board_unit %m: lost run %0d does not follow the rejected run", run_lost);
    if (reset_seen && !rst && (rejected || idle) && !r2_done)
      $fatal(1, "board_unit %m: a rejected or idle frame was blocked");
    if (reset_seen && !rst && joining != (!joined && good_idle && agrees && almost_joined && !r2_stale && rate_good))
      $fatal(1, "board_unit %m: join %0d does not follow its frame", joining);
    if (reset_seen && !rst && quiet_last != (quiet == QUIET_LAST) && !quiet_done)
      $fatal(1, "board_unit %m: quiet count flag %0d at %0d", quiet_last, quiet);
    if (reset_seen && !rst && silence_last != (silence == SILENCE_LAST) && !silent)
      $fatal(1, "board_unit %m: silence count flag %0d at %0d", silence_last, silence);
  end
`endif

  // Take the floor's G from the arrival of the frame held
  // A table build holds a frame here for about 1.7 us, and the frames behind
  // it wait in the FIFO. A floor from the current G would pass their tags,
  // so it follows their arrival instead, but at most HOLD_LIMIT behind G to
  // keep a board blocked by a full channel FIFO from stalling the merge.
  localparam int HOLD_LIMIT = 512;

  logic                   held_any;
  logic [COARSE_BITS-1:0] held_g;
  logic [COARSE_BITS-1:0] now_g;
  logic [COARSE_BITS-1:0] limit_g;
  logic                   tested_any;
  logic                   tested_ahead;
  logic                   tested_far;
  logic [COARSE_BITS-1:0] tested_held;
  logic [COARSE_BITS-1:0] tested_now;
  logic [COARSE_BITS-1:0] tested_limit;

  // Pick the frame and G in one stage, compare in the next, and select in
  // the third, which keeps each carry chain between registers. The floor
  // follows a frame three cycles late, which the margin of L covers like
  // the stages ahead of this unit.
  always_ff @(posedge clk) begin
    held_any <= r1_valid || r2_valid;
    held_g   <= r2_valid ? r2_g : r1_g;
    now_g    <= g_coarse;
    limit_g  <= g_coarse - COARSE_BITS'(HOLD_LIMIT);
  end

  always_ff @(posedge clk) begin
    tested_any   <= held_any;
    tested_ahead <= 1'((now_g - held_g) >> (COARSE_BITS - 1));
    tested_far   <= 1'((held_g - limit_g) >> (COARSE_BITS - 1));
    tested_held  <= held_g;
    tested_now   <= now_g;
    tested_limit <= limit_g;
  end

  always_ff @(posedge clk)
    if (!tested_any || tested_ahead) floor_g <= tested_now;
    else if (tested_far) floor_g <= tested_limit;
    else floor_g <= tested_held;

  // Drive the channel units
  always_ff @(posedge clk) begin
    beat_valid        <= !rst && r2_done && plausible && !frame_fault && !flush;
    beat_tag          <= '0;
    beat_tag[channel] <= deliver && !flush;
    beat_raw.coarse   <= coarse;
    beat_raw.code     <= r2_frame[CODE_BITS-1:0];
    beat_raw.basis    <= r2_frame[P_BASIS];
    beat_watermark    <= coarse;
    beat_joined       <= joined || joining;
  end

  // Link events through their free-running counts
  logic [3:0]  crc_error_last;
  logic [3:0]  sync_loss_last;
  logic [3:0]  sync_loss_step;
  logic [3:0]  crc_error_step;

  assign sync_loss_step = sync_loss_count - sync_loss_last;
  assign crc_error_step = crc_error_count - crc_error_last;

  // Tell a new loss of sync by comparing the counts, without the subtraction
  assign sync_lost = (sync_loss_count != sync_loss_last);

  always_ff @(posedge clk) begin
    crc_error_last <= crc_error_count;
    sync_loss_last <= sync_loss_count;
  end

  // Load the gap fields in every cycle, which keeps the death and the join
  // off their enables. They are read only with gap_valid.
  always_ff @(posedge clk) begin
    gap_kind   <= !death;
    gap_cause  <= death ? death_cause : '0;
    gap_coarse <= g_coarse;
  end

  // Board state
  always_ff @(posedge clk) begin
    gap_valid <= 1'b0;

    if (rst) begin
      joined        <= 1'b0;
      latency_known <= 1'b0;
      generation    <= 1'b0;
      reject_run    <= '0;
      good_idles    <= '0;
      almost_joined <= 1'b0;
      quiet         <= '0;
      quiet_done    <= 1'b1;
      quiet_last    <= 1'b0;
      latency       <= '0;
      cause         <= '0;
    end else begin
      // Flag the last count a cycle ahead. It is read only before the count
      // is done, and a death or a join starts the count again.
      if (!quiet_done) begin
        quiet      <= tally_step(quiet);
        quiet_done <= (quiet == QUIET_LAST);
      end
      quiet_last <= !quiet_done && (quiet == QUIET_BEFORE) && !death && !join_now;

      if (r2_done) begin
        if (rejected) reject_run <= run_lost ? '0 : reject_run + 1'b1;
        else reject_run <= '0;
      end

      // A rejected or idle frame is never blocked, so the updates that only
      // such a frame makes leave out the tag ready
      if (rejected) begin
        good_idles    <= '0;
        almost_joined <= 1'b0;
      end else if (idle) begin
        good_idles    <= counted ? {good_idles[IDLES_TO_JOIN-2:0], 1'b1} : '0;
        almost_joined <= counted && good_idles[IDLES_TO_JOIN-3];
      end

      if (counted) lowest_back <= lowest_next;

      if (recording) begin
        latency       <= lowest_next;
        latency_known <= 1'b1;
      end

      // A loss of frame sync restarts the run of good idle frames
      if (sync_lost) begin
        good_idles    <= '0;
        almost_joined <= 1'b0;
      end

      // The join state clears on the copy without the epoch, which clears
      // it as well
      if (death_state) begin
        joined        <= 1'b0;
        good_idles    <= '0;
        almost_joined <= 1'b0;
      end

      if (death) begin
        cause         <= death_cause;
        quiet         <= '0;
        quiet_done    <= 1'b0;
        gap_valid     <= 1'b1;
      end else if (join_now) begin
        joined        <= 1'b1;
        quiet         <= '0;
        quiet_done    <= 1'b0;
        gap_valid     <= 1'b1;
      end

      // Leave every board not joined at an epoch, with no death and no gap
      // event, so that it joins again by the rule against the new G
      if (epoch) begin
        generation    <= !generation;
        latency_known <= 1'b0;
        joined        <= 1'b0;
        good_idles    <= '0;
        almost_joined <= 1'b0;
      end
    end
  end

  // Check the link clock rate
  tally_t      rate_cycle;
  logic [11:0] rate_last;
  logic [11:0] rate_count;
  logic        rate_clean;
  logic        rate_primed;
  logic [1:0]  rate_skip;
  logic        rate_end;

  assign rate_end   = (rate_cycle == RATE_LAST);
  assign rate_count = link_cycle_count - rate_last;

  // Judge the count on its bits above 5 and its low 5 bits, which holds
  // while both limits lie in one step of 32 cycles. The verdict is
  // registered in place of the count.
  logic rate_outside;

  assign rate_outside = (rate_count[11:5] != 7'(RATE_LOW / 32)) || (rate_count[4:0] < 5'(RATE_LOW % 32))
                     || (rate_count[4:0] > 5'(RATE_HIGH % 32));

  if (RATE_LOW / 32 != RATE_HIGH / 32) begin : gen_rate_check
    $error("board_unit: the rate limits must lie in one step of 32 cycles");
  end

  // Judge no window that holds a restart, nor the two after it, so that a
  // count spanning the restart never kills a board that has just rejoined.
  // Judge no window that holds a join either, because it can span the time
  // before the join in which the link clock was missing.
  logic rate_joined;

  always_ff @(posedge clk) begin
    if (rst) begin
      rate_cycle  <= '0;
      rate_judged <= 1'b0;
      rate_clean  <= 1'b0;
      rate_primed <= 1'b0;
      rate_joined <= 1'b0;
      rate_skip   <= 2'(RATE_SKIPPED);
    end else begin
      rate_cycle  <= rate_end ? '0 : tally_step(rate_cycle);
      rate_judged <= rate_end && rate_primed && rate_clean && !restarting && !rate_joined && !join_now
                  && (rate_skip == '0);
      rate_off    <= rate_outside;
      rate_joined <= !rate_end && (rate_joined || join_now);
      if (restarting) rate_skip <= 2'(RATE_SKIPPED);
      else if (rate_end && rate_clean && rate_skip != '0) rate_skip <= rate_skip - 1'b1;
      if (rate_end) begin
        rate_last   <= link_cycle_count;
        rate_primed <= 1'b1;
        rate_clean  <= !restarting;
      end else if (restarting) begin
        rate_clean <= 1'b0;
      end
    end
  end

  // Keep the verdict of the last judged window for the rejoin
  always_ff @(posedge clk)
    if (rst) rate_good <= 1'b0;
    else if (rate_judged) rate_good <= !rate_off;

  // Hold causes that arrive while the board is quiet
  always_ff @(posedge clk) begin
    if (rst || death_state || !joined) begin
      pending_sync   <= 1'b0;
      pending_rate   <= 1'b0;
      pending_reset  <= 1'b0;
      pending_lost   <= 1'b0;
    end else begin
      if (sync_lost) pending_sync <= 1'b1;
      if (link_reset_request) pending_reset <= 1'b1;
      if (frame_lost) pending_lost <= 1'b1;
      if (rate_judged && rate_off) pending_rate <= 1'b1;
    end
  end

  // Count cycles without a frame
  // Only frames restart the count. A death leaves the board not joined, and
  // it joins again only after frames have restarted the count.
  always_ff @(posedge clk) begin
    if (rst || frame_valid || r1_valid || r2_valid) begin
      silence      <= '0;
      silent       <= 1'b0;
      silence_last <= 1'b0;
    end else if (!silent) begin
      silence      <= tally_step(silence);
      silent       <= (silence == SILENCE_LAST);
      silence_last <= (silence == SILENCE_BEFORE);
    end
  end

  // Counters
  // A run lost counts as a loss of sync. It is added to the step first to
  // keep one carry chain on the count, and both steps are registered before
  // the counts, which therefore follow their events a cycle later.
  logic [4:0] sync_loss_add;
  logic [3:0] crc_error_add;

  always_ff @(posedge clk) begin
    sync_loss_add <= 5'(sync_loss_step) + 5'(run_lost);
    crc_error_add <= crc_error_step;
  end

  always_ff @(posedge clk) begin
    if (rst || clear_counters) begin
      frames      <= '0;
      crc_errors  <= '0;
      implausible <= '0;
      sync_losses <= '0;
      deaths      <= '0;
    end else begin
      if (r2_done) frames <= frames + 1'b1;
      if (rejected) implausible <= implausible + 1'b1;
      crc_errors  <= crc_errors + 32'(crc_error_add);
      sync_losses <= sync_losses + 32'(sync_loss_add);
      if (death) deaths <= deaths + 1'b1;
    end
  end

endmodule
