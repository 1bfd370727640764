// Read pointers, marker hunt and lock of one framer's eight deskew queues.
module mcp_deskew_align #(
  parameter int WAIT_BITS = 3                  // a marker is stale after 2**(WAIT_BITS-1) discards
) (
  input  logic        clk_d2,
  input  logic        deskew_clear_d2,
  input  logic [7:0]  instance_enable,
  input  logic [55:0] write_pointer,           // clk_1g, i i in bits 7i+6:7i
  input  logic        restart,                 // overrun, back to hunt
  input  logic        grant,                   // the read is issued at this edge
  input  logic        examine,                 // read data of this framer is taken at this edge
  input  logic        examine_locked,          // that read was issued in lock
  input  logic [7:0]  examine_mask,
  input  logic [7:0]  examine_marker,
  input  logic        examine_mismatch,
  output logic        request,
  output logic        request_locked,
  output logic [7:0]  read_mask,
  output logic [47:0] read_address,
  output logic [55:0] head,
  output logic        locked,
  output logic        row_pass,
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
  logic [7:0][WAIT_BITS-1:0] waiting;
  logic            waiting_long;
  logic            stale;
  logic            any_enabled;
  logic            examine_row;
  logic            examine_hunt;
  logic            enter_lock;
  logic            flushed;                    // the read returning now was issued before a flush

  // WRITE POINTERS SEEN AT CLK_D2
  always_ff @(posedge clk_d2) begin
    if (deskew_clear_d2) begin
      write_seen <= '0;
      flushed <= 1'b0;
    end else begin
      write_seen <= write_pointer;
      flushed <= restart;
    end
  end

  // READ REQUEST
  for (genvar i = 0; i < 8; i++) begin : g_request
    assign available[i] = read_pointer[i] != write_seen[i];
    assign read_address[6*i +: 6] = read_pointer[i][5:0];
    assign head[7*i +: 7] = head_pointer[i];
  end

  assign any_enabled = |instance_enable;
  assign hunt_mask = {8{~locked}} & instance_enable & ~stopped & available;
  assign request_locked = locked & any_enabled & (&(available | ~instance_enable));
  assign request = request_locked | (|hunt_mask);
  assign read_mask = locked ? instance_enable : hunt_mask;

  // EXAMINE
  // A row read in lock is checked and consumed, pass or fail. In hunt every entry that is
  // not a marker is discarded, and an instance stops at its first marker.
  assign examine_row = examine & examine_locked & locked;
  assign examine_hunt = examine & ~examine_locked & ~locked & ~flushed;
  assign row_pass = examine_row & ~examine_mismatch & ~restart;
  assign loss = examine_row & examine_mismatch & ~restart;
  assign seen = {8{examine_hunt}} & examine_mask & ~stopped;
  assign stop = seen & examine_marker;
  assign discard = seen & ~examine_marker;
  assign stopped_next = stopped | stop;
  assign enter_lock = any_enabled & ((stopped_next & instance_enable) == instance_enable);

  // STALE MARKERS
  // After an overrun the queues are flushed, so a marker that an instance took just
  // before the flush may be missing in the others. When an instance that still hunts
  // discards 2**(WAIT_BITS-1) entries while another waits at a marker, that marker is a
  // multiframe early, and the waiting instances drop their markers and hunt on. This
  // holds while the instances of a framer are fewer entries apart than that limit and
  // a multiframe holds more written entries than the limit.
  always_comb begin
    waiting_long = 1'b0;
    for (int i = 0; i < 8; i++) begin
      waiting_long = waiting_long | waiting[i][WAIT_BITS-1];
    end
  end

  assign stale = ~locked & ~enter_lock & waiting_long;
  assign stale_marker = {8{stale}} & stopped_next & instance_enable;
  assign advance = ({8{examine_row}} & examine_mask) | discard | stale_marker;

  for (genvar i = 0; i < 8; i++) begin : g_head
    assign head_next[i] = head_pointer[i] + {6'd0, advance[i]};
  end

  always_ff @(posedge clk_d2) begin
    if (deskew_clear_d2 | restart | loss | stale | ~(|(stopped_next & instance_enable))) begin
      waiting <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        waiting[i] <= waiting[i] + {{(WAIT_BITS-1){1'b0}}, discard[i] & ~waiting[i][WAIT_BITS-1]};
      end
    end
  end

  // POINTERS AND STATE
  // Reads in flight are dropped by moving the read pointers. Data that comes back for
  // them no longer matches the framer's state and is ignored.
  always_ff @(posedge clk_d2) begin
    if (deskew_clear_d2) begin
      read_pointer <= '0;
      head_pointer <= '0;
      stopped <= '0;
      locked <= 1'b0;
    end else if (restart) begin
      read_pointer <= write_seen;
      head_pointer <= write_seen;
      stopped <= '0;
      locked <= 1'b0;
    end else if (loss) begin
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
