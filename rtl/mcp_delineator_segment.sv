// Splits one destuffed engine word into frame segments against the channel's stuffing context.
module mcp_delineator_segment (
  input  logic        empty,
  input  logic [63:0] body_coded,        // kept bits, zero under a flag mark
  input  logic [63:0] body_mark,
  input  logic [6:0]  body_count,
  input  logic [2:0]  lead_ones,
  input  logic        has_zero,
  input  logic [2:0]  end_ones,
  input  logic        end_zero_kept,
  input  logic        end_zero_first,
  input  logic        open_in,
  input  logic [2:0]  ones_in,
  input  logic [12:0] pending_in,
  input  logic [3:0]  pending_count_in,
  input  logic        zero_in,
  output logic [63:0] close_data,        // frame open at the word start
  output logic [3:0]  close_bytes,
  output logic        close_end,
  output logic        close_abort,
  output logic        close_partial,
  output logic [63:0] open_data,         // frame that begins in the word
  output logic [3:0]  open_bytes,
  output logic        open_valid,
  output logic        open_end,
  output logic        open_partial,
  output logic        opened,            // the frame open at the word end began in the word
  output logic [1:0]  drop_length,
  output logic [1:0]  drop_abort,
  output logic        open_out,
  output logic [2:0]  ones_out,
  output logic [12:0] pending_out,
  output logic [3:0]  pending_count_out,
  output logic        zero_out
);

  // Scans in two levels, ripple within a byte lane and then across the lanes, because the stage has
  // time to spare
  function automatic logic [63:0] prefix_or(input logic [63:0] value);
    logic [63:0] result;
    logic        carry;
    carry = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      logic inner;
      inner = 1'b0;
      for (int j = 0; j < 8; j++) begin
        inner = inner | value[8*lane + j];
        result[8*lane + j] = inner | carry;
      end
      carry = carry | inner;
    end
    return result;
  endfunction

  function automatic logic [63:0] suffix_or(input logic [63:0] value);
    logic [63:0] result;
    logic        carry;
    carry = 1'b0;
    for (int lane = 7; lane >= 0; lane--) begin
      logic inner;
      inner = 1'b0;
      for (int j = 7; j >= 0; j--) begin
        inner = inner | value[8*lane + j];
        result[8*lane + j] = inner | carry;
      end
      carry = carry | inner;
    end
    return result;
  endfunction

  function automatic logic [5:0] position(input logic [63:0] one_hot);
    logic [5:0] result;
    result = 6'd0;
    for (int i = 0; i < 64; i++) begin
      result = result | (one_hot[i] ? 6'(i) : 6'd0);
    end
    return result;
  endfunction

  function automatic logic [7:0] lane_any(input logic [63:0] value);
    logic [7:0] result;
    for (int lane = 0; lane < 8; lane++) begin
      result[lane] = |value[8*lane +: 8];
    end
    return result;
  endfunction

  // Largest step first, so that each step only builds the bits that the later steps still read
  function automatic logic [12:0] extract(input logic [84:0] value, input logic [7:0] offset);
    logic [84:0] result;
    result = offset[7] ? 85'd0 : value;
    for (int step = 6; step >= 0; step--) begin
      result = offset[step] ? (result >> (1 << step)) : result;
    end
    return result[12:0];
  endfunction

  function automatic logic [12:0] low_mask(input logic [3:0] bits);
    return 13'((14'd1 << bits) - 14'd1);
  endfunction

  // BODY DECODE
  logic [63:0] body_data;
  logic [63:0] body_abort;

  assign body_data = body_coded | body_mark;
  assign body_abort = body_coded & body_mark;

  // HEAD OF THE WORD
  // Only the leading ones and the first zero depend on the ones carried in.
  logic [3:0] run_sum;
  logic       head_abort;
  logic       head_flag;
  logic       head_zero;
  logic       head_event;
  logic [2:0] head_ones;
  logic [2:0] head_count;
  logic [2:0] head_room;

  assign run_sum = {1'b0, ones_in} + {1'b0, lead_ones};
  assign head_abort = !empty && (ones_in != 3'd7) && (run_sum >= 4'd7);
  assign head_flag = !empty && has_zero && (run_sum == 4'd6);
  assign head_zero = !empty && has_zero && open_in && (run_sum <= 4'd4);
  assign head_event = head_abort || head_flag;
  assign head_room = 3'd5 - ones_in;
  assign head_ones = (!empty && open_in && (ones_in <= 3'd5)) ? ((lead_ones < head_room) ? lead_ones : head_room) : 3'd0;
  assign head_count = head_ones + 3'(head_zero);

  // EVENTS IN THE BODY
  // lead_zero: a flag's kept zero before its five ones. The bit before an abort stays frame data.
  logic [63:0] flags;
  logic [63:0] lead_zero;
  logic [64:0] event_mark;

  assign flags = body_mark & ~body_abort;
  assign lead_zero = flags & ~(body_data << 5) & ~64'h1f;
  assign event_mark = {body_mark, head_event};

  // Type of the latest event before each position, the head event counting as position -1. The scan
  // ripples within a byte lane and then across the lanes.
  logic [63:0] latest_flag;

  always_comb begin
    logic carry;
    carry = head_flag;
    for (int lane = 0; lane < 8; lane++) begin
      logic inner_any;
      logic inner_flag;
      inner_any = 1'b0;
      inner_flag = 1'b0;
      for (int j = 0; j < 8; j++) begin
        latest_flag[8*lane + j] = inner_any ? inner_flag : carry;
        if (body_mark[8*lane + j]) begin
          inner_any = 1'b1;
          inner_flag = flags[8*lane + j];
        end
      end
      carry = inner_any ? inner_flag : carry;
    end
  end

  // Events within the last L positions, from windows of powers of two
  logic [64:0] window [6];
  logic [63:0] near_12;
  logic [63:0] near_13;
  logic [63:0] near_52;
  logic [63:0] near_53;

  always_comb begin
    window[0] = event_mark;
    for (int k = 1; k < 6; k++) begin
      window[k] = window[k-1] | (window[k-1] << (1 << (k - 1)));
    end
  end

  assign near_12 = window[3][63:0] | (window[2][63:0] << 8);
  assign near_13 = near_12 | (window[0][63:0] << 12);
  assign near_52 = window[5][63:0] | (window[4][63:0] << 32) | (window[2][63:0] << 48);
  assign near_53 = near_52 | (window[0][63:0] << 52);

  // Segments that begin and end in the word: at least 8 bits, fewer than 48 bits
  logic [63:0] has_byte;
  logic [63:0] has_frame;
  logic [63:0] short_end;
  logic [63:0] abort_end;
  logic [63:0] complete_end;

  assign has_byte = (lead_zero & ~near_13) | (~lead_zero & ~near_12);
  assign has_frame = (lead_zero & ~near_53) | (~lead_zero & ~near_52);
  assign short_end = flags & latest_flag & has_byte & ~has_frame;
  assign abort_end = body_abort & latest_flag & has_byte;
  assign complete_end = flags & latest_flag & has_frame;

  // Both kinds of end are at least 13 positions apart, so a byte lane holds at most one of each
  assign drop_length = 2'($countones(lane_any(short_end)));
  assign drop_abort = 2'($countones(lane_any(abort_end)));

  // First, second and last body events
  logic [63:0] first_event;
  logic [63:0] later_events;
  logic [63:0] second_event;
  logic [63:0] last_event;
  logic        any_event;
  logic [5:0]  first_position;
  logic [5:0]  second_position;
  logic [5:0]  last_position;
  logic        first_lead;
  logic        second_lead;
  logic        first_abort;
  logic        last_abort;
  logic        complete_first;
  logic        complete_second;

  assign first_event = body_mark & ~(prefix_or(body_mark) << 1);
  assign later_events = body_mark & ~first_event;
  assign second_event = later_events & ~(prefix_or(later_events) << 1);
  assign last_event = body_mark & ~(suffix_or(body_mark) >> 1);
  assign any_event = |body_mark;
  assign first_position = position(first_event);
  assign second_position = position(second_event);
  assign last_position = position(last_event);
  assign first_lead = |(first_event & lead_zero);
  assign second_lead = |(second_event & lead_zero);
  assign first_abort = |(first_event & body_abort);
  assign last_abort = |(last_event & body_abort);
  assign complete_first = |(first_event & complete_end);
  assign complete_second = |(second_event & complete_end);

  // SUSPECT BITS AT THE WORD END
  // The trailing ones and the kept zero before them may still turn into a flag or an abort.
  logic [2:0] end_run;
  logic [2:0] suspect_ones;
  logic       suspect_zero;

  assign end_run = empty ? ones_in : end_ones;
  assign suspect_ones = (end_run > 3'd5) ? 3'd5 : end_run;
  assign suspect_zero = empty ? zero_in : (end_zero_first ? head_zero : end_zero_kept);

  // FRAME OPEN AT THE WORD START
  logic [5:0]  head_bits;
  logic [18:0] head_stream;
  logic [4:0]  body_offset;
  logic [84:0] stream;
  logic [6:0]  stream_count;
  logic [6:0]  head_cut;
  logic [6:0]  body_cut;
  logic [6:0]  close_cut;
  logic [6:0]  stream_safe;
  logic [3:0]  stream_bytes;
  logic [3:0]  stream_rest_count;

  assign head_bits = 6'((7'd1 << head_ones) - 7'd1);
  assign head_stream = {6'd0, pending_in} | ({13'd0, head_bits} << pending_count_in);
  assign body_offset = 5'(pending_count_in) + 5'(head_count);
  assign stream = {66'd0, head_stream} | ({21'd0, body_data} << body_offset);
  assign stream_count = 7'(pending_count_in) + 7'(head_count) + body_count;

  assign head_cut = 7'(pending_count_in) + 7'(head_ones) - 7'd5 - 7'(zero_in && head_flag);
  assign body_cut = 7'(body_offset) + 7'(first_position) - 7'd4 - 7'(first_lead)
                    - 7'((first_position == 6'd4) && head_zero && !first_abort);
  assign close_cut = head_event ? head_cut : body_cut;
  assign close_end = open_in && (head_event || any_event);
  assign close_abort = head_event ? head_abort : first_abort;
  assign close_partial = (close_cut[2:0] != 3'd0);

  assign stream_safe = stream_count - 7'(suspect_ones) - 7'(suspect_zero);
  assign stream_bytes = (stream_safe[6:3] > 4'd8) ? 4'd8 : stream_safe[6:3];
  assign close_bytes = close_end ? close_cut[6:3] : stream_bytes;
  assign close_data = stream[63:0];

  assign stream_rest_count = 4'(stream_count - {stream_bytes, 3'd0});

  // FRAME THAT BEGINS IN THE WORD
  logic       last_flag;
  logic [6:0] open_start;
  logic [6:0] segment_count;
  logic [6:0] segment_safe;
  logic [2:0] segment_bytes;
  logic [6:0] rest_start;
  logic [3:0] segment_rest_count;
  logic       complete;
  logic [6:0] complete_start;
  logic [6:0] complete_cut;
  logic [6:0] complete_count;
  logic [6:0] record_start;

  assign last_flag = any_event ? !last_abort : head_flag;
  assign open_start = any_event ? 7'(last_position) + 7'd1 : 7'd0;
  assign segment_count = body_count - open_start;
  assign segment_safe = segment_count - 7'(suspect_ones) - 7'(suspect_zero);
  assign segment_bytes = segment_safe[5:3];
  assign rest_start = open_start + {1'b0, segment_bytes, 3'd0};
  assign segment_rest_count = 4'(segment_count - {1'b0, segment_bytes, 3'd0});

  // A whole frame of 6 bytes or more fits in a word at most once, between its first two flags
  assign complete = complete_first || complete_second;
  assign complete_start = complete_first ? 7'd0 : 7'(first_position) + 7'd1;
  assign complete_cut = complete_first ? 7'(first_position) - 7'd4 - 7'(first_lead)
                                       : 7'(second_position) - 7'd4 - 7'(second_lead);
  assign complete_count = complete_cut - complete_start;

  assign record_start = complete ? complete_start : open_start;
  assign open_data = body_data >> record_start;
  assign open_bytes = complete ? complete_count[6:3] : {1'b0, segment_bytes};
  assign open_valid = complete || (last_flag && (segment_bytes != 3'd0));
  assign open_end = complete;
  assign open_partial = complete && (complete_count[2:0] != 3'd0);
  assign opened = last_flag;

  // STUFFING CONTEXT AFTER THE WORD
  // The bits left over are taken from the stream in both cases, because the body sits in the stream
  // right after the carried bits. This needs the pending bits above the pending count to be zero,
  // which every context that is written or forwarded keeps.
  logic        event_seen;
  logic [7:0]  rest_offset;
  logic [12:0] rest;
  logic [3:0]  rest_count;

  assign event_seen = head_event || any_event;
  assign open_out = event_seen ? last_flag : open_in;
  assign ones_out = empty ? ones_in : (has_zero ? end_ones : 3'd7);
  assign zero_out = open_out && suspect_zero;

  assign rest_offset = event_seen ? 8'(body_offset) + 8'(rest_start) : {1'b0, stream_bytes, 3'd0};
  assign rest = extract(stream, rest_offset);
  assign rest_count = event_seen ? segment_rest_count : stream_rest_count;
  assign pending_out = open_out ? (rest & low_mask(rest_count)) : 13'd0;
  assign pending_count_out = open_out ? rest_count : 4'd0;

endmodule
