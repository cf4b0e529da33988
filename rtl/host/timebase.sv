// Correlator time G

module timebase
  import sheave_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] period_gray,
  input  logic        period_restart,
  output logic [31:0] g_coarse,
  output logic        epoch
);

  logic [32:0] gray_synced, gray_held, gray_accepted;
  logic [31:0] period, period_last, times_nine;
  logic        restart_taken;
  logic        accepted, converted, scaled, primed, jumped;

  sync_bits #(.WIDTH(33), .STAGES(2)) period_sync (
    .clk(clk), .in({period_restart, period_gray}), .out(gray_synced));

  // Take a sample only once it repeats. A restart changes many bits at once, and
  // a sample caught during that change lasts one cycle at most.
  always_ff @(posedge clk) begin
    if (rst) begin
      gray_held     <= '0;
      gray_accepted <= '0;
      accepted      <= 1'b0;
    end else begin
      gray_held <= gray_synced;
      accepted  <= gray_synced == gray_held && gray_held != gray_accepted;
      if (gray_synced == gray_held)
        gray_accepted <= gray_held;
    end
  end

  // convert to binary
  always_ff @(posedge clk) begin
    if (rst) begin
      period        <= '0;
      restart_taken <= 1'b0;
      converted     <= 1'b0;
    end else begin
      converted <= accepted;
      if (accepted) begin
        for (int i = 0; i < 32; i++) period[i] <= ^(gray_accepted[31:0] >> i);
        restart_taken <= gray_accepted[32];
      end
    end
  end

  // The scaling below is written out for 25 coarse ticks a period.
  if (REF_TICKS != 25) begin : unsupported_ticks
    $error("timebase scales by 25 coarse ticks a period");
  end

  // scale by 25 coarse ticks a period and pass on restarts
  always_ff @(posedge clk) begin
    if (rst) begin
      period_last <= '0;
      times_nine  <= '0;
      jumped      <= 1'b0;
      primed      <= 1'b0;
      scaled      <= 1'b0;
      g_coarse    <= '0;
      epoch       <= 1'b0;
    end else begin
      scaled <= converted;
      epoch  <= 1'b0;
      if (converted) begin
        period_last <= period;
        times_nine  <= period + (period << 3);
        jumped      <= primed && restart_taken;
        primed      <= 1'b1;
      end
      if (scaled) begin
        g_coarse <= times_nine + (period_last << 4);
        epoch    <= jumped;
      end
    end
  end

endmodule
