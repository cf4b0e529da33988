// ECLKSYNCB simulation model
//
// Written from the ECLKSYNCB description in the "FPGA Libraries Reference
// Guide" (ECLKSYNCB section) and the edge clock synchronization section of
// "ECP5 and ECP5-5G High-Speed I/O Interface". STOP is sampled on the falling
// edge of ECLKI, so the output stops and restarts low and never glitches. The
// few cycles of extra STOP latency of the silicon are not modelled.

module ECLKSYNCB (
  input  wire ECLKI,
  input  wire STOP,
  output wire ECLKO
);

  // The output starts stopped, as after configuration.
  /* verilator lint_off PROCASSINIT */
  reg enable = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(negedge ECLKI) enable <= !STOP;

  assign ECLKO = ECLKI & enable;

endmodule
