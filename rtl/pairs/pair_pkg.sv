// Pair unit types

package pair_pkg;

  import sheave_pkg::*;

  localparam int INDEX_BITS       = 14;   // absolute history index, wraps
  localparam int WALK_BITS        = 24;   // time compared by a walk
  localparam int RANGE_BITS       = 23;   // in-range delay, 0..2^22
  localparam int SPAN_LOW         = 10;   // the span is at least 2^10
  localparam int ORIENT_BITS      = 10;   // start, start basis, stop, stop basis

  // Short counts and comparisons in plain logic, because a carry chain of a
  // few bits costs more than the logic once its feed cells are counted
  function automatic logic [15:0] count_up(input logic [15:0] value, input logic carry_in);
    logic carry;
    carry = carry_in;
    for (int position = 0; position < 16; position++) begin
      count_up[position] = value[position] ^ carry;
      carry              = carry && value[position];
    end
  endfunction

  function automatic logic greater(input logic [7:0] value, input logic [7:0] limit);
    logic equal;
    greater = 1'b0;
    equal   = 1'b1;
    for (int position = 7; position >= 0; position--) begin
      greater = greater || (equal && value[position] && !limit[position]);
      equal   = equal && value[position] == limit[position];
    end
  endfunction

  // Span bit and the bits at or above it, from the bin shift, without a
  // carry chain. Shifts of 13 and up give neither.
  function automatic logic [RANGE_BITS-1:SPAN_LOW] span_of(input logic [3:0] shift);
    for (int position = SPAN_LOW; position < RANGE_BITS; position++)
      span_of[position] = shift == 4'(position - SPAN_LOW);
  endfunction

  function automatic logic [RANGE_BITS-1:SPAN_LOW] below_span_mask_of(input logic [3:0] shift);
    logic reached;
    reached = 1'b0;
    for (int position = SPAN_LOW; position < RANGE_BITS; position++) begin
      reached                      = reached || shift == 4'(position - SPAN_LOW);
      below_span_mask_of[position] = reached;
    end
  endfunction

  // Enabled orientations of one partner for one new-tag channel and basis
  typedef struct packed {
    logic forward0;   // entry starts, new tag stops, entry basis 0
    logic forward1;   // entry basis 1
    logic reverse0;   // new tag starts, entry stops, entry basis 0
    logic reverse1;
  } enabled_t;

  typedef struct packed {
    logic [WALK_BITS-1:0]  time_;
    logic [3:0]            channel;  // of the new tag
    logic                  basis;
    enabled_t              enabled;
    logic [INDEX_BITS-1:0] start;    // newest entry before the new tag
    logic [8:0]            last;     // low bits of the oldest entry to read
  } walk_t;

  // Entry result with up to two increments
  typedef struct packed {
    logic                  forward;
    logic                  reverse;
    logic [3:0]            channel;       // of the new tag
    logic                  basis;
    logic                  entry_basis;
    logic [RANGE_BITS-1:0] delay;         // new tag time minus entry time
  } result_t;

  // One increment of a walker, before its histogram is known
  typedef struct packed {
    logic [3:0]            channel;
    logic                  basis;
    logic                  entry_basis;
    logic                  reverse;
    logic [RANGE_BITS-1:0] delay;
  } offer_t;

endpackage
