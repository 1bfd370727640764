// Deskew queues of eight instances and the aligned read of both framers.
module mcp_deskew (
  input  logic         clk_1g,
  input  logic         clk_d2,
  input  logic         reset_1g,
  input  logic         reset_ingress,
  input  logic         deskew_clear_1g,
  input  logic         reset_d2,
  input  logic         reset_align,
  input  logic         deskew_clear_d2,
  input  logic         strobe_d4_1g,
  input  logic         strobe_d4_d2,
  input  logic [7:0]   otu_entry_valid,
  input  logic [319:0] otu_entry,
  input  logic [7:0]   otu_entry_beat,
  input  logic [7:0]   flexo_entry_valid,
  input  logic [319:0] flexo_entry,
  input  logic [7:0]   flexo_entry_beat,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   config_control,         // only the framer enables are used here
  input  logic [15:0]  config_otu_write,       // bits 7:4 unused
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0]  config_flexo_write,
  output logic [7:0]   ram_write_enable,
  output logic [55:0]  ram_write_address,
  output logic [511:0] ram_write_data,
  output logic [7:0]   ram_read_enable,
  output logic [55:0]  ram_read_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [511:0] ram_read_data,          // bits 63:58 of an entry are zero
  // verilator lint_on UNUSEDSIGNAL
  output logic         row_valid,
  output logic         row_framer,
  output logic [255:0] row_bytes,
  output logic [31:0]  row_slot_valid,
  input  logic         row_ready,
  output logic         lost_valid,
  output logic [1:0]   lost_framer,
  output logic [1:0]   aligned,
  output logic [47:0]  overrun_increment,
  output logic [1:0]   align_loss_strobe
);

  logic             clear_delay;
  logic             entry_drop;
  logic [1:0][55:0] write_pointer;
  logic [1:0][55:0] head;
  logic [7:0][1:0]  dropped;
  logic [1:0]       dropped_any;
  logic [1:0][1:0]  overrun_epoch;
  logic [1:0][1:0]  epoch_seen;
  logic [1:0][1:0]  epoch_last;
  logic [1:0]       restart;

  logic [12:0]      otu_setting;
  logic [12:0]      otu_setting_seen;
  logic [12:0]      otu_setting_last;
  logic [16:0]      flexo_setting;
  logic [16:0]      flexo_setting_seen;
  logic [16:0]      flexo_setting_last;
  logic [1:0]       changed;
  logic [1:0]       setting_epoch;
  logic [1:0]       setting_epoch_seen;
  logic [1:0]       setting_epoch_last;
  logic [1:0]       reconfigure;
  logic [1:0]       hunt_start;
  logic [7:0]       otu_marker;
  logic [7:0]       flexo_marker;
  logic [1:0]       marker_arrived;
  logic [7:0]       otu_enable_1g;
  logic [7:0]       flexo_enable_1g;
  logic [1:0]       window_open;
  logic [1:0]       window_pending;            // a marker of the ending edge opened the next window
  logic [1:0][9:0]  window;
  logic [1:0][9:0]  window_next;
  logic [1:0]       counting;
  logic [1:0]       count_first;
  logic [7:0][1:0]  reached;
  logic [1:0]       reached_any;
  logic [7:0][1:0]  ending;
  logic [1:0]       ending_any;
  logic [79:0]      read_window;
  logic [1:0]       row_loss;
  logic [1:0]       loss_epoch;                // clk_d2, toggles at a row loss
  logic [1:0]       loss_epoch_seen;
  logic [1:0]       loss_epoch_last;
  logic [1:0]       loss_1g;
  logic [1:0]       flush_epoch;               // clk_1g, toggles when the write side has restarted
  logic [1:0]       flush_epoch_seen;
  logic [1:0]       flush_epoch_last;
  logic [1:0]       flush;

  logic [1:0][7:0]  instance_enable;
  logic [1:0]       request;
  logic [1:0]       request_locked;
  logic [1:0][7:0]  read_mask;
  logic [1:0][47:0] read_address;
  logic [1:0]       locked;
  logic [1:0]       row_pass;
  logic [1:0]       loss;
  logic [1:0]       grant;
  logic [1:0]       examine;

  logic             pick;
  logic             last_pick;
  logic             issue;
  logic             row_free;
  logic             consume;
  logic             read_valid;
  logic             read_framer;
  logic             read_locked;
  logic [7:0]       read_instances;
  logic [7:0]       marker;
  logic [8:0]       ones;
  logic [8:0]       zeros;
  logic             mismatch;

  logic             clear_seen;
  logic [1:0]       lost;
  logic [1:0]       loss_pending;

  // CLEAR AT THE WRITE SIDE
  // Entries reach the writer two clk_1g cycles after their beat was sampled, so a beat
  // sampled in the last cycle of a clear is dropped here.
  always_ff @(posedge clk_1g) begin
    clear_delay <= deskew_clear_1g;
    entry_drop <= clear_delay;
  end

  // WRITE SIDES
  for (genvar i = 0; i < 8; i++) begin : g_write
    mcp_deskew_write u_write (
      .clk_1g              (clk_1g),
      .reset_1g            (reset_1g),
      .deskew_clear_1g     (deskew_clear_1g),
      .strobe_d4_1g        (strobe_d4_1g),
      .entry_drop          (entry_drop),
      .otu_entry_valid     (otu_entry_valid[i]),
      .otu_entry           (otu_entry[40*i +: 40]),
      .otu_entry_beat      (otu_entry_beat[i]),
      .flexo_entry_valid   (flexo_entry_valid[i]),
      .flexo_entry         (flexo_entry[40*i +: 40]),
      .flexo_entry_beat    (flexo_entry_beat[i]),
      .count_beats         (counting & {flexo_enable_1g[i], otu_enable_1g[i]}),
      .count_first         (count_first & {flexo_enable_1g[i], otu_enable_1g[i]}),
      .hunt_start          (hunt_start),
      .reached_any         (reached_any),
      .ending_any          (ending_any),
      .otu_window          (window[0]),
      .otu_window_next     (window_next[0]),
      .flexo_window        (window[1]),
      .flexo_window_next   (window_next[1]),
      .otu_head            (head[0][7*i +: 7]),
      .flexo_head          (head[1][7*i +: 7]),
      .write_enable        (ram_write_enable[i]),
      .write_address       (ram_write_address[7*i +: 7]),
      .write_data          (ram_write_data[64*i +: 64]),
      .otu_write_pointer   (write_pointer[0][7*i +: 7]),
      .flexo_write_pointer (write_pointer[1][7*i +: 7]),
      .dropped             (dropped[i]),
      .reached             (reached[i]),
      .ending              (ending[i]),
      .overrun_increment   ({overrun_increment[3*(8 + i) +: 3], overrun_increment[3*i +: 3]})
    );
  end

  // OVERRUN EVENTS
  // A 2-bit count of drop cycles crosses to clk_d2 as a level, so no drop is missed and
  // the framer flushes its queues before the entries behind the gap are read.
  always_comb begin
    dropped_any = '0;
    for (int i = 0; i < 8; i++) begin
      dropped_any = dropped_any | dropped[i];
    end
  end

  always_ff @(posedge clk_1g) begin
    if (reset_ingress) begin
      overrun_epoch <= '0;
    end else begin
      overrun_epoch[0] <= overrun_epoch[0] + {1'b0, dropped_any[0]};
      overrun_epoch[1] <= overrun_epoch[1] + {1'b0, dropped_any[1]};
    end
  end

  always_ff @(posedge clk_d2) begin
    epoch_seen <= overrun_epoch;
    epoch_last <= epoch_seen;
  end

  // SETTING CHANGES
  // A change of a framer's enables or write mask is flushed like an overrun and crosses on the same
  // path, so that no row holds entries written on both sides of it.
  assign otu_setting = {config_control[4], config_otu_write[15:8], config_otu_write[3:0]};
  assign flexo_setting = {config_control[5], config_flexo_write};

  // The registers are sampled without logic, so the compare stays off the path from clk_d4
  always_ff @(posedge clk_1g) begin
    otu_setting_seen <= otu_setting;
    otu_setting_last <= otu_setting_seen;
    flexo_setting_seen <= flexo_setting;
    flexo_setting_last <= flexo_setting_seen;
  end

  assign changed[0] = otu_setting_seen != otu_setting_last;
  assign changed[1] = flexo_setting_seen != flexo_setting_last;

  always_ff @(posedge clk_1g) begin
    if (reset_ingress) begin
      setting_epoch <= '0;
    end else begin
      setting_epoch <= setting_epoch ^ changed;
    end
  end

  always_ff @(posedge clk_d2) begin
    setting_epoch_seen <= setting_epoch;
    setting_epoch_last <= setting_epoch_seen;
  end

  assign reconfigure = setting_epoch_seen ^ setting_epoch_last;
  assign restart[0] = (epoch_seen[0] != epoch_last[0]) | reconfigure[0];
  assign restart[1] = (epoch_seen[1] != epoch_last[1]) | reconfigure[1];

  // ROW LOSSES
  // A row loss empties the framer's queues like an overrun, since the entries behind the failed row
  // were marked late or not by the counts of the hunt before. The write side restarts its counts
  // first, and then the read side takes the write pointers, so every entry that the new hunt reads
  // was counted in it. Both crossings are toggles, one register each side, since the clocks are
  // synchronous.
  always_ff @(posedge clk_d2) begin
    if (reset_d2) begin
      loss_epoch <= '0;
    end else begin
      loss_epoch <= loss_epoch ^ row_loss;
    end
  end

  always_ff @(posedge clk_1g) begin
    loss_epoch_seen <= loss_epoch;
    loss_epoch_last <= loss_epoch_seen;
  end

  assign loss_1g = loss_epoch_seen ^ loss_epoch_last;

  always_ff @(posedge clk_1g) begin
    if (reset_1g) begin
      flush_epoch <= '0;
    end else begin
      flush_epoch <= flush_epoch ^ loss_1g;
    end
  end

  always_ff @(posedge clk_d2) begin
    flush_epoch_seen <= flush_epoch;
    flush_epoch_last <= flush_epoch_seen;
  end

  assign flush = flush_epoch_seen ^ flush_epoch_last;

  // HUNT WINDOWS
  // A hunt starts with every clear, overrun, setting change and row loss. The hunt numbers the multiframes by
  // windows of beats. The first marker written opens a window, which ends at the edge at which an enabled
  // instance sends its beat of the stale marker limit in it. The next marker written from that edge on opens
  // the next window. Every entry carries the number of its window to the aligner.
  for (genvar i = 0; i < 8; i++) begin : g_marker
    assign otu_marker[i] = otu_entry[40*i + 39];
    assign flexo_marker[i] = flexo_entry[40*i + 39];
  end

  assign hunt_start = {2{deskew_clear_1g}} | dropped_any | changed | loss_1g;
  assign marker_arrived[0] = (|(otu_entry_valid & otu_marker)) & ~entry_drop;
  assign marker_arrived[1] = (|(flexo_entry_valid & flexo_marker)) & ~entry_drop;
  assign otu_enable_1g = otu_setting_seen[11:4];
  assign flexo_enable_1g = flexo_setting_seen[15:8];

  always_comb begin
    reached_any = '0;
    ending_any = '0;
    for (int i = 0; i < 8; i++) begin
      reached_any = reached_any | reached[i];
      ending_any = ending_any | ending[i];
    end
  end

  always_ff @(posedge clk_1g) begin
    for (int framer = 0; framer < 2; framer++) begin
      if (hunt_start[framer]) begin
        window_open[framer] <= 1'b0;
        window_pending[framer] <= 1'b0;
        window[framer] <= '0;
      end else if (reached_any[framer]) begin
        window_open[framer] <= marker_arrived[framer] | window_pending[framer];
        window_pending[framer] <= 1'b0;
        window[framer] <= window_next[framer];
      end else begin
        window_open[framer] <= window_open[framer] | marker_arrived[framer];
        window_pending[framer] <= marker_arrived[framer] & ending_any[framer];
      end
    end
  end

  assign window_next[0] = window[0] + 10'd1;
  assign window_next[1] = window[1] + 10'd1;
  assign counting = window_open & ~hunt_start & ~reached_any;
  assign count_first = window_pending & reached_any & ~hunt_start;

  // ALIGNERS
  // A new enable mask is taken at the restart that its change causes, together with the flush, so that
  // no row is read under it from entries written under the old one.
  always_ff @(posedge clk_d2) begin
    if (deskew_clear_d2 | reconfigure[0]) begin
      instance_enable[0] <= config_otu_write[15:8];
    end
    if (deskew_clear_d2 | reconfigure[1]) begin
      instance_enable[1] <= config_flexo_write[15:8];
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_window
    assign read_window[10*i +: 10] = ram_read_data[64*i + 48 +: 10];
  end

  for (genvar framer = 0; framer < 2; framer++) begin : g_align
    mcp_deskew_align u_align (
      .clk_d2           (clk_d2),
      .deskew_clear_d2  (deskew_clear_d2),
      .instance_enable  (instance_enable[framer]),
      .write_pointer    (write_pointer[framer]),
      .restart          (restart[framer]),
      .flush            (flush[framer]),
      .reconfigure      (reconfigure[framer]),
      .grant            (grant[framer]),
      .examine          (examine[framer]),
      .examine_locked   (read_locked),
      .examine_mask     (read_instances),
      .examine_marker   (marker),
      .examine_mismatch (mismatch),
      .examine_window   (read_window),
      .request          (request[framer]),
      .request_locked   (request_locked[framer]),
      .read_mask        (read_mask[framer]),
      .read_address     (read_address[framer]),
      .head             (head[framer]),
      .locked           (locked[framer]),
      .row_pass         (row_pass[framer]),
      .row_loss         (row_loss[framer]),
      .loss             (loss[framer])
    );
  end

  // READ PORT
  // The macro output holds a row that the row register cannot take yet, so a new read is
  // issued only when that row leaves. Both framers take the port in turn.
  assign row_free = ~row_valid | row_ready;
  assign consume = read_valid & (~read_locked | row_free);
  assign pick = (request[0] & request[1]) ? ~last_pick : request[1];
  assign issue = (|request) & (~read_valid | consume);
  assign grant[0] = issue & ~pick;
  assign grant[1] = issue & pick;
  assign examine[0] = consume & ~read_framer;
  assign examine[1] = consume & read_framer;

  for (genvar i = 0; i < 8; i++) begin : g_read
    assign ram_read_enable[i] = issue & read_mask[pick][i];
    assign ram_read_address[7*i +: 7] = {pick, read_address[pick][6*i +: 6]};
  end

  always_ff @(posedge clk_d2) begin
    if (deskew_clear_d2) begin
      read_valid <= 1'b0;
      read_framer <= 1'b0;
      read_locked <= 1'b0;
      read_instances <= '0;
      last_pick <= 1'b0;
    end else if (issue) begin
      read_valid <= 1'b1;
      read_framer <= pick;
      read_locked <= request_locked[pick];
      read_instances <= read_mask[pick];
      last_pick <= pick;
    end else if (consume) begin
      read_valid <= 1'b0;
    end
  end

  // ROW CHECK
  // Marker and beat count must be equal in every instance that was read.
  always_comb begin
    ones = '0;
    zeros = '0;
    for (int i = 0; i < 8; i++) begin
      marker[i] = ram_read_data[64*i + 39];
      if (read_instances[i]) begin
        ones = ones | ram_read_data[64*i + 39 +: 9];
        zeros = zeros | ~ram_read_data[64*i + 39 +: 9];
      end
    end
  end

  assign mismatch = |(ones & zeros);

  // ROW REGISTER
  // A row that waits when its framer restarts is withdrawn, so that the lost event
  // reaches the byte order after every row read before the gap.
  always_ff @(posedge clk_d2) begin
    if (deskew_clear_d2) begin
      row_valid <= 1'b0;
      row_framer <= 1'b0;
    end else if (row_free) begin
      row_valid <= |row_pass;
      row_framer <= read_framer;
    end else if (restart[row_framer]) begin
      row_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_d2) begin
    if (|row_pass) begin
      for (int i = 0; i < 8; i++) begin
        row_bytes[32*i +: 32] <= ram_read_data[64*i +: 32];
        row_slot_valid[4*i +: 4] <= ram_read_data[64*i + 32 +: 4] & {4{read_instances[i]}};
      end
    end
  end

  // LOST EVENTS
  // Sent on a loss, an overrun restart and the end of a queue clear, one clk_d2 cycle each.
  always_ff @(posedge clk_d2) begin
    clear_seen <= deskew_clear_d2;
  end

  assign lost = loss | (restart & {2{~deskew_clear_d2}}) | {2{clear_seen & ~deskew_clear_d2}};

  always_ff @(posedge clk_d2) begin
    if (reset_align) begin
      lost_valid <= 1'b0;
      lost_framer <= '0;
    end else begin
      lost_valid <= |lost;
      lost_framer <= lost;
    end
  end

  // STATUS AND COUNTS
  // Both change at clk_d4 edges only, because the management port reads them at clk_d4.
  always_ff @(posedge clk_d2) begin
    if (reset_align) begin
      aligned <= '0;
    end else if (strobe_d4_d2) begin
      aligned <= locked;
    end
  end

  // Cleared by rst_n only, because an alignment reset acts at the clk_d4 edge that hands the
  // last losses on to the counters.
  always_ff @(posedge clk_d2) begin
    if (reset_d2) begin
      loss_pending <= '0;
      align_loss_strobe <= '0;
    end else if (strobe_d4_d2) begin
      loss_pending <= '0;
      align_loss_strobe <= loss_pending | loss;
    end else begin
      loss_pending <= loss_pending | loss;
    end
  end

endmodule
