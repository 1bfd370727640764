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
  input  logic [1:0]  count_beats,             // framer f wrote a marker since its hunt started
  input  logic [1:0]  hunt_start,              // framer f starts a hunt at this edge
  input  logic [1:0]  reached_any,             // some instance of framer f is past its window
  input  logic [6:0]  otu_head,                // clk_d2
  input  logic [6:0]  flexo_head,              // clk_d2
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  output logic [6:0]  otu_write_pointer,
  output logic [6:0]  flexo_write_pointer,
  output logic [1:0]  dropped,                 // framer f lost a beat at the last edge
  output logic [1:0]  reached,                 // this instance is past its window in framer f's hunt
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
  logic [48:0]     first;
  logic [48:0]     flexo;
  logic            keep;
  logic            arrival_drop;

  logic            head_valid;
  logic            head_framer;
  logic [48:0]     head;                       // bit 48: past the window at arrival
  logic            next_valid;
  logic            next_framer;
  logic [48:0]     next;
  logic [1:0]      window_past;

  logic [4:0]      otu_after;                  // beats since the first marker, up to 16
  logic [2:0]      flexo_after;                // up to 4
  logic            late;

  logic [1:0]      arrive_marker;
  logic [1:0]      own_seen;                   // this instance wrote a marker in the hunt
  logic [4:0]      otu_own;                    // beats since that marker, up to 16
  logic [2:0]      flexo_own;                  // up to 4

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

  // BEATS AFTER THE FIRST MARKER
  // Every beat of the tap is counted, written or not, from the first marker that the framer wrote in its
  // hunt. An entry is late from the stale marker limit on, which is 16 beats on OTUCn and 4 on FlexO.
  always_ff @(posedge clk_1g) begin
    if (~count_beats[0]) begin
      otu_after <= '0;
    end else if (otu_entry_beat & ~entry_drop & ~otu_after[4]) begin
      otu_after <= otu_after + 5'd1;
    end
  end

  always_ff @(posedge clk_1g) begin
    if (~count_beats[1]) begin
      flexo_after <= '0;
    end else if (flexo_entry_beat & ~entry_drop & ~flexo_after[2]) begin
      flexo_after <= flexo_after + 3'd1;
    end
  end

  // BEATS AFTER THE INSTANCE'S OWN FIRST MARKER
  // Counted like the beats above, but from this instance's own first marker of the hunt, so that a
  // count is in the beats of the instance that wrote the marker. Once any instance of the framer has
  // passed the stale marker limit of its own beats, every marker of the hunt's first multiframe has
  // been written, whatever beats other instances missed. An entry that arrives after that is late.
  assign arrive_marker = arrive & {flexo_entry[39], otu_entry[39]};

  always_ff @(posedge clk_1g) begin
    for (int framer = 0; framer < 2; framer++) begin
      if (hunt_start[framer]) begin
        own_seen[framer] <= 1'b0;
      end else if (arrive_marker[framer]) begin
        own_seen[framer] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_1g) begin
    if (hunt_start[0] | ~own_seen[0]) begin
      otu_own <= '0;
    end else if (otu_entry_beat & ~entry_drop & ~otu_own[4]) begin
      otu_own <= otu_own + 5'd1;
    end
  end

  always_ff @(posedge clk_1g) begin
    if (hunt_start[1] | ~own_seen[1]) begin
      flexo_own <= '0;
    end else if (flexo_entry_beat & ~entry_drop & ~flexo_own[2]) begin
      flexo_own <= flexo_own + 3'd1;
    end
  end

  assign reached = {flexo_own[2], otu_own[4]};

  // The framer's flag is taken as the entry arrives, since other instances' beats can pass the limit
  // between its arrival and its write. A flag from before a hunt start belongs to the old hunt.
  assign window_past = reached_any & ~hunt_start;

  // HOLDING QUEUE
  // The head is written or dropped at every edge. An OTUCn entry goes ahead of a FlexO
  // entry of the same cycle, and a FlexO entry that finds no room is dropped.
  assign flexo = {window_past[1], arrival_count[1], flexo_entry};
  assign first_framer = ~arrive[0];
  assign first = arrive[0] ? {window_past[0], arrival_count[0], otu_entry} : flexo;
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

  // The own count is taken at the macro write, one or two cycles after the entry arrived. The next beat
  // of the same framer comes at least four cycles after it, so the count still ends with the entry's beat.
  assign late = head[48] | (head_framer ? flexo_after[2] : otu_after[4]);

  assign write_enable = head_valid & ~full[head_framer];
  assign write_address = {head_framer, write_pointer[head_framer][5:0]};
  assign write_data = {15'h0000, late, head[47:0]};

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
