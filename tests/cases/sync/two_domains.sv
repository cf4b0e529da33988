// Two clock domains with a handshake and a Gray count

module two_domains (
  input  logic       source_clk,
  input  logic       target_clk,
  input  logic       async_rst,
  input  logic       start,
  output logic [3:0] count_seen,
  output logic       request_seen,
  output logic       target_rst
);

  /* verilator lint_off PROCASSINIT */
  logic [1:0] state = '0;
  logic [3:0] count = '0;
  logic [3:0] count_gray = '0;
  logic       request_flop = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic       request;

  // step the source side
  always_ff @(posedge source_clk) begin
    state <= start ? state + 1'b1 : state;
    count <= count + 1'b1;
    count_gray <= (count + 1'b1) ^ ((count + 1'b1) >> 1);
    request_flop <= start && state == 2'd0;
  end

  // pick the request as the planted fault asks
`ifdef DECODED_REQUEST
  assign request = (state == 2'd0);
`elsif CARRY_REQUEST
  logic [7:0] sum;
  assign sum = {count, count_gray} + {4'b0, count};
  assign request = sum[7];
`else
  assign request = request_flop;
`endif

  // cross to the target side
  sync_bits #(.WIDTH(1)) request_sync (.clk(target_clk), .in(request), .out(request_seen));
  sync_bits #(.WIDTH(4)) count_sync (.clk(target_clk), .in(count_gray), .out(count_seen));
  reset_sync target_reset (.clk(target_clk), .async_rst(async_rst), .rst(target_rst), .copies());

endmodule
