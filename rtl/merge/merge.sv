// Time-order merge

module merge
  import sheave_pkg::*;
  import merge_pkg::*;
(
  input  logic        clk, rst,
  input  logic        restart = 1'b0,
  input  chan_tag_t   head [16],
  input  logic        head_valid [16],
  output logic        head_ready [16],
  input  time_t       bound [16],
  output tag_t        out_tag,
  output logic        out_valid,
  input  logic        out_ready,
  output time_t       out_bound,
  output logic [15:0] late_pulse,
  output logic        idle
);

  // Hold every take until bounds have reached the root after reset or a
  // restart, which comes with an epoch or a DELAY write. Ripe is set in the last cycle of the warm-up, and each node
  // derives its own copy of the warm flag from it.
  logic [4:0] warmup;
  logic       warm, ripe;

  always_ff @(posedge clk) begin
    warm <= !(rst || restart) && (warm || ripe);
    if (rst || restart) begin
      warmup <= '0;
      ripe   <= 1'b0;
    end else if (!warm) begin
      warmup <= warmup + 1'b1;
      ripe   <= warmup == 5'd30;
    end else begin
      ripe <= 1'b0;
    end
  end

  // Tree levels: 16 input buffers, then 8, 4, 2 and 1 nodes
  merge_item_t item  [31];
  logic        ready [31];
  logic        busy  [31];

  // Input buffers at positions 15..30, nodes at 0..14, node n feeding 2n+1 and 2n+2
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_input
    merge_input #(.CHANNEL(4'(channel))) input_buffer (
      .clk, .rst,
      .head       (head[channel]),
      .head_valid (head_valid[channel]),
      .head_ready (head_ready[channel]),
      .bound      (bound[channel]),
      .item       (item[15 + channel]),
      .item_ready (ready[15 + channel]),
      .busy       (busy[15 + channel])
    );
  end

  for (genvar node = 0; node < 15; node++) begin : g_node
    merge_node tree_node (
      .clk, .rst, .restart, .warm, .ripe,
      .left        (item[2 * node + 1]),
      .left_ready  (ready[2 * node + 1]),
      .right       (item[2 * node + 2]),
      .right_ready (ready[2 * node + 2]),
      .item        (item[node]),
      .item_ready  (ready[node]),
      .busy        (busy[node])
    );
  end

  // Root register, refilled every cycle
  merge_item_t root;
  logic [15:0] root_channel;
  logic [TIME_BITS+3:0] point;
  logic [TIME_BITS+3:0] root_key, next_key;
  logic        point_known;
  logic        below_point;
  logic        accept, accept_copy;
  logic [3:0]  in_flight;
  tag_t        passed;
  logic        passed_valid;
  logic [3:0]  stored;
  logic [2:0]  write_pointer, read_pointer;
  tag_t        storage [8];
  logic        push, pop;

  // Take a tag from the tree only while the root, the passed stage and the
  // output FIFO hold six tags or fewer. The ready flag then comes from a
  // register with no loop through it, and eight FIFO entries keep one tag a
  // clock going with three in flight. A late root tag and a tag popped from
  // the FIFO leave the count a cycle later, which keeps the point check and
  // the consumer's ready flag out of the count.
  logic dropped, popped;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept    <= 1'b0;
      in_flight <= '0;
      dropped   <= 1'b0;
      popped    <= 1'b0;
    end else begin
      accept    <= warm && !restart && in_flight <= 4'd6;
      in_flight <= in_flight + 4'(item[0].valid && accept_copy) - 4'(dropped) - 4'(popped);
      dropped   <= root.valid && below_point;
      popped    <= pop;
    end
  end

  // The copy for the root carries no reset, so that synthesis keeps it
  // apart from the flag for the tree, and is clear from the second cycle of
  // a reset on.
  always_ff @(posedge clk)
    accept_copy <= warm && !restart && in_flight <= 4'd6;

  assign ready[0] = accept;

  // Decode the channel of the root item for its late pulse
  always_ff @(posedge clk) begin
    root       <= item[0];
    root.valid <= item[0].valid && accept_copy && !rst;
    for (int channel = 0; channel < CHANNELS; channel++)
      root_channel[channel] <= item[0].channel == 4'(channel);
  end

  // Compare with the merge point, the largest key released or passed as a
  // bound. The point is either the previous root key or unchanged, so both
  // subtracts run a cycle ahead on the item entering the root, and only
  // their pick by the last point move lies in the loop through the point.
  logic tracking;
  logic moved, move;
  logic before_root, before_point;

  assign root_key = {root.time_, root.channel};
  assign next_key = {item[0].time_, item[0].channel};

  always_ff @(posedge clk) begin
    before_root  <= key_before(next_key, root_key);
    before_point <= key_before(next_key, point);
  end

  assign below_point = point_known && (moved ? before_root : before_point);
  assign move        = !restart && (warm || tracking) && !below_point;

  // The point follows the root through reset and warm-up, so the first
  // stream bound is already the minimum of the channel keys. After a restart
  // it holds until warm and then restarts in one step from the new keys.
  // Build the late pulse a cycle later from the dropped flag and a copy of
  // the channel, so that the check of the point feeds a single flip-flop
  logic [15:0] late_channel;

  always_ff @(posedge clk) begin
    if (rst || move) point <= root_key;
    if (rst) begin
      moved       <= 1'b1;
      point_known <= 1'b0;
      tracking    <= 1'b1;
      late_pulse  <= '0;
    end else begin
      moved <= move;
      if (restart) begin
        point_known <= 1'b0;
        tracking    <= 1'b0;
      end else if (move) begin
        point_known <= warm;
      end
      late_pulse <= dropped ? late_channel : '0;
    end
    late_channel <= root_channel;
  end

  // Hold a passed tag one cycle before the FIFO to keep the compare short
  always_ff @(posedge clk) begin
    if (rst) passed_valid <= 1'b0;
    else     passed_valid <= root.valid && !below_point;
    passed <= '{time_: root.time_, channel: root.channel, basis: root.basis};
  end

  // Output FIFO
  assign push      = passed_valid;
  assign pop       = out_valid && out_ready;
  assign out_valid = stored != 0;
  assign out_tag   = storage[read_pointer];

  always_ff @(posedge clk)
    if (push) storage[write_pointer] <= passed;

  always_ff @(posedge clk) begin
    if (rst) begin
      stored        <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      stored <= stored + 4'(push) - 4'(pop);
      if (push) write_pointer <= write_pointer + 1'b1;
      if (pop) read_pointer <= read_pointer + 1'b1;
    end
  end

  // A waiting tag bounds everything behind it
  assign out_bound = out_valid ? out_tag.time_ : point[TIME_BITS+3:4];

  always_comb begin
    idle = !out_valid && !root.valid && !passed_valid;
    for (int position = 0; position < 31; position++) idle = idle && !busy[position];
  end

endmodule
