// Board front end

module link_unit
  import sheave_pkg::*;
#(
  parameter int BOARD = 0
) (
  input  logic                         core_clk,
  input  logic                         core_rst,
  input  logic                         link_reset_request,
  input  logic                         pad_clk,
  input  logic [3:0]                   pad_data,
  input  logic [31:0]                  g_coarse,
  input  logic                         epoch,
  input  logic                         run,
  input  logic [15:0]                  latency_bound,
  input  logic [15:0]                  plausible_window,
  input  logic signed [DELAY_BITS-1:0] delay [4],
  input  logic                         delay_write,
  input  logic                         cal_restart,
  input  logic                         clear_counters,
  output chan_tag_t                    head [4],
  output logic                         head_valid [4],
  input  logic                         head_ready [4],
  output time_t                        bound [4],
  output logic                         gap_valid,
  output logic                         gap_kind,
  output logic [5:0]                   gap_cause,
  output logic [31:0]                  gap_coarse,
  output logic                         joined,
  output logic [31:0]                  frames,
  output logic [31:0]                  crc_errors,
  output logic [31:0]                  implausible,
  output logic [31:0]                  sync_losses,
  output logic [31:0]                  deaths,
  output logic [5:0]                   cause,
  output logic [15:0]                  latency,
  output logic [31:0]                  channel_tags [4],
  output logic [31:0]                  channel_tables [4],
  output logic [31:0]                  frame_overflows
);

  localparam int PAYLOAD_BITS = FRAME_BITS - 4;
  localparam int HALF_BITS    = PAYLOAD_BITS / 2;
  localparam int STAMP_BITS   = 12;
  localparam int WORD_BITS    = HALF_BITS + STAMP_BITS / 2;

  // Capture
  logic        death;
  logic        flush;
  logic        read_reset;
  logic        restarting;
  logic        link_clk;
  logic        link_rst;
  logic [15:0] link_word;

  link_rx receiver (
    .core_clk(core_clk), .core_rst(core_rst), .restart(flush || link_reset_request),
    .restarting(restarting), .pad_clk(pad_clk), .pad_data(pad_data),
    .link_clk(link_clk), .link_rst(link_rst), .link_word(link_word)
  );

  // Find frames
  logic [FRAME_BITS-1:0] frame;
  logic                  frame_valid;
  logic                  crc_error;
  logic                  sync_loss;
  logic                  in_sync;

  deframer framer (
    .clk(link_clk), .rst(link_rst), .word(link_word), .frame(frame), .frame_valid(frame_valid),
    .crc_error(crc_error), .sync_loss(sync_loss), .in_sync(in_sync)
  );

  // Split each frame into two words for the crossing
  // Each frame carries the link cycle of its arrival, so that the core can
  // judge it against G at arrival however long it waited in the FIFO.
  /* verilator lint_off PROCASSINIT */
  logic [11:0]             cycle_binary = '0;
  /* verilator lint_on PROCASSINIT */
  logic [STAMP_BITS-1:0]   pending_stamp;
  logic                    pending;
  logic                    second_half;
  logic [PAYLOAD_BITS-1:0] pending_frame;
  logic                    write_valid;
  logic                    write_ready;
  logic                    write_active;
  logic [WORD_BITS-1:0]    write_data;
  logic                    write_accept;
  logic                    frame_dropped;

  assign write_valid  = pending;
  assign write_data   = second_half ? {pending_stamp[5:0], pending_frame[HALF_BITS-1:0]}
                                    : {pending_stamp[11:6], pending_frame[PAYLOAD_BITS-1:HALF_BITS]};
  assign write_accept = write_valid && write_ready;
  assign frame_dropped = frame_valid && write_active && pending;

  always_ff @(posedge link_clk) begin
    if (link_rst || !write_active) begin
      pending     <= 1'b0;
      second_half <= 1'b0;
    end else begin
      if (write_accept) begin
        second_half <= !second_half;
        if (second_half) pending <= 1'b0;
      end
      if (frame_valid && !frame_dropped) begin
        pending       <= 1'b1;
        pending_frame <= frame[FRAME_BITS-1:4];
        pending_stamp <= cycle_binary;
      end
    end
  end

  // Count link events in Gray code
  // These counters run free and are never reset, so their Gray codes
  // never jump. The core only looks at their differences.
  /* verilator lint_off PROCASSINIT */
  logic [3:0]  crc_error_binary = '0;
  logic [3:0]  sync_loss_binary = '0;
  logic [3:0]  dropped_binary = '0;
  logic [3:0]  crc_error_gray = '0;
  logic [3:0]  sync_loss_gray = '0;
  logic [3:0]  dropped_gray = '0;
  logic [11:0] cycle_gray = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge link_clk) begin
    cycle_binary <= cycle_binary + 1'b1;
    cycle_gray   <= (cycle_binary + 1'b1) ^ ((cycle_binary + 1'b1) >> 1);
    if (crc_error) begin
      crc_error_binary <= crc_error_binary + 1'b1;
      crc_error_gray   <= (crc_error_binary + 1'b1) ^ ((crc_error_binary + 1'b1) >> 1);
    end
    if (sync_loss) begin
      sync_loss_binary <= sync_loss_binary + 1'b1;
      sync_loss_gray   <= (sync_loss_binary + 1'b1) ^ ((sync_loss_binary + 1'b1) >> 1);
    end
    if (frame_dropped) begin
      dropped_binary <= dropped_binary + 1'b1;
      dropped_gray   <= (dropped_binary + 1'b1) ^ ((dropped_binary + 1'b1) >> 1);
    end
  end

  logic [23:0] counts_gray_seen;
  logic [23:0] counts_binary;
  logic [3:0]  crc_error_count;
  logic [3:0]  sync_loss_count;
  logic [3:0]  dropped_count;
  logic [3:0]  dropped_last;
  logic [11:0] link_cycle_count;

  sync_bits #(.WIDTH(24)) count_sync (
    .clk(core_clk), .in({crc_error_gray, sync_loss_gray, dropped_gray, cycle_gray}), .out(counts_gray_seen)
  );

  // Convert each count back to binary
  function automatic logic [11:0] from_gray(input logic [11:0] gray);
    logic [11:0] binary;
    binary[11] = gray[11];
    for (int i = 10; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  logic [11:0] crc_error_wide;
  logic [11:0] sync_loss_wide;
  logic [11:0] dropped_wide;

  assign crc_error_wide = from_gray({8'd0, counts_gray_seen[23:20]});
  assign sync_loss_wide = from_gray({8'd0, counts_gray_seen[19:16]});
  assign dropped_wide   = from_gray({8'd0, counts_gray_seen[15:12]});
  assign counts_binary  = {crc_error_wide[3:0], sync_loss_wide[3:0], dropped_wide[3:0],
                           from_gray(counts_gray_seen[11:0])};

  // Tell a new loss of sync as its count is taken, by comparing the counts
  logic sync_lost;

  always_ff @(posedge core_clk) begin
    {crc_error_count, sync_loss_count, dropped_count, link_cycle_count} <= counts_binary;
    sync_lost <= (sync_loss_wide[3:0] != sync_loss_count);
  end

  // Count lost frames, each a death
  // The step is held in its own 4-bit register, because a cast would widen
  // the operands first and turn each wrap of the Gray count into a step back.
  logic       frame_lost;
  logic [3:0] dropped_step;

  always_ff @(posedge core_clk) begin
    dropped_last <= dropped_count;
    dropped_step <= dropped_count - dropped_last;
    frame_lost   <= (dropped_count != dropped_last);
    if (core_rst || clear_counters) frame_overflows <= '0;
    else frame_overflows <= frame_overflows + 32'(dropped_step);
  end

  // Frame crossing, two words a frame
  // The crossing holds eight frames in distributed RAM and only bridges the
  // clocks. The frames wait in the store, which is emptied whenever the
  // crossing's read side leaves its active state, as after a reset of either
  // domain. The crossing's word is read without a register, because the
  // store registers every word that it takes.
  logic                 crossed_valid;
  logic                 crossed_ready;
  logic                 read_active;
  logic [WORD_BITS-1:0] crossed_data;

  cdc_fifo #(.WIDTH(WORD_BITS), .DEPTH_LOG2(4), .REGISTERED_VALID(1'b1), .REGISTERED_DATA(1'b0)) frame_fifo (
    .write_clk(link_clk), .write_rst(link_rst), .write_valid(write_valid), .write_ready(write_ready),
    .write_data(write_data), .read_clk(core_clk), .read_rst(read_reset),
    .read_valid(crossed_valid), .read_ready(crossed_ready), .read_data(crossed_data),
    .write_active(write_active), .read_active(read_active)
  );

  logic                 read_valid;
  logic                 read_ready;
  logic [WORD_BITS-1:0] read_data;

  frame_store #(.WIDTH(WORD_BITS)) store (
    .clk(core_clk), .clear(!read_active), .write_valid(crossed_valid), .write_ready(crossed_ready),
    .write_data(crossed_data), .read_valid(read_valid), .read_ready(read_ready), .read_data(read_data)
  );

  // Join the two words again
  logic                    first_held;
  logic [WORD_BITS-1:0]    first_word;
  logic                    whole_valid;
  logic [PAYLOAD_BITS-1:0] whole_frame;
  logic [STAMP_BITS-1:0]   whole_stamp;
  logic                    whole_ready;

  assign read_ready = !first_held || !whole_valid;

  always_ff @(posedge core_clk) begin
    if (read_reset || !read_active) begin
      first_held  <= 1'b0;
      whole_valid <= 1'b0;
    end else begin
      if (whole_valid && whole_ready) whole_valid <= 1'b0;
      if (read_valid && read_ready) begin
        first_held <= !first_held;
        if (first_held) whole_valid <= 1'b1;
      end
    end
  end

  // Load the words on the flags alone, which keeps the FIFO's valid off the
  // enables. A word taken without a valid read is never marked valid.
  always_ff @(posedge core_clk) begin
    if (!first_held) first_word <= read_data;
    if (first_held && !whole_valid) begin
      whole_frame <= {first_word[HALF_BITS-1:0], read_data[HALF_BITS-1:0]};
      whole_stamp <= {first_word[WORD_BITS-1:HALF_BITS], read_data[WORD_BITS-1:HALF_BITS]};
    end
  end

  // Find G at the frame's arrival, two coarse ticks a link cycle
  // G and the age are taken together in one stage and subtracted in the
  // next, which keeps the two carry chains apart.
  logic [STAMP_BITS-1:0]   age;
  logic                    staged_valid;
  logic                    staged_ready;
  logic [PAYLOAD_BITS-1:0] staged_frame;
  logic [COARSE_BITS-1:0]  staged_now;
  logic [STAMP_BITS:0]     staged_ticks;
  logic                    aged_valid;
  logic                    aged_ready;
  logic [PAYLOAD_BITS-1:0] aged_frame;
  logic [COARSE_BITS-1:0]  aged_g;

  // Move a frame up only into an empty stage
  // Each stage then passes a frame every second cycle, the rate at which the
  // board unit takes them, and loads on its own valid flag alone, so no
  // ready runs back through the stages.
  assign age          = link_cycle_count - whole_stamp;
  assign whole_ready  = !staged_valid;
  assign staged_ready = !aged_valid;

  always_ff @(posedge core_clk) begin
    if (core_rst || flush) staged_valid <= 1'b0;
    else if (!staged_valid) staged_valid <= whole_valid;
    else if (staged_ready) staged_valid <= 1'b0;
    if (!staged_valid) begin
      staged_frame <= whole_frame;
      staged_now   <= g_coarse;
      staged_ticks <= age[STAMP_BITS-1] ? '0 : {age, 1'b0};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || flush) aged_valid <= 1'b0;
    else if (!aged_valid) aged_valid <= staged_valid;
    else if (aged_ready) aged_valid <= 1'b0;
    if (!aged_valid) begin
      aged_frame <= staged_frame;
      aged_g     <= staged_now - COARSE_BITS'(staged_ticks);
    end
  end

  // Flush the crossing and the stages a cycle after the death, and hold back
  // the frame that moved up meanwhile. Each channel unit takes its own copy
  // of the flush, which spreads its fanout. The channels are flushed after an
  // epoch pulse as well, because the tags inside carry times from before G
  // restarted and would wait at the head until G passes them again.
  logic channel_flush [4];

  always_ff @(posedge core_clk) flush <= death;

  for (genvar i = 0; i < 4; i++) begin : gen_flush
    logic copy;

    (* keep *) always_ff @(posedge core_clk) copy <= death || epoch;
    assign channel_flush[i] = copy;
  end

  // Reset the FIFO read side from one register, which keeps the OR off the
  // path from its reset to the RAM address
  always_ff @(posedge core_clk) read_reset <= core_rst || death;

  // Track the board
  logic                   beat_valid;
  logic [3:0]             beat_tag;
  raw_tag_t               beat_raw;
  logic [COARSE_BITS-1:0] beat_watermark;
  logic                   beat_joined;
  logic [COARSE_BITS-1:0] floor_g;
  logic [3:0]             tag_ready;

  board_unit tracker (
    .clk(core_clk), .rst(core_rst), .frame(aged_frame), .frame_valid(aged_valid && !flush),
    .frame_ready(aged_ready), .frame_g(aged_g), .crc_error_count(crc_error_count), .sync_loss_count(sync_loss_count),
    .sync_lost(sync_lost), .link_cycle_count(link_cycle_count), .restarting(restarting),
    .link_reset_request(link_reset_request), .frame_lost(frame_lost), .g_coarse(g_coarse), .epoch(epoch), .run(run),
    .plausible_window(plausible_window), .latency_bound(latency_bound), .clear_counters(clear_counters),
    .death(death),
    .beat_valid(beat_valid), .beat_tag(beat_tag), .beat_raw(beat_raw),
    .beat_watermark(beat_watermark), .beat_joined(beat_joined), .floor_g(floor_g), .tag_ready(tag_ready),
    .gap_valid(gap_valid), .gap_kind(gap_kind), .gap_cause(gap_cause), .gap_coarse(gap_coarse),
    .joined(joined), .frames(frames), .crc_errors(crc_errors), .implausible(implausible),
    .sync_losses(sync_losses), .deaths(deaths), .cause(cause), .latency(latency)
  );

  // Calibrate and delay each channel
  for (genvar i = 0; i < 4; i++) begin : gen_channel
    channel_unit calibrator (
      .clk(core_clk), .rst(core_rst), .flush(channel_flush[i]), .beat_valid(beat_valid),
      .beat_tag(beat_tag[i]), .beat_raw(beat_raw), .beat_watermark(beat_watermark),
      .beat_joined(beat_joined), .tag_ready(tag_ready[i]), .delay(delay[i]), .delay_write(delay_write),
      .cal_restart(cal_restart), .clear_counters(clear_counters), .g_coarse(floor_g),
      .latency_bound(latency_bound), .head(head[i]), .head_valid(head_valid[i]),
      .head_ready(head_ready[i]), .bound(bound[i]), .tags(channel_tags[i]),
      .tables(channel_tables[i])
    );
  end

  // Unused here
  logic unused;
  assign unused = &{1'b0, in_sync, BOARD[0], frame[3:0], crc_error_wide[11:4], sync_loss_wide[11:4],
                    dropped_wide[11:4]};

endmodule
