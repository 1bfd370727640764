// Management port: command parser, register bank, responses and the egress output flops.
module mcp_mgmt_port #(
  parameter int ENGINES = 2
) (
  input  logic                 clk_d4,
  input  logic                 reset_d4,
  input  logic                 reset_frame,
  input  logic                 test_enable,
  input  logic                 phase_set,
  input  logic [63:0]          mgmt_in_data,
  input  logic                 mgmt_in_valid,
  output logic                 mgmt_in_ready,
  output logic [63:0]          mgmt_out_data,
  output logic                 mgmt_out_valid,
  input  logic                 mgmt_out_ready,
  output logic [5:0]           mgmt_out_channel,
  output logic                 mgmt_out_sof,
  output logic                 mgmt_out_eof,
  output logic [2:0]           mgmt_out_bytes,
  output logic [2:0]           mgmt_out_status,
  input  logic                 egress_valid,
  input  logic [63:0]          egress_data,
  input  logic [4:0]           egress_channel,
  input  logic                 egress_sof,
  input  logic                 egress_eof,
  input  logic [2:0]           egress_bytes,
  input  logic [2:0]           egress_status,
  output logic                 egress_credit,
  output logic [1023:0]        config_slots,
  output logic [255:0]         config_channels,
  output logic [7:0]           config_control,
  output logic [15:0]          config_otu_write,
  output logic [15:0]          config_flexo_write,
  output logic [15:0]          config_max_length,
  input  logic [23:0]          slice_tags,
  input  logic [1:0]           aligned,
  input  logic                 frame_sweep_done,
  input  logic [47:0]          overrun_increment,
  input  logic [1:0]           align_loss_strobe,
  input  logic [3*ENGINES-1:0] drop_length,
  input  logic [2*ENGINES-1:0] drop_abort,
  input  logic [5*ENGINES-1:0] drop_channel,
  input  logic                 buffer_drop_strobe,
  input  logic [4:0]           buffer_drop_channel
);

  import mcp_pkg::*;

  logic        command_valid;
  logic [59:0] command;
  logic [3:0]  opcode;
  logic [7:0]  tag;
  logic [15:0] address;
  logic [31:0] data;
  logic        execute;
  logic        response_room;

  logic        is_id;
  logic        is_control;
  logic        is_status;
  logic        is_max_length;
  logic        is_otu_write;
  logic        is_flexo_write;
  logic        is_cycles;
  logic        is_slice_tags;
  logic        is_slot;
  logic        is_channel;
  logic        is_frame_counter;
  logic        is_other_counter;
  logic        known;
  logic        read_only;
  logic        is_write;
  logic        is_read;
  logic        error;
  logic        write;
  logic [31:0] read_value;
  logic [15:0] counter_value;
  logic [31:0] response_data;
  logic [63:0] response_word;

  logic        phase_set_q;
  logic [1:0]  aligned_q;
  logic        sweep_done_q;
  logic [23:0] slice_tags_q;
  logic [31:0] cycles;

  logic        taken_valid;
  logic [4:0]  taken_channel;
  logic [2:0]  taken_status;

  // INGRESS
  mcp_mgmt_ingress u_ingress (
    .clk_d4        (clk_d4),
    .reset_d4      (reset_d4),
    .phase_set     (phase_set),
    .mgmt_in_data  (mgmt_in_data),
    .mgmt_in_valid (mgmt_in_valid),
    .mgmt_in_ready (mgmt_in_ready),
    .command_valid (command_valid),
    .command       (command),
    .command_take  (execute)
  );

  assign opcode = command[59:56];
  assign tag = command[55:48];
  assign address = command[47:32];
  assign data = command[31:0];

  // One command a cycle, while the response queue has room
  assign execute = command_valid && response_room;

  // ADDRESS DECODE
  assign is_id = (address == ADDRESS_ID);
  assign is_control = (address == ADDRESS_CONTROL);
  assign is_status = (address == ADDRESS_STATUS);
  assign is_max_length = (address == ADDRESS_MAX_LENGTH);
  assign is_otu_write = (address == ADDRESS_OTU_WRITE);
  assign is_flexo_write = (address == ADDRESS_FLEXO_WRITE);
  assign is_cycles = (address == ADDRESS_CYCLES);
  assign is_slice_tags = (address == ADDRESS_SLICE_TAGS);
  assign is_slot = (address[15:6] == ADDRESS_SLOTS[15:6]);
  assign is_channel = (address[15:5] == ADDRESS_CHANNELS[15:5]);
  assign is_frame_counter = (address[15:8] == ADDRESS_COUNTERS[15:8]) && (address[2:0] < 3'd6);
  assign is_other_counter = (address[15:4] == ADDRESS_OVERRUNS[15:4]) || (address[15:1] == ADDRESS_ALIGN_LOSS[15:1]);

  assign read_only = is_id || is_status || is_cycles || is_slice_tags;
  assign known = read_only || is_control || is_max_length || is_otu_write || is_flexo_write || is_slot || is_channel
                 || is_frame_counter || is_other_counter;
  assign is_write = (opcode == OPCODE_WRITE);
  assign is_read = (opcode == OPCODE_READ);
  assign error = !(is_write || is_read) || !known || (is_write && read_only);
  assign write = execute && is_write && !error;

  // REGISTER BANK
  mcp_mgmt_config u_config (
    .clk_d4             (clk_d4),
    .reset_d4           (reset_d4),
    .test_enable        (test_enable),
    .write_slot         (write && is_slot),
    .write_channel      (write && is_channel),
    .write_control      (write && is_control),
    .write_max_length   (write && is_max_length),
    .write_otu          (write && is_otu_write),
    .write_flexo        (write && is_flexo_write),
    .write_index        (address[5:0]),
    .write_data         (data),
    .config_slots       (config_slots),
    .config_channels    (config_channels),
    .config_control     (config_control),
    .config_otu_write   (config_otu_write),
    .config_flexo_write (config_flexo_write),
    .config_max_length  (config_max_length)
  );

  mcp_mgmt_counters #(
    .ENGINES (ENGINES)
  ) u_counters (
    .clk_d4              (clk_d4),
    .reset_d4            (reset_d4),
    .test_enable         (test_enable),
    .taken_valid         (taken_valid),
    .taken_channel       (taken_channel),
    .taken_status        (taken_status),
    .drop_length         (drop_length),
    .drop_abort          (drop_abort),
    .drop_channel        (drop_channel),
    .buffer_drop_strobe  (buffer_drop_strobe),
    .buffer_drop_channel (buffer_drop_channel),
    .overrun_increment   (overrun_increment),
    .align_loss_strobe   (align_loss_strobe),
    .address             (address),
    .clear_frame         (write && is_frame_counter),
    .clear_other         (write && is_other_counter),
    .read_data           (counter_value)
  );

  // STATUS
  // Status from other domains is registered before it reaches the read multiplexer
  always_ff @(posedge clk_d4) begin
    if (reset_d4) begin
      phase_set_q <= 1'b0;
      aligned_q <= '0;
      sweep_done_q <= 1'b0;
      slice_tags_q <= '0;
    end else begin
      phase_set_q <= phase_set;
      aligned_q <= aligned;
      sweep_done_q <= frame_sweep_done;
      slice_tags_q <= slice_tags;
    end
  end

  always_ff @(posedge clk_d4) begin
    if (reset_d4) begin
      cycles <= '0;
    end else begin
      cycles <= cycles + 32'd1;
    end
  end

  // READ
  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = {ID_NAME, 4'(ENGINES), ID_REVISION};
    end else if (is_control) begin
      read_value = {24'd0, config_control};
    end else if (is_status) begin
      read_value = {28'd0, sweep_done_q, aligned_q, phase_set_q};
    end else if (is_max_length) begin
      read_value = {16'd0, config_max_length};
    end else if (is_otu_write) begin
      read_value = {16'd0, config_otu_write};
    end else if (is_flexo_write) begin
      read_value = {16'd0, config_flexo_write};
    end else if (is_cycles) begin
      read_value = cycles;
    end else if (is_slice_tags) begin
      read_value = {8'd0, slice_tags_q};
    end else if (is_slot) begin
      read_value = {16'd0, config_slots[16*address[5:0] +: 16]};
    end else if (is_channel) begin
      read_value = {24'd0, config_channels[8*address[4:0] +: 8]};
    end else if (is_frame_counter || is_other_counter) begin
      read_value = {16'd0, counter_value};
    end
  end

  // RESPONSE
  // A write returns its own data, also when refused, and a refused read or unknown opcode returns zero
  always_comb begin
    if (is_write) begin
      response_data = data;
    end else if (error) begin
      response_data = '0;
    end else begin
      response_data = read_value;
    end
  end

  assign response_word = {opcode, tag, error, 3'd0, address, response_data};

  // EGRESS
  mcp_mgmt_egress u_egress (
    .clk_d4           (clk_d4),
    .reset_d4         (reset_d4),
    .reset_frame      (reset_frame),
    .phase_set        (phase_set),
    .response_push    (execute),
    .response_word    (response_word),
    .response_room    (response_room),
    .egress_valid     (egress_valid),
    .egress_data      (egress_data),
    .egress_channel   (egress_channel),
    .egress_sof       (egress_sof),
    .egress_eof       (egress_eof),
    .egress_bytes     (egress_bytes),
    .egress_status    (egress_status),
    .egress_credit    (egress_credit),
    .mgmt_out_data    (mgmt_out_data),
    .mgmt_out_valid   (mgmt_out_valid),
    .mgmt_out_ready   (mgmt_out_ready),
    .mgmt_out_channel (mgmt_out_channel),
    .mgmt_out_sof     (mgmt_out_sof),
    .mgmt_out_eof     (mgmt_out_eof),
    .mgmt_out_bytes   (mgmt_out_bytes),
    .mgmt_out_status  (mgmt_out_status),
    .taken_valid      (taken_valid),
    .taken_channel    (taken_channel),
    .taken_status     (taken_status)
  );

endmodule
