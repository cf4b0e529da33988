// Level synchronizer

module sync_bits #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  // Start from zero, as the FPGA does, so no stage holds a value that the
  // source never had
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [WIDTH-1:0] stages [STAGES] = '{default: '0};
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    stages[0] <= in;
    for (int i = 1; i < STAGES; i++) stages[i] <= stages[i-1];
  end

  assign out = stages[STAGES-1];

endmodule
