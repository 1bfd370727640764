// Forms the two output records of one engine word and advances the frame's FCS and length.
module mcp_delineator_record (
  input  logic         valid,
  input  logic         lost,
  input  logic         fcs32,
  input  logic [15:0]  max_length,
  input  logic         open_in,
  input  logic [63:0]  close_data,
  input  logic [3:0]   close_bytes,
  input  logic         close_end,
  input  logic         close_abort,
  input  logic         close_partial,
  input  logic [63:0]  open_data,
  input  logic [3:0]   open_bytes,
  input  logic         open_valid,
  input  logic         open_end,
  input  logic         open_partial,
  input  logic         opened,
  input  logic         open_out,
  input  logic [1:0]   drop_length_in,
  input  logic [1:0]   drop_abort_in,
  input  logic [31:0]  crc_in,
  input  logic [15:0]  length_in,
  input  logic         started_in,
  input  logic         discard_in,
  output logic [1:0]   record_valid,
  output logic [127:0] record_data,
  output logic [7:0]   record_count,
  output logic [1:0]   record_sof,
  output logic [1:0]   record_eof,
  output logic [5:0]   record_status,
  output logic [2:0]   drop_length,
  output logic [1:0]   drop_abort,
  output logic [31:0]  crc_out,
  output logic [15:0]  length_out,
  output logic         started_out,
  output logic         discard_out
);

  localparam logic [2:0] GOOD = 3'd0;
  localparam logic [2:0] FCS_ERROR = 3'd1;
  localparam logic [2:0] ABORT = 3'd2;
  localparam logic [2:0] LENGTH = 3'd3;
  localparam logic [2:0] LOST = 3'd4;

  function automatic logic [63:0] byte_mask(input logic [3:0] bytes);
    logic [63:0] mask;
    for (int b = 0; b < 8; b++) begin
      mask[8*b +: 8] = {8{bytes > 4'(b)}};
    end
    return mask;
  endfunction

  // FCS
  logic [31:0] crc_init;
  logic [31:0] crc_residue;
  logic [31:0] close_crc;
  logic [31:0] open_crc;

  assign crc_init = fcs32 ? 32'hffffffff : 32'h0000ffff;
  assign crc_residue = fcs32 ? 32'hdebb20e3 : 32'h0000f0b8;

  mcp_delineator_crc u_close_crc (
    .state  (crc_in),
    .data   (close_data),
    .bytes  (close_bytes),
    .fcs32  (fcs32),
    .result (close_crc)
  );

  mcp_delineator_crc u_open_crc (
    .state  (crc_init),
    .data   (open_data),
    .bytes  (open_bytes),
    .fcs32  (fcs32),
    .result (open_crc)
  );

  // LENGTH LIMIT
  logic [15:0] limit;
  logic [15:0] room;
  logic        cut;
  logic [3:0]  emit;
  logic [16:0] final_length;
  logic        short_frame;
  logic        has_byte;

  assign limit = (max_length < 16'd8) ? 16'd8 : max_length;
  assign room = (length_in >= limit) ? 16'd0 : limit - length_in;
  assign cut = (room < 16'(close_bytes));
  assign emit = cut ? room[3:0] : close_bytes;
  assign final_length = 17'(length_in) + 17'(close_bytes);
  assign short_frame = (final_length < 17'd6);
  assign has_byte = (length_in != 16'd0) || (close_bytes != 4'd0);

  // FRAME OPEN AT THE WORD START
  // A frame that had no record before this word is dropped when it is short or aborted.
  logic       live;
  logic       close_valid;
  logic       close_eof;
  logic [2:0] close_status;
  logic [3:0] close_count;
  logic       drop_short_here;
  logic       drop_abort_here;

  assign live = valid && open_in && !discard_in;

  always_comb begin
    close_valid = 1'b0;
    close_eof = 1'b0;
    close_status = GOOD;
    close_count = 4'd0;
    drop_short_here = 1'b0;
    drop_abort_here = 1'b0;
    if (lost) begin
      close_valid = live && started_in;
      close_eof = 1'b1;
      close_status = LOST;
    end else if (live && close_end && !close_abort) begin
      if (has_byte && !started_in && short_frame) begin
        drop_short_here = 1'b1;
      end else if (has_byte) begin
        close_valid = 1'b1;
        close_eof = 1'b1;
        close_count = emit;
        if (cut || short_frame) begin
          close_status = LENGTH;
        end else if (close_partial || (close_crc != crc_residue)) begin
          close_status = FCS_ERROR;
        end
      end
    end else if (live && close_end) begin
      if (started_in) begin
        close_valid = 1'b1;
        close_eof = 1'b1;
        close_count = emit;
        close_status = cut ? LENGTH : ABORT;
      end else if (has_byte) begin
        drop_abort_here = 1'b1;
      end
    end else if (live) begin
      close_valid = (emit != 4'd0) || cut;
      close_eof = cut;
      close_status = LENGTH;
      close_count = emit;
    end
  end

  // RECORDS
  logic       frame_valid;
  logic [2:0] frame_status;

  assign frame_valid = valid && !lost && open_valid;
  assign frame_status = (open_partial || (open_crc != crc_residue)) ? FCS_ERROR : GOOD;

  assign record_valid = {frame_valid, close_valid};
  assign record_data = {open_data & byte_mask(open_bytes), close_data & byte_mask(close_count)};
  assign record_count = {open_bytes, close_count};
  assign record_sof = {1'b1, !started_in};
  assign record_eof = {open_end, close_eof};
  assign record_status = {open_end ? frame_status : GOOD, close_eof ? close_status : GOOD};

  assign drop_length = 3'(drop_length_in) + 3'(drop_short_here);
  assign drop_abort = drop_abort_in + 2'(drop_abort_here);

  // FRAME STATE AFTER THE WORD
  always_comb begin
    crc_out = 32'd0;
    length_out = 16'd0;
    started_out = 1'b0;
    discard_out = 1'b0;
    if (lost || !valid) begin
      crc_out = 32'd0;
    end else if (opened) begin
      crc_out = open_end ? crc_init : open_crc;
      length_out = open_end ? 16'd0 : 16'(open_bytes);
      started_out = !open_end && (open_bytes != 4'd0);
    end else if (open_out) begin
      crc_out = close_crc;
      length_out = length_in + 16'(emit);
      started_out = started_in || (live && (emit != 4'd0));
      discard_out = discard_in || (live && cut);
    end
  end

endmodule
