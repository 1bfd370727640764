// Behavioural models of the kit cells that the RTL instantiates, for the four-state run.

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // The enable latch is transparent while CLK is low, so an unknown enable reaches GCLK
  // only through the next high phase.
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module AO22x2_ASAP7_75t_SL (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module INVx2_ASAP7_75t_SL (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule

module BUFx4_ASAP7_75t_L (
  input  A,
  output Y
);

  assign Y = A;

endmodule
