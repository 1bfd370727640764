// Byte selection and entry register of one tap instance.
module mcp_tap_instance #(
  parameter int BYTES    = 16,                 // bytes a beat
  parameter int TAG_BITS = 2                   // OTUCn row code or FlexO frame number
) (
  input  logic                   clk_1g,
  input  logic                   reset_ingress,
  input  logic                   test_enable,
  input  logic                   beat_valid,
  input  logic [8*BYTES-1:0]     beat_data,
  input  logic [TAG_BITS-1:0]    beat_tag,
  input  logic                   beat_mfm,
  input  logic                   framer_enable,
  input  logic                   instance_enable,
  input  logic [2**TAG_BITS-1:0] write_mask,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]            slots,        // channel field is for the byte order
  // verilator lint_on UNUSEDSIGNAL
  output logic                   entry_valid,
  output logic [39:0]            entry,
  output logic                   entry_beat    // a beat was taken, written or not
);

  localparam int INDEX_BITS = $clog2(BYTES);

  logic [2:0]  tag;
  logic [3:0]  take;
  logic [31:0] slot_bytes;
  logic        write;
  logic        entry_clock;

  assign tag = 3'(beat_tag);

  // SLOTS
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [INDEX_BITS-1:0] index;

    assign index = slots[16*slot + 8 +: INDEX_BITS];
    assign take[slot] = slots[16*slot + 7] & (slots[16*slot + 15] | (slots[16*slot + 12 +: 3] == tag));
    assign slot_bytes[8*slot +: 8] = take[slot] ? beat_data[8*index +: 8] : 8'h00;
  end

  // WRITE RULE
  assign write = beat_valid & framer_enable & instance_enable & (write_mask[beat_tag] | beat_mfm);

  // ENTRY REGISTER
  mcp_clock_gate u_entry_gate (
    .clk         (clk_1g),
    .enable      (beat_valid | reset_ingress),
    .test_enable (test_enable),
    .gated_clk   (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry[39] <= beat_mfm;
    entry[36 +: TAG_BITS] <= beat_tag;
    entry[35:0] <= {take, slot_bytes};
  end

  // Tag bits above the framer's own width are zero and take no flop
  if (TAG_BITS < 3) begin : g_tag_pad
    assign entry[38 -: 3 - TAG_BITS] = '0;
  end

  always_ff @(posedge clk_1g) begin
    if (reset_ingress) begin
      entry_valid <= 1'b0;
      entry_beat <= 1'b0;
    end else begin
      entry_valid <= write;
      entry_beat <= beat_valid;
    end
  end

endmodule
