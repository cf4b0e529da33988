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
  // rows sit in block RAM in two banks: the scan writes one while the tags read
  // the other, and the banks swap after the last slot of a round, so a row is
  // never read while it is written.
  localparam int ROW_BITS = (SLOTS + 1) * WINDOW_BITS;

  (* ram_style = "block", no_rw_check *)
  logic [ROW_BITS-1:0] row_table [2 * SLOTS];
  window_t             row_build [SLOTS];
  logic                row_bank;
  logic [ROW_BITS-1:0] row_word, s1_row;
  window_t             row_value [SLOTS];
  window_t             s1_longest;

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
      row_value[m] = s1_row[m*WINDOW_BITS +: WINDOW_BITS];
    s1_longest = s1_row[SLOTS*WINDOW_BITS +: WINDOW_BITS];
  end

  // ---------------------------------------------------------------- input and slot lookup

  logic [DELAY_DEPTH_LOG2:0] reserved;
  logic                      accept;
  logic                      release_now;

  assign tag_ready = reserved < (DELAY_DEPTH_LOG2 + 1)'(DEPTH);
  assign accept    = tag_valid && tag_ready;

  // Compare the channel with every slot as the tag enters, because its row is
  // read from the block RAM a stage ahead of stage 1. Only the read register
  // sees the block RAM output.
  logic             s0_valid;
  tag_t             s0_tag;
  logic [SLOTS-1:0] s0_hit;
  logic [2:0]       lookup_slot;

  always_ff @(posedge clk) begin
    s0_valid <= rst ? 1'b0 : accept;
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

  always_ff @(posedge clk) begin
    row_word <= row_table[{row_bank, lookup_slot}];
    s1_row   <= row_word;
  end

  // Wait for the row
  logic             sh_valid;
  tag_t             sh_tag;
  logic [SLOTS-1:0] sh_hit;

  always_ff @(posedge clk) begin
    sh_valid <= rst ? 1'b0 : s0_valid;
    sh_tag   <= s0_tag;
    sh_hit   <= s0_hit;
  end

  // Keep the lowest enabled slot
  logic             s1_valid, s1_member;
  tag_t             s1_tag;
  logic [SLOTS-1:0] s1_slot;

  // Take the distance to the previous tag as the tag enters stage 1
  time_t far_difference, previous_time;

  always_ff @(posedge clk) begin
    far_difference <= sh_tag.time_ - previous_time;
    if (sh_valid && !rst)
      previous_time <= sh_tag.time_;
  end

  always_ff @(posedge clk) begin
    logic [SLOTS-1:0] first;
    first = '0;
    for (int i = SLOTS - 1; i >= 0; i--)
      if (sh_hit[i])
        first = SLOTS'(1) << i;
    s1_valid  <= rst ? 1'b0 : sh_valid;
    s1_tag    <= sh_tag;
    s1_member <= |sh_hit;
    s1_slot   <= first;
  end

  // The window to the tag ahead is the row entry at the slot that leaves stage 1
  // at this edge. Only that entry is captured, the others are held at 0 by their
  // synchronous reset, so an OR picks it.
  window_t ahead_part [SLOTS];

  always_ff @(posedge clk)
    for (int m = 0; m < SLOTS; m++)
      ahead_part[m] <= s1_slot[m] ? row_word[m*WINDOW_BITS +: WINDOW_BITS] : '0;

  // Turn each member window into the earliest member time it allows
  logic             s2_valid, s2_member;
  tag_t             s2_tag;
  logic [SLOTS-1:0] s2_slot;
  short_t           s2_earliest [SLOTS];
  window_t          s2_longest;

  // Test the distance from the previous tag here, a stage early, and take the
  // window against the slot of the tag ahead
  logic    s2_far;
  short_t  ahead_distance;
  window_t ahead_window;

  always_ff @(posedge clk) begin
    window_t window_ahead;
    window_ahead = '0;
    for (int m = 0; m < SLOTS; m++)
      window_ahead |= ahead_part[m];
    ahead_distance <= s1_tag.time_[SHORT_BITS-1:0] - s2_tag.time_[SHORT_BITS-1:0];
    ahead_window   <= window_ahead;

    // Far is reached(t, t_previous + 2^16) from one subtraction: the difference
    // d lies in [2^16, 2^43 + 2^16) exactly when its top bit differs from the
    // OR of bits 42 to 16.
    s2_far     <= far_difference[TIME_BITS-1] ^ (|far_difference[TIME_BITS-2:WINDOW_BITS]);
    s2_valid   <= rst ? 1'b0 : s1_valid;
    s2_tag     <= s1_tag;
    s2_member  <= s1_member;
    s2_slot    <= s1_slot;
    s2_longest <= s1_longest;
    for (int m = 0; m < SLOTS; m++)
      s2_earliest[m] <= s1_tag.time_[SHORT_BITS-1:0] - SHORT_BITS'(row_value[m]);
  end

  // ---------------------------------------------------------------- group state

  logic              group_open [GROUPS];
  logic [SLOTS-1:0]  group_has  [GROUPS];
  short_t            group_time [GROUPS][SLOTS];
  time_t             group_end  [GROUPS];
  sequence_t         group_sequence [GROUPS];
  logic [5:0]        group_followers [GROUPS];
  logic [GROUPS-1:0] group_full;
  logic [GROUPS-1:0] group_older [GROUPS];
  logic [GROUPS-1:0] opened_last, joined_last;
  sequence_t         sequence_next;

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
  logic [GROUPS-1:0] s3_fit_same, s3_close_same;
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

  always_ff @(posedge clk) begin
    logic   far, fits_ahead, same_slot, passes_ahead;
    near_t  position;

    position = s2_tag.time_[NEAR_BITS-1:0];
    far      = s2_far;

    fits_ahead   = in_window(SHORT_BITS'(ahead_window), ahead_distance);
    same_slot    = |(s2_slot & s3_slot);
    passes_ahead = far || reached_near(position, s3_end[NEAR_BITS-1:0]);

    for (int g = 0; g < GROUPS; g++) begin
      logic all_within, has_slot, passes, bound_passes, full, fit;
      all_within = 1'b1;
      for (int m = 0; m < SLOTS; m++)
        if (group_has[g][m] && !in_window(group_time[g][m], s2_earliest[m]))
          all_within = 1'b0;
      has_slot     = |(group_has[g] & s2_slot);
      passes       = far || reached_near(position, group_end[g][NEAR_BITS-1:0]);
      bound_passes = bound_hit[g] && !opened_last[g];
      full         = s3_valid ? group_followers[g] == 6'(FOLLOWER_LIMIT - 2) : group_full[g];
      fit          = s2_valid && s2_member && all_within && !has_slot && !passes
                     && !bound_passes && !full;
      s3_fit_same[g]   <= fit;
      s3_close_same[g] <= (s2_valid && (passes || full)) || bound_passes;
    end
    s3_fit_ahead    <= fits_ahead && !same_slot;
    s3_fit_opened   <= s2_valid && s2_member && fits_ahead && !same_slot && !passes_ahead;
    s3_close_opened <= s2_valid && passes_ahead;
    s3_placed       <= !rst && s2_valid && s2_member;

    s3_valid  <= rst ? 1'b0 : s2_valid;
    s3_tag    <= s2_tag;
    s3_slot   <= s2_slot;
    s3_end    <= s2_tag.time_ + time_t'(s2_longest) + time_t'(1);
  end

  // ---------------------------------------------------------------- decision

  logic [GROUPS-1:0] fits, closes, free, chosen, new_group, open_now;
  logic              any_fit, opens, overflows;
  logic [GROUPS-1:0] older_now [GROUPS];

  // The age order takes in last cycle's open here rather than in the
  // decision, which keeps the order update off the decision path.
  always_comb
    for (int g = 0; g < GROUPS; g++)
      for (int h = 0; h < GROUPS; h++)
        older_now[g][h] = opened_last[g] ? h != g : group_older[g][h] && !opened_last[h];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      fits[g]   = group_open[g] && (opened_last[g] ? s3_fit_opened
                                   : s3_fit_same[g] && (!joined_last[g] || s3_fit_ahead));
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
    opens     = s3_placed && !any_fit && (|free);
    overflows = s3_placed && !any_fit && !(|free);
    open_now  = opens ? new_group : '0;
  end

  // Update the groups. Times, ends and sequence numbers are written into every
  // slot that cannot hold a live value, so their enables skip the decision.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (rst)
        group_open[g] <= 1'b0;
      else if (open_now[g])
        group_open[g] <= 1'b1;
      else if (closes[g])
        group_open[g] <= 1'b0;

      if (open_now[g])
        group_has[g] <= s3_slot;
      else if (chosen[g])
        group_has[g] <= group_has[g] | s3_slot;

      for (int m = 0; m < SLOTS; m++)
        if (s3_valid && s3_slot[m] && (!group_has[g][m] || free[g]))
          group_time[g][m] <= s3_tag.time_[SHORT_BITS-1:0];

      if (free[g]) begin
        group_end[g]       <= s3_end;
        group_sequence[g]  <= sequence_next;
        group_followers[g] <= '0;
        group_full[g]      <= FOLLOWER_LIMIT == 1;
      end else if (s3_valid) begin
        group_followers[g] <= group_followers[g] + 6'd1;
        group_full[g]      <= group_followers[g] == 6'(FOLLOWER_LIMIT - 2);
      end

      // group_older[g][h] is set while group h is older than group g
      group_older[g] <= rst ? '0 : older_now[g];
    end

    if (rst) begin
      opened_last   <= '0;
      joined_last   <= '0;
      sequence_next <= '0;
    end else begin
      opened_last <= open_now;
      joined_last <= chosen;
      if (opens)
        sequence_next <= sequence_next + SEQUENCE_BITS'(1);
    end
  end

  // Pass the tag on with its group
  logic       s4_valid, s4_grouped, s4_opener;
  logic [1:0] s4_group;
  tag_t       s4_tag;

  always_ff @(posedge clk) begin
    logic [1:0] number;
    number = '0;
    for (int g = 0; g < GROUPS; g++)
      if (chosen[g] || open_now[g])
        number |= 2'(g);
    s4_valid       <= rst ? 1'b0 : s3_valid;
    s4_tag         <= s3_tag;
    s4_grouped     <= any_fit || opens;
    s4_opener      <= opens;
    s4_group       <= number;
    overflow_pulse <= rst ? 1'b0 : overflows;
  end

  // ---------------------------------------------------------------- closed groups

  logic [GROUPS-1:0] closed_valid;
  logic [SLOTS-1:0]  closed_mask [GROUPS];
  sequence_t         closed_sequence [GROUPS];
  logic [2:0]        closed_offset [GROUPS];
  logic [2:0]        closed_count;

  // Number the closed groups here, so the queue only adds its write position
  always_ff @(posedge clk) begin
    logic [2:0] count;
    count = '0;
    for (int g = 0; g < GROUPS; g++) begin
      closed_offset[g]   <= count;
      count              = count + 3'(closes[g]);
      closed_mask[g]     <= group_has[g];
      closed_sequence[g] <= group_sequence[g];
    end
    closed_valid <= rst ? '0 : closes;
    closed_count <= rst ? '0 : count;
  end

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

  // The queue is four banks of two entries. The closed groups of one cycle take
  // consecutive entries from the write position, so bank b takes the k-th
  // closed group with k = b - write position (mod 4), and whether and at which
  // depth it is written follows from the write position and the count alone.
  localparam int QUEUE_BANKS = 4;

  logic [QUEUE_BANKS-1:0] bank_write, bank_depth;
  logic [SLOTS-1:0] bank_mask [QUEUE_BANKS];
  sequence_t        bank_sequence [QUEUE_BANKS];

  always_comb
    for (int b = 0; b < QUEUE_BANKS; b++) begin
      logic [1:0] lane;
      lane             = 2'(b) - queue_write[1:0];
      bank_write[b]    = 3'(lane) < closed_count;
      bank_depth[b]    = queue_write[2] ^ (2'(b) < queue_write[1:0]);
      bank_mask[b]     = '0;
      bank_sequence[b] = '0;
      for (int g = 0; g < GROUPS; g++)
        if (closed_valid[g] && closed_offset[g][1:0] == lane) begin
          bank_mask[b]     = bank_mask[b] | closed_mask[g];
          bank_sequence[b] = bank_sequence[b] | closed_sequence[g];
        end
    end

  always_ff @(posedge clk) begin
    logic       take;

    // Append the closed groups in group order
    for (int e = 0; e < CLOSE_DEPTH; e++)
      if (bank_write[e % QUEUE_BANKS] && bank_depth[e % QUEUE_BANKS] == 1'(e / QUEUE_BANKS)) begin
        queue_mask[e]     <= bank_mask[e % QUEUE_BANKS];
        queue_sequence[e] <= bank_sequence[e % QUEUE_BANKS];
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

  // The tags wait in block RAM, whose read data goes only to the output
  // register. The flags that steer the head stay in distributed RAM, away from
  // the slow block RAM output. An entry is never read while it is written,
  // because the head reads only entries already counted.
  (* ram_style = "block", no_rw_check *)
  tag_t                        delay_tags [DEPTH];
  (* ram_style = "distributed" *)
  logic [3:0]                  delay_flags [DEPTH];
  logic [DELAY_DEPTH_LOG2-1:0] delay_write, delay_read;
  logic [DELAY_DEPTH_LOG2:0]   delay_count;

  always_ff @(posedge clk)
    if (s4_valid) begin
      delay_tags[delay_write]  <= s4_tag;
      delay_flags[delay_write] <= {s4_grouped, s4_opener, s4_group};
    end

  // Openers leave in opening order, so their labels wait in a ring by sequence
  // number, with the closed flags kept relative to the next opener to leave.
  logic [SLOTS-1:0] label_ring [DEPTH];
  logic [DEPTH-1:0] ring_done;
  sequence_t        ring_front;
  logic [SLOTS-1:0] front_label;
  logic [SLOTS-1:0] last_label [GROUPS];

  always_ff @(posedge clk)
    if (drain_valid)
      label_ring[drain_sequence] <= drain_mask;

  assign front_label = label_ring[ring_front];

  // Present the head once its group has closed
  logic             head_valid, head_grouped, head_opener;
  logic [1:0]       head_group;
  tag_t             head_tag;
  logic             head_go, head_load;

  assign head_go   = head_valid && (!head_grouped || !head_opener || ring_done[0])
                     && (!out_valid || out_ready);
  assign head_load = delay_count != 0 && (!head_valid || head_go);

  always_ff @(posedge clk) begin
    logic [DEPTH-1:0] done_next;
    sequence_t        relative;

    relative  = drain_sequence - ring_front;
    done_next = ring_done;
    if (drain_valid)
      done_next[relative] = 1'b1;

    if (rst) begin
      delay_write <= '0;
      delay_read  <= '0;
      delay_count <= '0;
      head_valid  <= 1'b0;
      out_valid   <= 1'b0;
      ring_front  <= '0;
      ring_done   <= '0;
    end else begin
      delay_write <= delay_write + DELAY_DEPTH_LOG2'(s4_valid);
      delay_read  <= delay_read + DELAY_DEPTH_LOG2'(head_load);
      delay_count <= delay_count + (DELAY_DEPTH_LOG2 + 1)'(s4_valid)
                                 - (DELAY_DEPTH_LOG2 + 1)'(head_load);
      if (head_load)
        head_valid <= 1'b1;
      else if (head_go)
        head_valid <= 1'b0;
      if (head_go)
        out_valid <= 1'b1;
      else if (out_ready)
        out_valid <= 1'b0;
      if (head_go && head_grouped && head_opener) begin
        ring_front <= ring_front + SEQUENCE_BITS'(1);
        ring_done  <= done_next >> 1;
      end else begin
        ring_done  <= done_next;
      end
    end

    if (head_load) begin
      head_tag <= delay_tags[delay_read];
      {head_grouped, head_opener, head_group} <= delay_flags[delay_read];
    end

    // Members follow their opener out, so they take its label
    if (head_go) begin
      out_tag   <= head_tag;
      out_label <= !head_grouped ? '0 : head_opener ? front_label : last_label[head_group];
      if (head_grouped && head_opener)
        last_label[head_group] <= front_label;
    end
  end

  // ---------------------------------------------------------------- occupancy and output bound

  assign release_now = out_valid && out_ready;

  always_ff @(posedge clk)
    if (rst)
      reserved <= '0;
    else
      reserved <= reserved + (DELAY_DEPTH_LOG2 + 1)'(accept)
                           - (DELAY_DEPTH_LOG2 + 1)'(release_now);

  // The bound follows the last released tag, and the input bound once nothing
  // is held. The input bound can trail tags already released, so it is taken
  // only when it is ahead.
  logic bound_known;

  always_ff @(posedge clk) begin
    if (rst) begin
      bound_known <= 1'b0;
      out_bound   <= '0;
    end else if (epoch) begin
      // time restarts at an epoch, so the next input bound is taken as it is
      bound_known <= 1'b0;
    end else if (release_now) begin
      bound_known <= 1'b1;
      out_bound   <= out_tag.time_;
    end else if (reserved == 0 && (!bound_known || reached(bound_delay[0], out_bound))) begin
      bound_known <= 1'b1;
      out_bound   <= bound_delay[0];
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
