// Merge input buffer

module merge_input
  import sheave_pkg::*;
  import merge_pkg::*;
#(
  parameter logic [3:0] CHANNEL = 4'd0
) (
  input  logic        clk, rst,
  input  chan_tag_t   head,
  input  logic        head_valid,
  output logic        head_ready,
  input  time_t       bound,
  output merge_item_t item,
  input  logic        item_ready,
  output logic        busy
);

  merge_item_t skid;
  merge_item_t incoming;
  logic        item_free;

  // Accept a head only while the skid slot is empty
  assign head_ready = !skid.valid && !rst;
  assign busy       = item.valid || skid.valid;

  always_comb begin
    incoming.valid   = head_valid;
    incoming.time_   = head_valid ? head.time_ : bound;
    incoming.channel = CHANNEL;
    incoming.basis   = head_valid && head.basis;
  end

  assign item_free = !item.valid || item_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      item       <= incoming;
      item.valid <= 1'b0;
      item.basis <= 1'b0;
      skid.valid <= 1'b0;
    end else if (item_free) begin
      // Refill the head from the skid slot first, else from the input
      if (skid.valid) begin
        item       <= skid;
        skid.valid <= 1'b0;
      end else begin
        item <= incoming;
      end
    end else if (head_valid && !skid.valid) begin
      skid <= incoming;
    end
  end

endmodule
