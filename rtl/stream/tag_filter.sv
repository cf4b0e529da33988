// Stream tag filter

module tag_filter
  import sheave_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        epoch,
  input  tag_t        tag,
  input  logic [7:0]  label,
  input  logic        tag_valid,
  output logic        tag_ready,
  // Time records fall on whole coarse ticks, so the fine part of the bound is unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  time_t       stream_bound,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        stream_bound_valid,
  input  logic        stream_enable,
  input  logic [15:0] raw_mask,
  input  logic [255:0] label_enable,
  input  logic        gap_valid [BOARDS],
  input  logic        gap_kind [BOARDS],
  input  logic [5:0]  gap_cause [BOARDS],
  input  logic [31:0] gap_coarse [BOARDS],
  input  logic        stream_restart,
  input  logic [31:0] g_coarse,
  output logic [63:0] record,
  output logic        record_valid,
  input  logic        record_ready,
  output logic        drop_pulse,
  output logic        idle
);

  localparam logic [31:0] TIME_PERIOD = 32'd409600;      // 2^14 reference periods
  localparam logic [8:0]  TOKENS_FULL = 9'd128;
  localparam int          QUEUE_DEPTH = 16;

  // A slot is a tag or a bubble. Its bound, sampled when its tag was taken, holds for
  // every tag taken after it.
  typedef struct packed {
    logic        tag_valid;
    tag_t        tag;
    logic [7:0]  label;
    logic        bound_valid;
    logic [31:0] bound;
  } slot_t;

  logic  advance;
  slot_t taken, entering;
  slot_t stage [1:10];

  // Register the input port
  // The tags inside at an epoch pulse, and those taken in its cycle and the two
  // after it, carry times from before G restarted, and each would make the
  // time records fall due at its old time. One clear flop drops them from the
  // cycle after the pulse on, which keeps the clear off the push and the
  // advance. The N-fold counter passes on no such tag later.
  logic waiting_clear, epoch_last;

  always_ff @(posedge clk) begin
    taken.tag_valid   <= tag_valid && tag_ready && !waiting_clear;
    taken.tag         <= tag;
    taken.label       <= label;
    taken.bound_valid <= stream_bound_valid && !rst && !epoch;
    taken.bound       <= stream_bound[TIME_BITS-1:FINE_BITS];
  end

  // Hold taken tags while the decision stage waits. The queue is sized so that
  // tag_ready depends on flops only.
  slot_t waiting_head;
  logic  waiting_any;
  logic [4:0] waiting_count;

  always_ff @(posedge clk) begin
    epoch_last    <= epoch;
    waiting_clear <= rst || epoch || epoch_last;
  end

  stream_queue #(.WIDTH($bits(slot_t)), .DEPTH_LOG2(4)) waiting (
    .clk(clk), .rst(waiting_clear), .flush(1'b0),
    .push(taken.tag_valid && (waiting_any || !advance)), .push_data(taken),
    .pop(advance && waiting_any), .head(waiting_head), .not_empty(waiting_any),
    .count(waiting_count));

  assign tag_ready = waiting_count + 5'(taken.tag_valid) < 5'd16;
  assign entering  = waiting_any ? waiting_head : taken;

  // follow G for restarts and wraps
  logic [31:0] g_now, g_expected;
  logic [1:0]  g_delayed, g_counted;
  logic        g_changed, g_stepped, g_wrapped;
  logic [15:0] wraps;
  logic [7:0]  offset_zero, offset_plus, offset_minus;

  always_ff @(posedge clk) begin
    g_now      <= g_coarse;
    g_expected <= g_coarse + 32'd25;
    g_changed  <= g_coarse != g_now;
    g_stepped  <= g_coarse == g_expected;
    g_wrapped  <= g_coarse < g_now;

    // Keep a copy of G that changes in the same cycle as the wrap count.
    g_delayed <= g_now[31:30];
    g_counted <= g_delayed;
    if (g_changed && g_stepped && g_wrapped) begin
      wraps        <= wraps + 1'b1;
      offset_zero  <= offset_plus;
      offset_plus  <= offset_plus >= 8'd204 ? offset_plus - 8'd204 : offset_plus + 8'd46;
      offset_minus <= offset_zero;
    end
    if (rst || epoch) begin
      wraps        <= '0;
      offset_zero  <= 8'd0;
      offset_plus  <= 8'd46;
      offset_minus <= 8'd204;
    end
    if (rst) begin
      g_now     <= '0;
      g_delayed <= '0;
      g_counted <= '0;
      g_changed <= 1'b0;
    end
  end

  // Residue of each nibble of the coarse count, (value x 16^position) mod 250
  function automatic logic [1023:0] residue_table();
    logic [1023:0] table_value;
    for (int position = 0; position < 8; position++)
      for (int value = 0; value < 16; value++)
        table_value[8 * (16 * position + value) +: 8] =
          8'((longint'(value) << (4 * position)) % 250);
    return table_value;
  endfunction

  localparam logic [1023:0] NIBBLE_RESIDUE = residue_table();

  // Stage 1 holds the slot alone. Stage 2 looks up the label, the wrap count of the
  // tag and the residue of each nibble. The coarse count wraps every 2^32 ticks, and
  // 2^32 mod 250 = 46.
  logic [15:0] label_group;
  logic        raw_hit, enabled;
  logic        label_hit;
  logic [15:0] wrap_2;
  logic [7:0]  offset_2;
  logic [7:0]  nibble_2 [8];

  always_ff @(posedge clk) begin
    if (advance) begin
      logic [31:0] coarse;
      coarse = stage[1].tag.time_[TIME_BITS-1:FINE_BITS];
      for (int group = 0; group < 16; group++)
        label_group[group] <= label_enable[16 * group + int'(stage[1].label[3:0])];
      raw_hit  <= raw_mask[stage[1].tag.channel];
      enabled  <= stream_enable;
      wrap_2   <= wraps;
      offset_2 <= offset_zero;
      if (g_counted == 2'b11 && coarse[31:30] == 2'b00) begin
        wrap_2   <= wraps + 1'b1;
        offset_2 <= offset_plus;
      end
      if (g_counted == 2'b00 && coarse[31:30] == 2'b11) begin
        wrap_2   <= wraps - 1'b1;
        offset_2 <= offset_minus;
      end
      for (int position = 0; position < 8; position++)
        nibble_2[position] <= NIBBLE_RESIDUE[8 * (16 * position + int'(coarse[4*position +: 4])) +: 8];
    end
  end

  // Label 0 is no group and never streams a tag
  assign label_hit = stage[2].label != 8'd0 && label_group[stage[2].label[7:4]];

  // Stages 3 to 6: add the nibble residues and the wrap offset
  logic        candidate_3, candidate_4, candidate_5, candidate_6, candidate_7;
  logic [15:0] wrap_3, wrap_4, wrap_5, wrap_6, wrap_7;
  logic [7:0]  offset_3, offset_4, offset_5;
  logic [8:0]  pair_3 [4];
  logic [9:0]  quad_4 [2];
  logic [10:0] octet_5;
  logic [11:0] total_6;

  always_ff @(posedge clk) begin
    if (advance) begin
      candidate_3 <= stage[2].tag_valid && enabled && (raw_hit || label_hit);
      for (int index = 0; index < 4; index++)
        pair_3[index] <= 9'(nibble_2[2 * index]) + 9'(nibble_2[2 * index + 1]);
      wrap_3   <= wrap_2;
      offset_3 <= offset_2;

      candidate_4 <= candidate_3;
      quad_4[0]   <= 10'(pair_3[0]) + 10'(pair_3[1]);
      quad_4[1]   <= 10'(pair_3[2]) + 10'(pair_3[3]);
      wrap_4      <= wrap_3;
      offset_4    <= offset_3;

      candidate_5 <= candidate_4;
      octet_5     <= 11'(quad_4[0]) + 11'(quad_4[1]);
      wrap_5      <= wrap_4;
      offset_5    <= offset_4;

      candidate_6 <= candidate_5;
      total_6     <= 12'(octet_5) + 12'(offset_5);
      wrap_6      <= wrap_5;
    end
    if (waiting_clear) begin
      candidate_3 <= 1'b0;
      candidate_4 <= 1'b0;
      candidate_5 <= 1'b0;
      candidate_6 <= 1'b0;
    end
  end

  // Stage 7: the multiple of 250 in the total of at most 2,241, low five bits only.
  // The next stage keeps the low five bits of the unwrapped coarse count mod 250.
  logic [4:0] multiple_low_7, low_7;

  always_ff @(posedge clk) begin
    if (advance) begin
      multiple_low_7 <= '0;
      for (int multiple = 1; multiple <= 8; multiple++)
        if (total_6 >= 12'(250 * multiple))
          multiple_low_7 <= 5'(250 * multiple);
      low_7       <= total_6[4:0];
      candidate_7 <= candidate_6;
      wrap_7      <= wrap_6;
    end
    if (waiting_clear)
      candidate_7 <= 1'b0;
  end

  // Stage 8: distance from the previous candidate, unwrapped
  logic [47:0] previous_time;
  logic [4:0]  previous_residue;
  logic        first_candidate;
  logic        candidate_8, first_8;
  logic [36:0] distance_high_8;
  logic [4:0]  partial_8, residue_8;

  always_ff @(posedge clk) begin
    if (advance) begin
      // Bits 10 to 5 of the distance are not needed: below 2,048 ticks its low five
      // bits decide the refill.
      /* verilator lint_off UNUSEDSIGNAL */
      logic [47:0] distance;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [47:0] unwrapped;
      logic [4:0]  residue;
      unwrapped = {wrap_7, stage[7].tag.time_[TIME_BITS-1:FINE_BITS]};
      distance  = unwrapped - previous_time;
      residue   = low_7 - multiple_low_7;
      candidate_8        <= candidate_7;
      first_8            <= first_candidate;
      distance_high_8    <= distance[47:11];
      partial_8          <= distance[4:0] + previous_residue;
      residue_8          <= residue;
      if (candidate_7) begin
        previous_time    <= unwrapped;
        previous_residue <= residue;
        first_candidate  <= 1'b0;
      end
    end
    if (rst || epoch)
      first_candidate <= 1'b1;
    if (waiting_clear)
      candidate_8 <= 1'b0;
    if (rst) begin
      previous_time    <= '0;
      previous_residue <= '0;
    end
  end

  // Stage 9: tokens gained, 16 for every multiple of 250 ticks passed. Below 2,048
  // ticks, distance + previous residue - residue is exactly 250 k with k at most 9,
  // and 250 k mod 32 tells k apart, so five bits of it are enough.
  logic       candidate_9, refill_any_9;
  logic [7:0] refill_9;

  always_ff @(posedge clk) begin
    if (advance) begin
      // Bit 0 of the sum is always zero.
      /* verilator lint_off UNUSEDSIGNAL */
      logic [4:0] passed;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [3:0] periods;
      passed = partial_8 - residue_8;
      unique case (passed[4:1])
        4'd0:    periods = 4'd0;
        4'd13:   periods = 4'd1;
        4'd10:   periods = 4'd2;
        4'd7:    periods = 4'd3;
        4'd4:    periods = 4'd4;
        4'd1:    periods = 4'd5;
        4'd14:   periods = 4'd6;
        4'd11:   periods = 4'd7;
        default: periods = 4'd8;
      endcase
      candidate_9  <= candidate_8;
      refill_any_9 <= first_8 || distance_high_8 != '0 || periods != '0;
      refill_9     <= first_8 || distance_high_8 != '0 || periods[3] ? 8'd128
                                                                      : {1'b0, periods[2:0], 4'b0000};
    end
    if (waiting_clear)
      candidate_9 <= 1'b0;
  end

  // Charge the token bucket as a slot enters the decision stage. Every candidate is
  // charged once, whether or not it later finds room.
  logic [7:0] tokens;
  logic [8:0] token_sum;
  logic       tokens_any, has_token, candidate_10, passed_10;

  assign token_sum = 9'(tokens) + 9'(refill_9);
  assign has_token = tokens_any || refill_any_9;

  always_ff @(posedge clk) begin
    if (advance) begin
      candidate_10 <= candidate_9;
      passed_10    <= has_token;
      if (candidate_9) begin
        tokens     <= !has_token ? 8'd0 : token_sum > TOKENS_FULL ? 8'd127 : 8'(token_sum - 1'b1);
        tokens_any <= has_token && token_sum != 9'd1;
      end
    end
    if (rst || epoch) begin
      tokens     <= 8'(TOKENS_FULL);
      tokens_any <= 1'b1;
    end
    if (waiting_clear)
      candidate_10 <= 1'b0;
  end

  // move the slots
  always_ff @(posedge clk) begin
    if (advance) begin
      stage[1] <= entering;
      for (int index = 2; index <= 10; index++)
        stage[index] <= stage[index - 1];

      // keep the label in the record only when it is enabled
      if (!label_hit)
        stage[3].label <= 8'd0;
    end
    if (epoch)
      for (int index = 1; index <= 10; index++)
        stage[index].bound_valid <= 1'b0;
    if (waiting_clear)
      for (int index = 1; index <= 10; index++) begin
        stage[index].tag_valid   <= 1'b0;
        stage[index].bound_valid <= 1'b0;
      end
  end

  // Decision stage. Compares against the next time record are registered, so a
  // change of that time, like a drop record, costs one cycle in which nothing is
  // decided.
  logic [31:0] next_time, bound_done;
  logic [31:0] bound_point, records_owed;
  logic        bound_passes, bound_passed;
  logic        bound_done_valid, free;
  logic        time_go, bound_near;
  logic [14:0] bound_from_g;
  logic [47:0] dropped;
  logic        dropped_any;
  logic        deferred;
  logic [63:0] deferred_record;
  logic [4:0]  main_count;
  logic        tag_room, write_time, decide;
  logic        streamed, write_drop, write_tag;
  logic [63:0] tag_record, main_data, push_data;
  logic        main_push, push_pending;

  function automatic logic reached(input logic [31:0] coarse, input logic [31:0] due);
    return 32'(coarse - due) < 32'h8000_0000;
  endfunction

  // Count the time records that the bound has passed and that are not written
  // The bound point follows the bound one period at a time whether or not the
  // records find room, and the bound stays within 2^17 ticks of G, so this
  // compare holds however long the stream FIFO stays full. A compare of the
  // bound with the waiting record would fail once it lies 2^31 ticks back. A
  // record written for a tag before the bound reaches it counts as -1 until
  // the bound passes its time. The pass is registered before it is counted,
  // which keeps the compare and the count in separate carry chains.
  logic [31:0] owed_step;

  assign bound_passes = bound_near && reached(bound_done, bound_point);
  assign owed_step    = (bound_passed == write_time) ? '0 : write_time ? '1 : 32'd1;

  always_ff @(posedge clk) begin
    if (bound_passes)
      bound_point <= bound_point + TIME_PERIOD;
    bound_passed <= bound_passes;
    records_owed <= records_owed + owed_step;
    if (rst || epoch) begin
      bound_point  <= '0;
      bound_passed <= 1'b0;
      records_owed <= '0;
    end
  end

  // Judge room from last cycle's count, which can be one short of the push in
  // flight. A time record needs one free entry, a drop record and its tag two more.
  always_ff @(posedge clk) begin
    logic slot_due, bound_due, time_room;
    // Only the top bits tell whether the bound lies within 2^17 ticks of G.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] from_g;
    /* verilator lint_on UNUSEDSIGNAL */
    if (advance)
      slot_due = stage[9].tag_valid && reached(stage[9].tag.time_[TIME_BITS-1:FINE_BITS], next_time);
    else
      slot_due = stage[10].tag_valid && reached(stage[10].tag.time_[TIME_BITS-1:FINE_BITS], next_time);

    // Ignore a bound far from G. The window of 2^17 ticks (0.52 ms) holds the
    // latency bound and the largest board lead.
    from_g       = bound_done - g_now;
    bound_from_g <= from_g[31:17];
    bound_near   <= bound_done_valid && (bound_from_g == '0 || bound_from_g == '1);
    bound_due    = !records_owed[31] && records_owed != '0;
    if (rst || epoch)
      bound_near <= 1'b0;

    time_room = main_count <= 5'(QUEUE_DEPTH - 4);
    tag_room <= main_count <= 5'(QUEUE_DEPTH - 6);
    time_go  <= !waiting_clear && !epoch && (bound_due || slot_due) && time_room;
  end

  assign write_time = free && time_go;
  assign decide     = free && stage[10].tag_valid && !time_go;
  assign advance    = free && !(time_go && stage[10].tag_valid);

  assign streamed   = decide && candidate_10 && passed_10 && tag_room;
  assign write_drop = streamed && dropped_any;
  assign write_tag  = streamed && !dropped_any;

  assign tag_record = {REC_TAG, stage[10].tag.channel, stage[10].tag.basis, 3'b000,
                       stage[10].label, stage[10].tag.time_};

  always_comb begin
    main_push = deferred || write_time || write_drop || write_tag;
    if (deferred)         main_data = deferred_record;
    else if (time_go)     main_data = {REC_TIME, 16'h0000, next_time, 12'h000};
    else if (dropped_any) main_data = {REC_DROP, 12'h000, dropped};
    else                  main_data = tag_record;
  end

  always_ff @(posedge clk) begin
    deferred     <= 1'b0;
    drop_pulse   <= 1'b0;
    free         <= !write_time && !write_drop;
    push_pending <= main_push;
    push_data    <= main_data;

    if (advance && stage[10].bound_valid) begin
      bound_done       <= stage[10].bound;
      bound_done_valid <= 1'b1;
    end

    if (write_time)
      next_time <= next_time + TIME_PERIOD;

    if (decide && candidate_10 && !streamed) begin
      dropped     <= dropped + 1'b1;
      dropped_any <= 1'b1;
      drop_pulse  <= 1'b1;
    end

    // Write the drop record now and the tag in the next cycle.
    if (write_drop) begin
      dropped         <= '0;
      dropped_any     <= 1'b0;
      deferred        <= 1'b1;
      deferred_record <= tag_record;
    end

    if (rst || epoch) begin
      next_time        <= '0;
      free             <= 1'b0;
      bound_done_valid <= 1'b0;
    end
    if (rst) begin
      bound_done       <= '0;
      dropped          <= '0;
      dropped_any      <= 1'b0;
      deferred         <= 1'b0;
      deferred_record  <= '0;
      drop_pulse       <= 1'b0;
      push_pending     <= 1'b0;
    end
  end

  // ordered records
  logic [63:0] main_head;
  logic        main_any, main_pop;

  stream_queue #(.WIDTH(64), .DEPTH_LOG2(4)) main_queue (
    .clk(clk), .rst(rst), .flush(1'b0),
    .push(push_pending), .push_data(push_data),
    .pop(main_pop), .head(main_head), .not_empty(main_any), .count(main_count));

  // gap events, one register a board, lowest board first into the queue
  logic        gap_held [BOARDS];
  logic        gap_held_kind [BOARDS];
  logic [5:0]  gap_held_cause [BOARDS];
  logic [31:0] gap_held_coarse [BOARDS];
  logic [4:0]  gap_count;
  logic        gap_any, gap_pop, gap_push;
  logic [63:0] gap_head, gap_data;
  logic [1:0]  gap_board;
  logic        gap_room, gap_pushing;
  logic [63:0] gap_record;

  // Push one cycle late, and judge room two entries short to cover that push.
  always_ff @(posedge clk) begin
    gap_room    <= gap_count <= 5'(QUEUE_DEPTH - 3) || rst;
    gap_pushing <= gap_push && !rst;
    gap_record  <= gap_data;
  end

  always_comb begin
    gap_push  = 1'b0;
    gap_board = '0;
    for (int board = BOARDS - 1; board >= 0; board--)
      if (gap_held[board]) begin
        gap_push  = 1'b1;
        gap_board = 2'(board);
      end
    if (!gap_room)
      gap_push = 1'b0;
    gap_data = {REC_GAP, gap_board, gap_held_kind[gap_board], 3'b000,
                gap_held_cause[gap_board], 4'h0, gap_held_coarse[gap_board], 12'h000};
  end

  always_ff @(posedge clk)
    for (int board = 0; board < BOARDS; board++) begin
      if (gap_push && gap_board == 2'(board))
        gap_held[board] <= 1'b0;
      if (gap_valid[board] && (!gap_held[board] || (gap_push && gap_board == 2'(board)))) begin
        gap_held[board]        <= 1'b1;
        gap_held_kind[board]   <= gap_kind[board];
        gap_held_cause[board]  <= gap_cause[board];
        gap_held_coarse[board] <= gap_coarse[board];
      end
      if (rst)
        gap_held[board] <= 1'b0;
    end

  stream_queue #(.WIDTH(64), .DEPTH_LOG2(4)) gap_queue (
    .clk(clk), .rst(rst), .flush(1'b0),
    .push(gap_pushing), .push_data(gap_record),
    .pop(gap_pop), .head(gap_head), .not_empty(gap_any), .count(gap_count));

  // Output register, gap records first. The restart pulse comes while the
  // record FIFO is in reset and takes nothing, so the restart record goes in
  // front and the record that waited in the register moves to the spare slot.
  // A second restart before the first record left only replaces that record.
  logic        output_load, spare_valid;
  logic [63:0] spare;

  assign output_load = !stream_restart && (!record_valid || record_ready);
  assign gap_pop     = output_load && !spare_valid && gap_any;
  assign main_pop    = output_load && !spare_valid && !gap_any && main_any;

  always_ff @(posedge clk) begin
    if (stream_restart) begin
      record       <= {REC_GAP, 2'd0, 1'b0, 3'b000, 6'h3F, 4'h0, g_now, 12'h000};
      record_valid <= 1'b1;
      if (!spare_valid) begin
        spare       <= record;
        spare_valid <= record_valid && !record_ready;
      end
    end else if (output_load) begin
      record_valid <= spare_valid || gap_any || main_any;
      record       <= spare_valid ? spare : gap_any ? gap_head : main_head;
      spare_valid  <= 1'b0;
    end
    if (rst) begin
      record_valid <= 1'b0;
      spare_valid  <= 1'b0;
    end
  end

  // Count the tag records that wait in the main queue and the output slots.
  logic [4:0] tags_waiting;
  logic       tag_leaving, tag_stored;

  assign tag_stored  = push_pending && push_data[63:60] == REC_TAG;
  assign tag_leaving = record_valid && record_ready && record[63:60] == REC_TAG;

  always_ff @(posedge clk)
    if (rst)
      tags_waiting <= '0;
    else
      tags_waiting <= tags_waiting + 5'(tag_stored) - 5'(tag_leaving);

  // Nothing held: no tag on its way to a decision and no tag record waiting.
  always_comb begin
    idle = !taken.tag_valid && !waiting_any && !deferred && !tag_stored && tags_waiting == '0;
    for (int index = 1; index <= 10; index++)
      idle = idle && !stage[index].tag_valid;
  end

endmodule
