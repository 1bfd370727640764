// Configuration registers in three clock-gated groups, placed by the domain that uses them.
module mcp_mgmt_config (
  input  logic          clk_d4,
  input  logic          reset_d4,
  input  logic          test_enable,
  input  logic          write_slot,
  input  logic          write_channel,
  input  logic          write_control,
  input  logic          write_max_length,
  input  logic          write_otu,
  input  logic          write_flexo,
  input  logic [5:0]    write_index,     // slot or channel number
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]   write_data,      // registers are at most 16 bits wide
  // verilator lint_on UNUSEDSIGNAL
  output logic [1023:0] config_slots,
  output logic [255:0]  config_channels,
  output logic [7:0]    config_control,
  output logic [15:0]   config_otu_write,
  output logic [15:0]   config_flexo_write,
  output logic [15:0]   config_max_length
);

  import mcp_pkg::*;

  logic selection_clock;
  logic channel_clock;
  logic control_clock;

  logic [4:0]  slot_channel [64];
  logic        slot_enable [64];
  logic [3:0]  slot_byte [64];
  logic [2:0]  slot_tag [64];
  logic        slot_any [64];
  logic [3:0]  otu_rows;
  logic [7:0]  otu_slices;
  logic [15:0] flexo_write;

  logic        channel_enable [32];
  logic        channel_fcs32 [32];
  logic [1:0]  channel_engine [32];
  logic [15:0] max_length;

  logic [2:0]  soft_resets;
  logic [1:0]  framer_enables;

  // SELECTION GROUP
  // Slots and framer masks, near the tap strip
  mcp_clock_gate u_gate_selection (
    .clk         (clk_d4),
    .enable      (write_slot || write_otu || write_flexo || reset_d4),
    .test_enable (test_enable),
    .gated_clk   (selection_clock)
  );

  always_ff @(posedge selection_clock) begin
    if (reset_d4) begin
      for (int n = 0; n < 64; n++) begin
        slot_channel[n] <= '0;
        slot_enable[n] <= 1'b0;
        slot_byte[n] <= '0;
        slot_tag[n] <= '0;
        slot_any[n] <= 1'b0;
      end
    end else if (write_slot) begin
      slot_channel[write_index] <= write_data[4:0];
      slot_enable[write_index] <= write_data[7];
      slot_byte[write_index] <= write_data[11:8];
      slot_tag[write_index] <= write_data[14:12];
      slot_any[write_index] <= write_data[15];
    end
  end

  always_ff @(posedge selection_clock) begin
    if (reset_d4) begin
      otu_rows <= RESET_OTU_WRITE[3:0];
      otu_slices <= RESET_OTU_WRITE[15:8];
      flexo_write <= RESET_FLEXO_WRITE;
    end else begin
      if (write_otu) begin
        otu_rows <= write_data[3:0];
        otu_slices <= write_data[15:8];
      end
      if (write_flexo) begin
        flexo_write <= write_data[15:0];
      end
    end
  end

  for (genvar n = 0; n < 64; n++) begin : g_slot
    assign config_slots[16*n +: 16] = {slot_any[n], slot_tag[n], slot_byte[n], slot_enable[n], 2'b00, slot_channel[n]};
  end

  assign config_otu_write = {otu_slices, 4'd0, otu_rows};
  assign config_flexo_write = flexo_write;

  // CHANNEL GROUP
  // Channels and the frame length limit, near the byte order and the engines
  mcp_clock_gate u_gate_channels (
    .clk         (clk_d4),
    .enable      (write_channel || write_max_length || reset_d4),
    .test_enable (test_enable),
    .gated_clk   (channel_clock)
  );

  // A write that keeps an enabled channel enabled changes nothing, because the engine and FCS type of a
  // channel in use must not move under its frames
  always_ff @(posedge channel_clock) begin
    if (reset_d4) begin
      for (int c = 0; c < 32; c++) begin
        channel_enable[c] <= 1'b0;
        channel_fcs32[c] <= 1'b0;
        channel_engine[c] <= '0;
      end
    end else if (write_channel && !(channel_enable[write_index[4:0]] && write_data[0])) begin
      channel_enable[write_index[4:0]] <= write_data[0];
      channel_fcs32[write_index[4:0]] <= write_data[1];
      channel_engine[write_index[4:0]] <= write_data[5:4];
    end
  end

  always_ff @(posedge channel_clock) begin
    if (reset_d4) begin
      max_length <= RESET_MAX_LENGTH;
    end else if (write_max_length) begin
      max_length <= write_data[15:0];
    end
  end

  for (genvar c = 0; c < 32; c++) begin : g_channel
    assign config_channels[8*c +: 8] = {2'b00, channel_engine[c], 2'b00, channel_fcs32[c], channel_enable[c]};
  end

  assign config_max_length = max_length;

  // CONTROL GROUP
  // Soft resets and framer enables, near the clock root
  mcp_clock_gate u_gate_control (
    .clk         (clk_d4),
    .enable      (write_control || reset_d4),
    .test_enable (test_enable),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (reset_d4) begin
      soft_resets <= '0;
      framer_enables <= '0;
    end else if (write_control) begin
      soft_resets <= write_data[2:0];
      framer_enables <= write_data[5:4];
    end
  end

  assign config_control = {2'b00, framer_enables, 1'b0, soft_resets};

endmodule
