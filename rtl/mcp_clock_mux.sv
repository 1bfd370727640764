// Root clock mux that picks clk_test when select is high.
module mcp_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no 2-input mux cell, so the mux is an AO22 with an inverted
  // select. The select is static within a mode, so no glitch-free switch is needed.
  INVx2_ASAP7_75t_SL u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_SL u_cell (
    .A1 (clk_func),
    .A2 (select_n),
    .B1 (clk_test),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
