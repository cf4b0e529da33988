// Crossing FIFO proof harness

module cdc_fifo_check (
  input logic write_clk,
  input logic read_clk,
  input logic write_rst,
  input logic read_rst,
  input logic write_valid,
  input logic read_ready
);

`ifdef DATA
  localparam int WIDTH = 3;
`else
  localparam int WIDTH = 1;
`endif
  localparam int DEPTH_LOG2 = 2;
  localparam int PAIR_STEPS = 90;
  localparam int READ_STEPS = 20;
  localparam int RESET_EDGES = 3;

  // State encodings of the FIFO
  localparam logic [1:0] W_ACTIVE = 2'b10;
  localparam logic [1:0] R_ACTIVE = 2'b00;

  logic             write_ready;
  logic             read_valid;
  logic [WIDTH-1:0] read_data;
  logic             write_active;
  logic             read_active;
  logic [WIDTH-1:0] sequence_number = '0;
  logic [WIDTH-1:0] expected = '0;

  // Internal state of the FIFO, connected by the proof script
  wire [1:0]          write_state;
  wire [1:0]          read_state;
  wire [DEPTH_LOG2:0] write_pointer;
  wire [DEPTH_LOG2:0] read_pointer;
  wire [DEPTH_LOG2:0] write_gray;
  wire [DEPTH_LOG2:0] read_gray;
  wire [DEPTH_LOG2:0] write_gray_seen;
  wire [DEPTH_LOG2:0] read_gray_seen;

  // The script elaborates the FIFO with DEPTH_LOG2 2 and the same WIDTH
  cdc_fifo dut (
    .write_clk(write_clk), .write_rst(write_rst), .write_valid(write_valid),
    .write_ready(write_ready), .write_data(sequence_number), .read_clk(read_clk),
    .read_rst(read_rst), .read_valid(read_valid), .read_ready(read_ready),
    .read_data(read_data), .write_active(write_active), .read_active(read_active)
  );

  function [DEPTH_LOG2:0] from_gray;
    input [DEPTH_LOG2:0] gray;
    integer i;
    begin
      from_gray[DEPTH_LOG2] = gray[DEPTH_LOG2];
      for (i = DEPTH_LOG2 - 1; i >= 0; i = i - 1) from_gray[i] = from_gray[i+1] ^ gray[i];
    end
  endfunction

  // Inputs change only with a rising edge of their own clock, except that a
  // reset asserts at any time, as its reset synchronizer does
  always @($global_clock) begin
    if (!$rose(write_clk)) assume (!$fell(write_rst) && $stable(write_valid));
    if (!$rose(read_clk)) assume (!$fell(read_rst) && $stable(read_ready));
  end

  // Number every accepted write
  always @(posedge write_clk)
    if (write_valid && write_ready) sequence_number <= sequence_number + 1'b1;

  // Until the reader pairs, the next entry it must see is the next write
  always @(posedge read_clk)
    if (read_state != R_ACTIVE) expected <= sequence_number;
    else if (read_valid && read_ready) expected <= expected + 1'b1;

  logic [DEPTH_LOG2:0] used;
  logic [WIDTH-1:0]    expected_end;
  logic                paired;

  assign used         = write_pointer - read_pointer;
  assign expected_end = expected + WIDTH'(used);
  assign paired       = (write_state == W_ACTIVE) && (read_state == R_ACTIVE);

`ifndef LIVE
  // The data task asserts these facts again, because its proof runs faster
  // with them than with the facts assumed
  always @($global_clock) begin
    // Never a transfer in reset or unpaired
    if (write_ready) assert (!write_rst && write_state == W_ACTIVE);
    if (read_valid) assert (!read_rst && read_state == R_ACTIVE);

    // Pointers clear together
    if (read_state == R_ACTIVE && $past(read_state) != R_ACTIVE)
      assert (write_pointer == '0 && read_pointer == '0 && write_state != W_ACTIVE);
    if (write_state == W_ACTIVE && $past(write_state) != W_ACTIVE)
      assert (write_pointer == '0 && read_pointer == '0);
    if (paired) assert (used <= (DEPTH_LOG2 + 1)'(1 << DEPTH_LOG2));

    // Relate the pointers to their Gray codes and their views
    assert (write_gray == (write_pointer ^ (write_pointer >> 1)));
    assert (read_gray == (read_pointer ^ (read_pointer >> 1)));
    if (paired) begin
      assert ((DEPTH_LOG2 + 1)'(from_gray(write_gray_seen) - read_pointer) <= used);
      assert ((write_pointer - from_gray(read_gray_seen)) <= (DEPTH_LOG2 + 1)'(1 << DEPTH_LOG2));
      assert ((read_pointer - from_gray(read_gray_seen)) <= (write_pointer - from_gray(read_gray_seen)));
    end
  end

  // Count the write clock edges that sample the read reset
  logic [1:0] read_reset_edges = '0;

  always @($global_clock)
    if (!read_rst) read_reset_edges <= '0;
    else if ($rose(write_clk) && $past(read_rst) && read_reset_edges != 2'(RESET_EDGES))
      read_reset_edges <= read_reset_edges + 2'd1;

  // Refuse writes from the third write edge of a read reset, read clock or not
  always @($global_clock)
    if (read_reset_edges == 2'(RESET_EDGES)) assert (!write_ready);

  // Count the read clock edges that sample the write reset
  logic [1:0] write_reset_edges = '0;

  always @($global_clock)
    if (!write_rst) write_reset_edges <= '0;
    else if ($rose(read_clk) && $past(write_rst) && write_reset_edges != 2'(RESET_EDGES))
      write_reset_edges <= write_reset_edges + 2'd1;

  // Show no data from the third read edge of a write reset, write clock or not
  always @($global_clock)
    if (write_reset_edges == 2'(RESET_EDGES)) assert (!read_valid);

`ifdef DATA
  // Every read is the next write of its session
  always @($global_clock) begin
    if (read_valid) assert (read_data == expected);
    if (paired) assert (expected_end == sequence_number);
  end

  // Show that entries pass after a reset of the write side
  logic write_reset_seen = 1'b0;

  always @($global_clock) begin
    if (write_rst && paired) write_reset_seen <= 1'b1;
    cover (write_reset_seen && read_valid && read_ready && used == (DEPTH_LOG2 + 1)'(1 << DEPTH_LOG2));
  end

  // Show the write side leaving its active state before the read state moves
  always @($global_clock)
    cover (read_rst && read_state == R_ACTIVE && !$past(write_rst) && $past(write_state) == W_ACTIVE &&
           write_state != W_ACTIVE);

  // Show the read side hiding its data before the write state moves
  always @($global_clock)
    cover (write_rst && write_state == W_ACTIVE && read_state == R_ACTIVE && !read_rst && $past(read_valid) &&
           !read_valid && !read_ready);
`endif
`else
  // Let each clock change at least every second step
  logic       write_clk_last = 1'b0;
  logic       read_clk_last = 1'b0;
  logic [1:0] write_clk_steps = '0;
  logic [1:0] read_clk_steps = '0;

  always @($global_clock) begin
    write_clk_last  <= write_clk;
    read_clk_last   <= read_clk;
    write_clk_steps <= (write_clk != write_clk_last) ? 2'd0 : write_clk_steps + 2'd1;
    read_clk_steps  <= (read_clk != read_clk_last) ? 2'd0 : read_clk_steps + 2'd1;
    assume (write_clk_steps < 2'd2 && read_clk_steps < 2'd2);
  end

  // Count steps out of reset and steps that a stored entry waits unseen
  logic [7:0] calm_steps = '0;
  logic [5:0] wait_steps = '0;

  always @($global_clock) begin
    if (write_rst || read_rst) calm_steps <= '0;
    else if (calm_steps != 8'hff) calm_steps <= calm_steps + 8'd1;
    if (paired && !write_rst && !read_rst && used != '0 && !read_valid) wait_steps <= wait_steps + 6'd1;
    else wait_steps <= '0;
  end

  always @($global_clock) begin
    // Pair within a bound once both sides are out of reset
    if (calm_steps >= 8'(PAIR_STEPS) && !write_rst && !read_rst) assert (write_active && read_active);

    // A stored entry becomes readable within a bound
    assert (wait_steps <= 6'(READ_STEPS));
  end
`endif

endmodule
