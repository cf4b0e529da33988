// Round-robin increment arbiter

module pair_arbiter #(
  parameter int INPUTS = 4,
  parameter int WIDTH  = 28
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

  logic [INPUTS-1:0] winner;
  logic              found, decide, push, pop;
  logic [WIDTH-1:0]  chosen;
  logic [WIDTH-1:0]  slot [2];
  logic              write_pointer, read_pointer;
  logic [1:0]        stored;

  pair_round_robin #(.INPUTS(INPUTS)) pick (
    .clk, .rst, .request, .advance(decide), .winner, .found);

  // Decide only while the two-entry queue has room
  assign decide = found && !stored[1];
  assign grant  = decide ? winner : '0;
  assign push   = decide;
  assign pop    = out_valid && out_ready;

  always_comb begin
    chosen = '0;
    for (int index = 0; index < INPUTS; index++)
      chosen = chosen | (winner[index] ? data[index] : '0);
  end

  always_ff @(posedge clk)
    if (push) slot[write_pointer] <= chosen;

  always_ff @(posedge clk) begin
    if (rst) begin
      stored        <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      if (push) write_pointer <= !write_pointer;
      if (pop) read_pointer <= !read_pointer;
      stored <= stored + 2'(push) - 2'(pop);
    end
  end

  assign out_valid = stored != 0;
  assign out_data  = slot[read_pointer];
  assign busy      = out_valid;

endmodule
