// Histogram banks and upper count path

module hist_array
  import sheave_pkg::*;
#(
  parameter int PENDING_DEPTH_LOG2 = 5
) (
  input  logic                      clk,
  input  logic                      rst,
  input  increment_t                inc [BANKS],
  input  logic                      inc_valid [BANKS],
  output logic                      inc_ready [BANKS],
  input  logic                      read_valid,
  input  logic [5:0]                read_hist,
  input  logic [BIN_BITS-1:0]       read_bin,
  output logic                      read_ready,
  output logic [COUNT_BITS-1:0]     read_count,
  output logic                      read_count_valid,
  input  logic                      read_count_ready,
  input  logic                      clear_start,
  output logic                      clear_busy,
  output logic                      upper_valid_flag,
  input  logic                      sdram_restarted,
  output upper_req_t                upper_req,
  output logic                      upper_req_valid,
  input  logic                      upper_req_ready,
  input  logic [UPPER_BITS-1:0]     upper_resp,
  input  logic                      upper_resp_valid,
  output logic                      upper_resp_ready,
  output logic [31:0]               carries,
  output logic [31:0]               bank_high_water,
  input  logic                      clear_high_water = 1'b0,
  output logic                      idle
);

  localparam int PENDING_DEPTH = 1 << PENDING_DEPTH_LOG2;
  localparam int COUNT_WIDTH   = PENDING_DEPTH_LOG2 + 1;

  // ---------------------------------------------------------------- banks

  logic                      bank_read_valid [BANKS];
  logic                      bank_read_ready [BANKS];
  logic [BANK_ADDR_BITS-1:0] read_addr;
  logic                      bank_clear_busy [BANKS];
  upper_req_t                bank_req [BANKS];
  logic                      bank_req_valid [BANKS];
  logic                      bank_req_ready [BANKS];
  logic [7:0]                bank_queue_high_water [BANKS];
  logic                      bank_carry_pulse [BANKS];
  logic                      bank_idle [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : bank
    hist_bank #(.BANK(b)) unit (
      .clk,
      .rst,
      .inc              (inc[b]),
      .inc_valid        (inc_valid[b]),
      .inc_ready        (inc_ready[b]),
      .read_valid       (bank_read_valid[b]),
      .read_addr,
      .read_ready       (bank_read_ready[b]),
      .clear_start,
      .clear_busy       (bank_clear_busy[b]),
      .req              (bank_req[b]),
      .req_valid        (bank_req_valid[b]),
      .req_ready        (bank_req_ready[b]),
      .queue_high_water (bank_queue_high_water[b]),
      .clear_high_water,
      .carry_pulse      (bank_carry_pulse[b]),
      .idle             (bank_idle[b])
    );
  end

  // ---------------------------------------------------------------- readout requests

  // Results must leave in request order, but each bank queue runs at its own
  // pace. A read to another bank is therefore held until every earlier read
  // has returned its result.
  logic [1:0]  read_bank, last_read_bank;
  logic [3:0]  read_local;
  logic [7:0]  reads_outstanding;
  logic        read_accept, read_returned;

  always_comb begin
    if (read_hist < 6'd12) begin
      read_bank  = 2'd0;
      read_local = read_hist[3:0];
    end else if (read_hist < 6'd24) begin
      read_bank  = 2'd1;
      read_local = 4'(read_hist - 6'd12);
    end else if (read_hist < 6'd36) begin
      read_bank  = 2'd2;
      read_local = 4'(read_hist - 6'd24);
    end else begin
      read_bank  = 2'd3;
      read_local = 4'(read_hist - 6'd36);
    end
    read_addr = {read_local, read_bin};
  end

  always_comb begin
    logic order_ok;
    order_ok   = reads_outstanding == 0 || read_bank == last_read_bank;
    read_ready = order_ok && bank_read_ready[read_bank];
    for (int b = 0; b < BANKS; b++)
      bank_read_valid[b] = read_valid && order_ok && read_bank == 2'(b);
  end

  assign read_accept   = read_valid && read_ready;
  assign read_returned = read_count_valid && read_count_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_outstanding <= '0;
      last_read_bank    <= '0;
    end else begin
      reads_outstanding <= reads_outstanding + 8'(read_accept) - 8'(read_returned);
      if (read_accept)
        last_read_bank <= read_bank;
    end
  end

  // ---------------------------------------------------------------- request arbiter

  // A READ leaves only while its (low, flag) has room in the pending list.
  logic [COUNT_WIDTH-1:0] pending_count;
  logic [1:0]             last_grant;
  logic [BANKS-1:0]       eligible, grant;
  upper_req_t             granted;
  logic                   output_free, output_load, output_read;
  logic                   reads_full;

  // The output takes a new request only when empty, so upper_req_ready does
  // not reach into the banks. One request every two cycles is far above what
  // the SDRAM serves.
  assign output_free = !upper_req_valid;

  // The room test may lag a cycle, because a READ loaded in the last cycle
  // still fills the output now and blocks any new grant.
  always_ff @(posedge clk)
    reads_full <= pending_count + COUNT_WIDTH'(output_read) >= COUNT_WIDTH'(PENDING_DEPTH - 1);

  always_comb begin
    logic [1:0] index;
    for (int b = 0; b < BANKS; b++)
      eligible[b] = bank_req_valid[b] && !(bank_req[b].op == UPPER_READ && reads_full);

    // Pick the first eligible bank after the last one served
    grant = '0;
    for (int k = BANKS; k >= 1; k--) begin
      index = last_grant + 2'(k);
      if (eligible[index])
        grant = BANKS'(1) << index;
    end
    output_load = output_free && (|eligible);
    granted     = '0;
    for (int b = 0; b < BANKS; b++)
      if (grant[b])
        granted = bank_req[b];
  end

  // The bank drops its head a cycle after the copy. The output is full in
  // that cycle, so the same head is never taken twice.
  always_ff @(posedge clk)
    for (int b = 0; b < BANKS; b++)
      bank_req_ready[b] <= !rst && output_load && grant[b];

  always_ff @(posedge clk) begin
    if (rst) begin
      upper_req_valid <= 1'b0;
      last_grant      <= 2'd3;
    end else if (output_free) begin
      upper_req_valid <= |eligible;
    end else if (upper_req_ready) begin
      upper_req_valid <= 1'b0;
    end
    if (output_load) begin
      upper_req <= granted;
      for (int b = 0; b < BANKS; b++)
        if (grant[b])
          last_grant <= 2'(b);
    end
  end

  assign output_read = upper_req_valid && upper_req.op == UPPER_READ;

  // ---------------------------------------------------------------- pending reads

  // The (low, flag) of every READ sent to the SDRAM waits here for its upper
  // count. After an SDRAM restart the reads already sent get no answer, so
  // they are completed with an upper count of zero and the flag shows the
  // counts as invalid.
  logic [LOW_BITS:0]             pending_ram [PENDING_DEPTH];
  logic [PENDING_DEPTH_LOG2-1:0] pending_write, pending_read;
  logic [COUNT_WIDTH-1:0]        pending_lost;
  logic                          pending_push, pending_pop, answer_lost;
  logic [LOW_BITS-1:0]           head_low;
  logic                          head_flag;
  logic                          result_load;

  assign pending_push = upper_req_valid && upper_req_ready && upper_req.op == UPPER_READ;
  assign {head_low, head_flag} = pending_ram[pending_read];
  assign answer_lost  = pending_lost != 0;
  // A result is assembled only into an empty output, which keeps
  // read_count_ready off the pending counters.
  assign result_load  = !read_count_valid && pending_count != 0 && (answer_lost || upper_resp_valid);
  assign pending_pop  = result_load;
  assign upper_resp_ready = !read_count_valid && pending_count != 0 && !answer_lost;

  always_ff @(posedge clk) begin
    if (pending_push)
      pending_ram[pending_write] <= {upper_req.low, upper_req.flag};

    if (rst) begin
      pending_write    <= '0;
      pending_read     <= '0;
      pending_count    <= '0;
      pending_lost     <= '0;
      read_count_valid <= 1'b0;
    end else begin
      pending_write <= pending_write + PENDING_DEPTH_LOG2'(pending_push);
      pending_read  <= pending_read + PENDING_DEPTH_LOG2'(pending_pop);
      pending_count <= pending_count + COUNT_WIDTH'(pending_push) - COUNT_WIDTH'(pending_pop);
      if (sdram_restarted)
        pending_lost <= pending_count - COUNT_WIDTH'(pending_pop);
      else if (pending_pop && answer_lost)
        pending_lost <= pending_lost - COUNT_WIDTH'(1);
      if (result_load)
        read_count_valid <= 1'b1;
      else if (read_count_ready)
        read_count_valid <= 1'b0;
    end

    // Assemble (upper + flag) x 2^18 + low
    if (result_load)
      read_count <= {(answer_lost ? '0 : upper_resp) + UPPER_BITS'(head_flag), head_low};
  end

  // ---------------------------------------------------------------- clear and upper validity

  logic any_clear_busy, clear_in_output, clear_clean, clear_busy_last;

  always_comb begin
    any_clear_busy = 1'b0;
    for (int b = 0; b < BANKS; b++)
      any_clear_busy |= bank_clear_busy[b];
  end

  assign clear_in_output = upper_req_valid && upper_req.op == UPPER_CLEAR;
  assign clear_busy      = any_clear_busy || clear_in_output;

  // Only a clear that started after the last SDRAM restart makes the upper
  // counts valid again.
  always_ff @(posedge clk) begin
    if (rst) begin
      upper_valid_flag <= 1'b0;
      clear_clean      <= 1'b0;
      clear_busy_last  <= 1'b0;
    end else begin
      clear_busy_last <= clear_busy;
      if (sdram_restarted) begin
        upper_valid_flag <= 1'b0;
        clear_clean      <= 1'b0;
      end else if (clear_start) begin
        clear_clean <= 1'b1;
      end else if (clear_busy_last && !clear_busy && clear_clean) begin
        upper_valid_flag <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- counters

  always_ff @(posedge clk) begin
    logic [2:0] added;
    added = '0;
    for (int b = 0; b < BANKS; b++)
      added += 3'(bank_carry_pulse[b]);
    if (rst)
      carries <= '0;
    else
      carries <= carries + 32'(added);
  end

  always_comb begin
    logic all_idle;
    all_idle = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      bank_high_water[8*b +: 8] = bank_queue_high_water[b];
      all_idle &= bank_idle[b];
    end
    idle = all_idle && !upper_req_valid && pending_count == 0 && !read_count_valid
        && reads_outstanding == 0;
  end

endmodule
