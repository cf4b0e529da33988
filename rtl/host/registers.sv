// Register file and readout

module registers
  import sheave_pkg::*;
#(
  parameter logic [31:0] VERSION = 32'h0001_0000
) (
  input  logic        clk,
  input  logic        rst,

  // register bus from the bridge
  input  logic [63:0] bus_req,
  input  logic        bus_req_valid,
  output logic        bus_req_ready,
  output logic [63:0] bus_resp,
  output logic        bus_resp_valid,
  input  logic        bus_resp_ready,

  // control
  output logic        run,
  output logic        stream_enable,
  output logic        epoch_request,
  output logic        clear_histograms,
  output logic        clear_labels,
  output logic        cal_restart,
  output logic        clear_counters,
  output logic [3:0]  link_reset_request,
  output logic        sdram_reset,
  output logic        reference_reset,
  output logic        core_reset,
  output logic        sdram_restarted,
  output logic        stream_restart,
  input  logic        sdram_path_active,
  input  logic        epoch,

  // configuration writes to the registers at their users
  output logic        config_write,
  output logic [7:0]  config_address,
  output logic [31:0] config_data,

  // status
  input  logic        sdram_ready,
  input  logic        upper_valid,
  input  logic        clear_busy,
  input  logic        pipeline_idle,
  input  logic [3:0]  board_alive,
  input  logic [3:0]  board_joined,

  // counters, the board and channel words selected at each board
  output logic [15:0] read_address,
  input  logic [31:0] board_word [BOARDS],
  input  logic [15:0] late_pulse,
  input  logic        overrun_pulse,
  input  logic        overflow_pulse,
  input  logic        drop_pulse,
  input  logic        merged_pulse,
  input  logic [7:0]  walk_high_water,
  input  logic [31:0] bank_high_water,
  input  logic [31:0] carries,
  input  logic [22:0] ring_level,

  // gap events
  input  logic        gap_valid [BOARDS],
  input  logic        gap_kind [BOARDS],
  input  logic [5:0]  gap_cause [BOARDS],
  input  logic [31:0] gap_coarse [BOARDS],

  // histogram readout
  output logic        hist_read_valid,
  output logic [5:0]  hist_read_hist,
  output logic [BIN_BITS-1:0] hist_read_bin,
  input  logic        hist_read_ready,
  input  logic [COUNT_BITS-1:0] hist_count,
  input  logic        hist_count_valid,
  output logic        hist_count_ready,

  // label count of read address bits 8:1
  input  logic [COUNT_BITS-1:0] label_count
);

  // register bus codes
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;
  localparam logic [3:0] OP_HIST  = 4'd3;

  localparam logic [3:0] KIND_STATUS = 4'd1;
  localparam logic [3:0] KIND_HEADER = 4'd2;
  localparam logic [3:0] KIND_DATA   = 4'd3;

  localparam logic [3:0] STATUS_OK       = 4'd0;
  localparam logic [3:0] STATUS_UNKNOWN  = 4'd1;
  localparam logic [3:0] STATUS_RUNNING  = 4'd2;
  localparam logic [3:0] STATUS_ADDRESS  = 4'd3;
  localparam logic [3:0] STATUS_NO_UPPER = 4'd4;

  localparam logic [31:0] ID = 32'h5348_5454;

  // The core sees the epoch less than a reference period before the marker starts on
  // the pins, so epoch done waits 20 periods of 15 cycles for the 18-period marker.
  localparam int EPOCH_DONE_CYCLES = 20 * 15;

  // Control outputs reach the units two cycles after they change here, and unit
  // status comes back three cycles late. A clear or an SDRAM restart is
  // therefore taken as seen by the units only after this guard, so a write
  // right after it is still refused and the upper counts stay invalid.
  localparam int RETURN_GUARD_CYCLES = 16;

  // A tag that a board unit delivers in the last cycle of run reaches its
  // channel head about eight cycles later. The pipeline counts as idle only
  // once run has been clear here for this long.
  localparam int RUN_SETTLE_CYCLES = 32;

  // A label count reaches read_value nine cycles after its address, through the
  // stages out to the N-fold counter and back and its three-cycle label port,
  // and a board or channel word two cycles earlier. The capture comes one cycle
  // later.
  localparam int READ_WAIT_CYCLES = 8;

  // The N-fold unit keeps a copy of WINDOW and NFOLD_ENABLE by slot, and the
  // pair unit builds its selection table from KEY. Each copy takes in a write
  // up to 140 cycles after the write reaches the unit, three cycles after it
  // is applied. The response of such a write leaves 143 cycles after it is
  // applied, so the write has taken effect in the copy before the bridge sees
  // its status and before a later CONTROL write can set run.
  localparam int COPY_HOLD_CYCLES = 141;

  // address decode, written with equality tests on the low byte of a page
  function automatic logic config_byte(input logic [7:0] a);
    return (a[7:3] == 5'b00010 && a[2:0] <= 3'd5) ||
           a[7:4] == 4'h2 ||
           (a[7:6] == 2'b01 && a[5:4] != 2'b11) ||
           (a[7:5] == 3'b100 && a[4:2] != 3'b111) ||
           a[7:3] == 5'b10100;
  endfunction

  function automatic logic control_byte(input logic [7:0] a);
    return a[7:3] == 5'd0 && !(a[2] && a[1:0] != 2'd0);
  endfunction

  // Bit 2 only selects among mapped words, so no rule reads it.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic counter_byte(input logic [7:0] a);
    return a[7:5] == 3'b000 ||
           (a[7:6] == 2'b01 && a[1:0] != 2'd3) ||
           a[7:3] == 5'b10000 ||
           a[7:4] == 4'h9 || a[7:4] == 4'hA;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // The 16-bit registers fill 80 entries: keys from 0, windows from 48, and
  // LATENCY, BIN_SHIFT, RAW_MASK and PLAUSIBLE in the four unused window places.
  function automatic logic [6:0] narrow_index(input logic [7:0] a);
    case (a[7:4])
      4'h1:       return 7'd76 + 7'({a[2] | a[1], a[2] | a[0]});
      4'h8, 4'h9: return 7'd48 + 7'({a[4], a[3:0]});
      default:    return 7'({a[5:4], a[3:0]});
    endcase
  endfunction

  // The 32-bit registers: LABEL_ENABLE words from 0, SLOTS at 8, SLOT_ENABLE at 9
  function automatic logic [3:0] wide_index(input logic label_row, input logic [2:0] a);
    return label_row ? {1'b0, a} : {3'b100, !a[0]};
  endfunction

  // fields of the request
  logic [3:0]  request_op;
  logic [15:0] request_address;
  logic [31:0] request_data;

  assign request_op      = bus_req[63:60];
  assign request_address = bus_req[47:32];
  assign request_data    = bus_req[31:0];

  // Bits 59:48 of a request are reserved and ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  logic request_reserved;
  assign request_reserved = ^bus_req[59:48];
  /* verilator lint_on UNUSEDSIGNAL */

  typedef enum logic [3:0] {
    IDLE, WRITE_DECODE, WRITE_CHECK, WRITE_APPLY, WRITE_HOLD, WRITE_DONE, READ_CHECK,
    HIST_DECODE, HIST_CHECK, RESPOND, READ_SETUP, READ_WAIT, READ_CAPTURE, READ_PUSH, HIST_RUN
  } state_e;

  state_e      state;
  logic [3:0]  kept_op;
  logic [15:0] kept_address;
  logic [7:0]  kept_count;
  logic [31:0] kept_data;
  logic [15:0] address, check_address;
  logic        first_page, second_page, label_page;
  logic [8:0]  remaining;
  logic        remaining_zero, mapped, range_bad;
  logic [1:0]  check_phase;
  logic [7:0]  wait_count;
  logic [3:0]  status;
  logic [31:0] read_word;
  logic [31:0] read_value;
  logic [15:0] read_high, label_high;
  logic        label_low;

  // ---------------------------------------------------------------- stopped state

  logic        pipeline_idle_seen, clear_busy_seen, clear_active, stopped;
  logic [4:0]  clear_guard, restart_guard;
  logic [5:0]  run_settle;

  always_ff @(posedge clk) begin
    if (rst)
      run_settle <= '0;
    else if (run)
      run_settle <= 6'(RUN_SETTLE_CYCLES);
    else if (run_settle != 0)
      run_settle <= run_settle - 1'b1;
  end

  always_ff @(posedge clk) begin
    pipeline_idle_seen <= pipeline_idle && !run && run_settle == 0;
    clear_busy_seen    <= clear_busy;
  end

  assign clear_active = clear_busy_seen || clear_guard != 0;
  assign stopped      = !run && pipeline_idle_seen && !clear_active;

  // ---------------------------------------------------------------- write decode

  // One flag per register group, decoded a cycle ahead of the check and the apply.
  logic target_control, target_domain, target_latency, target_bin_shift, target_raw_mask;
  logic target_slot_enable, target_plausible, target_delay, target_key, target_window;
  logic target_config, target_writable;
  logic target_narrow, target_wide;
  logic control_pulses, bin_shift_clamped, write_refused, apply;
  logic [31:0] shadow_data;

  always_ff @(posedge clk) begin
    if (state == WRITE_DECODE) begin
      target_control     <= kept_address == 16'h0002;
      target_domain      <= kept_address == 16'h0004;
      target_latency     <= kept_address == 16'h0010;
      target_bin_shift   <= kept_address == 16'h0011;
      target_raw_mask    <= kept_address == 16'h0012;
      target_slot_enable <= kept_address == 16'h0014;
      target_plausible   <= kept_address == 16'h0015;
      target_delay       <= kept_address[15:4] == 12'h002;
      target_key         <= kept_address[15:6] == 10'h001 && kept_address[5:4] != 2'b11;
      target_window      <= kept_address[15:5] == 11'h004 && kept_address[4:2] != 3'b111;
      target_config      <= kept_address[15:8] == 8'h00 && config_byte(kept_address[7:0]);
      target_narrow      <= kept_address[15:8] == 8'h00 && (kept_address[7:0] == 8'h10 ||
                            kept_address[7:0] == 8'h11 || kept_address[7:0] == 8'h12 ||
                            kept_address[7:0] == 8'h15 ||
                            (kept_address[7:6] == 2'b01 && kept_address[5:4] != 2'b11) ||
                            (kept_address[7:5] == 3'b100 && kept_address[4:2] != 3'b111));
      target_wide        <= kept_address[15:8] == 8'h00 && (kept_address[7:0] == 8'h13 ||
                            kept_address[7:0] == 8'h14 || kept_address[7:3] == 5'b10100);
      target_writable    <= kept_address == 16'h0002 || kept_address == 16'h0004 ||
                            (kept_address[15:8] == 8'h00 && config_byte(kept_address[7:0]));
      control_pulses     <= |kept_data[4:1];
      bin_shift_clamped  <= kept_data > 32'(BIN_SHIFT_MAX);
    end
  end

  // The run bit together with a pulse is refused as well, so an epoch, a clear or a
  // calibration restart always acts on a stopped correlator.
  assign write_refused = (target_config && !stopped) ||
                         (target_control && control_pulses && (!stopped || kept_data[0])) ||
                         (target_control && kept_data[0] && clear_active);

  // format the read-back copy of a configuration write
  always_ff @(posedge clk) begin
    if (state == WRITE_CHECK) begin
      shadow_data <= kept_data;
      if (target_latency || target_raw_mask || target_plausible || target_key || target_window)
        shadow_data <= {16'd0, kept_data[15:0]};
      else if (target_bin_shift)
        shadow_data <= {28'd0, bin_shift_clamped ? 4'(BIN_SHIFT_MAX) : kept_data[3:0]};
      else if (target_slot_enable)
        shadow_data <= {24'd0, kept_data[7:0]};
      else if (target_delay)
        shadow_data <= 32'(signed'(kept_data[DELAY_BITS-1:0]));
    end
  end

  // ---------------------------------------------------------------- apply writes

  logic        epoch_pending, epoch_done;
  logic [8:0]  epoch_wait;
  logic        restart_armed, counts_valid;
  logic [4:0]  sdram_hold, reference_hold;
  logic        core_reset_armed;

  // The epoch toggle keeps its value through a core-domain reset, because the
  // reference domain would take any change of it as a request. It starts from
  // the configured value.
  /* verilator lint_off PROCASSINIT */
  logic        epoch_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign epoch_request = epoch_toggle;

  always_ff @(posedge clk) begin
    if (rst) begin
      apply <= 1'b0;
    end else begin
      apply <= state == WRITE_CHECK && target_writable && !write_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      run                <= 1'b0;
      stream_enable      <= 1'b0;
      epoch_pending      <= 1'b0;
      epoch_done         <= 1'b0;
      epoch_wait         <= '0;
      clear_histograms   <= 1'b0;
      clear_labels       <= 1'b0;
      clear_guard        <= '0;
      cal_restart        <= 1'b0;
      clear_counters     <= 1'b0;
      link_reset_request <= '0;
      sdram_restarted    <= 1'b0;
      stream_restart     <= 1'b0;
      restart_armed      <= 1'b0;
      restart_guard      <= '0;
      sdram_hold         <= '0;
      sdram_reset        <= 1'b0;
      reference_hold     <= '0;
      reference_reset    <= 1'b0;
      core_reset_armed   <= 1'b0;
      core_reset         <= 1'b0;
    end else begin
      clear_histograms   <= 1'b0;
      clear_labels       <= 1'b0;
      cal_restart        <= 1'b0;
      clear_counters     <= 1'b0;
      link_reset_request <= '0;
      sdram_restarted    <= 1'b0;
      stream_restart     <= 1'b0;
      sdram_reset        <= sdram_hold != 0;
      if (sdram_hold != 0) sdram_hold <= sdram_hold - 1'b1;
      reference_reset    <= reference_hold != 0;
      if (reference_hold != 0) reference_hold <= reference_hold - 1'b1;

      // Ask for the core reset once the write's own response has entered the
      // response crossing, so the bridge gets its status before the reset.
      core_reset <= core_reset_armed && bus_resp_valid && bus_resp_ready;
      if (core_reset_armed && bus_resp_valid && bus_resp_ready) core_reset_armed <= 1'b0;
      if (clear_guard != 0) clear_guard <= clear_guard - 1'b1;
      if (restart_guard != 0) restart_guard <= restart_guard - 1'b1;

      // Announce the restart once every core-side end of the SDRAM crossings has
      // left its paired state. From then on no record or upper request can enter
      // and no stale answer can leave until the FIFOs are cleared, so the restart
      // record is the first record of the new ring and each unanswered READ is
      // known.
      if (restart_armed && !sdram_path_active) begin
        sdram_restarted <= 1'b1;
        stream_restart  <= 1'b1;
        restart_armed   <= 1'b0;
        restart_guard   <= 5'(RETURN_GUARD_CYCLES);
      end

      // report the epoch once its marker has left the pins
      if (epoch && epoch_pending) begin
        epoch_pending <= 1'b0;
        epoch_wait    <= 9'(EPOCH_DONE_CYCLES);
      end
      if (epoch_wait != 0) begin
        epoch_wait <= epoch_wait - 1'b1;
        if (epoch_wait == 1) epoch_done <= 1'b1;
      end

      if (apply && target_control) begin
        run              <= kept_data[0];
        stream_enable    <= kept_data[5];
        clear_histograms <= kept_data[2];
        clear_labels     <= kept_data[3];
        cal_restart      <= kept_data[4];
        clear_counters   <= kept_data[6];
        if (kept_data[2] || kept_data[3]) clear_guard <= 5'(RETURN_GUARD_CYCLES);
        // A request made while one is pending is dropped so the toggle never folds.
        if (kept_data[1] && !epoch_pending && epoch_wait == 0) begin
          epoch_toggle  <= !epoch_toggle;
          epoch_pending <= 1'b1;
          epoch_done    <= 1'b0;
        end
      end

      if (apply && target_domain) begin
        link_reset_request <= kept_data[3:0];
        if (kept_data[4]) begin
          sdram_hold    <= 5'd16;
          restart_armed <= 1'b1;
        end
        if (kept_data[5]) reference_hold <= 5'd16;
        if (kept_data[6]) core_reset_armed <= 1'b1;
      end
    end
  end

  // The registers themselves sit at their users. Each accepted write goes out
  // with its read-back value, which is also the value to store.
  assign config_write   = apply;
  assign config_address = kept_address[7:0];
  assign config_data    = shadow_data;

  // Upper counts are lost from the reset request on.
  assign counts_valid = upper_valid && !restart_armed && restart_guard == 0;

  // ---------------------------------------------------------------- configuration read-back

  // The copies sit in distributed RAM, one for each width, because a block RAM
  // read without its output register is slower than the 200 MHz out-of-context
  // target.
  (* ram_style = "distributed" *) logic [15:0] narrow_shadow [80];
  (* ram_style = "distributed" *) logic [DELAY_BITS-1:0] delay_shadow [CHANNELS];
  (* ram_style = "distributed" *) logic [31:0] wide_shadow [16];
  logic [6:0]  init_address, narrow_write_address;
  logic [3:0]  wide_write_address;
  logic        init_busy;

  always_ff @(posedge clk)
    if (state == WRITE_CHECK) begin
      narrow_write_address <= narrow_index(kept_address[7:0]);
      wide_write_address   <= wide_index(kept_address[7], kept_address[2:0]);
    end

  // Reset values are loaded through the same ports once after reset, so read-back
  // matches the registers without a reset on the RAM.
  always_ff @(posedge clk) begin
    if (rst) begin
      init_address <= '0;
      init_busy    <= 1'b1;
    end else if (init_busy) begin
      init_address <= init_address + 1'b1;
      if (init_address == 7'h7F) init_busy <= 1'b0;
    end
  end

  // register the write ports
  logic        narrow_write, delay_write, wide_write;
  logic [6:0]  narrow_row;
  logic [3:0]  delay_row, wide_row;
  logic [31:0] shadow_value;

  always_ff @(posedge clk) begin
    narrow_write <= init_busy ? init_address < 7'd80 : apply && target_narrow;
    delay_write  <= init_busy || (apply && target_delay);
    wide_write   <= init_busy || (apply && target_wide);
    narrow_row   <= init_busy ? init_address : narrow_write_address;
    delay_row    <= init_busy ? init_address[3:0] : kept_address[3:0];
    wide_row     <= init_busy ? init_address[3:0] : wide_write_address;
    shadow_value <= !init_busy ? shadow_data :
                    init_address == narrow_index(8'h10) ? 32'd500 :
                    init_address == narrow_index(8'h15) ? 32'd2500 : 32'd0;
  end

  always_ff @(posedge clk) begin
    if (narrow_write) narrow_shadow[narrow_row] <= shadow_value[15:0];
    if (delay_write)  delay_shadow[delay_row]   <= shadow_value[DELAY_BITS-1:0];
    if (wide_write)   wide_shadow[wide_row]     <= shadow_value;
  end

  // ---------------------------------------------------------------- event counters

  logic [31:0] pair_overruns, nfold_overflows, stream_drops, merged, carries_base, carries_counted;

  always_ff @(posedge clk) begin
    if (rst || clear_counters) begin
      pair_overruns   <= '0;
      nfold_overflows <= '0;
      stream_drops    <= '0;
      merged          <= '0;
      carries_base    <= rst ? 32'd0 : carries;
    end else begin
      if (overrun_pulse)  pair_overruns   <= pair_overruns + 1'b1;
      if (overflow_pulse) nfold_overflows <= nfold_overflows + 1'b1;
      if (drop_pulse)     stream_drops    <= stream_drops + 1'b1;
      if (merged_pulse)   merged          <= merged + 1'b1;
    end
  end

  always_ff @(posedge clk) carries_counted <= carries - carries_base;

  // ---------------------------------------------------------------- late counters

  // The merge flags at most one late tag a cycle, so the late counters share one
  // adder and sit in distributed RAM, a second copy serving the read pipeline. A
  // counter whose flag is clear reads 0, which clears all 16 in one cycle.
  (* ram_style = "distributed" *) logic [31:0] late_count [CHANNELS];
  (* ram_style = "distributed" *) logic [31:0] late_copy [CHANNELS];
  logic [CHANNELS-1:0] late_counted;
  logic [3:0]  late_channel, late_write_channel;
  logic        late_step, late_write_step;
  logic [31:0] late_old, late_next;

  // register the late channel
  always_ff @(posedge clk) begin
    late_step    <= !rst && !clear_counters && late_pulse != '0;
    late_channel <= '0;
    for (int c = 0; c < CHANNELS; c++)
      if (late_pulse[c]) late_channel <= 4'(c);
  end

  // Read a cycle ahead of the add. A count still being written is taken from
  // the adder, and a clear drops every increment in flight as well.
  assign late_next = late_old + 1'b1;

  always_ff @(posedge clk) begin
    late_write_step    <= !rst && !clear_counters && late_step;
    late_write_channel <= late_channel;
    if (late_write_step && late_write_channel == late_channel)
      late_old <= late_next;
    else
      late_old <= late_counted[late_channel] ? late_count[late_channel] : 32'd0;
  end

  always_ff @(posedge clk) begin
    if (late_write_step) begin
      late_count[late_write_channel] <= late_next;
      late_copy[late_write_channel]  <= late_next;
    end
    if (rst || clear_counters)
      late_counted <= '0;
    else if (late_write_step)
      late_counted[late_write_channel] <= 1'b1;
  end

  // ---------------------------------------------------------------- gap log

  logic [40:0] gap_log [16];
  logic [15:0] gap_filled;
  logic [3:0]  gap_head;
  logic [BOARDS-1:0] gap_pending;
  logic [40:0] gap_entry [BOARDS];
  logic [40:0] gap_stage [BOARDS];
  logic [1:0]  gap_pick;
  logic        gap_any, gap_write;
  logic [40:0] gap_picked [BOARDS];

  always_comb
    for (int b = 0; b < BOARDS; b++)
      gap_entry[b] = {gap_kind[b], 2'(b), gap_cause[b], gap_coarse[b]};

  // log one event a cycle, lowest board first
  always_comb begin
    gap_any  = 1'b0;
    gap_pick = '0;
    for (int b = BOARDS - 1; b >= 0; b--)
      if (gap_pending[b]) begin
        gap_any  = 1'b1;
        gap_pick = 2'(b);
      end
  end

  always_ff @(posedge clk)
    for (int b = 0; b < BOARDS; b++)
      if (gap_valid[b]) gap_stage[b] <= gap_entry[b];

  // Capture the picked event in flip-flops that stay 0 for the others, and log
  // it a cycle later from their OR, which saves the select logic.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BOARDS; b++)
      gap_picked[b] <= gap_any && gap_pick == 2'(b) ? gap_stage[b] : '0;
    gap_write <= !rst && !clear_counters && gap_any;
  end

  always_ff @(posedge clk) begin
    if (rst || clear_counters) begin
      gap_pending <= '0;
      gap_head    <= '0;
      gap_filled  <= '0;
    end else begin
      for (int b = 0; b < BOARDS; b++)
        if (gap_valid[b]) gap_pending[b] <= 1'b1;
      if (gap_any && !gap_valid[gap_pick]) gap_pending[gap_pick] <= 1'b0;
      if (gap_write) begin
        gap_head             <= gap_head + 1'b1;
        gap_filled[gap_head] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk)
    if (gap_write)
      gap_log[gap_head] <= gap_picked[0] | gap_picked[1] | gap_picked[2] | gap_picked[3];

  // ---------------------------------------------------------------- read pipeline

  // Every word has its own registered zero line, and the word is captured in
  // flip-flops whose synchronous reset is that line. The capture costs no LUT,
  // so only OR trees are left to merge the words. Board and channel words are
  // selected the same way at each board and arrive here as one word a board.
  logic [31:0] status_word;
  logic [7:0]  misc_zero;
  logic [3:0]  fixed_zero;
  logic        narrow_zero, delay_zero, wide_zero, late_zero, gap_region, label_region;
  logic        high_word;
  logic [31:0] misc_word [8];
  logic [31:0] fixed_word [4];
  logic [31:0] misc_source [8];
  logic [31:0] fixed_source [4];
  logic [15:0] narrow_read;
  logic [DELAY_BITS-1:0] delay_read;
  logic [31:0] wide_read, narrow_word, delay_word, wide_word, late_read, late_word, gap_word;
  logic [3:0]  gap_index, late_index, delay_index;
  logic [6:0]  narrow_read_row;
  logic [3:0]  wide_read_row;
  logic        gap_filled_at, label_selected;
  logic [40:0] gap_read;
  logic [31:0] other_value;
  logic [15:0] label_upper;

  always_ff @(posedge clk)
    status_word <= {18'd0, pipeline_idle_seen, clear_active, board_joined, board_alive,
                    counts_valid, sdram_ready, epoch_done, run};

  // predecode the address by page and nibble
  logic        page_zero, page_one, page_label;
  logic [15:0] low_nibble;

  // Counters and page 0 registers use only some of the high nibbles.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] high_nibble;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    page_zero  <= address[15:8] == 8'h00;
    page_one   <= address[15:8] == 8'h01;
    page_label <= address[15:9] == 7'h08;
    for (int i = 0; i < 16; i++) begin
      high_nibble[i] <= address[7:4] == 4'(i);
      low_nibble[i]  <= address[3:0] == 4'(i);
    end
    high_word       <= address[0];
    late_index      <= address[5:2];
    delay_index     <= address[3:0];
    narrow_read_row <= narrow_index(address[7:0]);
    wide_read_row   <= wide_index(address[7], address[2:0]);

    // Entry 0 is the newest event.
    gap_index <= gap_head - 4'd1 - (address[4:1] - 4'd8);
  end

  // decode the zero lines and read the memories
  always_ff @(posedge clk) begin
    for (int f = 0; f < 8; f++)
      misc_zero[f] <= !(page_one && high_nibble[8] && low_nibble[f]);
    for (int f = 0; f < 4; f++)
      fixed_zero[f] <= !(page_zero && high_nibble[0] && low_nibble[f]);
    late_zero   <= !(page_one && (high_nibble[4] || high_nibble[5] || high_nibble[6] ||
                                  high_nibble[7]) &&
                     (low_nibble[1] || low_nibble[5] || low_nibble[9] || low_nibble[13]));
    narrow_zero <= !(page_zero && (high_nibble[4] || high_nibble[5] || high_nibble[6] ||
                                   high_nibble[8] ||
                                   (high_nibble[9] && !(low_nibble[12] || low_nibble[13] ||
                                                        low_nibble[14] || low_nibble[15])) ||
                                   (high_nibble[1] && (low_nibble[0] || low_nibble[1] ||
                                                       low_nibble[2] || low_nibble[5]))));
    delay_zero  <= !(page_zero && high_nibble[2]);
    wide_zero   <= !(page_zero && ((high_nibble[1] && (low_nibble[3] || low_nibble[4])) ||
                                   (high_nibble[10] && !(|low_nibble[15:8]))));
    gap_region   <= page_one && (high_nibble[9] || high_nibble[10]);
    label_region <= page_label;

    narrow_read   <= narrow_shadow[narrow_read_row];
    delay_read    <= delay_shadow[delay_index];
    wide_read     <= wide_shadow[wide_read_row];
    late_read     <= late_counted[late_index] ? late_copy[late_index] : 32'd0;
    gap_read      <= gap_log[gap_index];
    gap_filled_at <= gap_filled[gap_index];
  end

  always_comb begin
    misc_source[0]  = pair_overruns;
    misc_source[1]  = {24'd0, walk_high_water};
    misc_source[2]  = bank_high_water;
    misc_source[3]  = carries_counted;
    misc_source[4]  = nfold_overflows;
    misc_source[5]  = stream_drops;
    misc_source[6]  = merged;
    misc_source[7]  = {9'd0, ring_level};
    fixed_source[0] = ID;
    fixed_source[1] = VERSION;
    fixed_source[2] = {26'd0, stream_enable, 4'd0, run};
    fixed_source[3] = status_word;
  end

  // capture every word, zero unless addressed
  always_ff @(posedge clk) begin
    for (int f = 0; f < 8; f++)
      misc_word[f] <= misc_zero[f] ? '0 : misc_source[f];
    for (int f = 0; f < 4; f++)
      fixed_word[f] <= fixed_zero[f] ? '0 : fixed_source[f];
    late_word   <= late_zero ? '0 : late_read;
    narrow_word <= narrow_zero ? '0 : {16'd0, narrow_read};
    delay_word  <= delay_zero ? '0 : 32'(signed'(delay_read));
    wide_word   <= wide_zero ? '0 : wide_read;
    gap_word    <= !gap_region || !gap_filled_at ? 32'd0 :
                   high_word ? {10'd0, gap_read[37:32], gap_read[15:0]} :
                   {7'b100_0000, gap_read[40], 6'd0, gap_read[39:38], gap_read[31:16]};
    label_selected <= label_region;
  end

  // merge the local words
  always_ff @(posedge clk) begin
    logic [31:0] value;

    value = late_word | narrow_word | delay_word | wide_word | gap_word;
    for (int f = 0; f < 8; f++)
      value |= misc_word[f];
    for (int f = 0; f < 4; f++)
      value |= fixed_word[f];
    value |= !label_selected ? 32'd0 : high_word ? {16'd0, label_high} : label_count[31:0];
    other_value <= value;
    label_upper <= label_count[47:32];
  end

  // merge with the board words
  always_ff @(posedge clk) begin
    read_value <= board_word[0] | board_word[1] | board_word[2] | board_word[3] | other_value;
    read_high  <= label_upper;
    label_low  <= label_selected && !high_word;
  end

  // ---------------------------------------------------------------- addresses

  // Both addresses follow the request while idle, where nothing uses them. The
  // check address walks the range ahead of the header, the read address steps
  // once a word is captured.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      address       <= request_address;
      check_address <= request_address;
    end
    if (state == READ_CAPTURE)
      address <= address + 1'b1;
    if (state == READ_CHECK && check_phase == 2'd2)
      check_address <= check_address + 1'b1;
  end

  assign read_address = address;

  // A checked address is stable for the two steps of this decode.
  always_ff @(posedge clk) begin
    first_page  <= check_address[15:8] == 8'h00;
    second_page <= check_address[15:8] == 8'h01;
    label_page  <= check_address[15:9] == 7'h08;
    mapped      <= label_page ||
                   (first_page && (control_byte(check_address[7:0]) || config_byte(check_address[7:0]))) ||
                   (second_page && counter_byte(check_address[7:0]));
  end

  // ---------------------------------------------------------------- request sequencer

  logic [10:0] hist_bin_next;
  logic [11:0] hist_issue_left, hist_result_left;
  logic [47:0] hist_hold;
  logic        hist_hold_full, hist_hold_high, hist_last;
  logic        hist_bad_number, hist_bad_count, hist_bad_end;

  assign bus_req_ready = state == IDLE && !bus_resp_valid && !init_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= IDLE;
      kept_op          <= '0;
      kept_address     <= '0;
      kept_count       <= '0;
      kept_data        <= '0;
      check_phase      <= '0;
      remaining_zero   <= 1'b0;
      read_word        <= '0;
      remaining        <= '0;
      wait_count       <= '0;
      range_bad        <= 1'b0;
      status           <= STATUS_OK;
      bus_resp         <= '0;
      bus_resp_valid   <= 1'b0;
      label_high       <= '0;
      hist_read_valid  <= 1'b0;
      hist_read_hist   <= '0;
      hist_read_bin    <= '0;
      hist_bin_next    <= '0;
      hist_issue_left  <= '0;
      hist_result_left <= '0;
      hist_hold        <= '0;
      hist_hold_full   <= 1'b0;
      hist_hold_high   <= 1'b0;
      hist_last        <= 1'b0;
      hist_bad_number  <= 1'b0;
      hist_bad_count   <= 1'b0;
      hist_bad_end     <= 1'b0;
    end else begin
      if (bus_resp_valid && bus_resp_ready) bus_resp_valid <= 1'b0;

      case (state)
        IDLE:
          if (bus_req_valid && bus_req_ready) begin
            kept_op      <= request_op;
            kept_address <= request_address;
            kept_count   <= request_data[7:0];
            kept_data    <= request_data;
            remaining    <= {1'b0, request_data[7:0]};
            range_bad    <= 1'b0;
            check_phase  <= '0;
            case (request_op)
              OP_WRITE: state <= WRITE_DECODE;
              OP_READ:  state <= READ_CHECK;
              OP_HIST:  state <= HIST_DECODE;
              default: begin
                status <= STATUS_UNKNOWN;
                state  <= WRITE_DONE;
              end
            endcase
          end

        WRITE_DECODE:
          state <= WRITE_CHECK;

        WRITE_CHECK: begin
          status <= !target_writable ? STATUS_ADDRESS :
                    write_refused ? STATUS_RUNNING : STATUS_OK;
          state  <= WRITE_APPLY;
        end

        WRITE_APPLY: begin
          wait_count <= 8'(COPY_HOLD_CYCLES);
          state      <= apply && (target_window || target_slot_enable || target_key) ?
                        WRITE_HOLD : WRITE_DONE;
        end

        WRITE_HOLD: begin
          wait_count <= wait_count - 1'b1;
          if (wait_count == 1) state <= WRITE_DONE;
        end

        WRITE_DONE: begin
          bus_resp       <= {KIND_STATUS, status, 56'd0};
          bus_resp_valid <= 1'b1;
          state          <= IDLE;
        end

        // check every address before the header goes out, three cycles each
        READ_CHECK: begin
          check_phase <= check_phase == 2'd2 ? 2'd0 : check_phase + 1'b1;
          if (check_phase == 2'd0)
            remaining_zero <= remaining == 0;
          if (check_phase == 2'd2) begin
            if (remaining_zero) begin
              status  <= range_bad ? STATUS_ADDRESS : STATUS_OK;
              state   <= RESPOND;
            end else begin
              if (!mapped) range_bad <= 1'b1;
              remaining <= remaining - 1'b1;
            end
          end
        end

        HIST_DECODE: begin
          hist_read_hist   <= kept_data[29:24];
          hist_bin_next    <= kept_data[22:12];
          hist_issue_left  <= kept_data[11:0];
          hist_result_left <= kept_data[11:0];
          // Each part of the range check in a register of its own, which keeps
          // the sum's compare one LUT from the carry chain
          hist_bad_number  <= kept_data[29:24] >= 6'(HISTOGRAMS);
          hist_bad_count   <= kept_data[11:0] == 0 || kept_data[11:0] > 12'd2048;
          hist_bad_end     <= {1'b0, kept_data[22:12]} + kept_data[11:0] > 12'd2048;
          state            <= HIST_CHECK;
        end

        HIST_CHECK: begin
          if (hist_bad_number || hist_bad_count || hist_bad_end)
            status <= STATUS_ADDRESS;
          else if (!counts_valid)
            status <= STATUS_NO_UPPER;
          else
            status <= STATUS_OK;
          state <= RESPOND;
        end

        RESPOND:
          if (!bus_resp_valid) begin
            // A READ with unmapped words still returns every word, and those read 0.
            bus_resp       <= {KIND_HEADER, status, 4'd0,
                               kept_op != OP_HIST ? {12'd0, kept_count} :
                               status == STATUS_OK ? {7'd0, hist_issue_left, 1'b0} : 20'd0,
                               32'd0};
            bus_resp_valid <= 1'b1;
            remaining      <= {1'b0, kept_count};
            hist_last      <= hist_result_left == 1;
            if (kept_op == OP_HIST)
              state <= status == STATUS_OK ? HIST_RUN : IDLE;
            else
              state <= kept_count == 0 ? IDLE : READ_SETUP;
          end

        READ_SETUP: begin
          wait_count <= 8'(READ_WAIT_CYCLES);
          state      <= READ_WAIT;
        end

        READ_WAIT: begin
          wait_count <= wait_count - 1'b1;
          if (wait_count == 1) state <= READ_CAPTURE;
        end

        READ_CAPTURE: begin
          read_word      <= read_value;
          remaining_zero <= remaining == 1;
          remaining      <= remaining - 1'b1;
          if (label_low) label_high <= read_high;
          state          <= READ_PUSH;
        end

        READ_PUSH:
          if (!bus_resp_valid) begin
            bus_resp       <= {KIND_DATA, STATUS_OK, 24'd0, read_word};
            bus_resp_valid <= 1'b1;
            state          <= remaining_zero ? IDLE : READ_SETUP;
          end

        HIST_RUN: begin
          // issue bin reads
          if (hist_read_valid && hist_read_ready) hist_read_valid <= 1'b0;
          if ((!hist_read_valid || hist_read_ready) && hist_issue_left != 0) begin
            hist_read_valid <= 1'b1;
            hist_read_bin   <= hist_bin_next;
            hist_bin_next   <= hist_bin_next + 1'b1;
            hist_issue_left <= hist_issue_left - 1'b1;
          end

          // send two words a bin
          if (hist_count_valid && hist_count_ready) begin
            hist_hold      <= hist_count;
            hist_hold_full <= 1'b1;
            hist_hold_high <= 1'b0;
          end
          if (hist_hold_full && (!bus_resp_valid || bus_resp_ready)) begin
            bus_resp       <= {KIND_DATA, STATUS_OK, 24'd0,
                               hist_hold_high ? {16'd0, hist_hold[47:32]} : hist_hold[31:0]};
            bus_resp_valid <= 1'b1;
            hist_hold_high <= 1'b1;
            if (hist_hold_high) begin
              hist_hold_full   <= 1'b0;
              hist_result_left <= hist_result_left - 1'b1;
              hist_last        <= hist_result_left == 2;
              if (hist_last) state <= IDLE;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign hist_count_ready = state == HIST_RUN && !hist_hold_full;

endmodule
