// Walk request queue

module pair_queue
  import pair_pkg::*;
#(
  parameter int DEPTH_LOG2 = 4
) (
  input  logic  clk, rst,
  input  logic  push,
  input  walk_t push_data,
  output logic [DEPTH_LOG2:0] stored,
  output walk_t head,
  output logic  head_valid,
  input  logic  pop,
  output logic [DEPTH_LOG2:0] occupancy
);

  walk_t storage [2**DEPTH_LOG2];
  logic [DEPTH_LOG2-1:0] write_pointer, read_pointer;
  logic  load;

  always_ff @(posedge clk)
    if (push) storage[write_pointer] <= push_data;

  // Refill the head register whenever it empties
  assign load      = (!head_valid || pop) && stored != 0;
  assign occupancy = (DEPTH_LOG2+1)'(count_up(16'(stored), head_valid));

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      head_valid    <= 1'b0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (load) read_pointer <= read_pointer + 1'b1;
      stored <= stored + (DEPTH_LOG2+1)'(push) - (DEPTH_LOG2+1)'(load);
      if (load) head_valid <= 1'b1;
      else if (pop) head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (load) head <= storage[read_pointer];

endmodule
