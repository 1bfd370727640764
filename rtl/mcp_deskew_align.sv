// Read pointers, marker hunt and lock of one framer's eight deskew queues.
module mcp_deskew_align (
  input  logic        clk_d2,
  input  logic        deskew_clear_d2,
  input  logic [7:0]  instance_enable,
  input  logic [55:0] write_pointer,           // clk_1g, i i in bits 7i+6:7i
  input  logic        restart,                 // overrun or setting change, back to hunt
  input  logic        flush,                   // the write side has restarted after a row loss
  input  logic        reconfigure,             // setting change, a loss when locked
  input  logic        grant,                   // the read is issued at this edge
  input  logic        examine,                 // read data of this framer is taken at this edge
  input  logic        examine_locked,          // that read was issued in lock
  input  logic [7:0]  examine_mask,
  input  logic [7:0]  examine_marker,
  input  logic        examine_mismatch,
  input  logic [79:0] examine_window,          // window numbers, instance i in bits 10i+9:10i
  output logic        request,
  output logic        request_locked,
  output logic [7:0]  read_mask,
  output logic [47:0] read_address,
  output logic [55:0] head,
  output logic        locked,
  output logic        row_pass,
  output logic        row_loss,                // mismatch in a locked row
  output logic        loss
);

  logic [7:0][6:0] write_seen;
  logic [7:0][6:0] read_pointer;
  logic [7:0][6:0] head_pointer;
  logic [7:0][6:0] head_next;
  logic [7:0]      stopped;
  logic [7:0]      stopped_next;
  logic [7:0]      available;
  logic [7:0]      hunt_mask;
  logic [7:0]      seen;
  logic [7:0]      stop;
  logic [7:0]      advance;
  logic [7:0]      discard;
  logic [7:0]      stale_marker;
  logic [7:0][9:0] taken_window;               // of the entry each instance took last in hunt
  logic [9:0]      hunt_window;                // latest window that the hunt has taken
  logic [7:0][9:0] ahead;                      // windows from that one to each entry taken now
  logic [7:0][9:0] candidate;
  logic [3:0][9:0] latest_pair;
  logic [1:0][9:0] latest_quad;
  logic [9:0]      step;
  logic            any_enabled;
  logic            examine_row;
  logic            examine_hunt;
  logic            flush_wait;                 // a row loss waits for its flush
  logic            enter_lock;
  logic            flushed;                    // the read returning now was issued before a flush

  // WRITE POINTERS SEEN AT CLK_D2
  always_ff @(posedge clk_d2) begin
    if (deskew_clear_d2) begin
      write_seen <= '0;
      flushed <= 1'b0;
    end else begin
      write_seen <= write_pointer;
      flushed <= restart | flush;
    end
  end

  // READ REQUEST
  for (genvar i = 0; i < 8; i++) begin : g_request
    assign available[i] = read_pointer[i] != write_seen[i];
    assign read_address[6*i +: 6] = read_pointer[i][5:0];
    assign head[7*i +: 7] = head_pointer[i];
  end

  assign any_enabled = |instance_enable;
  assign hunt_mask = {8{~locked & ~flush_wait}} & instance_enable & ~stopped & available;
  assign request_locked = locked & any_enabled & (&(available | ~instance_enable));
  assign request = request_locked | (|hunt_mask);
  assign read_mask = locked ? instance_enable : hunt_mask;

  // EXAMINE
  // A row read in lock is checked and consumed, pass or fail. In hunt every entry that is
  // not a marker is discarded, and an instance stops at its first marker.
  assign examine_row = examine & examine_locked & locked;
  assign examine_hunt = examine & ~examine_locked & ~locked & ~flushed;
  assign row_pass = examine_row & ~examine_mismatch & ~restart;
  assign row_loss = examine_row & examine_mismatch & ~restart;
  assign loss = row_loss | (reconfigure & locked);
  assign seen = {8{examine_hunt}} & examine_mask & ~stopped;
  assign stop = seen & examine_marker;
  assign discard = seen & ~examine_marker;
  assign stopped_next = stopped | stop;

  // STALE MARKERS
  // The write side numbers the multiframes of a hunt by windows of beats, modulo 1024. A waiting marker of a
  // window before the latest one that the hunt has taken on any instance is stale, since no instance can still
  // bring a marker of its window. An entry is never 512 windows or more from that latest one, because every
  // window between is opened by a marker that waits unread in one of the eight queues of 64 entries. The
  // latest window is taken at the examine edge, so the stale compare is short and the framer locks one cycle
  // after its last marker.
  for (genvar i = 0; i < 8; i++) begin : g_ahead
    assign ahead[i] = examine_window[10*i +: 10] - hunt_window;
    assign candidate[i] = (seen[i] & ~ahead[i][9]) ? ahead[i] : '0;
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign latest_pair[pair] = (candidate[2*pair + 1] > candidate[2*pair]) ? candidate[2*pair + 1] : candidate[2*pair];
  end

  for (genvar quad = 0; quad < 2; quad++) begin : g_quad
    assign latest_quad[quad] = (latest_pair[2*quad + 1] > latest_pair[2*quad]) ? latest_pair[2*quad + 1] :
                               latest_pair[2*quad];
  end

  assign step = (latest_quad[1] > latest_quad[0]) ? latest_quad[1] : latest_quad[0];

  always_ff @(posedge clk_d2) begin
    for (int i = 0; i < 8; i++) begin
      if (seen[i]) begin
        taken_window[i] <= examine_window[10*i +: 10];
      end
    end
  end

  always_ff @(posedge clk_d2) begin
    if (deskew_clear_d2 | restart | flush | row_loss) begin
      hunt_window <= '0;
    end else begin
      hunt_window <= hunt_window + step;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_stale
    assign stale_marker[i] = ~locked & stopped[i] & instance_enable[i] & (taken_window[i] != hunt_window);
  end

  assign enter_lock = any_enabled & ~flush_wait & ((stopped & instance_enable) == instance_enable) &
                      ~(|stale_marker);
  assign advance = ({8{examine_row}} & examine_mask) | discard | stale_marker;

  for (genvar i = 0; i < 8; i++) begin : g_head
    assign head_next[i] = head_pointer[i] + {6'd0, advance[i]};
  end

  // POINTERS AND STATE
  // Reads in flight are dropped by moving the read pointers. Data that comes back for
  // them no longer matches the framer's state and is ignored. A setting change restarts
  // the framer, so the loss that it counts needs no branch here. After a row loss the
  // framer reads nothing until the flush that the loss asks for.
  always_ff @(posedge clk_d2) begin
    if (deskew_clear_d2 | flush) begin
      flush_wait <= 1'b0;
    end else if (row_loss) begin
      flush_wait <= 1'b1;
    end
  end

  always_ff @(posedge clk_d2) begin
    if (deskew_clear_d2) begin
      read_pointer <= '0;
      head_pointer <= '0;
      stopped <= '0;
      locked <= 1'b0;
    end else if (restart | flush) begin
      read_pointer <= write_seen;
      head_pointer <= write_seen;
      stopped <= '0;
      locked <= 1'b0;
    end else if (row_loss) begin
      read_pointer <= head_next;
      head_pointer <= head_next;
      stopped <= '0;
      locked <= 1'b0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (stale_marker[i] | stop[i]) begin
          read_pointer[i] <= head_next[i];
        end else if (grant & read_mask[i]) begin
          read_pointer[i] <= read_pointer[i] + 7'd1;
        end
      end
      head_pointer <= head_next;
      stopped <= stopped_next & ~stale_marker;
      locked <= (locked | enter_lock) & any_enabled;
    end
  end

endmodule
