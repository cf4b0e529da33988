// Two-input merge node

module merge_node
  import sheave_pkg::*;
  import merge_pkg::*;
(
  input  logic        clk, rst,
  input  logic        restart,
  input  logic        warm,
  input  logic        ripe,
  input  merge_item_t left,
  output logic        left_ready,
  input  merge_item_t right,
  output logic        right_ready,
  output merge_item_t item,
  input  logic        item_ready,
  output logic        busy
);

  // Heads of both sides and the items behind them, copied from the children
  // so that every order is known a cycle before it is needed. A head or copy
  // that holds a bound is refreshed every cycle.
  merge_item_t head_left, head_right, next_left, next_right;
  merge_item_t behind_left, behind_right, entering_left, entering_right;

  // Orders between the four registers of both sides. Every channel on the
  // left is lower than every channel on the right, so the left wins ties.
  // The order of the heads is set when the left head goes first, each other
  // order when the right item goes first.
  logic order_head_head, right_behind_head, right_head_behind, right_behind_behind;

  // Take state. A shift flag is set while its head moves on this cycle, that
  // is while the head holds a bound or is taken. An accept flag is set while
  // the side takes its child's item into the copy behind the head.
  logic shift_left, shift_right;
  logic accept_left, accept_right;
  logic taken_loop;
  logic [1:0] held;

  // Copies of the flags for the data muxes, the order updates, the output
  // queue and the ports, so that the flags of the take loop drive nothing
  // else. The copies carry no reset, which keeps synthesis from merging them
  // with the loop flags, and match those flags from the second cycle of a
  // reset on.
  logic shift_left_copy, shift_right_copy;
  logic accept_left_copy, accept_right_copy;
  logic pick_left, taken;

  // Decide every take a cycle ahead in three levels of hand-mapped LUTs.
  // The mapper left to itself shares terms between the levels and reaches
  // five. The first level reads registers only, and the child's valid flag
  // enters at the last level because it comes over the long route.
  logic open, next_left_valid, next_right_valid;
  logic first_if_right_stays, first_if_right_moves, free_left, free_right;
  logic next_first, go_left, go_right;
  logic shift_left_next, shift_right_next, accept_left_next, accept_right_next, taken_next;
  logic shift_left_data, shift_right_data, accept_left_data, accept_right_data, taken_data;

  // Derive the warm flag in every node with a LUT of its own, so that
  // synthesis keeps a flip-flop per node instead of one with long routes to
  // all of them
  logic warm_next, warm_here;

  merge_lut #(16'h000E) warm_lut (.a(warm), .b(ripe), .c(rst), .d(restart), .z(warm_next));

  always_ff @(posedge clk) warm_here <= warm_next;

  // Allow a take while the output holds at most one tag besides this
  // cycle's, so a take needs room even if the parent takes nothing. Nothing
  // is taken until the bounds have filled the tree after reset.
  merge_lut #(16'h222A) open_lut (.a(warm_here), .b(held[1]), .c(held[0]), .d(taken_loop), .z(open));

  // Find the next heads and their order for either move of the right side
  merge_lut #(16'hD8D8) next_left_lut (.a(shift_left), .b(behind_left.valid), .c(head_left.valid),
                                       .d(1'b0), .z(next_left_valid));
  merge_lut #(16'hD8D8) next_right_lut (.a(shift_right), .b(behind_right.valid), .c(head_right.valid),
                                        .d(1'b0), .z(next_right_valid));
  merge_lut #(16'h7272) stays_lut (.a(shift_left), .b(right_behind_head), .c(order_head_head),
                                   .d(1'b0), .z(first_if_right_stays));
  merge_lut #(16'h2727) moves_lut (.a(shift_left), .b(right_behind_behind), .c(right_head_behind),
                                   .d(1'b0), .z(first_if_right_moves));

  // Find the sides whose copy behind is free next cycle unless the child
  // hands over a tag
  merge_lut #(16'h313F) free_left_lut (.a(accept_left), .b(behind_left.valid), .c(shift_left),
                                       .d(head_left.valid), .z(free_left));
  merge_lut #(16'h313F) free_right_lut (.a(accept_right), .b(behind_right.valid), .c(shift_right),
                                        .d(head_right.valid), .z(free_right));

  // Pick the side that goes first
  merge_lut #(16'hD8D8) first_lut (.a(shift_right), .b(first_if_right_moves), .c(first_if_right_stays),
                                   .d(1'b0), .z(next_first));
  merge_lut #(16'hA280) go_left_lut (.a(open), .b(shift_right), .c(first_if_right_moves),
                                     .d(first_if_right_stays), .z(go_left));
  merge_lut #(16'h082A) go_right_lut (.a(open), .b(shift_right), .c(first_if_right_moves),
                                      .d(first_if_right_stays), .z(go_right));

  // Take the first head if it holds a tag. Each flag has a second LUT for its
  // copy, so that the loop stays apart from the data muxes.
  merge_lut #(16'hDDDD) shift_left_lut (.a(next_left_valid), .b(go_left), .c(1'b0), .d(1'b0),
                                        .z(shift_left_next));
  merge_lut #(16'hDDDD) shift_right_lut (.a(next_right_valid), .b(go_right), .c(1'b0), .d(1'b0),
                                         .z(shift_right_next));
  merge_lut #(16'hFFF2) accept_left_lut (.a(accept_left), .b(left.valid), .c(free_left), .d(go_left),
                                         .z(accept_left_next));
  merge_lut #(16'hFFF2) accept_right_lut (.a(accept_right), .b(right.valid), .c(free_right), .d(go_right),
                                          .z(accept_right_next));
  merge_lut #(16'hF888) taken_lut (.a(next_left_valid), .b(go_left), .c(next_right_valid), .d(go_right),
                                   .z(taken_next));

  merge_lut #(16'hDDDD) shift_left_copy_lut (.a(next_left_valid), .b(go_left), .c(1'b0), .d(1'b0),
                                             .z(shift_left_data));
  merge_lut #(16'hDDDD) shift_right_copy_lut (.a(next_right_valid), .b(go_right), .c(1'b0), .d(1'b0),
                                              .z(shift_right_data));
  merge_lut #(16'hFFF2) accept_left_copy_lut (.a(accept_left), .b(left.valid), .c(free_left), .d(go_left),
                                              .z(accept_left_data));
  merge_lut #(16'hFFF2) accept_right_copy_lut (.a(accept_right), .b(right.valid), .c(free_right),
                                               .d(go_right), .z(accept_right_data));
  merge_lut #(16'hF888) taken_copy_lut (.a(next_left_valid), .b(go_left), .c(next_right_valid),
                                        .d(go_right), .z(taken_data));

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_left      <= 1'b1;
      shift_right     <= 1'b1;
      accept_left     <= 1'b1;
      accept_right    <= 1'b1;
      taken_loop      <= 1'b0;
      order_head_head <= 1'b0;
    end else begin
      shift_left      <= shift_left_next;
      shift_right     <= shift_right_next;
      accept_left     <= accept_left_next;
      accept_right    <= accept_right_next;
      taken_loop      <= taken_next;
      order_head_head <= next_first;
    end
  end

  always_ff @(posedge clk) begin
    pick_left         <= next_first;
    shift_left_copy   <= shift_left_data;
    shift_right_copy  <= shift_right_data;
    accept_left_copy  <= accept_left_data;
    accept_right_copy <= accept_right_data;
    taken             <= taken_data;
  end

  // The child sees its ready flag straight from a flip-flop across the long
  // route between nodes
  assign left_ready  = accept_left_copy;
  assign right_ready = accept_right_copy;

  // Move the heads and load the copies behind them. Reset clears the valid
  // bits only, so bounds keep flowing to the root.
  assign next_left      = shift_left_copy ? behind_left : head_left;
  assign next_right     = shift_right_copy ? behind_right : head_right;
  assign entering_left  = accept_left_copy ? left : behind_left;
  assign entering_right = accept_right_copy ? right : behind_right;

  always_ff @(posedge clk) begin
    head_left    <= next_left;
    head_right   <= next_right;
    behind_left  <= entering_left;
    behind_right <= entering_right;
    if (rst) begin
      head_left.valid    <= 1'b0;
      head_right.valid   <= 1'b0;
      behind_left.valid  <= 1'b0;
      behind_right.valid <= 1'b0;
    end
  end

  // Compare the next contents of the registers of both sides, so that each
  // order is known in the cycle its items arrive. The muxes that load the
  // registers feed the subtracts, and the sign bit goes straight into the
  // order flag.
  always_ff @(posedge clk) begin
    right_behind_head   <= time_before(entering_left.time_, next_right.time_);
    right_head_behind   <= time_before(next_left.time_, entering_right.time_);
    right_behind_behind <= time_before(entering_left.time_, entering_right.time_);
  end

  // Offer the taken tag, else the smaller key as a bound
  merge_item_t next_item;

  always_comb begin
    next_item       = pick_left ? head_left : head_right;
    next_item.valid = taken;
    if (!taken) next_item.basis = 1'b0;
  end

  // Output queue: the item the parent sees and two tags behind it. Data
  // inputs depend on local state only, the parent's take reaches enables.
  merge_item_t slot [2];
  logic        write_pointer, read_pointer;
  logic [1:0]  queued;
  logic        waiting;
  logic        item_free, write_slot;

  assign item_free  = !item.valid || item_ready;
  assign write_slot = taken && (waiting || !item_free);
  assign busy       = head_left.valid || head_right.valid || behind_left.valid || behind_right.valid
                      || held != 0;

  // Count the queue for either answer of the parent in the first LUT level
  // and pick one in the second, so that the parent's flag, which comes over
  // the long route, enters last. The item moves on (drains) when the parent
  // takes it or it holds a bound.
  logic drain_queued0, drain_queued1, drain_waiting, drain_write, drain_read;
  logic hold_queued0, hold_queued1, hold_waiting, hold_write;
  logic queued0_next, queued1_next, waiting_next, write_pointer_next, read_pointer_next;

  merge_lut #(16'hAA5A) drain_queued0_lut (.a(queued[0]), .b(queued[1]), .c(waiting), .d(taken),
                                           .z(drain_queued0));
  merge_lut #(16'hCC9C) drain_queued1_lut (.a(queued[0]), .b(queued[1]), .c(waiting), .d(taken),
                                           .z(drain_queued1));
  merge_lut #(16'hEEDE) drain_waiting_lut (.a(queued[0]), .b(queued[1]), .c(waiting), .d(taken),
                                           .z(drain_waiting));
  merge_lut #(16'h55AA) hold_queued0_lut (.a(queued[0]), .b(queued[1]), .c(waiting), .d(taken),
                                          .z(hold_queued0));
  merge_lut #(16'h66CC) hold_queued1_lut (.a(queued[0]), .b(queued[1]), .c(waiting), .d(taken),
                                          .z(hold_queued1));
  merge_lut #(16'h77EE) hold_waiting_lut (.a(queued[0]), .b(queued[1]), .c(waiting), .d(taken),
                                          .z(hold_waiting));
  merge_lut #(16'h6A6A) drain_write_lut (.a(write_pointer), .b(waiting), .c(taken), .d(1'b0),
                                         .z(drain_write));
  merge_lut #(16'h5A5A) hold_write_lut (.a(write_pointer), .b(waiting), .c(taken), .d(1'b0),
                                        .z(hold_write));
  merge_lut #(16'h6666) drain_read_lut (.a(read_pointer), .b(waiting), .c(1'b0), .d(1'b0),
                                        .z(drain_read));

  merge_lut #(16'hF2D0) queued0_lut (.a(item.valid), .b(item_ready), .c(drain_queued0), .d(hold_queued0),
                                     .z(queued0_next));
  merge_lut #(16'hF2D0) queued1_lut (.a(item.valid), .b(item_ready), .c(drain_queued1), .d(hold_queued1),
                                     .z(queued1_next));
  merge_lut #(16'hF2D0) waiting_lut (.a(item.valid), .b(item_ready), .c(drain_waiting), .d(hold_waiting),
                                     .z(waiting_next));
  merge_lut #(16'hF2D0) write_lut (.a(item.valid), .b(item_ready), .c(drain_write), .d(hold_write),
                                   .z(write_pointer_next));
  merge_lut #(16'hF2D0) read_lut (.a(item.valid), .b(item_ready), .c(drain_read), .d(read_pointer),
                                  .z(read_pointer_next));

  always_ff @(posedge clk) begin
    if (item_free) item <= waiting ? slot[read_pointer] : next_item;
    if (rst) begin
      item.valid    <= 1'b0;
      held          <= '0;
      queued        <= '0;
      waiting       <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      held          <= held - 2'(item.valid && item_ready) + 2'(taken);
      queued        <= {queued1_next, queued0_next};
      waiting       <= waiting_next;
      write_pointer <= write_pointer_next;
      read_pointer  <= read_pointer_next;
    end
  end

  always_ff @(posedge clk)
    if (write_slot) slot[write_pointer] <= next_item;

endmodule

// Hand-mapped LUT

/* verilator lint_off DECLFILENAME */
module merge_lut #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic a, b, c, d,
  output logic z
);

`ifdef SYNTHESIS
  LUT4 #(.INIT(INIT)) lut (.A(a), .B(b), .C(c), .D(d), .Z(z));
`else
  assign z = INIT[{d, c, b, a}];
`endif

endmodule
/* verilator lint_on DECLFILENAME */
