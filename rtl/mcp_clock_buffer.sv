// Clock buffer cell at the head of a clock tree.
module mcp_clock_buffer (
  input  logic clk,
  output logic buffered_clk
);

  BUFx4_ASAP7_75t_L u_cell (
    .A (clk),
    .Y (buffered_clk)
  );

endmodule
