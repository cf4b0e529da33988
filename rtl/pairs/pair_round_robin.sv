// Round-robin pick

module pair_round_robin #(
  parameter int INPUTS = 4
) (
  input  logic              clk, rst,
  input  logic [INPUTS-1:0] request,
  input  logic              advance,   // the winner is taken this cycle
  output logic [INPUTS-1:0] winner,
  output logic              found
);

  logic [INPUTS-1:0] above, masked, candidates, lower;

  // Pick the first request after the last winner, as the lowest set bit of
  // the requests above it, else of all requests
  assign masked     = request & above;
  assign candidates = masked != '0 ? masked : request;
  assign found      = request != '0;

  // Find the lowest candidate and the inputs above it by prefix OR, which
  // keeps the decision out of carry chains
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int index = 0; index < INPUTS; index++) begin
      lower[index] = seen;
      seen         = seen || candidates[index];
    end
  end

  assign winner = candidates & ~lower;

  // Move the starting point past a winner that is taken
  always_ff @(posedge clk)
    if (rst) above <= '0;
    else if (advance) above <= lower;

endmodule
