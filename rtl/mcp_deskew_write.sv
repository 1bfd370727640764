// Holding queue, write pointers and overrun counts of one deskew instance.
module mcp_deskew_write (
  input  logic        clk_1g,
  input  logic        reset_1g,
  input  logic        deskew_clear_1g,
  input  logic        strobe_d4_1g,
  input  logic        entry_drop,              // beat was sampled while the queue was cleared
  input  logic        otu_entry_valid,
  input  logic [39:0] otu_entry,
  input  logic        otu_entry_beat,
  input  logic        flexo_entry_valid,
  input  logic [39:0] flexo_entry,
  input  logic        flexo_entry_beat,
  input  logic [1:0]  count_beats,             // framer f's window is open to this instance's beats
  input  logic [1:0]  count_first,             // framer f's next window opened at the last edge
  input  logic [1:0]  hunt_start,              // framer f starts a hunt at this edge
  input  logic [1:0]  reached_any,             // framer f's window closed at the last edge
  input  logic [1:0]  ending_any,              // an instance of framer f sends its last beat of the window
  input  logic [9:0]  otu_window,              // window number of the OTUCn hunt
  input  logic [9:0]  otu_window_next,
  input  logic [9:0]  flexo_window,
  input  logic [9:0]  flexo_window_next,
  input  logic [6:0]  otu_head,                // clk_d2
  input  logic [6:0]  flexo_head,              // clk_d2
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  output logic [6:0]  otu_write_pointer,
  output logic [6:0]  flexo_write_pointer,
  output logic [1:0]  dropped,                 // framer f lost a beat at the last edge
  output logic [1:0]  reached,                 // this instance has sent the limit of beats in framer f's window
  output logic [1:0]  ending,                  // this beat is the instance's last one in framer f's window
  output logic [5:0]  overrun_increment        // framer f in bits 3f+2:3f
);

  logic [1:0][6:0] head_seen;
  logic [1:0][6:0] write_pointer;
  logic [1:0][7:0] count;
  logic [1:0][7:0] arrival_count;
  logic [1:0]      arrive;
  logic [1:0]      full;
  logic [1:0][1:0] drops;
  logic [1:0][1:0] drops_seen;
  logic [1:0][2:0] total;
  logic [1:0][2:0] accumulated;
  logic [1:0][2:0] published;

  logic            first_framer;
  logic [57:0]     first;
  logic [57:0]     flexo;
  logic            keep;
  logic            arrival_drop;

  logic            head_valid;
  logic            head_framer;
  logic [57:0]     head;                       // bits 57:48: window number at arrival
  logic            next_valid;
  logic            next_framer;
  logic [57:0]     next;

  logic [1:0]      counted;
  logic [4:0]      otu_after;                  // beats since the window opened, up to 16
  logic [2:0]      flexo_after;                // up to 4
  logic [1:0][9:0] arrival_window;

  // READ POINTERS SEEN BY THE WRITER
  always_ff @(posedge clk_1g) begin
    if (deskew_clear_1g) begin
      head_seen <= '0;
    end else begin
      head_seen[0] <= otu_head;
      head_seen[1] <= flexo_head;
    end
  end

  // BEAT COUNTS
  // Counted over every entry that reaches the writer, dropped ones included, so that a
  // lost beat shows as a count step at the aligned read.
  assign arrive[0] = otu_entry_valid & ~entry_drop;
  assign arrive[1] = flexo_entry_valid & ~entry_drop;
  assign arrival_count[0] = otu_entry[39] ? 8'd0 : count[0];
  assign arrival_count[1] = flexo_entry[39] ? 8'd0 : count[1];

  always_ff @(posedge clk_1g) begin
    if (deskew_clear_1g) begin
      count <= '0;
    end else begin
      for (int framer = 0; framer < 2; framer++) begin
        if (arrive[framer]) begin
          count[framer] <= arrival_count[framer] + 8'd1;
        end
      end
    end
  end

  // BEATS IN THE WINDOW
  // Every beat of the tap is counted, written or not, from the marker that opened the framer's window. The
  // window ends at the edge at which an instance sends its beat of the stale marker limit (16 beats on OTUCn,
  // 4 on FlexO), and the counts restart at the next edge. A marker of the ending edge opens the next window,
  // whose count then starts with the beats of that next edge.
  assign counted = {flexo_entry_beat, otu_entry_beat} & {2{~entry_drop}};

  always_ff @(posedge clk_1g) begin
    if (count_first[0]) begin
      otu_after <= {4'd0, counted[0]};
    end else if (~count_beats[0]) begin
      otu_after <= '0;
    end else if (counted[0] & ~otu_after[4]) begin
      otu_after <= otu_after + 5'd1;
    end
  end

  always_ff @(posedge clk_1g) begin
    if (count_first[1]) begin
      flexo_after <= {2'd0, counted[1]};
    end else if (~count_beats[1]) begin
      flexo_after <= '0;
    end else if (counted[1] & ~flexo_after[2]) begin
      flexo_after <= flexo_after + 3'd1;
    end
  end

  // A count at the limit minus one is always within an open window, since the counts are held at zero outside
  // one, so the ending flag needs no other term and stays a short path into the other instances.
  assign reached = {flexo_after[2], otu_after[4]};
  assign ending[0] = counted[0] & (otu_after == 5'd15);
  assign ending[1] = counted[1] & (flexo_after == 3'd3);

  // An entry belongs to the next window from the ending edge on. The number is taken at arrival, since the
  // window can close before the write.
  assign arrival_window[0] = hunt_start[0] ? '0 : (reached_any[0] | ending_any[0]) ? otu_window_next : otu_window;
  assign arrival_window[1] = hunt_start[1] ? '0 : (reached_any[1] | ending_any[1]) ? flexo_window_next :
                             flexo_window;

  // HOLDING QUEUE
  // The head is written or dropped at every edge. An OTUCn entry goes ahead of a FlexO
  // entry of the same cycle, and a FlexO entry that finds no room is dropped.
  assign flexo = {arrival_window[1], arrival_count[1], flexo_entry};
  assign first_framer = ~arrive[0];
  assign first = arrive[0] ? {arrival_window[0], arrival_count[0], otu_entry} : flexo;
  assign keep = next_valid;
  assign arrival_drop = keep & (&arrive);

  always_ff @(posedge clk_1g) begin
    if (deskew_clear_1g) begin
      head_valid <= 1'b0;
      head_framer <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= keep | (|arrive);
      head_framer <= keep ? next_framer : first_framer;
      next_valid <= keep ? (|arrive) : (&arrive);
    end
  end

  always_ff @(posedge clk_1g) begin
    head <= keep ? next : first;
    next_framer <= keep ? first_framer : 1'b1;
    next <= (keep & arrive[0]) ? first : flexo;
  end

  // MACRO WRITE
  for (genvar framer = 0; framer < 2; framer++) begin : g_full
    assign full[framer] = (write_pointer[framer][5:0] == head_seen[framer][5:0]) &
                          (write_pointer[framer][6] != head_seen[framer][6]);
  end

  assign write_enable = head_valid & ~full[head_framer];
  assign write_address = {head_framer, write_pointer[head_framer][5:0]};
  assign write_data = {6'h00, head};

  always_ff @(posedge clk_1g) begin
    if (deskew_clear_1g) begin
      write_pointer <= '0;
    end else if (write_enable) begin
      write_pointer[head_framer] <= write_pointer[head_framer] + 7'd1;
    end
  end

  assign otu_write_pointer = write_pointer[0];
  assign flexo_write_pointer = write_pointer[1];

  // OVERRUN COUNTS
  // Drops are registered before they are added, to keep the holding queue logic out of
  // the counter path. Increments are published at clk_d4 edges and held for one clk_d4
  // cycle. Only rst_n clears them, so the drops before a soft reset are still counted.
  assign drops[0] = {1'b0, head_valid & ~head_framer & full[0]};
  assign drops[1] = {1'b0, head_valid & head_framer & full[1]} + {1'b0, arrival_drop};

  for (genvar framer = 0; framer < 2; framer++) begin : g_count
    logic [3:0] sum;

    assign sum = {1'b0, accumulated[framer]} + {2'b00, drops_seen[framer]};
    assign total[framer] = sum[3] ? 3'd7 : sum[2:0];
  end

  // The OTUCn framer drops at most one beat a cycle, so its upper bit takes no flop
  assign drops_seen[0][1] = 1'b0;

  always_ff @(posedge clk_1g) begin
    if (reset_1g) begin
      drops_seen[0][0] <= 1'b0;
      drops_seen[1] <= '0;
      accumulated <= '0;
      published <= '0;
    end else begin
      drops_seen[0][0] <= drops[0][0];
      drops_seen[1] <= drops[1];
      if (strobe_d4_1g) begin
        published <= total;
        accumulated <= '0;
      end else begin
        accumulated <= total;
      end
    end
  end

  assign dropped[0] = |drops_seen[0];
  assign dropped[1] = |drops_seen[1];
  assign overrun_increment = published;

endmodule
