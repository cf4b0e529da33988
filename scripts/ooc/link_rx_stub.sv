// Link receiver stand-in for out-of-context timing

module link_rx (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        restart,
  output logic        restarting,
  input  logic        pad_clk,
  input  logic [3:0]  pad_data,
  output logic        link_clk,
  output logic        link_rst,
  output logic [15:0] link_word
);

  logic [4:0] sequence_count;
  logic       link_hold;

  always_ff @(posedge core_clk) begin
    if (core_rst || restart) begin
      restarting     <= 1'b1;
      sequence_count <= '0;
    end else if (restarting) begin
      sequence_count <= sequence_count + 1'b1;
      if (&sequence_count) restarting <= 1'b0;
    end
    link_hold <= restarting;
  end

  assign link_clk = pad_clk;

  reset_sync link_reset_sync (.clk(link_clk), .async_rst(link_hold), .rst(link_rst));

  always_ff @(posedge link_clk) link_word <= {link_word[11:0], pad_data};

endmodule
