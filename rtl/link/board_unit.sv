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
  input  logic                   sync_lost,
  input  logic [11:0]            link_cycle_count,
  input  logic                   restarting,
  input  logic                   link_reset_request,
  input  logic                   frame_lost,
  input  logic [COARSE_BITS-1:0] g_coarse,
  input  logic                   epoch,
  input  logic                   run,
  input  logic [15:0]            plausible_window,
  input  logic [15:0]            latency_bound,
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

  // A board takes the epoch's count only once the epoch marker is complete,
  // 20 reference periods (500 ticks) after its start, and its frames need up
  // to L less 25 ticks to arrive. The rest allows 100 ticks for the board to
  // take the new count.
  localparam int SETTLE_TICKS    = 600;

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

  localparam tally_t QUIET_FIRST    = tally_after(1);
  localparam tally_t QUIET_LAST     = tally_after(QUIET_CYCLES - 1);
  localparam tally_t QUIET_BEFORE   = tally_after(QUIET_CYCLES - 2);
  localparam tally_t SILENCE_LAST   = tally_after(SILENCE_CYCLES - 1);
  localparam tally_t SILENCE_BEFORE = tally_after(SILENCE_CYCLES - 2);
  localparam tally_t RATE_LAST      = tally_after(RATE_WINDOW - 1);
  localparam tally_t RATE_BEFORE    = tally_after(RATE_WINDOW - 2);

  tally_t     quiet;
  logic       quiet_done;
  logic       quiet_last;
  logic       silence_last;
  logic       generation;
  logic       r1_valid;
  logic       r2_valid;
  logic       r2_done;
  logic       flush;
  logic       rate_judged;
  logic       rate_off;
  logic       rate_failed;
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

  // Hold the frame two cycles longer after a new latency, so that its lag is
  // taken again against that latency and tested before it moves up
  logic latency_fresh;

  always_ff @(posedge clk) begin
    latency_fresh <= latency_written;
    r1_tested     <= !frame_ready && !latency_written && !latency_fresh;
  end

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
  logic                   r2_tag;
  logic                   r2_beat;
  logic                   r2_good_idle;
  logic [1:0]             r2_channel;
  logic [15:0]            r2_back;
  logic [17:0]            lag;
  logic                   r1_implausible;
  logic [15:0]            lowest_back;
  logic                   r2_run_lost;
  logic                   r2_bad_idle;
  logic                   r2_cause;
  logic                   r2_fault;
  logic                   judge_ahead;
  logic                   judge_behind;
  logic                   after_idle;
  logic                   r2_counts;
  logic                   r2_breaks_run;
  logic                   join_frame;
  logic                   entry_stale;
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
  // The lag is tested on its upper bits, with no second carry chain, and
  // the pieces of each test are registered, so the tests on entry take one
  // LUT level.
  logic lag_negative;
  logic lag_high_zero;
  logic lag_high_ones;
  logic lag_bit5;
  logic lag_low_zero;
  logic lag_upper_zero;
  logic lag_low_within;

  // Take the lag on entry, which leaves its tests a cycle of their own
  always_ff @(posedge clk)
    if (frame_ready) lag <= frame_g[17:0] - frame[P_COARSE +: 18] - {{2{latency[15]}}, latency};
    else if (latency_fresh) lag <= r1_back[17:0] - {{2{latency[15]}}, latency};

  always_ff @(posedge clk) begin
    r1_implausible <= back_above || back_below;
    lag_negative   <= lag[17];
    lag_high_zero  <= (lag[17:6] == '0);
    lag_high_ones  <= (lag[17:6] == '1);
    lag_bit5       <= lag[5];
    lag_low_zero   <= (lag[4:0] == '0);
    lag_upper_zero <= (lag[17:7] == '0);
    lag_low_within <= (lag[6:0] <= 7'(BEHIND_LIMIT));
  end

  // Hold off the join after an epoch until frames carry its count
  // Until then a board's frames still carry its count from before the epoch,
  // which can lie within PLAUSIBLE of the new G. A frame is early while the
  // board settles unless both it and G have passed the settle point, so that
  // a frame stamped against G from before the epoch is early as well. The
  // settle point lies below 2^17, so a time at or after it is positive and
  // either has a bit above 16 set or passes a 17-bit compare.
  //
  // The compare with the settle point holds only while G lies below 2^31, so
  // the settling ends by itself once G has reached 2^17 (0.52 ms after G
  // passes 0). A frame's arrival G lies at most 4,096 ticks below the G
  // at which it leaves the FIFO (the link unit's 12-bit stamp), so every
  // frame that enters from then on arrived after any settle point, and a
  // board that is absent until G has passed 2^31 is not held off.
  localparam int SETTLE_BITS = 17;

  logic [SETTLE_BITS-1:0] settle_g;
  logic                   settling;
  logic                   g_settled;
  logic                   g_beyond_settle;
  logic                   r1_early;

  function automatic logic passed_settle(input logic [COARSE_BITS-1:0] time_g,
                                         input logic [SETTLE_BITS-1:0] point);
    return !time_g[COARSE_BITS-1]
        && ((time_g[COARSE_BITS-2:SETTLE_BITS] != '0) || (time_g[SETTLE_BITS-1:0] >= point));
  endfunction

  // The frame's test is taken on entry in three pieces, the sign, the bits
  // above the point's width and the compare of the bits below, and combined in
  // its second cycle, so the compare's carry chain ends in a flop.
  logic r1_negative;
  logic r1_high;
  logic r1_low_past;

  always_ff @(posedge clk) begin
    settle_g  <= SETTLE_BITS'(latency_bound) + SETTLE_BITS'(SETTLE_TICKS);
    g_settled <= passed_settle(g_coarse, settle_g);
    // G at or above 2^17 and positive, beyond every settle point
    g_beyond_settle <= !g_coarse[COARSE_BITS-1] && (g_coarse[COARSE_BITS-2:SETTLE_BITS] != '0);
    if (frame_ready) begin
      r1_negative <= frame_g[COARSE_BITS-1];
      r1_high     <= frame_g[COARSE_BITS-2:SETTLE_BITS] != '0;
      r1_low_past <= frame_g[SETTLE_BITS-1:0] >= settle_g;
    end
    r1_early  <= settling && !(g_settled && !r1_negative && (r1_high || r1_low_past));
  end

  // Ahead by more than 64, behind by at most BEHIND_LIMIT, and within 32
  assign lag_ahead  = lag_negative && !lag_high_ones;
  assign lag_within = lag_negative || (lag_upper_zero && lag_low_within);
  assign lag_near   = (lag_high_zero && (!lag_bit5 || lag_low_zero)) || (lag_high_ones && lag_bit5);

  // A good idle frame that agrees with the latency counts towards a join
  assign join_frame  = !r1_implausible && !r1_frame[P_KIND] && r1_frame[P_LOCKED] && r1_frame[P_VALID]
                    && (!latency_known || lag_near);
  assign entry_stale = (r1_generation != generation) || epoch || r1_early;

  // Tests that decide a death
  logic run_lost_frame;
  logic bad_idle_frame;
  logic entry_fault;

  assign run_lost_frame = r1_implausible && (reject_run == 2'(REJECTS_TO_LOSE - 1));
  assign bad_idle_frame = !r1_implausible && !r1_frame[P_KIND] && !(r1_frame[P_LOCKED] && r1_frame[P_VALID]);
  assign judge_ahead    = !r1_implausible && !r1_frame[P_KIND] && latency_known && lag_ahead;
  assign judge_behind   = !r1_implausible && !r1_frame[P_KIND] && latency_known && !lag_within;
  assign entry_fault    = run_lost_frame || bad_idle_frame || (!entry_stale && judge_ahead);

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
      r2_tag         <= !r1_implausible && r1_frame[P_KIND];
      r2_good_idle   <= !r1_frame[P_KIND] && r1_frame[P_LOCKED] && r1_frame[P_VALID];
      r2_channel     <= r1_frame[P_CHAN +: 2];
      // Combine the tests that decide a death or a join. The state they read
      // changes only when a frame is decided or at an epoch, which marks the
      // frame stale, so they hold until this frame is decided.
      r2_run_lost     <= run_lost_frame;
      r2_bad_idle     <= bad_idle_frame;
    end

    // Decide on entry whether the frame extends the run of good idle frames
    // or breaks it, and whether it causes a death or carries a fault. An
    // epoch settles them as for a stale frame. The idle frame before stays
    // decided until this one is.
    if (r1_move) begin
      r2_stale      <= entry_stale;
      r2_counts     <= join_frame && !entry_stale;
      r2_breaks_run <= r1_implausible || (!r1_frame[P_KIND] && !(join_frame && !entry_stale));
      r2_cause      <= entry_fault || (!entry_stale && after_idle && judge_behind);
      r2_fault      <= entry_fault;
      r2_beat       <= !r1_implausible && !entry_fault;
    end else if (epoch) begin
      r2_stale      <= 1'b1;
      r2_counts     <= 1'b0;
      r2_breaks_run <= r2_implausible || !r2_is_tag;
      r2_cause      <= r2_run_lost || r2_bad_idle;
      r2_fault      <= r2_run_lost || r2_bad_idle;
      r2_beat       <= !r2_implausible && !r2_bad_idle;
    end
  end

  // Decode the frame under decision
  // The run of good idle frames is a thermometer code, one flop a frame,
  // which saturates at IDLES_TO_JOIN by itself.
  logic                     plausible;
  logic                     locked;
  logic                     count_valid;
  logic [COARSE_BITS-1:0]   coarse;
  logic [IDLES_TO_JOIN-1:0] good_idles;
  logic                     almost_joined;
  logic [15:0]              lowest_next;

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
  logic counted;
  logic rate_good;
  logic joining;
  logic recording;
  logic join_now;
  logic accepting;

  assign considered = r2_valid && quiet_done;
  assign rejected   = considered && r2_implausible;
  assign idle       = considered && plausible && !r2_is_tag;
  assign judged     = idle && latency_known && !r2_stale;
  assign run_lost   = considered && r2_run_lost;
  assign deliver    = considered && r2_tag && accepting;
  assign blocked    = accepting && r2_tag && !tag_ready[r2_channel];
  assign counted    = considered && r2_counts;
  assign joining    = !joined && counted && almost_joined && rate_good;
  assign recording  = counted && !latency_known && (joined || almost_joined);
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

  assign frame_fault = considered && r2_fault;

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
  // The flag updates on every frame considered, as a blocked tag clears it
  // again when it is decided, which leaves out the tag ready.
  always_ff @(posedge clk)
    if (rst || flush) after_idle <= 1'b0;
    else if (considered) after_idle <= idle;

  // Collect causes of death
  logic       pending_sync;
  logic       pending_rate;
  logic       pending_reset;
  logic       pending_lost;
  logic       pending_any;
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

  assign frame_cause_next = considered && r2_cause;
  assign pending_next     = pending_any || sync_lost || link_reset_request || frame_lost || rate_failed;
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

  // Accept tags on a copy of the next joined state, taken with the run
  // The ready test then takes one LUT level less. Run enters a cycle later,
  // as if its register chain were a stage longer.
  always_ff @(posedge clk)
    if (rst) accepting <= 1'b0;
    else accepting <= run && !epoch && !death_state && (joined || join_now);

`ifndef SYNTHESIS
  // Check the decision against its causes once the unit has been reset
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        good_idle;
  logic        agrees;
  logic [17:0] lag_last;
  logic        run_last;

  always_ff @(posedge clk) lag_last <= lag;
  always_ff @(posedge clk) run_last <= run;

  assign good_idle = considered && plausible && r2_good_idle;
  assign agrees    = !latency_known || r2_near;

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
    if (reset_seen && !rst && considered && (counted != (good_idle && agrees && !r2_stale)
                                             || r2_breaks_run != (rejected || (idle && !counted))))
      $fatal(1, "board_unit %m: run flags %0d %0d do not follow the frame", r2_counts, r2_breaks_run);
    if (reset_seen && !rst && recording != (good_idle && !r2_stale && !latency_known && (joined || almost_joined)))
      $fatal(1, "board_unit %m: recording %0d does not follow the frame", recording);
    if (reset_seen && !rst && (frame_fault != (run_lost || (idle && (!locked || !count_valid)) || (judged && r2_ahead))
                               || frame_cause_next != (run_lost || (idle && (!locked || !count_valid))
                                                       || (judged && (r2_ahead || (after_idle && !r2_within))))))
      $fatal(1, "board_unit %m: frame fault %0d or cause %0d does not follow the frame", frame_fault,
             frame_cause_next);
    if (reset_seen && !rst && r2_valid && (r2_tag != (plausible && r2_is_tag) || r2_beat != (plausible && !r2_fault)))
      $fatal(1, "board_unit %m: entry flags %0d %0d do not follow the frame", r2_tag, r2_beat);
    if (reset_seen && !rst && accepting != (joined && run_last))
      $fatal(1, "board_unit %m: accepting %0d does not follow the joined state %0d", accepting, joined);
    if (reset_seen && !rst && pending_any != (pending_sync || pending_rate || pending_reset || pending_lost))
      $fatal(1, "board_unit %m: pending flag %0d does not follow the causes", pending_any);
    if (reset_seen && !rst && r1_valid && (lag_ahead != (lag_last[17] && (lag_last[17:6] != '1))
                                           || lag_within != (lag_last[17] || ((lag_last[17:7] == '0)
                                                                              && (lag_last[6:0] <= 7'(BEHIND_LIMIT))))
                                           || lag_near != ((lag_last[17:5] == '0) || (lag_last[17:5] == '1)
                                                           || (lag_last == 18'd32))))
      $fatal(1, "board_unit %m: lag tests %0d %0d %0d do not follow the lag %0d", lag_ahead, lag_within, lag_near,
             $signed(lag_last));
    if (reset_seen && !rst && quiet_last != (quiet == QUIET_LAST) && !quiet_done)
      $fatal(1, "board_unit %m: quiet count flag %0d at %0d", quiet_last, quiet);
    if (reset_seen && !rst && silence_last != (silence == SILENCE_LAST) && !silent)
      $fatal(1, "board_unit %m: silence count flag %0d at %0d", silence_last, silence);
    if (reset_seen && !rst && (rate_end != (rate_cycle == RATE_LAST) || rate_failed != (rate_judged && rate_off)))
      $fatal(1, "board_unit %m: rate window flag %0d at %0d, failed %0d", rate_end, rate_cycle, rate_failed);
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

  // Drive the channel units, an own tag only with its beat
  // Each channel's tag is decided from its own ready alone.
  always_ff @(posedge clk) begin
    beat_valid <= !rst && !flush && considered && !blocked && r2_beat;
    for (int i = 0; i < 4; i++) beat_tag[i] <= !rst && !flush && deliver && (r2_channel == 2'(i)) && tag_ready[i];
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

  // Restart the quiet count a cycle after a death or a join
  // Until then the count stands at a state that neither test takes, so the
  // death and the join stay off the reset of its registers. It restarts at
  // its first step to keep the quiet time.
  logic quiet_restart;

  always_ff @(posedge clk) begin
    quiet_restart <= death || join_now;
    if (rst || quiet_restart) quiet <= QUIET_FIRST;
    else if (!quiet_done) quiet <= tally_step(quiet);
  end

`ifndef SYNTHESIS
  // Check that the board is quiet for exactly QUIET_CYCLES after a death or a join
  /* verilator lint_off PROCASSINIT */
  int quiet_cycles = 0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (death || join_now) quiet_cycles <= 0;
    else if (!quiet_done) quiet_cycles <= quiet_cycles + 1;
    if (reset_seen && !rst && (quiet_done ? quiet_cycles > QUIET_CYCLES : quiet_cycles >= QUIET_CYCLES))
      $fatal(1, "board_unit %m: quiet for %0d cycles, %0d expected", quiet_cycles, QUIET_CYCLES);
    if (reset_seen && !rst && !quiet_done && quiet_last && quiet_cycles != QUIET_CYCLES - 1)
      $fatal(1, "board_unit %m: quiet time ends after %0d cycles, %0d expected", quiet_cycles + 1, QUIET_CYCLES);
  end
`endif

  // Board state
  always_ff @(posedge clk) begin
    gap_valid <= 1'b0;

    if (rst) begin
      joined        <= 1'b0;
      latency_known <= 1'b0;
      generation    <= 1'b0;
      settling      <= 1'b0;
      reject_run    <= '0;
      good_idles    <= '0;
      almost_joined <= 1'b0;
      quiet_done    <= 1'b1;
      quiet_last    <= 1'b0;
      latency       <= '0;
      cause         <= '0;
    end else begin
      // Flag the last count a cycle ahead. A death or a join finds the count
      // done, so it never meets the flag.
      if (!quiet_done) quiet_done <= (quiet == QUIET_LAST);
      quiet_last <= !quiet_done && (quiet == QUIET_BEFORE);

      // A blocked frame is a tag, which clears the run again when it is
      // decided, so the run updates on every frame considered and leaves out
      // the tag ready
      if (considered) begin
        if (rejected) reject_run <= run_lost ? '0 : reject_run + 1'b1;
        else reject_run <= '0;
      end

      // A rejected or idle frame is never blocked, so the updates that only
      // such a frame makes leave out the tag ready
      if (considered && r2_breaks_run) begin
        good_idles    <= '0;
        almost_joined <= 1'b0;
      end else if (counted) begin
        good_idles    <= {good_idles[IDLES_TO_JOIN-2:0], 1'b1};
        almost_joined <= good_idles[IDLES_TO_JOIN-3];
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
        quiet_done    <= 1'b0;
        gap_valid     <= 1'b1;
      end else if (join_now) begin
        joined        <= 1'b1;
        quiet_done    <= 1'b0;
        gap_valid     <= 1'b1;
      end

      // The first frame past the settle point ends the settling, and so does
      // G beyond every settle point. A frame of the cycle after the epoch is
      // stale and was tested before it, and G of that cycle is the G that the
      // epoch restarted.
      if ((r1_move && !entry_stale) || g_beyond_settle) settling <= 1'b0;

      // Leave every board not joined at an epoch, with no death and no gap
      // event, so that it joins again by the rule against the new G
      if (epoch) begin
        settling      <= 1'b1;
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
  logic [11:0] rate_span;
  logic        rate_clean;
  logic        rate_primed;
  logic [1:0]  rate_skip;
  logic        rate_end;

  // Count the link cycles of each window a core cycle before its end
  // The count is registered before it is judged at the end, which keeps the
  // subtraction and the judgment in two stages. The link cycles counted
  // therefore lie a core cycle earlier than the window, over the same span.
  always_ff @(posedge clk) rate_span <= link_cycle_count - rate_last;

  // Judge the count on its bits above 5 and its low 5 bits, which holds
  // while both limits lie in one step of 32 cycles. The verdict is
  // registered in place of the count.
  logic rate_outside;

  assign rate_outside = (rate_span[11:5] != 7'(RATE_LOW / 32)) || (rate_span[4:0] < 5'(RATE_LOW % 32))
                     || (rate_span[4:0] > 5'(RATE_HIGH % 32));

  if (QUIET_CYCLES < 4) begin : gen_quiet_check
    $error("board_unit: the quiet count needs at least four cycles");
  end

  if (RATE_LOW / 32 != RATE_HIGH / 32) begin : gen_rate_check
    $error("board_unit: the rate limits must lie in one step of 32 cycles");
  end

  // Judge no window that holds a restart, nor the two after it, so that a
  // count spanning the restart never kills a board that has just rejoined.
  // Judge no window that holds a join either, because it can span the time
  // before the join in which the link clock was missing. A restart or a join
  // in the cycle of the window end falls after the link cycles counted, so
  // it is taken into the next window.
  logic rate_joined;

  always_ff @(posedge clk) begin
    if (rst) begin
      rate_cycle  <= '0;
      rate_end    <= 1'b0;
      rate_judged <= 1'b0;
      rate_failed <= 1'b0;
      rate_clean  <= 1'b0;
      rate_primed <= 1'b0;
      rate_joined <= 1'b0;
      rate_skip   <= 2'(RATE_SKIPPED);
    end else begin
      // Flag the window end a cycle ahead
      rate_cycle  <= rate_end ? '0 : tally_step(rate_cycle);
      rate_end    <= (rate_cycle == RATE_BEFORE);
      rate_judged <= rate_end && rate_primed && rate_clean && !rate_joined && (rate_skip == '0);
      rate_failed <= rate_end && rate_primed && rate_clean && !rate_joined && (rate_skip == '0) && rate_outside;
      rate_off    <= rate_outside;
      rate_joined <= (rate_joined && !rate_end) || join_now;
      if (restarting) rate_skip <= 2'(RATE_SKIPPED);
      else if (rate_end && rate_clean && rate_skip != '0) rate_skip <= rate_skip - 1'b1;
      if (rate_cycle == RATE_BEFORE) rate_last <= link_cycle_count;
      if (rate_end) begin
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

  // Hold causes that arrive while the board is quiet, and whether any is held
  always_ff @(posedge clk) begin
    if (rst || death_state || !joined) begin
      pending_sync   <= 1'b0;
      pending_rate   <= 1'b0;
      pending_reset  <= 1'b0;
      pending_lost   <= 1'b0;
      pending_any    <= 1'b0;
    end else begin
      if (sync_lost) pending_sync <= 1'b1;
      if (link_reset_request) pending_reset <= 1'b1;
      if (frame_lost) pending_lost <= 1'b1;
      if (rate_failed) pending_rate <= 1'b1;
      if (sync_lost || link_reset_request || frame_lost || rate_failed) pending_any <= 1'b1;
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
  // A run lost counts as a loss of sync. Both steps, the lost run and the
  // frame taken are registered before the counts, which therefore follow
  // their events a cycle later, and the lost run is added to its step after
  // the register.
  logic [3:0] sync_loss_taken;
  logic       run_lost_taken;
  logic [4:0] sync_loss_add;
  logic [3:0] crc_error_add;

  assign sync_loss_add = 5'(sync_loss_taken) + 5'(run_lost_taken);

  logic frame_taken;

  always_ff @(posedge clk) begin
    sync_loss_taken <= sync_loss_step;
    run_lost_taken  <= run_lost;
    crc_error_add   <= crc_error_step;
    frame_taken     <= r2_done;
  end

  always_ff @(posedge clk) begin
    if (rst || clear_counters) begin
      frames      <= '0;
      crc_errors  <= '0;
      implausible <= '0;
      sync_losses <= '0;
      deaths      <= '0;
    end else begin
      if (frame_taken) frames <= frames + 1'b1;
      if (rejected) implausible <= implausible + 1'b1;
      crc_errors  <= crc_errors + 32'(crc_error_add);
      sync_losses <= sync_losses + 32'(sync_loss_add);
      if (death) deaths <= deaths + 1'b1;
    end
  end

endmodule
