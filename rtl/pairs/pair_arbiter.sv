// Round-robin increment arbiter

module pair_arbiter #(
  parameter int INPUTS = 8,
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

  localparam int SELECT_BITS = $clog2(INPUTS);

  logic [SELECT_BITS-1:0] last, winner;
  logic                   found;
  logic                   accept;
  logic [WIDTH-1:0]       skid;
  logic                   skid_valid;

  // Pick the first request after the last winner
  always_comb begin
    found  = 1'b0;
    winner = last;
    for (int step = 1; step <= INPUTS; step++) begin
      logic [SELECT_BITS-1:0] candidate;
      candidate = SELECT_BITS'((32'(last) + step) % INPUTS);
      if (!found && request[candidate]) begin
        found  = 1'b1;
        winner = candidate;
      end
    end
  end

  assign accept = !skid_valid;
  always_comb begin
    grant = '0;
    grant[winner] = found && accept;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last       <= '0;
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (found && accept) last <= winner;
      if (!out_valid || out_ready) begin
        out_valid  <= skid_valid || (found && accept);
        skid_valid <= 1'b0;
      end else if (found && accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || out_ready) out_data <= skid_valid ? skid : data[winner];
    else if (found && accept) skid <= data[winner];
  end

  assign busy = out_valid || skid_valid;

endmodule
