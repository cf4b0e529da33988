// History copy and its walker

module pair_walker
  import sheave_pkg::*;
  import pair_pkg::*;
(
  input  logic        clk, rst,
  // history writes, shared by both copies
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [WALK_BITS:0] write_data,   // basis and low time bits
  input  logic [INDEX_BITS-1:0] written,   // entries written so far
  input  logic [3:0]  shift,   // bin shift, at most BIN_SHIFT_MAX
  // walk requests
  input  walk_t       request,
  input  logic        request_valid,
  output logic        take,
  // entry results
  output result_t     result,
  output logic        result_valid,
  input  logic        result_pop,
  output logic        overrun,
  output logic        busy
);

  localparam int RESULT_DEPTH = 16;

  // History copy. Reads that meet a write to the same slot are caught as
  // overruns, so the collision logic is left out.
  (* no_rw_check *) logic [WALK_BITS:0] history [HISTORY_DEPTH];
  logic [WALK_BITS:0] read_data, entry;

  always_ff @(posedge clk)
    if (write_enable) history[write_address] <= write_data;

  // Current walk
  logic                   active;
  logic [2:0]             walk_id;
  logic [WALK_BITS-1:0]   walk_time;
  logic [3:0]             walk_channel;
  logic                   walk_basis;
  enabled_t               walk_enabled;
  logic [INDEX_BITS-1:0]  index;
  logic [8:0]             last;
  logic                   final_read;
  logic [2:0]             stopped_walk, next_walk;
  logic                   stopped_valid;

  // Read pipeline: issue, EBR register, fabric register, result
  typedef struct packed {
    logic                  valid;
    logic [2:0]            walk_id;
    logic [INDEX_BITS-1:0] index;
    logic [WALK_BITS-1:0]  time_;
    logic [3:0]            channel;
    logic                  basis;
    enabled_t              enabled;
  } stage_t;

  typedef struct packed {
    logic                  valid;
    logic [2:0]            walk_id;
    logic                  overrun;
    logic [WALK_BITS-1:0]  time_;
    logic [3:0]            channel;
    logic                  basis;
    enabled_t              enabled;
  } checked_t;

  stage_t   first;
  checked_t second;

  // Mark the entry overwritten once its slot has been written again
  logic [INDEX_BITS-1:0] age;
  logic                  overwritten;
  assign age         = written - first.index;
  assign overwritten = age[INDEX_BITS-1:10] != '0 || (age[9] && age[8:0] != '0);

  typedef struct packed {
    logic                   valid;
    logic [2:0]             walk_id;
    logic                   dead;      // its walk has already stopped
    logic                   stop;      // entry out of range or overwritten
    logic                   overrun;
    logic                   forward_in;
    logic                   reverse_in;
    logic [RANGE_BITS-1:0] delay;
    logic                   forward;
    logic                   reverse;
    logic [3:0]             channel;
    logic                   basis;
    logic                   entry_basis;
  } outcome_t;

  outcome_t outcome;
  logic     outcome_live;
  logic     stop_now;
  logic     issue;
  logic     free;
  logic     credit;
  logic [4:0] stored;
  logic [3:0] fits;   // room with 0 to 3 reads in flight

  // Stop the walk at its first entry out of range or overwritten
  assign outcome_live = outcome.valid && !outcome.dead;
  assign stop_now     = outcome_live && outcome.stop && active && outcome.walk_id == walk_id;

  // Issue only while every read in flight can land in the result FIFO. The
  // credit is a cycle old, so it keeps room for one more push and issue.
  assign final_read = index[8:0] == last;
  assign issue      = active && !stop_now && credit;
  assign free       = !active || stop_now || (issue && final_read);
  assign take       = free && request_valid;

  always_comb
    for (int reads = 0; reads < 4; reads++) fits[reads] = !greater(8'(stored), 8'(RESULT_DEPTH - 3 - reads));

  always_ff @(posedge clk) begin
    if (rst) credit <= 1'b0;
    else case ({first.valid, second.valid, outcome.valid})
      3'b000:                 credit <= fits[0];
      3'b001, 3'b010, 3'b100: credit <= fits[1];
      3'b011, 3'b101, 3'b110: credit <= fits[2];
      default:                credit <= fits[3];
    endcase
  end

  assign next_walk = walk_id + 1'b1;

  // Remember the walk that stopped last. Reads leave in issue order, so no
  // read of an older walk can follow, and the record is dropped before its
  // number comes round again.
  always_ff @(posedge clk) begin
    if (rst) begin
      active        <= 1'b0;
      walk_id       <= '0;
      stopped_valid <= 1'b0;
    end else begin
      if (outcome_live && outcome.stop) begin
        stopped_walk  <= outcome.walk_id;
        stopped_valid <= 1'b1;
      end else if (take && next_walk == stopped_walk) begin
        stopped_valid <= 1'b0;
      end
      if (take) begin
        active  <= 1'b1;
        walk_id <= next_walk;
      end else if (free) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      walk_time    <= request.time_;
      walk_channel <= request.channel;
      walk_basis   <= request.basis;
      walk_enabled <= request.enabled;
      index        <= request.start;
      last         <= request.last;
    end else if (issue) begin
      index        <= index - 1'b1;
    end
  end

  // Read the entry and carry the walk along
  always_ff @(posedge clk) begin
    read_data <= history[index[8:0]];
    entry     <= read_data;
  end

  // Reset only the valid bits, as every other field is read under them
  always_ff @(posedge clk) begin
    first <= '{valid: issue, walk_id: walk_id, index: index, time_: walk_time,
               channel: walk_channel, basis: walk_basis, enabled: walk_enabled};
    second <= '{valid: first.valid, walk_id: first.walk_id, overrun: overwritten, time_: first.time_,
                channel: first.channel, basis: first.basis, enabled: first.enabled};
    if (rst) begin
      first.valid  <= 1'b0;
      second.valid <= 1'b0;
    end
  end

  // Range from the bin shift. Every walker keeps its own copy of the shift,
  // because synthesis would otherwise merge the copies into one register and
  // route the span and mask to all walkers again. The copy lags the range of
  // the pair unit by a cycle, which no walk sees, as the shift changes only
  // while the correlator is stopped.
  logic [3:0]                   local_shift;
  logic [RANGE_BITS-1:SPAN_LOW] span, below_span_mask;

  (* keep *) always_ff @(posedge clk) local_shift <= shift;

  always_ff @(posedge clk) begin
    span            <= span_of(local_shift);
    below_span_mask <= below_span_mask_of(local_shift);
  end

  // Delay from the entry to the new tag and its range, from 24 bits of the
  // times. A walk starts at an entry found exactly to be in range, and
  // consecutive valid entries lie within 2^23 of each other. Every
  // entry up to the first one out of range therefore has a true delay in
  // [-2^23, 3 x 2^22], which the 24 bits hold without ambiguity: a negative
  // delay reads as at least 2^23 and is out of range, a positive one reads
  // exactly. Entries read past the first one out of range are discarded.
  logic [WALK_BITS-1:0] delay;
  logic                 entry_basis, below_span, at_span;
  assign delay       = second.time_ - entry[WALK_BITS-1:0];
  assign entry_basis = entry[WALK_BITS];
  assign below_span  = !delay[WALK_BITS-1] && (delay[RANGE_BITS-1:SPAN_LOW] & below_span_mask) == '0;
  assign at_span     = !delay[WALK_BITS-1] && delay[RANGE_BITS-1:SPAN_LOW] == span && delay[SPAN_LOW-1:0] == '0;

  always_ff @(posedge clk) begin
    outcome.valid       <= !rst && second.valid;
    outcome.walk_id     <= second.walk_id;
    outcome.dead        <= (stopped_valid && stopped_walk == second.walk_id)
                           || (outcome_live && outcome.stop && outcome.walk_id == second.walk_id);
    outcome.stop        <= second.overrun || !(below_span || at_span);
    outcome.overrun     <= second.overrun;
    outcome.forward_in  <= below_span;
    outcome.reverse_in  <= below_span || at_span;
    outcome.delay       <= delay[RANGE_BITS-1:0];
    outcome.forward     <= entry_basis ? second.enabled.forward1 : second.enabled.forward0;
    outcome.reverse     <= entry_basis ? second.enabled.reverse1 : second.enabled.reverse0;
    outcome.channel     <= second.channel;
    outcome.basis       <= second.basis;
    outcome.entry_basis <= entry_basis;
  end

  // Queue the increments of each entry in range
  result_t fresh;
  logic    push;
  assign fresh = '{forward: outcome.forward && outcome.forward_in, reverse: outcome.reverse && outcome.reverse_in,
                  channel: outcome.channel, basis: outcome.basis, entry_basis: outcome.entry_basis,
                  delay: outcome.delay};
  assign push  = outcome_live && !outcome.overrun && (fresh.forward || fresh.reverse);

  always_ff @(posedge clk) overrun <= !rst && outcome_live && outcome.overrun;

  result_t results [RESULT_DEPTH];
  logic [3:0] write_pointer, read_pointer;
  logic       load;

  always_ff @(posedge clk)
    if (push) results[write_pointer] <= fresh;

  assign load = (!result_valid || result_pop) && stored != 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      result_valid  <= 1'b0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (load) read_pointer <= read_pointer + 1'b1;
      stored <= stored + 5'(push) - 5'(load);
      if (load) result_valid <= 1'b1;
      else if (result_pop) result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (load) result <= results[read_pointer];

  assign busy = active || first.valid || second.valid || outcome.valid || stored != 0 || result_valid;

endmodule
