// SDR SDRAM controller

module sdram_ctrl
  import sheave_pkg::*;
#(
  parameter int INIT_CYCLES  = 20000,
  parameter int CAS_LATENCY  = 3,
  // cycles from the edge that launches READ to the edge that samples dq_in
  parameter int READ_CAPTURE = CAS_LATENCY + 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] record,
  input  logic        record_valid,
  output logic        record_ready,
  // The low count and flag of a READ request serve the core side only.
  /* verilator lint_off UNUSEDSIGNAL */
  input  upper_req_t  upper_req,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        upper_req_valid,
  output logic        upper_req_ready,
  output logic [UPPER_BITS-1:0] upper_resp,
  output logic        upper_resp_valid,
  input  logic        upper_resp_ready,
  output logic [31:0] stream_word,
  output logic        stream_word_valid,
  input  logic        stream_word_ready,
  output logic        ready,
  output logic [22:0] ring_level,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] dq_out,
  output logic        dq_oe,
  input  logic [31:0] dq_in
);

  // Device timing in cycles of 10 ns. Every figure is assumed, rounded up to whole
  // cycles, for a 256 Mbit x32 SDR SDRAM rated at 143 MHz or faster.
  localparam int T_RCD = 2;                   // 20 ns
  localparam int T_RP  = 2;                   // 20 ns
  localparam int T_RAS = 5;                   // 42 ns
  localparam int T_RC  = 7;                   // 63 ns
  localparam int T_RRD = 2;                   // 14 ns
  localparam int T_WR  = 2;                   // 2 clocks
  localparam int T_RFC = 8;                   // 80 ns
  localparam int T_MRD = 2;                   // 2 clocks
  localparam int REFRESH_INTERVAL = 1400;     // 14 us, against 64 ms / 4,096 = 15.6 us
  localparam int INIT_REFRESHES   = 8;

  // Leave CL + 3 cycles from the last READ to the first WRITE, so the device has
  // released DQ (assumed tHZ 5.4 ns) before the FPGA drives it.
  localparam int TURNAROUND = CAS_LATENCY + 3;

  localparam int BURST_WORDS = 64;
  localparam logic [22:0] RING_FIRST = 23'd131072;
  localparam logic [22:0] RING_LAST  = 23'd8388607;
  localparam logic [22:0] RING_WORDS = 23'd8257536;
  localparam int BUFFER_WORDS = 512;

  // mode register: burst length 1, sequential, CAS latency, programmed write bursts
  localparam logic [11:0] MODE = {5'b00000, 3'(CAS_LATENCY), 4'b0000};

  typedef enum logic [3:0] {
    CMD_MODE      = 4'b0000,
    CMD_REFRESH   = 4'b0001,
    CMD_PRECHARGE = 4'b0010,
    CMD_ACTIVE    = 4'b0011,
    CMD_WRITE     = 4'b0100,
    CMD_READ      = 4'b0101,
    CMD_NOP       = 4'b0111,
    CMD_DESELECT  = 4'b1111
  } command_e;

  typedef enum logic [3:0] {
    POWER_UP, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, INIT_SETTLE,
    IDLE, OPEN, WRITE, READ, UPPER, UPPER_WAIT, UPPER_WRITE,
    REFRESH_CLOSE, REFRESH
  } state_e;

  typedef enum logic [1:0] {JOB_UPPER, JOB_WRITE, JOB_READ} job_e;

  state_e      state;
  command_e    command;
  logic [3:0]  since_activate [4];
  logic [3:0]  since_precharge [4];
  logic [3:0]  since_write [4];
  logic [3:0]  since_activate_any, since_read, since_refresh, since_mode;
  logic [3:0]  bank_open;
  logic [11:0] open_row [4];
  logic [$clog2(INIT_CYCLES + 1)-1:0] power_up_count;
  logic [3:0]  init_refreshes;

  assign sdram_cs_n  = command[3];
  assign sdram_ras_n = command[2];
  assign sdram_cas_n = command[1];
  assign sdram_we_n  = command[0];

  // job
  job_e        job;
  logic [1:0]  job_bank;
  logic [11:0] job_row;
  logic [8:0]  job_column;
  logic [6:0]  job_remaining;
  job_e        last_job;
  logic [4:0]  upper_batch;

  // ring
  logic [22:0] write_address, read_address;
  logic [22:0] level, space_used;
  logic [7:0]  stream_in_flight;
  logic [6:0]  read_length;
  logic        read_wanted;

  // refresh schedule
  logic [10:0] refresh_timer;
  logic [1:0]  refresh_owed;
  logic        refresh_issued;
  logic        all_closable, all_precharged;

  // record staging
  logic [63:0] staged_record;
  logic        staged_any, write_half;
  logic [4:0]  staged_count;
  logic        staging_pop;

  assign record_ready = ready && staged_count < 5'd16 && space_used <= RING_WORDS - 23'd2;

  stream_queue #(.WIDTH(64), .DEPTH_LOG2(4)) staging (
    .clk(clk), .rst(rst), .flush(1'b0),
    .push(record_valid && record_ready), .push_data(record),
    .pop(staging_pop), .head(staged_record), .not_empty(staged_any),
    .count(staged_count));

  // upper request register
  logic        upper_pending;
  upper_op_e   upper_op;
  logic [1:0]  upper_bank;
  logic [BANK_ADDR_BITS-1:0] upper_addr;
  logic [16:0] upper_word;
  logic [29:0] carry_value;
  logic [31:0] dq_capture;
  logic        response_push;
  logic [4:0]  response_count;

  assign upper_req_ready = ready && !upper_pending;

  // Clear runs. The four bank queues arrive interleaved, so consecutive CLEARs
  // fall in four rows of SDRAM bank 0 and each would cost a row cycle. CLEARs of
  // one histogram bank come at consecutive addresses, so each bank collects them
  // in a run within one row, and a run is written as one burst. Only the order
  // within a histogram bank matters, and every other request waits until all
  // runs are written, so no request passes a CLEAR of its own bank.
  localparam int RUN_WORDS = 64;
  localparam int RUN_IDLE  = 15;

  logic        run_valid [4];
  logic        run_open [4];
  logic [BANK_ADDR_BITS-1:0] run_addr [4];
  logic [BANK_ADDR_BITS-1:0] run_tail [4];
  logic [7:0]  run_row [4];
  logic [6:0]  run_count [4];
  logic [3:0]  run_due;
  logic        runs_empty, run_wanted, run_extends, run_absorb;
  logic [1:0]  run_pick;
  logic [3:0]  run_quiet;
  logic        job_run;
  logic [1:0]  job_lane;

  // Mark a run for writing once it is closed, before any other request and once
  // requests have paused. The mark is a cycle late, and a marked run takes no
  // more CLEARs, so the run that a job writes cannot grow under it.
  always_ff @(posedge clk)
    for (int lane = 0; lane < 4; lane++)
      run_due[lane] <= !rst && run_valid[lane] && !(job_run && job_lane == 2'(lane)) &&
                       (!run_open[lane] ||
                        (upper_pending && (upper_op != UPPER_CLEAR || upper_bank == 2'(lane))) ||
                        run_quiet == 4'(RUN_IDLE));

  always_comb begin
    runs_empty = 1'b1;
    run_wanted = 1'b0;
    run_pick   = '0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (run_valid[lane]) runs_empty = 1'b0;
      if (run_due[lane]) begin
        run_wanted = 1'b1;
        run_pick   = 2'(lane);
      end
    end
  end

  // a new CLEAR starts a run or extends the open run of its bank
  assign run_extends = run_open[upper_req.bank] && upper_req.addr == run_tail[upper_req.bank];
  assign run_absorb  = upper_req.op == UPPER_CLEAR && !run_due[upper_req.bank] &&
                       !(job_run && job_lane == upper_req.bank) &&
                       (!run_valid[upper_req.bank] || run_extends);

  stream_queue #(.WIDTH(UPPER_BITS), .DEPTH_LOG2(4)) responses (
    .clk(clk), .rst(rst), .flush(1'b0),
    .push(response_push), .push_data(dq_capture[29:0]),
    .pop(upper_resp_valid && upper_resp_ready), .head(upper_resp),
    .not_empty(upper_resp_valid), .count(response_count));

  // read capture
  logic [READ_CAPTURE:1] stream_capture, upper_capture;
  logic        stream_read_issued, upper_read_issued;
  logic [9:0]  buffer_stored;

  always_ff @(posedge clk)
    dq_capture <= dq_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_capture <= '0;
      upper_capture  <= '0;
    end else begin
      stream_capture <= {stream_capture[READ_CAPTURE-1:1], stream_read_issued};
      upper_capture  <= {upper_capture[READ_CAPTURE-1:1], upper_read_issued};
    end
  end

  stream_read_buffer #(.WIDTH(32), .DEPTH_LOG2(9)) read_buffer (
    .clk(clk), .rst(rst),
    .write_valid(stream_capture[READ_CAPTURE]), .write_data(dq_capture),
    .read_data(stream_word), .read_valid(stream_word_valid), .read_ready(stream_word_ready),
    .stored(buffer_stored));

  assign ring_level = level;

  // Size the next read burst from flops that each depend on one register only.
  // Every job ends with a cycle that issues nothing, so IDLE sees fresh figures.
  logic [6:0] row_length, level_length;

  always_ff @(posedge clk) begin
    row_length <= 7'(BURST_WORDS);
    if (read_address[8:6] == 3'b111 && read_address[5:0] != '0)
      row_length <= 7'(7'd64 - {1'b0, read_address[5:0]});
    level_length <= level[22:7] == '0 && level[6:0] < 7'(BURST_WORDS) ? level[6:0]
                                                                      : 7'(BURST_WORDS);
    read_wanted  <= level != '0
                 && 11'(buffer_stored) + 11'(stream_in_flight) <= 11'(BUFFER_WORDS - BURST_WORDS);
  end

  assign read_length = row_length < level_length ? row_length : level_length;

  // next ring address
  function automatic logic [22:0] ring_next(input logic [22:0] address);
    return address == RING_LAST ? RING_FIRST : address + 1'b1;
  endfunction

  // bank rules
  function automatic logic precharge_allowed(input logic [1:0] bank);
    return since_activate[bank] >= 4'(T_RAS) && since_write[bank] >= 4'(T_WR);
  endfunction

  function automatic logic activate_allowed(input logic [1:0] bank);
    return since_precharge[bank] >= 4'(T_RP) && since_activate[bank] >= 4'(T_RC)
        && since_activate_any >= 4'(T_RRD) && since_refresh >= 4'(T_RFC)
        && since_mode >= 4'(T_MRD);
  endfunction

  always_comb begin
    all_closable = 1'b1;
    for (int bank = 0; bank < 4; bank++)
      if (bank_open[bank] && !precharge_allowed(2'(bank)))
        all_closable = 1'b0;
  end

  always_comb begin
    all_precharged = 1'b1;
    for (int bank = 0; bank < 4; bank++)
      if (since_precharge[bank] < 4'(T_RP))
        all_precharged = 1'b0;
  end

  assign refresh_issued = state == REFRESH && all_precharged && since_refresh >= 4'(T_RFC);

  // job choice, round robin with a batch of upper requests
  // The response room is judged a cycle late, with one more entry of margin.
  logic upper_wanted, write_wanted, response_room;

  always_ff @(posedge clk)
    response_room <= response_count < 5'd14;

  assign upper_wanted = run_wanted ||
                        (upper_pending && upper_op != UPPER_CLEAR && runs_empty &&
                         (upper_op != UPPER_READ || response_room));
  assign write_wanted = staged_any;

  job_e chosen;
  logic chosen_any;
  always_comb begin
    chosen_any = 1'b1;
    chosen     = JOB_UPPER;
    unique case (last_job)
      JOB_UPPER:
        if (upper_wanted && upper_batch != '1) chosen = JOB_UPPER;
        else if (write_wanted)                 chosen = JOB_WRITE;
        else if (read_wanted)                  chosen = JOB_READ;
        else if (upper_wanted)                 chosen = JOB_UPPER;
        else                                   chosen_any = 1'b0;
      JOB_WRITE:
        if (read_wanted)                       chosen = JOB_READ;
        else if (upper_wanted)                 chosen = JOB_UPPER;
        else if (write_wanted)                 chosen = JOB_WRITE;
        else                                   chosen_any = 1'b0;
      default:
        if (upper_wanted)                      chosen = JOB_UPPER;
        else if (write_wanted)                 chosen = JOB_WRITE;
        else if (read_wanted)                  chosen = JOB_READ;
        else                                   chosen_any = 1'b0;
    endcase
  end

  // write burst length to the end of the row
  logic [6:0] write_length;
  always_comb begin
    write_length = 7'(BURST_WORDS);
    if (write_address[8:6] == 3'b111 && write_address[5:0] != '0)
      write_length = 7'(7'd64 - {1'b0, write_address[5:0]});
  end

  // Pop a record and push a response in the cycle that uses it, because the
  // queue heads are read combinationally.
  logic write_now;
  assign write_now = state == WRITE && job_remaining != '0 && staged_any
                  && since_read >= 4'(TURNAROUND);
  assign staging_pop   = write_now && write_half;
  assign response_push = state == UPPER_WAIT && upper_capture[READ_CAPTURE]
                      && upper_op == UPPER_READ;

  // sequencer
  always_ff @(posedge clk) begin
    logic read_taken;

    // age the timing counters
    for (int bank = 0; bank < 4; bank++) begin
      if (since_activate[bank] != '1)  since_activate[bank]  <= since_activate[bank] + 1'b1;
      if (since_precharge[bank] != '1) since_precharge[bank] <= since_precharge[bank] + 1'b1;
      if (since_write[bank] != '1)     since_write[bank]     <= since_write[bank] + 1'b1;
    end
    if (since_activate_any != '1) since_activate_any <= since_activate_any + 1'b1;
    if (since_read != '1)         since_read         <= since_read + 1'b1;
    if (since_refresh != '1)      since_refresh      <= since_refresh + 1'b1;
    if (since_mode != '1)         since_mode         <= since_mode + 1'b1;

    command            <= CMD_NOP;
    dq_oe              <= 1'b0;
    stream_read_issued <= 1'b0;
    upper_read_issued  <= 1'b0;
    read_taken          = 1'b0;

    // schedule refreshes
    if (ready)
      refresh_timer <= refresh_timer == 11'(REFRESH_INTERVAL - 1) ? '0 : refresh_timer + 1'b1;
    refresh_owed <= refresh_owed + 2'(ready && refresh_timer == 11'(REFRESH_INTERVAL - 1))
                  - 2'(refresh_issued);

    // take an upper request into its run or the request register
    if (upper_req_valid && upper_req_ready) begin
      if (run_absorb) begin
        logic [BANK_ADDR_BITS-1:0] tail;
        logic [6:0] count;
        tail  = upper_req.addr + 1'b1;
        count = run_valid[upper_req.bank] ? run_count[upper_req.bank] + 1'b1 : 7'd1;
        run_valid[upper_req.bank] <= 1'b1;
        run_open[upper_req.bank]  <= count != 7'(RUN_WORDS) && tail[8:0] != '0;
        run_tail[upper_req.bank]  <= tail;
        run_count[upper_req.bank] <= count;
        if (!run_valid[upper_req.bank]) begin
          run_addr[upper_req.bank] <= upper_req.addr;
          run_row[upper_req.bank]  <= {upper_req.bank, 5'd0} + {1'b0, upper_req.bank, 4'd0}
                                    + {2'b00, upper_req.addr[14:9]};
        end
      end else begin
        upper_pending <= 1'b1;
        upper_op      <= upper_req.op;
        upper_bank    <= upper_req.bank;
        upper_addr    <= upper_req.addr;
        upper_word    <= {upper_req.bank, 14'd0} + {1'b0, upper_req.bank, 13'd0}
                       + {2'b00, upper_req.addr};
      end
    end

    // move a waiting CLEAR into its run once the old run is written
    if (upper_pending && upper_op == UPPER_CLEAR && !run_valid[upper_bank]) begin
      upper_pending         <= 1'b0;
      run_valid[upper_bank] <= 1'b1;
      run_open[upper_bank]  <= upper_addr[8:0] != '1;
      run_addr[upper_bank]  <= upper_addr;
      run_tail[upper_bank]  <= upper_addr + 1'b1;
      run_row[upper_bank]   <= upper_word[16:9];
      run_count[upper_bank] <= 7'd1;
    end

    // count the cycles without a new request
    if ((upper_req_valid && upper_req_ready) || upper_pending)
      run_quiet <= '0;
    else if (run_quiet != 4'(RUN_IDLE))
      run_quiet <= run_quiet + 1'b1;

    unique case (state)
      POWER_UP: begin
        sdram_cke <= 1'b1;
        command   <= CMD_NOP;
        if (power_up_count == '0)
          state <= INIT_PRECHARGE;
        else
          power_up_count <= power_up_count - 1'b1;
      end

      INIT_PRECHARGE: begin
        command  <= CMD_PRECHARGE;
        sdram_a  <= 12'h400;
        bank_open <= '0;
        for (int bank = 0; bank < 4; bank++) since_precharge[bank] <= 4'd1;
        state <= INIT_REFRESH;
      end

      INIT_REFRESH:
        if (all_precharged && since_refresh >= 4'(T_RFC)) begin
          if (init_refreshes == 4'(INIT_REFRESHES)) begin
            state <= INIT_MODE;
          end else begin
            command        <= CMD_REFRESH;
            since_refresh  <= 4'd1;
            init_refreshes <= init_refreshes + 1'b1;
          end
        end

      INIT_MODE: begin
        command    <= CMD_MODE;
        sdram_ba   <= 2'b00;
        sdram_a    <= MODE;
        since_mode <= 4'd1;
        state      <= INIT_SETTLE;
      end

      INIT_SETTLE:
        if (since_mode >= 4'(T_MRD)) begin
          sdram_dqm <= 4'h0;
          ready     <= 1'b1;
          state     <= IDLE;
        end

      IDLE:
        if (refresh_owed != '0) begin
          state <= REFRESH_CLOSE;
        end else if (chosen_any) begin
          job      <= chosen;
          last_job <= chosen;
          state    <= OPEN;
          unique case (chosen)
            JOB_UPPER: begin
              upper_batch   <= last_job == JOB_UPPER ? upper_batch + 1'b1 : 5'd1;
              job_bank      <= 2'b00;
              job_run       <= run_wanted;
              job_lane      <= run_pick;
              if (run_wanted) begin
                job_row       <= {4'd0, run_row[run_pick]};
                job_column    <= run_addr[run_pick][8:0];
                job_remaining <= run_count[run_pick];
              end else begin
                job_row       <= {4'd0, upper_word[16:9]};
                job_column    <= upper_word[8:0];
                job_remaining <= 7'd1;
              end
            end
            JOB_WRITE: begin
              job_bank      <= write_address[22:21];
              job_row       <= write_address[20:9];
              job_column    <= write_address[8:0];
              job_remaining <= write_length;
            end
            default: begin
              job_bank      <= read_address[22:21];
              job_row       <= read_address[20:9];
              job_column    <= read_address[8:0];
              job_remaining <= read_length;
            end
          endcase
        end

      OPEN:
        if (bank_open[job_bank] && open_row[job_bank] == job_row) begin
          if (since_activate[job_bank] >= 4'(T_RCD))
            unique case (job)
              JOB_UPPER: state <= UPPER;
              JOB_WRITE: state <= WRITE;
              default:   state <= READ;
            endcase
        end else if (bank_open[job_bank]) begin
          if (precharge_allowed(job_bank)) begin
            command   <= CMD_PRECHARGE;
            sdram_ba  <= job_bank;
            sdram_a   <= 12'h000;
            bank_open[job_bank]       <= 1'b0;
            since_precharge[job_bank] <= 4'd1;
          end
        end else if (activate_allowed(job_bank)) begin
          command  <= CMD_ACTIVE;
          sdram_ba <= job_bank;
          sdram_a  <= job_row;
          bank_open[job_bank]      <= 1'b1;
          open_row[job_bank]       <= job_row;
          since_activate[job_bank] <= 4'd1;
          since_activate_any       <= 4'd1;
        end

      WRITE:
        if (job_remaining == '0 || !staged_any) begin
          state <= IDLE;
        end else if (write_now) begin
          command  <= CMD_WRITE;
          sdram_ba <= job_bank;
          sdram_a  <= {3'b000, job_column};
          dq_out   <= write_half ? staged_record[63:32] : staged_record[31:0];
          dq_oe    <= 1'b1;
          since_write[job_bank] <= 4'd1;
          write_half    <= !write_half;
          write_address <= ring_next(write_address);
          level         <= level + 1'b1;
          job_column    <= job_column + 1'b1;
          job_remaining <= job_remaining - 1'b1;
        end

      READ:
        if (job_remaining == '0) begin
          state <= IDLE;
        end else begin
          command  <= CMD_READ;
          sdram_ba <= job_bank;
          sdram_a  <= {3'b000, job_column};
          since_read         <= 4'd1;
          stream_read_issued <= 1'b1;
          read_taken          = 1'b1;
          read_address  <= ring_next(read_address);
          level         <= level - 1'b1;
          job_column    <= job_column + 1'b1;
          job_remaining <= job_remaining - 1'b1;
        end

      // write a run of zeros, one column a cycle
      UPPER:
        if (job_run) begin
          if (job_remaining == '0) begin
            run_valid[job_lane] <= 1'b0;
            job_run <= 1'b0;
            state   <= IDLE;
          end else if (since_read >= 4'(TURNAROUND)) begin
            command  <= CMD_WRITE;
            sdram_ba <= job_bank;
            sdram_a  <= {3'b000, job_column};
            dq_out   <= 32'd0;
            dq_oe    <= 1'b1;
            since_write[job_bank] <= 4'd1;
            job_column    <= job_column + 1'b1;
            job_remaining <= job_remaining - 1'b1;
          end
        end else begin
          command  <= CMD_READ;
          sdram_ba <= job_bank;
          sdram_a  <= {3'b000, job_column};
          since_read        <= 4'd1;
          upper_read_issued <= 1'b1;
          state <= UPPER_WAIT;
        end

      UPPER_WAIT:
        if (upper_capture[READ_CAPTURE]) begin
          if (upper_op == UPPER_READ) begin
            upper_pending <= 1'b0;
            state <= IDLE;
          end else begin
            carry_value <= dq_capture[29:0] + 1'b1;
            state <= UPPER_WRITE;
          end
        end

      UPPER_WRITE:
        if (since_read >= 4'(TURNAROUND)) begin
          command  <= CMD_WRITE;
          sdram_ba <= job_bank;
          sdram_a  <= {3'b000, job_column};
          dq_out   <= {2'b00, carry_value};
          dq_oe    <= 1'b1;
          since_write[job_bank] <= 4'd1;
          upper_pending <= 1'b0;
          state <= IDLE;
        end

      REFRESH_CLOSE:
        if (bank_open == '0) begin
          state <= REFRESH;
        end else if (all_closable) begin
          command  <= CMD_PRECHARGE;
          sdram_a  <= 12'h400;
          for (int bank = 0; bank < 4; bank++)
            if (bank_open[bank]) since_precharge[bank] <= 4'd1;
          bank_open <= '0;
          state <= REFRESH;
        end

      REFRESH:
        if (all_precharged && since_refresh >= 4'(T_RFC)) begin
          command       <= CMD_REFRESH;
          since_refresh <= 4'd1;
          state <= IDLE;
        end

      default:
        state <= IDLE;
    endcase

    // account for reads in flight and records taken
    stream_in_flight <= stream_in_flight + 8'(read_taken) - 8'(stream_capture[READ_CAPTURE]);
    space_used <= space_used + (record_valid && record_ready ? 23'd2 : 23'd0)
                - 23'(read_taken);

    if (rst) begin
      state          <= POWER_UP;
      command        <= CMD_DESELECT;
      sdram_cke      <= 1'b0;
      sdram_ba       <= 2'b00;
      sdram_a        <= 12'h000;
      sdram_dqm      <= 4'hF;
      dq_out         <= 32'd0;
      dq_oe          <= 1'b0;
      ready          <= 1'b0;
      power_up_count <= ($clog2(INIT_CYCLES + 1))'(INIT_CYCLES);
      init_refreshes <= '0;
      bank_open      <= '0;
      for (int bank = 0; bank < 4; bank++) begin
        since_activate[bank]  <= '1;
        since_precharge[bank] <= '1;
        since_write[bank]     <= '1;
        open_row[bank]        <= '0;
      end
      since_activate_any <= '1;
      since_read         <= '1;
      since_refresh      <= '1;
      since_mode         <= '1;
      job              <= JOB_UPPER;
      last_job         <= JOB_READ;
      upper_batch      <= '0;
      job_bank         <= '0;
      job_row          <= '0;
      job_column       <= '0;
      job_remaining    <= '0;
      write_address    <= RING_FIRST;
      read_address     <= RING_FIRST;
      level            <= '0;
      space_used       <= '0;
      stream_in_flight <= '0;
      write_half       <= 1'b0;
      refresh_timer    <= '0;
      refresh_owed     <= '0;
      upper_pending    <= 1'b0;
      upper_op         <= UPPER_CARRY;
      upper_bank       <= '0;
      upper_addr       <= '0;
      upper_word       <= '0;
      job_run          <= 1'b0;
      job_lane         <= '0;
      run_quiet        <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        run_valid[lane] <= 1'b0;
        run_open[lane]  <= 1'b0;
        run_addr[lane]  <= '0;
        run_tail[lane]  <= '0;
        run_row[lane]   <= '0;
        run_count[lane] <= '0;
      end
      carry_value      <= '0;
      stream_read_issued <= 1'b0;
      upper_read_issued  <= 1'b0;
    end
  end

endmodule
