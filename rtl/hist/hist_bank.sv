// Histogram bank

module hist_bank
  import sheave_pkg::*;
#(
  parameter int BANK             = 0,
  parameter int READ_LATENCY     = 3,
  parameter int QUEUE_DEPTH_LOG2 = 5,
  parameter int CARRY_RESERVE    = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  increment_t                inc,
  input  logic                      inc_valid,
  output logic                      inc_ready,
  input  logic                      read_valid,
  input  logic [BANK_ADDR_BITS-1:0] read_addr,
  output logic                      read_ready,
  input  logic                      clear_start,
  output logic                      clear_busy,
  output upper_req_t                req,
  output logic                      req_valid,
  input  logic                      req_ready,
  output logic [7:0]                queue_high_water,
  input  logic                      clear_high_water = 1'b0,
  output logic                      carry_pulse,
  output logic                      idle
);

  localparam int P           = READ_LATENCY;
  localparam int BANK_BINS   = HIST_PER_BANK * BINS;
  localparam int ROW_BITS    = 10;
  localparam int LOW_RAMS    = BANK_BINS >> ROW_BITS;
  localparam int FLAG_BITS   = 14;
  localparam int FLAG_RAMS   = 2;
  localparam int QUEUE_DEPTH = 1 << QUEUE_DEPTH_LOG2;
  localparam int LEVEL_BITS  = QUEUE_DEPTH_LOG2 + 1;

  typedef logic [BANK_ADDR_BITS-1:0] addr_t;
  typedef logic [LOW_BITS-1:0]       low_t;
  typedef enum logic [1:0] {
    SLOT_INC   = 2'd0,
    SLOT_READ  = 2'd1,
    SLOT_CLEAR = 2'd2,
    SLOT_SWEEP = 2'd3
  } slot_op_e;

  // ---------------------------------------------------------------- slot selection

  logic [LEVEL_BITS-1:0] reserved;
  logic                  room, room_below_reserve;
  logic                  clearing;
  addr_t                 clear_addr, sweep_addr;
  logic                  take_inc, take_clear, take_read, take_sweep, take_any;

  // A slot needs room for its own entry beside every slot still in flight.
  // Readout, clear and sweeper slots also leave a reserve free for carries,
  // so a readout never stalls the increments.
  assign room               = reserved < LEVEL_BITS'(QUEUE_DEPTH);
  assign room_below_reserve = reserved < LEVEL_BITS'(QUEUE_DEPTH - CARRY_RESERVE);

  assign inc_ready  = room;
  assign read_ready = !inc_valid && !clear_busy && room_below_reserve;

  assign take_inc   = inc_valid && room;
  assign take_clear = !inc_valid && clearing && room_below_reserve;
  assign take_read  = read_valid && read_ready;
  assign take_sweep = !inc_valid && !clearing && !take_read && room_below_reserve;
  assign take_any   = take_inc || take_clear || take_read || take_sweep;

  // Walk the clear and the sweeper over every bin
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing   <= 1'b0;
      clear_addr <= '0;
      sweep_addr <= '0;
    end else begin
      if (clear_start) begin
        clearing   <= 1'b1;
        clear_addr <= '0;
      end else if (take_clear) begin
        clear_addr <= clear_addr + addr_t'(1);
        if (clear_addr == addr_t'(BANK_BINS - 1))
          clearing <= 1'b0;
      end
      if (take_sweep)
        sweep_addr <= (sweep_addr == addr_t'(BANK_BINS - 1)) ? '0 : sweep_addr + addr_t'(1);
    end
  end

  // ---------------------------------------------------------------- slot pipeline

  // Stage 0 holds the slot whose read is issued this cycle, stage k the slot
  // issued k cycles ago. Stage P computes and writes back.
  logic       slot_valid [P+1];
  slot_op_e   slot_op    [P+1];
  addr_t      slot_addr  [P+1];
  logic [P:1] slot_match [1:P];

  low_t       result_low  [1:P-1];
  logic       result_flag [1:P-1];

  always_ff @(posedge clk) begin
    if (rst)
      slot_valid[0] <= 1'b0;
    else
      slot_valid[0] <= take_any;
    if (take_inc) begin
      slot_op[0]   <= SLOT_INC;
      slot_addr[0] <= {inc.hist, inc.bin};
    end else if (take_clear) begin
      slot_op[0]   <= SLOT_CLEAR;
      slot_addr[0] <= clear_addr;
    end else if (take_read) begin
      slot_op[0]   <= SLOT_READ;
      slot_addr[0] <= read_addr;
    end else begin
      slot_op[0]   <= SLOT_SWEEP;
      slot_addr[0] <= sweep_addr;
    end

    for (int k = 1; k <= P; k++) begin
      slot_valid[k] <= rst ? 1'b0 : slot_valid[k-1];
      slot_op[k]    <= slot_op[k-1];
      slot_addr[k]  <= slot_addr[k-1];
    end

    // Record at issue which of the P slots ahead share the address
    for (int k = 1; k <= P; k++)
      slot_match[1][k] <= slot_valid[k] && slot_addr[k] == slot_addr[0];
    for (int k = 2; k <= P; k++)
      slot_match[k] <= slot_match[k-1];
  end

  // ---------------------------------------------------------------- RAMs and read path

  // The write port is registered, so a result reaches the RAM one cycle after
  // it is computed. The one write that lands on a read's clock edge is matched
  // at issue and its data replaces the RAM word below, which keeps the RAM
  // behaving as if written at the end of the compute cycle. Collisions are
  // resolved that way, so no read-during-write logic is wanted.
  logic [LOW_RAMS-1:0]  low_write;
  logic [FLAG_RAMS-1:0] flag_write;
  addr_t                write_addr;
  low_t                 write_low;
  logic                 write_flag;
  low_t                 low_read  [LOW_RAMS];
  logic                 flag_read [FLAG_RAMS];
  low_t                 new_low;
  logic                 new_flag;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LOW_RAMS; i++)
      low_write[i] <= !rst && slot_valid[P] && slot_addr[P][BANK_ADDR_BITS-1:ROW_BITS] == 5'(i);
    for (int j = 0; j < FLAG_RAMS; j++)
      flag_write[j] <= !rst && slot_valid[P] && slot_addr[P][FLAG_BITS] == 1'(j);
    write_addr <= slot_addr[P];
    write_low  <= new_low;
    write_flag <= new_flag;
  end

  for (genvar i = 0; i < LOW_RAMS; i++) begin : low_ram
    (* no_rw_check *)
    low_t ram [1 << ROW_BITS];
    low_t data;

    always_ff @(posedge clk) begin
      if (low_write[i])
        ram[write_addr[ROW_BITS-1:0]] <= write_low;
      data <= ram[slot_addr[0][ROW_BITS-1:0]];
    end

    assign low_read[i] = data;
  end

  for (genvar j = 0; j < FLAG_RAMS; j++) begin : flag_ram
    // Start the flags at zero, as configuration loads the block RAM. The
    // sweeper reads them from reset on, before any clear has written them.
    /* verilator lint_off PROCASSINIT */
    (* no_rw_check *)
    logic ram [1 << FLAG_BITS] = '{default: 1'b0};
    /* verilator lint_on PROCASSINIT */
    logic data;

    always_ff @(posedge clk) begin
      if (flag_write[j])
        ram[write_addr[FLAG_BITS-1:0]] <= write_flag;
      data <= ram[slot_addr[0][FLAG_BITS-1:0]];
    end

    assign flag_read[j] = data;
  end

  // The block RAM outputs are slow, so each lands in a register before the
  // one-hot mux, whose result is registered again.
  low_t                low_data [LOW_RAMS];
  logic [FLAG_RAMS-1:0] flag_data;
  logic [LOW_RAMS-1:0]  low_select;
  logic [FLAG_RAMS-1:0] flag_select;
  low_t                ram_low [3:P];
  logic                ram_flag [3:P];

  always_ff @(posedge clk) begin
    for (int i = 0; i < LOW_RAMS; i++) begin
      low_data[i]   <= low_read[i];
      low_select[i] <= slot_addr[1][BANK_ADDR_BITS-1:ROW_BITS] == 5'(i);
    end
    for (int j = 0; j < FLAG_RAMS; j++) begin
      flag_data[j]   <= flag_read[j];
      flag_select[j] <= slot_addr[1][FLAG_BITS] == 1'(j);
    end
  end

  logic       landing_match [1:2];
  low_t       landing_low  [1:2];
  logic       landing_flag [1:2];

  // Catch the write that lands on the read's edge
  always_ff @(posedge clk) begin
    landing_match[1] <= (|low_write) && write_addr == slot_addr[0];
    landing_low[1]   <= write_low;
    landing_flag[1]  <= write_flag;
    landing_match[2] <= landing_match[1];
    landing_low[2]   <= landing_low[1];
    landing_flag[2]  <= landing_flag[1];
  end

  always_ff @(posedge clk) begin
    low_t muxed;
    muxed = '0;
    for (int i = 0; i < LOW_RAMS; i++)
      if (low_select[i])
        muxed |= low_data[i];
    ram_low[3]  <= landing_match[2] ? landing_low[2] : muxed;
    ram_flag[3] <= landing_match[2] ? landing_flag[2] : |(flag_data & flag_select);
    for (int k = 4; k <= P; k++) begin
      ram_low[k]  <= ram_low[k-1];
      ram_flag[k] <= ram_flag[k-1];
    end
  end

  // ---------------------------------------------------------------- forwarding and result

  // The youngest slot ahead with the same address supplies the value. The
  // match one slot ahead is taken in the compute cycle, the older ones are
  // settled a cycle earlier from results already registered.
  logic  older_match;
  low_t  older_low;
  logic  older_flag;
  low_t  source_low;
  logic  source_flag;
  logic  wrap;
  logic  push_valid;
  upper_op_e push_op;
  addr_t push_addr;
  low_t  push_low;
  logic  push_flag;

  always_ff @(posedge clk) begin
    older_match <= 1'b0;
    older_low   <= '0;
    older_flag  <= 1'b0;
    for (int k = P; k >= 2; k--)
      if (slot_match[P-1][k]) begin
        older_match <= 1'b1;
        older_low   <= result_low[k-1];
        older_flag  <= result_flag[k-1];
      end
  end

  always_comb begin
    if (slot_match[P][1]) begin
      source_low  = result_low[1];
      source_flag = result_flag[1];
    end else if (older_match) begin
      source_low  = older_low;
      source_flag = older_flag;
    end else begin
      source_low  = ram_low[P];
      source_flag = ram_flag[P];
    end

    {wrap, new_low} = (slot_op[P] == SLOT_CLEAR) ? '0
                    : {1'b0, source_low} + (LOW_BITS + 1)'(slot_op[P] == SLOT_INC);

    unique case (slot_op[P])
      SLOT_INC:   new_flag = source_flag || wrap;
      SLOT_READ:  new_flag = source_flag;
      default:    new_flag = 1'b0;
    endcase

  end

  // Keep the results of the slots ahead
  always_ff @(posedge clk) begin
    result_low[1]  <= new_low;
    result_flag[1] <= new_flag;
    for (int k = 2; k < P; k++) begin
      result_low[k]  <= result_low[k-1];
      result_flag[k] <= result_flag[k-1];
    end
  end

  // Queue what the slot produced
  always_ff @(posedge clk) begin
    logic carry;
    carry = (slot_op[P] == SLOT_INC && wrap && source_flag)
         || (slot_op[P] == SLOT_SWEEP && source_flag);
    push_valid  <= !rst && slot_valid[P]
                   && (carry || slot_op[P] == SLOT_READ || slot_op[P] == SLOT_CLEAR);
    push_op     <= slot_op[P] == SLOT_READ ? UPPER_READ
                 : slot_op[P] == SLOT_CLEAR ? UPPER_CLEAR : UPPER_CARRY;
    push_addr   <= slot_addr[P];
    push_low    <= source_low;
    push_flag   <= source_flag;
    carry_pulse <= !rst && slot_valid[P] && carry;
  end

  // ---------------------------------------------------------------- queue towards SDRAM

  localparam int ENTRY_BITS = 2 + BANK_ADDR_BITS + LOW_BITS + 1;

  logic [ENTRY_BITS-1:0]       queue_ram [QUEUE_DEPTH];
  logic [QUEUE_DEPTH_LOG2-1:0] queue_write, queue_read;
  logic [LEVEL_BITS-1:0]       ram_level, queue_level, level_seen;
  logic                        pop, load, done_without_entry;
  upper_op_e                   head_op;
  addr_t                       head_addr;
  low_t                        head_low;
  logic                        head_flag;

  always_ff @(posedge clk)
    if (push_valid)
      queue_ram[queue_write] <= {push_op, push_addr, push_low, push_flag};

  // Hold the head in registers so the request leaves the bank from flops. The
  // head reloads only once empty, which keeps req_ready off the queue
  // pointers at the cost of one request every two cycles.
  assign pop  = req_valid && req_ready;
  assign load = ram_level != 0 && !req_valid;

  always_ff @(posedge clk) begin
    if (load)
      {head_op, head_addr, head_low, head_flag} <= queue_ram[queue_read];
    if (rst)
      req_valid <= 1'b0;
    else if (load)
      req_valid <= 1'b1;
    else if (req_ready)
      req_valid <= 1'b0;
  end

  assign req         = '{op: head_op, bank: 2'(BANK), addr: head_addr, low: head_low, flag: head_flag};
  assign queue_level = ram_level + LEVEL_BITS'(req_valid);

  // Return the credit of a slot that queued nothing, a cycle after it finished
  logic finished;

  always_ff @(posedge clk)
    finished <= !rst && slot_valid[P];

  assign done_without_entry = finished && !push_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write      <= '0;
      queue_read       <= '0;
      ram_level        <= '0;
      level_seen       <= '0;
      reserved         <= '0;
      queue_high_water <= '0;
    end else begin
      queue_write <= queue_write + QUEUE_DEPTH_LOG2'(push_valid);
      queue_read  <= queue_read + QUEUE_DEPTH_LOG2'(load);
      ram_level   <= ram_level + LEVEL_BITS'(push_valid) - LEVEL_BITS'(load);
      reserved    <= reserved + LEVEL_BITS'(take_any) - LEVEL_BITS'(pop)
                              - LEVEL_BITS'(done_without_entry);
      level_seen <= queue_level;
      if (clear_high_water)
        queue_high_water <= '0;
      else if (8'(level_seen) > queue_high_water)
        queue_high_water <= 8'(level_seen);
    end
  end

  // ---------------------------------------------------------------- status

  logic [LEVEL_BITS-1:0] clears_left;
  logic                  work_in_flight;

  always_ff @(posedge clk)
    if (rst)
      clears_left <= '0;
    else
      clears_left <= clears_left + LEVEL_BITS'(take_clear)
                                 - LEVEL_BITS'(pop && head_op == UPPER_CLEAR);

  always_comb begin
    work_in_flight = push_valid;
    for (int k = 0; k <= P; k++)
      work_in_flight |= slot_valid[k] && slot_op[k] != SLOT_SWEEP;
  end

  assign clear_busy = clearing || clears_left != 0;
  assign idle       = !clear_busy && !work_in_flight && queue_level == 0;

endmodule
