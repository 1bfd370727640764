// Bit classification and zero-bit deletion of one engine word, independent of the channel context.
module mcp_delineator_destuff (
  input  logic [63:0] data,
  input  logic [3:0]  count,
  output logic [63:0] body_coded,      // kept bits after the first zero, compacted, zero under a flag mark
  output logic [63:0] body_mark,       // a flag or an abort follows this kept bit
  output logic [6:0]  body_count,
  output logic [2:0]  lead_ones,       // saturated at 7
  output logic        has_zero,
  output logic [2:0]  end_ones,        // saturated at 7
  output logic        end_zero_kept,   // the last zero is a kept data zero
  output logic        end_zero_first   // the last zero is also the first one
);

  function automatic logic [63:0] prefix_or(input logic [63:0] value);
    logic [63:0] result;
    result = value;
    for (int step = 1; step < 64; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  function automatic logic [63:0] suffix_or(input logic [63:0] value);
    logic [63:0] result;
    result = value;
    for (int step = 1; step < 64; step = step * 2) begin
      result = result | (result >> step);
    end
    return result;
  endfunction

  // VALID BITS
  logic [63:0] valid;
  logic [63:0] ones;
  logic [63:0] zeros;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      valid[i] = (count > 4'(i / 8));
    end
  end

  assign ones = data & valid;
  assign zeros = ~data & valid;

  // ONES RUNS
  // run[k][i] is set when bits i-k .. i are all ones
  logic [63:0] run [7];

  always_comb begin
    run[0] = ones;
    for (int k = 1; k < 7; k++) begin
      run[k] = run[k-1] & (ones << k);
    end
  end

  // CLASSIFICATION
  // Bits after the first zero never depend on the ones carried in from the previous word.
  logic [63:0] body;
  logic [63:0] kept;
  logic [63:0] flag;
  logic [63:0] abort;
  logic [63:0] mark;
  logic [63:0] coded;

  assign body = valid & (prefix_or(zeros) << 1);
  assign kept = body & ((ones & ~run[5]) | (zeros & ~(run[4] << 1)));
  assign flag = zeros & (run[5] << 1) & (zeros << 7);
  assign abort = run[6] & (zeros << 7);

  // An event is tied to the fifth one of its run, which is always kept. That bit is a one, so its
  // data bit carries the event type instead, zero for a flag and one for an abort.
  assign mark = (flag | abort) >> 2;
  assign coded = ones & ~(flag >> 2);

  // BYTE COMPACTION
  logic [7:0] lane_data [8];
  logic [7:0] lane_mark [8];
  logic [3:0] lane_count [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [7:0] keep;
    logic [2:0] shift [8];
    logic [7:0] stage_valid [4];
    logic [7:0] stage_data [4];
    logic [7:0] stage_mark [4];
    logic [2:0] stage_shift [4][8];

    assign keep = kept[8*lane +: 8];

    always_comb begin
      shift[0] = 3'd0;
      for (int j = 1; j < 8; j++) begin
        shift[j] = shift[j-1] + 3'(!keep[j-1]);
      end
    end

    // Elements move down by their count of dropped bits, one power of two a step, without collisions
    always_comb begin
      stage_valid[0] = keep;
      stage_data[0] = coded[8*lane +: 8] & keep;
      stage_mark[0] = mark[8*lane +: 8] & keep;
      for (int j = 0; j < 8; j++) begin
        stage_shift[0][j] = shift[j];
      end
      for (int s = 0; s < 3; s++) begin
        for (int j = 0; j < 8; j++) begin
          logic move_in;
          logic stay;
          move_in = (j + (1 << s) < 8) && stage_valid[s][(j + (1 << s)) % 8]
                    && stage_shift[s][(j + (1 << s)) % 8][s];
          stay = stage_valid[s][j] && !stage_shift[s][j][s];
          stage_valid[s+1][j] = move_in || stay;
          stage_data[s+1][j] = move_in ? stage_data[s][(j + (1 << s)) % 8] : (stay && stage_data[s][j]);
          stage_mark[s+1][j] = move_in ? stage_mark[s][(j + (1 << s)) % 8] : (stay && stage_mark[s][j]);
          stage_shift[s+1][j] = move_in ? stage_shift[s][(j + (1 << s)) % 8] : (stay ? stage_shift[s][j] : 3'd0);
        end
      end
    end

    assign lane_data[lane] = stage_data[3];
    assign lane_mark[lane] = stage_mark[3];
    assign lane_count[lane] = 4'd8 - 4'(shift[7]) - 4'(!keep[7]);
  end

  // MERGE TREE
  logic [15:0] pair_data [4];
  logic [15:0] pair_mark [4];
  logic [4:0]  pair_count [4];
  logic [31:0] quad_data [2];
  logic [31:0] quad_mark [2];
  logic [5:0]  quad_count [2];

  for (genvar p = 0; p < 4; p++) begin : g_pair
    assign pair_data[p] = {8'd0, lane_data[2*p]} | ({8'd0, lane_data[2*p+1]} << lane_count[2*p]);
    assign pair_mark[p] = {8'd0, lane_mark[2*p]} | ({8'd0, lane_mark[2*p+1]} << lane_count[2*p]);
    assign pair_count[p] = 5'(lane_count[2*p]) + 5'(lane_count[2*p+1]);
  end

  for (genvar q = 0; q < 2; q++) begin : g_quad
    assign quad_data[q] = {16'd0, pair_data[2*q]} | ({16'd0, pair_data[2*q+1]} << pair_count[2*q]);
    assign quad_mark[q] = {16'd0, pair_mark[2*q]} | ({16'd0, pair_mark[2*q+1]} << pair_count[2*q]);
    assign quad_count[q] = 6'(pair_count[2*q]) + 6'(pair_count[2*q+1]);
  end

  assign body_coded = {32'd0, quad_data[0]} | ({32'd0, quad_data[1]} << quad_count[0]);
  assign body_mark = {32'd0, quad_mark[0]} | ({32'd0, quad_mark[1]} << quad_count[0]);
  assign body_count = 7'(quad_count[0]) + 7'(quad_count[1]);

  // WORD ENDS
  logic [6:0]  end_run;
  logic [63:0] last_zero;

  always_comb begin
    lead_ones = 3'd0;
    for (int k = 0; k < 7; k++) begin
      if (run[k][k]) begin
        lead_ones = 3'(k + 1);
      end
    end
  end

  always_comb begin
    end_run = 7'd0;
    for (int c = 1; c <= 8; c++) begin
      for (int k = 0; k < 7; k++) begin
        if (count == 4'(c)) begin
          end_run[k] = run[k][8*c-1];
        end
      end
    end
    end_ones = 3'd0;
    for (int k = 0; k < 7; k++) begin
      if (end_run[k]) begin
        end_ones = 3'(k + 1);
      end
    end
  end

  assign has_zero = |zeros;
  assign last_zero = zeros & ~(suffix_or(zeros) >> 1);
  assign end_zero_kept = |(last_zero & kept);
  assign end_zero_first = |(last_zero & ~body);

endmodule
