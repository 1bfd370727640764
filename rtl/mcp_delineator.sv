// HDLC delineation engine that serves the channels mapped to it, one feed word a clk_d4 cycle.
module mcp_delineator (
  input  logic         clk_d4,
  input  logic         reset_frame,
  input  logic         test_enable,
  input  logic         head_valid,
  input  logic [63:0]  head_data,
  input  logic [3:0]   head_count,
  input  logic [4:0]   head_channel,
  input  logic         head_lost,
  input  logic         head_fcs32,
  output logic         head_take,
  input  logic [15:0]  config_max_length,
  output logic         context_enable,
  output logic         context_write_enable,
  output logic [5:0]   context_address,
  output logic [255:0] context_write_data,
  input  logic [255:0] context_read_data,
  output logic [1:0]   record_valid,
  output logic [4:0]   record_channel,
  output logic [127:0] record_data,
  output logic [7:0]   record_count,
  output logic [1:0]   record_sof,
  output logic [1:0]   record_eof,
  output logic [5:0]   record_status,
  input  logic         record_ready,
  output logic [2:0]   drop_length,
  output logic [1:0]   drop_abort,
  output logic [4:0]   drop_channel,
  output logic         sweep_done,
  output logic         pipeline_empty
);

  typedef struct packed {
    logic        open;            // after a flag, also while discarding
    logic        discard;         // frame cut at the length limit
    logic [2:0]  ones;            // 7 stands for seven or more
    logic [12:0] pending;         // oldest bit in bit 0
    logic [3:0]  pending_count;
    logic        zero;            // kept zero before the trailing ones
    logic [31:0] crc;
    logic [15:0] length;
    logic        started;
  } frame_context_t;

  // CONTEXT MEMORY FORMAT
  function automatic frame_context_t decode(input logic [255:0] word);
    frame_context_t result;
    logic [2:0] suspect_ones;
    logic [3:0] zero_index;
    result.open = (word[1:0] != 2'd0);
    result.discard = (word[1:0] == 2'd3);
    result.ones = word[4:2];
    result.pending = word[17:5];
    result.pending_count = word[24:21];
    result.crc = word[57:26];
    result.length = word[73:58];
    result.started = word[74];
    suspect_ones = (result.ones > 3'd5) ? 3'd5 : result.ones;
    zero_index = result.pending_count - 4'(suspect_ones) - 4'd1;
    result.zero = result.open && (result.pending_count > 4'(suspect_ones)) && !result.pending[zero_index];
    return result;
  endfunction

  function automatic logic [255:0] encode(input frame_context_t value);
    logic [1:0] state;
    if (!value.open) begin
      state = 2'd0;
    end else if (value.discard) begin
      state = 2'd3;
    end else if ((value.pending_count == 4'd0) && !value.started) begin
      state = 2'd1;
    end else begin
      state = 2'd2;
    end
    return {181'd0, value.started, value.length, value.crc, 1'b0, value.pending_count, 3'd0, value.pending,
            value.ones, state};
  endfunction

  // STAGE REGISTERS
  logic           valid1;
  logic [4:0]     channel1;
  logic [63:0]    data1;
  logic [3:0]     count1;
  logic           lost1;
  logic           fcs32_1;
  logic [2:0]     source1;        // 0 memory, else distance to the previous word of the channel
  frame_context_t context1;       // context of a word that left stage 4 as this one was taken

  logic           valid2;
  logic [4:0]     channel2;
  logic           lost2;
  logic [2:0]     source2;
  logic           fcs32_2;
  logic           empty2;
  logic [63:0]    body_coded2;
  logic [63:0]    body_mark2;
  logic [6:0]     body_count2;
  logic [2:0]     lead_ones2;
  logic           has_zero2;
  logic [2:0]     end_ones2;
  logic           end_zero_kept2;
  logic           end_zero_first2;
  frame_context_t context2;

  logic           valid3;
  logic [4:0]     channel3;
  logic           lost3;
  logic [2:0]     source3;
  logic           fcs32_3;
  logic           open_in3;
  logic [63:0]    close_data3;
  logic [3:0]     close_bytes3;
  logic           close_end3;
  logic           close_abort3;
  logic           close_partial3;
  logic [63:0]    open_data3;
  logic [3:0]     open_bytes3;
  logic           open_valid3;
  logic           open_end3;
  logic           open_partial3;
  logic           opened3;
  logic [1:0]     drop_length3;
  logic [1:0]     drop_abort3;
  frame_context_t context3;       // stuffing fields after the word, frame fields before it

  logic           valid4;
  frame_context_t context4;

  // PIPELINE CLOCKS
  // The pipeline advances only while the queue manager can take records, so a stall simply stops
  // the clock of every stage register. Stage 1 has its own gate because it also holds a word that
  // waits for its read.
  logic pipe_clock;
  logic stage1_clock;
  logic busy;
  logic hold1;

  assign busy = head_valid || valid1 || valid2 || valid3 || valid4;
  assign pipeline_empty = !valid1 && !valid2 && !valid3 && !valid4;

  mcp_clock_gate u_pipe_gate (
    .clk         (clk_d4),
    .enable      (reset_frame || !sweep_done || (record_ready && busy)),
    .test_enable (test_enable),
    .gated_clk   (pipe_clock)
  );

  mcp_clock_gate u_stage1_gate (
    .clk         (clk_d4),
    .enable      (reset_frame || !sweep_done || (record_ready && busy && !hold1)),
    .test_enable (test_enable),
    .gated_clk   (stage1_clock)
  );

  // TAKE AND CONTEXT SOURCE
  logic [4:1] match;
  logic [2:0] source_take;
  logic       successor4;
  logic       write_due;
  logic       take;
  logic       read1;
  logic       read;
  logic       write_back;
  logic       sweeping;
  logic [4:0] sweep_count;

  assign match[1] = valid1 && (channel1 == head_channel);
  assign match[2] = valid2 && (channel2 == head_channel);
  assign match[3] = valid3 && (channel3 == head_channel);
  assign match[4] = valid4 && (record_channel == head_channel);

  always_comb begin
    source_take = 3'd0;
    for (int s = 4; s >= 1; s--) begin
      if (match[s]) begin
        source_take = 3'(s);
      end
    end
  end

  // A word leaving stage 4 writes its context back unless a later word of its channel takes it over
  assign successor4 = (valid1 && (channel1 == record_channel)) || (valid2 && (channel2 == record_channel))
                      || (valid3 && (channel3 == record_channel));
  assign write_due = valid4 && !successor4;

  // The write-back has the single port first, so a word that needs a read waits in stage 1
  assign hold1 = valid1 && read1 && write_due;
  assign take = !reset_frame && sweep_done && record_ready && head_valid && !hold1;
  assign write_back = record_ready && write_due && !(take && match[4]);
  assign read = record_ready && valid1 && read1 && !write_due;
  assign head_take = take;

  // CONTEXT MEMORY
  assign sweeping = !reset_frame && !sweep_done;
  assign context_enable = sweeping || read || write_back;
  assign context_write_enable = sweeping || write_due;
  assign context_address = {1'b0, sweeping ? sweep_count : (write_due ? record_channel : channel1)};
  assign context_write_data = sweeping ? 256'd0 : encode(context4);

  always_ff @(posedge pipe_clock) begin
    if (reset_frame) begin
      sweep_count <= 5'd0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_count <= sweep_count + 5'd1;
      sweep_done <= (sweep_count == 5'd31);
    end
  end

  // STAGE 1
  logic [63:0] body_coded;
  logic [63:0] body_mark;
  logic [6:0]  body_count;
  logic [2:0]  lead_ones;
  logic        has_zero;
  logic [2:0]  end_ones;
  logic        end_zero_kept;
  logic        end_zero_first;

  mcp_delineator_destuff u_destuff (
    .data           (data1),
    .count          (count1),
    .body_coded     (body_coded),
    .body_mark      (body_mark),
    .body_count     (body_count),
    .lead_ones      (lead_ones),
    .has_zero       (has_zero),
    .end_ones       (end_ones),
    .end_zero_kept  (end_zero_kept),
    .end_zero_first (end_zero_first)
  );

  always_ff @(posedge stage1_clock) begin
    if (reset_frame) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= take;
    end
    channel1 <= head_channel;
    data1 <= head_data;
    count1 <= head_count;
    lost1 <= head_lost;
    fcs32_1 <= head_fcs32;
    source1 <= source_take;
    read1 <= (source_take == 3'd0);
    context1 <= context4;
  end

  // The first bit of a word is never a body bit, so at most 63 bits are kept. A mark falls on the
  // fifth one of its run, after at least four kept bits, and the two bits after it are never kept.
  assign body_coded2[63] = 1'b0;
  assign body_mark2[63:61] = '0;
  assign body_mark2[3:0] = '0;
  assign body_count2[6] = 1'b0;

  always_ff @(posedge pipe_clock) begin
    if (reset_frame) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1 && !hold1;
    end
    channel2 <= channel1;
    lost2 <= lost1;
    source2 <= source1;
    fcs32_2 <= fcs32_1;
    empty2 <= (count1 == 4'd0);
    body_coded2[62:0] <= body_coded[62:0];
    body_mark2[60:4] <= body_mark[60:4];
    body_count2[5:0] <= body_count[5:0];
    lead_ones2 <= lead_ones;
    has_zero2 <= has_zero;
    end_ones2 <= end_ones;
    end_zero_kept2 <= end_zero_kept;
    end_zero_first2 <= end_zero_first;
    context2 <= (source1 == 3'd4) ? context1 : context4;
  end

  // STAGE 2
  // Context from the memory, or the stuffing state of the previous word of the channel: the word just
  // ahead, two ahead, or the copy taken as the word entered stage 1 or stage 2
  frame_context_t memory_context;
  frame_context_t stuffing;
  logic [63:0]    close_data;
  logic [3:0]     close_bytes;
  logic           close_end;
  logic           close_abort;
  logic           close_partial;
  logic [63:0]    open_data;
  logic [3:0]     open_bytes;
  logic           open_valid;
  logic           open_end;
  logic           open_partial;
  logic           opened;
  logic [1:0]     segment_drop_length;
  logic [1:0]     segment_drop_abort;
  logic           open_out;
  logic [2:0]     ones_out;
  logic [12:0]    pending_out;
  logic [3:0]     pending_count_out;
  logic           zero_out;

  assign memory_context = decode(context_read_data);

  always_comb begin
    case (source2)
      3'd0:    stuffing = memory_context;
      3'd1:    stuffing = context3;
      3'd2:    stuffing = context4;
      default: stuffing = context2;
    endcase
  end

  mcp_delineator_segment u_segment (
    .empty             (empty2),
    .body_coded        (body_coded2),
    .body_mark         (body_mark2),
    .body_count        (body_count2),
    .lead_ones         (lead_ones2),
    .has_zero          (has_zero2),
    .end_ones          (end_ones2),
    .end_zero_kept     (end_zero_kept2),
    .end_zero_first    (end_zero_first2),
    .open_in           (stuffing.open),
    .ones_in           (stuffing.ones),
    .pending_in        (stuffing.pending),
    .pending_count_in  (stuffing.pending_count),
    .zero_in           (stuffing.zero),
    .close_data        (close_data),
    .close_bytes       (close_bytes),
    .close_end         (close_end),
    .close_abort       (close_abort),
    .close_partial     (close_partial),
    .open_data         (open_data),
    .open_bytes        (open_bytes),
    .open_valid        (open_valid),
    .open_end          (open_end),
    .open_partial      (open_partial),
    .opened            (opened),
    .drop_length       (segment_drop_length),
    .drop_abort        (segment_drop_abort),
    .open_out          (open_out),
    .ones_out          (ones_out),
    .pending_out       (pending_out),
    .pending_count_out (pending_count_out),
    .zero_out          (zero_out)
  );

  // A frame that opens in a word has at most 63 of its bits, so at most 7 whole bytes, and its
  // eighth byte is never read
  assign open_data3[63:56] = '0;
  assign open_bytes3[3] = 1'b0;

  always_ff @(posedge pipe_clock) begin
    if (reset_frame) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
    channel3 <= channel2;
    lost3 <= lost2;
    source3 <= source2;
    fcs32_3 <= fcs32_2;
    open_in3 <= stuffing.open;
    close_data3 <= close_data;
    close_bytes3 <= close_bytes;
    close_end3 <= close_end;
    close_abort3 <= close_abort;
    close_partial3 <= close_partial;
    open_data3[55:0] <= open_data[55:0];
    open_bytes3[2:0] <= open_bytes[2:0];
    open_valid3 <= open_valid;
    open_end3 <= open_end;
    open_partial3 <= open_partial;
    opened3 <= opened;
    drop_length3 <= segment_drop_length;
    drop_abort3 <= segment_drop_abort;
    context3.open <= open_out && !lost2;
    context3.ones <= lost2 ? 3'd0 : ones_out;
    context3.pending <= lost2 ? 13'd0 : pending_out;
    context3.pending_count <= lost2 ? 4'd0 : pending_count_out;
    context3.zero <= zero_out && !lost2;
    if (source2 == 3'd2) begin
      context3.discard <= context4.discard;
      context3.crc <= context4.crc;
      context3.length <= context4.length;
      context3.started <= context4.started;
    end else if (source2 == 3'd0) begin
      context3.discard <= memory_context.discard;
      context3.crc <= memory_context.crc;
      context3.length <= memory_context.length;
      context3.started <= memory_context.started;
    end else begin
      context3.discard <= context2.discard;
      context3.crc <= context2.crc;
      context3.length <= context2.length;
      context3.started <= context2.started;
    end
  end

  // STAGE 3
  // FCS, length and status of the word just ahead feed straight back
  frame_context_t frame;
  logic [1:0]     stage_valid;
  logic [127:0]   stage_data;
  logic [7:0]     stage_count;
  logic [1:0]     stage_sof;
  logic [1:0]     stage_eof;
  logic [5:0]     stage_status;
  logic [2:0]     stage_drop_length;
  logic [1:0]     stage_drop_abort;
  logic [31:0]    crc_out;
  logic [15:0]    length_out;
  logic           started_out;
  logic           discard_out;

  assign frame = (source3 == 3'd1) ? context4 : context3;

  mcp_delineator_record u_record (
    .valid          (valid3),
    .lost           (lost3),
    .fcs32          (fcs32_3),
    .max_length     (config_max_length),
    .open_in        (open_in3),
    .close_data     (close_data3),
    .close_bytes    (close_bytes3),
    .close_end      (close_end3),
    .close_abort    (close_abort3),
    .close_partial  (close_partial3),
    .open_data      (open_data3),
    .open_bytes     (open_bytes3),
    .open_valid     (open_valid3),
    .open_end       (open_end3),
    .open_partial   (open_partial3),
    .opened         (opened3),
    .open_out       (context3.open),
    .drop_length_in (drop_length3),
    .drop_abort_in  (drop_abort3),
    .crc_in         (frame.crc),
    .length_in      (frame.length),
    .started_in     (frame.started),
    .discard_in     (frame.discard),
    .record_valid   (stage_valid),
    .record_data    (stage_data),
    .record_count   (stage_count),
    .record_sof     (stage_sof),
    .record_eof     (stage_eof),
    .record_status  (stage_status),
    .drop_length    (stage_drop_length),
    .drop_abort     (stage_drop_abort),
    .crc_out        (crc_out),
    .length_out     (length_out),
    .started_out    (started_out),
    .discard_out    (discard_out)
  );

  // STAGE 4
  // The open record always starts a frame, has at most 7 bytes and ends GOOD or with an FCS error
  assign record_data[127:120] = '0;
  assign record_count[7] = 1'b0;
  assign record_sof[1] = 1'b1;
  assign record_status[5:4] = '0;

  always_ff @(posedge pipe_clock) begin
    if (reset_frame) begin
      valid4 <= 1'b0;
      record_valid <= 2'b00;
    end else begin
      valid4 <= valid3;
      record_valid <= stage_valid;
    end
    record_channel <= channel3;
    record_data[119:0] <= stage_data[119:0];
    record_count[6:0] <= stage_count[6:0];
    record_sof[0] <= stage_sof[0];
    record_eof <= stage_eof;
    record_status[3:0] <= stage_status[3:0];
    context4.open <= context3.open;
    context4.ones <= context3.ones;
    context4.pending <= context3.pending;
    context4.pending_count <= context3.pending_count;
    context4.zero <= context3.zero;
    context4.discard <= discard_out;
    context4.crc <= crc_out;
    context4.length <= length_out;
    context4.started <= started_out;
  end

  // DROP COUNTS
  // One clk_d4 cycle for each word that leaves stage 3, so a stall never counts twice
  always_ff @(posedge clk_d4) begin
    if (reset_frame || !(record_ready && valid3)) begin
      drop_length <= 3'd0;
      drop_abort <= 2'd0;
    end else begin
      drop_length <= stage_drop_length;
      drop_abort <= stage_drop_abort;
    end
    drop_channel <= channel3;
  end

endmodule
