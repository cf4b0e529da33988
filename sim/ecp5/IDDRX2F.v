// IDDRX2F simulation model
//
// Written from the IDDRX2F description in the "FPGA Libraries Reference
// Guide" (IDDRX2F section) and the generic DDR X2 receive section of "ECP5
// and ECP5-5G High-Speed I/O Interface". D is sampled on both edges of ECLK.
// The four bits sampled in one SCLK period (rising edge of SCLK to the next)
// appear together on the next rising edge of SCLK, Q0 the earliest. SCLK must
// be ECLK divided by two with its rising edges on rising edges of ECLK, as
// CLKDIVF gives. RST clears the outputs asynchronously. The silicon has a
// longer fixed latency, and ALIGNWD word slips are not modelled.

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q3,
  output reg  Q2,
  output reg  Q1,
  output reg  Q0
);

  reg       rise_bit;
  reg [1:0] first_pair;
  reg [3:0] word;

  // Sample on both edges
  always @(posedge ECLK) rise_bit <= D;

  // Assemble the word on the falling edges, away from the SCLK edge
  always @(negedge ECLK)
    if (SCLK) first_pair <= {rise_bit, D};
    else word <= {first_pair, rise_bit, D};

  // Present on SCLK, earliest bit on Q0
  always @(posedge SCLK or posedge RST)
    if (RST) {Q3, Q2, Q1, Q0} <= 4'b0000;
    else {Q3, Q2, Q1, Q0} <= {word[0], word[1], word[2], word[3]};

  // Unused by the model
  wire unused = &{1'b0, ALIGNWD, GSR == "ENABLED"};

endmodule
