`timescale 1ns/1ps

module mcp_tb;

  // LIMITS OF THE VECTOR FILES
  localparam int BEAT_LINES = 524288;
  localparam int SCRIPT_LINES = 4096;
  localparam int CLOCK_LINES = 4096;
  localparam int FRAME_LINES = 8192;
  localparam int BYTE_LINES = 65536;
  localparam int RESPONSE_DEPTH = 64;
  localparam int SHADOW_DEPTH = 16;
  localparam int RESET_LEAD = 8;
  localparam int NO_CHANNEL = -1;

  // SCRIPT CODES
  localparam int OP_END = 0;
  localparam int OP_COMMAND = 1;
  localparam int OP_WAIT_UNTIL = 2;
  localparam int OP_OUT_READY = 3;
  localparam int OP_QUIESCE = 4;
  localparam int OP_RESET = 5;
  localparam int OP_DIV_SYNC = 6;
  localparam int OP_WAIT_RESPONSES = 7;
  localparam int OP_READY_RANDOM = 8;
  localparam int CHECK_EXACT = 0;
  localparam int CHECK_TALLY = 1;
  localparam int CHECK_CYCLES = 2;

  localparam int MUST = 0;
  localparam int TRUNCATED = 1;
  localparam int OPTIONAL = 2;

  localparam int FLAG_SKIPPED_BUFFER = 1;
  localparam int FLAG_EXPECT_FULL = 2;
  localparam int FLAG_WORKLOAD = 4;
  localparam int FLAG_NARROW = 8;
  localparam int FLAG_ONE_WORD = 16;
  localparam int FLAG_LATENCY = 32;

  localparam logic [3:0] CLOCK_EDGE = 4'd1;
  localparam logic [3:0] CLOCK_ENABLE = 4'd2;
  localparam logic [3:0] CLOCK_RELEASE = 4'd4;
  localparam logic [3:0] CLOCK_NEIGHBOUR = 4'd8;

  // DUT PORTS
  logic clk_1g;
  logic scan_clk;
  logic rst_n;
  logic div_sync;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [1023:0] otu_tap_data;
  logic [7:0] otu_tap_valid;
  logic [15:0] otu_tap_row;
  logic [23:0] otu_tap_slice;
  logic [7:0] otu_tap_mfm;
  logic [255:0] flexo_tap_data;
  logic [7:0] flexo_tap_valid;
  logic [23:0] flexo_tap_frame;
  logic [7:0] flexo_tap_mfm;
  logic [63:0] mgmt_in_data;
  logic mgmt_in_valid;
  logic mgmt_in_ready;
  logic [63:0] mgmt_out_data;
  logic mgmt_out_valid;
  logic mgmt_out_ready;
  logic [5:0] mgmt_out_channel;
  logic mgmt_out_sof;
  logic mgmt_out_eof;
  logic [2:0] mgmt_out_bytes;
  logic [2:0] mgmt_out_status;

  mcp dut (
    .clk_1g(clk_1g),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .div_sync(div_sync),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .otu_tap_data(otu_tap_data),
    .otu_tap_valid(otu_tap_valid),
    .otu_tap_row(otu_tap_row),
    .otu_tap_slice(otu_tap_slice),
    .otu_tap_mfm(otu_tap_mfm),
    .flexo_tap_data(flexo_tap_data),
    .flexo_tap_valid(flexo_tap_valid),
    .flexo_tap_frame(flexo_tap_frame),
    .flexo_tap_mfm(flexo_tap_mfm),
    .mgmt_in_data(mgmt_in_data),
    .mgmt_in_valid(mgmt_in_valid),
    .mgmt_in_ready(mgmt_in_ready),
    .mgmt_out_data(mgmt_out_data),
    .mgmt_out_valid(mgmt_out_valid),
    .mgmt_out_ready(mgmt_out_ready),
    .mgmt_out_channel(mgmt_out_channel),
    .mgmt_out_sof(mgmt_out_sof),
    .mgmt_out_eof(mgmt_out_eof),
    .mgmt_out_bytes(mgmt_out_bytes),
    .mgmt_out_status(mgmt_out_status)
  );

  // VECTORS
  logic [55:0] beat_mem [0:BEAT_LINES-1];
  logic [255:0] script_mem [0:SCRIPT_LINES-1];
  logic [255:0] clock_mem [0:CLOCK_LINES-1];
  logic [127:0] frame_mem [0:FRAME_LINES-1];
  logic [79:0] byte_mem [0:BYTE_LINES-1];
  logic [63:0] meta_mem [0:15];

  string test_name;
  string folder;
  real period_ns;
  longint watchdog;
  int flags;
  longint window_start;
  longint window_end;
  longint clock_cycles;

  // channel numbers of the vectors as the bench uses them
  int channel_label [0:31];

  // channel fed with fill between a flag and an abort that share a zero
  int shared_zero_channel;
  bit shared_zero_armed;
  bit shared_zero_sent;

  // BENCH STATE
  longint cycle;
  int beat_index;
  longint beat_cycle;
  int script_index;
  longint reset_until;
  bit div_sync_pending;
  longint wait_cycle;
  bit finished;
  bit failed;
  logic [63:0] random_state;
  logic [63:0] filler_state;
  int ready_threshold;
  bit ready_level;

  // commands waiting to be offered
  logic [63:0] command_queue [0:RESPONSE_DEPTH-1];
  logic [31:0] command_at [0:RESPONSE_DEPTH-1];
  int command_head;
  int command_tail;
  bit command_accepted;

  // responses expected in command order
  logic [63:0] response_word [0:RESPONSE_DEPTH-1];
  logic [63:0] response_mask [0:RESPONSE_DEPTH-1];
  int response_check [0:RESPONSE_DEPTH-1];
  int response_param [0:RESPONSE_DEPTH-1];
  int response_head;
  int response_tail;
  int response_queued;

  // slot shadow for placing payload bytes
  logic [15:0] slot_shadow [0:63];
  logic [15:0] shadow_value [0:SHADOW_DEPTH-1];
  int shadow_slot [0:SHADOW_DEPTH-1];
  longint shadow_after [0:SHADOW_DEPTH-1];
  bit shadow_used [0:SHADOW_DEPTH-1];

  // frame matching per channel
  int channel_first [0:31];
  int channel_end [0:31];
  int channel_next [0:31];
  bit channel_open [0:31];
  int channel_offset [0:31];
  int tally [0:31][0:7];
  int skipped [0:31];
  int frames_seen;
  int frames_buffer_full;

  // monitor
  logic [79:0] last_outputs;
  logic [77:0] held_word;
  bit held_valid;
  longint word_seen;
  bit zero_check;
  longint zero_from;
  longint judge_from;
  longint cycles_value;
  bit cycles_armed;
  longint cycles_accept;
  int cycles_slot;
  longint quiet_edges;
  longint abandon_at;

  // figures
  longint window_words;
  longint window_bytes;
  longint window_frames;
  longint window_first;
  longint window_last;
  longint frames_first;
  longint frames_last;
  real worst_latency;
  int latency_frames;

  // CLOCKS
  initial begin
    clk_1g = 1'b0;
    scan_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    // the half period is known only at run time
    /* verilator lint_off ZERODLY */
    forever begin
      #(period_ns / 2.0);
      clk_1g = ~clk_1g;
    end
    /* verilator lint_on ZERODLY */
  end

  // HELPERS
  function automatic logic [3:0] clock_code(longint t);
    longint index;
    if (t < 0) begin
      return CLOCK_EDGE | CLOCK_ENABLE;
    end
    index = t;
    if (index >= clock_cycles) begin
      index = clock_cycles - 4 + ((t - clock_cycles) % 4);
    end
    return clock_mem[int'(index / 64)][int'(4 * (index % 64)) +: 4];
  endfunction

  function automatic logic [63:0] next_random(logic [63:0] state);
    logic [63:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  function automatic logic [7:0] byte_at(int index);
    return byte_mem[index / 8][8 * (index % 8) +: 8];
  endfunction

  function automatic int boundary_at(int index);
    return int'(byte_mem[index / 8][64 + 2 * (index % 8) +: 2]);
  endfunction

  function automatic int frame_start(int frame);
    return int'(frame_mem[frame][127:96]);
  endfunction

  function automatic int frame_length(int frame);
    return int'(frame_mem[frame][95:80]);
  endfunction

  function automatic int frame_status(int frame);
    return int'(frame_mem[frame][73:71]);
  endfunction

  function automatic int frame_kind(int frame);
    return int'(frame_mem[frame][70:68]);
  endfunction

  function automatic longint frame_latency(int frame);
    return longint'(frame_mem[frame][63:32]);
  endfunction

  function automatic logic [63:0] relabel(logic [63:0] word);
    logic [63:0] result;
    int address;
    result = word;
    if (word[63:60] != 4'd1 && word[63:60] != 4'd2) begin
      return result;
    end
    address = int'(word[47:32]);
    if (address >= 'h200 && address < 'h220) begin
      result[47:32] = 16'('h200 + channel_label[address - 'h200]);
    end else if (address >= 'h400 && address < 'h500) begin
      result[47:32] = 16'('h400 + 8 * channel_label[(address >> 3) & 31] + (address & 7));
    end else if (address >= 'h100 && address < 'h140) begin
      result[4:0] = 5'(channel_label[int'(word[4:0])]);
    end
    return result;
  endfunction

  task automatic fail(string reason);
    if (!failed) begin
      $display("cycle %0d: %s", cycle, reason);
      $display("BENCH FAIL %s", reason);
    end
    failed = 1'b1;
    $finish;
  endtask

  // FILES
  task automatic load_vectors;
    int channel;
    int frame;
    for (int i = 0; i < 16; i++) begin
      meta_mem[i] = '0;
    end
    for (int i = 0; i < FRAME_LINES; i++) begin
      frame_mem[i] = '1;
    end
    $readmemh({folder, "/meta.hex"}, meta_mem);
    $readmemh({folder, "/beats.hex"}, beat_mem);
    $readmemh({folder, "/script.hex"}, script_mem);
    $readmemh({folder, "/clock.hex"}, clock_mem);
    $readmemh({folder, "/frames.hex"}, frame_mem);
    $readmemh({folder, "/bytes.hex"}, byte_mem);
    watchdog = longint'(meta_mem[0]);
    flags = int'(meta_mem[1]);
    window_start = longint'(meta_mem[2]);
    window_end = longint'(meta_mem[3]);
    clock_cycles = longint'(meta_mem[4]);
    if (watchdog == 0 || clock_cycles < 64) begin
      fail({"no vectors in ", folder});
    end

    // frames are sorted by channel
    for (int c = 0; c < 32; c++) begin
      channel_first[c] = 0;
      channel_end[c] = 0;
    end
    frame = 0;
    while (frame < FRAME_LINES && frame_mem[frame] != '1) begin
      channel = channel_label[int'(frame_mem[frame][79:74])];
      if (channel_end[channel] == 0) begin
        channel_first[channel] = frame;
      end
      channel_end[channel] = frame + 1;
      frame++;
    end
  endtask

  // MATCHING
  function automatic bit word_matches(int frame, int offset, logic [63:0] data, int count);
    int start;
    int length;
    start = frame_start(frame);
    length = frame_length(frame);
    if (offset + count > length) begin
      return 1'b0;
    end
    for (int k = 0; k < count; k++) begin
      if (byte_at(start + offset + k) != data[8 * k +: 8]) begin
        return 1'b0;
      end
    end
    for (int k = 0; k < count - 1; k++) begin
      if (boundary_at(start + offset + k) == 2) begin
        return 1'b0;
      end
    end
    if (offset + count < length && boundary_at(start + offset + count - 1) == 0) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic end_frame(int channel, int frame, int status, longint seen);
    real latency;
    if (status != 6) begin
      tally[channel][status]++;
    end
    if (status == 5) begin
      frames_buffer_full++;
    end
    frames_seen++;
    if ((flags & FLAG_LATENCY) != 0 && frame_kind(frame) == MUST && frame_latency(frame) != 0) begin
      latency = real'(seen - frame_latency(frame)) / 4.0;
      latency_frames++;
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
    end
    channel_open[channel] = 1'b0;
    channel_next[channel]++;
  endtask

  task automatic frame_word(int channel, logic [63:0] data, int count, bit sof, bit eof, int status, longint seen);
    int frame;
    int kind;
    int length;
    int offset;
    string text;
    if (sof) begin
      if (channel_open[channel]) begin
        fail($sformatf("channel %0d: start of frame inside frame %0d", channel, channel_next[channel]));
      end
      forever begin
        if (channel_next[channel] >= channel_end[channel]) begin
          fail($sformatf("channel %0d: unexpected frame, first word %h (%0d bytes)", channel, data, count));
        end
        frame = channel_next[channel];
        if (eof && status == 6) begin
          fail($sformatf("channel %0d: reset status on a start word", channel));
        end
        if (word_matches(frame, 0, data, count)) begin
          break;
        end
        if (frame_kind(frame) != OPTIONAL) begin
          fail($sformatf("channel %0d: frame %0d starts %h (%0d bytes), expected %h", channel,
                         frame - channel_first[channel], data, count,
                         {byte_at(frame_start(frame) + 7), byte_at(frame_start(frame) + 6),
                          byte_at(frame_start(frame) + 5), byte_at(frame_start(frame) + 4),
                          byte_at(frame_start(frame) + 3), byte_at(frame_start(frame) + 2),
                          byte_at(frame_start(frame) + 1), byte_at(frame_start(frame))}));
        end
        skipped[channel]++;
        channel_next[channel]++;
      end
      channel_open[channel] = 1'b1;
      channel_offset[channel] = 0;
    end else if (!channel_open[channel]) begin
      fail($sformatf("channel %0d: word %h outside a frame", channel, data));
    end

    frame = channel_next[channel];
    kind = frame_kind(frame);
    length = frame_length(frame);
    offset = channel_offset[channel];
    text = $sformatf("channel %0d frame %0d", channel, frame - channel_first[channel]);

    // status 6 marks a frame cut by the frame reset
    if (eof && status == 6) begin
      if (count != 1 || data[7:0] != 8'h00) begin
        fail({text, ": reset word is not one zero byte"});
      end
      if (!(kind == OPTIONAL || (kind == TRUNCATED && frame_status(frame) == 6))) begin
        fail({text, ": ended by reset status"});
      end
      end_frame(channel, frame, status, seen);
      return;
    end

    if (!sof && !word_matches(frame, offset, data, count)) begin
      fail($sformatf("%s: word %h (%0d bytes) at byte %0d differs", text, data, count, offset));
    end
    offset += count;
    channel_offset[channel] = offset;
    if (!eof) begin
      if (offset >= length) begin
        fail({text, ": no end of frame on its last byte"});
      end
      return;
    end

    case (kind)
      MUST: begin
        if (offset != length || status != frame_status(frame)) begin
          fail($sformatf("%s: ended at byte %0d of %0d with status %0d, expected status %0d", text, offset,
                         length, status, frame_status(frame)));
        end
      end
      TRUNCATED: begin
        if (status != frame_status(frame)) begin
          fail($sformatf("%s: truncated with status %0d, expected %0d", text, status, frame_status(frame)));
        end
      end
      default: begin
        if (!((offset == length && status == frame_status(frame)) || status == 4 || status == 5)) begin
          fail($sformatf("%s: ended at byte %0d of %0d with status %0d", text, offset, length, status));
        end
      end
    endcase
    end_frame(channel, frame, status, seen);
  endtask

  task automatic abandon_frames;
    for (int c = 0; c < 32; c++) begin
      if (channel_open[c]) begin
        if (frame_kind(channel_next[c]) != OPTIONAL) begin
          fail($sformatf("channel %0d: frame %0d cut by rst_n", c, channel_next[c] - channel_first[c]));
        end
        channel_open[c] = 1'b0;
        channel_next[c]++;
      end
      for (int s = 0; s < 8; s++) begin
        tally[c][s] = 0;
      end
      skipped[c] = 0;
    end
  endtask

  task automatic final_frames;
    for (int c = 0; c < 32; c++) begin
      if (channel_open[c]) begin
        fail($sformatf("channel %0d: frame %0d never ended", c, channel_next[c] - channel_first[c]));
      end
      while (channel_next[c] < channel_end[c]) begin
        if (frame_kind(channel_next[c]) != OPTIONAL) begin
          fail($sformatf("channel %0d: frame %0d missing (%0d bytes)", c, channel_next[c] - channel_first[c],
                         frame_length(channel_next[c])));
        end
        channel_next[c]++;
      end
    end
  endtask

  // RESPONSES
  task automatic response_word_taken(logic [63:0] data);
    logic [63:0] expected;
    logic [63:0] mask;
    int channel;
    int counter;
    if (response_head == response_tail) begin
      fail($sformatf("response %h with no command waiting", data));
    end
    expected = response_word[response_head % RESPONSE_DEPTH];
    mask = response_mask[response_head % RESPONSE_DEPTH];
    case (response_check[response_head % RESPONSE_DEPTH])
      CHECK_TALLY: begin
        channel = response_param[response_head % RESPONSE_DEPTH] & 31;
        counter = (response_param[response_head % RESPONSE_DEPTH] >> 8) & 7;
        expected[31:0] = expected[31:0] + 32'(tally[channel][counter]);
        if (counter == 5 && (flags & FLAG_SKIPPED_BUFFER) != 0) begin
          expected[31:0] = expected[31:0] + 32'(skipped[channel]);
        end
        if (expected[31:0] > 32'hFFFF) begin
          expected[31:0] = 32'hFFFF;
        end
      end
      default: begin
      end
    endcase
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("response %h, expected %h (mask %h)", data, expected, mask));
    end
    response_head++;
  endtask

  task automatic command_taken(longint edge_cycle);
    logic [63:0] word;
    int slot;
    word = command_queue[command_head % RESPONSE_DEPTH];
    if (command_at[command_head % RESPONSE_DEPTH] != 0 && longint'(command_at[command_head % RESPONSE_DEPTH]) != edge_cycle) begin
      fail($sformatf("command %h taken at %0d, expected at %0d", word, edge_cycle, command_at[command_head % RESPONSE_DEPTH]));
    end
    if (response_check[response_queued % RESPONSE_DEPTH] == CHECK_CYCLES) begin
      cycles_armed = 1'b1;
      cycles_accept = edge_cycle;
      cycles_slot = response_queued % RESPONSE_DEPTH;
    end
    response_queued++;

    // a counter write clears it
    if (word[63:60] == 4'd1 && word[47:32] >= 16'h0400 && word[47:32] < 16'h0500 && word[34:32] < 3'd6) begin
      tally[int'(word[39:35])][int'(word[34:32])] = 0;
      if (word[34:32] == 3'd5) begin
        skipped[int'(word[39:35])] = 0;
      end
    end
    if (response_queued - response_head > 7) begin
      fail("more than seven commands taken without a response");
    end

    // slot writes move the payload bytes from the execution edge on
    if (word[63:60] == 4'd1 && word[47:32] >= 16'h0100 && word[47:32] < 16'h0140) begin
      slot = int'(word[47:32]) - 256;
      for (int i = 0; i < SHADOW_DEPTH; i++) begin
        if (!shadow_used[i]) begin
          shadow_used[i] = 1'b1;
          shadow_slot[i] = slot;
          shadow_value[i] = word[15:0] & 16'hFF9F;
          shadow_after[i] = edge_cycle + 1;
          while ((clock_code(shadow_after[i]) & CLOCK_EDGE) == 0) begin
            shadow_after[i]++;
          end
          break;
        end
      end
    end
    command_head++;
  endtask

  // a write of the bench's own, answered with its own data
  task automatic queue_command(logic [63:0] word);
    command_queue[command_tail % RESPONSE_DEPTH] = word;
    command_at[command_tail % RESPONSE_DEPTH] = 32'd0;
    response_word[response_tail % RESPONSE_DEPTH] = word;
    response_mask[response_tail % RESPONSE_DEPTH] = '1;
    response_check[response_tail % RESPONSE_DEPTH] = CHECK_EXACT;
    response_param[response_tail % RESPONSE_DEPTH] = 0;
    command_tail++;
    response_tail++;
  endtask

  // SCRIPT
  task automatic script_step;
    logic [255:0] line;
    int op;
    forever begin
      if (finished) begin
        return;
      end
      if (wait_cycle != 0) begin
        if (cycle + 1 < wait_cycle) begin
          return;
        end
        wait_cycle = 0;
      end
      line = script_mem[script_index];
      op = int'(line[255:248]);
      case (op)
        OP_END: begin
          if (command_head != command_tail || response_head != response_tail) begin
            return;
          end
          finished = 1'b1;
          return;
        end
        OP_COMMAND: begin
          if (response_tail - response_head >= RESPONSE_DEPTH - 1) begin
            return;
          end
          command_queue[command_tail % RESPONSE_DEPTH] = relabel(line[127:64]);
          command_at[command_tail % RESPONSE_DEPTH] = line[239] ? line[223:192] : 32'd0;
          response_word[response_tail % RESPONSE_DEPTH] = relabel(line[63:0]);
          response_mask[response_tail % RESPONSE_DEPTH] = line[191:128];
          response_check[response_tail % RESPONSE_DEPTH] = int'(line[247:240]);
          response_param[response_tail % RESPONSE_DEPTH] = int'(line[238:224]);
          if (response_check[response_tail % RESPONSE_DEPTH] == CHECK_TALLY) begin
            response_param[response_tail % RESPONSE_DEPTH] = (int'(line[238:224]) & ~31) |
                                                             channel_label[int'(line[228:224])];
          end
          if (line[127:124] == 4'd1 && line[111:96] == 16'h0001) begin
            shared_zero_armed = 1'b1;
          end
          command_tail++;
          response_tail++;
        end
        OP_WAIT_UNTIL: begin
          if (cycle + 1 < longint'(line[223:192])) begin
            wait_cycle = longint'(line[223:192]);
            script_index++;
            return;
          end
        end
        OP_OUT_READY: begin
          ready_level = line[192];
          ready_threshold = 0;
        end
        OP_QUIESCE: begin
          if (command_head != command_tail || response_head != response_tail || quiet_edges < longint'(line[223:192])) begin
            return;
          end
        end
        OP_RESET: begin
          rst_n = 1'b0;
          reset_until = cycle + 1 + longint'(line[223:192]);
          abandon_at = cycle + 1 + 6;
          command_head = command_tail;
          response_head = response_tail;
          response_queued = response_tail;
          held_valid = 1'b0;
          zero_check = 1'b1;
          zero_from = cycle + 1 + 32;
          // outputs are judged once the first rst_n has loaded the divider
          if (judge_from > cycle + 1 + 16) begin
            judge_from = cycle + 1 + 16;
          end
          for (int i = 0; i < 64; i++) begin
            slot_shadow[i] = '0;
          end
          for (int i = 0; i < SHADOW_DEPTH; i++) begin
            shadow_used[i] = 1'b0;
          end
          script_index++;
          return;
        end
        OP_DIV_SYNC: begin
          div_sync = 1'b1;
          div_sync_pending = 1'b1;
          script_index++;
          return;
        end
        OP_WAIT_RESPONSES: begin
          // the shared-zero channel joins once the framers run, and is enabled after its slots
          if (shared_zero_channel != NO_CHANNEL && shared_zero_armed && !shared_zero_sent) begin
            for (int i = 0; i < 8; i++) begin
              queue_command({4'd1, 8'(8'hC0 + i), 4'd0, 16'(16'h0102 + 4 * i), 32'(32'h8080 + shared_zero_channel)});
            end
            queue_command({4'd1, 8'hC8, 4'd0, 16'(16'h0200 + shared_zero_channel), 32'h0000_0011});
            shared_zero_sent = 1'b1;
          end
          if (command_head != command_tail || response_head != response_tail) begin
            return;
          end
        end
        OP_READY_RANDOM: begin
          ready_threshold = int'(line[199:192]);
        end
        default: begin
          fail($sformatf("unknown script code %0d", op));
        end
      endcase
      script_index++;
    end
  endtask

  // TAPS
  task automatic drive_taps(longint target);
    logic [55:0] line;
    logic [15:0] slot;
    int framer;
    int lane;
    int tag;
    logic [31:0] payload;
    logic [7:0] placed [0:15];
    bit used [0:15];

    // filler everywhere, beats on top
    filler_state = next_random(filler_state);
    for (int k = 0; k < 16; k++) begin
      otu_tap_data[64 * k +: 64] = filler_state ^ {k[7:0], 56'h0} ^ (filler_state << k);
    end
    for (int k = 0; k < 4; k++) begin
      flexo_tap_data[64 * k +: 64] = ~filler_state ^ (filler_state >> (k + 3));
    end
    otu_tap_valid = '0;
    flexo_tap_valid = '0;
    otu_tap_row = filler_state[15:0];
    otu_tap_slice = filler_state[39:16];
    otu_tap_mfm = filler_state[47:40];
    flexo_tap_frame = filler_state[63:40];
    flexo_tap_mfm = filler_state[7:0] ^ filler_state[55:48];

    // shadow updates that act on this beat
    for (int i = 0; i < SHADOW_DEPTH; i++) begin
      if (shadow_used[i] && shadow_after[i] < target) begin
        slot_shadow[shadow_slot[i]] = shadow_value[i];
        shadow_used[i] = 1'b0;
      end
    end

    forever begin
      line = beat_mem[beat_index];
      if (line == '1) begin
        return;
      end
      if (beat_cycle + longint'(line[55:44]) < target) begin
        fail("beat vector out of order");
      end
      if (beat_cycle + longint'(line[55:44]) != target) begin
        return;
      end
      beat_cycle = beat_cycle + longint'(line[55:44]);
      beat_index++;
      if (line[32]) begin
        continue;
      end
      framer = int'(line[43]);
      lane = int'(line[42:40]);
      tag = int'(line[39:37]);
      payload = line[31:0];
      if (framer == 0) begin
        otu_tap_valid[lane] = 1'b1;
        otu_tap_row[2 * lane +: 2] = line[38:37];
        otu_tap_slice[3 * lane +: 3] = line[35:33];
        otu_tap_mfm[lane] = line[36];
        for (int s = 0; s < 4; s++) begin
          slot = slot_shadow[4 * lane + s];
          if (slot[7] && (slot[15] || int'(slot[14:12]) == tag)) begin
            otu_tap_data[128 * lane + 8 * int'(slot[11:8]) +: 8] = payload[8 * s +: 8];
          end
        end
      end else begin
        flexo_tap_valid[lane] = 1'b1;
        flexo_tap_frame[3 * lane +: 3] = line[39:37];
        flexo_tap_mfm[lane] = line[36];
        for (int s = 0; s < 4; s++) begin
          slot = slot_shadow[32 + 4 * lane + s];
          if (slot[7] && (slot[15] || int'(slot[14:12]) == tag)) begin
            flexo_tap_data[32 * lane + 8 * int'(slot[9:8]) +: 8] = payload[8 * s +: 8];
          end
        end
      end
    end
  endtask

  // Byte 0 of every OTUCn slice gives the shared-zero channel one engine word a row, 00 00 00 00 00 00 FC FE:
  // zeros, then a flag whose closing zero opens an abort. The abort is marked at kept bit 58 with the flag 5 bits
  // before it, so the fill between them is empty, the channel stays in hunt and no counter moves.
  task automatic drive_shared_zero;
    if (shared_zero_channel == NO_CHANNEL) begin
      return;
    end
    for (int lane = 0; lane < 8; lane++) begin
      otu_tap_data[128 * lane +: 8] = lane == 7 ? 8'hFE : (lane == 6 ? 8'hFC : 8'h00);
    end
  endtask

  // MONITOR
  task automatic monitor;
    logic [3:0] code;
    logic [79:0] outputs;
    logic [77:0] word;
    int count;
    code = clock_code(cycle);
    outputs = {mgmt_in_ready, mgmt_out_valid, mgmt_out_data, mgmt_out_channel, mgmt_out_sof, mgmt_out_eof,
               mgmt_out_bytes, mgmt_out_status};
    word = outputs[77:0];

    if (^outputs === 1'bx && cycle >= zero_from) begin
      fail("management outputs unknown");
    end
    if (outputs != last_outputs && (code & CLOCK_EDGE) == 0 && cycle >= judge_from) begin
      fail("management outputs changed between clk_d4 edges");
    end
    if (outputs[78] != last_outputs[78] || word != last_outputs[77:0]) begin
      word_seen = cycle;
    end
    last_outputs = outputs;

    if ((code & CLOCK_ENABLE) == 0 && (mgmt_in_ready || mgmt_out_valid)) begin
      fail("mgmt_in_ready or mgmt_out_valid high while the port is disabled");
    end
    if (zero_check && cycle >= zero_from) begin
      if (mgmt_out_valid) begin
        zero_check = 1'b0;
      end else if (word != '0) begin
        fail("management outputs left their reset value");
      end
    end
    if (mgmt_out_valid && cycle >= judge_from) begin
      if (held_valid && word != held_word) begin
        fail($sformatf("offered word changed before it was taken: %h became %h", held_word, word));
      end
      count = int'(mgmt_out_bytes) + 1;
      if (count < 8 && (mgmt_out_data >> (8 * count)) != 0) begin
        fail($sformatf("bytes beyond mgmt_out_bytes are not zero: %h, %0d bytes", mgmt_out_data, count));
      end
      if (!mgmt_out_eof && mgmt_out_status != 0) begin
        fail("status on a word without end of frame");
      end
      if (mgmt_out_channel == 6'd63) begin
        if (!mgmt_out_sof || !mgmt_out_eof || mgmt_out_bytes != 3'd7 || mgmt_out_status != 3'd7) begin
          fail("response word without sof, eof, 8 bytes and status 7");
        end
      end else if (mgmt_out_channel > 6'd31 || (mgmt_out_eof && mgmt_out_status == 3'd7)) begin
        fail("frame word with a bad channel or status");
      end
    end

    // CYCLES is sampled at the first clk_d4 edge after the command was taken
    if ((code & CLOCK_EDGE) != 0) begin
      if (cycles_armed && cycle > cycles_accept) begin
        response_word[cycles_slot][31:0] = 32'(cycles_value);
        cycles_armed = 1'b0;
      end
      if ((code & CLOCK_RELEASE) != 0) begin
        cycles_value = 0;
      end else begin
        cycles_value++;
      end
    end
  endtask

  // neighbour edge: transfers on both management ports
  task automatic neighbour_edge(longint edge_cycle);
    int count;
    bit in_transfer;
    bit out_transfer;
    if (edge_cycle < judge_from) begin
      return;
    end
    in_transfer = mgmt_in_valid && mgmt_in_ready;
    out_transfer = mgmt_out_valid && mgmt_out_ready;
    if (in_transfer) begin
      command_taken(edge_cycle);
      command_accepted = 1'b1;
    end
    if (mgmt_out_valid && !mgmt_out_ready) begin
      held_valid = 1'b1;
      held_word = {mgmt_out_data, mgmt_out_channel, mgmt_out_sof, mgmt_out_eof, mgmt_out_bytes, mgmt_out_status};
    end
    if (out_transfer) begin
      held_valid = 1'b0;
      count = int'(mgmt_out_bytes) + 1;
      if (mgmt_out_channel == 6'd63) begin
        response_word_taken(mgmt_out_data);
      end else begin
        frame_word(int'(mgmt_out_channel), mgmt_out_data, count, mgmt_out_sof, mgmt_out_eof,
                   int'(mgmt_out_status), word_seen);
        if (edge_cycle >= window_start && edge_cycle < window_end) begin
          if (window_words == 0) begin
            window_first = edge_cycle;
          end
          window_words++;
          window_last = edge_cycle;
          window_bytes += longint'(count);
          if (mgmt_out_sof && mgmt_out_eof) begin
            if (window_frames == 0) begin
              frames_first = edge_cycle;
            end
            window_frames++;
            frames_last = edge_cycle;
          end
        end
      end
    end
    if (mgmt_out_valid) begin
      quiet_edges = 0;
    end else begin
      quiet_edges++;
    end
  endtask

  task automatic drive_management;
    if (command_accepted) begin
      command_accepted = 1'b0;
    end
    if (command_head != command_tail) begin
      mgmt_in_valid = 1'b1;
      mgmt_in_data = command_queue[command_head % RESPONSE_DEPTH];
    end else begin
      mgmt_in_valid = 1'b0;
      mgmt_in_data = random_state;
    end
    if (ready_threshold != 0) begin
      mgmt_out_ready = int'(random_state[15:8]) < ready_threshold;
    end else begin
      mgmt_out_ready = ready_level;
    end
  endtask

  // FINAL CHECKS AND FIGURES
  task automatic finish_run;
    real cycles;
    if (failed) begin
      return;
    end
    final_frames();
    if (failed) begin
      return;
    end
    if ((flags & FLAG_EXPECT_FULL) != 0 && frames_buffer_full == 0 && skipped_total() == 0) begin
      fail("the frame buffer never filled");
    end
    // the workload is measured over its fixed window, the bursts from their first to their last word
    cycles = real'(window_end - window_start) / 4.0;
    if ((flags & FLAG_WORKLOAD) != 0) begin
      $display("FIGURE egress_words_per_cycle %0.4f", real'(window_words) / cycles);
    end
    if ((flags & FLAG_NARROW) != 0) begin
      if (window_words < 2) begin
        fail("no narrow words in the measured window");
      end
      $display("FIGURE narrow_words_per_cycle %0.4f", real'(window_words - 1) / (real'(window_last - window_first) / 4.0));
      $display("FIGURE narrow_bytes_per_word %0.3f", real'(window_bytes) / real'(window_words));
    end
    if ((flags & FLAG_ONE_WORD) != 0) begin
      if (window_frames < 2) begin
        fail("no one-word frames in the measured window");
      end
      $display("FIGURE one_word_frames_per_cycle %0.4f", real'(window_frames - 1) / (real'(frames_last - frames_first) / 4.0));
    end
    if ((flags & FLAG_LATENCY) != 0) begin
      if (latency_frames == 0) begin
        fail("no frame measured for latency");
      end
      $display("FIGURE eof_latency_cycles %0.2f", worst_latency);
      if (worst_latency > 16.0) begin
        fail($sformatf("closing latency %0.2f clk_d4 cycles is above 16", worst_latency));
      end
    end
    $display("run %s: %0d frames, %0d clk_1g cycles", test_name, frames_seen, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic int skipped_total;
    int total;
    total = 0;
    for (int c = 0; c < 32; c++) begin
      total += skipped[c];
    end
    return total;
  endfunction

  // MAIN LOOP
  initial begin
    rst_n = 1'b1;
    div_sync = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    otu_tap_data = '0;
    otu_tap_valid = '0;
    otu_tap_row = '0;
    otu_tap_slice = '0;
    otu_tap_mfm = '0;
    flexo_tap_data = '0;
    flexo_tap_valid = '0;
    flexo_tap_frame = '0;
    flexo_tap_mfm = '0;
    mgmt_in_data = '0;
    mgmt_in_valid = 1'b0;
    mgmt_out_ready = 1'b1;
    ready_level = 1'b1;
    ready_threshold = 0;
    cycle = -1;
    beat_index = 0;
    beat_cycle = 0;
    script_index = 0;
    reset_until = 0;
    wait_cycle = 0;
    div_sync_pending = 1'b0;
    finished = 1'b0;
    failed = 1'b0;
    random_state = 64'h9E3779B97F4A7C15;
    filler_state = 64'hD1B54A32D192ED03;
    command_head = 0;
    command_tail = 0;
    command_accepted = 1'b0;
    response_head = 0;
    response_tail = 0;
    response_queued = 0;
    for (int i = 0; i < 64; i++) begin
      slot_shadow[i] = '0;
    end
    for (int i = 0; i < SHADOW_DEPTH; i++) begin
      shadow_used[i] = 1'b0;
    end
    for (int c = 0; c < 32; c++) begin
      channel_next[c] = 0;
      channel_open[c] = 1'b0;
      channel_offset[c] = 0;
      skipped[c] = 0;
      for (int s = 0; s < 8; s++) begin
        tally[c][s] = 0;
      end
    end
    frames_seen = 0;
    frames_buffer_full = 0;
    last_outputs = '0;
    held_valid = 1'b0;
    held_word = '0;
    word_seen = 0;
    zero_check = 1'b0;
    zero_from = 1 << 30;
    judge_from = 1 << 30;
    cycles_value = 0;
    cycles_armed = 1'b0;
    cycles_accept = 0;
    cycles_slot = 0;
    quiet_edges = 0;
    abandon_at = -1;
    window_words = 0;
    window_bytes = 0;
    window_frames = 0;
    window_first = 0;
    window_last = 0;
    frames_first = 0;
    frames_last = 0;
    worst_latency = 0.0;
    latency_frames = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    for (int c = 0; c < 32; c++) begin
      channel_label[c] = c;
    end
    shared_zero_channel = NO_CHANNEL;
    shared_zero_armed = 1'b0;
    shared_zero_sent = 1'b0;

    // Channels 2 of errors and 6 of backpressure are checked under numbers that no vector uses, and dual_tap gets
    // a fill channel on engine 1
    case (test_name)
      "errors": begin
        channel_label[2] = 16;
        channel_label[16] = 2;
      end
      "backpressure": begin
        channel_label[6] = 31;
        channel_label[31] = 6;
      end
      "dual_tap": begin
        shared_zero_channel = 12;
      end
      default: begin
      end
    endcase
    folder = {"tests/cases/", test_name};
    load_vectors();
    for (int c = 0; c < 32; c++) begin
      channel_next[c] = channel_first[c];
    end

    // rst_n is sampled high before the script's first reset drives it low, as after power-up, so that the
    // reset sequence starts from a clean edge whatever state the flops wake up in
    repeat (RESET_LEAD) @(negedge clk_1g);
    script_step();

    forever begin
      @(negedge clk_1g);
      cycle++;
      random_state = next_random(random_state);
      if (cycle > watchdog) begin
        fail($sformatf("watchdog at script line %0d", script_index));
      end
      if (div_sync_pending) begin
        div_sync = 1'b0;
        div_sync_pending = 1'b0;
      end
      if (reset_until != 0 && cycle + 1 >= reset_until) begin
        rst_n = 1'b1;
        reset_until = 0;
      end
      monitor();
      if (cycle == abandon_at) begin
        abandon_frames();
      end
      if (command_head != command_tail && command_at[command_head % RESPONSE_DEPTH] != 0 &&
          cycle > longint'(command_at[command_head % RESPONSE_DEPTH])) begin
        fail($sformatf("command %h not taken at %0d", command_queue[command_head % RESPONSE_DEPTH],
                       command_at[command_head % RESPONSE_DEPTH]));
      end
      if ((clock_code(cycle) & CLOCK_NEIGHBOUR) != 0) begin
        drive_management();
      end
      script_step();
      if (finished) begin
        finish_run();
      end

      // a new command is offered at once, a taken one is replaced only after the neighbour edge
      if (command_head != command_tail && !mgmt_in_valid) begin
        mgmt_in_valid = 1'b1;
        mgmt_in_data = command_queue[command_head % RESPONSE_DEPTH];
      end
      if ((clock_code(cycle + 1) & CLOCK_NEIGHBOUR) != 0) begin
        neighbour_edge(cycle + 1);
      end
      drive_taps(cycle + 1);
      drive_shared_zero();
      if (failed) begin
        break;
      end
    end
  end

endmodule
