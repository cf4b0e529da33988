// Histogram of each pair orientation

module pair_histogram
  import pair_pkg::*;
(
  input  logic                   clk,
  // table build
  input  logic                   write,
  input  logic [ORIENT_BITS-1:0] write_orientation,
  input  logic [5:0]             write_number,
  // lookups of two groups, answered a cycle later
  input  logic [ORIENT_BITS-1:0] orientation [2],
  output logic [5:0]             number      [2]
);

  // One block RAM with two ports. The build writes through the first port
  // while no lookup is made, so the collision logic is left out.
  (* ram_style = "block", no_rw_check *) logic [5:0] numbers [2**ORIENT_BITS];
  logic [ORIENT_BITS-1:0] first_address;

  assign first_address = write ? write_orientation : orientation[0];

  always_ff @(posedge clk) begin
    if (write) numbers[first_address] <= write_number;
    number[0] <= numbers[first_address];
  end

  always_ff @(posedge clk)
    number[1] <= numbers[orientation[1]];

endmodule
