// Word emitter of one engine: walks the row's channels in ascending order and gathers their bytes.
module mcp_order_emit (
  input  logic         clk_d2,
  input  logic         reset_align,
  input  logic [255:0] slot_bytes,
  input  logic [31:0]  slot_valid,
  input  logic [159:0] slot_channel,
  input  logic [31:0]  load_fcs32,
  input  logic [31:0]  row_fcs32,
  input  logic         row_lost,
  input  logic         load,
  input  logic [31:0]  load_channels,
  output logic         done,
  output logic         idle,
  output logic         word_valid,
  output logic [63:0]  word_data,
  output logic [3:0]   word_count,
  output logic [4:0]   word_channel,
  output logic         word_lost,
  output logic         word_fcs32,
  input  logic         word_ready
);

  logic        busy;
  logic [4:0]  channel;
  logic        fcs32;                      // FCS type of the current channel
  logic [1:0]  word;
  logic [31:1] rest;                         // channels of the row after the current one, never channel 0
  logic        rest_any;

  logic [31:0] match;
  logic [7:0][2:0] group_count;
  logic [31:0][1:0] local_rank;
  logic [7:0][4:0] group_base;
  logic [31:0][4:0] rank;
  logic [5:0]  total;
  logic [4:0]  pair01;
  logic [4:0]  pair23;
  logic [4:0]  pair45;
  logic [4:0]  pair67;
  logic [5:0]  quad;

  logic        more_words;
  logic        last_word;
  logic [5:0]  word_base;
  logic [5:0]  remaining;
  logic [255:0] lane_select;               // slot k in bits 8k+7:8k
  logic [63:0] lanes;
  logic        advance;

  logic [31:0] load_first;
  logic [4:0]  load_index;
  logic [31:0] load_rest;
  logic [31:0] rest_first;
  logic [4:0]  rest_index;
  logic [31:0] rest_next;

  // LOWEST CHANNEL OF A SET
  function automatic logic [31:0] lowest(input logic [31:0] set);
    logic [31:0] below;
    below[0] = 1'b0;
    for (int c = 1; c < 32; c++) begin
      below[c] = below[c-1] | set[c-1];
    end
    return set & ~below;
  endfunction

  function automatic logic [4:0] index_of(input logic [31:0] one_hot);
    logic [4:0] result;
    result = '0;
    for (int c = 0; c < 32; c++) begin
      result = result | (one_hot[c] ? 5'(c) : 5'd0);
    end
    return result;
  endfunction

  // SLOTS OF THE CURRENT CHANNEL
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      match[k] = slot_valid[k] & (slot_channel[5*k +: 5] == channel);
    end
  end

  // RANK OF EACH SLOT IN THE CHANNEL
  // Counts are formed per instance of four slots, then as a prefix over the eight instances,
  // which keeps the adder depth at three levels.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      local_rank[4*i] = 2'd0;
      local_rank[4*i+1] = {1'b0, match[4*i]};
      local_rank[4*i+2] = {1'b0, match[4*i]} + {1'b0, match[4*i+1]};
      local_rank[4*i+3] = {1'b0, match[4*i]} + {1'b0, match[4*i+1]} + {1'b0, match[4*i+2]};
      group_count[i] = {1'b0, local_rank[4*i+3]} + {2'b0, match[4*i+3]};
    end

    pair01 = 5'(group_count[0]) + 5'(group_count[1]);
    pair23 = 5'(group_count[2]) + 5'(group_count[3]);
    pair45 = 5'(group_count[4]) + 5'(group_count[5]);
    pair67 = 5'(group_count[6]) + 5'(group_count[7]);
    quad = 6'(pair01) + 6'(pair23);

    group_base[0] = 5'd0;
    group_base[1] = 5'(group_count[0]);
    group_base[2] = pair01;
    group_base[3] = pair01 + 5'(group_count[2]);
    group_base[4] = quad[4:0];
    group_base[5] = quad[4:0] + 5'(group_count[4]);
    group_base[6] = quad[4:0] + pair45;
    group_base[7] = quad[4:0] + pair45 + 5'(group_count[6]);
    total = quad + 6'(pair45) + 6'(pair67);

    for (int k = 0; k < 32; k++) begin
      rank[k] = group_base[k/4] + 5'(local_rank[k]);
    end
  end

  // WORD OF THE CHANNEL
  assign word_base = {1'b0, word, 3'b000};
  assign remaining = total - word_base;
  assign more_words = remaining > 6'd8;
  assign last_word = row_lost | ~more_words;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      for (int b = 0; b < 8; b++) begin
        lane_select[8*k+b] = match[k] & (rank[k] == (word_base[4:0] | b[4:0]));
      end
    end
    lanes = '0;
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 32; k++) begin
        if (lane_select[8*k+b]) begin
          lanes[8*b +: 8] = lanes[8*b +: 8] | slot_bytes[8*k +: 8];
        end
      end
    end
  end

  // CHANNEL WALK
  assign advance = busy & (~word_valid | word_ready);
  assign done = ~busy | (advance & last_word & ~rest_any);
  assign idle = ~busy & ~word_valid;

  assign load_first = lowest(load_channels);
  assign load_index = index_of(load_first);
  assign load_rest = load_channels & ~load_first;
  assign rest_first = lowest({rest, 1'b0});
  assign rest_index = index_of(rest_first);
  assign rest_next = {rest, 1'b0} & ~rest_first;

  always_ff @(posedge clk_d2) begin
    if (reset_align) begin
      busy <= 1'b0;
      channel <= '0;
      fcs32 <= 1'b0;
      word <= '0;
      rest <= '0;
      rest_any <= 1'b0;
    end else if (load) begin
      busy <= |load_channels;
      channel <= load_index;
      fcs32 <= |(load_first & load_fcs32);
      word <= '0;
      rest <= load_rest[31:1];
      rest_any <= |load_rest;
    end else if (advance & last_word) begin
      busy <= rest_any;
      channel <= rest_index;
      fcs32 <= |(rest_first & row_fcs32);
      word <= '0;
      rest <= rest_next[31:1];
      rest_any <= |rest_next;
    end else if (advance) begin
      word <= word + 2'd1;
    end
  end

  // EMIT REGISTER
  always_ff @(posedge clk_d2) begin
    if (reset_align) begin
      word_valid <= 1'b0;
      word_count <= '0;
      word_channel <= '0;
      word_lost <= 1'b0;
      word_fcs32 <= 1'b0;
    end else if (~word_valid | word_ready) begin
      word_valid <= busy;
      word_count <= more_words ? 4'd8 : remaining[3:0];
      word_channel <= channel;
      word_lost <= row_lost;
      word_fcs32 <= fcs32;
    end
  end

  always_ff @(posedge clk_d2) begin
    if (~word_valid | word_ready) begin
      word_data <= lanes;
    end
  end

endmodule
