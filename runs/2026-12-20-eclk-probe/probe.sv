module probe(input logic osc, input logic [3:0] lclk, input logic [15:0] ld, output logic [3:0] q, output logic [3:0] r);
  for (genvar b=0;b<4;b++) begin : board
    logic eclk, sclk; logic [3:0] qq [4];
    ECLKSYNCB es(.ECLKI(lclk[b]), .STOP(1'b0), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) cd(.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk));
    for (genvar i=0;i<4;i++) IDDRX2F id(.D(ld[4*b+i]), .SCLK(sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0), .Q0(qq[i][0]), .Q1(qq[i][1]), .Q2(qq[i][2]), .Q3(qq[i][3]));
    always_ff @(posedge sclk) q[b] <= ^{qq[0],qq[1],qq[2],qq[3]};
    ODDRX1F o(.SCLK(osc), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(r[b]));
  end
endmodule
