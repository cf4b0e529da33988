// EHXPLLL simulation model
//
// Written from the EHXPLLL description in the "FPGA Libraries Reference Guide"
// (EHXPLLL section) and the PLL divider and lock sections of "ECP5 and ECP5-5G
// sysCLOCK PLL/DLL Design and Usage Guide". The VCO runs at CLKI x CLKFB_DIV x
// (divider of the feedback output) / CLKI_DIV and restarts its phase on every
// rising edge of CLKI, so every output keeps an exact ratio to CLKI. Each output
// divides the VCO by its CLKOx_DIV, rising on the VCO edge where its count wraps.
// LOCK rises after LOCK_CYCLES stable CLKI periods. Phase shifts, dynamic phase
// steps, standby, the internal feedback and the ENCLKx gates are not modelled.
// Delays are fractions of the measured CLKI period, so the model takes its time
// unit from the testbench, which must give a precision of 1 ps or finer.

// The model is a timed behavioural process whose steps must happen in order.
/* verilator lint_off BLKSEQ */

// Every parameter of the library cell is kept, though the model ignores most of them.
/* verilator lint_off UNUSEDPARAM */
module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
/* verilator lint_on UNUSEDPARAM */
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output wire CLKOP,
  output wire CLKOS,
  output wire CLKOS2,
  output wire CLKOS3,
  output wire LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  localparam integer LOCK_CYCLES = 16;

  // String parameters are compared with names of other lengths.
  /* verilator lint_off WIDTHEXPAND */
  localparam integer FEEDBACK_DIV =
    FEEDBK_PATH == "CLKOS" ? CLKOS_DIV :
    FEEDBK_PATH == "CLKOS2" ? CLKOS2_DIV :
    FEEDBK_PATH == "CLKOS3" ? CLKOS3_DIV : CLKOP_DIV;
  /* verilator lint_on WIDTHEXPAND */
  localparam integer VCO_PER_CLKI = CLKFB_DIV * FEEDBACK_DIV / CLKI_DIV;

  initial
    if (CLKFB_DIV * FEEDBACK_DIV % CLKI_DIV != 0) begin
      $display("EHXPLLL: CLKFB_DIV x feedback divider must be a multiple of CLKI_DIV in this model");
      $finish;
    end

  // measure the input period
  realtime last_edge, period;
  integer  stable_count;
  reg      locked, vco;

  /* verilator lint_off PROCASSINIT */
  initial begin
    last_edge    = 0.0;
    period       = 0.0;
    stable_count = 0;
    locked       = 1'b0;
    vco          = 1'b0;
  end
  /* verilator lint_on PROCASSINIT */

  always @(posedge CLKI or posedge RST)
    if (RST) begin
      stable_count = 0;
      locked       = 1'b0;
      period       = 0.0;
      last_edge    = 0.0;
    end else begin
      if (last_edge > 0.0) begin
        if (period > 0.0 && ($realtime - last_edge) > 0.99 * period &&
            ($realtime - last_edge) < 1.01 * period) begin
          if (stable_count < LOCK_CYCLES) stable_count = stable_count + 1;
        end else begin
          stable_count = 0;
        end
        period = $realtime - last_edge;
      end
      last_edge = $realtime;
      locked    = stable_count >= LOCK_CYCLES;
    end

  // run the VCO in step with CLKI
  integer  step;
  realtime offset, previous;

  always @(posedge CLKI)
    if (period > 0.0) begin
      previous = 0.0;
      vco      = 1'b1;
      for (step = 1; step < 2 * VCO_PER_CLKI; step = step + 1) begin
        offset = period * step / (2.0 * VCO_PER_CLKI);
        // Each step waits the computed share of the input period.
        /* verilator lint_off ZERODLY */
        #(offset - previous);
        /* verilator lint_on ZERODLY */
        previous = offset;
        vco      = !vco;
      end
    end

  // divide the VCO
  integer count_op, count_os, count_os2, count_os3;
  reg     out_op, out_os, out_os2, out_os3;

  /* verilator lint_off PROCASSINIT */
  initial begin
    count_op  = 0;
    count_os  = 0;
    count_os2 = 0;
    count_os3 = 0;
    out_op    = 1'b0;
    out_os    = 1'b0;
    out_os2   = 1'b0;
    out_os3   = 1'b0;
  end
  /* verilator lint_on PROCASSINIT */

  always @(posedge vco) begin
    count_op  = (count_op + 1) % CLKOP_DIV;
    count_os  = (count_os + 1) % CLKOS_DIV;
    count_os2 = (count_os2 + 1) % CLKOS2_DIV;
    count_os3 = (count_os3 + 1) % CLKOS3_DIV;
    out_op    = count_op < CLKOP_DIV / 2;
    out_os    = count_os < CLKOS_DIV / 2;
    out_os2   = count_os2 < CLKOS2_DIV / 2;
    out_os3   = count_os3 < CLKOS3_DIV / 2;
  end

  assign CLKOP    = out_op && CLKOP_ENABLE == "ENABLED" && !RST;
  assign CLKOS    = out_os && CLKOS_ENABLE == "ENABLED" && !RST;
  assign CLKOS2   = out_os2 && CLKOS2_ENABLE == "ENABLED" && !RST;
  assign CLKOS3   = out_os3 && CLKOS3_ENABLE == "ENABLED" && !RST;
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = out_op;

  // Unused by the model
  wire unused = &{1'b0, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG, STDBY,
                  PLLWAKESYNC, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3};

endmodule

/* verilator lint_on BLKSEQ */
