// Unknown value watch

module unknown_watch #(
  parameter NAME  = "signal",
  parameter WIDTH = 1
) (
  input wire             armed,
  input wire [WIDTH-1:0] value
);

  reg     seen = 1'b0;
  realtime first;

  always @(armed or value)
    if (armed && !seen && ^value === 1'bx) begin
      seen  = 1'b1;
      first = $realtime;
      $display("fourstate: UNKNOWN %s = %b first at %0.3f ns", NAME, value, first);
      $fflush;
    end

endmodule
