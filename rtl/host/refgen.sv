// Reference and epoch generator

module refgen
  import sheave_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        epoch_request,
  output logic [1:0]  ref_halves,
  output logic [1:0]  epoch_halves,
  output logic [31:0] period_gray
);

  localparam int PERIOD_BITS = MARKER_PERIOD_LOG2 + 16;

  logic                   request_synced, request_seen;
  logic                   restart;
  logic [PERIOD_BITS-1:0] period, period_next;
  logic [MARKER_PERIOD_LOG2-1:0] phase;
  logic [15:0]            marker_index;
  logic [1:0]             symbol;

  // synchronize the request toggle
  sync_bits #(.WIDTH(1), .STAGES(2)) request_sync (
    .clk(clk), .in(epoch_request), .out(request_synced));

  assign restart = request_synced != request_seen;
  assign period_next = restart ? '0 : period + 1'b1;

  // count reference periods since the epoch
  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b0;
      period       <= '0;
      period_gray  <= '0;
    end else begin
      request_seen <= request_synced;
      period       <= period_next;
      period_gray  <= period[31:0] ^ (period[31:0] >> 1);
    end
  end

  // pick the epoch symbol of the period being loaded
  assign phase        = period[MARKER_PERIOD_LOG2-1:0];
  assign marker_index = period[PERIOD_BITS-1:MARKER_PERIOD_LOG2];

  always_comb begin
    symbol = 2'b00;
    if (phase == 0)
      symbol = 2'b11;
    else if (phase >= 2 && phase <= 17)
      symbol = marker_index[4'(5'd17 - phase[4:0])] ? 2'b11 : 2'b01;
  end

  always_ff @(posedge clk) begin
    if (rst) epoch_halves <= 2'b00;
    else     epoch_halves <= symbol;
  end

  // Bit 0 is the first half of the period (ODDRX1F D0), bit 1 the second half.
  assign ref_halves = 2'b01;

endmodule
