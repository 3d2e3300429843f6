module broken_chain (clk,
    scan_en,
    data,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input data;
 input [4:0] scan_in;
 output [4:0] scan_out;

 wire chain0_stage0;
 wire chain0_stage1;
 wire chain0_stage2;
 wire chain1_stage0;
 wire chain1_stage1;
 wire chain1_stage2;
 wire chain2_stage0;
 wire chain2_stage1;
 wire chain3_stage0;
 wire chain3_stage1;
 wire chain3_stage2;
 wire chain4_stage0;
 wire chain4_stage1;
 wire clock_open;

 SDFHx1_ASAP7_75t_L \chain0_flop[0]$_DFF_P_  (.CLK(clk),
    .QN(chain0_stage0),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \chain0_flop[1]$_DFF_P_  (.CLK(clk),
    .QN(chain0_stage1),
    .D(chain0_stage0),
    .SE(scan_en),
    .SI(chain0_stage0));
 SDFHx1_ASAP7_75t_L \chain0_flop[2]$_DFF_P_  (.CLK(clk),
    .QN(chain0_stage2),
    .D(chain0_stage1),
    .SE(scan_en),
    .SI(chain0_stage1));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(chain0_stage2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L \chain1_flop[0]$_DFF_P_  (.CLK(clk),
    .QN(chain1_stage0),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \chain1_flop[1]$_DFF_P_  (.CLK(clk),
    .QN(chain1_stage1),
    .D(chain1_stage0),
    .SE(scan_en),
    .SI(data));
 SDFHx1_ASAP7_75t_L \chain1_flop[2]$_DFF_P_  (.CLK(clk),
    .QN(chain1_stage2),
    .D(chain1_stage1),
    .SE(scan_en),
    .SI(chain1_stage1));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(chain1_stage2),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L \u_reset_sync.stage2$_DFF_P_  (.CLK(clk),
    .QN(chain2_stage0),
    .D(chain2_stage1),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \u_reset_sync.stage1$_DFF_P_  (.CLK(clk),
    .QN(chain2_stage1),
    .D(data),
    .SE(scan_en),
    .SI(chain2_stage0));
 BUFx2_ASAP7_75t_L scan_out_buffer_2 (.A(chain2_stage1),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_L \chain3_flop[0]$_DFF_P_  (.CLK(clk),
    .QN(chain3_stage0),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L \chain3_flop[1]$_DFF_P_  (.CLK(clk),
    .QN(chain3_stage1),
    .D(data),
    .SE(1'b0),
    .SI(chain3_stage0));
 SDFHx1_ASAP7_75t_L \chain3_flop[2]$_DFF_P_  (.CLK(clk),
    .QN(chain3_stage2),
    .D(data),
    .SE(scan_en),
    .SI(chain3_stage1));
 BUFx2_ASAP7_75t_L scan_out_buffer_3 (.A(chain3_stage2),
    .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_L \chain4_flop[0]$_DFF_P_  (.CLK(clk),
    .QN(chain4_stage0),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L \chain4_flop[1]$_DFF_P_  (.CLK(clock_open),
    .QN(chain4_stage1),
    .D(data),
    .SE(scan_en),
    .SI(chain4_stage0));
 BUFx2_ASAP7_75t_L scan_out_buffer_4 (.A(chain4_stage1),
    .Y(scan_out[4]));
endmodule
