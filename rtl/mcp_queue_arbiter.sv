// Round-robin arbiter that searches upward from the request after the last grant.
module mcp_queue_arbiter #(
  parameter int WIDTH = 32
) (
  input  logic             clk_d4,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,    // the grant is used at this edge
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] above_next;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] candidates;

  // LOWEST REQUEST ABOVE THE LAST GRANT, ELSE LOWEST
  assign masked = request & above_last;
  assign candidates = (masked != '0) ? masked : request;
  assign grant = candidates & (~candidates + 1'b1);

  always_comb begin
    above_next = '0;
    for (int i = 1; i < WIDTH; i++) begin
      above_next[i] = above_next[i-1] | grant[i-1];
    end
  end

  // POINTER
  always_ff @(posedge clk_d4) begin
    if (reset) begin
      above_last <= '1;
    end else if (advance) begin
      above_last <= above_next;
    end
  end

endmodule
