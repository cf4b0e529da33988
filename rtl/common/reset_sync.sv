// Reset synchronizer

module reset_sync (
  input  logic clk /* verilator public_flat_rd */,
  input  logic async_rst,
  output logic rst /* verilator public_flat_rd */
);

  (* async_reg = "true" *) logic [2:0] stages;

  // assert at once, release on the third edge
  always_ff @(posedge clk or posedge async_rst)
    if (async_rst) stages <= '1;
    else stages <= {stages[1:0], 1'b0};

  assign rst = stages[2];

endmodule
