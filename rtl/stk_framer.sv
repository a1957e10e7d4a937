// ----------------------------------------------------------------------
// stk_framer.sv   Link framer with CRC-32 and markers
// ----------------------------------------------------------------------

module stk_framer #(
  parameter int LINK = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               restart_clear,
  input  logic               open,
  // next cell
  input  logic               load,
  input  logic [575:0]       cell_data,
  input  logic [31:0]        cell_crc,
  output logic               pending,
  output logic [7:0]         sent,
  // control word fields
  input  logic [7:0]         own_consumed,
  input  logic [5:0]         tok_stream,
  input  logic [4:0]         tok_freed,
  output logic               tok_take,
  input  logic [63:0]        position_word,
  input  logic [31:0]        position_crc,
  output logic               position_take,
  // marker fields
  input  logic               rx_aligned,
  input  logic               restarting,
  input  logic [7:0]         epoch,
  input  logic               accept,
  input  logic [7:0]         marker_interval,
  // lane FIFOs
  input  logic               fifo_reset,
  input  logic               room,
  input  logic               low,
  output logic               write,
  output logic [1:0][63:0]   write_data
);

  import stk_pkg::*;

  localparam logic [7:0] MIN_INTERVAL = 8'd4;

  logic         next_valid_q;
  logic [575:0] next_cell_q;
  logic [31:0]  next_crc_q;
  logic [511:0] payload_q;
  logic         idle_q;
  logic [2:0]   pair_q;
  logic [7:0]   sent_q;
  logic [7:0]   frame_count_q;
  logic         marker_first_q;
  logic         marker_due_q;
  logic         aligned_q;
  logic         restarting_q;
  logic [7:0]   epoch_q;
  logic         accept_q;
  logic [31:0]  cell_own_crc_q;
  logic [31:0]  idle_own_crc_q;

  logic         next_clock;
  logic         payload_clock;

  logic         in_frame;
  logic         marker_needed;
  logic         cell_ready;
  logic         can_write;
  logic         write_pair;
  logic         write_marker;
  logic         start;
  logic         start_cell;
  logic         start_idle;
  logic [7:0]   interval;
  logic [7:0]   sent_next;

  logic [31:0]  control;
  logic [31:0]  cell_own_crc;
  logic [31:0]  idle_own_crc;
  logic [31:0]  shared_crc;
  logic [31:0]  frame_crc;
  logic [63:0]  first_word;
  logic [63:0]  second_word;
  logic [1:0][63:0] marker_word;
  logic [1:0][63:0] payload_pair;

  // ----------------------------------------------------------------------
  // Next cell and payload banks
  // ----------------------------------------------------------------------

  stk_clock_gate u_next_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_cell_q <= cell_data;
    next_crc_q  <= cell_crc;
  end

  stk_clock_gate u_payload_gate (
    .clk     (clk),
    .enable  (start_cell),
    .scan_en (scan_en),
    .gclk    (payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    payload_q <= next_cell_q[511:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear)
      next_valid_q <= 1'b0;
    else if (load)
      next_valid_q <= 1'b1;
    else if (start_cell)
      next_valid_q <= 1'b0;
  end

  assign pending = next_valid_q;

  // ----------------------------------------------------------------------
  // Frame sequencing
  // ----------------------------------------------------------------------

  assign in_frame      = pair_q != 3'd0;
  assign marker_needed = marker_first_q || marker_due_q;
  assign cell_ready    = next_valid_q && open;
  assign can_write     = room && !fifo_reset;

  assign write_pair   = can_write && in_frame;
  assign write_marker = can_write && !in_frame && marker_needed;
  assign start        = can_write && !in_frame && !marker_needed && (cell_ready || low);
  assign start_cell   = start && cell_ready;
  assign start_idle   = start && !cell_ready;

  assign write         = write_pair || write_marker || start;
  assign tok_take      = start;
  assign position_take = start_idle;

  assign interval  = (marker_interval < MIN_INTERVAL) ? MIN_INTERVAL : marker_interval;
  assign sent_next = sent_q + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_q         <= 3'd0;
      idle_q         <= 1'b0;
      sent_q         <= 8'd0;
      frame_count_q  <= 8'd0;
      marker_first_q <= 1'b1;
      marker_due_q   <= 1'b0;
    end else begin
      if (fifo_reset)
        pair_q <= 3'd0;
      else if (write_pair)
        pair_q <= (pair_q == 3'd4) ? 3'd0 : pair_q + 3'd1;
      else if (start)
        pair_q <= 3'd1;

      if (start)
        idle_q <= start_idle;

      if (start_cell)
        sent_q <= sent_next;

      if (fifo_reset)
        marker_first_q <= 1'b1;
      else if (write_marker)
        marker_first_q <= 1'b0;

      if (write_marker)
        frame_count_q <= 8'd0;
      else if (start)
        frame_count_q <= frame_count_q + 8'd1;

      marker_due_q <= !write_marker && (frame_count_q >= interval);
    end
  end

  assign sent = sent_q;

  // ----------------------------------------------------------------------
  // Control word and CRC
  // ----------------------------------------------------------------------

  // Kind and sent change only at a frame start, so their CRC share is
  // registered and ready for the next frame. Consumed and the token record
  // enter in the start cycle itself, and the cell or position record share
  // was formed before.
  stk_tx_crc #(.WIDTH(32), .CONTROL(1'b1)) u_cell_own_crc (
    .data ({KIND_CELL, sent_next, 20'h0} ^ CRC32_INIT),
    .crc  (cell_own_crc)
  );

  stk_tx_crc #(.WIDTH(32), .CONTROL(1'b1)) u_idle_own_crc (
    .data ({KIND_IDLE, sent_q, 20'h0} ^ CRC32_INIT),
    .crc  (idle_own_crc)
  );

  always_ff @(posedge clk) begin
    cell_own_crc_q <= cell_own_crc;
    idle_own_crc_q <= idle_own_crc;
  end

  assign control[31:20] = cell_ready ? {KIND_CELL, sent_next} : {KIND_IDLE, sent_q};
  assign control[19:12] = own_consumed;
  assign control[11:6]  = tok_stream;
  assign control[5:1]   = tok_freed;
  assign control[0]     = 1'b0;

  stk_tx_crc #(.WIDTH(32), .CONTROL(1'b1)) u_shared_crc (
    .data ({12'h0, control[19:0]}),
    .crc  (shared_crc)
  );

  assign frame_crc = shared_crc ^ (cell_ready ? (cell_own_crc_q ^ next_crc_q)
                                              : (idle_own_crc_q ^ position_crc));

  assign first_word  = {control, frame_crc};
  assign second_word = cell_ready ? next_cell_q[575:512] : position_word;

  // ----------------------------------------------------------------------
  // Markers
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    aligned_q    <= rx_aligned;
    restarting_q <= restarting;
    epoch_q      <= epoch;
    accept_q     <= accept;
  end

  function automatic logic [8*56-1:0] marker_masks();
    logic [8*56-1:0] masks;
    logic [7:0]      column;
    masks  = '0;
    column = CRC8_POLY;
    for (int position = 0; position < 56; position++) begin
      for (int j = 0; j < 8; j++)
        masks[j*56 + position] = column[j];
      column = {column[6:0], 1'b0} ^ (column[7] ? CRC8_POLY : 8'h0);
    end
    return masks;
  endfunction

  localparam logic [8*56-1:0] MARKER_MASKS = marker_masks();

  for (genvar lane = 0; lane < 2; lane++) begin : g_marker
    logic [55:0] fields;
    logic [1:0]  lane_number;

    assign lane_number = 2'(2 * LINK + lane);
    assign fields      = {MARKER_CODE, lane_number, aligned_q, restarting_q, epoch_q, accept_q, 35'h0};

    for (genvar j = 0; j < 8; j++) begin : g_crc
      assign marker_word[lane][j] = ^(fields & MARKER_MASKS[j*56 +: 56]);
    end
    assign marker_word[lane][63:8] = fields;
  end

  // ----------------------------------------------------------------------
  // Lane words
  // ----------------------------------------------------------------------

  always_comb begin
    case (pair_q)
      3'd1:    payload_pair = {payload_q[127:64],  payload_q[63:0]};
      3'd2:    payload_pair = {payload_q[255:192], payload_q[191:128]};
      3'd3:    payload_pair = {payload_q[383:320], payload_q[319:256]};
      default: payload_pair = {payload_q[511:448], payload_q[447:384]};
    endcase
  end

  always_comb begin
    if (in_frame)
      write_data = idle_q ? '0 : payload_pair;
    else if (marker_needed)
      write_data = marker_word;
    else
      write_data = {second_word, first_word};
  end

endmodule
