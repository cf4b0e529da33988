// Small queue in distributed RAM

module stream_queue #(
  parameter int WIDTH      = 64,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  flush,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic                  not_empty,
  output logic [DEPTH_LOG2:0]   count
);

  logic [WIDTH-1:0]      memory [2**DEPTH_LOG2];
  logic [DEPTH_LOG2-1:0] write_pointer, read_pointer;
  logic [DEPTH_LOG2-1:0] write_address;

  // A push in the cycle of a flush is kept as the first entry.
  assign write_address = flush ? '0 : write_pointer;

  always_ff @(posedge clk)
    if (push)
      memory[write_address] <= push_data;

  assign head = memory[read_pointer];

  // Keep the occupancy flag in its own register, so a pop decided from it does
  // not wait for a compare of the count.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_pointer <= DEPTH_LOG2'(push && !rst);
      read_pointer  <= '0;
      count         <= (DEPTH_LOG2 + 1)'(push && !rst);
      not_empty     <= push && !rst;
    end else begin
      not_empty <= push || count > (DEPTH_LOG2 + 1)'(1) || (count == (DEPTH_LOG2 + 1)'(1) && !pop);
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      unique case ({push, pop})
        2'b10:   count <= count + 1'b1;
        2'b01:   count <= count - 1'b1;
        default: count <= count;
      endcase
    end
  end

endmodule
