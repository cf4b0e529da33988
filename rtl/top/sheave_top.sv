// Correlator top level

module sheave_top
  import sheave_pkg::*;
#(
  parameter int INIT_CYCLES = 20000
) (
  input  logic        osc_25m,

  // boards
  input  logic [3:0]  link_clk,
  input  logic [15:0] link_data,
  output logic [3:0]  ref_out,
  output logic [3:0]  epoch_out,

  // SDRAM
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  // synchronous FIFO bridge
  input  logic        fifo_clk,
  inout  wire  [31:0] fifo_data,
  inout  wire  [3:0]  fifo_be,
  input  logic        fifo_rxf_n,
  input  logic        fifo_txe_n,
  output logic        fifo_wr_n,
  output logic        fifo_rd_n,
  output logic        fifo_oe_n,
  output logic        fifo_reset_n,
  output logic        fifo_wakeup_n,

  output logic [3:0]  led
);

  // ---------------------------------------------------------------- clocks
  logic core_clk, sdram_clock, ref_clk, bridge_clk, pll_locked;

  // The loop filter attributes are the values the PLL configuration tools give.
  /* verilator lint_off PINCONNECTEMPTY */
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(6),
    .CLKOP_DIV(4),
    .CLKOS_DIV(6),
    .CLKOS2_DIV(60),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOP_CPHASE(3),
    .CLKOS_CPHASE(5),
    .CLKOS2_CPHASE(59),
    .FEEDBK_PATH("CLKOP")
  ) pll (
    .CLKI(osc_25m), .CLKFB(core_clk),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b0),
    .CLKOP(core_clk), .CLKOS(sdram_clock), .CLKOS2(ref_clk), .CLKOS3(),
    .LOCK(pll_locked), .INTLOCK(), .REFCLK(), .CLKINTFB());
  /* verilator lint_on PINCONNECTEMPTY */

  assign bridge_clk = fifo_clk;

  // ---------------------------------------------------------------- resets
  logic core_rst, sdram_rst, ref_rst;
  // The bridge clears its pin strobes asynchronously and everything else synchronously.
  /* verilator lint_off SYNCASYNCNET */
  logic bridge_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic core_power_rst, bridge_power_rst;
  logic sdram_reset_request, reference_reset_request, core_reset_request;
  logic core_domain_reset, bridge_clock_lost;

  // The core reset has a copy of its own for each link unit, the pair unit,
  // the histograms, the N-fold counter, the tag filter and the merge.
  logic [8:0] core_unit_rst;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync core_power_reset (.clk(core_clk), .async_rst(!pll_locked), .rst(core_power_rst), .copies());
  reset_sync #(.COPIES(9)) core_reset (
    .clk(core_clk), .async_rst(!pll_locked || core_domain_reset), .rst(core_rst),
    .copies(core_unit_rst));
  reset_sync ref_reset (.clk(ref_clk), .async_rst(!pll_locked || reference_reset_request), .rst(ref_rst), .copies());
  reset_sync bridge_power_reset (.clk(bridge_clk), .async_rst(!pll_locked), .rst(bridge_power_rst), .copies());
  reset_sync bridge_reset (.clk(bridge_clk), .async_rst(!pll_locked || bridge_clock_lost), .rst(bridge_rst), .copies());
  reset_sync sdram_reset (.clk(sdram_clock), .async_rst(!pll_locked || sdram_reset_request), .rst(sdram_rst), .copies());
  /* verilator lint_on PINCONNECTEMPTY */

  // Sequence a core-domain reset from flops that only the power-up reset clears,
  // since the register unit that asks for it is reset with the domain. The reset
  // starts six cycles after the request and lasts 16.
  localparam int CORE_RESET_DELAY  = 4;
  localparam int CORE_RESET_CYCLES = 16;

  logic [4:0] core_reset_count;

  always_ff @(posedge core_clk) begin
    if (core_power_rst) begin
      core_reset_count  <= '0;
      core_domain_reset <= 1'b0;
    end else begin
      if (core_reset_request && core_reset_count == 0)
        core_reset_count <= 5'(CORE_RESET_DELAY + CORE_RESET_CYCLES);
      else if (core_reset_count != 0)
        core_reset_count <= core_reset_count - 1'b1;
      core_domain_reset <= core_reset_count != 0 && core_reset_count <= 5'(CORE_RESET_CYCLES);
    end
  end

  // Watch the bridge clock from the core domain. A bridge chip stops its clock
  // when the host reconnects, so the bridge domain is held in reset from 128
  // core cycles (0.85 us) without a beat until the clock runs again.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] bridge_beat = '0;
  /* verilator lint_on PROCASSINIT */
  logic       bridge_beat_seen, bridge_beat_last;
  logic [6:0] bridge_quiet;

  always_ff @(posedge bridge_clk) bridge_beat <= bridge_beat + 1'b1;

  sync_bits #(.WIDTH(1), .STAGES(2)) bridge_beat_sync (
    .clk(core_clk), .in(bridge_beat[1]), .out(bridge_beat_seen));

  always_ff @(posedge core_clk) begin
    if (core_power_rst) begin
      bridge_beat_last  <= 1'b0;
      bridge_quiet      <= '0;
      bridge_clock_lost <= 1'b0;
    end else begin
      bridge_beat_last <= bridge_beat_seen;
      if (bridge_beat_seen != bridge_beat_last) begin
        bridge_quiet      <= '0;
        bridge_clock_lost <= 1'b0;
      end else if (bridge_quiet != '1) begin
        bridge_quiet <= bridge_quiet + 1'b1;
      end else begin
        bridge_clock_lost <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- reference and time
  logic [1:0]  ref_halves, epoch_halves;
  logic [31:0] period_gray, g_coarse;
  logic        period_restart;
  logic        epoch, epoch_request, reference_request;

  refgen reference (
    .clk(ref_clk), .rst(ref_rst), .epoch_request(reference_request),
    .ref_halves(ref_halves), .epoch_halves(epoch_halves), .period_gray(period_gray),
    .period_restart(period_restart));

  timebase time_base (
    .clk(core_clk), .rst(core_rst), .period_gray(period_gray), .period_restart(period_restart),
    .g_coarse(g_coarse), .epoch(epoch));

  // Every reference and epoch output is launched by its own IO register on the one
  // reference clock net, so reset and placement never change their relative skew.
  for (genvar b = 0; b < BOARDS; b++) begin : board_outputs
    ODDRX1F ref_register (
      .SCLK(ref_clk), .RST(1'b0), .D0(ref_halves[0]), .D1(ref_halves[1]), .Q(ref_out[b]));
    ODDRX1F epoch_register (
      .SCLK(ref_clk), .RST(1'b0), .D0(epoch_halves[0]), .D1(epoch_halves[1]), .Q(epoch_out[b]));
  end

  // ---------------------------------------------------------------- configuration

  // The register unit sends every accepted configuration write, with the value
  // to store, on a bus that reaches each unit through two register stages, and
  // each configuration register is decoded next to its user. The bus leaves in
  // the cycle of the write and a control output a cycle later, and both take two
  // stages, so every write reaches the units three cycles after that cycle, in
  // the order applied. G and the epoch pulse reach every unit two cycles after
  // the time base.
  localparam int BUS_STAGES     = 2;
  localparam int CONTROL_STAGES = BUS_STAGES;
  localparam int TIME_STAGES    = 2;
  localparam int RETURN_STAGES  = 2;

  logic        run, stream_enable, clear_histograms, clear_labels, cal_restart, clear_counters;
  logic [3:0]  link_reset_request;
  logic        sdram_restarted, stream_restart;
  logic        config_write;
  logic [7:0]  config_address;
  logic [31:0] config_data;
  logic [40:0] config_bus;

  assign config_bus = {config_write, config_address, config_data};

  // A DELAY write, 0x20 to 0x2F, restarts the merge point, because the tags of
  // the next run can lie below it
  logic        delay_write;

  assign delay_write = config_write && config_address[7:4] == 4'h2;

  // The epoch toggle passes a core-domain reset unchanged, or the reference
  // domain would see a request.
  register_chain #(.WIDTH(1), .STAGES(CONTROL_STAGES)) reference_request_copy (
    .clk(core_clk), .rst(core_power_rst), .in(epoch_request), .out(reference_request));

  // link units
  logic        board_run [BOARDS], board_cal_restart [BOARDS], board_clear_counters [BOARDS];
  logic        board_link_reset [BOARDS], board_epoch [BOARDS];
  logic [31:0] board_g_coarse [BOARDS];
  logic [15:0] board_latency_bound [BOARDS], board_plausible_window [BOARDS];
  logic signed [DELAY_BITS-1:0] board_delay [BOARDS][4];
  logic        board_delay_write [BOARDS];

  for (genvar b = 0; b < BOARDS; b++) begin : board_config
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;

    register_chain #(.WIDTH(41), .STAGES(BUS_STAGES)) bus (
      .clk(core_clk), .rst(core_unit_rst[b]), .in(config_bus), .out({write, address, data}));

    register_chain #(.WIDTH(4), .STAGES(CONTROL_STAGES)) control (
      .clk(core_clk), .rst(core_unit_rst[b]),
      .in({run, cal_restart, clear_counters, link_reset_request[b]}),
      .out({board_run[b], board_cal_restart[b], board_clear_counters[b], board_link_reset[b]}));

    register_chain #(.WIDTH(33), .STAGES(TIME_STAGES)) time_copy (
      .clk(core_clk), .rst(core_unit_rst[b]), .in({g_coarse, epoch}),
      .out({board_g_coarse[b], board_epoch[b]}));

    config_register #(.ADDRESS(8'h10), .WIDTH(16), .RESET(16'd500)) latency_register (
      .clk(core_clk), .rst(core_unit_rst[b]), .write(write), .address(address), .data(data),
      .value(board_latency_bound[b]));

    config_register #(.ADDRESS(8'h15), .WIDTH(16), .RESET(16'd2500)) plausible_register (
      .clk(core_clk), .rst(core_unit_rst[b]), .write(write), .address(address), .data(data),
      .value(board_plausible_window[b]));

    for (genvar i = 0; i < 4; i++) begin : delays
      config_register #(.ADDRESS(8'(32'h20 + 4*b + i)), .WIDTH(DELAY_BITS)) delay_register (
        .clk(core_clk), .rst(core_unit_rst[b]), .write(write), .address(address), .data(data),
        .value(board_delay[b][i]));
    end

    // Flag any DELAY write in the cycle that the new value appears
    always_ff @(posedge core_clk) board_delay_write[b] <= write && address[7:4] == 4'h2;
  end

  // pair unit
  logic [15:0] key [HISTOGRAMS];
  logic [3:0]  bin_shift;
  logic        pair_clear_high_water, pair_epoch;

  if (1) begin : pair_config
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;

    register_chain #(.WIDTH(41), .STAGES(BUS_STAGES)) bus (
      .clk(core_clk), .rst(core_unit_rst[4]), .in(config_bus), .out({write, address, data}));

    register_chain #(.WIDTH(1), .STAGES(CONTROL_STAGES)) control (
      .clk(core_clk), .rst(core_unit_rst[4]), .in(clear_counters), .out(pair_clear_high_water));

    register_chain #(.WIDTH(1), .STAGES(TIME_STAGES)) time_copy (
      .clk(core_clk), .rst(core_unit_rst[4]), .in(epoch), .out(pair_epoch));

    config_register #(.ADDRESS(8'h11), .WIDTH(4)) bin_shift_register (
      .clk(core_clk), .rst(core_unit_rst[4]), .write(write), .address(address), .data(data),
      .value(bin_shift));

    for (genvar h = 0; h < HISTOGRAMS; h++) begin : keys
      config_register #(.ADDRESS(8'(32'h40 + h)), .WIDTH(16)) key_register (
        .clk(core_clk), .rst(core_unit_rst[4]), .write(write), .address(address), .data(data),
        .value(key[h]));
    end
  end

  // histogram array
  logic        hist_clear_start, hist_sdram_restarted, hist_clear_high_water;

  register_chain #(.WIDTH(3), .STAGES(CONTROL_STAGES)) hist_control (
    .clk(core_clk), .rst(core_unit_rst[5]), .in({clear_histograms, sdram_restarted, clear_counters}),
    .out({hist_clear_start, hist_sdram_restarted, hist_clear_high_water}));

  // N-fold counter
  logic [31:0] slot_channels;
  logic [7:0]  slot_enable;
  logic [15:0] window [NFOLD_PAIRS];
  logic        nfold_clear_labels, nfold_epoch;

  if (1) begin : nfold_config
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;

    register_chain #(.WIDTH(41), .STAGES(BUS_STAGES)) bus (
      .clk(core_clk), .rst(core_unit_rst[6]), .in(config_bus), .out({write, address, data}));

    register_chain #(.WIDTH(1), .STAGES(CONTROL_STAGES)) control (
      .clk(core_clk), .rst(core_unit_rst[6]), .in(clear_labels), .out(nfold_clear_labels));

    register_chain #(.WIDTH(1), .STAGES(TIME_STAGES)) time_copy (
      .clk(core_clk), .rst(core_unit_rst[6]), .in(epoch), .out(nfold_epoch));

    config_register #(.ADDRESS(8'h13), .WIDTH(32)) slots_register (
      .clk(core_clk), .rst(core_unit_rst[6]), .write(write), .address(address), .data(data),
      .value(slot_channels));

    config_register #(.ADDRESS(8'h14), .WIDTH(8)) slot_enable_register (
      .clk(core_clk), .rst(core_unit_rst[6]), .write(write), .address(address), .data(data),
      .value(slot_enable));

    for (genvar p = 0; p < NFOLD_PAIRS; p++) begin : windows
      config_register #(.ADDRESS(8'(32'h80 + p)), .WIDTH(16)) window_register (
        .clk(core_clk), .rst(core_unit_rst[6]), .write(write), .address(address), .data(data),
        .value(window[p]));
    end
  end

  // tag filter
  logic [15:0] raw_mask;
  logic [255:0] label_enable;
  logic [31:0] filter_g_coarse;
  logic        filter_stream_enable, filter_stream_restart, filter_epoch;

  if (1) begin : filter_config
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;

    register_chain #(.WIDTH(41), .STAGES(BUS_STAGES)) bus (
      .clk(core_clk), .rst(core_unit_rst[7]), .in(config_bus), .out({write, address, data}));

    register_chain #(.WIDTH(2), .STAGES(CONTROL_STAGES)) control (
      .clk(core_clk), .rst(core_unit_rst[7]), .in({stream_enable, stream_restart}),
      .out({filter_stream_enable, filter_stream_restart}));

    register_chain #(.WIDTH(33), .STAGES(TIME_STAGES)) time_copy (
      .clk(core_clk), .rst(core_unit_rst[7]), .in({g_coarse, epoch}), .out({filter_g_coarse, filter_epoch}));

    config_register #(.ADDRESS(8'h12), .WIDTH(16)) raw_mask_register (
      .clk(core_clk), .rst(core_unit_rst[7]), .write(write), .address(address), .data(data),
      .value(raw_mask));

    for (genvar i = 0; i < 8; i++) begin : label_enables
      config_register #(.ADDRESS(8'(32'hA0 + i)), .WIDTH(32)) label_enable_register (
        .clk(core_clk), .rst(core_unit_rst[7]), .write(write), .address(address), .data(data),
        .value(label_enable[32*i +: 32]));
    end
  end

  // merge and register unit
  // The merge restarts its point at an epoch and at a DELAY write, which the
  // units see with the same latency as the new delay.
  logic        merge_restart, registers_epoch, merge_epoch;

  register_chain #(.WIDTH(3), .STAGES(TIME_STAGES)) epoch_copy (
    .clk(core_clk), .rst(core_unit_rst[8]), .in({epoch || delay_write, epoch, epoch}),
    .out({merge_restart, registers_epoch, merge_epoch}));

  // Reset the merge and the fork behind it for four cycles after each epoch
  // pulse as well. This discards the tags inside, whose times are from before
  // G restarted, because each of them would wait until G passes its time
  // again and hold every tag behind it.
  logic [2:0] merge_flush;
  logic       merge_rst;

  always_ff @(posedge core_clk) begin
    merge_flush <= core_unit_rst[8] ? '0 : {merge_flush[1:0], merge_epoch};
    merge_rst   <= core_unit_rst[8] || merge_epoch || merge_flush != '0;
  end

  // ---------------------------------------------------------------- links
  chan_tag_t   board_head [BOARDS][4];
  logic        board_head_valid [BOARDS][4];
  logic        board_head_ready [BOARDS][4];
  time_t       board_bound [BOARDS][4];
  logic [31:0] board_channel_tags [BOARDS][4];
  logic [31:0] board_channel_tables [BOARDS][4];

  logic        gap_valid [BOARDS], gap_kind [BOARDS];
  logic [5:0]  gap_cause [BOARDS], cause [BOARDS];
  logic [31:0] gap_coarse [BOARDS];
  logic [31:0] frames [BOARDS], crc_errors [BOARDS], implausible [BOARDS];
  logic [31:0] sync_losses [BOARDS], deaths [BOARDS];
  logic [15:0] latency [BOARDS];
  logic [31:0] frame_overflows [BOARDS];
  logic [3:0]  joined;

  chan_tag_t   head [CHANNELS];
  logic        head_valid [CHANNELS], head_ready [CHANNELS];
  time_t       bound [CHANNELS];

  for (genvar b = 0; b < BOARDS; b++) begin : boards
    for (genvar i = 0; i < 4; i++) begin : channels
      assign head[4*b + i]              = board_head[b][i];
      assign head_valid[4*b + i]        = board_head_valid[b][i];
      assign board_head_ready[b][i]     = head_ready[4*b + i];
      assign bound[4*b + i]             = board_bound[b][i];
    end

    link_unit #(.BOARD(b)) link (
      .core_clk(core_clk), .core_rst(core_unit_rst[b]),
      .link_reset_request(board_link_reset[b]),
      .pad_clk(link_clk[b]), .pad_data(link_data[4*b +: 4]),
      .g_coarse(board_g_coarse[b]), .epoch(board_epoch[b]), .run(board_run[b]),
      .latency_bound(board_latency_bound[b]), .plausible_window(board_plausible_window[b]),
      .delay(board_delay[b]), .delay_write(board_delay_write[b]), .cal_restart(board_cal_restart[b]),
      .clear_counters(board_clear_counters[b]),
      .head(board_head[b]), .head_valid(board_head_valid[b]), .head_ready(board_head_ready[b]),
      .bound(board_bound[b]),
      .gap_valid(gap_valid[b]), .gap_kind(gap_kind[b]), .gap_cause(gap_cause[b]),
      .gap_coarse(gap_coarse[b]),
      .joined(joined[b]), .frames(frames[b]), .crc_errors(crc_errors[b]),
      .implausible(implausible[b]), .sync_losses(sync_losses[b]), .deaths(deaths[b]),
      .cause(cause[b]), .latency(latency[b]),
      .channel_tags(board_channel_tags[b]), .channel_tables(board_channel_tables[b]),
      .frame_overflows(frame_overflows[b]));
  end

  // Copy the gap events for the tag filter and for the gap log, each copy placed
  // on its own way from the board.
  logic        filter_gap_valid [BOARDS], filter_gap_kind [BOARDS];
  logic [5:0]  filter_gap_cause [BOARDS];
  logic [31:0] filter_gap_coarse [BOARDS];
  logic        logged_gap_valid [BOARDS], logged_gap_kind [BOARDS];
  logic [5:0]  logged_gap_cause [BOARDS];
  logic [31:0] logged_gap_coarse [BOARDS];

  for (genvar b = 0; b < BOARDS; b++) begin : gap_copies
    register_chain #(.WIDTH(40), .STAGES(RETURN_STAGES)) to_filter (
      .clk(core_clk), .rst(core_unit_rst[b]),
      .in({gap_valid[b], gap_kind[b], gap_cause[b], gap_coarse[b]}),
      .out({filter_gap_valid[b], filter_gap_kind[b], filter_gap_cause[b], filter_gap_coarse[b]}));

    register_chain #(.WIDTH(40), .STAGES(RETURN_STAGES)) to_log (
      .clk(core_clk), .rst(core_unit_rst[b]),
      .in({gap_valid[b], gap_kind[b], gap_cause[b], gap_coarse[b]}),
      .out({logged_gap_valid[b], logged_gap_kind[b], logged_gap_cause[b], logged_gap_coarse[b]}));
  end

  // ---------------------------------------------------------------- merge
  tag_t        merged_tag;
  logic        merged_valid, merged_ready, merge_idle;
  time_t       merged_bound;
  logic [15:0] late_pulse;

  merge time_order (
    .clk(core_clk), .rst(merge_rst), .restart(merge_restart),
    .head(head), .head_valid(head_valid), .head_ready(head_ready), .bound(bound),
    .out_tag(merged_tag), .out_valid(merged_valid), .out_ready(merged_ready),
    .out_bound(merged_bound), .late_pulse(late_pulse), .idle(merge_idle));

  // The merge passes bounds from the reset value of G, or from before an epoch or
  // a DELAY write, until its warm-up ends. Its bound therefore counts only from 33
  // cycles after a reset or a restart, when the merge restarts its point.
  localparam int MERGE_WARMUP = 33;

  logic [5:0]  merge_settle;
  logic        merged_bound_valid;

  always_ff @(posedge core_clk)
    if (merge_rst || merge_restart) begin
      merge_settle       <= '0;
      merged_bound_valid <= 1'b0;
    end else if (!merged_bound_valid) begin
      merge_settle       <= merge_settle + 1'b1;
      merged_bound_valid <= merge_settle == 6'(MERGE_WARMUP - 1);
    end

