// Bin of one bank's increments

module pair_bin
  import sheave_pkg::*;
  import pair_pkg::*;
(
  input  logic       clk, rst,
  input  logic [3:0] shift,
  input  logic [RANGE_BITS-1:0] round_up,   // 2^k - 1
  input  pending_t   pending,
  input  logic       pending_valid,
  output logic       pending_ready,
  output increment_t inc,
  output logic       inc_valid,
  input  logic       inc_ready,
  output logic       busy
);

  // Stages advance together while the output skid slot is free
  logic       advance;
  logic       rounded_valid, shifted_valid;
  logic [RANGE_BITS-1:0] rounded;
  logic [3:0] rounded_local, shifted_local;
  logic       rounded_reverse, shifted_reverse;
  logic [10:0] shifted;
  increment_t fresh, skid;
  logic       skid_valid;

  assign advance       = !skid_valid;
  assign pending_ready = advance;

  // Round a reverse delay up, so that floor(-d / 2^k) = -ceil(d / 2^k)
  always_ff @(posedge clk) begin
    if (rst) begin
      rounded_valid <= 1'b0;
      shifted_valid <= 1'b0;
    end else if (advance) begin
      rounded_valid <= pending_valid;
      shifted_valid <= rounded_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      rounded         <= pending.reverse ? pending.delay + round_up : pending.delay;
      rounded_local   <= pending.local_;
      rounded_reverse <= pending.reverse;
      shifted         <= 11'(rounded >> shift);
      shifted_local   <= rounded_local;
      shifted_reverse <= rounded_reverse;
    end
  end

  // Count forward bins up from 1024 and reverse bins down. A reverse delay
  // of exactly the span shifts to 1024 and lands in bin 0.
  always_comb begin
    fresh.hist = shifted_local;
    fresh.bin  = shifted_reverse ? 11'd1024 - shifted : 11'd1024 + shifted;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inc_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!inc_valid || inc_ready) begin
      inc_valid  <= skid_valid || (shifted_valid && advance);
      skid_valid <= 1'b0;
    end else if (shifted_valid && advance) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!inc_valid || inc_ready) inc <= skid_valid ? skid : fresh;
    else if (shifted_valid && advance) skid <= fresh;
  end

  assign busy = rounded_valid || shifted_valid || inc_valid || skid_valid;

endmodule
