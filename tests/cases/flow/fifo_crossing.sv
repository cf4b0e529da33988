// Crossing FIFO test design
module fifo_crossing (
  input  logic clk_a,
  input  logic clk_b,
  input  logic d,
  output logic q_a,
  output logic q_b
);

  // words and a reset register in the clk_a domain
  logic [7:0] shift = '0;
  logic       reset_a = 1'b1;
  logic       write_ready;

  always_ff @(posedge clk_a) begin
    shift   <= {shift[6:0], d};
    reset_a <= &shift[7:5];
  end

  // a reset register in the clk_b domain
  logic [3:0] count_b = '0;
  logic       reset_b = 1'b1;

  always_ff @(posedge clk_b) begin
    count_b <= count_b + {3'd0, d};
    reset_b <= &count_b;
  end

  logic       read_valid;
  logic [7:0] read_data;
  logic       write_active;
  logic       read_active;

  cdc_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) crossing (
    .write_clk(clk_a), .write_rst(reset_a), .write_valid(shift[0]), .write_ready(write_ready),
    .write_data(shift), .read_clk(clk_b), .read_rst(reset_b), .read_valid(read_valid),
    .read_ready(1'b1), .read_data(read_data), .write_active(write_active), .read_active(read_active)
  );

  // An asynchronously set flop that is not a hold pair, set from the clk_a reset
  logic flag = 1'b1;

  always_ff @(posedge clk_b or posedge reset_a)
    if (reset_a) flag <= 1'b1;
    else flag <= read_valid;

  assign q_a = write_ready ^ write_active;
  assign q_b = ^read_data ^ flag ^ read_active;

endmodule
