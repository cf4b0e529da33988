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
    s0_own       <= beat_tag && !flush && !rst;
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
  logic                   swap;
  logic                   window_end;
  logic                   at_window_last;
  logic                   at_swap_position;
  logic                   at_swap_state;
  logic                   at_guard_state;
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

  localparam logic [15:0] WINDOW_LAST_STATE   = 16'h8000;
  localparam logic [15:0] WINDOW_SWAP_STATE   = window_state(CAL_SWAP_DELAY - 1);
  localparam logic [15:0] WINDOW_SWAP_BEFORE  = window_state(CAL_SWAP_DELAY - 2);

  // A build that is still running after 512 tags of the new window holds
  // back the tags, so that it ends well before the swap at 1024, and so does
  // the clear of the second half after a restart, which must end before the
  // first window does. The board unit sends at most one tag every second
  // cycle, so in the correlator either ends after at most 256 tags and the
  // guard never acts.
  localparam int          GUARD_TAGS          = 512;
  localparam logic [15:0] WINDOW_GUARD_STATE  = window_state(GUARD_TAGS - 1);
  localparam logic [15:0] WINDOW_GUARD_BEFORE = window_state(GUARD_TAGS - 2);

  if (CAL_WINDOW_LOG2 != 16 || window_step(WINDOW_LAST_STATE) != '0 || CAL_SWAP_DELAY < 2
      || WINDOW_SWAP_BEFORE == '0 || WINDOW_GUARD_BEFORE == '0) begin : gen_window_check
    $error("channel_unit: the window LFSR needs a 2^16 window");
  end

  // Delay a calibration restart until the two tags that the board unit may
  // already have sent have been numbered, so that every tag taken before the
  // restart belongs to the old count and every later one to the new count.
  always_ff @(posedge clk)
    if (rst) restart_delay <= '0;
    else restart_delay <= {restart_delay[0], cal_restart};

  // Count every own tag
  // The ready holds own tags back from a restart until the first half is
  // cleared, so no own tag meets the hold and the tag alone decides.
  assign restart    = rst || restart_delay[1];
  assign swap       = s0_own && swap_armed;
  assign window_end = s0_own && at_window_last;

  // Arm the swap a cycle ahead
  // A table is pending only after a window has ended, which cannot happen
  // while the counts are cleared, so the swap takes only the tag and one
  // register. This keeps the bank select one LUT from the table RAM.
  always_ff @(posedge clk)
    if (restart) swap_armed <= 1'b0;
    else swap_armed <= !swap && (table_done || table_pending) && (s0_own ? at_swap_state : at_swap_position);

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

  // Check the position flags against the position, and that no own tag
  // meets the hold, as the board unit sends one only on the ready
  always_ff @(posedge clk)
    if (reset_seen && !rst && (at_swap_state != (window_position == WINDOW_SWAP_STATE)
                               || at_guard_state != (window_position == WINDOW_GUARD_STATE)
                               || (s0_own && clear_hold)))
      $fatal(1, "channel_unit %m: position flags %0d %0d at position %04x, own tag %0d in the hold %0d",
             at_swap_state, at_guard_state, window_position, s0_own, clear_hold);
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
    if (s0_own) c0_op = OP_COUNT;
    else if (clearing) c0_op = OP_ZERO;
    else if (building) c0_op = OP_BUILD;
  end

  assign c0_address = s0_own ? {count_half, s0_raw.code} : sweep_address;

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
      at_swap_state   <= 1'b0;
      at_guard_state  <= 1'b0;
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
      else if (s0_own && at_guard_state) guard_passed <= 1'b1;

      // Flag the swap and guard states a count ahead, which keeps their
      // compares off the tag. A window end finds the position at zero, as
      // it steps from the last state, so it needs no term here.
      if (s0_own) begin
        window_position  <= window_end ? '0 : window_step(window_position);
        at_window_last   <= (window_position == WINDOW_LAST_STATE);
        at_swap_position <= at_swap_state;
        at_swap_state    <= (window_position == WINDOW_SWAP_BEFORE);
        at_guard_state   <= (window_position == WINDOW_GUARD_BEFORE);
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

  // Count memory, read through three stages and written in the fourth
  // The RAM's word is taken into an operand register first, so the carry
  // chain runs from a register into the RAM. A read misses the writes of the
  // three operations ahead of it, whose results are forwarded into the
  // operand, youngest first. A clear or a build writes zero, so its operand
  // is zero, and the build takes the whole value from a register beside it.
  count_op_t      c1_op;
  count_address_t c1_address;
  count_op_t      c2_op;
  count_address_t c2_address;
  count_t         c2_read;
  count_op_t      c3_op;
  count_address_t c3_address;
  count_t         c2_value;
  count_t         c3_value;
  count_t         c3_operand;
  count_t         c3_result;
  logic           c3_counting;
  count_op_t      c4_op;
  count_address_t c4_address;
  count_t         c4_result;
  count_t         c5_result;

  // Both block RAMs are given one address bit more than they use, which keeps
  // them in the 18-bit form, read through port B alone.
  block_ram #(.WIDTH(COUNT_BITS_HERE), .ADDR_BITS(CODE_BITS + 2)) count_memory (
    .write_clk(clk), .write_enable(c3_op != OP_NONE), .write_address({1'b0, c3_address}),
    .write_data(c3_result), .read_clk(clk), .read_enable(1'b1), .output_enable(1'b1),
    .read_address({1'b0, c0_address}), .read_data(c2_read)
  );

  // Match against the three operations ahead a stage early
  logic c1_from_c2;
  logic c1_from_c3;
  logic c1_from_c4;
  logic c2_from_c3;
  logic c2_from_c4;
  logic c2_from_c5;

  assign c1_from_c2 = (c2_op != OP_NONE) && (c2_address == c1_address);
  assign c1_from_c3 = (c3_op != OP_NONE) && (c3_address == c1_address);
  assign c1_from_c4 = (c4_op != OP_NONE) && (c4_address == c1_address);

  assign c2_value  = c2_from_c3 ? c3_result : c2_from_c4 ? c4_result : c2_from_c5 ? c5_result : c2_read;
  assign c3_result = c3_operand + COUNT_BITS_HERE'(c3_counting);

  always_ff @(posedge clk) begin
    c1_op       <= rst ? OP_NONE : c0_op;
    c1_address  <= c0_address;
    c2_op       <= rst ? OP_NONE : c1_op;
    c2_address  <= c1_address;
    c2_from_c3  <= c1_from_c2;
    c2_from_c4  <= c1_from_c3;
    c2_from_c5  <= c1_from_c4;
    c3_op       <= rst ? OP_NONE : c2_op;
    c3_address  <= c2_address;
    c3_counting <= !rst && (c2_op == OP_COUNT);
    c3_value    <= c2_value;
    c3_operand  <= (!rst && c2_op == OP_COUNT) ? c2_value : '0;
    c4_op       <= rst ? OP_NONE : c3_op;
    c4_address  <= c3_address;
    c4_result   <= c3_result;
    c5_result   <= c4_result;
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
  // build within 512 tags and a few in flight. The build takes the window
  // end a cycle late, still three cycles before its first count reaches the
  // sum, which keeps the tag off the enable of the sum.
  logic window_ended;

  always_ff @(posedge clk) begin
    window_ended <= window_end && !restart;
    if (restart) begin
      build_active <= 1'b0;
    end else if (window_ended) begin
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
    if (reset_seen && !restart && s0_own && window_position == WINDOW_SWAP_STATE && build_active)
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

  logic                   p1_own;
  logic                   p1_linear;
  raw_tag_t               p1_raw;
  logic                   p2_own;
  logic                   p2_linear;
  raw_tag_t               p2_raw;
  logic                   p3_own;
  entry_t                 p3_entry;
  logic [FINE_BITS-1:0]   p2_entry;

  assign p2_entry = p2_linear ? {p2_raw.code, 4'b0000} : p2_table;

  always_ff @(posedge clk) begin
    p1_own         <= s0_own && !flush && !rst;
    p1_linear      <= linear && !swap;
    p1_raw         <= s0_raw;
    p2_own         <= p1_own && !flush && !rst;
    p2_linear      <= p1_linear;
    p2_raw         <= p1_raw;
    p3_own         <= p2_own && !flush && !rst;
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
  logic                  occupancy_two;
  logic                  occupancy_high;
  logic                  fifo_load;
  logic                  head_pop;
  logic                  fifo_push;
  logic                  front_any;

  assign head_pop    = head_valid && head_ready;
  assign fifo_push   = p3_own;
  assign fifo_load   = front_any && (!head_valid || head_ready);
  assign to_back     = fifo_push && (back_busy || front_level[FRONT_LOG2 -: 2] != '0);
  assign to_front    = fifo_push && !to_back;
  assign fetch       = back_any && !front_level[FRONT_LOG2];
  assign front_entry = front_memory[front_read[FRONT_LOG2-1:0]];

  // Keep whether the front and the back hold an entry in two flags, which
  // follow the pointers exactly and keep their compares off the loads. The
  // back is busy while it holds an entry or a fetch is on its way, which is
  // registered from the same terms a cycle ahead.
  logic front_in;
  logic front_last;
  logic back_last;

  assign front_in   = to_front || fetch_held;
  assign front_last = (front_read + 1'b1 == front_write);
  assign back_last  = (next_back(back_read) == back_write);

  // Flag an occupancy of 62 or more, two short of the depth, as it will be
  // after a push, now, and after a pop
  logic high_after_push;
  logic high_now;
  logic high_after_pop;

  assign high_after_push = occupancy[FIFO_LOG2] || (&occupancy[FIFO_LOG2-1:2] && |occupancy[1:0]);
  assign high_now        = occupancy[FIFO_LOG2] || &occupancy[FIFO_LOG2-1:1];
  assign high_after_pop  = occupancy[FIFO_LOG2] || &occupancy[FIFO_LOG2-1:0];

  // Register the ready and leave room for the two tags that can still be
  // on their way from the board unit when it falls, at 62 of 64 entries
  // The guard's hold is taken a cycle late, which lets at most one more tag
  // of the 512 pass and keeps the build state off the ready.
  logic guard_hold;

  always_ff @(posedge clk) begin
    guard_hold <= (building || clearing) && guard_passed;
    tag_ready  <= !occupancy_high && !clear_hold && !guard_hold && !restart && !cal_restart && !restart_delay[0]
               && !flush;
  end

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
      back_busy    <= 1'b0;
      back_write   <= BACK_LOG2'(1);
      back_read    <= BACK_LOG2'(1);
      fetch_read   <= 1'b0;
      fetch_held   <= 1'b0;
      occupancy    <= '0;
      occupancy_none <= 1'b1;
      occupancy_one  <= 1'b0;
      occupancy_two  <= 1'b0;
      occupancy_high <= 1'b0;
      head_valid   <= 1'b0;
    end else begin
      fetch_read   <= fetch;
      fetch_held   <= fetch_read;
      front_loaded <= fifo_load;
      front_level  <= front_level + (FRONT_LOG2 + 1)'(step(to_front || fetch, front_loaded));
      front_any    <= front_in || (front_any && !(fifo_load && front_last));
      back_any     <= to_back || (back_any && !(fetch && back_last));
      back_busy    <= back_any || to_back || fetch_read;
      if (front_in) front_write <= front_write + 1'b1;
      if (to_back) back_write <= next_back(back_write);
      if (fetch) back_read <= next_back(back_read);
      occupancy <= occupancy + (FIFO_LOG2 + 1)'(step(beat_tag, head_pop));
      occupancy_none <= occupancy_none ? beat_tag == head_pop : occupancy_one && head_pop && !beat_tag;
      occupancy_one  <= occupancy_one ? beat_tag == head_pop
                                      : (occupancy_none && beat_tag && !head_pop) || (occupancy_two && head_pop && !beat_tag);
      occupancy_two  <= occupancy_two ? beat_tag == head_pop
                                      : (occupancy_one && beat_tag && !head_pop)
                                        || (occupancy == (FIFO_LOG2 + 1)'(3) && head_pop && !beat_tag);
      occupancy_high <= (beat_tag && !head_pop) ? high_after_push : (head_pop && !beat_tag) ? high_after_pop : high_now;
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

  // The bound loads on every beat, which keeps the flush off its enable. It
  // is read only while the joined flag is set, which a later beat sets.
  always_ff @(posedge clk)
    if (s0_valid) latest_bound <= frame_bound[TIME_BITS-1:FINE_BITS];

  always_ff @(posedge clk)
    if (rst || flush || delay_write) latest_joined <= 1'b0;
    else if (s0_valid) latest_joined <= s0_joined;

  // Keep a bound below every tag inside
  // Tags of one channel arrive in coarse order, and a fine part is at most
  // 4095, so a popped head less 4095 lies below every tag behind it. The
  // counts of none, one and two tags inside are kept as flags beside the
  // occupancy, which keeps its compares off the enable of the bound and off
  // the flags themselves.
  time_t inside_bound;

  always_ff @(posedge clk)
    if (head_pop)
      inside_bound <= head.time_ - TIME_BITS'(4095);
    else if (s0_valid && (occupancy_none || (occupancy_one && s0_tag)))
      inside_bound <= frame_bound;

`ifndef SYNTHESIS
  // Check the flags against the occupancy
  always_ff @(posedge clk)
    if (reset_seen && !rst && (occupancy_none != (occupancy == '0) || occupancy_one != (occupancy == (FIFO_LOG2 + 1)'(1))
                               || occupancy_two != (occupancy == (FIFO_LOG2 + 1)'(2))
                               || occupancy_high != (occupancy >= (FIFO_LOG2 + 1)'((1 << FIFO_LOG2) - 2))))
      $fatal(1, "channel_unit %m: occupancy flags %0d %0d %0d %0d at occupancy %0d", occupancy_none, occupancy_one,
             occupancy_two, occupancy_high, occupancy);

  // Check the busy flag of the back
  always_ff @(posedge clk)
    if (reset_seen && !rst && back_busy != (back_any || fetch_read || fetch_held))
      $fatal(1, "channel_unit %m: back busy flag %0d out of step", back_busy);

  // Check that an own tag comes only with a beat
  always_ff @(posedge clk)
    if (reset_seen && beat_tag && !beat_valid)
      $fatal(1, "channel_unit %m: own tag without a beat");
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
