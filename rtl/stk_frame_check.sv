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
  output logic             frame_accept,
  output logic             frame_pos_present,
  output logic [5:0]       frame_pos_stream,
  output logic [20:0]      frame_pos_next,
  output logic [575:0]     frame_cell
);

  // The CRC register advances by 128 bits per pair. The first pair holds
  // only 96 checked bits, so its data are padded with 32 leading zeros,
  // the register is not carried in, and the initial value carried over
  // 96 zeros is added instead. The even word's term is formed both ways
  // and chosen after the parity, and the four half-word terms are added
  // in the CRC register stage.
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

  logic [1:0][31:0]      odd_term_next;
  logic [1:0][31:0]      even_term_full;
  logic [31:0]           even_term_first;
  logic [1:0][31:0]      even_term_next;
  logic [1:0][31:0]      odd_term;
  logic [1:0][31:0]      even_term;
  logic [31:0]           crc_shift;
  logic                  stage_valid;
  logic [4:0]            stage_slot;
  logic [1:0][63:0]      stage_data;
  logic                  stage_clk;
  logic [31:0]           crc;
  logic [31:0]           crc_kept;
  logic [31:0]           crc_next;
  logic [31:0]           crc_expected;
  logic [31:0]           data_sum;
  logic                  crc_zero;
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

  for (genvar i = 0; i < 32; i++) begin : g_data_term
    assign odd_term_next[1][i]  = ^({pair_slot[0], pair_data[1][63:32]} & {DATA_MASK[i][128], DATA_MASK[i][63:32]});
    assign odd_term_next[0][i]  = ^(pair_data[1][31:0] & DATA_MASK[i][31:0]);
    assign even_term_full[1][i] = ^(pair_data[0][63:32] & DATA_MASK[i][127:96]);
    assign even_term_full[0][i] = ^(pair_data[0][31:0] & DATA_MASK[i][95:64]);
    assign even_term_first[i]   = ^(pair_data[0][63:32] & DATA_MASK[i][95:64]);
  end

  assign even_term_next[1] = pair_slot[0] ? even_term_first : even_term_full[1];
  assign even_term_next[0] = pair_slot[0] ? 32'h0 : even_term_full[0];

  stk_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (pair_valid),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_slot  <= pair_slot;
    odd_term    <= odd_term_next;
    even_term   <= even_term_next;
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

  for (genvar i = 0; i < 32; i++) begin : g_crc_shift
    assign crc_shift[i] = ^(crc & STATE_MASK[i]);
  end

  assign crc_kept = stage_slot[0] ? 32'h0 : crc_shift;

  // At the last pair the received CRC is added as well, so that the
  // register holds zero for a good frame. The zero test is registered
  // with it, as a compare of the carried register with the data terms.
  assign crc_expected = stage_slot[4] ? frame[0][0][31:0] : 32'h0;
  assign data_sum     = (odd_term[1] ^ odd_term[0]) ^ (even_term[1] ^ even_term[0]) ^ crc_expected;
  assign crc_next     = crc_kept ^ data_sum;

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      crc      <= crc_next;
      crc_zero <= crc_kept == data_sum;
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

  // Kind decode as the first pair is stored
  always_ff @(posedge clk) begin
    if (stage_valid && stage_slot[0]) begin
      kind_cell <= stage_data[0][CTL_KIND_LSB +: 4] == KIND_CELL;
      kind_idle <= stage_data[0][CTL_KIND_LSB +: 4] == KIND_IDLE;
    end
  end

  assign control   = frame[0][0];
  assign second    = frame[0][1];
  assign crc_match = crc_zero;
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

  // The sent field of the last good frame is the consumed count. The
  // other fields follow every checked frame and are used only with
  // frame_valid, which keeps the check result off their enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_sent <= '0;
    end else if (good) begin
      frame_sent <= control[CTL_SENT_LSB +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_is_cell      <= 1'b0;
      frame_consumed     <= '0;
      frame_token_stream <= '0;
      frame_token_freed  <= '0;
      frame_accept       <= 1'b0;
      frame_pos_present  <= 1'b0;
      frame_pos_stream   <= '0;
      frame_pos_next     <= '0;
    end else if (check_pending) begin
      frame_is_cell      <= kind_cell;
      frame_consumed     <= control[CTL_CONSUMED_LSB +: 8];
      frame_token_stream <= control[CTL_TSTREAM_LSB +: 6];
      frame_token_freed  <= control[CTL_TFREED_LSB +: 5];
      frame_accept       <= control[CTL_ACCEPT_BIT];
      frame_pos_present  <= kind_idle && second[POS_PRESENT_BIT];
      frame_pos_stream   <= second[POS_STREAM_LSB +: 6];
      frame_pos_next     <= second[POS_NEXT_LSB +: SEQUENCE_BITS];
    end
  end

  stk_clock_gate u_header_gate (
    .clk     (clk),
    .enable  (check_pending),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= second;
  end

  assign frame_cell = {header, frame[4], frame[3], frame[2], frame[1]};

endmodule
