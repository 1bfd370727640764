// Block reset and soft resets of the three clock domains.
module mcp_reset (
  input  logic       clk_1g,
  input  logic       clk_d2,
  input  logic       clk_d4,
  input  logic       rst_n,
  input  logic       strobe_d4_1g,
  input  logic       strobe_d4_d2,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0] config_control,  // bits 7:3 are the framer enables and spare bits
  // verilator lint_on UNUSEDSIGNAL
  input  logic       frame_sweep_done,
  output logic       reset_sampled,
  output logic       reset_released,
  output logic       reset_1g,
  output logic       reset_d2,
  output logic       reset_d4,
  output logic       reset_ingress,
  output logic       reset_align,
  output logic       reset_frame,
  output logic       deskew_clear_1g,
  output logic       deskew_clear_d2,
  output logic       feed_clear_d2,
  output logic       feed_clear_d4,
  output logic       feed_drop
);

  logic [1:0] high_count;  // clk_1g edges since rst_n was sampled high, up to 3
  logic       release_edge;
  logic       hard_next;
  logic [2:0] soft_request;
  logic       ingress_1g;
  logic       ingress_next;
  logic       align_d2;
  logic       align_d2_next;
  logic       frame_d2;
  logic       frame_d2_next;

  // RST_N INPUT
  always_ff @(posedge clk_1g) begin
    reset_sampled <= !rst_n;
  end

  always_ff @(posedge clk_1g) begin
    if (reset_sampled) begin
      high_count <= 2'd0;
    end else if (high_count != 2'd3) begin
      high_count <= high_count + 2'd1;
    end
  end

  // The release edge L is the first clk_d4 edge at or after D+4
  assign release_edge = strobe_d4_1g && (high_count == 2'd3);
  assign hard_next = reset_sampled || (reset_1g && !release_edge);

  always_ff @(posedge clk_1g) begin
    reset_1g <= hard_next;
    reset_released <= !hard_next;
  end

  // DIVIDED DOMAINS
  // Both follow reset_1g at their own edges, so they are released at L together with it.
  always_ff @(posedge clk_d2) begin
    reset_d2 <= hard_next;
  end

  always_ff @(posedge clk_d4) begin
    reset_d4 <= hard_next;
  end

  // SOFT RESET REQUESTS
  // One clk_d4 stage from CONTROL, then every domain takes the request at the same clk_d4 edge
  always_ff @(posedge clk_d4) begin
    if (reset_d4) begin
      soft_request <= '0;
    end else begin
      soft_request <= config_control[2:0];
    end
  end

  // CLK_1G DOMAIN
  assign ingress_next = strobe_d4_1g ? soft_request[0] : ingress_1g;

  always_ff @(posedge clk_1g) begin
    ingress_1g <= ingress_next;
    reset_ingress <= hard_next || ingress_next;
  end

  always_ff @(posedge clk_1g) begin
    if (strobe_d4_1g) begin
      deskew_clear_1g <= hard_next || soft_request[0] || soft_request[1];
    end
  end

  // CLK_D2 DOMAIN
  assign align_d2_next = strobe_d4_d2 ? soft_request[1] : align_d2;
  assign frame_d2_next = strobe_d4_d2 ? soft_request[2] : frame_d2;

  always_ff @(posedge clk_d2) begin
    align_d2 <= align_d2_next;
    frame_d2 <= frame_d2_next;
    reset_align <= hard_next || align_d2_next;
    feed_drop <= hard_next || frame_d2_next || !frame_sweep_done;
  end

  always_ff @(posedge clk_d2) begin
    if (strobe_d4_d2) begin
      deskew_clear_d2 <= hard_next || soft_request[0] || soft_request[1];
      feed_clear_d2 <= hard_next || soft_request[1] || soft_request[2];
    end
  end

  // CLK_D4 DOMAIN
  always_ff @(posedge clk_d4) begin
    reset_frame <= hard_next || soft_request[2];
    feed_clear_d4 <= hard_next || soft_request[1] || soft_request[2];
  end

endmodule
