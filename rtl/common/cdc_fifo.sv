// Clock crossing FIFO

module cdc_fifo #(
  parameter int WIDTH            = 48,
  parameter int DEPTH_LOG2       = 8,
  parameter bit REGISTERED_VALID = 1'b0,
  parameter bit REGISTERED_DATA  = 1'b1
) (
  input  logic             write_clk,
  input  logic             write_rst /* verilator public_flat_rd */,
  input  logic             write_valid /* verilator public_flat_rd */,
  output logic             write_ready /* verilator public_flat_rd */,
  input  logic [WIDTH-1:0] write_data /* verilator public_flat_rd */,
  input  logic             read_clk,
  input  logic             read_rst /* verilator public_flat_rd */,
  output logic             read_valid /* verilator public_flat_rd */,
  input  logic             read_ready /* verilator public_flat_rd */,
  output logic [WIDTH-1:0] read_data /* verilator public_flat_rd */,
  output logic             write_active /* verilator public_flat_rd */,
  output logic             read_active
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  typedef logic [DEPTH_LOG2:0] pointer_t;

  // Each handshake signal that crosses is a state bit of its own, because a
  // decode of two bits can glitch into the synchronizer and be caught as a level.
  typedef enum logic [1:0] {
    W_CLEARED = 2'b00,
    W_REQUEST = 2'b01,
    W_ACTIVE  = 2'b10
  } write_state_t;

  typedef enum logic [1:0] {
    R_ACTIVE  = 2'b00,
    R_REQUEST = 2'b01,
    R_ACK     = 2'b10
  } read_state_t;

  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  // The power-up values stand in for a reset that may arrive without a
  // clock on the other side. They match the configured state of the FPGA.
  /* verilator lint_off PROCASSINIT */
  (* fsm_encoding = "none" *) write_state_t write_state = W_REQUEST;
  pointer_t     write_pointer /* verilator public_flat_rd */ = '0;
  pointer_t     write_gray = '0;
  (* fsm_encoding = "none" *) read_state_t  read_state = R_REQUEST;
  pointer_t     read_pointer /* verilator public_flat_rd */ = '0;
  pointer_t     read_gray = '0;
  /* verilator lint_on PROCASSINIT */

  logic     write_request;
  logic     read_request;
  logic     read_ack;
  logic     write_request_seen;
  logic     read_request_seen;
  logic     read_ack_seen;
  logic     read_reset_seen;
  logic     write_reset_seen;
  pointer_t read_gray_seen;
  pointer_t write_gray_seen;

  assign write_request = write_state[0];
  assign read_request  = read_state[0];
  assign read_ack      = read_state[1];

  // Cross handshake and pointers
  sync_bits #(.WIDTH(1)) write_request_sync (
    .clk(read_clk), .in(write_request), .out(write_request_seen)
  );
  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) write_gray_sync (
    .clk(read_clk), .in(write_gray), .out(write_gray_seen)
  );
  sync_bits #(.WIDTH(2)) read_handshake_sync (
    .clk(write_clk), .in({read_request, read_ack}), .out({read_request_seen, read_ack_seen})
  );
  sync_bits #(.WIDTH(DEPTH_LOG2 + 1)) read_gray_sync (
    .clk(write_clk), .in(read_gray), .out(read_gray_seen)
  );

  // Watch each reset from the other side, since a side without a clock
  // cannot raise its request. The other side's reset sets a hold pair here at
  // once, which releases at the second edge of this side's clock, and the
  // pair's output is synchronized before use. No data path then leaves the
  // other side's reset register, whose wires span its whole domain.
  // Both resets come from registers, so their asynchronous use here cannot
  // see a glitch.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] read_reset_hold = '1;
  logic [1:0] write_reset_hold = '1;
  /* verilator lint_on PROCASSINIT */

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge write_clk or posedge read_rst)
    if (read_rst) read_reset_hold <= '1;
    else read_reset_hold <= {read_reset_hold[0], 1'b0};

  always_ff @(posedge read_clk or posedge write_rst)
    if (write_rst) write_reset_hold <= '1;
    else write_reset_hold <= {write_reset_hold[0], 1'b0};
  /* verilator lint_on SYNCASYNCNET */

  sync_bits #(.WIDTH(1)) read_reset_sync (
    .clk(write_clk), .in(read_reset_hold[1]), .out(read_reset_seen)
  );
  sync_bits #(.WIDTH(1)) write_reset_sync (
    .clk(read_clk), .in(write_reset_hold[1]), .out(write_reset_seen)
  );

  // Write side
  logic write_full;
  logic write_accept;

  assign write_full = (write_gray == {~read_gray_seen[DEPTH_LOG2 -: 2], read_gray_seen[DEPTH_LOG2-2:0]});
  assign write_active = (write_state == W_ACTIVE) && !write_rst;
  assign write_ready  = write_active && !write_full;
  assign write_accept = write_valid && write_ready;

  // A request is raised only after the last acknowledge was seen to fall,
  // and a reset never lowers it, so a stale acknowledge cannot end a new
  // handshake. A read reset seen here always reaches the read state as well,
  // because it is held until a read clock edge.
  always_ff @(posedge write_clk) begin
    case (write_state)
      W_ACTIVE:
        if (write_rst || read_request_seen || read_reset_seen) write_state <= W_REQUEST;
      W_CLEARED:
        if (read_request_seen && !read_ack_seen)
          write_state <= W_REQUEST;
        else if (!write_rst && !read_reset_seen && !read_ack_seen && !read_request_seen &&
                 read_gray_seen == '0)
          write_state <= W_ACTIVE;
      default:
        if (read_ack_seen) write_state <= W_CLEARED;
    endcase
  end

  // Hold the write pointer clear while the reader acknowledges
  always_ff @(posedge write_clk) begin
    if (write_state == W_CLEARED) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= to_gray(write_pointer + 1'b1);
    end
  end

  always_ff @(posedge write_clk)
    if (write_accept) memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;

  // Read side
  logic     read_accept;
  pointer_t read_after;
  logic     read_filled;

  // Show no data while a write reset is seen, a write clock or not. The view
  // is held a cycle longer, because the request that the write side raises
  // in that reset can be seen a cycle after the reset is seen to end.
  /* verilator lint_off PROCASSINIT */
  logic write_reset_before = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic write_quiet;

  always_ff @(posedge read_clk) write_reset_before <= write_reset_seen;

  assign write_quiet  = !write_reset_seen && !write_reset_before && !write_request_seen;
  assign read_active  = (read_state == R_ACTIVE) && !read_rst;
  // A registered fill flag is set only for a cycle in which the read state
  // stays active, so it stands for the state in the valid.
  assign read_valid   = (REGISTERED_VALID ? !read_rst : read_active) && read_filled && write_quiet;
  assign read_accept  = read_valid && read_ready;
  assign read_after   = read_pointer + 1'b1;

  always_ff @(posedge read_clk) begin
    case (read_state)
      R_ACTIVE:
        if (read_rst) read_state <= R_REQUEST;
        else if (write_request_seen) read_state <= R_ACK;
      R_ACK:
        if (!read_rst && !write_request_seen && write_gray_seen == '0) read_state <= R_ACTIVE;
      default:
        if (!read_rst && write_request_seen) read_state <= R_ACK;
    endcase
  end

  // Hold the read pointer clear while acknowledging
  always_ff @(posedge read_clk) begin
    if (read_state == R_ACK) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_accept) begin
      read_pointer <= read_after;
      read_gray    <= to_gray(read_after);
    end
  end

  // Read the word at the pointer
  // REGISTERED_DATA clear reads the memory without a register, for a reader
  // that registers the word itself. The handshake then never reaches the
  // address, and only a memory in distributed RAM can be read so. The word
  // is stable whenever it is shown, because its write ended before its
  // pointer crossed.
  if (REGISTERED_DATA) begin : registered_data
    // The next pointer is added from the register alone and only selected by
    // the handshake, which keeps the carry chain off the RAM address path.
    logic [DEPTH_LOG2-1:0] read_address;

    assign read_address = read_accept ? read_after[DEPTH_LOG2-1:0] : read_pointer[DEPTH_LOG2-1:0];

    always_ff @(posedge read_clk) read_data <= memory[read_address];
  end else begin : direct_data
    assign read_data = memory[read_pointer[DEPTH_LOG2-1:0]];
  end

  // Compare the pointers a cycle ahead
  // REGISTERED_VALID takes the compare off the path from the write pointer's
  // view to the read address. The view it compares is a cycle old, which only
  // shows a new entry a cycle later, because the write pointer never steps
  // back while the read side is active.
  if (REGISTERED_VALID) begin : registered_valid
    /* verilator lint_off PROCASSINIT */
    logic     filled = 1'b0;
    pointer_t gray_after = pointer_t'(1);
    /* verilator lint_on PROCASSINIT */

    // Keep the Gray code of the next pointer beside the pointer, which keeps
    // the increment off the compare
    always_ff @(posedge read_clk)
      if (read_state == R_ACK) gray_after <= to_gray(pointer_t'(1));
      else if (read_accept) gray_after <= to_gray(read_pointer + pointer_t'(2));

    always_ff @(posedge read_clk)
      if (read_state != R_ACTIVE || read_rst || write_request_seen) filled <= 1'b0;
      else if (read_accept) filled <= gray_after != write_gray_seen;
      else filled <= read_gray != write_gray_seen;

    assign read_filled = filled;
  end else begin : direct_valid
    assign read_filled = read_gray != write_gray_seen;
  end

endmodule
