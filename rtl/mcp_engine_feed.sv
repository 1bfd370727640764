// Feed queue of one engine, written at clk_d2 and read at clk_d4, that merges short words of a channel.
module mcp_engine_feed (
  input  logic        clk_d2,
  input  logic        feed_clear_d2,
  input  logic        feed_drop,
  input  logic        clk_d4,
  input  logic        feed_clear_d4,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [3:0]  word_count,
  input  logic [4:0]  word_channel,
  input  logic        word_lost,
  input  logic        word_fcs32,
  output logic        word_ready,
  output logic        queue_empty,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [3:0]  head_count,
  output logic [4:0]  head_channel,
  output logic        head_lost,
  output logic        head_fcs32,
  input  logic        head_take
);

  // Pointers carry a wrap bit. The write pointer and the entries are clk_d2 flops that the
  // reader uses directly, and the read pointer is a clk_d4 flop that the writer uses directly.
  // Both are ordinary synchronous paths with a 2 ns window.
  logic [3:0]       write_pointer;             // clk_d2
  logic [3:0]       read_pointer;              // clk_d4

  logic [7:0][63:0] entry_data;
  logic [7:0][3:0]  entry_count;
  logic [7:0][4:0]  entry_channel;
  logic [7:0]       entry_lost;
  logic [7:0]       entry_fcs32;

  logic [3:0]       used;
  logic             full;
  logic             store;
  logic [7:0]       candidate;
  logic [7:0]       ordered;
  logic [2:0]       newest_position;
  logic             found;
  logic [2:0]       target;
  logic [3:0]       target_count;
  logic             target_lost;
  logic [4:0]       merged_count;
  logic             merge;
  logic [2:0]       shift;
  logic [63:0]      write_bus;
  logic [7:0]       append_entry;
  logic [7:0]       write_entry;

  // WRITER VIEW
  // The reader takes at most one word a clk_d4 edge and the writer sees the read pointer from
  // before that edge, so a word with another word ahead of it can't be read at the edge that
  // merges into it.
  assign used = write_pointer - read_pointer;
  assign full = used[3];
  assign queue_empty = (used == 4'd0);
  assign word_ready = feed_drop | ~full;
  assign store = word_valid & ~full & ~feed_drop & ~feed_clear_d2;

  // MERGE TARGET
  // Entries are taken in queue order from the head. Position 0 (the head) is never a target.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      candidate[i] = entry_channel[i] == word_channel;
    end
    for (int p = 0; p < 8; p++) begin
      ordered[p] = candidate[3'(read_pointer[2:0] + 3'(p))] & (4'(p) < used) & (p != 0);
    end
    found = 1'b0;
    newest_position = '0;
    for (int p = 7; p >= 1; p--) begin
      if (ordered[p] & ~found) begin
        newest_position = 3'(p);
        found = 1'b1;
      end
    end
  end

  assign target = read_pointer[2:0] + newest_position;
  assign target_count = entry_count[target];
  assign target_lost = entry_lost[target];
  assign merged_count = 5'(target_count) + 5'(word_count);
  assign merge = found & ~target_lost & ~word_lost & (word_count != 4'd0) & (merged_count <= 5'd8);

  // ENTRY WRITE
  // One data bus serves both cases: the word itself for an append, or the word moved behind the
  // target's bytes for a merge. The target's unused bytes are zero, so it is ORed in.
  assign shift = merge ? target_count[2:0] : 3'd0;
  assign write_bus = word_data << {shift, 3'b000};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      append_entry[i] = store & ~merge & (write_pointer[2:0] == 3'(i));
      write_entry[i] = store & (merge ? (target == 3'(i)) : (write_pointer[2:0] == 3'(i)));
    end
  end

  always_ff @(posedge clk_d2) begin
    if (feed_clear_d2) begin
      write_pointer <= '0;
    end else if (store & ~merge) begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  always_ff @(posedge clk_d2) begin
    if (feed_clear_d2) begin
      entry_count <= '0;
      entry_channel <= '0;
      entry_lost <= '0;
      entry_fcs32 <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (write_entry[i]) begin
          entry_count[i] <= merge ? merged_count[3:0] : word_count;
        end
        if (append_entry[i]) begin
          entry_channel[i] <= word_channel;
          entry_lost[i] <= word_lost;
          entry_fcs32[i] <= word_fcs32;
        end
      end
    end
  end

  always_ff @(posedge clk_d2) begin
    for (int i = 0; i < 8; i++) begin
      entry_data[i] <= (entry_data[i] & {64{~append_entry[i]}}) | (write_bus & {64{write_entry[i]}});
    end
  end

  // READ SIDE
  assign head_valid = (write_pointer != read_pointer) & ~feed_clear_d4;
  assign head_data = entry_data[read_pointer[2:0]];
  assign head_count = entry_count[read_pointer[2:0]];
  assign head_channel = entry_channel[read_pointer[2:0]];
  assign head_lost = entry_lost[read_pointer[2:0]];
  assign head_fcs32 = entry_fcs32[read_pointer[2:0]];

  always_ff @(posedge clk_d4) begin
    if (feed_clear_d4) begin
      read_pointer <= '0;
    end else if (head_take & head_valid) begin
      read_pointer <= read_pointer + 4'd1;
    end
  end

endmodule
