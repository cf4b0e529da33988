// Round-robin increment arbiter

module pair_arbiter #(
  parameter int INPUTS     = 8,
  parameter int WIDTH      = 28,
  parameter bit REGISTERED = 1'b0
) (
  input  logic              clk, rst,
  input  logic [INPUTS-1:0] request,
  input  logic [WIDTH-1:0]  data [INPUTS],
  output logic [INPUTS-1:0] grant,
  output logic [WIDTH-1:0]  out_data,
  output logic              out_valid,
  input  logic              out_ready,
  output logic              busy
);

  // A registered grant reaches its input a cycle after the decision, so the
  // output queue keeps room for the one in flight and more to stay full rate
  localparam int DEPTH_LOG2 = REGISTERED ? 2 : 1;
  localparam int DEPTH      = 2 ** DEPTH_LOG2;

  logic [INPUTS-1:0]     above, eligible, masked, candidates, winner, decided, taken;
  logic                  found, decide, push, pop, room;
  logic [WIDTH-1:0]      chosen;
  logic [WIDTH-1:0]      slot [DEPTH];
  logic [DEPTH_LOG2-1:0] write_pointer, read_pointer;
  logic [DEPTH_LOG2:0]   stored;

  // Skip an input granted in the cycle before, as it still shows that request
  assign eligible = REGISTERED ? request & ~decided : request;

  // Pick the first request after the last winner, as the lowest set bit of
  // the requests above it, else of all requests
  assign masked     = eligible & above;
  assign candidates = masked != '0 ? masked : eligible;
  assign winner     = candidates & (~candidates + 1'b1);
  assign found      = eligible != '0;

  // Decide only while the queue has room. The room comes from registers, so
  // the consumer's ready never reaches the requests.
  assign room   = REGISTERED ? 32'(stored) + 32'(decided != '0) <= DEPTH - 1 : 32'(stored) < DEPTH;
  assign decide = found && room;
  assign taken  = REGISTERED ? decided : (decide ? winner : '0);
  assign grant  = taken;
  assign push   = taken != '0;
  assign pop    = out_valid && out_ready;

  always_comb begin
    chosen = '0;
    for (int index = 0; index < INPUTS; index++)
      chosen = chosen | (taken[index] ? data[index] : '0);
  end

  always_ff @(posedge clk)
    if (push) slot[write_pointer] <= chosen;

  always_ff @(posedge clk) begin
    if (rst) begin
      above         <= '0;
      decided       <= '0;
      stored        <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (decide) above <= ~((winner << 1) - 1'b1);
      decided <= decide ? winner : '0;
      if (push) write_pointer <= write_pointer + 1'b1;
      if (pop) read_pointer <= read_pointer + 1'b1;
      stored <= stored + (DEPTH_LOG2+1)'(push) - (DEPTH_LOG2+1)'(pop);
    end
  end

  assign out_valid = stored != 0;
  assign out_data  = slot[read_pointer];
  assign busy      = out_valid || decided != '0;

endmodule
