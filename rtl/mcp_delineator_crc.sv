// FCS-16 or FCS-32 register advanced over the first 0 to 8 bytes of a word.
module mcp_delineator_crc (
  input  logic [31:0] state,
  input  logic [63:0] data,
  input  logic [3:0]  bytes,
  input  logic        fcs32,
  output logic [31:0] result
);

  // The register is XORed into the first bits of the message, and the message is moved to the end
  // of a 64-bit window, because leading zeros leave a zero register unchanged. One fixed matrix then
  // serves every byte count.
  function automatic logic [31:0] column32(input int bit_index);
    logic [31:0] register;
    register = 32'd0;
    for (int i = 0; i < 64; i++) begin
      logic feedback;
      feedback = register[0] ^ (i == bit_index);
      register = (register >> 1) ^ (feedback ? 32'hedb88320 : 32'd0);
    end
    return register;
  endfunction

  function automatic logic [15:0] column16(input int bit_index);
    logic [15:0] register;
    register = 16'd0;
    for (int i = 0; i < 64; i++) begin
      logic feedback;
      feedback = register[0] ^ (i == bit_index);
      register = (register >> 1) ^ (feedback ? 16'h8408 : 16'd0);
    end
    return register;
  endfunction

  // BYTE MASKS
  logic [63:0] byte_mask;
  logic [31:0] state_used;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      byte_mask[8*b +: 8] = {8{bytes > 4'(b)}};
    end
  end

  assign state_used = fcs32 ? state : {16'd0, state[15:0]};

  // MESSAGE
  // Only one of the two registers is used for a word, so both matrices read one window.
  logic [63:0] message;
  logic [63:0] window;
  logic [6:0]  window_shift;

  assign message = (data & byte_mask) ^ {32'd0, state_used & byte_mask[31:0]};
  assign window_shift = 7'd64 - {bytes, 3'd0};
  assign window = message << window_shift;

  // MATRICES
  function automatic logic [63:0] row32(input int output_bit);
    logic [63:0] row;
    for (int i = 0; i < 64; i++) begin
      logic [31:0] column;
      column = column32(i);
      row[i] = column[output_bit];
    end
    return row;
  endfunction

  function automatic logic [63:0] row16(input int output_bit);
    logic [63:0] row;
    for (int i = 0; i < 64; i++) begin
      logic [15:0] column;
      column = column16(i);
      row[i] = column[output_bit];
    end
    return row;
  endfunction

  logic [31:0] product32;
  logic [15:0] product16;

  for (genvar j = 0; j < 32; j++) begin : g_row32
    localparam logic [63:0] ROW = row32(j);
    assign product32[j] = ^(window & ROW);
  end

  for (genvar j = 0; j < 16; j++) begin : g_row16
    localparam logic [63:0] ROW = row16(j);
    assign product16[j] = ^(window & ROW);
  end

  // REGISTER BITS NOT YET SHIFTED OUT
  logic [31:0] carry32;
  logic [15:0] carry16;

  assign carry32 = (bytes >= 4'd4) ? 32'd0 : (state >> {bytes[1:0], 3'd0});
  assign carry16 = (bytes >= 4'd2) ? 16'd0 : (state[15:0] >> {bytes[0], 3'd0});

  assign result = fcs32 ? (product32 ^ carry32) : {16'd0, product16 ^ carry16};

endmodule
