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

  localparam int WALKERS = 2 * CHANNELS;
  localparam int GROUPS  = WALKERS / 4;
  localparam int COPIES  = 16;         // copies of lower and gap, one a channel
  localparam int RINGS   = 2 * CHANNELS;

  // Range from the bin shift. Shifts above 12 act as 12, because the
  // history invalidation gap of 2^23 covers twice the span only up to there.
  logic [3:0]           shift;
  logic [NEAR_BITS-1:0] span;

  always_ff @(posedge clk) begin
    shift <= bin_shift > 4'(BIN_SHIFT_MAX) ? 4'(BIN_SHIFT_MAX) : bin_shift;
    span  <= NEAR_BITS'(1) << (5'd10 + 5'(shift));
  end

  // Selection table
  enabled_t               enabled [CHANNELS];
  logic [1:0]             used    [CHANNELS];
  logic                   table_ready;
  logic                   histogram_write;
  logic [ORIENT_BITS-1:0] histogram_orientation;
  logic [5:0]             histogram_number;
  logic [3:0]             measure_channel;
  logic                   measure_basis;

  pair_select select (
    .clk, .rst, .key,
    .channel        (measure_channel),
    .basis          (measure_basis),
    .enabled,
    .used,
    .histogram_write,
    .histogram_orientation,
    .histogram_number,
    .ready          (table_ready)
  );

  // Keep a ring for each basis of a channel only when keys use both. A tag
  // of a basis that no key uses on its channel can never pair, so with one
  // basis keyed the channel keeps only that basis in a ring of 512.
  logic [CHANNELS-1:0] split, kept;

  always_ff @(posedge clk)
    for (int channel = 0; channel < CHANNELS; channel++) begin
      split[channel] <= used[channel] == 2'b11;
      kept[channel]  <= used[channel] == 2'b10;
    end

  function automatic logic stores(input logic [CHANNELS-1:0] split_of, input logic [CHANNELS-1:0] kept_of,
                                  input logic [3:0] channel, input logic basis);
    return split_of[channel] || kept_of[channel] == basis;
  endfunction

  // Input buffer of two tags, so that tag_ready comes from a register
  tag_t       slot [2];
  logic       slot_write, slot_read, ready_next, accept, advance, blocked;
  logic [1:0] held, next_held;

  assign accept     = tag_valid && tag_ready;
  assign advance    = held != '0 && !blocked && table_ready;
  assign next_held  = held + 2'(accept) - 2'(advance);
  assign ready_next = table_ready && next_held != 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      held       <= '0;
      slot_write <= 1'b0;
      slot_read  <= 1'b0;
    end else begin
      held <= next_held;
      if (accept) slot_write <= !slot_write;
      if (advance) slot_read <= !slot_read;
    end
    if (accept) slot[slot_write] <= tag;
  end

  logic ready_q;

  always_ff @(posedge clk) ready_q <= !rst && ready_next;

  assign tag_ready = ready_q && !rst;

  // Prepare: bounds of the range and of the gap, and the step from the last tag
  logic                 new_valid;
  tag_t                 new_tag;
  logic [CHANNELS-1:0]  new_channel;
  time_t                last_time, new_step;

  always_ff @(posedge clk) begin
    new_valid   <= !rst && advance;
    new_tag     <= slot[slot_read];
    new_channel <= CHANNELS'(1) << slot[slot_read].channel;
    new_step    <= slot[slot_read].time_ - (new_valid ? new_tag.time_ : last_time);
    if (new_valid) last_time <= new_tag.time_;
  end

  // Measure: four sign tests a ring
  logic                 measure_valid;
  tag_t                 measure_tag;
  logic [CHANNELS-1:0]  measure_one_hot;
  logic [RINGS-1:0]     measure_ring;
  logic                 step_high_clear, step_low_clear, step_bit, measure_short;
  logic [NEAR_BITS-1:0] measure_lower [COPIES];
  logic [NEAR_BITS-1:0] measure_gap   [COPIES];
  logic [WALK_BITS-1:0] decide_lower  [COPIES];
  logic [4:0]           decide_source [COPIES];

  always_ff @(posedge clk) begin
    measure_valid   <= !rst && new_valid;
    measure_tag     <= new_tag;
    measure_one_hot <= new_channel;
    for (int ring = 0; ring < RINGS; ring++)
      measure_ring[ring] <= !rst && new_valid && new_channel[ring / 2] && new_tag.basis == ring[0]
                            && stores(split, kept, 4'(ring / 2), ring[0]);
    step_high_clear <= new_step[TIME_BITS-1:24] == '0;
    step_bit        <= new_step[23];
    step_low_clear  <= new_step[22:0] == '0;
  end

  // Step from the last tag within [0, 2^23]
  assign measure_short = step_high_clear && (!step_bit || step_low_clear);

  // Subtract lower and gap once, and keep a copy of each for every channel,
  // as one register would drive 112 compares. The keep stops synthesis
  // merging the copies.
  logic [NEAR_BITS-1:0] new_lower, new_gap;

  assign new_lower = new_tag.time_[NEAR_BITS-1:0] - span;
  assign new_gap   = {new_tag.time_[NEAR_BITS-1:23] - 2'd1, new_tag.time_[22:0]};

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *) always_ff @(posedge clk) begin
      measure_lower[copy] <= new_lower;
      measure_gap[copy]   <= new_gap;
    end

    (* keep *) always_ff @(posedge clk) decide_lower[copy] <= measure_lower[copy][WALK_BITS-1:0];

    (* keep *) always_ff @(posedge clk) decide_source[copy] <= {measure_tag.channel, measure_tag.basis};
  end

  assign measure_channel = measure_tag.channel;
  assign measure_basis   = measure_tag.basis;

  // Newest three times of each ring, written as the tag leaves the measure
  // stage, so that a tag is always measured against every earlier tag
  logic [NEAR_BITS-1:0] newest [RINGS];
  logic [WALK_BITS-1:0] second [RINGS];
  logic [WALK_BITS-1:0] third  [RINGS];

  always_ff @(posedge clk)
    for (int ring = 0; ring < RINGS; ring++)
      if (measure_ring[ring]) begin
        newest[ring] <= measure_tag.time_[NEAR_BITS-1:0];
        second[ring] <= newest[ring][WALK_BITS-1:0];
        third[ring]  <= second[ring];
      end

  // A fresh ring's newest entry lies within 2^23 of the last tag, so with a
  // short step its delay lies in [0, 2^24] and 25 bits give each test exactly.
  // The second and third tests matter only while the entry before is in
  // range, and consecutive entries of a ring lie within 2^23 of each other.
  logic                 decide_valid;
  tag_t                 decide_tag;
  logic [RINGS-1:0]     near_newest, near_second, near_third, within_gap;
  enabled_t             decide_enabled [CHANNELS];

  always_ff @(posedge clk) begin
    decide_valid   <= !rst && measure_valid;
    decide_tag     <= measure_tag;
    decide_enabled <= enabled;
    for (int ring = 0; ring < RINGS; ring++) begin
      logic [NEAR_BITS-1:0] to_newest, to_gap;
      logic [WALK_BITS-1:0] to_second, to_third;
      to_newest         = newest[ring] - measure_lower[ring / 2];
      to_gap            = newest[ring] - measure_gap[ring / 2];
      to_second         = second[ring] - measure_lower[ring / 2][WALK_BITS-1:0];
      to_third          = third[ring] - measure_lower[ring / 2][WALK_BITS-1:0];
      near_newest[ring] <= !to_newest[NEAR_BITS-1];
      within_gap[ring]  <= !to_gap[NEAR_BITS-1];
      near_second[ring] <= !to_second[WALK_BITS-1];
      near_third[ring]  <= !to_third[WALK_BITS-1];
    end
  end

  // Give each channel its own copy of the controls of the decide stage, as
  // each drives the state of two rings and a request
  logic [CHANNELS-1:0] decide_live, decide_short, decide_write, decide_wipe;
  logic [RINGS-1:0]    ring_write;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_control
    (* keep *) always_ff @(posedge clk) begin
      decide_live[channel]  <= !rst && measure_valid;
      decide_short[channel] <= measure_short;
      decide_write[channel] <= !rst && measure_valid && measure_one_hot[channel];
      decide_wipe[channel]  <= epoch || !table_ready;
      for (int entry_basis = 0; entry_basis < 2; entry_basis++)
        ring_write[2 * channel + entry_basis] <= !rst && measure_ring[2 * channel + entry_basis];
    end
  end

  // Ring state: newest index, valid entries behind the newest and whether
  // they fill the ring, at least one, two and three valid entries, and fresh.
  // The newest index starts at all ones, so the first write takes index 0.
  // The other counts are not reset, because they are read only while a flag
  // says that a write has set them.
  logic [INDEX_BITS-1:0] newest_index [RINGS];
  logic [RING_BITS-1:0]  behind       [RINGS];
  logic [RINGS-1:0]      full;
  logic [RINGS-1:0]      filled, several, deep, fresh;
  logic [CHANNELS-1:0]   clear_channel;

  always_ff @(posedge clk) begin
    for (int ring = 0; ring < RINGS; ring++) begin
      logic written_now, continues;
      written_now = ring_write[ring];
      continues   = filled[ring] && fresh[ring] && decide_short[ring / 2] && within_gap[ring];
      if (rst) begin
        newest_index[ring] <= '1;
        filled[ring]  <= 1'b0;
        several[ring] <= 1'b0;
        deep[ring]    <= 1'b0;
        fresh[ring]   <= 1'b0;
      end else begin
        if (written_now) begin
          newest_index[ring] <= newest_index[ring] + 1'b1;
          filled[ring]       <= 1'b1;
          several[ring]      <= continues;
          deep[ring]         <= continues && several[ring];
          fresh[ring]        <= 1'b1;
          if (!continues) begin
            behind[ring] <= '0;
            full[ring]   <= 1'b0;
          end else if (!full[ring]) begin
            behind[ring] <= behind[ring] + 1'b1;
            full[ring]   <= behind[ring] == (split[ring / 2] ? RING_BITS'(254) : RING_BITS'(510));
          end
        end else if (decide_live[ring / 2]) begin
          fresh[ring] <= decide_short[ring / 2] && fresh[ring] && within_gap[ring];
        end

        // A channel written while its sweep check is under way keeps its
        // entries. A rebuild of the table can change the rings, so it empties them.
        if (decide_wipe[ring / 2] || (clear_channel[ring / 2] && !decide_write[ring / 2])) begin
          filled[ring]  <= 1'b0;
          several[ring] <= 1'b0;
          deep[ring]    <= 1'b0;
        end
      end
    end
  end

  // Walk requests, one a partner with a ring in range. A walk of the newest
  // entry alone, or of the newest two, has its length known here.
  logic  request_valid [CHANNELS];
  walk_t request       [CHANNELS];

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic [1:0] walk;
      walk_t      next;
      next.lower   = decide_lower[channel];
      {next.channel, next.basis} = decide_source[channel];
      next.enabled = decide_enabled[channel];
      for (int entry_basis = 0; entry_basis < 2; entry_basis++) begin
        logic [4:0] ring;
        logic       second_in, third_in, orientation;
        ring        = 5'(2 * channel + entry_basis);
        orientation = entry_basis == 0 ? decide_enabled[channel].forward0 || decide_enabled[channel].reverse0
                                       : decide_enabled[channel].forward1 || decide_enabled[channel].reverse1;
        walk[entry_basis] = orientation && filled[ring] && fresh[ring] && decide_short[channel] && near_newest[ring];
        second_in   = several[ring] && near_second[ring];
        third_in    = deep[ring] && near_third[ring];
        next.ring[entry_basis].walk   = walk[entry_basis];
        next.ring[entry_basis].start  = newest_index[ring];
        next.ring[entry_basis].single = !second_in;
        next.ring[entry_basis].extra  = !second_in ? RING_BITS'(0)
                                      : !third_in ? RING_BITS'(1)
                                      : behind[ring];
      end
      request_valid[channel] <= !rst && decide_live[channel] && walk != '0;
      request[channel]       <= next;
    end
  end

  // History writes, one register here and one beside each history
  logic [CHANNELS-1:0]  write_channel;
  logic                 write_basis;
  logic [WALK_BITS-1:0] write_time;

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++)
      write_channel[channel] <= !rst && (ring_write[2 * channel] || ring_write[2 * channel + 1]);
    write_basis   <= decide_tag.basis;
    write_time    <= decide_tag.time_[WALK_BITS-1:0];
  end

  // Check one channel a cycle against the sweep bound, in five stages: pick,
  // subtract, two steps of test, clear. The bound is the stream bound while no tag waits
  // before the decide stage, else the time of the tag decided last, so it
  // never passes a tag that has not yet made its requests.
  time_t               sweep_bound;
  logic [3:0]          sweep, swept, measured_channel;
  time_t               swept_newest, swept_bound, measured_delay;
  logic                swept_written, measured_written, tested_written;
  logic [3:0]          tested_channel;
  logic                tested_sign, tested_high, tested_bit, tested_low;
  time_t               newest_copy [CHANNELS];
  logic                front_empty;

  assign front_empty = held == '0 && !new_valid && !measure_valid;

  always_ff @(posedge clk) begin
    if (front_empty) sweep_bound <= stream_bound;
    else if (decide_valid) sweep_bound <= decide_tag.time_;
  end

  always_ff @(posedge clk)
    if (!rst && !epoch && decide_valid) newest_copy[decide_tag.channel] <= decide_tag.time_;

  always_ff @(posedge clk) begin
    if (rst) sweep <= '0;
    else     sweep <= sweep + 1'b1;
    swept            <= sweep;
    swept_bound      <= sweep_bound;
    swept_newest     <= newest_copy[sweep];
    swept_written    <= decide_write[sweep];
    measured_channel <= swept;
    measured_delay   <= swept_bound - swept_newest;
    measured_written <= swept_written || decide_write[swept];
    tested_channel   <= measured_channel;
    tested_sign      <= measured_delay[TIME_BITS-1];
    tested_high      <= measured_delay[TIME_BITS-2:24] != '0;
    tested_bit       <= measured_delay[23];
    tested_low       <= measured_delay[22:0] != '0;
    tested_written   <= measured_written || decide_write[measured_channel];
    for (int channel = 0; channel < CHANNELS; channel++)
      clear_channel[channel] <= !rst && tested_channel == 4'(channel) && !tested_sign
                                && (tested_high || (tested_bit && tested_low))
                                && !tested_written && !decide_write[channel];
  end

  // Histories, each with its queue and two walkers
  result_t              result       [WALKERS];
  logic [WALKERS-1:0]   result_valid, walker_credit;
  logic [CHANNELS-1:0]  crowded, history_overrun, history_busy;
  logic [4:0]           occupancy [CHANNELS];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_history
    pair_history history (
      .clk, .rst,
      .split        (split[channel]),
      .write_enable (write_channel[channel]),
      .write_basis,
      .write_time,
      .push         (request_valid[channel]),
      .request      (request[channel]),
      .crowded      (crowded[channel]),
      .occupancy    (occupancy[channel]),
      .result       (result[2 * channel +: 2]),
      .result_valid (result_valid[2 * channel +: 2]),
      .credit       (walker_credit[2 * channel +: 2]),
      .overrun      (history_overrun[channel]),
      .busy         (history_busy[channel])
    );
  end

  // Hold the input while any walk queue is crowded
  always_ff @(posedge clk) blocked <= !rst && crowded != '0;

  // First arbiters, four walkers each
  offer_t              gathered       [GROUPS];
  logic [GROUPS-1:0]   gathered_valid, gather_credit, gather_busy;

  for (genvar group = 0; group < GROUPS; group++) begin : g_gather
    pair_gather #(.FIRST_CHANNEL(2 * group)) gather (
      .clk, .rst,
      .result       (result[4 * group +: 4]),
      .result_valid (result_valid[4 * group +: 4]),
      .credit       (walker_credit[4 * group +: 4]),
      .offer        (gathered[group]),
      .offer_valid  (gathered_valid[group]),
      .credit_in    (gather_credit[group]),
      .busy         (gather_busy[group])
    );
  end

  // Second arbiters, four first arbiters each, and the last one
  logic [$bits(offer_t)-1:0] middle_in [2][4];
  logic [$bits(offer_t)-1:0] middle    [2];
  logic [1:0]                middle_valid, middle_credit, middle_busy;
  logic [$bits(offer_t)-1:0] last_offer;
  logic                      last_valid, last_busy, lookup_room, lookup_busy;

  for (genvar half = 0; half < 2; half++) begin : g_middle
    logic [1:0] unused_input;
    logic       unused_reverse;

    always_comb
      for (int index = 0; index < 4; index++) middle_in[half][index] = gathered[4 * half + index];

    pair_arbiter #(.INPUTS(4), .WIDTH($bits(offer_t)), .CREDITS(BUFFER_DEPTH)) arbiter (
      .clk, .rst,
      .push        (gathered_valid[4 * half +: 4]),
      .push_data   (middle_in[half]),
      .credit      (gather_credit[4 * half +: 4]),
      .out_valid   (middle_valid[half]),
      .out_data    (middle[half]),
      .out_input   (unused_input),
      .out_reverse (unused_reverse),
      .credit_in   (middle_credit[half]),
      .room        (1'b1),
      .busy        (middle_busy[half])
    );
  end

  logic unused_last_input, unused_last_reverse;

  pair_arbiter #(.INPUTS(2), .WIDTH($bits(offer_t)), .CREDITS(0)) last (
    .clk, .rst,
    .push        (middle_valid),
    .push_data   (middle),
    .credit      (middle_credit),
    .out_valid   (last_valid),
    .out_data    (last_offer),
    .out_input   (unused_last_input),
    .out_reverse (unused_last_reverse),
    .credit_in   (1'b0),
    .room        (lookup_room),
    .busy        (last_busy)
  );

  // Histogram, bin and bank outputs
  pair_lookup lookup (
    .clk, .rst, .shift,
    .write             (histogram_write),
    .write_orientation (histogram_orientation),
    .write_number      (histogram_number),
    .offer             (last_offer),
    .offer_valid       (last_valid),
    .room              (lookup_room),
    .inc, .inc_valid, .inc_ready,
    .busy              (lookup_busy)
  );

  // Count each cycle with an overrun once
  logic [3:0] overrun_part;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) overrun_part[part] <= !rst && history_overrun[4 * part +: 4] != '0;
    overrun_pulse <= !rst && overrun_part != '0;
  end

  // Raise the mark to the largest occupancy, found by a registered tree of
  // maxima. A queue moves by one entry a cycle at most, so the mark follows
  // the maximum exactly, a few cycles late. A clear also empties the tree.
  logic [4:0] level1 [8];
  logic [4:0] level2 [4];
  logic [4:0] level3 [2];
  logic [4:0] largest;

  function automatic logic [4:0] larger(input logic [4:0] left, input logic [4:0] right);
    return greater(8'(left), 8'(right)) ? left : right;
  endfunction

  always_ff @(posedge clk) begin
    if (rst || clear_high_water) begin
      level1          <= '{default: '0};
      level2          <= '{default: '0};
      level3          <= '{default: '0};
      largest         <= '0;
      walk_high_water <= '0;
    end else begin
      for (int index = 0; index < 8; index++) level1[index] <= larger(occupancy[2 * index], occupancy[2 * index + 1]);
      for (int index = 0; index < 4; index++) level2[index] <= larger(level1[2 * index], level1[2 * index + 1]);
      for (int index = 0; index < 2; index++) level3[index] <= larger(level2[2 * index], level2[2 * index + 1]);
      largest <= larger(level3[0], level3[1]);
      if (8'(largest) > walk_high_water) walk_high_water <= 8'(largest);
    end
  end

  // Idle once nothing is in the first stages and nothing was anywhere three
  // cycles ago. An item moves one stage a cycle, so it is always seen.
  logic [5:0]          busy_part;
  logic                busy_late;
  logic [CHANNELS-1:0] history_held;
  logic [GROUPS-1:0]   gather_held;
  logic                tail_held;
  logic       request_any;

  always_comb begin
    request_any = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) request_any = request_any || request_valid[channel];
  end

  always_ff @(posedge clk) begin
    busy_part[0] <= measure_valid || decide_valid || request_any || write_channel != '0;
    history_held <= history_busy;
    busy_part[1] <= history_held[7:0] != '0;
    busy_part[2] <= history_held[15:8] != '0;
    gather_held  <= gather_busy;
    tail_held    <= middle_busy != '0 || last_busy || lookup_busy;
    busy_part[3] <= gather_held != '0;
    busy_part[4] <= tail_held;
    busy_part[5] <= held != '0 || new_valid;
    busy_late    <= busy_part != '0;
  end

  assign idle = held == '0 && !new_valid && !measure_valid && !busy_late;

endmodule
