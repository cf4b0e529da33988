// ODDRX1F simulation model
//
// Written from the ODDRX1F description in the "FPGA Libraries Reference Guide"
// (ODDRX1F section) and the generic DDR X1 transmit section of "ECP5 and
// ECP5-5G High-Speed I/O Interface". D0 and D1 are registered on the rising
// edge of SCLK. Q carries D0 while SCLK is high and D1 while it is low. RST
// clears both registers asynchronously. The fixed latency of the silicon
// output path is not modelled.

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output wire Q
);

  reg first_half, second_half;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      first_half  <= 1'b0;
      second_half <= 1'b0;
    end else begin
      first_half  <= D0;
      second_half <= D1;
    end

  assign Q = SCLK ? first_half : second_half;

  // Unused by the model
  wire unused = &{1'b0, GSR == "ENABLED"};

endmodule
