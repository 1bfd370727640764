// Byte order network: forms each channel's words from an aligned row and steers them to the engines.
module mcp_byte_order #(
  parameter int ENGINES = 2
) (
  input  logic                   clk_d2,
  input  logic                   reset_d2,
  input  logic                   reset_align,
  input  logic                   row_valid,
  input  logic                   row_framer,
  input  logic [255:0]           row_bytes,
  input  logic [31:0]            row_slot_valid,
  output logic                   row_ready,
  input  logic                   lost_valid,
  input  logic [1:0]             lost_framer,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1023:0]          config_slots,          // channel and enable fields only
  input  logic [255:0]           config_channels,       // enable, fcs32 and engine fields only
  // verilator lint_on UNUSEDSIGNAL
  input  logic [ENGINES-1:0]     engine_empty,          // feed queue, pipeline and queue input hold no word
  output logic [ENGINES-1:0]     word_valid,
  output logic [64*ENGINES-1:0]  word_data,
  output logic [4*ENGINES-1:0]   word_count,
  output logic [5*ENGINES-1:0]   word_channel,
  output logic [ENGINES-1:0]     word_lost,
  output logic [ENGINES-1:0]     word_fcs32,
  input  logic [ENGINES-1:0]     word_ready
);

  localparam int ENGINE_BITS = (ENGINES > 2) ? 2 : 1;  // bits of an engine number

  logic [1:0]             lost_pending;
  logic [31:0]            disable_pending;
  logic                   disable_any;
  logic [31:0]            enable_seen;
  logic [31:0][ENGINE_BITS-1:0] engine_used;
  logic [31:0]            draining;              // lost word of a disable not yet through its engine

  logic [31:0]            channel_enable;
  logic [31:0]            channel_fcs32;
  logic [31:0][1:0]       channel_engine;
  logic [31:0]            disable_event;
  logic [31:0]            disable_next;
  logic [ENGINES-1:0]     engine_clear;
  logic [31:0]            drained;
  logic [31:0]            moved;
  logic                   move_wait;

  logic [ENGINES-1:0]     engine_done;
  logic [ENGINES-1:0]     emit_idle;
  logic                   free;
  logic                   take_lost0;
  logic                   take_lost1;
  logic                   take_disable;
  logic                   take_row;
  logic                   load;
  logic                   source_framer;
  logic                   source_lost;
  logic                   source_disable;
  logic                   source_row;
  logic [31:0]            source_enable;
  logic [159:0]           source_channel;
  logic [31:0]            present_slot;
  logic [31:0]            present;
  logic [127:0]           channel_low;           // slot k in bits 4k+3:4k
  logic [255:0]           channel_high;          // slot k in bits 8k+7:8k
  logic [32*ENGINES-1:0]  load_channels;

  logic [255:0]           slot_bytes;
  logic [31:0]            slot_valid;
  logic [159:0]           slot_channel;
  logic [31:0]            row_fcs32;             // FCS type of each channel as the row was taken
  logic                   row_lost;

  // CHANNEL REGISTERS
  // An engine field beyond the last engine acts as engine 0.
  always_comb begin
    for (int c = 0; c < 32; c++) begin
      channel_enable[c] = config_channels[8*c];
      channel_fcs32[c] = config_channels[8*c+1];
      channel_engine[c] = (int'(config_channels[8*c+4 +: 2]) < ENGINES) ? config_channels[8*c+4 +: 2] : 2'd0;
    end
  end

  // DISABLED CHANNELS
  // The engine is kept from the time the channel was enabled, so the lost word of a disable goes
  // to the old engine even when the same write moved the channel. It stays kept until that word
  // has been sent and the old engine has emptied behind it.
  // The engines keep their open frames through an alignment reset, so this record resets with rst_n
  // alone. A disable during that reset waits for its release, and a lost word that the reset clears
  // from the emitters or the feed queues before its engine has emptied is sent again.
  assign disable_event = enable_seen & ~channel_enable;
  assign disable_next = (take_disable ? 32'd0 : disable_pending) | disable_event | ({32{reset_align}} & draining);

  assign engine_clear = emit_idle & engine_empty;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      drained[c] = engine_clear[engine_used[c]];
      moved[c] = channel_enable[c] & (ENGINE_BITS'(channel_engine[c]) != engine_used[c]);
    end
  end

  always_ff @(posedge clk_d2) begin
    if (reset_d2) begin
      enable_seen <= '0;
      disable_pending <= '0;
      disable_any <= 1'b0;
      draining <= '0;
      engine_used <= '0;
    end else begin
      enable_seen <= channel_enable;
      disable_pending <= disable_next;
      disable_any <= |disable_next;
      draining <= disable_event | (draining & (disable_pending | ~drained | {32{reset_align}}));
      for (int c = 0; c < 32; c++) begin
        if (channel_enable[c] & ~disable_pending[c] & ~draining[c]) begin
          engine_used[c] <= ENGINE_BITS'(channel_engine[c]);
        end
      end
    end
  end

  // MOVED CHANNELS
  // Both engines write one queue state a channel, so a channel enabled on a new engine gets no
  // words there until its old engine has passed the lost word of the disable to the queue manager.
  // Rows wait meanwhile, so the old engine empties. Lost words still go, because the new engine's
  // context of the channel is in hunt and gives no record for them.
  assign move_wait = |(draining & moved);

  // LOST EVENTS
  always_ff @(posedge clk_d2) begin
    if (reset_align) begin
      lost_pending <= '0;
    end else begin
      lost_pending[0] <= (lost_pending[0] & ~take_lost0) | (lost_valid & lost_framer[0]);
      lost_pending[1] <= (lost_pending[1] & ~take_lost1) | (lost_valid & lost_framer[1]);
    end
  end

  // ROW SOURCE
  // Lost words of a framer go ahead of its next row, then the lost words of disabled channels,
  // then rows. The input register is loaded when every engine sends its last word of the row.
  assign free = &engine_done;
  assign take_lost0 = free & lost_pending[0];
  assign take_lost1 = free & ~lost_pending[0] & lost_pending[1];
  assign take_disable = free & source_disable & ~reset_align;
  assign row_ready = free & source_row & ~reset_align;
  assign take_row = row_ready & row_valid;
  assign load = take_lost0 | take_lost1 | take_disable | take_row;

  // The source is chosen from flops alone, so that the late engine handshake only gates the load
  assign source_lost = |lost_pending;
  assign source_disable = ~source_lost & disable_any;
  assign source_row = ~source_lost & ~disable_any & ~move_wait;
  assign source_framer = lost_pending[0] ? 1'b0 : (lost_pending[1] ? 1'b1 : row_framer);

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      source_enable[k] = config_slots[16*(32*int'(source_framer) + k) + 7];
      source_channel[5*k +: 5] = config_slots[16*(32*int'(source_framer) + k) +: 5];
      present_slot[k] = source_enable[k] & (source_lost | row_slot_valid[k]);
    end
  end

  // CHANNELS PRESENT IN THE ROW
  // The slot channel is decoded in two parts, so each of the 1024 slot and channel pairs costs
  // one gate.
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      for (int q = 0; q < 4; q++) begin
        channel_low[4*k+q] = present_slot[k] & (source_channel[5*k +: 2] == 2'(q));
      end
      for (int r = 0; r < 8; r++) begin
        channel_high[8*k+r] = source_channel[5*k+2 +: 3] == 3'(r);
      end
    end
    present = '0;
    for (int c = 0; c < 32; c++) begin
      for (int k = 0; k < 32; k++) begin
        present[c] = present[c] | (channel_low[4*k+c%4] & channel_high[8*k+c/4]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int c = 0; c < 32; c++) begin
        if (source_disable) begin
          load_channels[32*e+c] = disable_pending[c] & (int'(engine_used[c]) == e);
        end else begin
          load_channels[32*e+c] = present[c] & channel_enable[c] & (int'(channel_engine[c]) == e);
        end
      end
    end
  end

  // NETWORK INPUT REGISTER
  always_ff @(posedge clk_d2) begin
    if (reset_align) begin
      slot_valid <= '0;
      row_lost <= 1'b0;
    end else if (load) begin
      slot_valid <= row_slot_valid & source_enable & {32{source_row}};
      row_lost <= ~source_row;
    end
  end

  always_ff @(posedge clk_d2) begin
    if (load) begin
      slot_bytes <= row_bytes;
      slot_channel <= source_channel;
      row_fcs32 <= channel_fcs32;
    end
  end

  // EMITTERS
  for (genvar e = 0; e < ENGINES; e++) begin : g_emit
    mcp_order_emit u_emit (
      .clk_d2        (clk_d2),
      .reset_align   (reset_align),
      .slot_bytes    (slot_bytes),
      .slot_valid    (slot_valid),
      .slot_channel  (slot_channel),
      .load_fcs32    (channel_fcs32),
      .row_fcs32     (row_fcs32),
      .row_lost      (row_lost),
      .load          (load),
      .load_channels (load_channels[32*e +: 32]),
      .done          (engine_done[e]),
      .idle          (emit_idle[e]),
      .word_valid    (word_valid[e]),
      .word_data     (word_data[64*e +: 64]),
      .word_count    (word_count[4*e +: 4]),
      .word_channel  (word_channel[5*e +: 5]),
      .word_lost     (word_lost[e]),
      .word_fcs32    (word_fcs32[e]),
      .word_ready    (word_ready[e])
    );
  end

endmodule
