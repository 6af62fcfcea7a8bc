module fpi_top (clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire chain0_q0;
 wire chain0_q1;
 wire chain1_q0;
 wire chain1_q1;
 wire chain2_q0;
 wire chain2_q1;

 SDFHx1_ASAP7_75t_R chain0_first (.CLK(clk),
    .D(test_mode),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(chain0_q0));
 SDFHx1_ASAP7_75t_R chain0_last (.CLK(clk),
    .D(test_mode),
    .SE(scan_en),
    .SI(chain0_q0),
    .QN(chain0_q1));
 BUFx2_ASAP7_75t_R chain0_out (.A(chain0_q1),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R chain1_first (.CLK(clk),
    .D(test_mode),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(chain1_q0));
 SDFHx1_ASAP7_75t_L chain1_last (.CLK(clk),
    .D(test_mode),
    .SE(scan_en),
    .SI(chain0_q0),
    .QN(chain1_q1));
 BUFx2_ASAP7_75t_R chain1_out (.A(chain1_q1),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_SL chain2_first (.CLK(clk),
    .D(test_mode),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(chain2_q0));
 SDFHx1_ASAP7_75t_SL chain2_last (.CLK(clk),
    .D(test_mode),
    .SE(1'b0),
    .SI(chain2_q0),
    .QN(chain2_q1));
 BUFx2_ASAP7_75t_R chain2_out (.A(chain2_q1),
    .Y(scan_out[2]));
endmodule
