// ----------------------------------------------------------------------
// stk_deskew_no_drop.sv   Deskew that keeps a released lane's words
// ----------------------------------------------------------------------

module stk_deskew
  import stk_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       marker_interval,
  input  logic [1:0]       lane_ready,
  output logic [1:0]       lane_read,
  output logic [1:0]       lane_flush,
  output logic [1:0]       lane_drop,
  input  logic [1:0]       lane_word_valid,
  input  logic [1:0][63:0] lane_word,
  input  logic [1:0][6:0]  lane_fill,
  input  logic             frame_passed,
  input  logic             frame_failed,
  output logic             aligned,
  output logic             slot_valid,
  output logic [1:0]       slot_good,
  output logic [1:0][10:0] slot_fields,
  output logic             pair_valid,
  output logic [4:0]       pair_slot,
  output logic [1:0][63:0] pair_data
);

  // Each bit of the marker CRC-8, compared with the received one, as a
  // parity over a constant mask of the whole word
  function automatic logic [7:0][63:0] marker_masks();
    logic [7:0][63:0] masks;
    logic [7:0]       term;
    for (int j = 0; j < 56; j++) begin
      term = crc8_marker(56'(1) << j);
      for (int i = 0; i < 8; i++) begin
        masks[i][j + 8] = term[i];
      end
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        masks[i][j] = i == j;
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][63:0] MARKER_MASK = marker_masks();

  logic [1:0]       marker_good;
  logic [1:0]       check_valid;
  logic [1:0][63:0] check_word;
  logic [1:0]       check_marker;
  logic [1:0]       found;
  logic [1:0]       hold;
  logic             paired;
  logic             pair_present;
  logic             slot;
  logic             frame_end;
  logic             frame_open;
  logic             frame_ok;
  logic             frame_result;
  logic             slot_wait;
  logic [2:0]       pair_gap;
  logic             slot_held_prompt;
  logic             slot_held_control;
  logic [1:0]       slot_held_good;
  logic [1:0][10:0] slot_held_fields;
  logic             slot_check;
  logic             slot_frame_ok;
  logic             slot_marker;
  logic             slot_counts;
  logic             slot_framed;
  logic             frame_pair;
  logic             lock;
  logic             release_hold;
  logic             lose;
  logic             slot_due;
  logic [2:0]       pair_count;
  logic [7:0]       frame_count;
  logic [7:0]       interval_q;
  logic [7:0]       interval_used;
  logic [7:0]       interval_last;
  logic             at_last;
  logic [6:0]       hold_limit;
  logic [1:0]       hold_full;
  logic             good_before;
  logic             bad_before;
  logic [2:0]       fail_count;
  logic [12:0]      quiet_count;
  logic [12:0]      quiet_limit;
  logic             quiet_out;
  logic             pair_clk;

  // ====================================================================
  // Marker check stage
  // ====================================================================

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [7:0]  marker_mismatch;
    logic        check_clk;
    logic [63:0] word_q;
    logic        marker_q;

    for (genvar i = 0; i < 8; i++) begin : g_crc
      assign marker_mismatch[i] = ^(lane_word[lane] & MARKER_MASK[i]);
    end

    assign marker_good[lane] = lane_word[lane][MRK_CODE_LSB +: 8] == MARKER_CODE
                            && lane_word[lane][MRK_LANE_LSB] == (lane == 1)
                            && marker_mismatch == 8'h00;

    stk_clock_gate u_check_gate (
      .clk     (clk),
      .enable  (lane_word_valid[lane]),
      .scan_en (scan_en),
      .gclk    (check_clk)
    );

    always_ff @(posedge check_clk) begin
      word_q   <= lane_word[lane];
      marker_q <= marker_good[lane];
    end

    assign check_word[lane]   = word_q;
    assign check_marker[lane] = marker_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= '0;
    end else begin
      check_valid <= lane_word_valid & ~lane_flush & ~lane_drop;
    end
  end

  // ====================================================================
  // Hunt, hold and pairs
  // ====================================================================

  assign found         = paired ? 2'b00 : check_valid & check_marker;
  assign lane_flush    = found;
  assign lock          = !paired && (hold | found) == 2'b11;
  assign hold_full[0]  = hold[0] && lane_fill[0] >= hold_limit;
  assign hold_full[1]  = hold[1] && lane_fill[1] >= hold_limit;
  assign release_hold  = !paired && !lock && hold_full != 2'b00;
  // Failing case: a lane released from its hold keeps its buffered words.
  assign lane_drop     = 2'b00;
  assign lane_read[0]  = paired ? &lane_ready : lane_ready[0] && !hold[0];
  assign lane_read[1]  = paired ? &lane_ready : lane_ready[1] && !hold[1];

  assign pair_present  = paired && &check_valid;
  assign slot          = pair_present && slot_due;
  assign frame_pair    = pair_present && !slot_due;
  assign lose          = slot_check && !slot_counts && bad_before
                      || frame_failed && fail_count == 3'd7
                      || quiet_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold   <= '0;
      paired <= 1'b0;
    end else if (paired) begin
      paired <= !lose;
    end else if (lock) begin
      hold   <= '0;
      paired <= 1'b1;
    end else if (release_hold) begin
      hold   <= '0;
    end else begin
      hold   <= hold | found;
    end
  end

  // ====================================================================
  // Frame position and marker slots
  // ====================================================================

  always_ff @(posedge clk) begin
    interval_q <= marker_interval;
  end

  assign interval_used = interval_q < 8'd4 ? 8'd4 : interval_q;

  always_ff @(posedge clk) begin
    interval_last <= interval_used - 8'd1;
  end

  // The hold limit is 48 words, or half the marker spacing where that is
  // less. With markers closer than 48 words plus the lane skew, a 48-word
  // hold can pair markers one slot apart after a lane reset, and every
  // later hunt would pair them the same way. The fill is compared with the
  // limit plus two, the words that arrive while the other lane's marker
  // passes the read pipeline, so that a skew of one word below the limit
  // still pairs.
  always_ff @(posedge clk) begin
    if (interval_used >= 8'd19) begin
      hold_limit <= 7'd50;
    end else begin
      hold_limit <= 7'((8'd5 * interval_used + 8'd1) >> 1) + 7'd2;
    end
  end

  // The frame count moves at most once per five pairs, so its compare
  // with the interval can be registered ahead of its use.
  always_ff @(posedge clk) begin
    at_last <= frame_count >= interval_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || lock || slot) begin
      pair_count  <= '0;
      frame_count <= '0;
      slot_due    <= 1'b0;
    end else if (frame_pair && pair_count == 3'd4) begin
      pair_count  <= '0;
      frame_count <= frame_count + 8'd1;
      slot_due    <= at_last;
    end else if (frame_pair) begin
      pair_count  <= pair_count + 3'd1;
    end
  end

  // ====================================================================
  // Frame before each slot
  // ====================================================================

  // A slot counts only when the frame that ends at it passed its check
  // and the slot's pair came promptly after the frame's last one. Words
  // of a cell can read as markers, and a lock on them never has a passing
  // frame before its slots, while a stop that drops words just before a
  // slot shows as a pause. The check result comes a fixed four cycles
  // after the frame's last pair, which may be before or after the slot,
  // so the slot waits with its markers held until the result is in.
  assign frame_end    = frame_pair && pair_count == 3'd4;
  assign frame_result = frame_passed || frame_failed;

  always_ff @(posedge clk) begin
    if (!rst_n || lock) begin
      frame_open <= 1'b0;
    end else if (frame_end) begin
      frame_open <= 1'b1;
    end else if (frame_result) begin
      frame_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_result) begin
      frame_ok <= frame_passed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !paired) begin
      slot_wait <= 1'b0;
    end else if (slot) begin
      slot_wait <= 1'b1;
    end else if (slot_check) begin
      slot_wait <= 1'b0;
    end
  end

  // Core cycles since the last frame pair, which come one or two apart
  // while the lanes run
  always_ff @(posedge clk) begin
    if (frame_pair) begin
      pair_gap <= '0;
    end else if (pair_gap != 3'd7) begin
      pair_gap <= pair_gap + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (slot) begin
      slot_held_prompt    <= pair_gap <= 3'd3;
      slot_held_control   <= check_word[0][CTL_KIND_LSB +: 4] == KIND_CELL
                          || check_word[0][CTL_KIND_LSB +: 4] == KIND_IDLE;
      slot_held_good      <= check_marker;
      slot_held_fields[0] <= check_word[0][MRK_ALIGNED_BIT:MRK_ACCEPT_BIT];
      slot_held_fields[1] <= check_word[1][MRK_ALIGNED_BIT:MRK_ACCEPT_BIT];
    end
  end

  assign slot_check    = slot_wait && (!frame_open || frame_result);
  assign slot_frame_ok = frame_open ? frame_passed : frame_ok;
  // Until the link is aligned both lanes must show a marker, since one
  // lane can hold on a cell word while the other holds on the marker.
  assign slot_marker   = aligned ? |slot_held_good : &slot_held_good;
  // A first-lane control word means the slot sits on a frame's first
  // pair, where a header on the second lane can read as a marker.
  assign slot_framed   = slot_frame_ok && slot_held_prompt && !slot_held_control;
  assign slot_counts   = slot_marker && slot_framed;

  // Alignment
  always_ff @(posedge clk) begin
    if (!rst_n || lock) begin
      good_before <= 1'b0;
      bad_before  <= 1'b0;
    end else if (slot_check) begin
      good_before <= slot_counts;
      bad_before  <= !slot_counts;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || lose) begin
      aligned <= 1'b0;
    end else if (slot_check && slot_counts && good_before) begin
      aligned <= 1'b1;
    end
  end

  // Silence on a locked link
  // A stopped lane passes no marker slot, so the slot rule above never
  // acts on it. A locked link that has shown no good marker for 20
  // times the interval in core cycles, a little over two marker
  // intervals, hunts again.
  always_ff @(posedge clk) begin
    quiet_limit <= (13'(interval_used) << 4) + (13'(interval_used) << 2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !paired || slot_check && slot_counts) begin
      quiet_count <= '0;
    end else begin
      quiet_count <= quiet_count + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !paired) begin
      quiet_out <= 1'b0;
    end else begin
      quiet_out <= quiet_count >= quiet_limit;
    end
  end

  // Consecutive failed frames
  always_ff @(posedge clk) begin
    if (!rst_n || !paired || frame_passed) begin
      fail_count <= '0;
    end else if (frame_failed) begin
      fail_count <= fail_count + 3'd1;
    end
  end

  // ====================================================================
  // Outputs
  // ====================================================================

  assign slot_valid     = slot_check;
  assign slot_good      = slot_framed ? slot_held_good : 2'b00;
  assign slot_fields    = slot_held_fields;

  stk_clock_gate u_pair_gate (
    .clk     (clk),
    .enable  (frame_pair),
    .scan_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_data <= check_word;
    pair_slot <= 5'(1) << pair_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= frame_pair;
    end
  end

endmodule
