// Response and frame queues of the management egress, their arbitration and the output flops.
module mcp_mgmt_egress (
  input  logic        clk_d4,
  input  logic        reset_d4,
  input  logic        reset_frame,
  input  logic        phase_set,
  input  logic        response_push,
  input  logic [63:0] response_word,
  output logic        response_room,
  input  logic        egress_valid,
  input  logic [63:0] egress_data,
  input  logic [4:0]  egress_channel,
  input  logic        egress_sof,
  input  logic        egress_eof,
  input  logic [2:0]  egress_bytes,
  input  logic [2:0]  egress_status,
  output logic        egress_credit,
  output logic [63:0] mgmt_out_data,
  output logic        mgmt_out_valid,
  input  logic        mgmt_out_ready,
  output logic [5:0]  mgmt_out_channel,
  output logic        mgmt_out_sof,
  output logic        mgmt_out_eof,
  output logic [2:0]  mgmt_out_bytes,
  output logic [2:0]  mgmt_out_status,
  output logic        taken_valid,
  output logic [4:0]  taken_channel,
  output logic [2:0]  taken_status
);

  import mcp_pkg::*;

  localparam int FRAME_DEPTH = 4;
  localparam int FRAME_BITS = 77;

  logic [63:0] response_entries [2];  // qualified by response_count
  logic        response_write;
  logic        response_read;
  logic [1:0]  response_count;

  logic [FRAME_BITS-1:0] frame_entries [FRAME_DEPTH];  // qualified by frame_count
  logic [1:0]            frame_write;
  logic [1:0]            frame_read;
  logic [2:0]            frame_count;
  logic [FRAME_BITS-1:0] frame_incoming;
  logic [FRAME_BITS-1:0] frame_head;

  logic [31:0] open;           // a frame of the channel was started on the egress and not ended
  logic        closing;
  logic [4:0]  closing_channel;
  logic        closing_word;

  logic        output_full;
  logic        output_free;
  logic        taken;
  logic        last_frame;     // the last word loaded was of the frame class
  logic        response_waiting;
  logic        frame_blocked;
  logic        from_queue;
  logic        from_egress;
  logic        frame_waiting;
  logic        load_response;
  logic        load_frame;
  logic        load;
  logic        frame_moved;
  logic        frame_push;
  logic        frame_pop;
  logic [FRAME_BITS-1:0] frame_word;

  // CANDIDATES
  assign taken = mgmt_out_valid && mgmt_out_ready;
  assign output_free = !output_full || taken;

  assign response_waiting = (response_count != 2'd0);
  assign closing_word = closing && (open != '0);
  assign frame_blocked = reset_frame || closing;
  assign from_queue = !frame_blocked && (frame_count != 3'd0);
  assign from_egress = !frame_blocked && (frame_count == 3'd0) && egress_valid;
  assign frame_waiting = closing_word || from_queue || from_egress;

  // ARBITRATION
  // The class not loaded last goes first when both wait
  assign load_response = output_free && response_waiting && (!frame_waiting || last_frame);
  assign load_frame = output_free && frame_waiting && !load_response;
  assign load = load_response || load_frame;
  assign frame_moved = load_frame && !closing_word;
  assign frame_pop = load_frame && from_queue;
  assign frame_push = egress_valid && !(load_frame && from_egress);

  always_ff @(posedge clk_d4) begin
    if (reset_d4) begin
      last_frame <= 1'b0;
    end else if (load) begin
      last_frame <= load_frame;
    end
  end

  // RESPONSE QUEUE
  assign response_write = response_push;
  assign response_read = load_response;
  assign response_room = (response_count != 2'd2);

  always_ff @(posedge clk_d4) begin
    if (reset_d4) begin
      response_count <= '0;
    end else begin
      response_count <= response_count + {1'b0, response_write} - {1'b0, response_read};
    end
  end

  // Entry 0 is the head, so a push into an occupied queue lands in entry 1 or follows the pop
  always_ff @(posedge clk_d4) begin
    if (response_read) begin
      response_entries[0] <= response_entries[1];
    end
    if (response_write) begin
      if (response_count == 2'd0 || (response_count == 2'd1 && response_read)) begin
        response_entries[0] <= response_word;
      end else begin
        response_entries[1] <= response_word;
      end
    end
  end

  // FRAME QUEUE
  // A frame soft reset empties it together with the queue manager's credits
  assign frame_incoming = {egress_channel, egress_sof, egress_eof, egress_bytes, egress_status, egress_data};
  assign frame_head = frame_entries[frame_read];

  always_ff @(posedge clk_d4) begin
    if (reset_d4 || reset_frame) begin
      frame_write <= '0;
      frame_read <= '0;
      frame_count <= '0;
    end else begin
      if (frame_push) begin
        frame_write <= frame_write + 2'd1;
      end
      if (frame_pop) begin
        frame_read <= frame_read + 2'd1;
      end
      frame_count <= frame_count + {2'd0, frame_push} - {2'd0, frame_pop};
    end
  end

  always_ff @(posedge clk_d4) begin
    if (frame_push) begin
      frame_entries[frame_write] <= frame_incoming;
    end
  end

  always_ff @(posedge clk_d4) begin
    if (reset_d4 || reset_frame) begin
      egress_credit <= 1'b0;
    end else begin
      egress_credit <= frame_moved;
    end
  end

  // OPEN FRAMES
  // After a frame soft reset every open channel gets one status 6 word, lowest channel first, ahead of
  // any new frame word
  always_comb begin
    closing_channel = '0;
    for (int c = 31; c >= 0; c--) begin
      if (open[c]) begin
        closing_channel = 5'(c);
      end
    end
  end

  always_comb begin
    if (closing_word) begin
      frame_word = {closing_channel, 1'b0, 1'b1, 3'd0, STATUS_RESET, 64'd0};
    end else if (from_queue) begin
      frame_word = frame_head;
    end else begin
      frame_word = frame_incoming;
    end
  end

  always_ff @(posedge clk_d4) begin
    if (reset_d4) begin
      open <= '0;
    end else if (load_frame) begin
      if (frame_word[70]) begin
        open[frame_word[76:72]] <= 1'b0;
      end else if (frame_word[71]) begin
        open[frame_word[76:72]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_d4) begin
    if (reset_d4) begin
      closing <= 1'b0;
    end else begin
      closing <= reset_frame || (closing && open != '0);
    end
  end

  // OUTPUT FLOPS
  // Valid is forced low while the port is disabled, and the word stays until the port is enabled again
  always_ff @(posedge clk_d4) begin
    if (reset_d4) begin
      output_full <= 1'b0;
      mgmt_out_valid <= 1'b0;
    end else begin
      output_full <= load || (output_full && !taken);
      mgmt_out_valid <= phase_set && (load || (output_full && !taken));
    end
  end

  always_ff @(posedge clk_d4) begin
    if (reset_d4) begin
      mgmt_out_data <= '0;
      mgmt_out_channel <= '0;
      mgmt_out_sof <= 1'b0;
      mgmt_out_eof <= 1'b0;
      mgmt_out_bytes <= '0;
      mgmt_out_status <= '0;
    end else if (load_response) begin
      mgmt_out_data <= response_entries[0];
      mgmt_out_channel <= RESPONSE_CHANNEL;
      mgmt_out_sof <= 1'b1;
      mgmt_out_eof <= 1'b1;
      mgmt_out_bytes <= 3'd7;
      mgmt_out_status <= STATUS_RESPONSE;
    end else if (load_frame) begin
      mgmt_out_data <= frame_word[63:0];
      mgmt_out_channel <= {1'b0, frame_word[76:72]};
      mgmt_out_sof <= frame_word[71];
      mgmt_out_eof <= frame_word[70];
      mgmt_out_bytes <= frame_word[69:67];
      mgmt_out_status <= frame_word[66:64];
    end
  end

  // COUNTED FRAME ENDS
  // Responses and status 6 words are not counted
  assign taken_valid = taken && mgmt_out_eof && !mgmt_out_channel[5] && (mgmt_out_status < STATUS_RESET);
  assign taken_channel = mgmt_out_channel[4:0];
  assign taken_status = mgmt_out_status;

endmodule
