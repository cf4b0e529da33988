// Crossing FIFO proof harness

module cdc_fifo_check (
  input logic write_clk,
  input logic read_clk,
  input logic write_rst,
  input logic read_rst,
  input logic write_valid,
  input logic read_ready
);

  localparam int WIDTH = 3;
  localparam int DEPTH_LOG2 = 2;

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

  // The FIFO is elaborated with WIDTH 3 and DEPTH_LOG2 2 by the script
  cdc_fifo dut (
    .write_clk(write_clk), .write_rst(write_rst), .write_valid(write_valid),
    .write_ready(write_ready), .write_data(sequence_number), .read_clk(read_clk),
    .read_rst(read_rst), .read_valid(read_valid), .read_ready(read_ready),
    .read_data(read_data), .write_active(write_active), .read_active(read_active)
  );

  // Inputs change only with a rising edge of their own clock
  always @($global_clock) begin
    if (!$rose(write_clk)) assume ($stable(write_rst) && $stable(write_valid));
    if (!$rose(read_clk)) assume ($stable(read_rst) && $stable(read_ready));
  end

  // Number every accepted write
  always @(posedge write_clk)
    if (write_valid && write_ready) sequence_number <= sequence_number + 1'b1;

  // Until the reader pairs, the next entry it must see is the next write
  always @(posedge read_clk)
    if (read_state != 2'd2) expected <= sequence_number;
    else if (read_valid && read_ready) expected <= expected + 1'b1;

  logic [DEPTH_LOG2:0] used;
  logic [WIDTH-1:0]    expected_end;

  assign used         = write_pointer - read_pointer;
  assign expected_end = expected + WIDTH'(used);

  always @($global_clock) begin
    // Never a transfer in reset or unpaired
    if (write_ready) assert (!write_rst && write_state == 2'd2);
    if (read_valid) assert (!read_rst && read_state == 2'd2);

    // Every read is the next write of its session
    if (read_valid) assert (read_data == expected);

    // Pointers clear together
    if (read_state == 2'd2 && $past(read_state) != 2'd2)
      assert (write_pointer == '0 && read_pointer == '0 && write_state != 2'd2);
    if (write_state == 2'd2 && $past(write_state) != 2'd2)
      assert (write_pointer == '0 && read_pointer == '0);
    if (write_state == 2'd2 && read_state == 2'd2) begin
      assert (used <= (DEPTH_LOG2 + 1)'(1 << DEPTH_LOG2));
      assert (expected_end == sequence_number);
    end
  end

endmodule
