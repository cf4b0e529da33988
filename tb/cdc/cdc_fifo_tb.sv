// Crossing FIFO reset testbench

`timescale 1ns / 1ps

module cdc_fifo_tb;

  localparam int CASES = 6;

  logic [CASES-1:0] done;
  logic [CASES-1:0] passed;

  // A stopped side is in reset without a clock: the read side as on a stopped
  // bridge clock, the write side as on an unplugged link.
  cdc_reset_case #(.NAME("read_stopped_256"), .DEPTH_LOG2(8), .WRITE_PERIOD(10.0), .READ_PERIOD(10.0),
                   .WRITE_EVERY(1), .READ_EVERY(2), .STOP_READ(1'b1))
    read_stopped_256 (.done(done[0]), .passed(passed[0]));
  cdc_reset_case #(.NAME("write_stopped_256"), .DEPTH_LOG2(8), .WRITE_PERIOD(10.0), .READ_PERIOD(10.0),
                   .WRITE_EVERY(1), .READ_EVERY(2), .STOP_READ(1'b0))
    write_stopped_256 (.done(done[1]), .passed(passed[1]));
  cdc_reset_case #(.NAME("read_stopped_16"), .DEPTH_LOG2(4), .WRITE_PERIOD(20.0 / 3.0), .READ_PERIOD(10.0),
                   .WRITE_EVERY(2), .READ_EVERY(1), .STOP_READ(1'b1))
    read_stopped_16 (.done(done[2]), .passed(passed[2]));
  cdc_reset_case #(.NAME("write_stopped_16"), .DEPTH_LOG2(4), .WRITE_PERIOD(20.0 / 3.0), .READ_PERIOD(10.0),
                   .WRITE_EVERY(2), .READ_EVERY(1), .STOP_READ(1'b0))
    write_stopped_16 (.done(done[3]), .passed(passed[3]));
  cdc_reset_case #(.NAME("read_stopped_frame"), .DEPTH_LOG2(4), .REGISTERED_VALID(1'b1), .REGISTERED_DATA(1'b0),
                   .WRITE_PERIOD(8.0), .READ_PERIOD(20.0 / 3.0), .WRITE_EVERY(2), .READ_EVERY(2), .STOP_READ(1'b1))
    read_stopped_frame (.done(done[4]), .passed(passed[4]));
  cdc_reset_case #(.NAME("write_stopped_frame"), .DEPTH_LOG2(4), .REGISTERED_VALID(1'b1), .REGISTERED_DATA(1'b0),
                   .WRITE_PERIOD(8.0), .READ_PERIOD(20.0 / 3.0), .WRITE_EVERY(2), .READ_EVERY(2), .STOP_READ(1'b0))
    write_stopped_frame (.done(done[4+1]), .passed(passed[4+1]));

  // wait for every case, then sum up
  initial begin
    fork
      wait (&done);
      #100us;
    join_any
    if (!(&done)) $display("tb-cdc: FAIL (cases %b did not end in 100 us)", ~done);
    $display("tb-cdc: %0d passed, %0d failed", $countones(passed & done), CASES - $countones(passed & done));
    $finish;
  end

endmodule

// One FIFO, one side stopped and reset in mid-traffic
module cdc_reset_case #(
  parameter string NAME             = "case",
  parameter int    DEPTH_LOG2       = 8,
  parameter bit    REGISTERED_VALID = 1'b0,
  parameter bit    REGISTERED_DATA  = 1'b1,
  parameter real   WRITE_PERIOD     = 10.0,
  parameter real   READ_PERIOD      = 10.0,
  parameter int    WRITE_EVERY      = 1,
  parameter int    READ_EVERY       = 1,
  parameter bit    STOP_READ        = 1'b1
) (
  output logic done,
  output logic passed
);

  // A reset reaches the other side about three of its cycles later (Correlator
  // specification, Resets), so a fourth edge covers a reset asserted between edges.
  localparam int REACH_EDGES = 4;
  // The handshake has four phases and the pointer clear, each about three cycles of the
  // receiving side; 64 cycles of the slower clock leave room for another encoding.
  localparam int HANDSHAKE_CYCLES = 64;
  localparam real SLOWER_PERIOD = WRITE_PERIOD > READ_PERIOD ? WRITE_PERIOD : READ_PERIOD;

  logic        write_clk = 1'b0;
  logic        read_clk = 1'b0;
  logic        write_rst = 1'b1;
  logic        read_rst = 1'b1;
  logic        write_valid = 1'b0;
  logic        write_ready;
  logic [31:0] write_data = '0;
  logic        read_valid;
  logic        read_ready = 1'b0;
  logic [31:0] read_data;
  logic        write_active;
  logic        read_active;

  cdc_fifo #(.WIDTH(32), .DEPTH_LOG2(DEPTH_LOG2), .REGISTERED_VALID(REGISTERED_VALID),
             .REGISTERED_DATA(REGISTERED_DATA)) fifo (.*);

  // run the clocks, each stopped only after a falling edge
  logic write_running = 1'b1;
  logic read_running = 1'b1;

  always begin
    #(WRITE_PERIOD / 2.0);
    if (write_running || write_clk) write_clk = !write_clk;
  end

  // Start the read clock 0.31 of a period late, so that equal clocks do not share their edges.
  initial begin
    #(READ_PERIOD * 0.31);
    forever begin
      #(READ_PERIOD / 2.0);
      if (read_running || read_clk) read_clk = !read_clk;
    end
  end

  // Phases of the case, set by the sequence below
  logic        writing = 1'b0;
  logic        writer_paused = 1'b0;
  logic        reader_paused = 1'b0;
  logic        reset_asserted = 1'b0;
  logic        reset_released = 1'b0;
  int          write_edges_since_reset = 0;
  int          read_edges_since_reset = 0;

  // Counts and misses
  int          written = 0;
  int          written_after = 0;
  int          read_count = 0;
  int          read_after = 0;
  int          accepted_in_hold = 0;
  int          ready_in_hold = 0;
  int          valid_in_hold = 0;
  int          read_in_hold = 0;
  int          wrong_words = 0;
  int          stale_words = 0;
  int          early_transfers = 0;
  logic [31:0] expected = '0;
  logic        first_after_seen = 1'b0;
  logic [31:0] first_after = '0;

  // Write side: offer a word every WRITE_EVERY-th cycle
  int write_phase = 0;

  always @(posedge write_clk) begin
    if (write_valid && write_ready) begin
      if (!reset_asserted && (write_rst || read_rst)) early_transfers++;
      if (reset_asserted && !reset_released && write_edges_since_reset >= REACH_EDGES) accepted_in_hold++;
      if (reset_released && !first_after_seen) begin
        first_after_seen <= 1'b1;
        first_after      <= write_data;
      end
      if (reset_released) written_after++;
      written++;
      write_data <= write_data + 1'b1;
    end
    if (reset_asserted && !reset_released && write_edges_since_reset >= REACH_EDGES && write_ready) ready_in_hold++;
    if (reset_asserted && !reset_released) write_edges_since_reset++;
    write_phase <= (write_phase + 1) % WRITE_EVERY;
    write_valid <= writing && !writer_paused && write_phase == WRITE_EVERY - 1;
  end

  // Read side: take every READ_EVERY-th offered cycle and check the order
  int read_phase = 0;

  always @(posedge read_clk) begin
    if (read_valid && read_ready) begin
      if (!reset_asserted && (write_rst || read_rst)) early_transfers++;
      if (reset_asserted && !reset_released && read_edges_since_reset >= REACH_EDGES) read_in_hold++;
      if (reset_released) begin
        // The first word after the reset must be the first written after it.
        if (!first_after_seen) stale_words++;
        else if (read_after == 0 && read_data != first_after) stale_words++;
        else if (read_after != 0 && read_data != expected) wrong_words++;
        expected <= read_data + 1'b1;
        read_after++;
      end else begin
        if (read_data != expected) wrong_words++;
        expected <= read_data + 1'b1;
      end
      read_count++;
    end
    if (reset_asserted && !reset_released && read_edges_since_reset >= REACH_EDGES && read_valid) valid_in_hold++;
    if (reset_asserted && !reset_released) read_edges_since_reset++;
    read_phase <= (read_phase + 1) % READ_EVERY;
    read_ready <= !reader_paused && read_phase == READ_EVERY - 1;
  end

  // Wait for the handshake after a release, in cycles of the slower clock
  task automatic wait_ready(input string when, output logic ready);
    real start;
    start = $realtime;
    ready = 1'b0;
    while (!ready && $realtime - start < HANDSHAKE_CYCLES * SLOWER_PERIOD) begin
      @(negedge write_clk);
      ready = write_ready;
    end
    if (ready)
      $display("tb-cdc: %s: write side ready %0.1f ns after %s", NAME, $realtime - start, when);
    else
      $display("tb-cdc: %s: write side not ready %0d cycles of %0.2f ns after %s", NAME, HANDSHAKE_CYCLES,
               SLOWER_PERIOD, when);
  endtask

  // Sequence of the case
  initial begin
    logic  up_ready;
    logic  back_ready;
    int    written_before;
    string misses;

    done = 1'b0;
    passed = 1'b0;
    $display("tb-cdc: %s: depth %0d, write clock %0.1f MHz offering 1 word in %0d cycles, read clock %0.1f MHz taking 1 in %0d, %0s side stopped",
             NAME, 1 << DEPTH_LOG2, 1000.0 / WRITE_PERIOD, WRITE_EVERY, 1000.0 / READ_PERIOD, READ_EVERY,
             STOP_READ ? "read" : "write");

    // release both resets after the power-up
    #200ns;
    @(posedge write_clk) write_rst <= 1'b0;
    @(posedge read_clk) read_rst <= 1'b0;
    wait_ready("the power-up reset", up_ready);

    // Run traffic for 2 us. Before a write-side stop the reader pauses for 300 ns, so the
    // FIFO holds words when the reset asserts.
    writing = 1'b1;
    if (STOP_READ) begin
      #2us;
    end else begin
      #1.7us;
      reader_paused = 1'b1;
      #300ns;
    end
    written_before = written;
    $display("tb-cdc: %s: %0d words written and %0d read before the stop", NAME, written, read_count);

    // Stop one clock, then assert that side's reset between edges. The other side
    // pauses until then, so a read-side reset finds room in the FIFO.
    if (STOP_READ) begin
      read_running = 1'b0;
      writer_paused = 1'b1;
    end else begin
      write_running = 1'b0;
    end
    #200.37ns;
    if (STOP_READ) read_rst = 1'b1;
    else write_rst = 1'b1;
    reset_asserted = 1'b1;
    writer_paused = 1'b0;
    reader_paused = 1'b0;
    #5us;
    $display("tb-cdc: %s: in the 5 us after the reset, %0d words written, write ready at %0d edges and valid at %0d edges after the first %0d",
             NAME, written - written_before, ready_in_hold, valid_in_hold, REACH_EDGES);

    // restart the clock and release the reset 10 cycles later, as a reset synchronizer does
    if (STOP_READ) begin
      read_running = 1'b1;
      repeat (10) @(posedge read_clk);
      read_rst <= 1'b0;
      @(posedge read_clk);
    end else begin
      write_running = 1'b1;
      repeat (10) @(posedge write_clk);
      write_rst <= 1'b0;
      @(posedge write_clk);
    end
    reset_released = 1'b1;
    wait_ready("the release", back_ready);

    // run traffic for 2 us, then let the reader empty the FIFO
    #2us;
    writing = 1'b0;
    #6us;
    $display("tb-cdc: %s: %0d words written and %0d read after the release", NAME, written_after, read_after);

    // sum up
    misses = "";
    if (!up_ready) misses = {misses, ", not ready after the power-up"};
    if (early_transfers != 0)
      misses = {misses, $sformatf(", %0d transfers before the power-up reset ended", early_transfers)};
    if (ready_in_hold != 0)
      misses = {misses, $sformatf(", write ready at %0d edges while the %0s side was in reset", ready_in_hold,
                                  STOP_READ ? "read" : "write")};
    if (accepted_in_hold != 0) misses = {misses, $sformatf(", %0d words accepted during the reset", accepted_in_hold)};
    if (valid_in_hold != 0)
      misses = {misses, $sformatf(", read valid at %0d edges while the %0s side was in reset", valid_in_hold,
                                  STOP_READ ? "read" : "write")};
    if (read_in_hold != 0) misses = {misses, $sformatf(", %0d words read during the reset", read_in_hold)};
    if (!back_ready) misses = {misses, ", handshake not completed after the release"};
    if (wrong_words != 0) misses = {misses, $sformatf(", %0d words out of order", wrong_words)};
    if (stale_words != 0) misses = {misses, $sformatf(", %0d words from before the reset read after it", stale_words)};
    if (read_after != written_after || written_after < 50)
      misses = {misses, $sformatf(", %0d of %0d words read after the release", read_after, written_after)};
    if (misses == "") begin
      passed = 1'b1;
      $display("RESULT %s PASS (%0d words before the reset, %0d after it)", NAME, read_count - read_after, read_after);
    end else begin
      $display("RESULT %s FAIL (%s)", NAME, misses.substr(2, misses.len() - 1));
    end
    done = 1'b1;
  end

endmodule
