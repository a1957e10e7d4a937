// ----------------------------------------------------------------------
// stk_sprayer.sv   Round-robin link choice and position records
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
  input  logic [4:0]             head_next,
  output logic                   pop,
  input  logic [NUM_STREAMS-1:0] in_flight,
  // links
  input  logic [1:0]             in_service,
  input  logic [1:0]             peer_consumed_valid,
  input  logic [1:0][7:0]        peer_consumed,
  input  logic [6:0]             link_credit,
  input  logic [1:0]             framer_pending,
  input  logic [1:0][7:0]        framer_sent,
  output logic [1:0]             load,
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
  logic [4:0]             tracker_q [NUM_STREAMS];

  logic                   preferred;
  logic                   target;
  logic                   handoff;
  logic [INDEX_BITS-1:0]  head_index;

  logic [INDEX_BITS-1:0]  pointer_q;
  logic [NUM_STREAMS-1:0] candidates_q;
  logic [NUM_STREAMS-1:0] at_or_after;
  logic [NUM_STREAMS-1:0] later;
  logic                   found_q;
  logic [INDEX_BITS-1:0]  index_q;
  logic                   first_found;
  logic [INDEX_BITS-1:0]  first_index;
  logic [63:0]            record;
  logic [63:0]            record_q;
  logic [31:0]            record_crc;
  logic [31:0]            record_crc_q;

  // ----------------------------------------------------------------------
  // Link credit
  // ----------------------------------------------------------------------

  for (genvar link = 0; link < 2; link++) begin : g_link
    logic [7:0] outstanding;

    always_ff @(posedge clk) begin
      if (!rst_n)
        consumed_q[link] <= 8'd0;
      else if (peer_consumed_valid[link])
        consumed_q[link] <= peer_consumed[link];
    end

    // A cell held by the framer counts as sent.
    assign outstanding = framer_sent[link] - consumed_q[link];

    always_ff @(posedge clk) begin
      if (!rst_n)
        eligible_q[link] <= 1'b0;
      else
        eligible_q[link] <= in_service[link] &&
                            ({1'b0, outstanding} + {8'd0, framer_pending[link]} < {2'b0, link_credit});
    end
  end

  // ----------------------------------------------------------------------
  // Hand-off
  // ----------------------------------------------------------------------

  assign preferred = !last_q;
  assign target    = eligible_q[preferred] ? preferred : last_q;
  assign handoff   = head_valid && eligible_q[target] && !framer_pending[target] && !restart_clear;

  assign load[0] = handoff && !target;
  assign load[1] = handoff && target;
  assign pop     = handoff;

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_q <= 1'b1;
    else if (handoff)
      last_q <= target;
  end

  // ----------------------------------------------------------------------
  // Position trackers
  // ----------------------------------------------------------------------

  assign head_index = head_stream[INDEX_BITS-1:0];

  for (genvar stream = 0; stream < NUM_STREAMS; stream++) begin : g_tracker
    always_ff @(posedge clk) begin
      if (!rst_n || restart_clear)
        tracker_q[stream] <= 5'd0;
      else if (handoff && head_index == INDEX_BITS'(stream))
        tracker_q[stream] <= head_next;
    end
  end

  // ----------------------------------------------------------------------
  // Position record rotation
  // ----------------------------------------------------------------------

  // Streams in flight from the pointer on, else from stream 0
  assign at_or_after[0] = 1'b1;

  for (genvar stream = 1; stream < NUM_STREAMS; stream++) begin : g_rotation
    assign at_or_after[stream] = INDEX_BITS'(stream) >= pointer_q;
  end

  assign later = in_flight & at_or_after;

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

  always_comb begin
    record                                  = '0;
    record[POS_PRESENT_BIT]                 = found_q;
    record[POS_STREAM_LSB +: INDEX_BITS]    = index_q;
    record[POS_NEXT_LSB +: 5]               = found_q ? tracker_q[index_q] : 5'd0;
  end

  stk_tx_crc #(.WIDTH(64), .CELL_LSB(HEADER_LSB)) u_record_crc (
    .data (record),
    .crc  (record_crc)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear) begin
      record_q     <= '0;
      record_crc_q <= '0;
    end else begin
      record_q     <= record;
      record_crc_q <= record_crc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear)
      pointer_q <= '0;
    else if (position_take != 2'b00)
      pointer_q <= record_q[POS_STREAM_LSB +: INDEX_BITS] + INDEX_BITS'(1);
  end

  assign position_word = record_q;
  assign position_crc  = record_crc_q;

endmodule
