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
  input  logic [7:0]  examine_late,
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
  logic [7:0]      late;                       // of the entry each instance took last in hunt
  logic            late_seen;                  // this hunt has taken a late entry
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
  // A hunt starts on a flush or clear, which can fall between the markers of two instances,
  // so one instance may wait at a marker of a multiframe that another has lost. An entry is
  // late when its instance took the stale marker limit of beats after the first marker of
  // the hunt. Once any instance has taken a late entry, no instance can still bring a marker
  // of the first multiframe, so the markers that are not late are dropped and the hunt goes
  // on. Both are registered, so the framer locks one cycle after its last marker.
  always_ff @(posedge clk_d2) begin
    for (int i = 0; i < 8; i++) begin
      if (seen[i]) begin
        late[i] <= examine_late[i];
      end
    end
  end

  always_ff @(posedge clk_d2) begin
    if (deskew_clear_d2 | restart | flush | row_loss) begin
      late_seen <= 1'b0;
    end else if (|(seen & examine_late)) begin
      late_seen <= 1'b1;
    end
  end

  assign stale_marker = {8{~locked & late_seen}} & stopped & instance_enable & ~late;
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
