// Access counts of the thirteen SRAM macros over one testbench run, bound into the testbench.
module macro_access_port #(
  parameter string NAME = "",
  parameter int    ADDRESS_BITS = 7,
  parameter int    DATA_BITS = 64,
  parameter bit    SINGLE_PORT = 1'b0                 // one address bus for both sides
) (
  input logic                    sample_clk,        // clk_1g tree, falls once every signal has settled
  input logic                    write_clk,
  input logic                    write_enable,
  input logic [ADDRESS_BITS-1:0] write_address,
  input logic [DATA_BITS-1:0]    write_data,
  input logic                    read_clk,
  input logic                    read_enable,
  input logic [ADDRESS_BITS-1:0] read_address,
  input logic [3:0]              enable_pins,       // chip, write and read enables as wired to the macro
  input logic [DATA_BITS-1:0]    data_pins,
  input logic                    consume,           // a read returns to its consumer at this read_clk edge
  input logic                    consume_used       // and its data is taken
);

  localparam int DEPTH = 2 ** ADDRESS_BITS;

  longint write_edges;
  longint read_edges;
  longint writes;
  longint reads;
  longint reads_of_written;
  longint consumed;
  longint consumed_used;
  longint writes_read;
  longint writes_overwritten;
  longint enable_toggles;
  longint address_toggles;
  longint data_toggles;
  bit     written [DEPTH];
  bit     read_since [DEPTH];

  logic [3:0]                    enable_last;
  logic [2*ADDRESS_BITS-1:0]     address_pins;
  logic [2*ADDRESS_BITS-1:0]     address_last;
  logic [DATA_BITS-1:0]          data_last;

  initial begin
    write_edges = 0;
    read_edges = 0;
    writes = 0;
    reads = 0;
    reads_of_written = 0;
    consumed = 0;
    consumed_used = 0;
    writes_read = 0;
    writes_overwritten = 0;
    enable_toggles = 0;
    address_toggles = 0;
    data_toggles = 0;
    enable_last = '0;
    address_last = '0;
    data_last = '0;
    for (int a = 0; a < DEPTH; a++) begin
      written[a] = 1'b0;
      read_since[a] = 1'b0;
    end
  end

  // WRITE PORT
  // A word counts as used once it is read before the next write to its address.
  always @(posedge write_clk) begin
    write_edges++;
    if (write_enable) begin
      writes++;
      if (written[write_address] && !read_since[write_address]) begin
        writes_overwritten++;
      end
      written[write_address] = 1'b1;
      read_since[write_address] = 1'b0;
    end
  end

  // READ PORT
  always @(posedge read_clk) begin
    read_edges++;
    if (read_enable) begin
      reads++;
      if (written[read_address]) begin
        reads_of_written++;
        if (!read_since[read_address]) begin
          writes_read++;
        end
        read_since[read_address] = 1'b1;
      end
    end
    if (consume) begin
      consumed++;
      if (consume_used) begin
        consumed_used++;
      end
    end
  end

  // PIN TOGGLES
  assign address_pins = SINGLE_PORT ? {{ADDRESS_BITS{1'b0}}, read_address} : {write_address, read_address};

  always @(negedge sample_clk) begin
    enable_toggles += $countones(enable_pins ^ enable_last);
    address_toggles += $countones(address_pins ^ address_last);
    data_toggles += $countones(data_pins ^ data_last);
    enable_last = enable_pins;
    address_last = address_pins;
    data_last = data_pins;
  end

  // Writes still waiting for their read at the end are left out of both shares
  final begin
    longint pending;
    pending = 0;
    for (int a = 0; a < DEPTH; a++) begin
      pending += longint'(written[a] && !read_since[a]);
    end
    $display("MACRO %s write_edges %0d read_edges %0d writes %0d reads %0d reads_of_written %0d consumed %0d consumed_used %0d writes_read %0d writes_overwritten %0d writes_pending %0d enable_toggles %0d address_toggles %0d data_toggles %0d",
             NAME, write_edges, read_edges, writes, reads, reads_of_written, consumed, consumed_used,
             writes_read, writes_overwritten, pending, enable_toggles, address_toggles, data_toggles);
  end

endmodule

module macro_access;

  final begin
    $display("MACRO_RUN ns %0.1f", $realtime);
  end

  // DESKEW
  // A read returns to the aligner of its framer. Its data is taken when the row passes or fails the
  // check, or when the hunt examines the instance; a read issued before a flush is dropped.
  for (genvar i = 0; i < 8; i++) begin : g_deskew
    logic framer;
    logic row_used;
    logic hunt_used;

    assign framer = mcp_tb.dut.u_deskew.read_framer;
    assign row_used = framer ? (mcp_tb.dut.u_deskew.g_align[1].u_align.row_pass | mcp_tb.dut.u_deskew.g_align[1].u_align.loss)
                             : (mcp_tb.dut.u_deskew.g_align[0].u_align.row_pass | mcp_tb.dut.u_deskew.g_align[0].u_align.loss);
    assign hunt_used = framer ? mcp_tb.dut.u_deskew.g_align[1].u_align.seen[i] : mcp_tb.dut.u_deskew.g_align[0].u_align.seen[i];

    macro_access_port #(
      .NAME         ($sformatf("g_deskew[%0d]", i)),
      .ADDRESS_BITS (7),
      .DATA_BITS    (64)
    ) u_port (
      .sample_clk    (mcp_tb.dut.clk_1g_tree),
      .write_clk     (mcp_tb.dut.g_deskew[i].u_deskew_ram.u_macro.wclk),
      .write_enable  (mcp_tb.dut.g_deskew[i].u_deskew_ram.u_macro.wen_in),
      .write_address (mcp_tb.dut.g_deskew[i].u_deskew_ram.u_macro.waddr_in),
      .write_data    (mcp_tb.dut.g_deskew[i].u_deskew_ram.u_macro.wdata_in),
      .read_clk      (mcp_tb.dut.g_deskew[i].u_deskew_ram.u_macro.rclk),
      .read_enable   (mcp_tb.dut.g_deskew[i].u_deskew_ram.u_macro.ren_in),
      .read_address  (mcp_tb.dut.g_deskew[i].u_deskew_ram.u_macro.raddr_in),
      .enable_pins   ({2'b00, mcp_tb.dut.g_deskew[i].u_deskew_ram.u_macro.wen_in, mcp_tb.dut.g_deskew[i].u_deskew_ram.u_macro.ren_in}),
      .data_pins     (mcp_tb.dut.g_deskew[i].u_deskew_ram.u_macro.wdata_in),
      .consume       (mcp_tb.dut.u_deskew.consume && mcp_tb.dut.u_deskew.read_instances[i]),
      .consume_used  (row_used || hunt_used)
    );
  end

  // CONTEXT
  // A read is taken by stage 2 of the engine, the only reader of the port.
  for (genvar e = 0; e < 2; e++) begin : g_context
    macro_access_port #(
      .NAME         ($sformatf("g_engine[%0d].u_context_ram", e)),
      .ADDRESS_BITS (6),
      .DATA_BITS    (256),
      .SINGLE_PORT  (1'b1)
    ) u_port (
      .sample_clk    (mcp_tb.dut.clk_1g_tree),
      .write_clk     (mcp_tb.dut.g_engine[e].u_context_ram.u_macro.clk),
      .write_enable  (mcp_tb.dut.g_engine[e].u_context_ram.u_macro.ce_in && mcp_tb.dut.g_engine[e].u_context_ram.u_macro.we_in),
      .write_address (mcp_tb.dut.g_engine[e].u_context_ram.u_macro.addr_in),
      .write_data    (mcp_tb.dut.g_engine[e].u_context_ram.u_macro.wd_in),
      .read_clk      (mcp_tb.dut.g_engine[e].u_context_ram.u_macro.clk),
      .read_enable   (mcp_tb.dut.g_engine[e].u_context_ram.u_macro.ce_in && !mcp_tb.dut.g_engine[e].u_context_ram.u_macro.we_in),
      .read_address  (mcp_tb.dut.g_engine[e].u_context_ram.u_macro.addr_in),
      .enable_pins   ({2'b00, mcp_tb.dut.g_engine[e].u_context_ram.u_macro.ce_in, mcp_tb.dut.g_engine[e].u_context_ram.u_macro.we_in}),
      .data_pins     (mcp_tb.dut.g_engine[e].u_context_ram.u_macro.wd_in),
      .consume       (1'b0),
      .consume_used  (1'b0)
    );
  end

  // FRAME BANKS
  macro_access_port #(
    .NAME         ("u_frame_ram0"),
    .ADDRESS_BITS (8),
    .DATA_BITS    (64),
    .SINGLE_PORT  (1'b1)
  ) u_frame0 (
    .sample_clk    (mcp_tb.dut.clk_1g_tree),
    .write_clk     (mcp_tb.dut.u_frame_ram0.u_macro.clk),
    .write_enable  (mcp_tb.dut.u_frame_ram0.u_macro.ce_in && mcp_tb.dut.u_frame_ram0.u_macro.we_in),
    .write_address (mcp_tb.dut.u_frame_ram0.u_macro.addr_in),
    .write_data    (mcp_tb.dut.u_frame_ram0.u_macro.wd_in),
    .read_clk      (mcp_tb.dut.u_frame_ram0.u_macro.clk),
    .read_enable   (mcp_tb.dut.u_frame_ram0.u_macro.ce_in && !mcp_tb.dut.u_frame_ram0.u_macro.we_in),
    .read_address  (mcp_tb.dut.u_frame_ram0.u_macro.addr_in),
    .enable_pins   ({2'b00, mcp_tb.dut.u_frame_ram0.u_macro.ce_in, mcp_tb.dut.u_frame_ram0.u_macro.we_in}),
    .data_pins     (mcp_tb.dut.u_frame_ram0.u_macro.wd_in),
    .consume       (1'b0),
    .consume_used  (1'b0)
  );

  macro_access_port #(
    .NAME         ("u_frame_ram1"),
    .ADDRESS_BITS (8),
    .DATA_BITS    (64),
    .SINGLE_PORT  (1'b1)
  ) u_frame1 (
    .sample_clk    (mcp_tb.dut.clk_1g_tree),
    .write_clk     (mcp_tb.dut.u_frame_ram1.u_macro.clk),
    .write_enable  (mcp_tb.dut.u_frame_ram1.u_macro.ce_in && mcp_tb.dut.u_frame_ram1.u_macro.we_in),
    .write_address (mcp_tb.dut.u_frame_ram1.u_macro.addr_in),
    .write_data    (mcp_tb.dut.u_frame_ram1.u_macro.wd_in),
    .read_clk      (mcp_tb.dut.u_frame_ram1.u_macro.clk),
    .read_enable   (mcp_tb.dut.u_frame_ram1.u_macro.ce_in && !mcp_tb.dut.u_frame_ram1.u_macro.we_in),
    .read_address  (mcp_tb.dut.u_frame_ram1.u_macro.addr_in),
    .enable_pins   ({2'b00, mcp_tb.dut.u_frame_ram1.u_macro.ce_in, mcp_tb.dut.u_frame_ram1.u_macro.we_in}),
    .data_pins     (mcp_tb.dut.u_frame_ram1.u_macro.wd_in),
    .consume       (1'b0),
    .consume_used  (1'b0)
  );

  // DESCRIPTORS
  macro_access_port #(
    .NAME         ("u_descriptor_ram"),
    .ADDRESS_BITS (8),
    .DATA_BITS    (32),
    .SINGLE_PORT  (1'b1)
  ) u_descriptor (
    .sample_clk    (mcp_tb.dut.clk_1g_tree),
    .write_clk     (mcp_tb.dut.u_descriptor_ram.u_macro.clk),
    .write_enable  (mcp_tb.dut.u_descriptor_ram.u_macro.ce_in && mcp_tb.dut.u_descriptor_ram.u_macro.we_in),
    .write_address (mcp_tb.dut.u_descriptor_ram.u_macro.addr_in),
    .write_data    (mcp_tb.dut.u_descriptor_ram.u_macro.wd_in),
    .read_clk      (mcp_tb.dut.u_descriptor_ram.u_macro.clk),
    .read_enable   (mcp_tb.dut.u_descriptor_ram.u_macro.ce_in && !mcp_tb.dut.u_descriptor_ram.u_macro.we_in),
    .read_address  (mcp_tb.dut.u_descriptor_ram.u_macro.addr_in),
    .enable_pins   ({2'b00, mcp_tb.dut.u_descriptor_ram.u_macro.ce_in, mcp_tb.dut.u_descriptor_ram.u_macro.we_in}),
    .data_pins     (mcp_tb.dut.u_descriptor_ram.u_macro.wd_in),
    .consume       (1'b0),
    .consume_used  (1'b0)
  );

endmodule

bind mcp_tb macro_access u_macro_access ();

// KIT CELLS OF THE RTL
module INVx2_ASAP7_75t_SL(output wire Y, input wire A);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_SL(output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module BUFx4_ASAP7_75t_L(output wire Y, input wire A);
  assign Y = A;
endmodule

module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic open_state = 1'b0;
  always_latch if (!CLK) open_state = ENA | SE;
  assign GCLK = CLK & open_state;
endmodule
