module gate (clk_pin, scan_clk, scan_mode, d, q_driven, q_tied, q_float);
  input clk_pin, scan_clk, scan_mode, d;
  output q_driven, q_tied, q_float;
  wire select_n, root, low, high, enable, en_q;
  wire g_driven, g_tied, g_float, l_driven, l_tied, l_float, c_1g, l_1g;
  wire qn0, qn1, qn2, qn3, qn4, qn5, qn6;

  // root mux as in mcp_clock_mux
  INVx2_ASAP7_75t_SL u_sel (.A(scan_mode), .Y(select_n));
  AO22x2_ASAP7_75t_SL u_root (.A1(clk_pin), .A2(select_n), .B1(scan_clk), .B2(scan_mode), .Y(root));
  TIELOx1_ASAP7_75t_SL u_lo (.L(low));
  TIEHIx1_ASAP7_75t_SL u_hi (.H(high));

  // 1g head and an enable flop on it
  BUFx6f_ASAP7_75t_SL u_buf_1g (.A(root), .Y(c_1g));
  BUFx8_ASAP7_75t_SL u_leaf_1g (.A(c_1g), .Y(l_1g));
  DFFHQNx1_ASAP7_75t_L r_en (.CLK(root), .D(d), .QN(en_q));
  INVx1_ASAP7_75t_L u_en (.A(en_q), .Y(enable));

  // three gates: enable from a flop, tied high, floating
  ICGx4_ASAP7_75t_SL u_gate_driven (.CLK(root), .ENA(enable), .SE(low), .GCLK(g_driven));
  ICGx4_ASAP7_75t_SL u_gate_tied   (.CLK(root), .ENA(high),   .SE(low), .GCLK(g_tied));
  ICGx4_ASAP7_75t_SL u_gate_float  (.CLK(root), .ENA(),       .SE(low), .GCLK(g_float));
  BUFx8_ASAP7_75t_SL u_leaf_driven (.A(g_driven), .Y(l_driven));
  BUFx8_ASAP7_75t_SL u_leaf_tied   (.A(g_tied),   .Y(l_tied));
  BUFx8_ASAP7_75t_SL u_leaf_float  (.A(g_float),  .Y(l_float));

  // launch on 1g, capture behind each gate
  DFFHQNx1_ASAP7_75t_L r_1g (.CLK(l_1g), .D(d), .QN(qn0));
  DFFHQNx1_ASAP7_75t_L r_driven0 (.CLK(l_driven), .D(qn0), .QN(qn1));
  DFFHQNx1_ASAP7_75t_L r_driven1 (.CLK(l_driven), .D(qn1), .QN(q_driven));
  DFFHQNx1_ASAP7_75t_L r_tied0 (.CLK(l_tied), .D(qn0), .QN(qn3));
  DFFHQNx1_ASAP7_75t_L r_tied1 (.CLK(l_tied), .D(qn3), .QN(q_tied));
  DFFHQNx1_ASAP7_75t_L r_float0 (.CLK(l_float), .D(qn0), .QN(qn5));
  DFFHQNx1_ASAP7_75t_L r_float1 (.CLK(l_float), .D(qn5), .QN(q_float));
endmodule
