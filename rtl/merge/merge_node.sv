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
  logic        item_free;

  // Decide every take one cycle ahead from the next heads, so the
  // handshakes towards both neighbours come straight from registers
  logic left_first, take_left, take_right;
  logic next_first, room;
  logic left_can, right_can, take_left_next, take_right_next;
  logic behind_left_next, behind_right_next;
  logic [1:0] held;

  assign advance_left  = !head_left.valid || take_left;
  assign advance_right = !head_right.valid || take_right;
  assign next_left     = advance_left ? behind_left : head_left;
  assign next_right    = advance_right ? behind_right : head_right;

  // Compare every pair of present and incoming heads. Every channel on the
  // left is lower than every channel on the right, so the left wins ties.
  logic order_now_now, order_in_now, order_now_in, order_in_in;
  assign order_now_now = not_before(head_left.time_, head_right.time_);
  assign order_in_now  = not_before(behind_left.time_, head_right.time_);
  assign order_now_in  = not_before(head_left.time_, behind_right.time_);
  assign order_in_in   = not_before(behind_left.time_, behind_right.time_);

  // Select with one-hot terms formed from registers, so that a single level
  // of logic follows the compares
  logic select_now_now, select_in_now, select_now_in, select_in_in;
  assign select_now_now = !advance_left && !advance_right;
  assign select_in_now  = advance_left && !advance_right;
  assign select_now_in  = !advance_left && advance_right;
  assign select_in_in   = advance_left && advance_right;
  assign next_first     = (select_now_now && order_now_now) || (select_in_now && order_in_now)
                          || (select_now_in && order_now_in) || (select_in_in && order_in_in);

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

  always_ff @(posedge clk) begin
    if (rst) begin
      head_left    <= '0;
      head_right   <= '0;
      behind_left  <= '0;
      behind_right <= '0;
      left_first   <= 1'b0;
      take_left    <= 1'b0;
      take_right   <= 1'b0;
      left_ready   <= 1'b1;
      right_ready  <= 1'b1;
    end else begin
      head_left  <= next_left;
      head_right <= next_right;
      if (left_ready) behind_left <= left;
      if (right_ready) behind_right <= right;
      left_first <= next_first;
      take_left   <= take_left_next;
      take_right  <= take_right_next;
      left_ready  <= !behind_left_next || !next_left.valid || take_left_next;
      right_ready <= !behind_right_next || !next_right.valid || take_right_next;
    end
  end

  // Offer the taken tag, else the smaller key as a bound
  assign pick = left_first ? head_left : head_right;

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
    if (rst) begin
      item          <= '0;
      held          <= '0;
      queued        <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      held   <= held - 2'(item.valid && item_ready) + 2'(next_item.valid);
      queued <= queued + 2'(write_slot) - 2'(refill);
      if (write_slot) write_pointer <= !write_pointer;
      if (refill) read_pointer <= !read_pointer;
      if (item_free) item <= queued != 0 ? slot[read_pointer] : next_item;
    end
  end

  always_ff @(posedge clk)
    if (write_slot) slot[write_pointer] <= next_item;

endmodule
