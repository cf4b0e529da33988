// Merge stream items

package merge_pkg;

  import sheave_pkg::*;

  // A stream item is a tag when valid, else a bound on every later item of
  // its stream
  typedef struct packed {
    logic       valid;
    time_t      time_;
    logic [3:0] channel;
    logic       basis;
  } merge_item_t;

  // Check that time b is not before time a (modular, half range).
  function automatic logic not_before(input time_t a, input time_t b);
    time_t difference;
    difference = b - a;
    return !difference[TIME_BITS-1];
  endfunction

endpackage
