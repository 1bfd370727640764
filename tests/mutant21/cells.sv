module INVx2_ASAP7_75t_SL(output wire Y, input wire A);
  assign Y = ~A;
endmodule
module AO22x2_ASAP7_75t_SL(output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
module BUFx4_ASAP7_75t_L(output wire Y, input wire A);
  assign Y = A;
endmodule
module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic open_state = 1'b0;
  always_latch if (!CLK) open_state = ENA | SE;
  assign GCLK = CLK & open_state;
endmodule
