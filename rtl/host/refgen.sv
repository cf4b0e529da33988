// Reference and epoch generator

module refgen
  import sheave_pkg::*;
#(
  parameter int LEAD_PERIODS  = 2048,
  parameter int QUIET_PERIODS = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        epoch_request,
  output logic [1:0]  ref_halves,
  output logic [1:0]  epoch_halves,
  output logic [31:0] period_gray,
  output logic        period_restart
);

  localparam int PERIOD_BITS = MARKER_PERIOD_LOG2 + 16;

  // A reset starts the count this many periods before the marker of index 0,
  // which gives a board that lost lock in the reset time to lock again before it.
  localparam logic [PERIOD_BITS-1:0] LEAD_START = PERIOD_BITS'(-LEAD_PERIODS);

  logic                   request_synced, request_seen;
  logic                   restart, restarted;
  logic [PERIOD_BITS-1:0] period, period_next;
  logic [MARKER_PERIOD_LOG2-1:0] phase;
  logic [15:0]            marker_index;
  logic [1:0]             symbol;
  logic [4:0]             quiet;

  // synchronize the request toggle
  sync_bits #(.WIDTH(1), .STAGES(2)) request_sync (
    .clk(clk), .in(epoch_request), .out(request_synced));

  assign restart = request_synced != request_seen && quiet == 0;
  assign period_next = restart ? '0 : period + 1'b1;

  // Count reference periods since the epoch. A toggle seen during the reset is
  // taken as served, since the reset restarts the count itself. One seen while
  // the outputs are still held low after a reset waits until they run again,
  // or its marker would start in the dark and never reach a board.
  // Flag the first count after every restart beside the Gray count, because
  // a restart can land on the value that counting would give next, and only
  // 32 of the 36 bits cross.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen   <= request_synced;
      period         <= LEAD_START;
      restarted      <= 1'b1;
      period_gray    <= LEAD_START[31:0] ^ (LEAD_START[31:0] >> 1);
      period_restart <= 1'b1;
    end else begin
      if (quiet == 0) request_seen <= request_synced;
      period         <= period_next;
      restarted      <= restart;
      period_gray    <= period[31:0] ^ (period[31:0] >> 1);
      period_restart <= restarted;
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

  // Hold both pairs low in the reset and for a while after it, so that every
  // board sees the reference stop and drops its lock.
  always_ff @(posedge clk) begin
    if (rst) begin
      quiet        <= 5'(QUIET_PERIODS);
      ref_halves   <= 2'b00;
      epoch_halves <= 2'b00;
    end else begin
      if (quiet != 0) quiet <= quiet - 1'b1;
      ref_halves   <= quiet != 0 ? 2'b00 : 2'b01;
      epoch_halves <= quiet != 0 ? 2'b00 : symbol;
    end
  end

endmodule
