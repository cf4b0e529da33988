// BB simulation model
//
// Written from the BB description in the "FPGA Libraries Reference Guide" (BB
// section). The pad B is driven from I while T is low and released while T is
// high. O always follows the pad.

module BB (
  input  wire I,
  input  wire T,
  output wire O,
  inout  wire B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
