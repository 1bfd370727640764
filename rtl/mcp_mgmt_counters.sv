// Frame, overrun and alignment-loss counters of the register map, 16 bits and saturating.
module mcp_mgmt_counters #(
  parameter int ENGINES = 2
) (
  input  logic                 clk_d4,
  input  logic                 reset_d4,
  input  logic                 test_enable,
  input  logic                 taken_valid,          // an eof frame word was taken on the egress
  input  logic [4:0]           taken_channel,
  input  logic [2:0]           taken_status,
  input  logic [3*ENGINES-1:0] drop_length,          // short frames dropped inside one engine word
  input  logic [2*ENGINES-1:0] drop_abort,           // aborted frames with no byte delivered
  input  logic [5*ENGINES-1:0] drop_channel,
  input  logic                 buffer_drop_strobe,
  input  logic [4:0]           buffer_drop_channel,
  input  logic [47:0]          overrun_increment,
  input  logic [1:0]           align_loss_strobe,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]          address,              // the region is decoded by the port
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 clear_frame,
  input  logic                 clear_other,
  output logic [15:0]          read_data
);

  import mcp_pkg::*;

  localparam int ABORT = int'(STATUS_ABORT);
  localparam int LENGTH = int'(STATUS_LENGTH);
  localparam int BUFFER = int'(STATUS_BUFFER);

  logic                 taken_q;
  logic [4:0]           taken_channel_q;
  logic [2:0]           taken_status_q;
  logic [3*ENGINES-1:0] drop_length_q;
  logic [2*ENGINES-1:0] drop_abort_q;
  logic [5*ENGINES-1:0] drop_channel_q;
  logic                 buffer_drop_q;
  logic [4:0]           buffer_drop_channel_q;
  logic [47:0]          overrun_q;
  logic [1:0]           align_loss_q;

  // Counter flops have no reset and no clear. A zero flag a counter stands for the value 0 instead, so
  // a clear never needs the load path that another counter of the same kind uses in that cycle.
  logic [15:0] frame_count [6][32];
  logic        frame_zero [6][32];
  logic [15:0] overrun_count [16];
  logic        overrun_zero [16];
  logic [15:0] align_count [2];
  logic        align_zero [2];

  logic        taken_hit [6][32];
  logic [4:0]  taken_increment;
  logic [15:0] taken_base;
  logic [15:0] taken_sum;

  logic [31:0] engine_select [ENGINES];
  logic        abort_valid [ENGINES];
  logic        abort_load [ENGINES];
  logic [4:0]  abort_increment [ENGINES];
  logic        length_valid [ENGINES];
  logic        length_load [ENGINES];
  logic [4:0]  length_increment [ENGINES];

  logic        buffer_load;

  function automatic logic [15:0] saturated(input logic [15:0] value, input logic [4:0] increment);
    logic [16:0] sum;
    sum = {1'b0, value} + {12'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // EVENT REGISTERS
  // Every source is registered here first, because the engines and the taps sit far from the port and
  // the clk_1g and clk_d2 sources have a 1 ns window into clk_d4
  always_ff @(posedge clk_d4) begin
    if (reset_d4) begin
      taken_q <= 1'b0;
      drop_length_q <= '0;
      drop_abort_q <= '0;
      buffer_drop_q <= 1'b0;
      overrun_q <= '0;
      align_loss_q <= '0;
    end else begin
      taken_q <= taken_valid;
      drop_length_q <= drop_length;
      drop_abort_q <= drop_abort;
      buffer_drop_q <= buffer_drop_strobe;
      overrun_q <= overrun_increment;
      align_loss_q <= align_loss_strobe;
    end
  end

  always_ff @(posedge clk_d4) begin
    taken_channel_q <= taken_channel;
    taken_status_q <= taken_status;
    drop_channel_q <= drop_channel;
    buffer_drop_channel_q <= buffer_drop_channel;
  end

  // SOURCE MERGING
  // Each source counts for one channel a cycle. The egress word comes first, then the engines in order,
  // then the queue manager. Sources that name the same counter in one cycle are added into the increment
  // of the first of them, and the later ones leave it alone.
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      for (int c = 0; c < 32; c++) begin
        taken_hit[k][c] = taken_q && taken_status_q == 3'(k) && taken_channel_q == 5'(c);
      end
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_source
    assign engine_select[e] = 32'd1 << drop_channel_q[5*e +: 5];
    assign abort_valid[e] = drop_abort_q[2*e +: 2] != 2'd0;
    assign length_valid[e] = drop_length_q[3*e +: 3] != 3'd0;
  end

  always_comb begin
    taken_increment = 5'd1;
    for (int e = 0; e < ENGINES; e++) begin
      if (drop_channel_q[5*e +: 5] == taken_channel_q) begin
        if (taken_status_q == STATUS_ABORT) begin
          taken_increment = taken_increment + {3'd0, drop_abort_q[2*e +: 2]};
        end
        if (taken_status_q == STATUS_LENGTH) begin
          taken_increment = taken_increment + {2'd0, drop_length_q[3*e +: 3]};
        end
      end
    end
    if (buffer_drop_q && taken_status_q == STATUS_BUFFER && buffer_drop_channel_q == taken_channel_q) begin
      taken_increment = taken_increment + 5'd1;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_merge
    always_comb begin
      abort_load[e] = abort_valid[e] && !(taken_q && taken_status_q == STATUS_ABORT
                                          && taken_channel_q == drop_channel_q[5*e +: 5]);
      length_load[e] = length_valid[e] && !(taken_q && taken_status_q == STATUS_LENGTH
                                            && taken_channel_q == drop_channel_q[5*e +: 5]);
      abort_increment[e] = {3'd0, drop_abort_q[2*e +: 2]};
      length_increment[e] = {2'd0, drop_length_q[3*e +: 3]};
      for (int other = 0; other < ENGINES; other++) begin
        if (drop_channel_q[5*other +: 5] == drop_channel_q[5*e +: 5]) begin
          if (other < e && abort_valid[other]) begin
            abort_load[e] = 1'b0;
          end
          if (other < e && length_valid[other]) begin
            length_load[e] = 1'b0;
          end
          if (other > e) begin
            abort_increment[e] = abort_increment[e] + {3'd0, drop_abort_q[2*other +: 2]};
            length_increment[e] = length_increment[e] + {2'd0, drop_length_q[3*other +: 3]};
          end
        end
      end
    end
  end

  assign buffer_load = buffer_drop_q && !(taken_q && taken_status_q == STATUS_BUFFER
                                          && taken_channel_q == buffer_drop_channel_q);

  // EGRESS ADDER
  // GOOD, FCS_ERRORS and LOST are counted only by the egress and always by one, so they share one
  // adder whose sum goes to the 96 counters of these kinds.
  always_comb begin
    taken_base = '0;
    for (int k = 0; k < 6; k++) begin
      for (int c = 0; c < 32; c++) begin
        if (k != ABORT && k != LENGTH && k != BUFFER && taken_hit[k][c] && !frame_zero[k][c]) begin
          taken_base = taken_base | frame_count[k][c];
        end
      end
    end
  end

  assign taken_sum = saturated(taken_base, 5'd1);

  // FRAME COUNTERS
  // ABORTS, LENGTH and BUFFER can be counted by several sources in one cycle. Each of these counters
  // adds its own increment, so no multiplexer carries their values to a shared adder and back.
  for (genvar k = 0; k < 6; k++) begin : g_kind
    for (genvar c = 0; c < 32; c++) begin : g_channel
      logic        load;
      logic        clear;
      logic        counter_clock;
      logic [15:0] next;
      logic [15:0] count;

      if (k == ABORT || k == LENGTH || k == BUFFER) begin : g_own_adder
        logic [4:0] increment;

        always_comb begin
          load = taken_hit[k][c];
          increment = taken_hit[k][c] ? taken_increment : 5'd0;
          for (int e = 0; e < ENGINES; e++) begin
            if (k == ABORT && abort_load[e] && engine_select[e][c]) begin
              load = 1'b1;
              increment = increment | abort_increment[e];
            end
            if (k == LENGTH && length_load[e] && engine_select[e][c]) begin
              load = 1'b1;
              increment = increment | length_increment[e];
            end
          end
          if (k == BUFFER && buffer_load && buffer_drop_channel_q == 5'(c)) begin
            load = 1'b1;
            increment = increment | 5'd1;
          end
        end

        assign next = saturated(frame_zero[k][c] ? 16'd0 : count, increment);
      end else begin : g_shared_adder
        assign load = taken_hit[k][c];
        assign next = taken_sum;
      end

      assign clear = clear_frame && address[7:3] == 5'(c) && address[2:0] == 3'(k);

      mcp_clock_gate u_gate (
        .clk         (clk_d4),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (counter_clock)
      );

      always_ff @(posedge counter_clock) begin
        count <= next;
      end

      assign frame_count[k][c] = count;

      // A clear wins over a count at the same edge
      always_ff @(posedge clk_d4) begin
        if (reset_d4 || clear) begin
          frame_zero[k][c] <= 1'b1;
        end else if (load) begin
          frame_zero[k][c] <= 1'b0;
        end
      end
    end
  end

  // OVERRUN AND ALIGNMENT-LOSS COUNTERS
  // Every instance and framer can count in the same cycle, so these keep an adder each
  for (genvar n = 0; n < 16; n++) begin : g_overrun
    logic        load;
    logic        clear;
    logic        counter_clock;
    logic [15:0] count;

    assign load = overrun_q[3*n +: 3] != 3'd0;
    assign clear = clear_other && !address[4] && address[3:0] == 4'(n);

    mcp_clock_gate u_gate (
      .clk         (clk_d4),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      count <= saturated(overrun_zero[n] ? 16'd0 : count, {2'd0, overrun_q[3*n +: 3]});
    end

    assign overrun_count[n] = count;

    always_ff @(posedge clk_d4) begin
      if (reset_d4 || clear) begin
        overrun_zero[n] <= 1'b1;
      end else if (load) begin
        overrun_zero[n] <= 1'b0;
      end
    end
  end

  for (genvar f = 0; f < 2; f++) begin : g_align
    logic        clear;
    logic        counter_clock;
    logic [15:0] count;

    assign clear = clear_other && address[4] && address[0] == 1'(f);

    mcp_clock_gate u_gate (
      .clk         (clk_d4),
      .enable      (align_loss_q[f]),
      .test_enable (test_enable),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      count <= saturated(align_zero[f] ? 16'd0 : count, 5'd1);
    end

    assign align_count[f] = count;

    always_ff @(posedge clk_d4) begin
      if (reset_d4 || clear) begin
        align_zero[f] <= 1'b1;
      end else if (align_loss_q[f]) begin
        align_zero[f] <= 1'b0;
      end
    end
  end

  // READ
  // An AND-OR over decoded addresses, which maps smaller than a multiplexer tree
  always_comb begin
    read_data = '0;
    for (int k = 0; k < 6; k++) begin
      for (int c = 0; c < 32; c++) begin
        if (!address[9] && address[2:0] == 3'(k) && address[7:3] == 5'(c) && !frame_zero[k][c]) begin
          read_data = read_data | frame_count[k][c];
        end
      end
    end
    for (int f = 0; f < 2; f++) begin
      if (address[9] && address[4] && address[0] == 1'(f) && !align_zero[f]) begin
        read_data = read_data | align_count[f];
      end
    end
    for (int n = 0; n < 16; n++) begin
      if (address[9] && !address[4] && address[3:0] == 4'(n) && !overrun_zero[n]) begin
        read_data = read_data | overrun_count[n];
      end
    end
  end

endmodule
