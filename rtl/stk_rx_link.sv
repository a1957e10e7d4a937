// ----------------------------------------------------------------------
// stk_rx_link.sv   Receive link front end, two lanes
// ----------------------------------------------------------------------

module stk_rx_link #(
  parameter int LINK = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       rx_clk,
  input  logic [1:0]       rx_rst_n,
  input  logic [1:0]       lane_rx_valid,
  input  logic [1:0][63:0] lane_rx_data,
  input  logic [7:0]       marker_interval,
  input  logic             tx_in_reset,
  output logic             fifo_in_reset,
  output logic             aligned,
  output logic             view_aligned,
  output logic             view_restarting,
  output logic             view_accept,
  output logic [7:0]       view_epoch,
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
  output logic [575:0]     frame_cell,
  output logic [7:0]       consumed
);

  logic [1:0]       lane_in_reset;
  logic [1:0]       lane_ready;
  logic [1:0]       lane_read;
  logic [1:0]       lane_flush;
  logic [1:0]       lane_drop;
  logic [1:0]       lane_word_valid;
  logic [1:0][63:0] lane_word;
  logic [1:0][6:0]  lane_fill;
  logic             slot_valid;
  logic [1:0]       slot_good;
  logic [1:0][10:0] slot_fields;
  logic             pair_valid;
  logic [4:0]       pair_slot;
  logic [1:0][63:0] pair_data;
  logic             check_rst_n;

  // ====================================================================
  // Reset copy
  // ====================================================================

  // The check and each buffer take their own copies of the core reset,
  // one cycle late, to keep the synchronizer's fanout small.
  always_ff @(posedge clk) begin
    check_rst_n <= rst_n;
  end

  // ====================================================================
  // Elastic buffers
  // ====================================================================

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    stk_elastic_buffer u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .rx_clk     (rx_clk[lane]),
      .rx_rst_n   (rx_rst_n[lane]),
      .lane_valid (lane_rx_valid[lane]),
      .lane_data  (lane_rx_data[lane]),
      .in_reset   (lane_in_reset[lane]),
      .ready      (lane_ready[lane]),
      .read       (lane_read[lane]),
      .flush      (lane_flush[lane]),
      .drop       (lane_drop[lane]),
      .word_valid (lane_word_valid[lane]),
      .word       (lane_word[lane]),
      .fill       (lane_fill[lane])
    );
  end

  // Both buffers take the core reset, so this covers it too
  assign fifo_in_reset = |lane_in_reset;

  // ====================================================================
  // Deskew and marker view
  // ====================================================================

  stk_deskew u_deskew (
    .clk             (clk),
    .rst_n           (!fifo_in_reset),
    .scan_en         (scan_en),
    .marker_interval (marker_interval),
    .lane_ready      (lane_ready),
    .lane_read       (lane_read),
    .lane_flush      (lane_flush),
    .lane_drop       (lane_drop),
    .lane_word_valid (lane_word_valid),
    .lane_word       (lane_word),
    .lane_fill       (lane_fill),
    .frame_passed    (frame_valid),
    .frame_failed    (crc_error),
    .aligned         (aligned),
    .slot_valid      (slot_valid),
    .slot_good       (slot_good),
    .slot_fields     (slot_fields),
    .pair_valid      (pair_valid),
    .pair_slot       (pair_slot),
    .pair_data       (pair_data)
  );

  // ====================================================================
  // Transmit reset guard
  // ====================================================================

  // After a reset of the link's lane FIFOs the peer may still hold its
  // lock on the old words, and its markers show aligned 1 until it sees
  // two bad slots, up to one lane delay and two marker intervals later.
  // The view stays clear until a good slot shows the peer not aligned, at
  // least one marker interval after the reset, so that the peer has seen
  // the new words, or until four marker intervals have passed. Counted in
  // core cycles, an interval is 8.9 x MARKER_INTERVAL + 1.8.
  logic [7:0]  guard_interval;
  logic [13:0] guard_short;
  logic [13:0] guard_long;
  logic [13:0] guard_count;
  logic        guard_q;
  logic        peer_down;

  always_ff @(posedge clk) begin
    guard_interval <= (marker_interval < 8'd4) ? 8'd4 : marker_interval;
    guard_short    <= (14'(guard_interval) << 3) + 14'(guard_interval) + 14'd32;
    guard_long     <= (14'(guard_interval) << 5) + (14'(guard_interval) << 2) + 14'd64;
  end

  assign peer_down = slot_valid && &slot_good && slot_fields[0] == slot_fields[1] &&
                     !slot_fields[0][10] && guard_count >= guard_short;

  always_ff @(posedge clk) begin
    if (!check_rst_n || tx_in_reset) begin
      guard_q     <= 1'b1;
      guard_count <= '0;
    end else if (guard_q) begin
      guard_q     <= !peer_down && guard_count < guard_long;
      guard_count <= guard_count + 14'd1;
    end
  end

  stk_marker_view u_view (
    .clk             (clk),
    .rst_n           (!fifo_in_reset && !guard_q),
    .aligned         (aligned),
    .slot_valid      (slot_valid),
    .slot_good       (slot_good),
    .slot_fields     (slot_fields),
    .view_aligned    (view_aligned),
    .view_restarting (view_restarting),
    .view_epoch      (view_epoch),
    .view_accept     (view_accept)
  );

  // ====================================================================
  // Frame check
  // ====================================================================

  stk_frame_check u_check (
    .clk                (clk),
    .rst_n              (check_rst_n),
    .scan_en            (scan_en),
    .pair_valid         (pair_valid),
    .pair_slot          (pair_slot),
    .pair_data          (pair_data),
    .crc_error          (crc_error),
    .frame_valid        (frame_valid),
    .frame_is_cell      (frame_is_cell),
    .frame_sent         (frame_sent),
    .frame_consumed     (frame_consumed),
    .frame_token_stream (frame_token_stream),
    .frame_token_freed  (frame_token_freed),
    .frame_accept       (frame_accept),
    .frame_pos_present  (frame_pos_present),
    .frame_pos_stream   (frame_pos_stream),
    .frame_pos_next     (frame_pos_next),
    .frame_cell         (frame_cell)
  );

  assign consumed = frame_sent;

endmodule
