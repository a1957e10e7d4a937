// ----------------------------------------------------------------------
// stk_pkg.sv   Ottawa-STK field positions, codes and CRCs
// ----------------------------------------------------------------------

package stk_pkg;

  // Cell and header fields
  localparam int CELL_BITS     = 576;
  localparam int WORD_BITS     = 64;
  localparam int HEADER_LSB    = 512;
  localparam int STREAM_LSB    = 512;
  localparam int STREAM_BITS   = 6;
  localparam int SEQUENCE_LSB  = 520;
  localparam int SEQUENCE_BITS = 21;
  localparam int WINDOW        = 16;

  // Frame words and control field
  localparam int FRAME_WORDS     = 10;
  localparam int FRAME_PAIRS     = 5;
  localparam logic [3:0] KIND_CELL = 4'h5;
  localparam logic [3:0] KIND_IDLE = 4'hA;
  localparam int CTL_KIND_LSB     = 60;
  localparam int CTL_SENT_LSB     = 52;
  localparam int CTL_CONSUMED_LSB = 44;
  localparam int CTL_TSTREAM_LSB  = 38;
  localparam int CTL_TFREED_LSB   = 33;
  localparam int CTL_ACCEPT_BIT   = 32;

  // Position record in w1 of an idle frame
  localparam int POS_PRESENT_BIT = 63;
  localparam int POS_STREAM_LSB  = 0;
  localparam int POS_NEXT_LSB    = 8;

  // Marker word
  localparam logic [7:0] MARKER_CODE = 8'hC5;
  localparam int MRK_CODE_LSB       = 56;
  localparam int MRK_LANE_LSB       = 54;
  localparam int MRK_ALIGNED_BIT    = 53;
  localparam int MRK_RESTARTING_BIT = 52;
  localparam int MRK_EPOCH_LSB      = 44;
  localparam int MRK_ACCEPT_BIT     = 43;

  // Register addresses
  localparam logic [15:0] REG_ID              = 16'h0000;
  localparam logic [15:0] REG_MARKER_INTERVAL = 16'h0004;
  localparam logic [15:0] REG_LINK_CREDIT     = 16'h0008;
  localparam logic [15:0] REG_LOSS_TIMEOUT    = 16'h000C;
  localparam logic [15:0] REG_STATUS          = 16'h0010;
  localparam logic [15:0] REG_CRC_ERRORS0     = 16'h0020;
  localparam logic [15:0] REG_CRC_ERRORS1     = 16'h0024;
  localparam logic [15:0] REG_LATE_DROPS      = 16'h0028;
  localparam logic [15:0] REG_OVERRUN_DROPS   = 16'h002C;
  localparam logic [15:0] REG_DISCARDS        = 16'h0030;
  localparam logic [15:0] REG_DELIVERED_BASE  = 16'h1000;
  localparam logic [15:0] REG_SKIPPED_BASE    = 16'h2000;
  localparam logic [15:0] ID_VALUE_HIGH       = 16'h0571;
  localparam logic [7:0]  ID_VERSION          = 8'h02;

  // Reset values
  localparam logic [7:0] MARKER_INTERVAL_RESET = 8'd64;
  localparam logic [6:0] LINK_CREDIT_RESET     = 7'd24;
  localparam logic [7:0] LOSS_TIMEOUT_RESET    = 8'd64;

  // CRC-32 (0x04C11DB7), data taken from its top bit down
  localparam logic [31:0] CRC32_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC32_INIT = 32'hFFFF_FFFF;

  function automatic logic [31:0] crc32_word64(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 63; i >= 0; i--) begin
      value = {value[30:0], 1'b0} ^ ((value[31] ^ data[i]) ? CRC32_POLY : 32'h0);
    end
    return value;
  endfunction

  function automatic logic [31:0] crc32_word32(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 31; i >= 0; i--) begin
      value = {value[30:0], 1'b0} ^ ((value[31] ^ data[i]) ? CRC32_POLY : 32'h0);
    end
    return value;
  endfunction

  // CRC-8 (0x07) over marker bits 63:8
  localparam logic [7:0] CRC8_POLY = 8'h07;

  function automatic logic [7:0] crc8_marker(input logic [55:0] data);
    logic [7:0] value;
    value = 8'h00;
    for (int i = 55; i >= 0; i--) begin
      value = {value[6:0], 1'b0} ^ ((value[7] ^ data[i]) ? CRC8_POLY : 8'h0);
    end
    return value;
  endfunction

endpackage
