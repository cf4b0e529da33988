// History copy and its walker

module pair_walker
  import sheave_pkg::*;
  import pair_pkg::*;
(
  input  logic        clk, rst,
  // history writes, shared by both copies
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [35:0] write_data,
  input  logic [INDEX_BITS-1:0] written,   // entries written so far
  // range, from the bin shift
  input  logic [RANGE_BITS-1:0] span,
  input  logic [RANGE_BITS-1:0] below_span_mask,   // bits that must be clear below the span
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
  (* no_rw_check *) logic [35:0] history [HISTORY_DEPTH];
  logic [WALK_BITS:0] entry;

  // Time bits above the walk width stay in the entry but are never compared
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk)
    if (write_enable) history[write_address] <= write_data;

  // Current walk
  logic                   active;
  logic [2:0]             walk_id;
  logic [WALK_BITS-1:0]   walk_time;
  slot_t                  forward0, forward1, reverse0, reverse1;
  logic [INDEX_BITS-1:0]  index;
  logic [ENTRY_COUNT_BITS-1:0] remaining;
  logic                   final_read;
  logic [7:0]             stopped;

  // Read pipeline: issue, EBR register, fabric register, result
  typedef struct packed {
    logic                  valid;
    logic [2:0]            walk_id;
    logic [INDEX_BITS-1:0] index;
    logic [WALK_BITS-1:0]  time_;
    slot_t                 forward0, forward1, reverse0, reverse1;
  } stage_t;

  typedef struct packed {
    logic                  valid;
    logic [2:0]            walk_id;
    logic                  overrun;
    logic [WALK_BITS-1:0]  time_;
    slot_t                 forward0, forward1, reverse0, reverse1;
  } checked_t;

  stage_t   first;
  checked_t second;

  // Mark the entry overwritten once its slot has been written again
  logic [INDEX_BITS-1:0] age;
  logic                  overwritten;
  assign age         = written - first.index;
  assign overwritten = age > INDEX_BITS'(HISTORY_DEPTH);

  typedef struct packed {
    logic                   valid;
    logic [2:0]             walk_id;
    logic                   dead;      // its walk has already stopped
    logic                   stop;      // entry out of range or overwritten
    logic                   overrun;
    logic                   forward_in;
    logic                   reverse_in;
    logic [RANGE_BITS-1:0] delay;
    slot_t                  forward;
    slot_t                  reverse;
  } outcome_t;

  outcome_t outcome;
  logic     outcome_live;
  logic     stop_now;
  logic     issue;
  logic     free;
  logic     credit;
  logic [4:0] stored;
  logic [2:0] in_flight;

  // Stop the walk at its first entry out of range or overwritten
  assign outcome_live = outcome.valid && !outcome.dead;
  assign stop_now     = outcome_live && outcome.stop && active && outcome.walk_id == walk_id;

  // Issue only while every read in flight can land in the result FIFO. The
  // credit is a cycle old, so it keeps room for one more push and issue.
  assign in_flight = 3'(first.valid) + 3'(second.valid) + 3'(outcome.valid);
  assign issue     = active && !stop_now && credit;
  assign free      = !active || stop_now || (issue && final_read);
  assign take      = free && request_valid;

  always_ff @(posedge clk) begin
    if (rst) credit <= 1'b0;
    else     credit <= 6'(stored) + 6'(in_flight) + 6'd3 <= 6'(RESULT_DEPTH);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active  <= 1'b0;
      walk_id <= '0;
      stopped <= '0;
    end else begin
      if (outcome_live && outcome.stop) stopped[outcome.walk_id] <= 1'b1;
      if (take) begin
        active           <= 1'b1;
        walk_id          <= walk_id + 1'b1;
        stopped[walk_id + 1'b1] <= 1'b0;
      end else if (free) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      walk_time <= request.time_;
      forward0  <= request.forward0;
      forward1  <= request.forward1;
      reverse0  <= request.reverse0;
      reverse1  <= request.reverse1;
      index      <= request.start;
      remaining  <= request.limit;
      final_read <= request.limit == 1;
    end else if (issue) begin
      index      <= index - 1'b1;
      remaining  <= remaining - 1'b1;
      final_read <= remaining == 2;
    end
  end

  // Read the entry and carry the walk along
  always_ff @(posedge clk) begin
    read_data <= history[index[8:0]];
    entry     <= {read_data[35], read_data[WALK_BITS-1:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first  <= '0;
      second <= '0;
    end else begin
      first <= '{valid: issue, walk_id: walk_id, index: index, time_: walk_time,
                 forward0: forward0, forward1: forward1, reverse0: reverse0, reverse1: reverse1};
      second <= '{valid: first.valid, walk_id: first.walk_id, overrun: overwritten, time_: first.time_,
                  forward0: first.forward0, forward1: first.forward1,
                  reverse0: first.reverse0, reverse1: first.reverse1};
    end
  end

  // Delay from the entry to the new tag and its range. A walk reads at most
  // three entries past the first one out of range, and valid entries lie
  // within 2^23 of each other, so the delay stays below 2^25 and the low
  // bits of the times give it exactly.
  logic [WALK_BITS-1:0] delay;
  logic                 entry_basis, below_span;
  assign delay       = second.time_ - entry[WALK_BITS-1:0];
  assign entry_basis = entry[WALK_BITS];
  assign below_span  = delay[WALK_BITS-1:RANGE_BITS] == '0 && (delay[RANGE_BITS-1:0] & below_span_mask) == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      outcome <= '0;
    end else begin
      outcome.valid      <= second.valid;
      outcome.walk_id    <= second.walk_id;
      outcome.dead       <= stopped[second.walk_id]
                            || (outcome_live && outcome.stop && outcome.walk_id == second.walk_id);
      outcome.stop       <= second.overrun || !(below_span || delay == WALK_BITS'(span));
      outcome.overrun    <= second.overrun;
      outcome.forward_in <= below_span;
      outcome.reverse_in <= below_span || delay == WALK_BITS'(span);
      outcome.delay      <= delay[RANGE_BITS-1:0];
      outcome.forward    <= entry_basis ? second.forward1 : second.forward0;
      outcome.reverse    <= entry_basis ? second.reverse1 : second.reverse0;
    end
  end

  // Queue the increments of each entry in range
  result_t fresh;
  logic    push;
  always_comb begin
    fresh.forward       = outcome.forward;
    fresh.forward.valid = outcome.forward.valid && outcome.forward_in;
    fresh.reverse       = outcome.reverse;
    fresh.reverse.valid = outcome.reverse.valid && outcome.reverse_in;
    fresh.delay         = outcome.delay;
  end
  assign push = outcome_live && !outcome.overrun && (fresh.forward.valid || fresh.reverse.valid);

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
