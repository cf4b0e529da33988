// CLKDIVF simulation model
//
// Written from the CLKDIVF description in the "FPGA Libraries Reference
// Guide" (CLKDIVF section) and the clock divider section of "ECP5 and
// ECP5-5G High-Speed I/O Interface". Only DIV "2.0" is modelled. RST holds
// CDIVX low asynchronously, and the first rising edge of CLKI after RST falls
// raises CDIVX. ALIGNWD and GSR have no effect in the model.

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  wire CLKI,
  input  wire RST,
  input  wire ALIGNWD,
  output wire CDIVX
);

  // The divider starts low, as after configuration.
  /* verilator lint_off PROCASSINIT */
  reg divided = 1'b0;
  /* verilator lint_on PROCASSINIT */

  initial
    if (DIV != "2.0") begin
      $display("CLKDIVF: DIV %s is not modelled", DIV);
      $finish;
    end

  always @(posedge CLKI or posedge RST)
    if (RST) divided <= 1'b0;
    else divided <= !divided;

  assign CDIVX = divided;

  // Unused by the model
  wire unused = &{1'b0, ALIGNWD, GSR == "DISABLED"};

endmodule
