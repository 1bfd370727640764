// Frame, overrun and alignment-loss counters of the register map, 16 bits and saturating.
module mcp_mgmt_counters #(
  parameter int ENGINES = 2
) (
  input  logic                 clk_d4,
  input  logic                 reset_d4,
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

  logic [15:0] frame_count [32][6];
  logic [15:0] overrun_count [16];
  logic [15:0] align_count [2];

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

  // FRAME COUNTERS
  // Aborts and short frames also come from the engines, and buffer drops from the queue manager, so
  // one cycle can bring several counts to one counter
  for (genvar c = 0; c < 32; c++) begin : g_channel
    for (genvar k = 0; k < 6; k++) begin : g_kind
      logic [4:0] increment;
      logic       clear;

      always_comb begin
        increment = {4'd0, taken_q && taken_channel_q == 5'(c) && taken_status_q == 3'(k)};
        for (int e = 0; e < ENGINES; e++) begin
          if (k == int'(STATUS_ABORT) && drop_channel_q[5*e +: 5] == 5'(c)) begin
            increment = increment + {3'd0, drop_abort_q[2*e +: 2]};
          end
          if (k == int'(STATUS_LENGTH) && drop_channel_q[5*e +: 5] == 5'(c)) begin
            increment = increment + {2'd0, drop_length_q[3*e +: 3]};
          end
        end
        if (k == int'(STATUS_BUFFER) && buffer_drop_q && buffer_drop_channel_q == 5'(c)) begin
          increment = increment + 5'd1;
        end
      end

      assign clear = clear_frame && address[7:3] == 5'(c) && address[2:0] == 3'(k);

      always_ff @(posedge clk_d4) begin
        if (reset_d4 || clear) begin
          frame_count[c][k] <= '0;
        end else begin
          frame_count[c][k] <= saturated(frame_count[c][k], increment);
        end
      end
    end
  end

  // OVERRUN AND ALIGNMENT-LOSS COUNTERS
  for (genvar n = 0; n < 16; n++) begin : g_overrun
    always_ff @(posedge clk_d4) begin
      if (reset_d4 || (clear_other && !address[4] && address[3:0] == 4'(n))) begin
        overrun_count[n] <= '0;
      end else begin
        overrun_count[n] <= saturated(overrun_count[n], {2'd0, overrun_q[3*n +: 3]});
      end
    end
  end

  for (genvar f = 0; f < 2; f++) begin : g_align
    always_ff @(posedge clk_d4) begin
      if (reset_d4 || (clear_other && address[4] && address[0] == 1'(f))) begin
        align_count[f] <= '0;
      end else begin
        align_count[f] <= saturated(align_count[f], {4'd0, align_loss_q[f]});
      end
    end
  end

  // READ
  always_comb begin
    if (!address[9]) begin
      read_data = (address[2:0] < 3'd6) ? frame_count[address[7:3]][address[2:0]] : 16'd0;
    end else if (address[4]) begin
      read_data = align_count[address[0]];
    end else begin
      read_data = overrun_count[address[3:0]];
    end
  end

endmodule
