module mcp (clk_1g,
    scan_clk,
    rst_n,
    scan_mode,
    scan_en,
    scan_in,
    scan_out);
 input clk_1g;
 input scan_clk;
 input rst_n;
 input scan_mode;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire select_n;
 wire root_clock;
 wire clock_1g;
 wire clock_d4;
 wire enable_low;
 wire chain_0_in;
 wire chain_0_first;
 wire chain_0_held;
 wire chain_1_first;
 wire chain_1_inverted;
 wire chain_1_open;

 INVx2_ASAP7_75t_SL u_select_inverter (.A(scan_mode),
    .Y(select_n));
 AO22x2_ASAP7_75t_SL u_root_mux (.A1(clk_1g),
    .A2(select_n),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y(root_clock));
 BUFx4_ASAP7_75t_L u_buffer_1g (.A(root_clock),
    .Y(clock_1g));
 TIELOx1_ASAP7_75t_L u_enable_tie (.L(enable_low));
 ICGx1_ASAP7_75t_R u_gate_d4 (.CLK(root_clock),
    .ENA(enable_low),
    .SE(scan_mode),
    .GCLK(clock_d4));
 BUFx2_ASAP7_75t_L u_chain_0_buffer (.A(scan_in[0]),
    .Y(chain_0_in));
 SDFHx1_ASAP7_75t_L u_chain_0_first (.CLK(clock_1g),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain_0_in),
    .QN(chain_0_first));
 DLLx1_ASAP7_75t_L scan_lockup_0_0 (.CLK(clock_1g),
    .D(chain_0_first),
    .Q(chain_0_held));
 SDFHx1_ASAP7_75t_L u_chain_0_second (.CLK(clock_d4),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain_0_held),
    .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_L u_chain_1_first (.CLK(clock_d4),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(chain_1_first));
 INVx1_ASAP7_75t_L u_chain_1_inverter (.A(chain_1_first),
    .Y(chain_1_inverted));
 SDFHx1_ASAP7_75t_L u_chain_1_second (.CLK(clock_d4),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain_1_open),  // broken link: nothing drives this net
    .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_L u_chain_2 (.CLK(clock_1g),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_L u_chain_3 (.CLK(clock_1g),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_L u_chain_4 (.CLK(clock_1g),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[4]),
    .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_L u_chain_5 (.CLK(clock_1g),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[5]),
    .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_L u_chain_6 (.CLK(clock_1g),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[6]),
    .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_L u_chain_7 (.CLK(clock_1g),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[7]),
    .QN(scan_out[7]));
 SDFHx1_ASAP7_75t_L u_chain_8 (.CLK(clock_1g),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[8]),
    .QN(scan_out[8]));
 SDFHx1_ASAP7_75t_L u_chain_9 (.CLK(clock_1g),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[9]),
    .QN(scan_out[9]));
 SDFHx1_ASAP7_75t_L u_chain_10 (.CLK(clock_1g),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[10]),
    .QN(scan_out[10]));
 SDFHx1_ASAP7_75t_L u_chain_11 (.CLK(clock_1g),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[11]),
    .QN(scan_out[11]));
 SDFHx1_ASAP7_75t_L u_chain_12 (.CLK(clock_1g),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[12]),
    .QN(scan_out[12]));
 SDFHx1_ASAP7_75t_L u_chain_13 (.CLK(clock_1g),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[13]),
    .QN(scan_out[13]));
 SDFHx1_ASAP7_75t_L u_chain_14 (.CLK(clock_1g),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[14]),
    .QN(scan_out[14]));
 SDFHx1_ASAP7_75t_L u_chain_15 (.CLK(clock_1g),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[15]),
    .QN(scan_out[15]));
endmodule
