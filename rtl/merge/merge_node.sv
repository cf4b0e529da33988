// Two-input merge node

module merge_node
  import sheave_pkg::*;
  import merge_pkg::*;
(
  input  logic        clk, rst,
  input  logic        warm,
  input  merge_item_t left,
  output logic        left_ready,
  input  merge_item_t right,
  output logic        right_ready,
  output merge_item_t item,
  input  logic        item_ready,
  output logic        busy
);

  // Heads of both sides and the items behind them, copied from the children
  // so that every compare runs between registers of this node. A head or
  // copy that holds a bound is refreshed every cycle.
  merge_item_t head_left, head_right, next_left, next_right;
  merge_item_t behind_left, behind_right;
  merge_item_t pick;
  merge_item_t next_item;
  logic        advance_left, advance_right;

  // Copies of the advance terms held in registers for the wide head muxes,
  // which keeps that fanout off the take decision
  logic        shift_left, shift_right;
  logic        item_free;

  // Decide every take one cycle ahead from the next heads, so the
  // handshakes towards both neighbours come straight from registers
  logic take_left, take_right;
  logic next_first, room;
  logic left_can, right_can, take_left_next, take_right_next;
  logic behind_left_next, behind_right_next;
  logic [1:0] held;

  assign advance_left  = !head_left.valid || take_left;
  assign advance_right = !head_right.valid || take_right;
  assign next_left     = shift_left ? behind_left : head_left;
  assign next_right    = shift_right ? behind_right : head_right;

  // Orders between the four registers of both sides, each true when the left
  // item goes first. Every channel on the left is lower than every channel on
  // the right, so the left wins ties.
  logic order_head_head, order_behind_head, order_head_behind, order_behind_behind;

  assign next_first = advance_left ? (advance_right ? order_behind_behind : order_behind_head)
                                   : (advance_right ? order_head_behind : order_head_head);

  // Compare each incoming item with the other side a cycle before it can
  // become a head, so that no subtract lies ahead of a take decision
  logic in_head, in_behind, head_in, behind_in, in_in;
  logic order_behind_head_next, order_head_behind_next, order_behind_behind_next;

  assign in_head   = not_before(left.time_, head_right.time_);
  assign in_behind = not_before(left.time_, behind_right.time_);
  assign head_in   = not_before(head_left.time_, right.time_);
  assign behind_in = not_before(behind_left.time_, right.time_);
  assign in_in     = not_before(left.time_, right.time_);

  assign order_behind_head_next = left_ready ? (advance_right ? in_behind : in_head)
                                             : (advance_right ? order_behind_behind : order_behind_head);
  assign order_head_behind_next = right_ready ? (advance_left ? behind_in : head_in)
                                              : (advance_left ? order_behind_behind : order_head_behind);
  always_comb begin
    case ({left_ready, right_ready})
      2'b11:   order_behind_behind_next = in_in;
      2'b10:   order_behind_behind_next = in_behind;
      2'b01:   order_behind_behind_next = behind_in;
      default: order_behind_behind_next = order_behind_behind;
    endcase
  end

  // Up to three tags wait at the output. A take needs room even if the parent
  // takes nothing, which keeps the parent's handshake out of the decision.
  // Nothing is taken until the bounds have filled the tree after reset.
  assign room            = 3'(held) + 3'(take_left) + 3'(take_right) <= 3'd2;
  assign left_can        = warm && room && next_left.valid;
  assign right_can       = warm && room && next_right.valid;
  assign take_left_next  = left_can && next_first;
  assign take_right_next = right_can && !next_first;

  // A side is ready for its child while the copy behind the head is free
  // or moves on. Register it from next-cycle values, so that the child sees
  // a flip-flop across the long route between nodes.
  assign behind_left_next  = left_ready ? left.valid : behind_left.valid;
  assign behind_right_next = right_ready ? right.valid : behind_right.valid;

  // Reset clears the control bits only, so bounds keep flowing to the root
  always_ff @(posedge clk) begin
    head_left  <= next_left;
    head_right <= next_right;
    if (left_ready) behind_left <= left;
    if (right_ready) behind_right <= right;
    order_head_head     <= next_first;
    order_behind_head   <= order_behind_head_next;
    order_head_behind   <= order_head_behind_next;
    order_behind_behind <= order_behind_behind_next;
    take_left   <= take_left_next;
    take_right  <= take_right_next;
    left_ready  <= !behind_left_next || !next_left.valid || take_left_next;
    right_ready <= !behind_right_next || !next_right.valid || take_right_next;
    shift_left  <= !next_left.valid || take_left_next;
    shift_right <= !next_right.valid || take_right_next;
    if (rst) begin
      shift_left         <= 1'b1;
      shift_right        <= 1'b1;
      head_left.valid    <= 1'b0;
      head_right.valid   <= 1'b0;
      behind_left.valid  <= 1'b0;
      behind_right.valid <= 1'b0;
      take_left          <= 1'b0;
      take_right         <= 1'b0;
      left_ready         <= 1'b1;
      right_ready        <= 1'b1;
    end
  end

  // Offer the taken tag, else the smaller key as a bound
  assign pick = order_head_head ? head_left : head_right;

  always_comb begin
    next_item       = pick;
    next_item.valid = take_left || take_right;
    if (!next_item.valid) next_item.basis = 1'b0;
  end

  assign item_free = !item.valid || item_ready;
  assign busy      = head_left.valid || head_right.valid || behind_left.valid || behind_right.valid
                     || held != 0;

  // Output queue: the item the parent sees and two tags behind it. Data
  // inputs depend on local state only, the parent's take reaches enables.
  merge_item_t slot [2];
  logic        write_pointer, read_pointer;
  logic [1:0]  queued;
  logic        refill, write_slot;

  assign refill     = item_free && queued != 0;
  assign write_slot = next_item.valid && (!item_free || queued != 0);

  always_ff @(posedge clk) begin
    if (item_free) item <= queued != 0 ? slot[read_pointer] : next_item;
    if (rst) begin
      item.valid    <= 1'b0;
      held          <= '0;
      queued        <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      held   <= held - 2'(item.valid && item_ready) + 2'(next_item.valid);
      queued <= queued + 2'(write_slot) - 2'(refill);
      if (write_slot) write_pointer <= !write_pointer;
      if (refill) read_pointer <= !read_pointer;
    end
  end

  always_ff @(posedge clk)
    if (write_slot) slot[write_pointer] <= next_item;

endmodule
