// Tap input registers and per-instance byte selection of both framers.
module mcp_tap_select (
  input  logic          clk_1g,
  input  logic          reset_ingress,
  input  logic          test_enable,
  input  logic          strobe_d4_1g,
  input  logic [1023:0] otu_tap_data,
  input  logic [7:0]    otu_tap_valid,
  input  logic [15:0]   otu_tap_row,
  input  logic [23:0]   otu_tap_slice,
  input  logic [7:0]    otu_tap_mfm,
  input  logic [255:0]  flexo_tap_data,
  input  logic [7:0]    flexo_tap_valid,
  input  logic [7:0]    flexo_tap_mfm,
  input  logic [23:0]   flexo_tap_frame,
  input  logic [1023:0] config_slots,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]   config_otu_write,      // bits 7:4 unused
  input  logic [7:0]    config_control,        // soft resets are taken by mcp_reset
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0]   config_flexo_write,
  output logic [7:0]    otu_entry_valid,
  output logic [319:0]  otu_entry,
  output logic [7:0]    otu_entry_beat,
  output logic [7:0]    flexo_entry_valid,
  output logic [319:0]  flexo_entry,
  output logic [7:0]    flexo_entry_beat,
  output logic [23:0]   slice_tags
);

  logic [7:0]  otu_valid;
  logic [7:0]  flexo_valid;
  logic [23:0] slice_seen;

  // VALID REGISTERS
  always_ff @(posedge clk_1g) begin
    if (reset_ingress) begin
      otu_valid <= '0;
      flexo_valid <= '0;
    end else begin
      otu_valid <= otu_tap_valid;
      flexo_valid <= flexo_tap_valid;
    end
  end

  // OTUCN SLICES
  for (genvar slice = 0; slice < 8; slice++) begin : g_otu
    logic         clock;
    logic [127:0] data;
    logic [1:0]   row;
    logic         mfm;
    logic [2:0]   tag;

    mcp_clock_gate u_gate (
      .clk         (clk_1g),
      .enable      (otu_tap_valid[slice] | reset_ingress),
      .test_enable (test_enable),
      .gated_clk   (clock)
    );

    always_ff @(posedge clock) begin
      data <= otu_tap_data[128*slice +: 128];
      row <= otu_tap_row[2*slice +: 2];
      mfm <= otu_tap_mfm[slice];
    end

    always_ff @(posedge clock) begin
      if (reset_ingress) begin
        tag <= '0;
      end else begin
        tag <= otu_tap_slice[3*slice +: 3];
      end
    end

    assign slice_seen[3*slice +: 3] = tag;

    mcp_tap_instance #(
      .BYTES    (16),
      .TAG_BITS (2)
    ) u_select (
      .clk_1g          (clk_1g),
      .reset_ingress   (reset_ingress),
      .test_enable     (test_enable),
      .beat_valid      (otu_valid[slice]),
      .beat_data       (data),
      .beat_tag        (row),
      .beat_mfm        (mfm),
      .framer_enable   (config_control[4]),
      .instance_enable (config_otu_write[8 + slice]),
      .write_mask      (config_otu_write[3:0]),
      .slots           (config_slots[64*slice +: 64]),
      .entry_valid     (otu_entry_valid[slice]),
      .entry           (otu_entry[40*slice +: 40]),
      .entry_beat      (otu_entry_beat[slice])
    );
  end

  // FLEXO INSTANCES
  for (genvar i = 0; i < 8; i++) begin : g_flexo
    logic        clock;
    logic [31:0] data;
    logic [2:0]  frame;
    logic        mfm;

    mcp_clock_gate u_gate (
      .clk         (clk_1g),
      .enable      (flexo_tap_valid[i] | reset_ingress),
      .test_enable (test_enable),
      .gated_clk   (clock)
    );

    always_ff @(posedge clock) begin
      data <= flexo_tap_data[32*i +: 32];
      frame <= flexo_tap_frame[3*i +: 3];
      mfm <= flexo_tap_mfm[i];
    end

    mcp_tap_instance #(
      .BYTES    (4),
      .TAG_BITS (3)
    ) u_select (
      .clk_1g          (clk_1g),
      .reset_ingress   (reset_ingress),
      .test_enable     (test_enable),
      .beat_valid      (flexo_valid[i]),
      .beat_data       (data),
      .beat_tag        (frame),
      .beat_mfm        (mfm),
      .framer_enable   (config_control[5]),
      .instance_enable (config_flexo_write[8 + i]),
      .write_mask      (config_flexo_write[7:0]),
      .slots           (config_slots[512 + 64*i +: 64]),
      .entry_valid     (flexo_entry_valid[i]),
      .entry           (flexo_entry[40*i +: 40]),
      .entry_beat      (flexo_entry_beat[i])
    );
  end

  // SLICE TAGS
  // Published at clk_d4 edges only, because the management port reads them at clk_d4.
  always_ff @(posedge clk_1g) begin
    if (reset_ingress) begin
      slice_tags <= '0;
    end else if (strobe_d4_1g) begin
      slice_tags <= slice_seen;
    end
  end

endmodule
