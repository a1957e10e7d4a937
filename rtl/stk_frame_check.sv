// ----------------------------------------------------------------------
// stk_frame_check.sv   Frame assembly, CRC-32 check and decode
// ----------------------------------------------------------------------

module stk_frame_check
  import stk_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pair_valid,
  input  logic [4:0]       pair_slot,
  input  logic [1:0][63:0] pair_data,
  output logic             crc_error,
  output logic             frame_valid,
  output logic             frame_is_cell,
  output logic [7:0]       frame_sent,
  output logic [7:0]       frame_consumed,
  output logic [5:0]       frame_token_stream,
  output logic [4:0]       frame_token_freed,
  output logic             frame_pos_present,
  output logic [5:0]       frame_pos_stream,
  output logic [4:0]       frame_pos_next,
  output logic [575:0]     frame_cell
);

  // The CRC register advances by 128 bits per pair. The first pair holds
  // only 96 checked bits, so its data are padded with 32 leading zeros,
  // the register is not carried in, and the initial value carried over
  // 96 zeros is added instead.
  localparam logic [31:0] FIRST_TERM = crc32_word64(crc32_word32(CRC32_INIT, 32'h0), 64'h0);

  // Each CRC bit is written as a parity over a constant mask, so that
  // synthesis builds balanced trees and not the serial chain of the
  // bit-by-bit function. The first-pair flag is one more input.
  function automatic logic [31:0][128:0] data_masks();
    logic [31:0][128:0] masks;
    logic [127:0]       unit;
    logic [31:0]        term;
    for (int j = 0; j < 128; j++) begin
      unit = 128'(1) << j;
      term = crc32_word64(crc32_word64(32'h0, unit[127:64]), unit[63:0]);
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = term[i];
      end
    end
    for (int i = 0; i < 32; i++) begin
      masks[i][128] = FIRST_TERM[i];
    end
    return masks;
  endfunction

  function automatic logic [31:0][31:0] state_masks();
    logic [31:0][31:0] masks;
    logic [31:0]       term;
    for (int j = 0; j < 32; j++) begin
      term = crc32_word64(crc32_word64(32'(1) << j, 64'h0), 64'h0);
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = term[i];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][128:0] DATA_MASK  = data_masks();
  localparam logic [31:0][31:0]  STATE_MASK = state_masks();

  logic [63:0]           crc_high;
  logic [128:0]          crc_data;
  logic [31:0]           data_term_next;
  logic [31:0]           crc_shift;
  logic                  stage_valid;
  logic [4:0]            stage_slot;
  logic [31:0]           data_term;
  logic [1:0][63:0]      stage_data;
  logic                  stage_clk;
  logic [31:0]           crc;
  logic [31:0]           crc_kept;
  logic [31:0]           crc_next;
  logic [4:0][1:0][63:0] frame;
  logic                  check_pending;
  logic [63:0]           control;
  logic [63:0]           second;
  logic                  crc_match;
  logic                  kind_cell;
  logic                  kind_idle;
  logic                  good;
  logic [63:0]           header;
  logic                  header_clk;

  // ====================================================================
  // Data term
  // ====================================================================

  assign crc_high = pair_slot[0] ? {32'h0, pair_data[0][63:32]} : pair_data[0];
  assign crc_data = {pair_slot[0], crc_high, pair_data[1]};

  for (genvar i = 0; i < 32; i++) begin : g_data_term
    assign data_term_next[i] = ^(crc_data & DATA_MASK[i]);
  end

  stk_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (pair_valid),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_slot  <= pair_slot;
    data_term   <= data_term_next;
    stage_data  <= pair_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= pair_valid;
    end
  end

  // ====================================================================
  // CRC register and assembly
  // ====================================================================

  assign crc_kept = stage_slot[0] ? 32'h0 : crc;

  for (genvar i = 0; i < 32; i++) begin : g_crc_shift
    assign crc_shift[i] = ^(crc_kept & STATE_MASK[i]);
  end

  assign crc_next = crc_shift ^ data_term;

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      crc <= crc_next;
    end
  end

  // Pairs are stored one cycle late, so the next frame's first two pairs
  // land only after this frame's header and payload have been used.
  for (genvar k = 0; k < FRAME_PAIRS; k++) begin : g_pair
    logic             pair_clk;
    logic [1:0][63:0] pair_q;

    stk_clock_gate u_pair_gate (
      .clk     (clk),
      .enable  (stage_valid && stage_slot[k]),
      .scan_en (scan_en),
      .gclk    (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_q <= stage_data;
    end

    assign frame[k] = pair_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pending <= 1'b0;
    end else begin
      check_pending <= stage_valid && stage_slot[4];
    end
  end

  // ====================================================================
  // Check and decode
  // ====================================================================

  assign control   = frame[0][0];
  assign second    = frame[0][1];
  assign crc_match = crc == control[31:0];
  assign kind_cell = control[CTL_KIND_LSB +: 4] == KIND_CELL;
  assign kind_idle = control[CTL_KIND_LSB +: 4] == KIND_IDLE;
  assign good      = check_pending && crc_match && (kind_cell || kind_idle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      crc_error   <= 1'b0;
    end else begin
      frame_valid <= good;
      crc_error   <= check_pending && !good;
    end
  end

  // Fields of the last good frame, whose sent field is the consumed count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_is_cell      <= 1'b0;
      frame_sent         <= '0;
      frame_consumed     <= '0;
      frame_token_stream <= '0;
      frame_token_freed  <= '0;
      frame_pos_present  <= 1'b0;
      frame_pos_stream   <= '0;
      frame_pos_next     <= '0;
    end else if (good) begin
      frame_is_cell      <= kind_cell;
      frame_sent         <= control[CTL_SENT_LSB +: 8];
      frame_consumed     <= control[CTL_CONSUMED_LSB +: 8];
      frame_token_stream <= control[CTL_TSTREAM_LSB +: 6];
      frame_token_freed  <= control[CTL_TFREED_LSB +: 5];
      frame_pos_present  <= kind_idle && second[POS_PRESENT_BIT];
      frame_pos_stream   <= second[POS_STREAM_LSB +: 6];
      frame_pos_next     <= second[POS_NEXT_LSB +: 5];
    end
  end

  stk_clock_gate u_header_gate (
    .clk     (clk),
    .enable  (good),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= second;
  end

  assign frame_cell = {header, frame[4], frame[3], frame[2], frame[1]};

endmodule
