module fpi_top (clk,
    tok_in,
    tok_out);
 input clk;
 input tok_in;
 output tok_out;

 wire clk_late;
 wire tok_spine;
 wire tok_w0;
 wire tok_w1;

 BUFx2_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clk_late));
 DFFHQNx1_ASAP7_75t_R ingress_q (.CLK(clk),
    .D(tok_in),
    .QN(tok_spine));
 fpi_slice u_slice_w0 (.clk(clk),
    .tok_in(tok_spine),
    .tok_out(tok_w0));
 fpi_slice u_slice_w1 (.clk(clk_late),
    .tok_in(tok_w0),
    .tok_out(tok_w1));
 DFFHQNx1_ASAP7_75t_R egress_q (.CLK(clk),
    .D(tok_w1),
    .QN(tok_out));
endmodule
