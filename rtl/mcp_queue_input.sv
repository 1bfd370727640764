// Two-record input buffer of one engine in front of the frame-buffer writer.
module mcp_queue_input (
  input  logic         clk_d4,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         enable,          // free list swept, records may be taken
  input  logic [1:0]   record_valid,
  input  logic [4:0]   record_channel,
  input  logic [127:0] record_data,
  input  logic [7:0]   record_count,
  input  logic [1:0]   record_sof,
  input  logic [1:0]   record_eof,
  input  logic [5:0]   record_status,
  output logic         record_ready,
  output logic         front_valid,
  output logic [4:0]   front_channel,
  output logic [63:0]  front_data,
  output logic [3:0]   front_count,
  output logic         front_sof,
  output logic         front_eof,
  output logic [2:0]   front_status,
  input  logic         front_take,
  output logic [31:0]  data_waiting,    // a record with bytes that continues a frame
  output logic [31:0]  end_waiting      // an end record without bytes
);

  logic [1:0]   held_valid;
  logic [4:0]   held_channel;
  logic [127:0] held_data;
  logic [7:0]   held_count;
  logic [1:0]   held_sof;
  logic [1:0]   held_eof;
  logic [5:0]   held_status;

  logic         arriving;
  logic         from_held;
  logic [1:0]   source_valid;
  logic [4:0]   source_channel;
  logic [127:0] source_data;
  logic [7:0]   source_count;
  logic [1:0]   source_sof;
  logic [1:0]   source_eof;
  logic [5:0]   source_status;
  logic         slot;
  logic [1:0]   taken;
  logic [1:0]   held_valid_next;

  // FRONT RECORD
  // The buffer only fills while record_ready is low, so it never holds records of two engine words.
  assign arriving = record_ready && (record_valid != 2'b00);
  assign from_held = (held_valid != 2'b00);

  assign source_valid = from_held ? held_valid : (arriving ? record_valid : 2'b00);
  assign source_channel = from_held ? held_channel : record_channel;
  assign source_data = from_held ? held_data : record_data;
  assign source_count = from_held ? held_count : record_count;
  assign source_sof = from_held ? held_sof : record_sof;
  assign source_eof = from_held ? held_eof : record_eof;
  assign source_status = from_held ? held_status : record_status;

  assign slot = !source_valid[0];
  assign front_valid = (source_valid != 2'b00);
  assign front_channel = source_channel;
  assign front_data = slot ? source_data[127:64] : source_data[63:0];
  assign front_count = slot ? source_count[7:4] : source_count[3:0];
  assign front_sof = slot ? source_sof[1] : source_sof[0];
  assign front_eof = slot ? source_eof[1] : source_eof[0];
  assign front_status = slot ? source_status[5:3] : source_status[2:0];

  // BUFFER
  assign taken = (front_take && front_valid) ? (slot ? 2'b10 : 2'b01) : 2'b00;
  assign held_valid_next = (arriving ? record_valid : held_valid) & ~taken;

  always_ff @(posedge clk_d4) begin
    if (reset) begin
      held_valid <= 2'b00;
      record_ready <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
      record_ready <= enable && (held_valid_next == 2'b00);
    end
  end

  // Record fields load only when a word arrives
  logic held_clock;

  mcp_clock_gate u_gate (
    .clk         (clk_d4),
    .enable      (arriving),
    .test_enable (test_enable),
    .gated_clk   (held_clock)
  );

  // The engine's open record always starts a frame, has at most 7 bytes and ends GOOD or with an
  // FCS error, so these bits of it are constant
  assign held_data[127:120] = '0;
  assign held_count[7] = 1'b0;
  assign held_sof[1] = 1'b1;
  assign held_status[5:4] = '0;

  always_ff @(posedge held_clock) begin
    held_channel <= record_channel;
    held_data[119:0] <= record_data[119:0];
    held_count[6:0] <= record_count[6:0];
    held_sof[0] <= record_sof[0];
    held_eof <= record_eof;
    held_status[3:0] <= record_status[3:0];
  end

  // RECORDS WAITING A CHANNEL
  // The hold rule reads these, so records in the engine's output register count even before they are taken.
  always_comb begin
    data_waiting = '0;
    end_waiting = '0;
    for (int r = 0; r < 2; r++) begin
      if (held_valid[r] && !held_sof[r] && (held_count[4*r +: 4] != 4'd0)) begin
        data_waiting[held_channel] = 1'b1;
      end
      if (held_valid[r] && (held_count[4*r +: 4] == 4'd0)) begin
        end_waiting[held_channel] = 1'b1;
      end
      if (record_valid[r] && !record_sof[r] && (record_count[4*r +: 4] != 4'd0)) begin
        data_waiting[record_channel] = 1'b1;
      end
      if (record_valid[r] && (record_count[4*r +: 4] == 4'd0)) begin
        end_waiting[record_channel] = 1'b1;
      end
    end
  end

endmodule
