// Increment arbiter of a group of walkers with histogram and bin

module pair_group
  import sheave_pkg::*;
  import pair_pkg::*;
#(
  parameter int GROUP   = 0,
  parameter int MEMBERS = 16
) (
  input  logic             clk, rst,
  input  logic [3:0]       shift,
  input  logic [11:0]      round_up,   // 2^shift - 1
  // histogram lookup, answered a cycle later
  output logic [ORIENT_BITS-1:0] orientation,
  input  logic [5:0]       number,     // bank and local number
  // walker offers
  input  logic [MEMBERS-1:0] request,
  input  offer_t           offer [MEMBERS],
  output logic [MEMBERS-1:0] grant,
  // increments with their bank
  output logic [1:0]       out_bank,
  output increment_t       out_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic             busy
);

  // The grant reaches its walker a cycle after the decision, and the lookup
  // and the bin take one more, so the queue keeps room for two in flight
  localparam int DEPTH_LOG2 = 3;
  localparam int DEPTH      = 2 ** DEPTH_LOG2;

  logic [MEMBERS-1:0]    eligible, winner, decided;
  logic                  found, decide, push, pop, room, looking;
  offer_t                chosen;
  logic                  looked_reverse, looked_remainder;
  logic [BIN_BITS-1:0]   looked_quotient, bin;
  logic [3:0]            member;
  logic [3:0]            partner;
  logic [1:0]            bank_slot  [DEPTH];
  increment_t            data_slot  [DEPTH];
  logic [DEPTH_LOG2-1:0] write_pointer, read_pointer;
  logic [DEPTH_LOG2:0]   stored;

  // Skip an input granted in the cycle before, as it still shows that request
  assign eligible = request & ~decided;

  pair_round_robin #(.INPUTS(MEMBERS)) pick (
    .clk, .rst, .request(eligible), .advance(decide), .winner, .found);

  assign room   = !stored[3] && !(stored[2] && stored[1]);   // at most 5
  assign decide = found && room;
  assign grant  = decided;
  assign pop    = out_valid && out_ready;

  always_comb begin
    chosen = '0;
    member = '0;
    for (int index = 0; index < MEMBERS; index++) begin
      chosen = chosen | (decided[index] ? offer[index] : '0);
      member = member | (decided[index] ? 4'(index) : '0);
    end
  end

  // Orientation of the granted increment. The walker's own history is the
  // entry channel.
  assign partner     = 4'((GROUP * MEMBERS + 32'(member)) / 2);
  assign orientation = chosen.reverse ? {chosen.channel, chosen.basis, partner, chosen.entry_basis}
                                      : {partner, chosen.entry_basis, chosen.channel, chosen.basis};

  // Split the delay into its quotient by 2^shift and whether a remainder is
  // left, alongside the lookup
  always_ff @(posedge clk) begin
    looked_reverse   <= chosen.reverse;
    looked_quotient  <= BIN_BITS'(chosen.delay >> shift);
    looked_remainder <= (chosen.delay[11:0] & round_up) != '0;
  end

  // Count forward bins up from 1024 and reverse bins down, so that
  // floor(-d / 2^k) = -ceil(d / 2^k). Adding 1024 to an 11-bit bin flips its
  // top bit, and the reverse bin is ~quotient + 1 - remainder.
  assign bin = looked_reverse ? BIN_BITS'(count_up(16'(~looked_quotient), !looked_remainder)) ^ 11'h400
                              : looked_quotient ^ 11'h400;

  assign push = looking;

  always_ff @(posedge clk)
    if (push) begin
      bank_slot[write_pointer] <= number[5:4];
      data_slot[write_pointer] <= '{hist: number[3:0], bin: bin};
    end

  always_ff @(posedge clk) begin
    if (rst) begin
      decided       <= '0;
      looking       <= 1'b0;
      stored        <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      decided <= decide ? winner : '0;
      looking <= decided != '0;
      if (push) write_pointer <= write_pointer + 1'b1;
      if (pop) read_pointer <= read_pointer + 1'b1;
      stored <= stored + (DEPTH_LOG2+1)'(push) - (DEPTH_LOG2+1)'(pop);
    end
  end

  assign out_valid = stored != 0;
  assign out_bank  = bank_slot[read_pointer];
  assign out_data  = data_slot[read_pointer];
  assign busy      = out_valid || decided != '0 || looking;

endmodule
