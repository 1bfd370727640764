// Clock root with the divide-by-2 and divide-by-4 gates, the div_sync phase move and the crossing strobes.
module mcp_clock_root (
  input  logic clk_1g_pin,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic div_sync,
  input  logic reset_sampled,
  input  logic reset_released,
  output logic clk_1g,
  output logic clk_d2,
  output logic clk_d4,
  output logic strobe_d4_1g,
  output logic strobe_d2_1g,
  output logic strobe_d4_d2,
  output logic phase_set
);

  logic       root_clock;
  logic [1:0] root_phase;
  logic       root_hold;
  logic       enable_d2;
  logic       enable_d4;

  logic       div_sync_sampled;
  logic       accept;
  logic       moving;
  logic [3:0] step;
  logic       window;
  logic [10:0] reset_age;  // thermometer of edges since rst_n was sampled low
  logic       load;

  logic [1:0] phase;
  logic       hold;
  logic [1:0] phase_next;
  logic       moving_next;
  logic [3:0] step_next;
  logic       window_next;
  logic       hold_next;

  // ROOT MUX AND GATES
  mcp_clock_mux u_root_mux (
    .clk_func (clk_1g_pin),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (root_clock)
  );

  // The 1g tree starts at a plain clock buffer. A clock gate with its enable tied high would match the divided
  // trees' head cell more closely, but timers then see no rising arc through it and leave the 1g registers unclocked.
  mcp_clock_buffer u_buffer_1g (
    .clk          (root_clock),
    .buffered_clk (clk_1g)
  );

  mcp_clock_gate u_gate_d2 (
    .clk         (root_clock),
    .enable      (enable_d2),
    .test_enable (scan_mode),
    .gated_clk   (clk_d2)
  );

  mcp_clock_gate u_gate_d4 (
    .clk         (root_clock),
    .enable      (enable_d4),
    .test_enable (scan_mode),
    .gated_clk   (clk_d4)
  );

  // ROOT COUNTER
  // The counter is clocked ahead of the leaves, so only leaf flops feed it and only the gates read it. It
  // compares itself with the step count in the pause window, so a div_sync also aligns it from any state.
  assign root_hold = window && (root_phase != step[1:0]);
  assign enable_d4 = (root_phase == 2'd3) && !root_hold;
  assign enable_d2 = root_phase[0] && !root_hold;

  always_ff @(posedge root_clock) begin
    if (load) begin
      root_phase <= 2'd0;
    end else if (!root_hold) begin
      root_phase <= root_phase + 2'd1;
    end
  end

  // DIV_SYNC SEQUENCE
  // step is n after edge E+n. Edges E+12 to E+14 are held until the phase equals the step, so clk_d4
  // rises at E+16.
  always_ff @(posedge clk_1g) begin
    div_sync_sampled <= div_sync;
  end

  assign accept = div_sync_sampled && reset_released;

  always_comb begin
    moving_next = moving;
    step_next = step;
    if (reset_sampled) begin
      moving_next = 1'b0;
      step_next = 4'd0;
    end else if (accept) begin
      moving_next = 1'b1;
      step_next = 4'd1;
    end else if (moving) begin
      moving_next = (step != 4'd15);
      step_next = step + 4'd1;
    end
  end

  // A div_sync arriving now cancels the hold at the next edge, which still belongs to the old sequence
  assign window_next = moving_next && !(div_sync && reset_released) && (step_next >= 4'd11) && (step_next <= 4'd13);

  always_ff @(posedge clk_1g) begin
    moving <= moving_next;
    step <= step_next;
    window <= window_next;
  end

  always_ff @(posedge clk_1g) begin
    if (reset_sampled || accept) begin
      phase_set <= 1'b0;
    end else if (moving && step == 4'd15) begin
      phase_set <= 1'b1;
    end
  end

  // COUNTER LOAD AFTER RST_N
  // The load is at R+12. At the start of a four-state simulation the far end of the thermometer is
  // unknown, and the branch order below still gives the load at R+12.
  always_ff @(posedge clk_1g) begin
    if (reset_sampled) begin
      reset_age <= {reset_age[9:0], 1'b1};
    end else begin
      reset_age <= '0;
    end
  end

  always_ff @(posedge clk_1g) begin
    if (reset_age[10] || !reset_sampled) begin
      load <= 1'b0;
    end else begin
      load <= reset_age[9];
    end
  end

  // LEAF PHASE COPY
  assign hold = window && (phase != step[1:0]);

  always_comb begin
    if (load) begin
      phase_next = 2'd0;
    end else if (hold) begin
      phase_next = phase;
    end else begin
      phase_next = phase + 2'd1;
    end
  end

  assign hold_next = window_next && (phase_next != step_next[1:0]);

  always_ff @(posedge clk_1g) begin
    phase <= phase_next;
  end

  // CROSSING STROBES
  always_ff @(posedge clk_1g) begin
    strobe_d4_1g <= (phase_next == 2'd3) && !hold_next;
    strobe_d2_1g <= phase_next[0] && !hold_next;
  end

  // A clk_d2 edge passes when the phase leaves 1 or 3, and the one that leaves 1 is followed by a clk_d4 edge
  always_ff @(posedge clk_d2) begin
    strobe_d4_d2 <= (phase == 2'd1) && !load;
  end

endmodule
