// Reference generator and time base

module timebase_tb (
  input  logic        ref_clk,
  input  logic        ref_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        epoch_request,
  output logic [1:0]  ref_halves,
  output logic [1:0]  epoch_halves,
  output logic [31:0] period_gray,
  output logic [31:0] g_coarse,
  output logic        epoch
);

  // Wildcard ports pick up any crossing signal that the two modules share
  // beyond period_gray, named as below, so the testbench builds either way.
  logic period_restart;

  refgen reference (.clk(ref_clk), .rst(ref_rst), .*);

  timebase time_base (.clk(core_clk), .rst(core_rst), .*);

endmodule
