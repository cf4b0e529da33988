// Channel histories and pair walkers

module pair_unit
  import sheave_pkg::*;
  import pair_pkg::*;
(
  input  logic        clk, rst,
  input  logic        epoch = 1'b0,
  input  tag_t        tag,
  input  logic        tag_valid,
  output logic        tag_ready,
  input  time_t       stream_bound,
  input  logic [15:0] key [HISTOGRAMS],
  input  logic [3:0]  bin_shift,
  output increment_t  inc [BANKS],
  output logic        inc_valid [BANKS],
  input  logic        inc_ready [BANKS],
  output logic        overrun_pulse,
  output logic [7:0]  walk_high_water,
  input  logic        clear_high_water = 1'b0,
  output logic        idle
);

  localparam int QUEUE_LOG2 = 4;
  localparam int WALKERS    = 2 * CHANNELS;
  localparam int MEMBERS    = 16;
  localparam int GROUPS     = WALKERS / MEMBERS;

  // Range from the bin shift. Shifts above 12 act as 12, because the
  // history invalidation gap of 2^23 covers twice the span only up to there.
  // The span is 2^(10 + shift), so only its bits from 10 up are kept.
  logic [3:0]                        shift;
  logic [RANGE_BITS-1:SPAN_LOW]      span, below_span_mask;
  logic [11:0]                       round_up;

  always_ff @(posedge clk) begin
    shift           <= bin_shift > 4'(BIN_SHIFT_MAX) ? 4'(BIN_SHIFT_MAX) : bin_shift;
    span            <= span_of(shift);
    below_span_mask <= below_span_mask_of(shift);
    round_up        <= 12'((13'd1 << shift) - 1'b1);
  end

  // Selection table
  logic                   partner [CHANNELS];
  enabled_t               enabled [CHANNELS];
  logic [15:0]            probe_partners;
  logic                   table_ready;
  logic                   histogram_write;
  logic [ORIENT_BITS-1:0] histogram_orientation;
  logic [5:0]             histogram_number;
  logic                   new_valid, check_valid;
  tag_t                   new_tag, check_tag;

  pair_select select (
    .clk, .rst, .key,
    .channel        (check_tag.channel),
    .basis          (check_tag.basis),
    .partner,
    .enabled,
    .probe_channel  (tag.channel),
    .probe_partners,
    .histogram_write,
    .histogram_orientation,
    .histogram_number,
    .ready          (table_ready)
  );

  // Take a tag unless a queue of one of its partners may overflow
  logic [15:0] crowded;
  assign tag_ready = !rst && table_ready && !(|(probe_partners & crowded));

  always_ff @(posedge clk) begin
    if (rst) new_valid <= 1'b0;
    else     new_valid <= tag_valid && tag_ready;
    new_tag <= tag;
  end

  // Channel state: entries written, index of the newest entry, low index
  // bits of the oldest valid entry, at least one and at least two valid
  // entries, low bits of the newest two times. The history is full when the
  // oldest valid entry is the next one to be written.
  localparam int NEAR_BITS = 25;

  logic [INDEX_BITS-1:0] written       [CHANNELS];
  logic [INDEX_BITS-1:0] newest_index  [CHANNELS];
  logic [8:0]            oldest_index  [CHANNELS];
  logic [CHANNELS-1:0]   filled, several;
  logic [NEAR_BITS-1:0]  newest        [CHANNELS];
  logic [WALK_BITS-1:0]  second        [CHANNELS];

  function automatic logic beyond_gap(input time_t delay);
    return !delay[TIME_BITS-1] && (delay[TIME_BITS-2:24] != '0 || (delay[23] && delay[22:0] != '0));
  endfunction

  // Measure the new tag against the newest two entries of every channel. The
  // tag one stage ahead has not updated its channel yet, so its results stand
  // in, chosen after the subtracts to keep them free of the bypass. Range
  // tests are split into parts registered behind the subtracts.
  //
  // A channel is fresh while its newest entry lies within 2^23 of the last
  // tag measured. Tags arrive in time order, so the step from the last tag,
  // taken on the full times, adds to that distance: a step above 2^23 leaves
  // no channel fresh, and otherwise the delay to a fresh channel's newest
  // entry is at most 2^24 and its low 25 bits give it exactly. A stale
  // channel never pairs again, and its next entry starts a new history.
  //
  // The second entry is measured on 24 bits. Its result matters only while
  // the newest entry is in range (0 <= t_new - t_newest <= 2^22) and the
  // channel holds two valid entries, which lie within 2^23 of each other.
  // The delay then lies in [0, 3 x 2^22], below 2^24.
  typedef struct packed {
    logic high_clear;     // delay below 2^23
    logic low_clear;      // no bits at or above the span below 2^23
    logic at_span;        // low bits equal to the span
  } near_t;

  function automatic near_t measure(input logic [NEAR_BITS-1:0] delay,
                                    input logic [RANGE_BITS-1:SPAN_LOW] limit,
                                    input logic [RANGE_BITS-1:SPAN_LOW] mask);
    measure.high_clear = delay[NEAR_BITS-1:RANGE_BITS] == '0;
    measure.low_clear  = (delay[RANGE_BITS-1:SPAN_LOW] & mask) == '0;
    measure.at_span    = delay[RANGE_BITS-1:SPAN_LOW] == limit && delay[SPAN_LOW-1:0] == '0;
  endfunction

  // Delay at most 2^23
  function automatic logic within_gap(input logic [NEAR_BITS-1:0] delay);
    return !delay[NEAR_BITS-1] && (!delay[23] || delay[22:0] == '0);
  endfunction

  logic [CHANNELS-1:0] check_channel, fresh;
  near_t               newest_part [CHANNELS];
  near_t               second_part [CHANNELS];
  near_t               ahead_part;
  time_t               last_time, step;
  logic                short_step;

  // Step from the last tag measured, which is the tag ahead when there is one
  assign step       = new_tag.time_ - last_time;
  assign short_step = step[TIME_BITS-1:NEAR_BITS] == '0 && within_gap(step[NEAR_BITS-1:0]);
  assign ahead_part = '{high_clear: step[TIME_BITS-1:RANGE_BITS] == '0,
                        low_clear:  (step[RANGE_BITS-1:SPAN_LOW] & below_span_mask) == '0,
                        at_span:    step[RANGE_BITS-1:SPAN_LOW] == span && step[SPAN_LOW-1:0] == '0};

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic [NEAR_BITS-1:0] to_newest;
      logic [WALK_BITS-1:0] to_second;
      near_t                from_newest, from_second;
      to_newest   = new_tag.time_[NEAR_BITS-1:0] - newest[channel];
      to_second   = new_tag.time_[WALK_BITS-1:0] - second[channel];
      from_newest = measure(to_newest, span, below_span_mask);
      from_second = measure(NEAR_BITS'(to_second), span, below_span_mask);
      newest_part[channel] <= check_channel[channel] ? ahead_part : from_newest;
      second_part[channel] <= check_channel[channel] ? from_newest : from_second;

      // A written channel is fresh, as its newest entry is the last tag
      if (rst)
        fresh[channel] <= 1'b0;
      else if (new_valid)
        fresh[channel] <= short_step && (check_channel[channel] || (fresh[channel] && within_gap(to_newest)));
      else if (check_channel[channel])
        fresh[channel] <= 1'b1;
    end
    if (new_valid) last_time <= new_tag.time_;
    check_valid <= !rst && new_valid;
    check_tag   <= new_tag;
    for (int channel = 0; channel < CHANNELS; channel++)
      check_channel[channel] <= !rst && new_valid && new_tag.channel == 4'(channel);
  end

  // Count entries that a partner stood in for, as the channel state lags one stage
  logic [CHANNELS-1:0] newest_in, second_in;

  function automatic logic near(input logic high_clear, input logic low_clear, input logic at_span);
    return high_clear && (low_clear || at_span);
  endfunction

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      newest_in[channel] = filled[channel] && fresh[channel] && near(newest_part[channel].high_clear,
                                                       newest_part[channel].low_clear,
                                                       newest_part[channel].at_span);
      second_in[channel] = several[channel] && fresh[channel] && near(second_part[channel].high_clear,
                                                      second_part[channel].low_clear,
                                                      second_part[channel].at_span);
    end
  end

  // Check one channel a cycle against the stream bound, in four stages: pick,
  // subtract, test, clear. The bound is taken a cycle late, so that it never
  // passes a tag that has not yet made its requests. A channel written while
  // its check is under way keeps its entries.
  logic [3:0]          sweep, swept, measured_channel;
  time_t               swept_newest, late_bound, measured_delay;
  logic                swept_written, measured_written;
  logic [CHANNELS-1:0] clear_channel;

  // Copy of the newest times for the sweep, written exactly when they are
  time_t newest_copy [CHANNELS];

  always_ff @(posedge clk)
    if (!rst && !epoch && check_valid) newest_copy[check_tag.channel] <= check_tag.time_;

  always_ff @(posedge clk) begin
    if (rst) sweep <= '0;
    else     sweep <= sweep + 1'b1;
    swept            <= sweep;
    late_bound       <= stream_bound;
    swept_newest     <= newest_copy[sweep];
    swept_written    <= check_channel[sweep];
    measured_channel <= swept;
    measured_delay   <= late_bound - swept_newest;
    measured_written <= swept_written || check_channel[swept];
    for (int channel = 0; channel < CHANNELS; channel++)
      clear_channel[channel] <= !rst && measured_channel == 4'(channel) && beyond_gap(measured_delay)
                                && !measured_written && !check_channel[channel];
  end

  // Write the new tag and drop older entries after a long gap. Only the count
  // and the flags are reset, because the rest of a channel's state is read
  // only while filled, fresh or several says that a write has set it.
  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '{default: '0};
      filled  <= '0;
      several <= '0;
    end else if (epoch) begin
      filled  <= '0;
      several <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        logic [INDEX_BITS-1:0] next_written;
        next_written = written[channel] + 1'b1;
        if (check_channel[channel]) begin
          written[channel]      <= next_written;
          newest_index[channel] <= written[channel];
          newest[channel]       <= check_tag.time_[NEAR_BITS-1:0];
          second[channel]       <= newest[channel][WALK_BITS-1:0];
          filled[channel]       <= 1'b1;
          if (!filled[channel] || !fresh[channel]) begin
            several[channel]      <= 1'b0;
            oldest_index[channel] <= written[channel][8:0];
          end else begin
            several[channel] <= 1'b1;
            if (oldest_index[channel] == written[channel][8:0])
              oldest_index[channel] <= next_written[8:0];
          end
        end else if (clear_channel[channel]) begin
          filled[channel]  <= 1'b0;
          several[channel] <= 1'b0;
        end
      end
    end
  end

  // Requests to the partners with an entry in range. A walk reads the newest
  // entry alone unless the second one is in range too.
  logic [CHANNELS-1:0] request_valid;
  walk_t               request [CHANNELS];

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      request_valid[channel] <= !rst && check_valid && partner[channel] && newest_in[channel];
      request[channel].time_   <= check_tag.time_[WALK_BITS-1:0];
      request[channel].channel <= check_tag.channel;
      request[channel].basis   <= check_tag.basis;
      request[channel].enabled <= enabled[channel];
      request[channel].start   <= newest_index[channel];
      request[channel].last    <= second_in[channel] ? oldest_index[channel] : newest_index[channel][8:0];
    end
  end

  // Queues, one a history, served by both walkers of that history
  walk_t                 head       [CHANNELS];
  logic                  head_valid [CHANNELS];
  logic [QUEUE_LOG2:0]   stored     [CHANNELS];
  logic [QUEUE_LOG2:0]   occupancy  [CHANNELS];
  walk_t                 pending       [WALKERS];
  logic [WALKERS-1:0]    pending_valid, fill, take;
  logic [CHANNELS-1:0]   pop;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_queue
    pair_queue #(.DEPTH_LOG2(QUEUE_LOG2)) queue (
      .clk, .rst,
      .push       (request_valid[channel]),
      .push_data  (request[channel]),
      .stored     (stored[channel]),
      .head       (head[channel]),
      .head_valid (head_valid[channel]),
      .pop        (pop[channel]),
      .occupancy  (occupancy[channel])
    );

    // Four requests can be on their way when a tag is taken
    always_ff @(posedge clk)
      crowded[channel] <= greater(8'(stored[channel]), 8'(2**QUEUE_LOG2 - 5))
                          || (request_valid[channel] && stored[channel] == 5'(2**QUEUE_LOG2 - 5));

    // Hand the oldest request to a walker without one waiting, copy 0 first
    assign fill[2 * channel]     = head_valid[channel] && !pending_valid[2 * channel];
    assign fill[2 * channel + 1] = head_valid[channel] && !pending_valid[2 * channel + 1]
                                   && pending_valid[2 * channel];
    assign pop[channel]          = fill[2 * channel] || fill[2 * channel + 1];
  end

  // Raise the high-water mark by one whenever a queue is above it. A queue
  // grows by at most one entry a cycle, so this tracks the maximum exactly,
  // one cycle behind the registered occupancies. After a clear the mark climbs
  // back to the current occupancy by one a cycle.
  logic [QUEUE_LOG2:0] occupancy_seen [CHANNELS];
  logic [CHANNELS-1:0] above_mark;

  always_comb
    for (int channel = 0; channel < CHANNELS; channel++)
      above_mark[channel] = greater(8'(occupancy_seen[channel]), walk_high_water);

  // Copy the occupancies without a reset. The core reset lasts at least three
  // cycles, and the queues are empty after its first.
  always_ff @(posedge clk) begin
    occupancy_seen <= occupancy;
    if (rst || clear_high_water) walk_high_water <= '0;
    else if (above_mark != '0) walk_high_water <= walk_high_water + 1'b1;
  end

  // History writes of the new tag
  logic [8:0]         write_address;
  logic [WALK_BITS:0] write_data;
  assign write_address = written[check_tag.channel][8:0];
  assign write_data    = {check_tag.basis, check_tag.time_[WALK_BITS-1:0]};

  // Waiting request of each walker
  always_ff @(posedge clk) begin
    for (int walker = 0; walker < WALKERS; walker++) begin
      if (rst) pending_valid[walker] <= 1'b0;
      else if (fill[walker]) pending_valid[walker] <= 1'b1;
      else if (take[walker]) pending_valid[walker] <= 1'b0;
      if (fill[walker]) pending[walker] <= head[walker / 2];
    end
  end

  // Walkers, two a history
  result_t             result       [WALKERS];
  logic [WALKERS-1:0]  result_valid, result_pop, overrun, walker_busy;

  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_walker
    pair_walker walker_copy (
      .clk, .rst,
      .write_enable    (check_channel[walker / 2]),
      .write_address,
      .write_data,
      .written         (written[walker / 2]),
      .shift,
      .request         (pending[walker]),
      .request_valid   (pending_valid[walker]),
      .take            (take[walker]),
      .result          (result[walker]),
      .result_valid    (result_valid[walker]),
      .result_pop      (result_pop[walker]),
      .overrun         (overrun[walker]),
      .busy            (walker_busy[walker])
    );
  end

  always_ff @(posedge clk) overrun_pulse <= !rst && |overrun;

  // Split each entry result into its forward and reverse increments
  logic [WALKERS-1:0]  forward_done, granted;
  offer_t              offer [WALKERS];

  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_split
    logic forward_now;
    assign forward_now = result[walker].forward && !forward_done[walker];
    assign offer[walker] = '{channel:     result[walker].channel,
                             basis:       result[walker].basis,
                             entry_basis: result[walker].entry_basis,
                             reverse:     !forward_now,
                             delay:       result[walker].delay};
    assign result_pop[walker] = granted[walker] && !(forward_now && result[walker].reverse);

    always_ff @(posedge clk) begin
      if (rst) forward_done[walker] <= 1'b0;
      else if (granted[walker]) forward_done[walker] <= forward_now && result[walker].reverse;
    end
  end

  // One increment a cycle from each group of sixteen walkers, with its
  // histogram looked up by orientation and its bin formed, then one a bank
  // from the group outputs. Two groups pass three times the highest
  // increment rate, and they share the two ports of one lookup table.
  logic [ORIENT_BITS-1:0] orientation [GROUPS];
  logic [5:0]            number      [GROUPS];
  logic [1:0]            group_bank  [GROUPS];
  increment_t            group_data  [GROUPS];
  logic [GROUPS-1:0]     group_valid, group_ready;
  logic [GROUPS-1:0]     group_busy;
  logic [GROUPS-1:0]     grant_by_bank [BANKS];
  logic [BANKS-1:0]      bank_busy;

  pair_histogram lookup (
    .clk,
    .write             (histogram_write),
    .write_orientation (histogram_orientation),
    .write_number      (histogram_number),
    .orientation,
    .number
  );

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    pair_group #(.GROUP(group), .MEMBERS(MEMBERS)) group_stage (
      .clk, .rst,
      .shift,
      .round_up,
      .orientation (orientation[group]),
      .number      (number[group]),
      .request   (result_valid[MEMBERS * group +: MEMBERS]),
      .offer     (offer[MEMBERS * group +: MEMBERS]),
      .grant     (granted[MEMBERS * group +: MEMBERS]),
      .out_bank  (group_bank[group]),
      .out_data  (group_data[group]),
      .out_valid (group_valid[group]),
      .out_ready (group_ready[group]),
      .busy      (group_busy[group])
    );
  end

  always_comb begin
    group_ready = '0;
    for (int bank = 0; bank < BANKS; bank++) group_ready = group_ready | grant_by_bank[bank];
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [GROUPS-1:0] request_bits;

    for (genvar group = 0; group < GROUPS; group++) begin : g_member
      assign request_bits[group] = group_valid[group] && group_bank[group] == 2'(bank);
    end

    pair_arbiter #(.INPUTS(GROUPS), .WIDTH($bits(increment_t))) bank_arbiter (
      .clk, .rst,
      .request   (request_bits),
      .data      (group_data),
      .grant     (grant_by_bank[bank]),
      .out_data  (inc[bank]),
      .out_valid (inc_valid[bank]),
      .out_ready (inc_ready[bank]),
      .busy      (bank_busy[bank])
    );
  end

  // Idle once no request or increment is left anywhere
  always_comb begin
    idle = !new_valid && !check_valid && request_valid == '0 && pending_valid == '0 && walker_busy == '0 && bank_busy == '0 && group_busy == '0;
    for (int channel = 0; channel < CHANNELS; channel++) idle = idle && occupancy[channel] == 0;
  end

endmodule
