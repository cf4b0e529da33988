// N-fold coincidence groups

module nfold
  import sheave_pkg::*;
#(
  parameter int DELAY_DEPTH_LOG2 = 6,
  parameter int FOLLOWER_LIMIT   = 48
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  epoch,
  input  tag_t                  tag,
  input  logic                  tag_valid,
  output logic                  tag_ready,
  input  time_t                 stream_bound,
  input  logic                  stream_bound_valid,
  input  logic [31:0]           slot_channels,
  input  logic [7:0]            slot_enable,
  input  logic [15:0]           window [NFOLD_PAIRS],
  input  logic                  clear_labels,
  output logic                  clear_busy,
  input  logic [7:0]            label_addr,
  output logic [COUNT_BITS-1:0] label_count,
  output tag_t                  out_tag,
  output logic [7:0]            out_label,
  output logic                  out_valid,
  input  logic                  out_ready,
  output time_t                 out_bound,
  output logic                  out_bound_valid,
  output logic                  overflow_pulse,
  output logic                  idle
);

  localparam int SLOTS         = NFOLD_SLOTS;
  localparam int GROUPS        = NFOLD_OPEN_GROUPS;
  localparam int WINDOW_BITS   = NFOLD_WINDOW_BITS;
  localparam int SHORT_BITS    = WINDOW_BITS + 1;
  localparam int NEAR_BITS     = WINDOW_BITS + 2;
  localparam int DEPTH         = 1 << DELAY_DEPTH_LOG2;
  localparam int SEQUENCE_BITS = DELAY_DEPTH_LOG2;
  localparam int CLOSE_DEPTH   = 8;

  typedef logic [WINDOW_BITS-1:0]   window_t;
  typedef logic [SHORT_BITS-1:0]    short_t;
  typedef logic [NEAR_BITS-1:0]     near_t;
  typedef logic [SEQUENCE_BITS-1:0] sequence_t;

  // window register number of the slot pair (low, high)
  function automatic int pair_number(int low, int high);
    return low * (2 * SLOTS - 1 - low) / 2 + high - low - 1;
  endfunction

  // position at or after limit, both modular
  function automatic logic reached(time_t position, time_t limit);
    time_t difference;
    difference = position - limit;
    return !difference[TIME_BITS-1];
  endfunction

  function automatic logic reached_near(near_t position, near_t limit);
    near_t difference;
    difference = position - limit;
    return !difference[NEAR_BITS-1];
  endfunction

  function automatic logic in_window(short_t member, short_t earliest);
    short_t difference;
    difference = member - earliest;
    return !difference[WINDOW_BITS];
  endfunction

  // ---------------------------------------------------------------- window tables

  // The window rows and the longest window of each slot are rebuilt from the
  // registers one entry a cycle, 64 cycles a round, to keep wide muxes and a
  // compare tree off the tag path. Each window is captured in flip-flops whose
  // synchronous reset is cleared only for the pair being fetched, so the fetch
  // is an OR tree without select logic.
  logic [2:0]             scan_slot, scan_member;
  logic                   scan_pair_valid, scan_word_valid, scan_valid;
  logic [NFOLD_PAIRS-1:0] scan_pair_zero;
  window_t                scan_word [NFOLD_PAIRS];
  logic [2:0]             scan_pair_slot, scan_pair_member;
  logic [2:0]             scan_word_slot, scan_word_member;
  window_t                scan_value;
  logic [2:0]             scan_value_slot, scan_value_member;
  logic                   scan_first;
  window_t                scan_candidate, scan_max;

  // Step through every slot and member, then fetch the pair's window
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_slot       <= '0;
      scan_member     <= '0;
      scan_pair_valid <= 1'b0;
      scan_word_valid <= 1'b0;
      scan_valid      <= 1'b0;
    end else begin
      scan_pair_valid <= 1'b1;
      scan_word_valid <= scan_pair_valid;
      scan_valid      <= scan_word_valid;
      scan_member     <= scan_member + 3'd1;
      if (scan_member == 3'(SLOTS - 1))
        scan_slot <= scan_slot + 3'd1;
    end

    for (int i = 0; i < SLOTS; i++)
      for (int j = i + 1; j < SLOTS; j++)
        scan_pair_zero[pair_number(i, j)] <= !((scan_slot == 3'(i) && scan_member == 3'(j)) ||
                                               (scan_slot == 3'(j) && scan_member == 3'(i)));
    scan_pair_slot   <= scan_slot;
    scan_pair_member <= scan_member;

    for (int p = 0; p < NFOLD_PAIRS; p++)
      scan_word[p] <= scan_pair_zero[p] ? '0 : window[p];
    scan_word_slot   <= scan_pair_slot;
    scan_word_member <= scan_pair_member;
  end

  // merge the captured windows, 0 on the diagonal
  always_ff @(posedge clk) begin
    window_t value;
    value = '0;
    for (int p = 0; p < NFOLD_PAIRS; p++)
      value |= scan_word[p];
    scan_value        <= value;
    scan_value_slot   <= scan_word_slot;
    scan_value_member <= scan_word_member;
    scan_first        <= scan_word_member == 3'd0;
    scan_candidate    <= scan_word_slot != scan_word_member && slot_enable[scan_word_member]
                         ? value : '0;
  end

  // Keep the running maximum over the enabled members
  window_t scan_next_max;

  always_comb
    if (scan_first)
      scan_next_max = scan_candidate;
    else
      scan_next_max = scan_candidate > scan_max ? scan_candidate : scan_max;

  always_ff @(posedge clk)
    if (scan_valid)
      scan_max <= scan_next_max;

  // A slot's row holds its window to every member and its longest window. The
  // rows sit in distributed RAM in two banks: the scan writes one while the tags
  // read the other, and the banks swap after the last slot of a round, so a row
  // is never read while it is written.
  localparam int ROW_BITS = (SLOTS + 1) * WINDOW_BITS;

  (* ram_style = "distributed" *)
  logic [ROW_BITS-1:0] row_table [2 * SLOTS];
  window_t             row_build [SLOTS];
  logic                row_bank;
  logic [ROW_BITS-1:0] sh_row;
  window_t             row_value [SLOTS];
  window_t             sh_longest;

  // Collect a slot's windows and store the row while the next slot starts
  always_ff @(posedge clk) begin
    for (int m = 0; m < SLOTS; m++)
      if (scan_valid && scan_value_member == 3'(m))
        row_build[m] <= scan_value;

    if (scan_valid && scan_value_member == 3'd0)
      row_table[{!row_bank, scan_value_slot - 3'd1}] <= {scan_max, row_build[7], row_build[6],
                                                          row_build[5], row_build[4], row_build[3],
                                                          row_build[2], row_build[1], row_build[0]};
    if (rst)
      row_bank <= 1'b0;
    else if (scan_valid && scan_value_member == 3'd0 && scan_value_slot == 3'd0)
      row_bank <= !row_bank;
  end

  always_comb begin
    for (int m = 0; m < SLOTS; m++)
      row_value[m] = sh_row[m*WINDOW_BITS +: WINDOW_BITS];
    sh_longest = sh_row[SLOTS*WINDOW_BITS +: WINDOW_BITS];
  end

`ifndef SYNTHESIS
  // The register unit holds the response of a WINDOW or NFOLD_ENABLE write
  // until the rows include it. Check that every row in use matches the
  // registers once they have held still for that long.
  localparam int COPY_CYCLES = 140;

  window_t window_seen [NFOLD_PAIRS];
  logic [7:0] enable_seen;
  int unsigned steady_cycles;

  always_ff @(posedge clk) begin
    logic changed;
    changed = slot_enable != enable_seen;
    for (int p = 0; p < NFOLD_PAIRS; p++)
      changed |= window[p] != window_seen[p];
    window_seen <= window;
    enable_seen <= slot_enable;
    if (rst || changed)
      steady_cycles <= 0;
    else if (steady_cycles < COPY_CYCLES)
      steady_cycles <= steady_cycles + 1;

    if (!rst && !changed && steady_cycles == COPY_CYCLES)
      for (int i = 0; i < SLOTS; i++) begin
        window_t expected [SLOTS];
        window_t longest;
        longest = '0;
        for (int m = 0; m < SLOTS; m++) begin
          expected[m] = m == i ? '0 : window[m < i ? pair_number(m, i) : pair_number(i, m)];
          if (slot_enable[m] && expected[m] > longest)
            longest = expected[m];
        end
        if (row_table[{row_bank, 3'(i)}] != {longest, expected[7], expected[6], expected[5],
                                              expected[4], expected[3], expected[2], expected[1],
                                              expected[0]})
          $fatal(1, "nfold %m: row of slot %0d out of date %0d cycles after a window change", i,
                 COPY_CYCLES);
      end
  end
`endif

  // ---------------------------------------------------------------- input and slot lookup

  logic [DELAY_DEPTH_LOG2:0] reserved;
  logic                      accept;
  logic                      release_now;

  // Clear the tags held and the groups open from the cycle after an epoch pulse
  // or a reset for 16 cycles, and take no tag and no bound meanwhile. The times
  // are from before G restarted, so a group or a head that kept one would wait
  // until G passed it again. No tag of the new epoch leaves the merge that
  // early. The close queue keeps draining, so a group closed by then is
  // counted, and it is empty before the clear ends, which drops its done marks.
  // The clear comes from one flop, as the reset did, to keep a LUT off its
  // fanout.
  localparam int CLEAR_CYCLES = 16;

  logic [3:0] clear_count;
  logic       clearing;

  always_ff @(posedge clk)
    if (rst || epoch) begin
      clear_count <= 4'(CLEAR_CYCLES - 1);
      clearing    <= 1'b1;
    end else if (clear_count != '0) begin
      clear_count <= clear_count - 4'd1;
    end else begin
      clearing <= 1'b0;
    end

  assign tag_ready = reserved < (DELAY_DEPTH_LOG2 + 1)'(DEPTH);
  assign accept    = tag_valid && tag_ready;

  // Compare the channel with every slot as the tag enters, and read the row
  // into the next stage
  logic             s0_valid;
  tag_t             s0_tag;
  logic [SLOTS-1:0] s0_hit;
  logic [2:0]       lookup_slot;

  always_ff @(posedge clk) begin
    s0_valid <= clearing ? 1'b0 : accept;
    s0_tag   <= tag;
    for (int i = 0; i < SLOTS; i++)
      s0_hit[i] <= slot_enable[i] && slot_channels[4*i +: 4] == tag.channel;
  end

  always_comb begin
    lookup_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--)
      if (s0_hit[i])
        lookup_slot = 3'(i);
  end

  logic             sh_valid;
  tag_t             sh_tag;
  logic [SLOTS-1:0] sh_hit;

  always_ff @(posedge clk) begin
    sh_row   <= row_table[{row_bank, lookup_slot}];
    sh_valid <= clearing ? 1'b0 : s0_valid;
    sh_tag   <= s0_tag;
    sh_hit   <= s0_hit;
  end

  // Keep the lowest enabled slot, turn each member window into the earliest
  // member time it allows, and take the window and distance to the tag ahead
  logic             s1_valid, s1_member;
  tag_t             s1_tag;
  logic [SLOTS-1:0] s1_slot;
  short_t           s1_earliest [SLOTS];
  window_t          s1_longest;
  window_t          s1_ahead_window;
  near_t            s1_ahead_distance;

  // Take the distance to the previous tag as the tag enters stage 1
  time_t far_difference, previous_time;

  always_ff @(posedge clk) begin
    far_difference <= sh_tag.time_ - previous_time;
    if (sh_valid && !rst)
      previous_time <= sh_tag.time_;
  end

  always_ff @(posedge clk) begin
    logic [SLOTS-1:0] first;
    window_t          window_ahead;
    first = '0;
    for (int i = SLOTS - 1; i >= 0; i--)
      if (sh_hit[i])
        first = SLOTS'(1) << i;
    window_ahead = '0;
    for (int m = 0; m < SLOTS; m++)
      if (s1_slot[m])
        window_ahead |= row_value[m];
    s1_valid          <= clearing ? 1'b0 : sh_valid;
    s1_tag            <= sh_tag;
    s1_member         <= |sh_hit;
    s1_slot           <= first;
    s1_longest        <= sh_longest;
    s1_ahead_window   <= window_ahead;
    s1_ahead_distance <= sh_tag.time_[NEAR_BITS-1:0] - s1_tag.time_[NEAR_BITS-1:0];
    for (int m = 0; m < SLOTS; m++)
      s1_earliest[m] <= sh_tag.time_[SHORT_BITS-1:0] - SHORT_BITS'(row_value[m]);
  end

  // ---------------------------------------------------------------- group state

  logic              group_open [GROUPS];
  logic [SLOTS-1:0]  group_has  [GROUPS];
  logic [SLOTS-1:0]  members    [GROUPS];
  short_t            group_time [GROUPS][SLOTS];
  time_t             group_end  [GROUPS];
  sequence_t         group_sequence [GROUPS];
  logic [5:0]        group_followers [GROUPS];
  logic [GROUPS-1:0] group_full, group_near_full;
  logic [GROUPS-1:0] group_older [GROUPS];
  logic [GROUPS-1:0] opened_last, joined_last;
  sequence_t         sequence_next;
  logic [GROUPS-1:0] free;
  logic [SLOTS-1:0]  time_write [GROUPS];

  // ---------------------------------------------------------------- compare against the groups

  // The compares run one cycle ahead of the decision, against the group state
  // before the tag just ahead of this one was placed. That tag's own effect is
  // computed here too, and the decision picks the variant that applies.
  //
  // A group still open after a tag at time p ends within 2^16 of p, so a tag
  // less than 2^16 after p is tested against group ends with 18-bit compares.
  time_t             bound_delay [4];
  logic [1:0]        bound_group;
  logic [GROUPS-1:0] bound_hit;
  logic              s3_valid, s3_placed;
  tag_t              s3_tag;
  logic [SLOTS-1:0]  s3_slot;
  time_t             s3_end;
  logic [GROUPS-1:0] s3_fit_same [4];
  logic [GROUPS-1:0] s3_close_same;
  logic              s3_fit_ahead, s3_fit_opened, s3_close_opened;

  // Delay the stream bound to the tag in the decision stage, and test one
  // group a cycle against it. A group opened since the test is skipped.
  always_ff @(posedge clk) begin
    bound_delay[0] <= stream_bound;
    for (int i = 1; i < 4; i++)
      bound_delay[i] <= bound_delay[i-1];
    for (int g = 0; g < GROUPS; g++)
      bound_hit[g] <= bound_group == 2'(g) && reached(bound_delay[3], group_end[g]);
    if (rst)
      bound_group <= '0;
    else
      bound_group <= bound_group + 2'd1;
  end

  // Test the windows and group ends a stage early. The decision of the tag two
  // ahead writes group times and ends in this cycle, so each test is made
  // against the value before that write and against the value it writes, and
  // the compare stage picks the one that applies.
  logic             s2_valid, s2_member;
  tag_t             s2_tag;
  logic [SLOTS-1:0] s2_slot;
  window_t          s2_longest;
  logic             s2_far, s2_fits_ahead, s2_reached_ahead, s2_reached_new;
  logic [SLOTS-1:0] s2_window_new;
  logic [SLOTS-1:0] s2_window_old [GROUPS];
  logic [SLOTS-1:0] s2_time_written [GROUPS];
  logic [GROUPS-1:0] s2_reached_old, s2_end_written;

  always_ff @(posedge clk) begin
    near_t position, past_ahead;
    position   = s1_tag.time_[NEAR_BITS-1:0];
    past_ahead = s1_ahead_distance + ~NEAR_BITS'(s2_longest);

    // Far is reached(t, t_previous + 2^16) from one subtraction: the difference
    // d lies in [2^16, 2^43 + 2^16) exactly when its top bit differs from the
    // OR of bits 42 to 16.
    s2_far <= far_difference[TIME_BITS-1] ^ (|far_difference[TIME_BITS-2:WINDOW_BITS]);

    // The tag ahead ends at its time plus its longest window plus 1, so its end
    // is reached when the distance minus that sum is not negative.
    s2_fits_ahead    <= in_window(SHORT_BITS'(s1_ahead_window), s1_ahead_distance[SHORT_BITS-1:0]);
    s2_reached_ahead <= !past_ahead[NEAR_BITS-1];

    for (int m = 0; m < SLOTS; m++)
      s2_window_new[m] <= in_window(s3_tag.time_[SHORT_BITS-1:0], s1_earliest[m]);
    s2_reached_new <= reached_near(position, s3_end[NEAR_BITS-1:0]);
    for (int g = 0; g < GROUPS; g++) begin
      for (int m = 0; m < SLOTS; m++)
        s2_window_old[g][m] <= in_window(group_time[g][m], s1_earliest[m]);
      s2_time_written[g] <= time_write[g];
      s2_reached_old[g]  <= reached_near(position, group_end[g][NEAR_BITS-1:0]);
      s2_end_written[g]  <= free[g];
    end

    s2_valid   <= clearing ? 1'b0 : s1_valid;
    s2_tag     <= s1_tag;
    s2_member  <= s1_member;
    s2_slot    <= s1_slot;
    s2_longest <= s1_longest;
  end

  always_ff @(posedge clk) begin
    logic far, fits_ahead, same_slot, passes_ahead;

    far          = s2_far;
    fits_ahead   = s2_fits_ahead;
    same_slot    = |(s2_slot & s3_slot);
    passes_ahead = far || s2_reached_ahead;

    // The fit to a group is kept in four parts, each with two of the member
    // tests. The decision takes the AND of all four at no extra depth.
    for (int g = 0; g < GROUPS; g++) begin
      logic [SLOTS-1:0] inside_window;
      logic has_slot, passes, bound_passes, full;
      for (int m = 0; m < SLOTS; m++)
        inside_window[m] = !members[g][m] || (s2_time_written[g][m] ? s2_window_new[m]
                                                                     : s2_window_old[g][m]);
      has_slot     = |(members[g] & s2_slot);
      passes       = far || (s2_end_written[g] ? s2_reached_new : s2_reached_old[g]);
      bound_passes = bound_hit[g] && !opened_last[g];
      full         = s3_valid ? group_near_full[g] : group_full[g];
      s3_fit_same[0][g] <= s2_valid && s2_member && (&inside_window[1:0]);
      s3_fit_same[1][g] <= !has_slot && (&inside_window[3:2]);
      s3_fit_same[2][g] <= !passes && (&inside_window[5:4]);
      s3_fit_same[3][g] <= !bound_passes && !full && (&inside_window[7:6]);
      s3_close_same[g]  <= (s2_valid && (passes || full)) || bound_passes;
    end
    s3_fit_ahead    <= fits_ahead && !same_slot;
    s3_fit_opened   <= s2_valid && s2_member && fits_ahead && !same_slot && !passes_ahead;
    s3_close_opened <= s2_valid && passes_ahead;
    s3_placed       <= !clearing && s2_valid && s2_member;

    s3_valid  <= clearing ? 1'b0 : s2_valid;
    s3_tag    <= s2_tag;
    s3_slot   <= s2_slot;
    s3_end    <= s2_tag.time_ + time_t'(s2_longest) + time_t'(1);
  end

  // ---------------------------------------------------------------- decision

  logic [GROUPS-1:0] fits, closes, chosen, new_group, open_now;
  logic              any_fit, overflows;
  logic [GROUPS-1:0] older_now [GROUPS];

  // The age order takes in last cycle's open here rather than in the
  // decision, which keeps the order update off the decision path.
  always_comb
    for (int g = 0; g < GROUPS; g++)
      for (int h = 0; h < GROUPS; h++)
        older_now[g][h] = opened_last[g] ? h != g : group_older[g][h] && !opened_last[h];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      // a group opened in the last cycle is open, so its flag is not tested
      fits[g]   = opened_last[g] ? s3_fit_opened
                                 : s3_fit_same[0][g] && s3_fit_same[1][g]
                                   && (!joined_last[g] || s3_fit_ahead)
                                   && group_open[g] && s3_fit_same[2][g] && s3_fit_same[3][g];
      closes[g] = group_open[g] && (opened_last[g] ? s3_close_opened : s3_close_same[g]);
      free[g]   = !group_open[g] || closes[g];
    end
    for (int g = 0; g < GROUPS; g++)
      chosen[g] = fits[g] && !(|(fits & older_now[g]));
    any_fit   = |fits;
    new_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--)
      if (free[g])
        new_group = GROUPS'(1) << g;
    for (int g = 0; g < GROUPS; g++)
      open_now[g] = s3_placed && !any_fit && new_group[g];
    overflows = s3_placed && !any_fit && !(|free);
    for (int g = 0; g < GROUPS; g++)
      for (int m = 0; m < SLOTS; m++)
        time_write[g][m] = s3_valid && s3_slot[m] && (!members[g][m] || free[g]);
  end

  // Update the groups. Times, ends and sequence numbers are written into every
  // slot that cannot hold a live value, so their enables skip the decision.
  // The sequence number counts last cycle's open a cycle late for the same
  // reason.
  sequence_t sequence_now;

  assign sequence_now = sequence_next + SEQUENCE_BITS'(|opened_last);

  // The member masks take in last cycle's open or join a cycle late, from the
  // registered decision, which keeps them off the decision path.
  logic [SLOTS-1:0] s4_slot;

  always_comb
    for (int g = 0; g < GROUPS; g++)
      members[g] = opened_last[g] ? s4_slot : group_has[g] | (joined_last[g] ? s4_slot : '0);

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      // Write the open flag without a feedback mux, so it does not become a
      // clock enable behind the decision
      group_open[g] <= !clearing && (!free[g] || open_now[g]);

      group_has[g] <= members[g];

      for (int m = 0; m < SLOTS; m++)
        if (time_write[g][m])
          group_time[g][m] <= s3_tag.time_[SHORT_BITS-1:0];

      if (free[g]) begin
        group_end[g]       <= s3_end;
        group_sequence[g]  <= sequence_now;
        group_followers[g] <= '0;
        group_full[g]      <= FOLLOWER_LIMIT == 1;
        group_near_full[g] <= FOLLOWER_LIMIT == 2;
      end else if (s3_valid) begin
        group_followers[g] <= group_followers[g] + 6'd1;
        group_full[g]      <= group_near_full[g];
        group_near_full[g] <= group_followers[g] == 6'(FOLLOWER_LIMIT - 3);
      end

      // group_older[g][h] is set while group h is older than group g
      group_older[g] <= rst ? '0 : older_now[g];
    end

    if (clearing) begin
      opened_last   <= '0;
      joined_last   <= '0;
      sequence_next <= '0;
    end else begin
      opened_last   <= open_now;
      joined_last   <= chosen;
      sequence_next <= sequence_now;
    end
  end

  // Pass the tag on with its group, taken from the registered decision
  logic       s4_valid, s4_grouped, s4_opener;
  logic [1:0] s4_group;
  tag_t       s4_tag;

  always_ff @(posedge clk) begin
    s4_valid       <= clearing ? 1'b0 : s3_valid;
    s4_tag         <= s3_tag;
    s4_slot        <= s3_slot;
    overflow_pulse <= rst ? 1'b0 : overflows;
  end

  always_comb begin
    s4_grouped = |(opened_last | joined_last);
    s4_opener  = |opened_last;
    s4_group   = '0;
    for (int g = 0; g < GROUPS; g++)
      if (opened_last[g] || joined_last[g])
        s4_group |= 2'(g);
  end

  // ---------------------------------------------------------------- closed groups

  logic [GROUPS-1:0] closed_valid;
  logic [SLOTS-1:0]  closed_mask [GROUPS];
  sequence_t         closed_sequence [GROUPS];
  logic [2:0]        closed_place [GROUPS];
  logic [2:0]        closed_count;

  // Up to four groups close in one cycle and leave one a cycle. A close needs
  // an earlier open and opens come at most one a cycle, so at most seven
  // entries are ever waiting.
  logic [SLOTS-1:0] queue_mask [CLOSE_DEPTH];
  sequence_t        queue_sequence [CLOSE_DEPTH];
  logic [2:0]       queue_write, queue_read;
  logic [3:0]       queue_count;
  logic             drain_valid;
  logic [SLOTS-1:0] drain_mask;
  sequence_t        drain_sequence;

  // Give each closed group its queue entry here, in group order from the write
  // position that the queue takes at this edge, so the queue only compares it
  always_ff @(posedge clk) begin
    logic [2:0] count;
    count = '0;
    for (int g = 0; g < GROUPS; g++) begin
      closed_place[g]    <= queue_write + closed_count + count;
      count              = count + 3'(closes[g]);
      closed_mask[g]     <= members[g];
      closed_sequence[g] <= group_sequence[g];
    end
    closed_valid <= rst ? '0 : closes;
    closed_count <= rst ? '0 : count;
  end

  always_ff @(posedge clk) begin
    logic       take;

    // Append the closed groups, at most one to an entry
    for (int e = 0; e < CLOSE_DEPTH; e++) begin
      logic [SLOTS-1:0] mask;
      sequence_t        number;
      logic             write;
      mask   = '0;
      number = '0;
      write  = 1'b0;
      for (int g = 0; g < GROUPS; g++)
        if (closed_valid[g] && closed_place[g] == 3'(e)) begin
          mask   |= closed_mask[g];
          number |= closed_sequence[g];
          write   = 1'b1;
        end
      if (write) begin
        queue_mask[e]     <= mask;
        queue_sequence[e] <= number;
      end
    end

    // Hand one on a cycle
    take = queue_count != 0;
    drain_mask     <= queue_mask[queue_read];
    drain_sequence <= queue_sequence[queue_read];

    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      drain_valid <= 1'b0;
    end else begin
      queue_write <= queue_write + closed_count;
      queue_read  <= queue_read + 3'(take);
      queue_count <= queue_count + 4'(closed_count) - 4'(take);
      drain_valid <= take;
    end
  end

  // ---------------------------------------------------------------- delay line

  // The tags wait in block RAM and leave it through its output register, which
  // is the head. The flags that steer the head stay in distributed RAM, away
  // from the block RAM. An entry is never read while it is written, because
  // only entries already counted are fetched.
  (* ram_style = "distributed" *)
  logic [3:0]                  delay_flags [DEPTH];
  logic [DELAY_DEPTH_LOG2-1:0] delay_write, delay_read;
  logic [DELAY_DEPTH_LOG2:0]   delay_count;
  logic                        delay_any;

  always_ff @(posedge clk)
    if (s4_valid)
      delay_flags[delay_write] <= {s4_grouped, s4_opener, s4_group};

  // Openers leave in opening order, so their labels wait in a ring by sequence
  // number, with the closed flags kept relative to the next opener to leave.
  logic [SLOTS-1:0] label_ring [DEPTH];
  logic [DEPTH-1:0] ring_done;
  sequence_t        ring_front;
  logic [SLOTS-1:0] front_label;
  logic             front_leaves, front_done;
  logic [SLOTS-1:0] last_label [GROUPS];

  always_ff @(posedge clk)
    if (drain_valid)
      label_ring[drain_sequence] <= drain_mask;

  // Read the front label and the one behind it into registers, and take the
  // one behind when the front has just moved. A label is written two cycles
  // before its group is marked closed, so the registered copy is never stale
  // when it is used.
  sequence_t        ring_second;
  logic [SLOTS-1:0] label_front, label_second;
  logic             front_moved;

  always_ff @(posedge clk) begin
    label_front  <= label_ring[ring_front];
    label_second <= label_ring[ring_second];
  end

  assign front_label = front_moved ? label_second : label_front;

  // Fetch into the block RAM's array latch, then load the head from it, and
  // present the head once its group has closed
  logic             fetch, fetched_valid;
  logic [3:0]       fetched_flags;
  logic             head_valid, head_grouped, head_opener;
  logic [1:0]       head_group;
  tag_t             head_tag;
  logic             head_go, head_load;

  // Ten address bits keep the block RAM in its 18-bit form, whose output
  // register covers every bit.
  block_ram #(.WIDTH($bits(tag_t)), .ADDR_BITS(10)) delay_tags (
    .write_clk     (clk),
    .write_enable  (s4_valid),
    .write_address (10'(delay_write)),
    .write_data    (s4_tag),
    .read_clk      (clk),
    .read_enable   (fetch),
    .output_enable (head_load),
    .read_address  (10'(delay_read)),
    .read_data     (head_tag)
  );

  // The head waits only for a spare output register, so it does not wait on
  // out_ready in the same cycle.
  logic             spare_valid;
  tag_t             spare_tag;
  logic [7:0]       spare_label, head_label;
  logic             out_load;

  assign head_go   = head_valid && (!head_grouped || !head_opener || front_done) && !spare_valid;
  assign head_load = fetched_valid && (!head_valid || head_go);
  assign fetch     = delay_any && (!fetched_valid || head_load);
  assign out_load  = !out_valid || out_ready;

  // Mark a closed group two cycles after it leaves the queue. Its position is
  // found against the front of the first cycle and moved along if the front
  // moves in the next. The marks are kept against the front of the last
  // cycle, so they shift by the registered move and the head picks its mark
  // by it, which keeps the head's decision off the 64 marks.
  logic [DEPTH-1:0] done_set, done_now;
  logic             set_moved, set_valid;
  sequence_t        set_relative;

  // The mark of the front is also kept in a register of its own, loaded with
  // the mark that will be at the front after this edge.
  logic [DEPTH-1:0] done_next, marks_next;

  assign done_now     = ring_done | done_set;
  assign front_leaves = head_go && head_grouped && head_opener;
  assign marks_next   = front_moved ? done_now >> 1 : done_now;

  always_comb
    for (int i = 0; i < DEPTH; i++)
      done_next[i] = set_valid && set_relative == SEQUENCE_BITS'(i + int'(set_moved));

  always_ff @(posedge clk) begin
    set_relative <= drain_sequence - ring_front;
    if (clearing) begin
      set_valid   <= 1'b0;
      set_moved   <= 1'b0;
      done_set    <= '0;
      front_moved <= 1'b0;
      front_done  <= 1'b0;
    end else begin
      set_valid   <= drain_valid;
      set_moved   <= front_leaves;
      done_set    <= done_next;
      front_moved <= front_leaves;
      front_done  <= front_leaves ? marks_next[1] || done_next[1] : marks_next[0] || done_next[0];
    end
  end

  // Step the delay line pointers with precomputed sums, so a late fetch only
  // selects
  logic [DELAY_DEPTH_LOG2:0] count_up, count_down;

  assign count_up   = delay_count + (DELAY_DEPTH_LOG2 + 1)'(1);
  assign count_down = delay_count - (DELAY_DEPTH_LOG2 + 1)'(1);

  always_ff @(posedge clk) begin
    if (clearing) begin
      delay_write   <= '0;
      delay_read    <= '0;
      delay_count   <= '0;
      delay_any     <= 1'b0;
      fetched_valid <= 1'b0;
      head_valid    <= 1'b0;
      out_valid     <= 1'b0;
      spare_valid   <= 1'b0;
      ring_front    <= '0;
      ring_second   <= SEQUENCE_BITS'(1);
      ring_done     <= '0;
    end else begin
      if (s4_valid)
        delay_write <= delay_write + DELAY_DEPTH_LOG2'(1);
      if (fetch)
        delay_read <= delay_read + DELAY_DEPTH_LOG2'(1);
      if (s4_valid && !fetch)
        delay_count <= count_up;
      else if (fetch && !s4_valid)
        delay_count <= count_down;
      delay_any <= s4_valid || delay_count > (DELAY_DEPTH_LOG2 + 1)'(1)
                   || (delay_count == (DELAY_DEPTH_LOG2 + 1)'(1) && !fetch);
      if (fetch)
        fetched_valid <= 1'b1;
      else if (head_load)
        fetched_valid <= 1'b0;
      if (head_load)
        head_valid <= 1'b1;
      else if (head_go)
        head_valid <= 1'b0;
      if (out_load)
        out_valid <= spare_valid || head_go;
      if (out_load)
        spare_valid <= 1'b0;
      else if (head_go)
        spare_valid <= 1'b1;
      if (front_leaves) begin
        ring_front  <= ring_second;
        ring_second <= ring_second + SEQUENCE_BITS'(1);
      end
      ring_done <= marks_next;
    end

    if (fetch)
      fetched_flags <= delay_flags[delay_read];
    if (head_load)
      {head_grouped, head_opener, head_group} <= fetched_flags;

    // Members follow their opener out, so they take its label. An opener at
    // the head writes it every cycle until it leaves, which is the cycle its
    // label is valid, and every member of the group's previous opener has left.
    if (head_valid && head_grouped && head_opener)
      last_label[head_group] <= front_label;
    if (!spare_valid) begin
      spare_tag   <= head_tag;
      spare_label <= head_label;
    end
    if (out_load) begin
      out_tag   <= spare_valid ? spare_tag : head_tag;
      out_label <= spare_valid ? spare_label : head_label;
    end
  end

  assign head_label = !head_grouped ? '0 : head_opener ? front_label : last_label[head_group];

  // ---------------------------------------------------------------- occupancy and output bound

  assign release_now = out_valid && out_ready;

  logic reserved_none;

  always_ff @(posedge clk)
    if (clearing) begin
      reserved      <= '0;
      reserved_none <= 1'b1;
    end else begin
      reserved      <= reserved + (DELAY_DEPTH_LOG2 + 1)'(accept)
                                - (DELAY_DEPTH_LOG2 + 1)'(release_now);
      reserved_none <= !accept && (reserved == 0 || (reserved == 1 && release_now));
    end

  // The bound follows the last released tag, and the input bound once nothing
  // is held. The input bound can trail tags already released, so it is taken
  // only when it is ahead. That test is registered and holds for the input
  // bound a cycle later, unless the output bound has changed meanwhile.
  logic bound_known, bound_ahead, bound_changed, bound_delay_valid;

  assign out_bound_valid = bound_known;

  always_ff @(posedge clk) begin
    bound_delay_valid <= stream_bound_valid && !clearing;
    bound_ahead       <= bound_delay_valid && reached(bound_delay[0], out_bound);

    bound_changed <= 1'b1;
    if (rst) begin
      bound_known <= 1'b0;
      out_bound   <= '0;
    end else if (clearing) begin
      // time restarts at an epoch, so the next valid input bound is taken as it is
      bound_known <= 1'b0;
    end else if (release_now) begin
      bound_known <= 1'b1;
      out_bound   <= out_tag.time_;
    end else if (reserved_none && !bound_known && bound_delay_valid) begin
      bound_known <= 1'b1;
      out_bound   <= bound_delay[0];
    end else if (reserved_none && bound_ahead && !bound_changed) begin
      out_bound   <= bound_delay[1];
    end else begin
      bound_changed <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- label counts

  logic labels_busy;

  nfold_labels labels (
    .clk,
    .rst,
    .increment_valid (drain_valid),
    .increment_label (drain_mask),
    .clear_start     (clear_labels),
    .clear_busy,
    .read_label      (label_addr),
    .read_count      (label_count),
    .busy            (labels_busy)
  );

  assign idle = reserved == 0 && queue_count == 0 && closed_valid == '0
             && !drain_valid && !labels_busy;

endmodule
