// Register map, command fields and frame status codes of the block.
package mcp_pkg;

  // REGISTER ADDRESSES
  localparam logic [15:0] ADDRESS_ID          = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL     = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS      = 16'h0002;
  localparam logic [15:0] ADDRESS_MAX_LENGTH  = 16'h0003;
  localparam logic [15:0] ADDRESS_OTU_WRITE   = 16'h0004;
  localparam logic [15:0] ADDRESS_FLEXO_WRITE = 16'h0005;
  localparam logic [15:0] ADDRESS_CYCLES      = 16'h0008;
  localparam logic [15:0] ADDRESS_SLICE_TAGS  = 16'h0009;
  localparam logic [15:0] ADDRESS_SLOTS       = 16'h0100;  // 64 slots
  localparam logic [15:0] ADDRESS_CHANNELS    = 16'h0200;  // 32 channels
  localparam logic [15:0] ADDRESS_COUNTERS    = 16'h0400;  // 8 a channel, 6 used
  localparam logic [15:0] ADDRESS_OVERRUNS    = 16'h0600;  // 8 a framer
  localparam logic [15:0] ADDRESS_ALIGN_LOSS  = 16'h0610;  // 1 a framer

  // RESET VALUES
  localparam logic [15:0] RESET_MAX_LENGTH  = 16'd2048;
  localparam logic [15:0] RESET_OTU_WRITE   = 16'hFF09;
  localparam logic [15:0] RESET_FLEXO_WRITE = 16'hFFFF;

  localparam logic [23:0] ID_NAME     = 24'h4D4350;
  localparam logic [3:0]  ID_REVISION = 4'd1;

  // COMMAND OPCODES
  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ  = 4'd2;

  // FRAME STATUS
  localparam logic [2:0] STATUS_ABORT    = 3'd2;
  localparam logic [2:0] STATUS_LENGTH   = 3'd3;
  localparam logic [2:0] STATUS_BUFFER   = 3'd5;
  localparam logic [2:0] STATUS_RESET    = 3'd6;
  localparam logic [2:0] STATUS_RESPONSE = 3'd7;

  localparam logic [5:0] RESPONSE_CHANNEL = 6'd63;

endpackage
