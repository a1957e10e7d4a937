// ----------------------------------------------------------------------
// stk_sprayer_no_move.sv   Sprayer that never moves a held cell
// ----------------------------------------------------------------------

module stk_sprayer #(
  parameter int NUM_STREAMS = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   restart_clear,
  // stamped cells
  input  logic                   head_valid,
  input  logic [5:0]             head_stream,
  input  logic [20:0]            head_next,
  output logic                   pop,
  input  logic [NUM_STREAMS-1:0] in_flight,
  // links
  input  logic [1:0]             in_service,
  input  logic [1:0]             peer_consumed_valid,
  input  logic [1:0][7:0]        peer_consumed,
  input  logic [6:0]             link_credit,
  input  logic [1:0]             framer_pending,
  input  logic [1:0]             framer_waiting,
  input  logic [1:0][7:0]        framer_committed,
  output logic [1:0]             load,
  output logic [1:0]             move,
  output logic [1:0]             give,
  // position records
  input  logic [1:0]             position_take,
  output logic [63:0]            position_word,
  output logic [31:0]            position_crc
);

  import stk_pkg::*;

  localparam int INDEX_BITS = (NUM_STREAMS > 32) ? 6 :
                              (NUM_STREAMS > 16) ? 5 :
                              (NUM_STREAMS > 8)  ? 4 : 3;

  logic [1:0][7:0]        consumed_q;
  logic [1:0]             eligible_q;
  logic                   last_q;
  logic [20:0]            tracker_q [NUM_STREAMS];

  logic                   preferred;
  logic                   target;
  logic                   handoff;
  logic                   handed_q;
  logic [INDEX_BITS-1:0]  head_index;

  logic [NUM_STREAMS-1:0] after_q;
  logic [NUM_STREAMS-1:0] candidates_q;
  logic [NUM_STREAMS-1:0] later;
  logic                   found_q;
  logic [INDEX_BITS-1:0]  index_q;
  logic                   first_found;
  logic [INDEX_BITS-1:0]  first_index;
  logic                   record_found_q;
  logic                   withhold_q;
  logic [INDEX_BITS-1:0]  record_index_q;
  logic [7:0][20:0]       record_group_q;
  logic [20:0]            record_next;
  logic [63:0]            record;
  logic [63:0]            record_q;
  logic [31:0]            record_crc;
  logic [63:0]            position_q;
  logic [31:0]            position_crc_q;
  logic [INDEX_BITS-1:0]  position_index;
  logic                   taken_q;
  logic [INDEX_BITS-1:0]  taken_index_q;

  // ----------------------------------------------------------------------
  // Link credit
  // ----------------------------------------------------------------------

  // The framers count a held cell as sent. The difference is registered,
  // with the consumed count of that cycle, which can only be behind. A
  // cell loaded in that cycle is added by comparing with one frame less.
  logic [1:0] load_q;
  logic [7:0] credit_full;
  logic [7:0] credit_less;
  logic       credit_zero;

  assign credit_full = {1'b0, link_credit};
  assign credit_less = credit_full - 8'd1;
  assign credit_zero = link_credit == 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      load_q <= 2'b00;
    else
      load_q <= load;
  end

  for (genvar link = 0; link < 2; link++) begin : g_link
    logic [7:0] outstanding;
    logic [7:0] outstanding_q;
    logic       below_full;
    logic       below_less;

    always_ff @(posedge clk) begin
      if (!rst_n)
        consumed_q[link] <= 8'd0;
      else if (peer_consumed_valid[link])
        consumed_q[link] <= peer_consumed[link];
    end

    assign outstanding = framer_committed[link] - consumed_q[link];

    always_ff @(posedge clk) begin
      outstanding_q <= outstanding;
    end

    assign below_full = outstanding_q < credit_full;
    assign below_less = outstanding_q < credit_less && !credit_zero;

    always_ff @(posedge clk) begin
      if (!rst_n)
        eligible_q[link] <= 1'b0;
      else
        eligible_q[link] <= in_service[link] && (load_q[link] ? below_less : below_full);
    end
  end

  // ----------------------------------------------------------------------
  // Hand-off
  // ----------------------------------------------------------------------

  // A hand-off is decided in one cycle and made from registers in the
  // next, while the cell is still at the head. No hand-off is decided in
  // that next cycle, which leaves one per two cycles, well above the
  // rate of the two links. One made in the cycle of a restart clear is
  // undone by the clear of the framer's held cell and the stamper's slots.
  logic handed_target_q;

  assign preferred = !last_q;
  assign target    = eligible_q[preferred] ? preferred : last_q;
  assign handoff   = head_valid && eligible_q[target] && !framer_pending[target] && !handed_q && move == 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear)
      handed_q <= 1'b0;
    else
      handed_q <= handoff;
  end

  always_ff @(posedge clk) begin
    handed_target_q <= target;
  end

  assign load[0] = (handed_q && !handed_target_q) || move[0];
  assign load[1] = (handed_q && handed_target_q) || move[1];
  assign pop     = handed_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_q <= 1'b1;
    else if (handed_q && !restart_clear)
      last_q <= handed_target_q;
  end

  // ----------------------------------------------------------------------
  // Held cell move
  // ----------------------------------------------------------------------

  // A cell that a framer holds after a lane FIFO reset of its link goes
  // to the other link once that one can take it, ahead of any later cell
  // from the stamper. Later cells of its stream on the other link would
  // otherwise show the peer a gap, and its loss timer could skip the held
  // cell before the first link is in service again. The move is made in
  // the cycle it is decided, from registers only, so the holder cannot
  // start the cell in between.
  for (genvar link = 0; link < 2; link++) begin : g_move
    assign move[link] = 1'b0;
    assign give[link] = move[1 - link];
  end

  // ----------------------------------------------------------------------
  // Position trackers
  // ----------------------------------------------------------------------

  // The tracker is written as the hand-off is made.
  logic [INDEX_BITS-1:0] handed_index_q;
  logic [20:0]           handed_next_q;

  assign head_index = head_stream[INDEX_BITS-1:0];

  always_ff @(posedge clk) begin
    handed_index_q <= head_index;
    handed_next_q  <= head_next;
  end

  for (genvar stream = 0; stream < NUM_STREAMS; stream++) begin : g_tracker
    always_ff @(posedge clk) begin
      if (!rst_n || restart_clear)
        tracker_q[stream] <= '0;
      else if (handed_q && handed_index_q == INDEX_BITS'(stream))
        tracker_q[stream] <= handed_next_q;
    end
  end

  // ----------------------------------------------------------------------
  // Position record rotation
  // ----------------------------------------------------------------------

  // Streams in flight after the last record's stream, else from stream 0.
  // The mask of later streams is formed when a record is taken.
  assign later = in_flight & after_q;

  // The record stages are cleared with the trackers, so that no record
  // from before a restart goes out after it.
  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear)
      candidates_q <= '0;
    else
      candidates_q <= (later != '0) ? later : in_flight;
  end

  always_comb begin
    first_found = 1'b0;
    first_index = '0;
    for (int stream = NUM_STREAMS - 1; stream >= 0; stream--) begin
      if (candidates_q[stream]) begin
        first_found = 1'b1;
        first_index = INDEX_BITS'(stream);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear) begin
      found_q <= 1'b0;
      index_q <= '0;
    end else begin
      found_q <= first_found;
      index_q <= first_index;
    end
  end

  // Tracker read, the group of eight first and then the member
  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear) begin
      record_found_q <= 1'b0;
      record_index_q <= '0;
      record_group_q <= '0;
    end else begin
      record_found_q <= found_q;
      record_index_q <= index_q;
      for (int member = 0; member < 8; member++)
        record_group_q[member] <= tracker_q[(index_q & ~INDEX_BITS'(7)) | INDEX_BITS'(member)];
    end
  end

  assign record_next = record_group_q[record_index_q[2:0]];

  // A record would cover a cell that a framer holds until its link is in
  // service again after a lane FIFO reset, and the peer could skip the
  // cell before it arrives, so records stop meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n)
      withhold_q <= 1'b0;
    else
      withhold_q <= framer_waiting != 2'b00;
  end

  always_comb begin
    record                                = '0;
    record[POS_PRESENT_BIT]               = record_found_q && !withhold_q;
    record[POS_STREAM_LSB +: INDEX_BITS]  = record_index_q;
    record[POS_NEXT_LSB +: SEQUENCE_BITS] = (record_found_q && !withhold_q) ? record_next : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear)
      record_q <= '0;
    else
      record_q <= record;
  end

  // Record word and its CRC share
  stk_tx_crc #(.WIDTH(64), .CELL_LSB(HEADER_LSB)) u_record_crc (
    .data (record_q),
    .crc  (record_crc)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear) begin
      position_q     <= '0;
      position_crc_q <= '0;
    end else begin
      position_q     <= record_q;
      position_crc_q <= record_crc;
    end
  end

  assign position_index = position_q[POS_STREAM_LSB +: INDEX_BITS];

  // The take arrives late in the cycle, so the mask follows one cycle
  // after it, from the stream then taken.
  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear)
      taken_q <= 1'b0;
    else
      taken_q <= position_take != 2'b00;
  end

  always_ff @(posedge clk) begin
    taken_index_q <= position_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear) begin
      after_q <= '1;
    end else if (taken_q) begin
      for (int stream = 0; stream < NUM_STREAMS; stream++)
        after_q[stream] <= INDEX_BITS'(stream) > taken_index_q;
    end
  end

  assign position_word = position_q;
  assign position_crc  = position_crc_q;

endmodule
