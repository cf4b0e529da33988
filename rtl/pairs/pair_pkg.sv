// Pair unit types

package pair_pkg;

  import sheave_pkg::*;

  localparam int INDEX_BITS       = 14;   // absolute history index, wraps
  localparam int ENTRY_COUNT_BITS = 10;   // 0..512 valid entries
  localparam int SPAN_BITS        = 35;   // stored history time
  localparam int WALK_BITS        = 26;   // time compared by a walk
  localparam int RANGE_BITS       = 23;   // in-range delay, 0..2^22

  // Histogram of one pair orientation, as bank and local number
  typedef struct packed {
    logic       valid;
    logic [1:0] bank;
    logic [3:0] local_;
  } slot_t;

  // Selection of one partner for one new-tag channel and basis
  typedef struct packed {
    logic  partner;
    slot_t forward0;   // entry starts, new tag stops, entry basis 0
    slot_t forward1;   // entry basis 1
    slot_t reverse0;   // new tag starts, entry stops, entry basis 0
    slot_t reverse1;
  } selection_t;

  typedef struct packed {
    logic [WALK_BITS-1:0]   time_;
    slot_t                  forward0, forward1, reverse0, reverse1;
    logic [INDEX_BITS-1:0]  start;    // newest entry before the new tag
    logic [ENTRY_COUNT_BITS-1:0] limit;    // entries that may be read
  } walk_t;

  // Entry result with up to two increments
  typedef struct packed {
    slot_t                  forward;
    slot_t                  reverse;
    logic [RANGE_BITS-1:0] delay;    // new tag time minus entry time
  } result_t;

  // Increment before its bin is formed
  typedef struct packed {
    logic [3:0]             local_;
    logic                   reverse;
    logic [RANGE_BITS-1:0] delay;
  } pending_t;

endpackage
