// Channel calibration and delay

module channel_unit
  import sheave_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         flush,
  input  logic                         beat_valid,
  input  logic                         beat_tag,
  input  raw_tag_t                     beat_raw,
  input  logic [COARSE_BITS-1:0]       beat_watermark,
  input  logic                         beat_joined,
  output logic                         tag_ready,
  input  logic signed [DELAY_BITS-1:0] delay,
  input  logic                         delay_write,
  input  logic                         cal_restart,
  input  logic                         clear_counters,
  input  logic [COARSE_BITS-1:0]       g_coarse,
  input  logic [15:0]                  latency_bound,
  output chan_tag_t                    head,
  output logic                         head_valid,
  input  logic                         head_ready,
  output time_t                        bound,
  output logic [31:0]                  tags,
  output logic [31:0]                  tables
);

  localparam int COUNT_BITS_HERE = CAL_WINDOW_LOG2 + 1;
  localparam int FIFO_LOG2       = 6;

  typedef enum logic [1:0] {
    OP_NONE  = 2'd0,
    OP_COUNT = 2'd1,
    OP_BUILD = 2'd2,
    OP_ZERO  = 2'd3
  } count_op_t;

  typedef logic [CODE_BITS:0]         count_address_t;
  typedef logic [COUNT_BITS_HERE-1:0] count_t;

  // Register the incoming beat
  logic                   s0_valid;
  logic                   s0_tag;
  logic                   s0_own;
  raw_tag_t               s0_raw;
  logic [COARSE_BITS-1:0] s0_watermark;
  logic                   s0_joined;

  always_ff @(posedge clk) begin
    s0_valid     <= beat_valid && !flush && !rst;
    s0_tag       <= beat_tag;
    s0_own       <= beat_valid && beat_tag && !flush && !rst;
    s0_raw       <= beat_raw;
    s0_watermark <= beat_watermark;
    s0_joined    <= beat_joined;
  end

  // Number the tag and pick its table
  logic                   clearing;
  logic                   clear_hold;
  logic                   building;
  logic [CODE_BITS:0]     sweep_address;
  logic                   count_half;
  logic [CAL_WINDOW_LOG2-1:0] window_position;
  logic                   linear;
  logic                   active_bank;
  logic                   table_pending;
  logic                   table_done;
  logic                   restart;
  logic [1:0]             restart_delay;
  logic                   s0_counted;
  logic                   swap;
  logic                   window_end;
  logic                   at_window_last;
  logic                   at_swap_position;
  logic                   swap_armed;
  logic                   guard_passed;

  // Count tags in the window with an LFSR, which needs no carry chain
  // Its period is one short of the window, so it restarts from zero at each
  // window end. Position 65534 is the state before zero.
  function automatic logic [15:0] window_step(input logic [15:0] state);
    return {state[14:0], !(state[15] ^ state[14] ^ state[12] ^ state[3])};
  endfunction

  function automatic logic [15:0] window_state(input int steps);
    logic [15:0] state;
    state = '0;
    for (int i = 0; i < steps; i++) state = window_step(state);
    return state;
  endfunction

  localparam logic [15:0] WINDOW_LAST_STATE = 16'h8000;
  localparam logic [15:0] WINDOW_SWAP_STATE = window_state(CAL_SWAP_DELAY - 1);

  // A build that is still running after 512 tags of the new window holds
  // back the tags, so that it ends well before the swap at 1024, and so does
  // the clear of the second half after a restart, which must end before the
  // first window does. The board unit sends at most one tag every second
  // cycle, so in the correlator either ends after at most 256 tags and the
  // guard never acts.
  localparam int          GUARD_TAGS         = 512;
  localparam logic [15:0] WINDOW_GUARD_STATE = window_state(GUARD_TAGS - 1);

  if (CAL_WINDOW_LOG2 != 16 || window_step(WINDOW_LAST_STATE) != '0) begin : gen_window_check
    $error("channel_unit: the window LFSR needs a 2^16 window");
  end

  // Delay a calibration restart until the two tags that the board unit may
  // already have sent have been numbered, so that every tag taken before the
  // restart belongs to the old count and every later one to the new count.
  always_ff @(posedge clk)
    if (rst) restart_delay <= '0;
    else restart_delay <= {restart_delay[0], cal_restart};

  assign restart    = rst || restart_delay[1];
  assign s0_counted = s0_own && !clear_hold;
  assign swap       = s0_own && swap_armed;
  assign window_end = s0_counted && at_window_last;

  // Arm the swap a cycle ahead
  // A table is pending only after a window has ended, which cannot happen
  // while the counts are cleared, so the swap takes only the tag and one
  // register. This keeps the bank select one LUT from the table RAM.
  always_ff @(posedge clk)
    if (restart) swap_armed <= 1'b0;
    else swap_armed <= !swap && (table_done || table_pending)
                    && (s0_counted ? window_position == WINDOW_SWAP_STATE : at_swap_position);

`ifndef SYNTHESIS
  // Check the armed swap against the state it stands for, once reset
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (rst) reset_seen <= 1'b1;

  always_ff @(posedge clk)
    if (reset_seen && !rst && (swap_armed != (table_pending && at_swap_position) || (table_pending && clearing)))
      $fatal(1, "channel_unit %m: swap armed %0d with table pending %0d, swap position %0d, clearing %0d",
             swap_armed, table_pending, at_swap_position, clearing);
`endif

  count_op_t      c0_op;
  count_address_t c0_address;

  // Clear and build never overlap, so they share one address counter
  // A counted tag takes the read port first and the build takes the cycles
  // left over. The build reads the finished half while new counts go to the
  // other half, so the two never meet on one address.
  // A restart clears the half of the first window while the tags are held
  // back, 256 cycles, and then the other half in the cycles that no tag
  // takes, as a build does. The hold therefore stays below the 512 ticks by
  // which the board's floor may trail G.
  always_comb begin
    c0_op = OP_NONE;
    if (s0_counted) c0_op = OP_COUNT;
    else if (clearing) c0_op = OP_ZERO;
    else if (building) c0_op = OP_BUILD;
  end

  assign c0_address = s0_counted ? {count_half, s0_raw.code} : sweep_address;

  always_ff @(posedge clk) begin
    if (restart) begin
      clearing        <= 1'b1;
      clear_hold      <= 1'b1;
      sweep_address   <= '0;
      building        <= 1'b0;
      count_half      <= 1'b0;
      window_position <= '0;
      at_window_last  <= 1'b0;
      at_swap_position <= 1'b0;
      guard_passed    <= 1'b0;
      linear          <= 1'b1;
      table_pending   <= 1'b0;
      if (rst) active_bank <= 1'b0;
    end else begin
      if (c0_op == OP_ZERO || c0_op == OP_BUILD) sweep_address <= sweep_address + 1'b1;
      if (c0_op == OP_ZERO && &sweep_address) clearing <= 1'b0;
      if (c0_op == OP_ZERO && &sweep_address[CODE_BITS-1:0]) clear_hold <= 1'b0;
      if (c0_op == OP_BUILD && &sweep_address[CODE_BITS-1:0]) building <= 1'b0;

      if (window_end) guard_passed <= 1'b0;
      else if (s0_counted && window_position == WINDOW_GUARD_STATE) guard_passed <= 1'b1;

      if (s0_counted) begin
        window_position  <= window_end ? '0 : window_step(window_position);
        at_window_last   <= (window_position == WINDOW_LAST_STATE);
        at_swap_position <= (window_position == WINDOW_SWAP_STATE);
      end

      if (window_end) begin
        building      <= 1'b1;
        sweep_address <= {count_half, CODE_BITS'(0)};
        count_half    <= !count_half;
      end

      if (table_done) table_pending <= 1'b1;

      if (swap) begin
        linear        <= 1'b0;
        active_bank   <= !active_bank;
        table_pending <= 1'b0;
      end
    end
  end

  // Count memory, read through three stages with forwarding
  // Each result is written as soon as it is computed, in the third stage.
  // A read that meets a write of the same address returns the old count and
  // is forwarded below.
  count_op_t      c1_op;
  count_address_t c1_address;
  count_op_t      c2_op;
  count_address_t c2_address;
  count_t         c2_read;
  count_t         c2_value;
  count_t         c2_count;
  count_t         c2_result;
  count_op_t      c3_op;
  count_address_t c3_address;
  count_t         c3_value;
  count_t         c3_result;

  // Both block RAMs are given one address bit more than they use, which keeps
  // them in the 18-bit form, read through port B alone.
  block_ram #(.WIDTH(COUNT_BITS_HERE), .ADDR_BITS(CODE_BITS + 2)) count_memory (
    .write_clk(clk), .write_enable(c2_op != OP_NONE), .write_address({1'b0, c2_address}),
    .write_data(c2_result), .read_clk(clk), .read_enable(1'b1), .output_enable(1'b1),
    .read_address({1'b0, c0_address}), .read_data(c2_read)
  );

  // Match one stage early against the two results that the read missed,
  // youngest first, and hold the one that matches
  // The held value is taken from the sum being written or the result before
  // it, so that one LUT level lies between the RAM and the carry chain.
  logic   c1_from_c2;
  logic   c1_from_c3;
  logic   c2_forwarded;
  logic   c2_counting;
  logic   c2_count_forward;
  logic   c2_count_read;
  count_t c2_forward;

  assign c1_from_c2 = (c2_op != OP_NONE) && (c2_address == c1_address);
  assign c1_from_c3 = (c3_op != OP_NONE) && (c3_address == c1_address);
  assign c2_value   = c2_forwarded ? c2_forward : c2_read;

  // Zero the operand rather than the sum, which keeps the mux ahead of the
  // carry chain on the way into the RAM. Both selects are registered, so the
  // operand takes one LUT a bit.
  assign c2_count  = ({COUNT_BITS_HERE{c2_count_forward}} & c2_forward)
                   | ({COUNT_BITS_HERE{c2_count_read}} & c2_read);
  assign c2_result = c2_count + COUNT_BITS_HERE'(c2_counting);

  always_ff @(posedge clk) begin
    c1_op            <= rst ? OP_NONE : c0_op;
    c1_address       <= c0_address;
    c2_op            <= rst ? OP_NONE : c1_op;
    c2_address       <= c1_address;
    c2_counting      <= !rst && (c1_op == OP_COUNT);
    c2_forwarded     <= c1_from_c2 || c1_from_c3;
    c2_count_forward <= !rst && (c1_op == OP_COUNT) && (c1_from_c2 || c1_from_c3);
    c2_count_read    <= !rst && (c1_op == OP_COUNT) && !(c1_from_c2 || c1_from_c3);
    c2_forward       <= c1_from_c2 ? c2_result : c3_result;
    c3_op            <= rst ? OP_NONE : c2_op;
    c3_address       <= c2_address;
    c3_value         <= c2_value;
    c3_result        <= c2_result;
  end

  // Build the table from the finished window
  logic [COUNT_BITS_HERE:0] build_sum;
  logic                     build_active;
  logic [COUNT_BITS_HERE-4:0] build_scaled;
  logic                     table_write;
  logic [CODE_BITS:0]       table_write_address;
  logic [FINE_BITS-1:0]     table_write_entry;

  assign build_scaled = (COUNT_BITS_HERE - 3)'(({build_sum, 1'b0} + (COUNT_BITS_HERE + 2)'(c3_value)) >> 5);

  logic build_step;

  assign build_step = build_active && (c3_op == OP_BUILD);

  always_ff @(posedge clk) begin
    table_write         <= build_step && !restart;
    table_done          <= build_step && !restart && (&c3_address[CODE_BITS-1:0]);
    table_write_address <= {!active_bank, c3_address[CODE_BITS-1:0]};
    table_write_entry   <= (build_scaled > 4095) ? FINE_BITS'(4095) : build_scaled[FINE_BITS-1:0];
  end

  // A window never ends while a build runs, because the guard ends every
  // build within 512 tags and a few in flight
  always_ff @(posedge clk) begin
    if (restart) begin
      build_active <= 1'b0;
    end else if (window_end) begin
      build_active <= 1'b1;
      build_sum    <= '0;
    end else if (build_step) begin
      build_sum <= build_sum + (COUNT_BITS_HERE + 1)'(c3_value);
      if (&c3_address[CODE_BITS-1:0]) build_active <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // Check that every build ends before the next window end and the swap
  always_ff @(posedge clk)
    if (reset_seen && !restart && window_end && (building || build_active || clearing))
      $fatal(1, "channel_unit %m: window ended with the build or clear still running, building %0d, active %0d, clearing %0d",
             building, build_active, clearing);

  always_ff @(posedge clk)
    if (reset_seen && !restart && s0_counted && window_position == WINDOW_SWAP_STATE && build_active)
      $fatal(1, "channel_unit %m: swap position reached with the build still running at address %0d",
             sweep_address[CODE_BITS-1:0]);
`endif

  // Table memory, two banks
  // Tags never read the bank that is being built, so reads and writes never
  // meet on one address.
  logic                 read_bank;
  logic [FINE_BITS-1:0] p2_table;

  assign read_bank = swap ? !active_bank : active_bank;

  block_ram #(.WIDTH(FINE_BITS), .ADDR_BITS(CODE_BITS + 2)) table_memory (
    .write_clk(clk), .write_enable(table_write), .write_address({1'b0, table_write_address}),
    .write_data(table_write_entry), .read_clk(clk), .read_enable(1'b1), .output_enable(1'b1),
    .read_address({1'b0, read_bank, s0_raw.code}), .read_data(p2_table)
  );

  // Convert and delay
  // Only time bits 34:0 are kept. The upper bits are rebuilt at the head.
  localparam int KEPT_BITS = 35;

  typedef struct packed {
    logic                 basis;
    logic [KEPT_BITS-1:0] time_;
  } entry_t;

  logic                   p1_valid;
  logic                   p1_tag;
  logic                   p1_linear;
  raw_tag_t               p1_raw;
  logic                   p2_valid;
  logic                   p2_tag;
  logic                   p2_linear;
  raw_tag_t               p2_raw;
  logic                   p3_valid;
  logic                   p3_tag;
  entry_t                 p3_entry;
  logic [FINE_BITS-1:0]   p2_entry;

  assign p2_entry = p2_linear ? {p2_raw.code, 4'b0000} : p2_table;

  always_ff @(posedge clk) begin
    p1_valid       <= s0_valid && !flush && !rst;
    p1_tag         <= s0_tag;
    p1_linear      <= linear && !swap;
    p1_raw         <= s0_raw;
    p2_valid       <= p1_valid && !flush && !rst;
    p2_tag         <= p1_tag;
    p2_linear      <= p1_linear;
    p2_raw         <= p1_raw;
    p3_valid       <= p2_valid && !flush && !rst;
    p3_tag         <= p2_tag;
    p3_entry.time_ <= KEPT_BITS'({p2_raw.coarse, p2_entry}) + KEPT_BITS'(delay);
    p3_entry.basis <= p2_raw.basis;
  end

  // Channel FIFO, a front in distributed memory and a back in block memory
  // The front takes every tag while the back is idle and the front holds
  // fewer than 8 entries, half its depth. Later tags queue in the back,
  // which refills the front three cycles after each fetch. The front
  // therefore never empties while the back holds a tag, and the head loads
  // whenever the front holds one, as from a single FIFO. The front level
  // takes each load a cycle late, which keeps the load off its carry chain
  // and only overstates the level by one.
  localparam int FRONT_LOG2 = 4;
  localparam int BACK_LOG2  = 7;

  // Add one, subtract one or hold as a single signed addend, which keeps
  // each level count on one carry chain
  function automatic logic signed [1:0] step(input logic up, input logic down);
    return {down && !up, up ^ down};
  endfunction

  // Step the back pointers as a 7-bit LFSR, which needs no carry chain
  // and visits 127 addresses, more than the back ever holds
  function automatic logic [BACK_LOG2-1:0] next_back(input logic [BACK_LOG2-1:0] pointer);
    return {pointer[BACK_LOG2-2:0], pointer[BACK_LOG2-1] ^ pointer[BACK_LOG2-2]};
  endfunction

  (* ram_style = "distributed" *) entry_t front_memory [1 << FRONT_LOG2];
  logic [FRONT_LOG2:0]   front_write;
  logic [FRONT_LOG2:0]   front_read;
  logic [FRONT_LOG2:0]   front_level;
  logic                  front_loaded;
  logic [BACK_LOG2-1:0]  back_write;
  logic [BACK_LOG2-1:0]  back_read;
  logic                  back_any;
  logic                  back_busy;
  logic                  to_back;
  logic                  to_front;
  logic                  fetch;
  logic                  fetch_read;
  logic                  fetch_held;
  entry_t                fetched;
  entry_t                front_entry;
  logic [TIME_BITS-KEPT_BITS-1:0] head_upper;
  logic [FIFO_LOG2:0]    occupancy;
  logic                  occupancy_none;
  logic                  occupancy_one;
  logic                  fifo_load;
  logic                  head_pop;
  logic                  fifo_push;
  logic                  front_any;

  assign head_pop    = head_valid && head_ready;
  assign fifo_push   = p3_valid && p3_tag;
  assign fifo_load   = front_any && (!head_valid || head_ready);
  assign back_busy   = back_any || fetch_read || fetch_held;
  assign to_back     = fifo_push && (back_busy || front_level[FRONT_LOG2 -: 2] != '0);
  assign to_front    = fifo_push && !to_back;
  assign fetch       = back_any && !front_level[FRONT_LOG2];
  assign front_entry = front_memory[front_read[FRONT_LOG2-1:0]];

  // Keep whether the front and the back hold an entry in two flags, which
  // follow the pointers exactly and keep their compares off the loads
  logic front_in;
  logic front_last;
  logic back_last;

  assign front_in   = to_front || fetch_held;
  assign front_last = (front_read + 1'b1 == front_write);
  assign back_last  = (next_back(back_read) == back_write);

  // Register the ready and leave room for the two tags that can still be
  // on their way from the board unit when it falls, at 62 of 64 entries
  always_ff @(posedge clk)
    tag_ready <= !occupancy[FIFO_LOG2] && !(&occupancy[FIFO_LOG2-1:1]) && !clear_hold
              && !((building || clearing) && guard_passed)
              && !restart && !cal_restart && !restart_delay[0] && !flush;

  // Write the front from the pipe or from the back
  always_ff @(posedge clk)
    if (front_in) front_memory[front_write[FRONT_LOG2-1:0]] <= fetch_held ? fetched : p3_entry;

  // Queue later tags in the back, read every cycle through the output register
  // A read of the entry being written returns no defined word, but a fetch
  // starts only a cycle after the write of its entry.
  block_ram #(.WIDTH($bits(entry_t)), .ADDR_BITS(BACK_LOG2)) back_memory (
    .write_clk(clk), .write_enable(to_back), .write_address(back_write), .write_data(p3_entry),
    .read_clk(clk), .read_enable(1'b1), .output_enable(1'b1), .read_address(back_read), .read_data(fetched)
  );

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      front_write  <= '0;
      front_read   <= '0;
      front_level  <= '0;
      front_loaded <= 1'b0;
      front_any    <= 1'b0;
      back_any     <= 1'b0;
      back_write   <= BACK_LOG2'(1);
      back_read    <= BACK_LOG2'(1);
      fetch_read   <= 1'b0;
      fetch_held   <= 1'b0;
      occupancy    <= '0;
      occupancy_none <= 1'b1;
      occupancy_one  <= 1'b0;
      head_valid   <= 1'b0;
    end else begin
      fetch_read   <= fetch;
      fetch_held   <= fetch_read;
      front_loaded <= fifo_load;
      front_level  <= front_level + (FRONT_LOG2 + 1)'(step(to_front || fetch, front_loaded));
      front_any    <= front_in || (front_any && !(fifo_load && front_last));
      back_any     <= to_back || (back_any && !(fetch && back_last));
      if (front_in) front_write <= front_write + 1'b1;
      if (to_back) back_write <= next_back(back_write);
      if (fetch) back_read <= next_back(back_read);
      occupancy <= occupancy + (FIFO_LOG2 + 1)'(step(beat_valid && beat_tag, head_pop));
      occupancy_none <= occupancy_none ? (beat_valid && beat_tag) == head_pop
                                       : occupancy_one && head_pop && !(beat_valid && beat_tag);
      occupancy_one  <= occupancy_one ? (beat_valid && beat_tag) == head_pop
                                      : (occupancy_none && beat_valid && beat_tag && !head_pop)
                                        || (occupancy == (FIFO_LOG2 + 1)'(2) && head_pop && !(beat_valid && beat_tag));
      if (fifo_load) begin
        head       <= {head_upper, front_entry.time_, front_entry.basis};
        head_valid <= 1'b1;
        front_read <= front_read + 1'b1;
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // Track the latest frame of the board
  // A DELAY write forgets the frame, whose bound carries the old delay, so
  // that an empty channel falls back to its floor until the next frame.
  time_t                  frame_bound;
  logic [COARSE_BITS-1:0] latest_bound;
  logic                   latest_joined;

  assign frame_bound = {s0_watermark + COARSE_BITS'($signed(delay[DELAY_BITS-1:FINE_BITS])), delay[FINE_BITS-1:0]};

  always_ff @(posedge clk)
    if (rst || flush || delay_write) begin
      latest_joined <= 1'b0;
    end else if (s0_valid) begin
      latest_bound  <= frame_bound[TIME_BITS-1:FINE_BITS];
      latest_joined <= s0_joined;
    end

  // Keep a bound below every tag inside
  // Tags of one channel arrive in coarse order, and a fine part is at most
  // 4095, so a popped head less 4095 lies below every tag behind it. The
  // counts of none and one tag inside are kept as flags beside the
  // occupancy, which keeps its compares off the enable of the bound.
  time_t inside_bound;

  always_ff @(posedge clk)
    if (head_pop)
      inside_bound <= head.time_ - TIME_BITS'(4095);
    else if (s0_valid && (occupancy_none || (occupancy_one && s0_tag)))
      inside_bound <= frame_bound;

`ifndef SYNTHESIS
  // Check the flags against the occupancy
  always_ff @(posedge clk)
    if (reset_seen && !rst && (occupancy_none != (occupancy == '0) || occupancy_one != (occupancy == (FIFO_LOG2 + 1)'(1))))
      $fatal(1, "channel_unit %m: occupancy flags %0d %0d at occupancy %0d", occupancy_none, occupancy_one,
             occupancy);
`endif

  // Rebuild the upper time bits of the next head
  // Every tag inside lies within 2^33 LSB (8.4 ms) of the inside bound,
  // because a head leaves the merge within L + 512 ticks + 2^20 LSB
  // (0.27 ms at the largest L). Bits 34:33 of the tag against those of the
  // bound then tell whether bits 43:35 step up or down from the bound's.
  logic [1:0] upper_step;

  always_comb begin
    upper_step = 2'd0;
    if (front_entry.time_[KEPT_BITS-1 -: 2] == 2'd0 && inside_bound[KEPT_BITS-1 -: 2] == 2'd3) upper_step = 2'd1;
    if (front_entry.time_[KEPT_BITS-1 -: 2] == 2'd3 && inside_bound[KEPT_BITS-1 -: 2] == 2'd0) upper_step = 2'd3;
  end

  assign head_upper = inside_bound[TIME_BITS-1:KEPT_BITS] + {{(TIME_BITS - KEPT_BITS - 1){upper_step[1]}}, upper_step[0]};

  // Bound, floored at G - L plus the delay while the unit is empty
  // The floor applies to the board's time before the delay, so a board that
  // keeps its latency stays above it at any delay. The floor and the
  // candidate both take the delay's fine part, so only their coarse parts
  // are kept and compared. The delay less L is a setting and is taken a
  // cycle ahead, which keeps one carry chain a stage.
  localparam int OFFSET_BITS = 18;

  logic [COARSE_BITS-1:0] candidate;
  logic [OFFSET_BITS-1:0] floor_offset;
  logic [COARSE_BITS-1:0] floor_coarse;
  logic [COARSE_BITS-1:0] candidate_gap;
  logic [COARSE_BITS-1:0] candidate_held;
  logic [COARSE_BITS-1:0] floor_held;
  time_t                  inside_last;
  logic                   bound_joined;
  logic                   held_joined;
  logic                   bound_inside;
  logic                   held_inside;
  logic                   floor_after;

  // The floor lies after the candidate when the candidate less the floor is
  // negative, which needs no compare for equality
  assign floor_after = candidate_gap[COARSE_BITS-1];

  always_ff @(posedge clk) begin
    floor_offset   <= OFFSET_BITS'($signed(delay[DELAY_BITS-1:FINE_BITS])) - OFFSET_BITS'(latency_bound);
    candidate      <= latest_bound;
    floor_coarse   <= g_coarse + COARSE_BITS'($signed(floor_offset));
    bound_joined   <= latest_joined && !rst && !flush;
    bound_inside   <= !occupancy_none && !rst && !flush;
    candidate_gap  <= candidate - floor_coarse;
    candidate_held <= candidate;
    floor_held     <= floor_coarse;
    held_joined    <= bound_joined && !rst && !flush;
    held_inside    <= bound_inside && !rst && !flush;
    inside_last    <= inside_bound;
    if (held_inside) bound <= inside_last;
    else if (!held_joined || floor_after) bound <= {floor_held, delay[FINE_BITS-1:0]};
    else bound <= {candidate_held, delay[FINE_BITS-1:0]};
  end

  // Counters
  always_ff @(posedge clk) begin
    if (rst || clear_counters) begin
      tags   <= '0;
      tables <= '0;
    end else begin
      if (s0_own) tags <= tags + 1'b1;
      if (swap) tables <= tables + 1'b1;
    end
  end

endmodule
