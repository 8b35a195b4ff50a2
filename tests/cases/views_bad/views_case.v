// ===========================================================================
// views_case.v  Netlist of the views check case
// ===========================================================================
module views_case (a,
    clk,
    rst_n,
    y);
 input a;
 input clk;
 input rst_n;
 output y;

 wire n1;
 wire n2;
 wire n3;

 sg13g2_buf_1 u_in (.A(a),
    .X(n1));
 sg13g2_dfrbp_1 u_flop (.CLK(clk),
    .D(n1),
    .Q(n2),
    .Q_N(n3),
    .RESET_B(rst_n));
 sg13g2_buf_1 u_out (.A(n2),
    .X(y));
endmodule
