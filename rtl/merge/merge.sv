// Time-order merge

module merge
  import sheave_pkg::*;
  import merge_pkg::*;
(
  input  logic        clk, rst,
  input  logic        epoch = 1'b0,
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

  // Hold every take until bounds have reached the root after reset or an epoch
  logic [4:0] warmup;
  logic       warm;

  always_ff @(posedge clk) begin
    if (rst || epoch) begin
      warmup <= '0;
      warm   <= 1'b0;
    end else begin
      if (!warm) warmup <= warmup + 1'b1;
      if (&warmup) warm <= 1'b1;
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
      .clk, .rst, .warm,
      .left        (item[2 * node + 1]),
      .left_ready  (ready[2 * node + 1]),
      .right       (item[2 * node + 2]),
      .right_ready (ready[2 * node + 2]),
      .item        (item[node]),
      .item_ready  (ready[node]),
      .busy        (busy[node])
    );
  end

  // Root register, refilled every cycle. A tag is taken only while the
  // output FIFO has room for it and for the tag ahead of it.
  merge_item_t root;
  logic [TIME_BITS+3:0] point;
  logic [TIME_BITS+3:0] root_key;
  logic [TIME_BITS+3:0] key_difference;
  logic        point_known;
  logic        below_point;
  logic        room;
  tag_t        passed;
  logic        passed_valid;
  logic [2:0]  stored;
  logic [1:0]  write_pointer, read_pointer;
  tag_t        storage [4];

  assign room     = stored + 3'(root.valid) + 3'(passed_valid) < 3'd4;
  assign ready[0] = room && warm;

  always_ff @(posedge clk) begin
    root       <= item[0];
    root.valid <= item[0].valid && warm && room && !rst;
  end

  // Compare with the merge point, the largest key released or passed as a bound
  logic tracking;

  assign root_key       = {root.time_, root.channel};
  assign key_difference = root_key - point;
  assign below_point    = point_known && key_difference[TIME_BITS+3];

  // The point follows the root through reset and warm-up, so the first
  // stream bound is already the minimum of the channel keys. After an epoch
  // it holds until warm and then restarts in one step from the new keys.
  always_ff @(posedge clk) begin
    if (rst) begin
      point       <= root_key;
      point_known <= 1'b0;
      tracking    <= 1'b1;
      late_pulse  <= '0;
    end else begin
      late_pulse <= '0;
      if (epoch) begin
        point_known <= 1'b0;
        tracking    <= 1'b0;
      end else if ((warm || tracking) && !below_point) begin
        point       <= root_key;
        point_known <= warm;
      end
      if (root.valid && below_point) late_pulse[root.channel] <= 1'b1;
    end
  end

  // Hold a passed tag one cycle before the FIFO to keep the compare short
  always_ff @(posedge clk) begin
    if (rst) passed_valid <= 1'b0;
    else     passed_valid <= root.valid && !below_point;
    passed <= '{time_: root.time_, channel: root.channel, basis: root.basis};
  end

  // Output FIFO
  logic push, pop;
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
      stored <= stored + 3'(push) - 3'(pop);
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