`ifndef SYNTHESIS
  // Check the warm-up count against the merge point
  always_ff @(posedge core_clk)
    if (!merge_rst && merged_bound_valid != time_order.point_known)
      $fatal(1, "sheave_top: merge bound valid %0d while the merge point known is %0d",
             merged_bound_valid, time_order.point_known);
`endif

  // Hand every merged tag to the pair unit and the N-fold counter. Each takes it in its
  // own cycle. The bound seen by both never passes the tag still held here. Once the
  // tag has left, the merge bound is at least its time, and it steps back only when
  // the merge restarts it at an epoch or a DELAY write.
  // A tag that arrives while the held one waits goes to a spare register, so the
  // ready towards the merge is a register. Each unit takes its tags from a slice
  // of its own, which stops the unit's ready there.
  tag_t        fork_tag, spare_tag;
  time_t       fork_bound;
  logic        fork_bound_valid;
  logic        pair_pending, nfold_pending, fork_drains;
  logic        spare_valid, merged_taken;
  logic        branch_ready [2];

  assign fork_drains  = (!pair_pending || branch_ready[0]) && (!nfold_pending || branch_ready[1]);
  assign merged_ready = !spare_valid;
  assign merged_taken = merged_valid && merged_ready;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fork_tag   <= '0;
      fork_bound <= '0;
    end else if (fork_drains) begin
      if (spare_valid || merged_valid) begin
        fork_tag   <= spare_valid ? spare_tag : merged_tag;
        fork_bound <= spare_valid ? spare_tag.time_ : merged_tag.time_;
      end else begin
        fork_bound <= merged_bound;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (merge_rst) begin
      pair_pending  <= 1'b0;
      nfold_pending <= 1'b0;
      spare_valid   <= 1'b0;
    end else if (fork_drains) begin
      pair_pending  <= spare_valid || merged_valid;
      nfold_pending <= spare_valid || merged_valid;
      spare_valid   <= 1'b0;
    end else begin
      if (branch_ready[0]) pair_pending  <= 1'b0;
      if (branch_ready[1]) nfold_pending <= 1'b0;
      if (merged_taken)    spare_valid   <= 1'b1;
    end
  end

  always_ff @(posedge core_clk)
    if (merged_taken && !fork_drains) spare_tag <= merged_tag;

  // Count a tag time as a valid bound, since no tag leaves the merge before its warm-up ends
  always_ff @(posedge core_clk)
    if (merge_rst || merge_restart)
      fork_bound_valid <= 1'b0;
    else if (fork_drains)
      fork_bound_valid <= spare_valid || merged_valid || merged_bound_valid;

  // Slice 0 feeds the pair unit and slice 1 the N-fold counter. The bound of a
  // slice is the time of the tag at its output, or the fork bound while it is
  // empty, which no tag still to come can fall below.
  tag_t        branch_tag [2];
  time_t       branch_bound [2];
  logic        nfold_bound_valid;
  logic        branch_valid [2], unit_ready [2], branch_empty [2];
  logic        pair_ready, nfold_ready;

  assign unit_ready[0] = pair_ready;
  assign unit_ready[1] = nfold_ready;

  for (genvar k = 0; k < 2; k++) begin : branches
    tag_t spare;
    logic spare_full, offered;

    assign offered         = k == 0 ? pair_pending : nfold_pending;
    assign branch_ready[k] = !spare_full;
    assign branch_empty[k] = !branch_valid[k] && !spare_full;

    always_ff @(posedge core_clk) begin
      if (merge_rst) begin
        branch_valid[k] <= 1'b0;
        spare_full      <= 1'b0;
      end else if (!branch_valid[k] || unit_ready[k]) begin
        branch_valid[k] <= spare_full || offered;
        spare_full      <= 1'b0;
      end else if (offered && !spare_full) begin
        spare_full <= 1'b1;
      end
    end

    always_ff @(posedge core_clk)
      if (core_rst)
        branch_bound[k] <= '0;
      else if (!branch_valid[k] || unit_ready[k])
        branch_bound[k] <= spare_full ? spare.time_ : offered ? fork_tag.time_ : fork_bound;

    // Flag the bound of the N-fold slice only. The pair unit needs no flag, because
    // no tag reaches it before the merge bound counts, and its histories are empty
    // until then.
    if (k == 1) begin : valid_flag
      always_ff @(posedge core_clk)
        if (merge_rst || merge_restart)
          nfold_bound_valid <= 1'b0;
        else if (!branch_valid[k] || unit_ready[k])
          nfold_bound_valid <= spare_full || offered || fork_bound_valid;
    end

    always_ff @(posedge core_clk) begin
      if (!branch_valid[k] || unit_ready[k])
        branch_tag[k] <= spare_full ? spare : fork_tag;
      if (offered && !spare_full && branch_valid[k] && !unit_ready[k])
        spare <= fork_tag;
    end
  end

  // ---------------------------------------------------------------- histograms
  increment_t  increment [BANKS];
  logic        increment_valid [BANKS], increment_ready [BANKS];
  logic        pair_idle, overrun_pulse;
  logic [7:0]  walk_high_water;

  pair_unit pairs (
    .clk(core_clk), .rst(core_unit_rst[4]), .epoch(pair_epoch),
    .tag(branch_tag[0]), .tag_valid(branch_valid[0]), .tag_ready(pair_ready),
    .stream_bound(branch_bound[0]),
    .key(key), .bin_shift(bin_shift),
    .inc(increment), .inc_valid(increment_valid), .inc_ready(increment_ready),
    .overrun_pulse(overrun_pulse), .walk_high_water(walk_high_water),
    .clear_high_water(pair_clear_high_water), .idle(pair_idle));

  logic        hist_read_valid, hist_read_ready, hist_count_valid, hist_count_ready;
  logic [5:0]  hist_read_hist;
  logic [BIN_BITS-1:0] hist_read_bin;
  logic [COUNT_BITS-1:0] hist_count;
  logic        array_read_valid, array_read_ready, array_count_valid, array_count_ready;
  logic [5:0]  array_read_hist;
  logic [BIN_BITS-1:0] array_read_bin;
  logic [COUNT_BITS-1:0] array_count;
  logic        hist_clear_busy, upper_valid, hist_idle;
  upper_req_t  upper_req;
  logic        upper_req_valid, upper_req_ready;
  logic [UPPER_BITS-1:0] upper_resp;
  logic        upper_resp_valid, upper_resp_ready;
  logic [31:0] carries, bank_high_water;

  hist_array histograms (
    .clk(core_clk), .rst(core_unit_rst[5]),
    .inc(increment), .inc_valid(increment_valid), .inc_ready(increment_ready),
    .read_valid(array_read_valid), .read_hist(array_read_hist), .read_bin(array_read_bin),
    .read_ready(array_read_ready),
    .read_count(array_count), .read_count_valid(array_count_valid),
    .read_count_ready(array_count_ready),
    .clear_start(hist_clear_start), .clear_busy(hist_clear_busy),
    .upper_valid_flag(upper_valid), .sdram_restarted(hist_sdram_restarted),
    .upper_req(upper_req), .upper_req_valid(upper_req_valid), .upper_req_ready(upper_req_ready),
    .upper_resp(upper_resp), .upper_resp_valid(upper_resp_valid), .upper_resp_ready(upper_resp_ready),
    .carries(carries), .bank_high_water(bank_high_water),
    .clear_high_water(hist_clear_high_water), .idle(hist_idle));

  // Readout requests and counts pass two register slices each way, so that neither the
  // valid nor the ready crosses the device in one cycle.
  logic        middle_read_valid, middle_read_ready, middle_count_valid, middle_count_ready;
  logic [5:0]  middle_read_hist;
  logic [BIN_BITS-1:0] middle_read_bin;
  logic [COUNT_BITS-1:0] middle_count;

  register_slice #(.WIDTH(6 + BIN_BITS)) read_slice_near (
    .clk(core_clk), .rst(core_rst),
    .in_data({hist_read_hist, hist_read_bin}), .in_valid(hist_read_valid), .in_ready(hist_read_ready),
    .out_data({middle_read_hist, middle_read_bin}), .out_valid(middle_read_valid),
    .out_ready(middle_read_ready));

  register_slice #(.WIDTH(6 + BIN_BITS)) read_slice_far (
    .clk(core_clk), .rst(core_unit_rst[5]),
    .in_data({middle_read_hist, middle_read_bin}), .in_valid(middle_read_valid),
    .in_ready(middle_read_ready),
    .out_data({array_read_hist, array_read_bin}), .out_valid(array_read_valid),
    .out_ready(array_read_ready));

  register_slice #(.WIDTH(COUNT_BITS)) count_slice_far (
    .clk(core_clk), .rst(core_unit_rst[5]),
    .in_data(array_count), .in_valid(array_count_valid), .in_ready(array_count_ready),
    .out_data(middle_count), .out_valid(middle_count_valid), .out_ready(middle_count_ready));

  register_slice #(.WIDTH(COUNT_BITS)) count_slice_near (
    .clk(core_clk), .rst(core_rst),
    .in_data(middle_count), .in_valid(middle_count_valid), .in_ready(middle_count_ready),
    .out_data(hist_count), .out_valid(hist_count_valid), .out_ready(hist_count_ready));

  // ---------------------------------------------------------------- N-fold and stream
  logic        nfold_clear_busy, nfold_idle, overflow_pulse;
  logic [7:0]  label_addr;
  logic [COUNT_BITS-1:0] label_count;
  tag_t        grouped_tag;
  logic [7:0]  grouped_label;
  logic        grouped_valid, grouped_ready;
  time_t       grouped_bound;
  logic        grouped_bound_valid;

  nfold coincidences (
    .clk(core_clk), .rst(core_unit_rst[6]), .epoch(nfold_epoch),
    .tag(branch_tag[1]), .tag_valid(branch_valid[1]), .tag_ready(nfold_ready),
    .stream_bound(branch_bound[1]), .stream_bound_valid(nfold_bound_valid),
    .slot_channels(slot_channels), .slot_enable(slot_enable), .window(window),
    .clear_labels(nfold_clear_labels), .clear_busy(nfold_clear_busy),
    .label_addr(label_addr), .label_count(label_count),
    .out_tag(grouped_tag), .out_label(grouped_label), .out_valid(grouped_valid),
    .out_ready(grouped_ready), .out_bound(grouped_bound), .out_bound_valid(grouped_bound_valid),
    .overflow_pulse(overflow_pulse), .idle(nfold_idle));

  logic [63:0] record;
  logic        record_valid, record_ready, drop_pulse, filter_idle;

  tag_filter stream_filter (
    .clk(core_clk), .rst(core_unit_rst[7]), .epoch(filter_epoch),
    .tag(grouped_tag), .label(grouped_label), .tag_valid(grouped_valid), .tag_ready(grouped_ready),
    .stream_bound(grouped_bound), .stream_bound_valid(grouped_bound_valid),
    .stream_enable(filter_stream_enable), .raw_mask(raw_mask), .label_enable(label_enable),
    .gap_valid(filter_gap_valid), .gap_kind(filter_gap_kind), .gap_cause(filter_gap_cause),
    .gap_coarse(filter_gap_coarse),
    .stream_restart(filter_stream_restart), .g_coarse(filter_g_coarse),
    .record(record), .record_valid(record_valid), .record_ready(record_ready),
    .drop_pulse(drop_pulse), .idle(filter_idle));

  // ---------------------------------------------------------------- SDRAM
  logic [63:0] sdram_record;
  logic        sdram_record_valid, sdram_record_ready;
  upper_req_t  sdram_upper_req;
  logic        sdram_upper_req_valid, sdram_upper_req_ready;
  logic [UPPER_BITS-1:0] sdram_upper_resp;
  logic        sdram_upper_resp_valid, sdram_upper_resp_ready;
  logic [31:0] stream_word;
  logic        stream_word_valid, stream_word_ready;
  logic        sdram_ready, sdram_ready_core;
  logic        record_path_active, request_path_active, answer_path_active, sdram_path_active;
  logic        cke_next, cs_n_next, ras_n_next, cas_n_next, we_n_next;
  logic [1:0]  ba_next;
  logic [11:0] a_next;
  logic [3:0]  dqm_next;
  logic [31:0] dq_out, dq_in, dq_pad_out, dq_pad_in, dq_release;
  logic        dq_oe;
  logic [22:0] ring_level, ring_level_core;

  sdram_ctrl #(.INIT_CYCLES(INIT_CYCLES)) sdram (
    .clk(sdram_clock), .rst(sdram_rst),
    .record(sdram_record), .record_valid(sdram_record_valid), .record_ready(sdram_record_ready),
    .upper_req(sdram_upper_req), .upper_req_valid(sdram_upper_req_valid),
    .upper_req_ready(sdram_upper_req_ready),
    .upper_resp(sdram_upper_resp), .upper_resp_valid(sdram_upper_resp_valid),
    .upper_resp_ready(sdram_upper_resp_ready),
    .stream_word(stream_word), .stream_word_valid(stream_word_valid),
    .stream_word_ready(stream_word_ready),
    .ready(sdram_ready), .ring_level(ring_level),
    .sdram_cke(cke_next), .sdram_cs_n(cs_n_next), .sdram_ras_n(ras_n_next),
    .sdram_cas_n(cas_n_next), .sdram_we_n(we_n_next), .sdram_ba(ba_next), .sdram_a(a_next),
    .sdram_dqm(dqm_next), .dq_out(dq_out), .dq_oe(dq_oe), .dq_in(dq_in));

  // The SDRAM samples on the rising edge of its clock, half a cycle after the I/O registers launch.
  ODDRX1F sdram_clock_register (
    .SCLK(sdram_clock), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdram_clk));

  // Launch every SDRAM output and sample DQ in the I/O cells
  // Every output passes one I/O register, so the command stream keeps its
  // alignment. In reset and from configuration the pins show DESELECT with CKE
  // low, the masks set and DQ released.
  pad_register #(.WIDTH(1), .OUTPUT(1'b1), .SET_VALUE(1'b0)) sdram_enable_pad (
    .clk(sdram_clock), .set(sdram_rst), .d(cke_next), .q(sdram_cke));

  pad_register #(.WIDTH(22), .OUTPUT(1'b1)) sdram_command_pads (
    .clk(sdram_clock), .set(sdram_rst),
    .d({cs_n_next, ras_n_next, cas_n_next, we_n_next, ba_next, a_next, dqm_next}),
    .q({sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm}));

  pad_register #(.WIDTH(32), .OUTPUT(1'b1)) sdram_data_release (
    .clk(sdram_clock), .set(sdram_rst), .d({32{!dq_oe}}), .q(dq_release));

  pad_register #(.WIDTH(32), .OUTPUT(1'b1)) sdram_data_outputs (
    .clk(sdram_clock), .set(sdram_rst), .d(dq_out), .q(dq_pad_out));

  pad_register #(.WIDTH(32)) sdram_data_inputs (
    .clk(sdram_clock), .set(sdram_rst), .d(dq_pad_in), .q(dq_in));

  for (genvar i = 0; i < 32; i++) begin : sdram_data
    BB buffer (.I(dq_pad_out[i]), .T(dq_release[i]), .O(dq_pad_in[i]), .B(sdram_dq[i]));
  end

  // Pair the ring words into whole records before the stream crossing. A reset of
  // the SDRAM domain then loses whole records only, and the bridge never pairs the
  // low word of one record with the high word of another.
  logic [31:0] low_word;
  logic        low_held, paired_valid, paired_ready;
  logic [63:0] paired_record;

  assign paired_valid      = low_held && stream_word_valid;
  assign paired_record     = {stream_word, low_word};
  assign stream_word_ready = !low_held || paired_ready;

  always_ff @(posedge sdram_clock) begin
    if (stream_word_valid && stream_word_ready && !low_held)
      low_word <= stream_word;
    if (sdram_rst)
      low_held <= 1'b0;
    else if (stream_word_valid && stream_word_ready)
      low_held <= !low_held;
  end

  // ---------------------------------------------------------------- host
  logic [31:0] fifo_data_in, fifo_data_out, fifo_data_next, sampled_data;
  logic        fifo_data_release_next, sampled_rxf_n, sampled_txe_n;
  logic        fifo_wr_n_next, fifo_rd_n_next, fifo_oe_n_next;
  logic [35:0] fifo_data_release;
  logic [63:0] bridge_req, core_req, core_resp, bridge_resp;
  logic        bridge_req_valid, bridge_req_ready, core_req_valid, core_req_ready;
  logic        bridge_req_active;
  logic        core_resp_valid, core_resp_ready, bridge_resp_valid, bridge_resp_ready;
  logic        register_resp_valid, register_resp_ready, responses_stale, requests_restarted;
  logic        response_path_active, response_active_last, request_read_active;
  logic [31:0] bridge_stream_word;
  logic        bridge_stream_valid, bridge_stream_ready;

  // split each record into its low and high word for the bridge
  logic [63:0] crossed_record, split_record;
  logic        crossed_valid, crossed_ready, split_valid, split_high;

  assign crossed_ready       = !split_valid || (split_high && bridge_stream_ready);
  assign bridge_stream_valid = split_valid;
  assign bridge_stream_word  = split_high ? split_record[63:32] : split_record[31:0];

  always_ff @(posedge bridge_clk) begin
    if (bridge_rst) begin
      split_valid <= 1'b0;
      split_high  <= 1'b0;
    end else if (crossed_valid && crossed_ready) begin
      split_record <= crossed_record;
      split_valid  <= 1'b1;
      split_high   <= 1'b0;
    end else if (split_valid && bridge_stream_ready) begin
      split_valid <= !split_high;
      split_high  <= !split_high;
    end
  end

  // Sample the bridge inputs and launch its outputs and its 36 pad enables in the I/O cells
  pad_register #(.WIDTH(36), .OUTPUT(1'b1)) bridge_pads (
    .clk(bridge_clk), .set(1'b0), .d({36{fifo_data_release_next}}), .q(fifo_data_release));

  pad_register #(.WIDTH(34)) bridge_inputs (
    .clk(bridge_clk), .set(1'b0), .d({fifo_rxf_n, fifo_txe_n, fifo_data_in}),
    .q({sampled_rxf_n, sampled_txe_n, sampled_data}));

  pad_register #(.WIDTH(32), .OUTPUT(1'b1)) bridge_data_outputs (
    .clk(bridge_clk), .set(1'b0), .d(fifo_data_next), .q(fifo_data_out));

  pad_register #(.WIDTH(3), .OUTPUT(1'b1)) bridge_strobes (
    .clk(bridge_clk), .set(bridge_rst), .d({fifo_wr_n_next, fifo_rd_n_next, fifo_oe_n_next}),
    .q({fifo_wr_n, fifo_rd_n, fifo_oe_n}));

  for (genvar i = 0; i < 32; i++) begin : bridge_data
    BB buffer (.I(fifo_data_out[i]), .T(fifo_data_release[i]), .O(fifo_data_in[i]), .B(fifo_data[i]));
  end

  // Drive the byte enables as 1111 and never read them
  for (genvar i = 0; i < 4; i++) begin : bridge_enables
    /* verilator lint_off PINCONNECTEMPTY */
    BB buffer (.I(1'b1), .T(fifo_data_release[32 + i]), .O(), .B(fifo_be[i]));
    /* verilator lint_on PINCONNECTEMPTY */
  end

  bridge host_bridge (
    .clk(bridge_clk), .rst(bridge_rst),
    .sampled_data(sampled_data), .sampled_rxf_n(sampled_rxf_n), .sampled_txe_n(sampled_txe_n),
    .fifo_data_next(fifo_data_next), .fifo_data_release_next(fifo_data_release_next),
    .fifo_wr_n_next(fifo_wr_n_next), .fifo_rd_n_next(fifo_rd_n_next), .fifo_oe_n_next(fifo_oe_n_next),
    .bus_req(bridge_req), .bus_req_valid(bridge_req_valid), .bus_req_ready(bridge_req_ready),
    .bus_req_active(bridge_req_active),
    .bus_resp(bridge_resp), .bus_resp_valid(bridge_resp_valid), .bus_resp_ready(bridge_resp_ready),
    .stream_word(bridge_stream_word), .stream_word_valid(bridge_stream_valid),
    .stream_word_ready(bridge_stream_ready));

  // Hold the bridge chip out of reset once the bridge clock runs after power-up.
  // A bridge-domain reset leaves the chip alone, because the chip itself stops
  // the clock that starts it.
  always_ff @(posedge bridge_clk) fifo_reset_n <= !bridge_power_rst;
  assign fifo_wakeup_n = 1'b1;

  // ---------------------------------------------------------------- register unit glue

  // Sample every part of the idle state in one cycle and combine them in the next,
  // so that a tag passing between two units is always seen in one of them.
  logic [BOARDS-1:0] heads_empty;
  logic [5:0]  units_idle;
  logic        pipeline_idle;

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < BOARDS; b++)
      heads_empty[b] <= !(head_valid[4*b] || head_valid[4*b + 1] || head_valid[4*b + 2] ||
                          head_valid[4*b + 3]);
    units_idle    <= {merge_idle, pair_idle, hist_idle, nfold_idle, filter_idle,
                      !pair_pending && !nfold_pending && !spare_valid && !merged_valid &&
                      branch_empty[0] && branch_empty[1]};
    pipeline_idle <= &heads_empty && &units_idle;
  end

  // bring pulses, marks and status back in registers
  logic [15:0] late_pulse_seen;
  logic        overrun_seen, overflow_seen, drop_seen, merged_seen;
  logic        upper_valid_seen, hist_clear_busy_seen, nfold_clear_busy_seen;
  logic [7:0]  walk_high_water_seen;
  logic [31:0] bank_high_water_seen, carries_seen;
  logic [22:0] ring_level_seen;
  logic [3:0]  joined_seen;
  logic        path_active_seen;

  register_chain #(.WIDTH(17), .STAGES(RETURN_STAGES)) merge_return (
    .clk(core_clk), .rst(core_rst), .in({late_pulse, merged_taken}),
    .out({late_pulse_seen, merged_seen}));

  register_chain #(.WIDTH(9), .STAGES(RETURN_STAGES)) pair_return (
    .clk(core_clk), .rst(core_rst), .in({overrun_pulse, walk_high_water}),
    .out({overrun_seen, walk_high_water_seen}));

  register_chain #(.WIDTH(66), .STAGES(RETURN_STAGES)) hist_return (
    .clk(core_clk), .rst(core_rst), .in({upper_valid, hist_clear_busy, bank_high_water, carries}),
    .out({upper_valid_seen, hist_clear_busy_seen, bank_high_water_seen, carries_seen}));

  register_chain #(.WIDTH(2), .STAGES(RETURN_STAGES)) nfold_return (
    .clk(core_clk), .rst(core_rst), .in({overflow_pulse, nfold_clear_busy}),
    .out({overflow_seen, nfold_clear_busy_seen}));

  register_chain #(.WIDTH(1), .STAGES(RETURN_STAGES)) filter_return (
    .clk(core_clk), .rst(core_rst), .in(drop_pulse), .out(drop_seen));

  register_chain #(.WIDTH(27), .STAGES(RETURN_STAGES)) level_return (
    .clk(core_clk), .rst(core_rst), .in({ring_level_core, joined}),
    .out({ring_level_seen, joined_seen}));

  register_chain #(.WIDTH(1), .STAGES(1)) path_return (
    .clk(core_clk), .rst(core_rst), .in(sdram_path_active), .out(path_active_seen));

  // Select the counters of each board at the board, and the label count at the
  // N-fold counter, with the read address brought out in registers.
  logic [15:0] read_address;
  logic [31:0] board_word [BOARDS];
  logic [COUNT_BITS-1:0] label_count_seen;

  for (genvar b = 0; b < BOARDS; b++) begin : board_readouts
    logic [15:0] address;
    logic [31:0] word;

    register_chain #(.WIDTH(16), .STAGES(BUS_STAGES)) address_copy (
      .clk(core_clk), .rst(core_rst), .in(read_address), .out(address));

    board_readout #(.BOARD(b)) readout (
      .clk(core_clk), .address(address),
      .frames(frames[b]), .crc_errors(crc_errors[b]), .implausible(implausible[b]),
      .sync_losses(sync_losses[b]), .deaths(deaths[b]), .cause(cause[b]), .latency(latency[b]),
      .frame_overflows(frame_overflows[b]), .channel_tags(board_channel_tags[b]),
      .channel_tables(board_channel_tables[b]), .word(word));

    register_chain #(.WIDTH(32), .STAGES(RETURN_STAGES)) word_return (
      .clk(core_clk), .rst(core_rst), .in(word), .out(board_word[b]));
  end

  register_chain #(.WIDTH(8), .STAGES(BUS_STAGES)) label_address_copy (
    .clk(core_clk), .rst(core_rst), .in(read_address[8:1]), .out(label_addr));

  register_chain #(.WIDTH(COUNT_BITS), .STAGES(RETURN_STAGES)) label_return (
    .clk(core_clk), .rst(core_rst), .in(label_count), .out(label_count_seen));

  registers control (
    .clk(core_clk), .rst(core_rst),
    .bus_req(core_req), .bus_req_valid(core_req_valid), .bus_req_ready(core_req_ready),
    .bus_resp(core_resp), .bus_resp_valid(register_resp_valid), .bus_resp_ready(register_resp_ready),
    .run(run), .stream_enable(stream_enable), .epoch_request(epoch_request),
    .clear_histograms(clear_histograms), .clear_labels(clear_labels), .cal_restart(cal_restart),
    .clear_counters(clear_counters), .link_reset_request(link_reset_request),
    .sdram_reset(sdram_reset_request), .reference_reset(reference_reset_request),
    .core_reset(core_reset_request), .sdram_restarted(sdram_restarted),
    .stream_restart(stream_restart), .sdram_path_active(path_active_seen),
    .epoch(registers_epoch),
    .config_write(config_write), .config_address(config_address), .config_data(config_data),
    .sdram_ready(sdram_ready_core), .upper_valid(upper_valid_seen),
    .clear_busy(hist_clear_busy_seen || nfold_clear_busy_seen), .pipeline_idle(pipeline_idle),
    .board_alive(joined_seen), .board_joined(joined_seen),
    .read_address(read_address), .board_word(board_word),
    .late_pulse(late_pulse_seen), .overrun_pulse(overrun_seen), .overflow_pulse(overflow_seen),
    .drop_pulse(drop_seen), .merged_pulse(merged_seen),
    .walk_high_water(walk_high_water_seen), .bank_high_water(bank_high_water_seen),
    .carries(carries_seen), .ring_level(ring_level_seen),
    .gap_valid(logged_gap_valid), .gap_kind(logged_gap_kind), .gap_cause(logged_gap_cause),
    .gap_coarse(logged_gap_coarse),
    .hist_read_valid(hist_read_valid), .hist_read_hist(hist_read_hist),
    .hist_read_bin(hist_read_bin), .hist_read_ready(hist_read_ready),
    .hist_count(hist_count), .hist_count_valid(hist_count_valid),
    .hist_count_ready(hist_count_ready),
    .label_count(label_count_seen));

  // ---------------------------------------------------------------- crossings
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(.WIDTH(64), .DEPTH_LOG2(9)) record_crossing (
    .write_clk(core_clk), .write_rst(core_rst),
    .write_valid(record_valid), .write_ready(record_ready), .write_data(record),
    .read_clk(sdram_clock), .read_rst(sdram_rst),
    .read_valid(sdram_record_valid), .read_ready(sdram_record_ready), .read_data(sdram_record),
    .write_active(record_path_active), .read_active());

  cdc_fifo #(.WIDTH($bits(upper_req_t)), .DEPTH_LOG2(4)) upper_request_crossing (
    .write_clk(core_clk), .write_rst(core_rst),
    .write_valid(upper_req_valid), .write_ready(upper_req_ready), .write_data(upper_req),
    .read_clk(sdram_clock), .read_rst(sdram_rst),
    .read_valid(sdram_upper_req_valid), .read_ready(sdram_upper_req_ready),
    .read_data(sdram_upper_req),
    .write_active(request_path_active), .read_active());

  cdc_fifo #(.WIDTH(UPPER_BITS), .DEPTH_LOG2(4)) upper_response_crossing (
    .write_clk(sdram_clock), .write_rst(sdram_rst),
    .write_valid(sdram_upper_resp_valid), .write_ready(sdram_upper_resp_ready),
    .write_data(sdram_upper_resp),
    .read_clk(core_clk), .read_rst(core_rst),
    .read_valid(upper_resp_valid), .read_ready(upper_resp_ready), .read_data(upper_resp),
    .write_active(), .read_active(answer_path_active));

  cdc_fifo #(.WIDTH(64), .DEPTH_LOG2(8)) stream_crossing (
    .write_clk(sdram_clock), .write_rst(sdram_rst),
    .write_valid(paired_valid), .write_ready(paired_ready), .write_data(paired_record),
    .read_clk(bridge_clk), .read_rst(bridge_rst),
    .read_valid(crossed_valid), .read_ready(crossed_ready), .read_data(crossed_record),
    .write_active(), .read_active());

  cdc_fifo #(.WIDTH(64), .DEPTH_LOG2(4)) request_crossing (
    .write_clk(bridge_clk), .write_rst(bridge_rst),
    .write_valid(bridge_req_valid), .write_ready(bridge_req_ready), .write_data(bridge_req),
    .read_clk(core_clk), .read_rst(core_rst),
    .read_valid(core_req_valid), .read_ready(core_req_ready), .read_data(core_req),
    .write_active(bridge_req_active), .read_active(request_read_active));

  cdc_fifo #(.WIDTH(64), .DEPTH_LOG2(5)) response_crossing (
    .write_clk(core_clk), .write_rst(core_rst),
    .write_valid(core_resp_valid), .write_ready(core_resp_ready), .write_data(core_resp),
    .read_clk(bridge_clk), .read_rst(bridge_rst),
    .read_valid(bridge_resp_valid), .read_ready(bridge_resp_ready), .read_data(bridge_resp),
    .write_active(response_path_active), .read_active());
  /* verilator lint_on PINCONNECTEMPTY */

  // Drop the responses of requests taken before a bridge-domain reset. The
  // register unit finishes each request it has taken, and once the bridge side
  // of the response crossing has been seen in reset, every response up to the
  // first request through the restarted request crossing is for the old bridge.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      response_active_last <= 1'b0;
      responses_stale      <= 1'b0;
      requests_restarted   <= 1'b0;
    end else begin
      response_active_last <= response_path_active;
      if (response_active_last && !response_path_active) begin
        responses_stale    <= 1'b1;
        requests_restarted <= 1'b0;
      end else if (responses_stale && !request_read_active) begin
        requests_restarted <= 1'b1;
      end else if (core_req_valid && core_req_ready && requests_restarted) begin
        responses_stale <= 1'b0;
      end
    end
  end

  assign core_resp_valid     = register_resp_valid && !responses_stale;
  assign register_resp_ready = core_resp_ready || responses_stale;

  // The registers wait for every core-side end to leave its paired state.
  assign sdram_path_active = record_path_active || request_path_active || answer_path_active;

  sync_bits #(.WIDTH(1), .STAGES(2)) sdram_ready_sync (
    .clk(core_clk), .in(sdram_ready), .out(sdram_ready_core));

  // Copy the ring level to the core by request and answer toggles. The SDRAM side
  // loads the copy on the edge that toggles the answer, and the core takes it and
  // asks again once it sees the answer, so the copy never changes while the core
  // samples it. Nothing here is reset, so an SDRAM-domain reset cannot leave the
  // two toggles out of step, and the copy simply follows the cleared level.
  /* verilator lint_off PROCASSINIT */
  logic        level_request = 1'b0;
  logic        level_answer = 1'b0;
  logic [22:0] level_copy = '0;
  logic [22:0] level_taken = '0;
  /* verilator lint_on PROCASSINIT */
  logic        level_request_seen, level_answer_seen;

  sync_bits #(.WIDTH(1), .STAGES(2)) level_request_sync (
    .clk(sdram_clock), .in(level_request), .out(level_request_seen));

  always_ff @(posedge sdram_clock)
    if (level_request_seen != level_answer) begin
      level_copy   <= ring_level;
      level_answer <= level_request_seen;
    end

  sync_bits #(.WIDTH(1), .STAGES(2)) level_answer_sync (
    .clk(core_clk), .in(level_answer), .out(level_answer_seen));

  always_ff @(posedge core_clk)
    if (level_answer_seen == level_request) begin
      level_taken   <= level_copy;
      level_request <= !level_request;
    end

  assign ring_level_core = level_taken;

  // ---------------------------------------------------------------- indicators
  assign led = joined;

endmodule
