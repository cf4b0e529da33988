// Frame store testbench

`timescale 1ns / 1ps

module frame_store_tb;

  localparam int WIDTH    = 28;
  localparam int CAPACITY = 516;

  logic             clk = 1'b0;
  logic             clear = 1'b1;
  logic             write_valid = 1'b0;
  logic             write_ready;
  logic [WIDTH-1:0] write_data = '0;
  logic             read_valid;
  logic             read_ready = 1'b0;
  logic [WIDTH-1:0] read_data;

  frame_store #(.WIDTH(WIDTH)) store (.*);

  always #2.5 clk = !clk;

  // Words are numbered as they are accepted, and each read must be the next
  // number, or after a clear the first number accepted after it
  logic [WIDTH-1:0] expected = '0;
  int               accepted = 0;
  int               taken = 0;
  int               wrong = 0;
  int               failures = 0;

  always @(posedge clk) begin
    if (write_valid && write_ready) begin
      write_data <= write_data + 1'b1;
      accepted++;
    end
    if (read_valid && read_ready) begin
      if (read_data != expected) begin
        if (wrong < 5) $display("tb-store: read %0d where %0d was expected", read_data, expected);
        wrong++;
      end
      expected <= read_data + 1'b1;
      taken++;
    end
    if (clear) expected <= write_data;
  end

  task automatic check(input string name, input bit passed);
    if (passed) begin
      $display("tb-store: case %s passed", name);
    end else begin
      $display("tb-store: case %s FAILED (accepted %0d, taken %0d, wrong %0d)", name, accepted, taken, wrong);
      failures++;
    end
  endtask

  // Clear the store for a few cycles, the writer showing nothing meanwhile
  task automatic clear_store();
    write_valid <= 1'b0;
    clear       <= 1'b1;
    repeat (4) @(posedge clk);
    clear       <= 1'b0;
    accepted = 0;
    taken    = 0;
    wrong    = 0;
  endtask

  int cycles;

  initial begin
    clear_store();

    // Fill with the reads held off, then drain
    $display("tb-store: case fill");
    write_valid <= 1'b1;
    cycles = 0;
    while (cycles < 50 || write_ready) begin
      @(posedge clk);
      cycles++;
    end
    write_valid <= 1'b0;
    repeat (20) @(posedge clk);
    check("fill", accepted == CAPACITY && !write_ready && taken == 0);
    $display("tb-store: case drain");
    read_ready <= 1'b1;
    repeat (CAPACITY + 20) @(posedge clk);
    check("drain", taken == CAPACITY && wrong == 0 && !read_valid);

    // Fill again to one word short of full and step around the full mark
    $display("tb-store: case edge");
    clear_store();
    read_ready <= 1'b0;
    write_valid <= 1'b1;
    repeat (CAPACITY - 1) @(posedge clk);
    for (int i = 0; i < 4000; i++) begin
      write_valid <= $urandom_range(0, 1);
      read_ready  <= $urandom_range(0, 9) == 0;
      @(posedge clk);
    end
    write_valid <= 1'b0;
    read_ready  <= 1'b1;
    repeat (CAPACITY + 20) @(posedge clk);
    check("edge", taken == accepted && wrong == 0 && accepted > CAPACITY);

    // Random traffic with clears
    $display("tb-store: case random");
    clear_store();
    for (int i = 0; i < 100000; i++) begin
      if ($urandom_range(0, 19999) == 0) begin
        clear_store();
      end else begin
        write_valid <= $urandom_range(0, 3) != 0;
        read_ready  <= $urandom_range(0, 3) != 0;
        @(posedge clk);
      end
    end
    write_valid <= 1'b0;
    read_ready  <= 1'b1;
    repeat (CAPACITY + 20) @(posedge clk);
    check("random", taken == accepted && wrong == 0);

    $display("tb-store: %0d passed, %0d failed", 4 - failures, failures);
    $finish;
  end

endmodule
