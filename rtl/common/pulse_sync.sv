// Pulse synchronizer

module pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  // The toggle is never reset, so a reset on either side cannot turn into a
  // pulse at the other. Its power-up value comes from the initializer.
  /* verilator lint_off PROCASSINIT */
  logic toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic toggle_seen;
  logic toggle_last;

  always_ff @(posedge src_clk)
    if (src_pulse && !src_rst) toggle <= !toggle;

  sync_bits #(.WIDTH(1), .STAGES(2)) toggle_sync (
    .clk(dst_clk), .in(toggle), .out(toggle_seen)
  );

  always_ff @(posedge dst_clk) toggle_last <= toggle_seen;

  assign dst_pulse = (toggle_seen != toggle_last) && !dst_rst;

endmodule
