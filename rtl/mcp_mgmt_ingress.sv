// Command queue of the management ingress and its ready flop.
module mcp_mgmt_ingress (
  input  logic        clk_d4,
  input  logic        reset_d4,
  input  logic        phase_set,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] mgmt_in_data,   // bits 51:48 are reserved
  // verilator lint_on UNUSEDSIGNAL
  input  logic        mgmt_in_valid,
  output logic        mgmt_in_ready,
  output logic        command_valid,
  output logic [59:0] command,        // opcode, tag, address and data without the reserved bits
  input  logic        command_take
);

  localparam int DEPTH = 4;

  logic [59:0] entries [DEPTH];  // qualified by count
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        push;

  // QUEUE
  assign push = mgmt_in_valid && mgmt_in_ready;

  always_comb begin
    count_next = count;
    if (push && !command_take) begin
      count_next = count + 3'd1;
    end else if (!push && command_take) begin
      count_next = count - 3'd1;
    end
  end

  always_ff @(posedge clk_d4) begin
    if (reset_d4) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (command_take) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
    end
  end

  always_ff @(posedge clk_d4) begin
    if (push) begin
      entries[write_pointer] <= {mgmt_in_data[63:52], mgmt_in_data[47:0]};
    end
  end

  assign command_valid = (count != 3'd0);
  assign command = entries[read_pointer];

  // READY
  always_ff @(posedge clk_d4) begin
    if (reset_d4) begin
      mgmt_in_ready <= 1'b0;
    end else begin
      mgmt_in_ready <= phase_set && (count_next <= 3'd2);
    end
  end

endmodule
