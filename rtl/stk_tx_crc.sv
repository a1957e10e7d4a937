// ----------------------------------------------------------------------
// stk_tx_crc.sv   CRC-32 share of one frame field
// ----------------------------------------------------------------------

module stk_tx_crc #(
  parameter int WIDTH    = 64,
  parameter int CELL_LSB = 0,
  parameter bit CONTROL  = 1'b0
) (
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      crc
);

  import stk_pkg::*;

  // The frame CRC is linear in its bits, so each field adds its own share:
  // a 1 in a bit followed by R more frame bits adds the register that a
  // single 1 leaves after R zero steps. CONTROL places the field in
  // w0[63:32], else at cell bits CELL_LSB and up, which must lie in one
  // frame word. The initial value is the control share of all ones.
  localparam int FRAME_DATA_BITS = 576;

  function automatic int bits_after(input int position);
    int word;
    if (CONTROL)
      return FRAME_DATA_BITS + position;
    if (CELL_LSB + position >= HEADER_LSB)
      return CELL_LSB + position;
    word = (CELL_LSB + position) / WORD_BITS;
    return WORD_BITS * (7 - word) + (CELL_LSB + position) % WORD_BITS;
  endfunction

  function automatic logic [32*WIDTH-1:0] share_masks();
    logic [32*WIDTH-1:0] masks;
    logic [31:0]         column;
    masks  = '0;
    column = CRC32_POLY;
    for (int step = 0; step < bits_after(0); step++)
      column = {column[30:0], 1'b0} ^ (column[31] ? CRC32_POLY : 32'h0);
    for (int position = 0; position < WIDTH; position++) begin
      for (int j = 0; j < 32; j++)
        masks[j*WIDTH + position] = column[j];
      column = {column[30:0], 1'b0} ^ (column[31] ? CRC32_POLY : 32'h0);
    end
    return masks;
  endfunction

  localparam logic [32*WIDTH-1:0] MASKS = share_masks();

  for (genvar j = 0; j < 32; j++) begin : g_bit
    assign crc[j] = ^(data & MASKS[j*WIDTH +: WIDTH]);
  end

endmodule
