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
  localparam int CODES           = 1 << CODE_BITS;
  localparam int FIFO_LOG2       = 6;
  localparam int FIFO_DEPTH      = 1 << FIFO_LOG2;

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
  raw_tag_t               s0_raw;
  logic [COARSE_BITS-1:0] s0_watermark;
  logic                   s0_joined;

  always_ff @(posedge clk) begin
    s0_valid     <= beat_valid && !flush && !rst;
    s0_tag       <= beat_tag;
    s0_raw       <= beat_raw;
    s0_watermark <= beat_watermark;
    s0_joined    <= beat_joined;
  end

  // Number the tag and pick its table
  logic                   clearing;
  logic [CODE_BITS:0]     clear_address;
  logic                   building;
  logic [CODE_BITS-1:0]   build_code;
  logic                   build_half;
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

  // Delay a calibration restart until the two tags that the board unit may
  // already have sent have been numbered, so that every tag taken before the
  // restart belongs to the old count and every later one to the new count.
  always_ff @(posedge clk)
    if (rst) restart_delay <= '0;
    else restart_delay <= {restart_delay[0], cal_restart};

  assign restart    = rst || restart_delay[1];
  assign s0_counted = s0_valid && s0_tag && !clearing;
  assign swap       = s0_counted && table_pending && at_swap_position;
  assign window_end = s0_counted && at_window_last;

  count_op_t      c0_op;
  count_address_t c0_address;

  always_comb begin
    c0_op      = OP_NONE;
    c0_address = {count_half, s0_raw.code};
    if (s0_counted) begin
      c0_op = OP_COUNT;
    end else if (clearing) begin
      c0_op      = OP_ZERO;
      c0_address = clear_address;
    end else if (building) begin
      c0_op      = OP_BUILD;
      c0_address = {build_half, build_code};
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      clearing        <= 1'b1;
      clear_address   <= '0;
      building        <= 1'b0;
      count_half      <= 1'b0;
      window_position <= '0;
      at_window_last  <= 1'b0;
      at_swap_position <= 1'b0;
      linear          <= 1'b1;
      table_pending   <= 1'b0;
      if (rst) active_bank <= 1'b0;
    end else begin
      if (c0_op == OP_ZERO) begin
        clear_address <= clear_address + 1'b1;
        if (&clear_address) clearing <= 1'b0;
      end

      if (c0_op == OP_BUILD) begin
        build_code <= build_code + 1'b1;
        if (&build_code) building <= 1'b0;
      end

      if (s0_counted) begin
        window_position  <= window_position + 1'b1;
        at_window_last   <= (window_position == CAL_WINDOW_LOG2'((1 << CAL_WINDOW_LOG2) - 2));
        at_swap_position <= (window_position == CAL_WINDOW_LOG2'(CAL_SWAP_DELAY - 1));
      end

      if (window_end) begin
        building   <= 1'b1;
        build_code <= '0;
        build_half <= count_half;
        count_half <= !count_half;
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
  // A read that meets a write of the same address is forwarded below, so the
  // RAM needs no collision logic of its own.
  (* no_rw_check *) count_t count_memory [2 * CODES];
  count_t         count_read;
  count_op_t      c1_op;
  count_address_t c1_address;
  count_op_t      c2_op;
  count_address_t c2_address;
  count_t         c2_read;
  count_op_t      c3_op;
  count_address_t c3_address;
  count_t         c3_value;
  count_t         c3_result;
  logic           w1_valid;
  count_address_t w1_address;
  count_t         w1_result;
  count_t         w2_result;
  count_t         c2_value;

  always_ff @(posedge clk) count_read <= count_memory[c0_address];

  always_ff @(posedge clk)
    if (c3_op != OP_NONE) count_memory[c3_address] <= c3_result;

  // Match one stage early against the results that will still be on their
  // way into the memory when this operation computes, youngest first
  logic c2_from_c3;
  logic c2_from_w1;
  logic c2_from_w2;

  always_comb begin
    c2_value = c2_read;
    if (c2_from_w2) c2_value = w2_result;
    if (c2_from_w1) c2_value = w1_result;
    if (c2_from_c3) c2_value = c3_result;
  end

  always_ff @(posedge clk) begin
    c1_op      <= rst ? OP_NONE : c0_op;
    c1_address <= c0_address;
    c2_op      <= rst ? OP_NONE : c1_op;
    c2_address <= c1_address;
    c2_read    <= count_read;
    c2_from_c3 <= (c2_op != OP_NONE) && (c2_address == c1_address);
    c2_from_w1 <= (c3_op != OP_NONE) && (c3_address == c1_address);
    c2_from_w2 <= w1_valid && (w1_address == c1_address);
    c3_op      <= rst ? OP_NONE : c2_op;
    c3_address <= c2_address;
    c3_value   <= c2_value;
    c3_result  <= (c2_op == OP_COUNT) ? c2_value + 1'b1 : '0;
    w1_valid   <= !rst && c3_op != OP_NONE;
    w1_address <= c3_address;
    w1_result  <= c3_result;
    w2_result  <= w1_result;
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

  // A window never ends while a build runs, because tags wait for the build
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

  // Table memory, two banks
  // Tags never read the bank that is being built, so reads and writes never
  // meet on one address.
  (* no_rw_check *) logic [FINE_BITS-1:0] table_memory [2 * CODES];
  logic [FINE_BITS-1:0] table_read;
  logic                 read_bank;

  assign read_bank = swap ? !active_bank : active_bank;

  always_ff @(posedge clk)
    if (table_write) table_memory[table_write_address] <= table_write_entry;

  always_ff @(posedge clk) table_read <= table_memory[{read_bank, s0_raw.code}];

  // Convert and delay
  logic                   p1_valid;
  logic                   p1_tag;
  logic                   p1_linear;
  raw_tag_t               p1_raw;
  logic                   p2_valid;
  logic                   p2_tag;
  logic                   p2_linear;
  raw_tag_t               p2_raw;
  logic [FINE_BITS-1:0]   p2_table;
  logic                   p3_valid;
  logic                   p3_tag;
  chan_tag_t              p3_tag_value;
  logic [FINE_BITS-1:0]   p2_entry;

  assign p2_entry = p2_linear ? {p2_raw.code, 4'b0000} : p2_table;

  always_ff @(posedge clk) begin
    p1_valid     <= s0_valid && !flush && !rst;
    p1_tag       <= s0_tag;
    p1_linear    <= linear && !swap;
    p1_raw       <= s0_raw;
    p2_valid     <= p1_valid && !flush && !rst;
    p2_tag       <= p1_tag;
    p2_linear    <= p1_linear;
    p2_raw       <= p1_raw;
    p2_table     <= table_read;
    p3_valid     <= p2_valid && !flush && !rst;
    p3_tag       <= p2_tag;
    p3_tag_value.time_ <= {p2_raw.coarse, p2_entry} + TIME_BITS'(delay);
    p3_tag_value.basis <= p2_raw.basis;
  end

  // Channel FIFO in distributed memory
  chan_tag_t            fifo_memory [FIFO_DEPTH];
  logic [FIFO_LOG2:0]   fifo_write;
  logic [FIFO_LOG2:0]   fifo_read;
  logic [FIFO_LOG2:0]   occupancy;
  logic                 fifo_load;
  logic                 head_pop;
  logic                 fifo_push;
  logic [FIFO_LOG2:0]   stored;
  logic [FIFO_LOG2:0]   stored_next;
  logic                 stored_any;

  assign head_pop    = head_valid && head_ready;
  assign fifo_push   = p3_valid && p3_tag;
  assign fifo_load   = stored_any && (!head_valid || head_ready);
  assign stored_next = stored + (FIFO_LOG2 + 1)'(fifo_push) - (FIFO_LOG2 + 1)'(fifo_load);

  // Register the ready and leave room for the two tags that can still be
  // on their way from the board unit when it falls
  always_ff @(posedge clk)
    tag_ready <= (occupancy < (FIFO_LOG2 + 1)'(FIFO_DEPTH - 2)) && !clearing && !building && !restart
              && !cal_restart && !restart_delay[0] && !flush;

  always_ff @(posedge clk)
    if (fifo_push) fifo_memory[fifo_write[FIFO_LOG2-1:0]] <= p3_tag_value;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      occupancy  <= '0;
      head_valid <= 1'b0;
      stored     <= '0;
      stored_any <= 1'b0;
    end else begin
      stored     <= stored_next;
      stored_any <= (stored_next != '0);
      if (fifo_push) fifo_write <= fifo_write + 1'b1;
      occupancy <= occupancy + (FIFO_LOG2 + 1)'(beat_valid && beat_tag) - (FIFO_LOG2 + 1)'(head_pop);
      if (fifo_load) begin
        head       <= fifo_memory[fifo_read[FIFO_LOG2-1:0]];
        head_valid <= 1'b1;
        fifo_read  <= fifo_read + 1'b1;
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // Track the latest frame of the board
  time_t frame_bound;
  time_t latest_bound;
  logic  latest_joined;

  assign frame_bound = {s0_watermark, FINE_BITS'(0)} + TIME_BITS'(delay);

  always_ff @(posedge clk)
    if (rst || flush) begin
      latest_joined <= 1'b0;
    end else if (s0_valid) begin
      latest_bound  <= frame_bound;
      latest_joined <= s0_joined;
    end

  // Keep a bound below every tag inside
  // Tags of one channel arrive in coarse order, and a fine part is at most
  // 4095, so a popped head less 4095 lies below every tag behind it.
  time_t inside_bound;

  always_ff @(posedge clk)
    if (head_pop)
      inside_bound <= head.time_ - TIME_BITS'(4095);
    else if (s0_valid && (occupancy == '0 || (occupancy == (FIFO_LOG2 + 1)'(1) && s0_tag)))
      inside_bound <= frame_bound;

  // Bound, floored at G - L while the unit is empty
  time_t candidate;
  time_t floor_time;
  time_t floor_gap;
  time_t candidate_held;
  time_t floor_held;
  time_t inside_last;
  logic  bound_joined;
  logic  held_joined;
  logic  bound_inside;
  logic  held_inside;

  always_ff @(posedge clk) begin
    candidate      <= latest_bound;
    floor_time     <= {g_coarse - COARSE_BITS'(latency_bound), FINE_BITS'(0)};
    bound_joined   <= latest_joined && !rst && !flush;
    bound_inside   <= (occupancy != '0) && !rst && !flush;
    floor_gap      <= floor_time - candidate;
    candidate_held <= candidate;
    floor_held     <= floor_time;
    held_joined    <= bound_joined && !rst && !flush;
    held_inside    <= bound_inside && !rst && !flush;
    inside_last    <= inside_bound;
    if (held_inside) bound <= inside_last;
    else if (!held_joined || (!floor_gap[TIME_BITS-1] && floor_gap != '0)) bound <= floor_held;
    else bound <= candidate_held;
  end

  // Counters
  always_ff @(posedge clk) begin
    if (rst || clear_counters) begin
      tags   <= '0;
      tables <= '0;
    end else begin
      if (s0_valid && s0_tag) tags <= tags + 1'b1;
      if (swap) tables <= tables + 1'b1;
    end
  end

endmodule
