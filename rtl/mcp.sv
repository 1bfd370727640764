// Management-channel processor of one line port: taps in, delineated frames and register access out.
module mcp #(
  parameter int ENGINES = 2
) (
  input  logic          clk_1g,
  input  logic          scan_clk,
  input  logic          rst_n,
  input  logic          div_sync,
  input  logic          scan_mode,
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]   scan_in,             // chains are stitched at scan insertion
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]   scan_out,
  input  logic [1023:0] otu_tap_data,
  input  logic [7:0]    otu_tap_valid,
  input  logic [15:0]   otu_tap_row,
  input  logic [23:0]   otu_tap_slice,
  input  logic [7:0]    otu_tap_mfm,
  input  logic [255:0]  flexo_tap_data,
  input  logic [7:0]    flexo_tap_valid,
  input  logic [23:0]   flexo_tap_frame,
  input  logic [7:0]    flexo_tap_mfm,
  input  logic [63:0]   mgmt_in_data,
  input  logic          mgmt_in_valid,
  output logic          mgmt_in_ready,
  output logic [63:0]   mgmt_out_data,
  output logic          mgmt_out_valid,
  input  logic          mgmt_out_ready,
  output logic [5:0]    mgmt_out_channel,
  output logic          mgmt_out_sof,
  output logic          mgmt_out_eof,
  output logic [2:0]    mgmt_out_bytes,
  output logic [2:0]    mgmt_out_status
);

  // CLOCKS AND RESETS
  logic clk_1g_tree;
  logic clk_d2;
  logic clk_d4;
  logic strobe_d4_1g;
  logic strobe_d4_d2;
  logic phase_set;

  logic reset_sampled;
  logic reset_released;
  logic reset_1g;
  logic reset_d2;
  logic reset_d4;
  logic reset_ingress;
  logic reset_align;
  logic reset_frame;
  logic deskew_clear_1g;
  logic deskew_clear_d2;
  logic feed_clear_d2;
  logic feed_clear_d4;
  logic feed_drop;
  logic frame_sweep_done;

  // No unit takes this output of the clock root, so synthesis removes its flop
  // verilator lint_off UNUSEDSIGNAL
  logic strobe_d2_1g;
  // verilator lint_on UNUSEDSIGNAL

  // CONFIGURATION
  logic [1023:0] config_slots;
  logic [255:0]  config_channels;
  logic [7:0]    config_control;
  logic [15:0]   config_otu_write;
  logic [15:0]   config_flexo_write;
  logic [15:0]   config_max_length;

  // TAPS AND DESKEW
  logic [7:0]   otu_entry_valid;
  logic [319:0] otu_entry;
  logic [7:0]   otu_entry_beat;
  logic [7:0]   flexo_entry_valid;
  logic [319:0] flexo_entry;
  logic [7:0]   flexo_entry_beat;
  logic [23:0]  slice_tags;

  logic [7:0]   ram_write_enable;
  logic [55:0]  ram_write_address;
  logic [511:0] ram_write_data;
  logic [7:0]   ram_read_enable;
  logic [55:0]  ram_read_address;
  logic [511:0] ram_read_data;

  logic         row_valid;
  logic         row_framer;
  logic [255:0] row_bytes;
  logic [31:0]  row_slot_valid;
  logic         row_ready;
  logic         lost_valid;
  logic [1:0]   lost_framer;
  logic [1:0]   aligned;
  logic [47:0]  overrun_increment;
  logic [1:0]   align_loss_strobe;

  // FEED WORDS AND RECORDS
  logic [ENGINES-1:0]     word_valid;
  logic [64*ENGINES-1:0]  word_data;
  logic [4*ENGINES-1:0]   word_count;
  logic [5*ENGINES-1:0]   word_channel;
  logic [ENGINES-1:0]     word_lost;
  logic [ENGINES-1:0]     word_fcs32;
  logic [ENGINES-1:0]     word_ready;
  logic [ENGINES-1:0]     engine_empty;

  logic [2*ENGINES-1:0]   record_valid;
  logic [5*ENGINES-1:0]   record_channel;
  logic [128*ENGINES-1:0] record_data;
  logic [8*ENGINES-1:0]   record_count;
  logic [2*ENGINES-1:0]   record_sof;
  logic [2*ENGINES-1:0]   record_eof;
  logic [6*ENGINES-1:0]   record_status;
  logic [ENGINES-1:0]     record_ready;
  logic [3*ENGINES-1:0]   drop_length;
  logic [2*ENGINES-1:0]   drop_abort;
  logic [5*ENGINES-1:0]   drop_channel;
  logic [ENGINES-1:0]     engine_sweep_done;

  // QUEUE MANAGER AND EGRESS
  logic        frame_ram0_enable;
  logic        frame_ram0_write_enable;
  logic [7:0]  frame_ram0_address;
  logic [63:0] frame_ram0_write_data;
  logic [63:0] frame_ram0_read_data;
  logic        frame_ram1_enable;
  logic        frame_ram1_write_enable;
  logic [7:0]  frame_ram1_address;
  logic [63:0] frame_ram1_write_data;
  logic [63:0] frame_ram1_read_data;
  logic        descriptor_enable;
  logic        descriptor_write_enable;
  logic [7:0]  descriptor_address;
  logic [31:0] descriptor_write_data;
  logic [31:0] descriptor_read_data;

  logic        egress_valid;
  logic [63:0] egress_data;
  logic [4:0]  egress_channel;
  logic        egress_sof;
  logic        egress_eof;
  logic [2:0]  egress_bytes;
  logic [2:0]  egress_status;
  logic        egress_credit;
  logic        buffer_drop_strobe;
  logic [4:0]  buffer_drop_channel;
  logic        queue_sweep_done;

  assign scan_out = '0;

  // CLOCK ROOT
  mcp_clock_root u_clock_root (
    .clk_1g_pin     (clk_1g),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .div_sync       (div_sync),
    .reset_sampled  (reset_sampled),
    .reset_released (reset_released),
    .clk_1g         (clk_1g_tree),
    .clk_d2         (clk_d2),
    .clk_d4         (clk_d4),
    .strobe_d4_1g   (strobe_d4_1g),
    .strobe_d2_1g   (strobe_d2_1g),
    .strobe_d4_d2   (strobe_d4_d2),
    .phase_set      (phase_set)
  );

  // RESETS
  assign frame_sweep_done = (&engine_sweep_done) && queue_sweep_done;

  mcp_reset u_reset (
    .clk_1g           (clk_1g_tree),
    .clk_d2           (clk_d2),
    .clk_d4           (clk_d4),
    .rst_n            (rst_n),
    .strobe_d4_1g     (strobe_d4_1g),
    .strobe_d4_d2     (strobe_d4_d2),
    .config_control   (config_control),
    .frame_sweep_done (frame_sweep_done),
    .reset_sampled    (reset_sampled),
    .reset_released   (reset_released),
    .reset_1g         (reset_1g),
    .reset_d2         (reset_d2),
    .reset_d4         (reset_d4),
    .reset_ingress    (reset_ingress),
    .reset_align      (reset_align),
    .reset_frame      (reset_frame),
    .deskew_clear_1g  (deskew_clear_1g),
    .deskew_clear_d2  (deskew_clear_d2),
    .feed_clear_d2    (feed_clear_d2),
    .feed_clear_d4    (feed_clear_d4),
    .feed_drop        (feed_drop)
  );

  // TAP SELECTION
  mcp_tap_select u_tap_select (
    .clk_1g             (clk_1g_tree),
    .reset_ingress      (reset_ingress),
    .test_enable        (scan_en),
    .strobe_d4_1g       (strobe_d4_1g),
    .otu_tap_data       (otu_tap_data),
    .otu_tap_valid      (otu_tap_valid),
    .otu_tap_row        (otu_tap_row),
    .otu_tap_slice      (otu_tap_slice),
    .otu_tap_mfm        (otu_tap_mfm),
    .flexo_tap_data     (flexo_tap_data),
    .flexo_tap_valid    (flexo_tap_valid),
    .flexo_tap_mfm      (flexo_tap_mfm),
    .flexo_tap_frame    (flexo_tap_frame),
    .config_slots       (config_slots),
    .config_otu_write   (config_otu_write),
    .config_control     (config_control),
    .config_flexo_write (config_flexo_write),
    .otu_entry_valid    (otu_entry_valid),
    .otu_entry          (otu_entry),
    .otu_entry_beat     (otu_entry_beat),
    .flexo_entry_valid  (flexo_entry_valid),
    .flexo_entry        (flexo_entry),
    .flexo_entry_beat   (flexo_entry_beat),
    .slice_tags         (slice_tags)
  );

  // DESKEW
  mcp_deskew u_deskew (
    .clk_1g             (clk_1g_tree),
    .clk_d2             (clk_d2),
    .reset_1g           (reset_1g),
    .reset_ingress      (reset_ingress),
    .deskew_clear_1g    (deskew_clear_1g),
    .reset_d2           (reset_d2),
    .reset_align        (reset_align),
    .deskew_clear_d2    (deskew_clear_d2),
    .strobe_d4_1g       (strobe_d4_1g),
    .strobe_d4_d2       (strobe_d4_d2),
    .otu_entry_valid    (otu_entry_valid),
    .otu_entry          (otu_entry),
    .otu_entry_beat     (otu_entry_beat),
    .flexo_entry_valid  (flexo_entry_valid),
    .flexo_entry        (flexo_entry),
    .flexo_entry_beat   (flexo_entry_beat),
    .config_control     (config_control),
    .config_otu_write   (config_otu_write),
    .config_flexo_write (config_flexo_write),
    .ram_write_enable   (ram_write_enable),
    .ram_write_address  (ram_write_address),
    .ram_write_data     (ram_write_data),
    .ram_read_enable    (ram_read_enable),
    .ram_read_address   (ram_read_address),
    .ram_read_data      (ram_read_data),
    .row_valid          (row_valid),
    .row_framer         (row_framer),
    .row_bytes          (row_bytes),
    .row_slot_valid     (row_slot_valid),
    .row_ready          (row_ready),
    .lost_valid         (lost_valid),
    .lost_framer        (lost_framer),
    .aligned            (aligned),
    .overrun_increment  (overrun_increment),
    .align_loss_strobe  (align_loss_strobe)
  );

  for (genvar i = 0; i < 8; i++) begin : g_deskew
    mcp_deskew_ram u_deskew_ram (
      .write_clk     (clk_1g_tree),
      .write_enable  (ram_write_enable[i]),
      .write_address (ram_write_address[7*i +: 7]),
      .write_data    (ram_write_data[64*i +: 64]),
      .read_clk      (clk_d2),
      .read_enable   (ram_read_enable[i]),
      .read_address  (ram_read_address[7*i +: 7]),
      .read_data     (ram_read_data[64*i +: 64])
    );
  end

  // BYTE ORDER
  mcp_byte_order #(
    .ENGINES (ENGINES)
  ) u_byte_order (
    .clk_d2          (clk_d2),
    .reset_d2        (reset_d2),
    .reset_align     (reset_align),
    .row_valid       (row_valid),
    .row_framer      (row_framer),
    .row_bytes       (row_bytes),
    .row_slot_valid  (row_slot_valid),
    .row_ready       (row_ready),
    .lost_valid      (lost_valid),
    .lost_framer     (lost_framer),
    .config_slots    (config_slots),
    .config_channels (config_channels),
    .engine_empty    (engine_empty),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_count      (word_count),
    .word_channel    (word_channel),
    .word_lost       (word_lost),
    .word_fcs32      (word_fcs32),
    .word_ready      (word_ready)
  );

  // ENGINES
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic         head_valid;
    logic [63:0]  head_data;
    logic [3:0]   head_count;
    logic [4:0]   head_channel;
    logic         head_lost;
    logic         head_fcs32;
    logic         head_take;
    logic         queue_empty;
    logic         pipeline_empty;
    logic         context_enable;
    logic         context_write_enable;
    logic [5:0]   context_address;
    logic [255:0] context_write_data;
    logic [255:0] context_read_data;

    mcp_engine_feed u_feed (
      .clk_d2        (clk_d2),
      .feed_clear_d2 (feed_clear_d2),
      .feed_drop     (feed_drop),
      .clk_d4        (clk_d4),
      .feed_clear_d4 (feed_clear_d4),
      .word_valid    (word_valid[e]),
      .word_data     (word_data[64*e +: 64]),
      .word_count    (word_count[4*e +: 4]),
      .word_channel  (word_channel[5*e +: 5]),
      .word_lost     (word_lost[e]),
      .word_fcs32    (word_fcs32[e]),
      .word_ready    (word_ready[e]),
      .queue_empty   (queue_empty),
      .head_valid    (head_valid),
      .head_data     (head_data),
      .head_count    (head_count),
      .head_channel  (head_channel),
      .head_lost     (head_lost),
      .head_fcs32    (head_fcs32),
      .head_take     (head_take)
    );

    mcp_delineator u_delineator (
      .clk_d4               (clk_d4),
      .reset_frame          (reset_frame),
      .test_enable          (scan_en),
      .head_valid           (head_valid),
      .head_data            (head_data),
      .head_count           (head_count),
      .head_channel         (head_channel),
      .head_lost            (head_lost),
      .head_fcs32           (head_fcs32),
      .head_take            (head_take),
      .config_max_length    (config_max_length),
      .context_enable       (context_enable),
      .context_write_enable (context_write_enable),
      .context_address      (context_address),
      .context_write_data   (context_write_data),
      .context_read_data    (context_read_data),
      .record_valid         (record_valid[2*e +: 2]),
      .record_channel       (record_channel[5*e +: 5]),
      .record_data          (record_data[128*e +: 128]),
      .record_count         (record_count[8*e +: 8]),
      .record_sof           (record_sof[2*e +: 2]),
      .record_eof           (record_eof[2*e +: 2]),
      .record_status        (record_status[6*e +: 6]),
      .record_ready         (record_ready[e]),
      .drop_length          (drop_length[3*e +: 3]),
      .drop_abort           (drop_abort[2*e +: 2]),
      .drop_channel         (drop_channel[5*e +: 5]),
      .sweep_done           (engine_sweep_done[e]),
      .pipeline_empty       (pipeline_empty)
    );

    mcp_context_ram u_context_ram (
      .clk          (clk_d4),
      .enable       (context_enable),
      .write_enable (context_write_enable),
      .address      (context_address),
      .write_data   (context_write_data),
      .read_data    (context_read_data)
    );

    // Nothing of the engine is left for the queue manager. record_ready is high only while the
    // engine's queue input buffer is empty, and while the feed drops its input the engine and the
    // queue manager are in reset or sweep.
    assign engine_empty[e] = feed_drop || (queue_empty && pipeline_empty && record_ready[e]);
  end

  // QUEUE MANAGER
  mcp_queue_manager #(
    .ENGINES (ENGINES)
  ) u_queue_manager (
    .clk_d4                  (clk_d4),
    .reset_frame             (reset_frame),
    .test_enable             (scan_en),
    .record_valid            (record_valid),
    .record_channel          (record_channel),
    .record_data             (record_data),
    .record_count            (record_count),
    .record_sof              (record_sof),
    .record_eof              (record_eof),
    .record_status           (record_status),
    .record_ready            (record_ready),
    .frame_ram0_enable       (frame_ram0_enable),
    .frame_ram0_write_enable (frame_ram0_write_enable),
    .frame_ram0_address      (frame_ram0_address),
    .frame_ram0_write_data   (frame_ram0_write_data),
    .frame_ram0_read_data    (frame_ram0_read_data),
    .frame_ram1_enable       (frame_ram1_enable),
    .frame_ram1_write_enable (frame_ram1_write_enable),
    .frame_ram1_address      (frame_ram1_address),
    .frame_ram1_write_data   (frame_ram1_write_data),
    .frame_ram1_read_data    (frame_ram1_read_data),
    .descriptor_enable       (descriptor_enable),
    .descriptor_write_enable (descriptor_write_enable),
    .descriptor_address      (descriptor_address),
    .descriptor_write_data   (descriptor_write_data),
    .descriptor_read_data    (descriptor_read_data),
    .egress_valid            (egress_valid),
    .egress_data             (egress_data),
    .egress_channel          (egress_channel),
    .egress_sof              (egress_sof),
    .egress_eof              (egress_eof),
    .egress_bytes            (egress_bytes),
    .egress_status           (egress_status),
    .egress_credit           (egress_credit),
    .buffer_drop_strobe      (buffer_drop_strobe),
    .buffer_drop_channel     (buffer_drop_channel),
    .sweep_done              (queue_sweep_done)
  );

  mcp_frame_ram u_frame_ram0 (
    .clk          (clk_d4),
    .enable       (frame_ram0_enable),
    .write_enable (frame_ram0_write_enable),
    .address      (frame_ram0_address),
    .write_data   (frame_ram0_write_data),
    .read_data    (frame_ram0_read_data)
  );

  mcp_frame_ram u_frame_ram1 (
    .clk          (clk_d4),
    .enable       (frame_ram1_enable),
    .write_enable (frame_ram1_write_enable),
    .address      (frame_ram1_address),
    .write_data   (frame_ram1_write_data),
    .read_data    (frame_ram1_read_data)
  );

  mcp_descriptor_ram u_descriptor_ram (
    .clk          (clk_d4),
    .enable       (descriptor_enable),
    .write_enable (descriptor_write_enable),
    .address      (descriptor_address),
    .write_data   (descriptor_write_data),
    .read_data    (descriptor_read_data)
  );

  // MANAGEMENT PORT
  mcp_mgmt_port #(
    .ENGINES (ENGINES)
  ) u_mgmt_port (
    .clk_d4              (clk_d4),
    .reset_d4            (reset_d4),
    .reset_frame         (reset_frame),
    .test_enable         (scan_en),
    .phase_set           (phase_set),
    .mgmt_in_data        (mgmt_in_data),
    .mgmt_in_valid       (mgmt_in_valid),
    .mgmt_in_ready       (mgmt_in_ready),
    .mgmt_out_data       (mgmt_out_data),
    .mgmt_out_valid      (mgmt_out_valid),
    .mgmt_out_ready      (mgmt_out_ready),
    .mgmt_out_channel    (mgmt_out_channel),
    .mgmt_out_sof        (mgmt_out_sof),
    .mgmt_out_eof        (mgmt_out_eof),
    .mgmt_out_bytes      (mgmt_out_bytes),
    .mgmt_out_status     (mgmt_out_status),
    .egress_valid        (egress_valid),
    .egress_data         (egress_data),
    .egress_channel      (egress_channel),
    .egress_sof          (egress_sof),
    .egress_eof          (egress_eof),
    .egress_bytes        (egress_bytes),
    .egress_status       (egress_status),
    .egress_credit       (egress_credit),
    .config_slots        (config_slots),
    .config_channels     (config_channels),
    .config_control      (config_control),
    .config_otu_write    (config_otu_write),
    .config_flexo_write  (config_flexo_write),
    .config_max_length   (config_max_length),
    .slice_tags          (slice_tags),
    .aligned             (aligned),
    .frame_sweep_done    (frame_sweep_done),
    .overrun_increment   (overrun_increment),
    .align_loss_strobe   (align_loss_strobe),
    .drop_length         (drop_length),
    .drop_abort          (drop_abort),
    .drop_channel        (drop_channel),
    .buffer_drop_strobe  (buffer_drop_strobe),
    .buffer_drop_channel (buffer_drop_channel)
  );

endmodule
