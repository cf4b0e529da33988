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
  output logic        idle
);

  localparam int QUEUE_LOG2 = 4;
  localparam int WALKERS    = 2 * CHANNELS;
  localparam int GROUPS     = WALKERS / 8;

  // Range from the bin shift. Shifts above 12 act as 12, because the
  // history invalidation gap of 2^23 covers twice the span only up to there.
  logic [3:0]             shift;
  logic [RANGE_BITS-1:0] span, below_span_mask, round_up;

  always_ff @(posedge clk) begin
    shift           <= bin_shift > 4'(BIN_SHIFT_MAX) ? 4'(BIN_SHIFT_MAX) : bin_shift;
    span            <= RANGE_BITS'(1024) << shift;
    below_span_mask <= ~((RANGE_BITS'(1024) << shift) - 1'b1);
    round_up        <= RANGE_BITS'((24'd1 << shift) - 1'b1);
  end

  // Selection table
  selection_t  selection [CHANNELS];
  logic [15:0] probe_partners;
  logic        table_ready;
  logic        new_valid, check_valid;
  tag_t        new_tag, check_tag;

  pair_select select (
    .clk, .rst, .key,
    .channel        (check_tag.channel),
    .basis          (check_tag.basis),
    .selection,
    .probe_channel  (tag.channel),
    .probe_partners,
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

  // Channel state: entries written, valid entries, newest two times
  logic [INDEX_BITS-1:0]       written [CHANNELS];
  logic [ENTRY_COUNT_BITS-1:0] count   [CHANNELS];
  time_t                       newest  [CHANNELS];
  time_t                       second  [CHANNELS];

  function automatic logic beyond_gap(input time_t delay);
    return !delay[TIME_BITS-1] && (delay[TIME_BITS-2:24] != '0 || (delay[23] && delay[22:0] != '0));
  endfunction

  // Measure the new tag against the newest two entries of every channel. The
  // tag one stage ahead has not updated its channel yet, so its results stand
  // in, chosen after the subtracts to keep them free of the bypass. Range and
  // gap tests are split into parts registered behind the subtracts.
  typedef struct packed {
    logic high_clear;     // delay below 2^23
    logic low_clear;      // no bits at or above the span below 2^23
    logic at_span;        // low bits equal to the span
    logic after;          // delay positive in the modular sense
    logic gap_high;       // delay at least 2^24
    logic gap_mid;        // delay above 2^23 and below 2^24
  } near_t;

  function automatic near_t measure(input time_t delay, input logic [RANGE_BITS-1:0] limit,
                                    input logic [RANGE_BITS-1:0] mask);
    measure.high_clear = delay[TIME_BITS-1:RANGE_BITS] == '0;
    measure.low_clear  = (delay[RANGE_BITS-1:0] & mask) == '0;
    measure.at_span    = delay[RANGE_BITS-1:0] == limit;
    measure.after      = !delay[TIME_BITS-1];
    measure.gap_high   = delay[TIME_BITS-2:24] != '0;
    measure.gap_mid    = delay[23] && delay[22:0] != '0;
  endfunction

  logic [CHANNELS-1:0] check_channel;
  near_t               newest_part [CHANNELS];
  near_t               second_part [CHANNELS];
  near_t               ahead_part;

  always_comb ahead_part = measure(new_tag.time_ - check_tag.time_, span, below_span_mask);

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      near_t from_newest, from_second;
      from_newest = measure(new_tag.time_ - newest[channel], span, below_span_mask);
      from_second = measure(new_tag.time_ - second[channel], span, below_span_mask);
      newest_part[channel] <= check_channel[channel] ? ahead_part : from_newest;
      second_part[channel] <= check_channel[channel] ? from_newest : from_second;
    end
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
      newest_in[channel] = count[channel] != 0 && near(newest_part[channel].high_clear,
                                                       newest_part[channel].low_clear,
                                                       newest_part[channel].at_span);
      second_in[channel] = count[channel] > 1 && near(second_part[channel].high_clear,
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

  always_ff @(posedge clk) begin
    if (rst) sweep <= '0;
    else     sweep <= sweep + 1'b1;
    swept            <= sweep;
    late_bound       <= stream_bound;
    swept_newest     <= newest[sweep];
    swept_written    <= check_channel[sweep];
    measured_channel <= swept;
    measured_delay   <= late_bound - swept_newest;
    measured_written <= swept_written || check_channel[swept];
    for (int channel = 0; channel < CHANNELS; channel++)
      clear_channel[channel] <= !rst && measured_channel == 4'(channel) && beyond_gap(measured_delay)
                                && !measured_written && !check_channel[channel];
  end

  // Write the new tag and drop older entries after a long gap
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        written[channel] <= '0;
        count[channel]   <= '0;
        newest[channel]  <= '0;
        second[channel]  <= '0;
      end
    end else if (epoch) begin
      for (int channel = 0; channel < CHANNELS; channel++) count[channel] <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        logic gap;
        gap = newest_part[channel].after && (newest_part[channel].gap_high || newest_part[channel].gap_mid);
        if (check_channel[channel]) begin
          written[channel] <= written[channel] + 1'b1;
          newest[channel]  <= check_tag.time_;
          second[channel]  <= newest[channel];
          if (gap || count[channel] == 0)
            count[channel] <= 10'd1;
          else if (count[channel] != 10'(HISTORY_DEPTH))
            count[channel] <= count[channel] + 1'b1;
        end else if (clear_channel[channel]) begin
          count[channel] <= '0;
        end
      end
    end
  end

  // Requests to the partners with an entry in range
  logic [CHANNELS-1:0] request_valid;
  walk_t               request [CHANNELS];

  always_ff @(posedge clk) begin
    for (int partner = 0; partner < CHANNELS; partner++) begin
      request_valid[partner] <= !rst && check_valid && selection[partner].partner && newest_in[partner];
      request[partner].time_    <= check_tag.time_[WALK_BITS-1:0];
      request[partner].forward0 <= selection[partner].forward0;
      request[partner].forward1 <= selection[partner].forward1;
      request[partner].reverse0 <= selection[partner].reverse0;
      request[partner].reverse1 <= selection[partner].reverse1;
      request[partner].start    <= written[partner] - 1'b1;
      request[partner].limit    <= second_in[partner] ? count[partner] : 10'd1;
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
      crowded[channel] <= stored[channel] + 5'(request_valid[channel]) > 5'(2**QUEUE_LOG2 - 5);

    // Hand the oldest request to a walker without one waiting, copy 0 first
    assign fill[2 * channel]     = head_valid[channel] && !pending_valid[2 * channel];
    assign fill[2 * channel + 1] = head_valid[channel] && !pending_valid[2 * channel + 1]
                                   && pending_valid[2 * channel];
    assign pop[channel]          = fill[2 * channel] || fill[2 * channel + 1];
  end

  // Raise the high-water mark by one whenever a queue is above it. A queue
  // grows by at most one entry a cycle, so this tracks the maximum exactly,
  // one cycle behind the registered occupancies.
  logic [QUEUE_LOG2:0] occupancy_seen [CHANNELS];
  logic [CHANNELS-1:0] above_mark;

  always_comb
    for (int channel = 0; channel < CHANNELS; channel++)
      above_mark[channel] = 8'(occupancy_seen[channel]) > walk_high_water;

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy_seen  <= '{default: '0};
      walk_high_water <= '0;
    end else begin
      occupancy_seen <= occupancy;
      if (above_mark != '0) walk_high_water <= walk_high_water + 1'b1;
    end
  end

  // History writes of the new tag
  logic [8:0]  write_address;
  logic [35:0] write_data;
  assign write_address = written[check_tag.channel][8:0];
  assign write_data    = {check_tag.basis, check_tag.time_[SPAN_BITS-1:0]};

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
      .span,
      .below_span_mask,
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
  pending_t            offer      [WALKERS];
  logic [1:0]          offer_bank [WALKERS];

  for (genvar walker = 0; walker < WALKERS; walker++) begin : g_split
    logic forward_now;
    assign forward_now = result[walker].forward.valid && !forward_done[walker];
    assign offer[walker] = '{local_:  forward_now ? result[walker].forward.local_ : result[walker].reverse.local_,
                             reverse: !forward_now,
                             delay:   result[walker].delay};
    assign offer_bank[walker] = forward_now ? result[walker].forward.bank : result[walker].reverse.bank;
    assign result_pop[walker] = granted[walker] && !(forward_now && result[walker].reverse.valid);

    always_ff @(posedge clk) begin
      if (rst) forward_done[walker] <= 1'b0;
      else if (granted[walker]) forward_done[walker] <= forward_now && result[walker].reverse.valid;
    end
  end

  // One increment a cycle from each group of eight walkers, then one a bank
  // from the group outputs
  localparam int OFFER_BITS = $bits(pending_t) + 2;

  logic [WALKERS-1:0]    group_grant;
  logic [OFFER_BITS-1:0] group_data  [GROUPS];
  logic [GROUPS-1:0]     group_valid, group_ready;
  logic [GROUPS-1:0]     group_busy;
  logic [GROUPS-1:0]     grant_by_bank [BANKS];
  logic [BANKS-1:0]      bin_busy;

  assign granted = group_grant;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [OFFER_BITS-1:0] data [8];
    for (genvar member = 0; member < 8; member++) begin : g_member
      assign data[member] = {offer_bank[8 * group + member], offer[8 * group + member]};
    end

    pair_arbiter #(.INPUTS(8), .WIDTH(OFFER_BITS), .REGISTERED(1'b1)) group_arbiter (
      .clk, .rst,
      .request   (result_valid[8 * group +: 8]),
      .data,
      .grant     (group_grant[8 * group +: 8]),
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
    logic [GROUPS-1:0]      request_bits;
    logic [$bits(pending_t)-1:0] data [GROUPS];
    logic [$bits(pending_t)-1:0] bank_data;
    logic                   bank_valid, bank_ready;
    logic                   bank_arbiter_busy, stage_busy;

    for (genvar group = 0; group < GROUPS; group++) begin : g_member
      assign request_bits[group] = group_valid[group] && group_data[group][OFFER_BITS-1 -: 2] == 2'(bank);
      assign data[group]         = group_data[group][$bits(pending_t)-1:0];
    end

    pair_arbiter #(.INPUTS(GROUPS), .WIDTH($bits(pending_t))) bank_arbiter (
      .clk, .rst,
      .request   (request_bits),
      .data,
      .grant     (grant_by_bank[bank]),
      .out_data  (bank_data),
      .out_valid (bank_valid),
      .out_ready (bank_ready),
      .busy      (bank_arbiter_busy)
    );

    pair_bin bin_stage (
      .clk, .rst,
      .shift,
      .round_up,
      .pending       (pending_t'(bank_data)),
      .pending_valid (bank_valid),
      .pending_ready (bank_ready),
      .inc           (inc[bank]),
      .inc_valid     (inc_valid[bank]),
      .inc_ready     (inc_ready[bank]),
      .busy          (stage_busy)
    );
    assign bin_busy[bank] = stage_busy || bank_arbiter_busy;
  end

  // Idle once no request or increment is left anywhere
  always_comb begin
    idle = !new_valid && !check_valid && request_valid == '0 && pending_valid == '0 && walker_busy == '0 && bin_busy == '0 && group_busy == '0;
    for (int channel = 0; channel < CHANNELS; channel++) idle = idle && occupancy[channel] == 0;
  end

endmodule
