module fpi_slice (clk,
    tok_in,
    tok_out);
 input clk;
 input tok_in;
 output tok_out;

 DFFHQNx1_ASAP7_75t_R token_q (.CLK(clk),
    .D(tok_in),
    .QN(tok_out));
 fakeram7_256x32 tag_macro (.clk(clk),
    .ce_in(tok_in));
endmodule
