// Single-clock FIFO with a registered head

module host_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  write_valid,
  output logic                  write_ready,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  read_valid,
  input  logic                  read_ready,
  output logic [WIDTH-1:0]      read_data,
  output logic [DEPTH_LOG2+1:0] level
);

  logic [WIDTH-1:0]      memory [2**DEPTH_LOG2];
  logic [DEPTH_LOG2:0]   write_pointer, read_pointer, stored;
  logic                  stored_any, refill, push;

  // Take the pointer difference at pointer width. Widened first, it would read
  // 2^(DEPTH_LOG2+1) too high whenever the write pointer has wrapped and the read
  // pointer has not.
  assign stored      = write_pointer - read_pointer;
  assign stored_any  = stored != '0;
  assign write_ready = stored != (DEPTH_LOG2+1)'(2**DEPTH_LOG2);
  assign push        = write_valid && write_ready;
  assign refill      = stored_any && (!read_valid || read_ready);
  assign level       = (DEPTH_LOG2+2)'(stored) + (DEPTH_LOG2+2)'(read_valid);

  always_ff @(posedge clk)
    if (push) memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;

  // move the oldest entry into the head register
  always_ff @(posedge clk)
    if (refill) read_data <= memory[read_pointer[DEPTH_LOG2-1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      read_valid    <= 1'b0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (refill) begin
        read_pointer <= read_pointer + 1'b1;
        read_valid   <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end
  end

endmodule
