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
  input  logic               in_service,
  // next cell
  input  logic               load,
  input  logic [575:0]       cell_data,
  input  logic [31:0]        cell_crc,
  input  logic               give,
  output logic [575:0]       held_data,
  output logic [31:0]        held_crc,
  output logic               pending,
  output logic               waiting,
  output logic [7:0]         committed,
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
  input  logic [1:0]         room,
  input  logic [1:0]         low,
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
  logic [7:0]   committed_q;
  logic         flushed_q;
  logic [7:0]   frame_count_q;
  logic         marker_first_q;
  logic         marker_due_q;
  logic         aligned_q;
  logic         restarting_q;
  logic [7:0]   epoch_q;
  logic         accept_q;
  logic [31:0]  cell_own_crc_q;
  logic [31:0]  idle_own_crc_q;
  logic [7:0]   interval_q;
  logic         write_q;
  logic [1:0][63:0] word_q;
  logic [19:0]  fields_q;
  logic         cell_start_q;
  logic         service_wait_q;
  logic         send;

  logic         next_clock;
  logic         payload_clock;

  logic         in_frame;
  logic         marker_needed;
  logic         can_write;
  logic         has_room;
  logic         is_low;
  logic         write_pair;
  logic         write_marker;
  logic         start_slot;
  logic         start;
  logic         start_cell;
  logic         start_idle;
  logic         cell_slot;
  logic [7:0]   sent_next;

  logic [31:0]  cell_own_crc;
  logic [31:0]  idle_own_crc;
  logic [31:0]  fields_crc;
  logic [1:0][63:0] cell_start_word;
  logic [1:0][63:0] idle_start_word;
  logic [1:0][63:0] marker_word;
  logic [1:0][63:0] word;
  logic [1:0][63:0] held_word;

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

  // The payload is loaded at a cell start and shifts down one pair per
  // pair written, so the lane words need no pair select.
  stk_clock_gate u_payload_gate (
    .clk     (clk),
    .enable  (start_cell || (write_pair && !idle_q)),
    .scan_en (scan_en),
    .gclk    (payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    if (in_frame)
      payload_q <= {128'h0, payload_q[511:128]};
    else
      payload_q <= next_cell_q[511:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear)
      next_valid_q <= 1'b0;
    else if (load)
      next_valid_q <= 1'b1;
    else if (start_cell || give)
      next_valid_q <= 1'b0;
  end

  assign pending   = next_valid_q;
  assign held_data = next_cell_q;
  assign held_crc  = next_crc_q;

  // ----------------------------------------------------------------------
  // Frame sequencing
  // ----------------------------------------------------------------------

  assign in_frame      = pair_q != 3'd0;
  assign marker_needed = marker_first_q || marker_due_q;
  // The FIFO counts the word in the output register only once written.
  assign has_room      = write_q ? room[1] : room[0];
  assign is_low        = write_q ? low[1] : low[0];
  assign can_write     = has_room && !fifo_reset;

  // After a lane FIFO reset the peer has lost its lock on the link's
  // words, so the held cell waits until the link is in service again or
  // the sprayer gives it to the other link.
  always_ff @(posedge clk) begin
    if (!rst_n)
      service_wait_q <= 1'b0;
    else if (fifo_reset)
      service_wait_q <= 1'b1;
    else if (in_service)
      service_wait_q <= 1'b0;
  end

  // Open comes from afar, so each start is formed both ways from local
  // state and open only chooses between them.
  assign send         = open && !service_wait_q;
  assign waiting      = service_wait_q && next_valid_q;
  assign start_slot   = can_write && !in_frame && !marker_needed;
  assign write_pair   = can_write && in_frame;
  assign write_marker = can_write && !in_frame && marker_needed;
  assign start        = send ? start_slot && (next_valid_q || is_low) : start_slot && is_low;
  assign start_cell   = send ? start_slot && next_valid_q : 1'b0;
  assign start_idle   = send ? start_slot && !next_valid_q && is_low : start_slot && is_low;

  assign tok_take      = start;
  assign position_take = start_idle;

  assign sent_next = sent_q + 8'd1;

  always_ff @(posedge clk) begin
    interval_q <= (marker_interval < MIN_INTERVAL) ? MIN_INTERVAL : marker_interval;
  end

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

      marker_due_q <= !write_marker && (frame_count_q >= interval_q);
    end
  end

  // Cell frames sent plus the held cell, for the credit decision. A
  // held cell that a restart flushes before its start, or one loaded in
  // the restart cycle, leaves the count one cycle later, which only holds
  // the credit back for that cycle. A given cell leaves at once. A framer
  // never gives and loads in one cycle, and after a flush it holds no
  // cell to give.
  always_ff @(posedge clk) begin
    if (!rst_n)
      flushed_q <= 1'b0;
    else
      flushed_q <= restart_clear && ((next_valid_q && !start_cell && !give) || load);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      committed_q <= 8'd0;
    else if (load && !flushed_q)
      committed_q <= committed_q + 8'd1;
    else if ((flushed_q || give) && !load)
      committed_q <= committed_q - 8'd1;
  end

  assign committed = committed_q;

  // ----------------------------------------------------------------------
  // Frame start words
  // ----------------------------------------------------------------------

  // Kind and sent change only at a frame start, so their CRC share is
  // registered and ready for the next frame. The cell or position record
  // share was formed before. Consumed and the token record are taken in
  // the start cycle and enter the word, and the CRC, one cycle later.
  // So does the own accept flag in bit 32.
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

  // The cell start word is formed in the cycle after the start from the
  // held cell, which stays until the sprayer loads the next one. Sent has
  // then advanced and the registered kind and sent share is unchanged.
  assign cell_start_word[0] = {KIND_CELL, sent_q, 20'h0, cell_own_crc_q ^ next_crc_q};
  assign cell_start_word[1] = next_cell_q[575:512];
  assign idle_start_word[0] = {KIND_IDLE, sent_q, 20'h0, idle_own_crc_q ^ position_crc};
  assign idle_start_word[1] = position_word;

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

  // Open arrives late, so it enters only the cell start flag. The word
  // register then holds an idle start word, which the cell's replaces.
  assign cell_slot = next_valid_q && !in_frame && !marker_needed;

  always_comb begin
    if (in_frame)
      word = idle_q ? '0 : payload_q[127:0];
    else if (marker_needed)
      word = marker_word;
    else
      word = idle_start_word;
  end

  // ----------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------

  // The lane FIFOs are written from registers. Room and low count the
  // word held here, so they are judged as before.
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_q <= 1'b0;
    else
      write_q <= write_pair || write_marker || start;
  end

  always_ff @(posedge clk) begin
    cell_start_q <= cell_slot && send;
  end

  always_ff @(posedge clk) begin
    word_q   <= word;
    fields_q <= start ? {own_consumed, tok_stream, tok_freed, accept} : '0;
  end

  stk_tx_crc #(.WIDTH(32), .CONTROL(1'b1)) u_fields_crc (
    .data ({12'h0, fields_q}),
    .crc  (fields_crc)
  );

  assign held_word     = cell_start_q ? cell_start_word : word_q;
  assign write         = write_q;
  assign write_data[0] = {held_word[0][63:52], held_word[0][51:32] | fields_q, held_word[0][31:0] ^ fields_crc};
  assign write_data[1] = held_word[1];

endmodule
