// ----------------------------------------------------------------------
// stk_stamper.sv   Sequence stamping and stream window admission
// ----------------------------------------------------------------------

module stk_stamper #(
  parameter int NUM_STREAMS = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   restart_clear,
  output logic                   seq_clear_done,
  input  logic [7:0]             marker_interval,
  // input stage
  input  logic                   in_valid,
  input  logic [575:0]           in_cell,
  input  logic [NUM_STREAMS/8-1:0] in_group,
  input  logic [1:0][7:0]        in_member,
  output logic                   take,
  // freed counts from the peer
  input  logic [1:0]             token_valid,
  input  logic [1:0][5:0]        token_stream,
  input  logic [1:0][4:0]        token_freed,
  // stamped cells
  output logic                   head_valid,
  output logic [575:0]           head_cell,
  output logic [31:0]            head_crc,
  output logic [20:0]            head_next,
  input  logic                   pop,
  output logic [NUM_STREAMS-1:0] in_flight
);

  import stk_pkg::*;

  localparam int INDEX_BITS = (NUM_STREAMS > 32) ? 6 :
                              (NUM_STREAMS > 16) ? 5 :
                              (NUM_STREAMS > 8)  ? 4 : 3;
  localparam int SEQ_MSB    = SEQUENCE_LSB + SEQUENCE_BITS - 1;
  localparam int SLOTS      = 4;
  localparam int BUFFERS    = 4;

  typedef logic [INDEX_BITS-1:0]    index_t;
  typedef logic [SEQUENCE_BITS-1:0] sequence_t;

  // ----------------------------------------------------------------------
  // Freed count records
  // ----------------------------------------------------------------------

  logic [1:0]       token_valid_q;
  index_t [1:0]     token_index;
  logic [1:0][4:0]  token_freed_q;
  logic [1:0][NUM_STREAMS/8-1:0] token_group_q;
  logic [1:0][7:0]  token_member_q;

  logic [1:0]       record_valid_q;
  index_t [1:0]     record_index_q;
  logic [1:0][4:0]  record_freed_q;
  logic [1:0][NUM_STREAMS/8-1:0] record_group_q;
  logic [1:0][7:0]  record_member_q;
  logic [1:0][4:0]  record_copy;
  logic [1:0][4:0]  record_stamped;
  logic [1:0][4:0]  record_base;
  logic [1:0]       record_source;
  logic [1:0][2:0]  record_recent;
  logic [1:0][2:0]  record_earlier;
  logic [1:0][4:0]  record_lag;
  logic [1:0][4:0]  record_lag_now;
  logic [1:0][5:0]  record_lag_sum;
  logic [1:0][4:0]  record_lag_next;
  logic [1:0]       record_tracked;
  logic [1:0][4:0]  record_behind;
  logic [1:0]       record_lag_write;
  logic [1:0]       record_is_source;
  logic [1:0][2:0]  record_moved;
  logic [1:0]       record_ordered;
  logic [1:0][4:0]  record_ahead;
  logic [1:0][5:0]  record_moved_sum;
  logic [1:0][2:0]  record_moved_next;
  logic [1:0]       record_taken;

  logic [1:0][2:0]  token_moved_q;
  logic [1:0][4:0]  token_lag_q;
  logic [1:0]       lag_write_q;

  logic [4:0] stamped_q [NUM_STREAMS];
  logic [4:0] freed_q   [NUM_STREAMS];
  logic [2:0] recent_q  [NUM_STREAMS];
  logic [2:0] earlier_q [NUM_STREAMS];
  logic [4:0] lag_q     [NUM_STREAMS];
  logic [NUM_STREAMS-1:0] source_q;

  // Guard ticks
  // Every record reaching the stamper left the peer less than one marker
  // interval and the receive path ago. The tick comes every
  // 10 x MARKER_INTERVAL + 65 core cycles, while the interval is
  // 8.9 x MARKER_INTERVAL + 1.8, so a record is never older than the
  // copy as it stood two ticks back.
  logic [7:0]  guard_interval;
  logic [11:0] guard_limit;
  logic [11:0] guard_count;
  logic        guard_tick;

  always_ff @(posedge clk) begin
    guard_interval <= (marker_interval < 8'd4) ? 8'd4 : marker_interval;
    guard_limit    <= (12'(guard_interval) << 3) + (12'(guard_interval) << 1) + 12'd63;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || guard_tick)
      guard_count <= '0;
    else
      guard_count <= guard_count + 12'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      guard_tick <= 1'b0;
    else
      guard_tick <= !guard_tick && guard_count >= guard_limit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear)
      record_valid_q <= 2'b00;
    else
      record_valid_q <= token_valid;
  end

  // Each record's stream is decoded as a group of eight and a member
  always_ff @(posedge clk) begin
    for (int link = 0; link < 2; link++) begin
      record_group_q[link]  <= (NUM_STREAMS/8)'(1) << (token_stream[link][INDEX_BITS-1:0] >> 3);
      record_member_q[link] <= 8'd1 << token_stream[link][2:0];
      record_index_q[link]  <= token_stream[link][INDEX_BITS-1:0];
    end
    record_freed_q <= token_freed;
  end

  // Range check
  // A record is taken when its count lies from the copy up to the
  // stamped count, modulo 32. The copy that the token stage writes at
  // this edge replaces the selected one, so that an older record checked
  // behind a newer one of the same stream never moves the copy back.
  always_comb begin
    for (int link = 0; link < 2; link++) begin
      record_copy[link]    = '0;
      record_stamped[link] = '0;
      record_source[link]  = 1'b0;
      record_recent[link]  = '0;
      record_earlier[link] = '0;
      record_lag[link]     = '0;
      for (int stream = 0; stream < NUM_STREAMS; stream++) begin
        if (record_group_q[link][stream/8] && record_member_q[link][stream%8]) begin
          record_copy[link]    = record_copy[link]    | freed_q[stream];
          record_stamped[link] = record_stamped[link] | stamped_q[stream];
          record_source[link]  = record_source[link]  | source_q[stream];
          record_recent[link]  = record_recent[link]  | recent_q[stream];
          record_earlier[link] = record_earlier[link] | earlier_q[stream];
          record_lag[link]     = record_lag[link]     | lag_q[stream];
        end
      end
    end
  end

  // Order check
  // Records of one link arrive in the order they were formed, but one of
  // the other link can lag the copy by any number of counts, and read
  // modulo 32 a lag of 16 or more looks ahead. Each stream keeps the link
  // that last set its copy and how far the copy lies ahead of the other
  // link's last record, saturating at 16. A record of the other link is
  // never older than that link's last record, so it lags the copy by no
  // more than this count, and is judged while the count is below 16.
  // Two move counts, since the last tick and in the tick period before,
  // each saturating at 7, bound the lag of any record by their sum, and
  // the other link is also taken while neither has saturated.
  always_comb begin
    for (int link = 0; link < 2; link++) begin
      if (token_valid_q[1] && token_index[1] == record_index_q[link]) begin
        record_base[link]      = token_freed_q[1];
        record_is_source[link] = link == 1;
        record_moved[link]     = token_moved_q[1];
        record_lag_now[link]   = token_lag_q[1];
      end else if (token_valid_q[0] && token_index[0] == record_index_q[link]) begin
        record_base[link]      = token_freed_q[0];
        record_is_source[link] = link == 0;
        record_moved[link]     = token_moved_q[0];
        record_lag_now[link]   = token_lag_q[0];
      end else begin
        record_base[link]      = record_copy[link];
        record_is_source[link] = record_source[link] == 1'(link);
        record_moved[link]     = record_recent[link];
        if (lag_write_q[1] && token_index[1] == record_index_q[link])
          record_lag_now[link] = token_lag_q[1];
        else if (lag_write_q[0] && token_index[0] == record_index_q[link])
          record_lag_now[link] = token_lag_q[0];
        else
          record_lag_now[link] = record_lag[link];
      end
      record_tracked[link]    = record_lag_now[link] < 5'd16;
      record_ordered[link]    = record_is_source[link] || record_tracked[link] ||
                                (record_moved[link] != 3'd7 && record_earlier[link] != 3'd7);
      record_ahead[link]      = 5'(record_freed_q[link] - record_base[link]);
      record_taken[link]      = record_ordered[link] &&
                                record_ahead[link] <= 5'(record_stamped[link] - record_base[link]);
      record_moved_sum[link]  = 6'(record_moved[link]) + 6'(record_ahead[link]);
      record_moved_next[link] = (record_moved_sum[link] >= 6'd7) ? 3'd7 : record_moved_sum[link][2:0];

      // A take by the other link makes the former source the other link,
      // whose last take set the copy just before. A record of the other
      // link that is ignored while its lag is known lies behind the copy
      // by exactly that much, which becomes the lag.
      record_lag_sum[link]    = 6'(record_lag_now[link]) + 6'(record_ahead[link]);
      record_behind[link]     = 5'(5'd0 - record_ahead[link]);
      record_lag_write[link]  = !record_taken[link] && !record_is_source[link] && record_tracked[link];
      if (record_lag_write[link])
        record_lag_next[link] = (record_behind[link] < record_lag_now[link]) ? record_behind[link] : record_lag_now[link];
      else if (!record_is_source[link])
        record_lag_next[link] = (record_ahead[link] >= 5'd16) ? 5'd16 : record_ahead[link];
      else
        record_lag_next[link] = (record_lag_sum[link] >= 6'd16) ? 5'd16 : record_lag_sum[link][4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear) begin
      token_valid_q <= 2'b00;
      lag_write_q   <= 2'b00;
    end else begin
      token_valid_q <= record_valid_q & record_taken;
      lag_write_q   <= record_valid_q & record_lag_write;
    end
  end

  always_ff @(posedge clk) begin
    token_group_q  <= record_group_q;
    token_member_q <= record_member_q;
    token_index    <= record_index_q;
    token_freed_q  <= record_freed_q;
    token_moved_q  <= record_moved_next;
    token_lag_q    <= record_lag_next;
  end

  // ----------------------------------------------------------------------
  // Stamped and freed counts per stream
  // ----------------------------------------------------------------------

  logic [4:0] in_count  [NUM_STREAMS];
  logic       admit;
  index_t     a_index;
  logic [NUM_STREAMS/8-1:0] a_group;
  logic [7:0]             a_member;

  for (genvar stream = 0; stream < NUM_STREAMS; stream++) begin : g_stream
    always_ff @(posedge clk) begin
      if (!rst_n || restart_clear) begin
        stamped_q[stream] <= 5'd0;
        freed_q[stream]   <= 5'd0;
      end else begin
        if (admit && a_group[stream/8] && a_member[stream%8])
          stamped_q[stream] <= stamped_q[stream] + 5'd1;
        if (token_valid_q[1] && token_group_q[1][stream/8] && token_member_q[1][stream%8])
          freed_q[stream] <= token_freed_q[1];
        else if (token_valid_q[0] && token_group_q[0][stream/8] && token_member_q[0][stream%8])
          freed_q[stream] <= token_freed_q[0];
      end
    end

    // Link of the copy and its moves
    always_ff @(posedge clk) begin
      if (!rst_n || restart_clear) begin
        source_q[stream]  <= 1'b0;
        recent_q[stream]  <= 3'd0;
        earlier_q[stream] <= 3'd0;
        lag_q[stream]     <= 5'd0;
      end else begin
        if (token_valid_q[1] && token_group_q[1][stream/8] && token_member_q[1][stream%8]) begin
          source_q[stream] <= 1'b1;
          lag_q[stream]    <= token_lag_q[1];
          if (guard_tick)
            earlier_q[stream] <= token_moved_q[1];
          else
            recent_q[stream]  <= token_moved_q[1];
        end else if (token_valid_q[0] && token_group_q[0][stream/8] && token_member_q[0][stream%8]) begin
          source_q[stream] <= 1'b0;
          lag_q[stream]    <= token_lag_q[0];
          if (guard_tick)
            earlier_q[stream] <= token_moved_q[0];
          else
            recent_q[stream]  <= token_moved_q[0];
        end else begin
          if (lag_write_q[1] && token_group_q[1][stream/8] && token_member_q[1][stream%8])
            lag_q[stream] <= token_lag_q[1];
          else if (lag_write_q[0] && token_group_q[0][stream/8] && token_member_q[0][stream%8])
            lag_q[stream] <= token_lag_q[0];
          if (guard_tick)
            earlier_q[stream] <= recent_q[stream];
        end
        if (guard_tick)
          recent_q[stream] <= 3'd0;
      end
    end

    assign in_count[stream]  = stamped_q[stream] - freed_q[stream];
    assign in_flight[stream] = in_count[stream] != 5'd0;
  end

  // ----------------------------------------------------------------------
  // Admission stage
  // ----------------------------------------------------------------------

  // The counts of the input cell's stream are selected one cycle ahead.
  // The cell ahead of it may be admitted at the same edge, which the
  // selected count misses, so that case is kept in a_bump. a_base is the
  // in-flight count without it, and follows every freed record of the
  // stream while the cell waits.
  logic         a_valid;
  logic [575:SEQ_MSB+1]    a_upper;
  logic [SEQUENCE_LSB-1:0] a_lower;
  logic [4:0]   a_stamped;
  logic [4:0]   a_base;
  logic         a_bump;
  logic         a_clock;

  index_t       in_index;
  logic [4:0]   in_stamped;
  logic [NUM_STREAMS/8-1:0][4:0] group_stamped;
  logic [NUM_STREAMS/8-1:0][4:0] group_count;
  logic [4:0]   in_base;
  logic         in_fix;
  logic [4:0]   in_fix_freed;
  logic         a_fix;
  logic [4:0]   a_fix_freed;
  logic         window_open;
  logic         buffer_space;
  logic         slot_free;
  logic         clear_active_q;

  assign in_index = in_cell[STREAM_LSB +: INDEX_BITS];

  // Count select by the group and member decoded in the input stage.
  // Each member select has its own copy for the two counts.
  always_comb begin
    group_stamped = '0;
    group_count   = '0;
    for (int stream = 0; stream < NUM_STREAMS; stream++) begin
      group_stamped[stream/8] = group_stamped[stream/8] | (stamped_q[stream] & {5{in_member[0][stream%8]}});
      group_count[stream/8]   = group_count[stream/8]   | (in_count[stream]  & {5{in_member[1][stream%8]}});
    end
    in_stamped = '0;
    in_base    = '0;
    for (int group = 0; group < NUM_STREAMS/8; group++) begin
      in_stamped = in_stamped | (group_stamped[group] & {5{in_group[group]}});
      in_base    = in_base    | (group_count[group]   & {5{in_group[group]}});
    end
  end

  // A freed record of the same stream at this edge is missed by the
  // select and applied in the next cycle. The count is one too old for
  // that cycle, so the admission can only be late.
  assign in_fix       = (token_valid_q[1] && token_index[1] == in_index) ||
                        (token_valid_q[0] && token_index[0] == in_index);
  assign in_fix_freed = (token_valid_q[1] && token_index[1] == in_index) ? token_freed_q[1] : token_freed_q[0];

  // Every state that a take or an admission in the cycle of a restart
  // clear would change is cleared at that edge, so neither looks at it.
  assign take = in_valid && (!a_valid || admit);

  stk_clock_gate u_a_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (a_clock)
  );

  always_ff @(posedge a_clock) begin
    a_upper     <= in_cell[575:SEQ_MSB+1];
    a_lower     <= in_cell[SEQUENCE_LSB-1:0];
    a_index     <= in_index;
    a_group     <= in_group;
    a_member    <= in_member[0];
    a_stamped   <= in_stamped;
    a_bump      <= admit && a_index == in_index;
    a_fix_freed <= in_fix_freed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear)
      a_valid <= 1'b0;
    else if (take)
      a_valid <= 1'b1;
    else if (admit)
      a_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      a_fix <= 1'b0;
    else
      a_fix <= take && in_fix;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      a_base    <= in_base;
    end else if (token_valid_q[1] && token_index[1] == a_index) begin
      a_base    <= a_stamped - token_freed_q[1];
    end else if (token_valid_q[0] && token_index[0] == a_index) begin
      a_base    <= a_stamped - token_freed_q[0];
    end else if (a_fix) begin
      a_base    <= a_stamped - a_fix_freed;
    end
  end

  // In flight below 16, with the bump: a_base is below 15, or is 31
  always_comb begin
    if (a_bump)
      window_open = (!a_base[4] && a_base != 5'd15) || a_base == 5'd31;
    else
      window_open = !a_base[4];
  end

  assign admit = a_valid && window_open && slot_free && buffer_space && !clear_active_q;

  // ----------------------------------------------------------------------
  // Cell slots
  // ----------------------------------------------------------------------

  sequence_t            slot_sequence [SLOTS];
  logic [31:0]          slot_crc [SLOTS];
  sequence_t            slot_next [SLOTS];
  logic [SLOTS-1:0]     slot_ready_q;
  logic [1:0]           slot_head_q;
  logic [8:0][SLOTS-1:0] head_select_q;
  logic [575:0]         slot_cell [SLOTS];
  logic [1:0]           slot_tail_q;
  logic [2:0]           slot_count_q;

  logic                 s3_valid;
  logic [1:0]           s3_slot;
  sequence_t            s3_sequence;
  sequence_t            s3_next;
  logic                 s4_valid;
  logic [1:0]           s4_slot;
  logic [31:0]          s4_crc;

  assign slot_free = slot_count_q != 3'(SLOTS);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clock;

    stk_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (admit && slot_tail_q == 2'(slot)),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    logic [575:SEQ_MSB+1]    upper_q;
    logic [SEQUENCE_LSB-1:0] lower_q;

    // The sequence field of a slot is written later, by the stamp.
    always_ff @(posedge slot_clock) begin
      upper_q <= a_upper;
      lower_q <= a_lower;
    end

    assign slot_cell[slot] = {upper_q, slot_sequence[slot], lower_q};

    always_ff @(posedge clk) begin
      if (s3_valid && s3_slot == 2'(slot)) begin
        slot_sequence[slot] <= s3_sequence;
        slot_next[slot]     <= s3_next;
      end
      if (s4_valid && s4_slot == 2'(slot))
        slot_crc[slot] <= s4_crc;
    end

    always_ff @(posedge clk) begin
      if (!rst_n || restart_clear)
        slot_ready_q[slot] <= 1'b0;
      else if (s4_valid && s4_slot == 2'(slot))
        slot_ready_q[slot] <= 1'b1;
      else if (pop && slot_head_q == 2'(slot))
        slot_ready_q[slot] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear) begin
      slot_head_q  <= 2'd0;
      head_select_q <= {9{SLOTS'(1)}};
      slot_tail_q  <= 2'd0;
      slot_count_q <= 3'd0;
    end else begin
      if (admit)
        slot_tail_q <= slot_tail_q + 2'd1;
      if (pop) begin
        slot_head_q   <= slot_head_q + 2'd1;
        head_select_q <= {9{head_select_q[0][SLOTS-2:0], head_select_q[0][SLOTS-1]}};
      end
      if (admit && !pop)
        slot_count_q <= slot_count_q + 3'd1;
      else if (pop && !admit)
        slot_count_q <= slot_count_q - 3'd1;
    end
  end

  assign head_valid = slot_ready_q[slot_head_q];
  // The head cell is selected by one-hot copies of the head slot, one
  // per word, to spread the select over the 576 bits.
  always_comb begin
    head_cell = '0;
    for (int word = 0; word < 9; word++)
      for (int slot = 0; slot < SLOTS; slot++)
        head_cell[WORD_BITS*word +: WORD_BITS] = head_cell[WORD_BITS*word +: WORD_BITS]
          | (slot_cell[slot][WORD_BITS*word +: WORD_BITS] & {WORD_BITS{head_select_q[word][slot]}});
  end

  assign head_crc   = slot_crc[slot_head_q];
  assign head_next  = slot_next[slot_head_q];

  // ----------------------------------------------------------------------
  // Stamp pipeline
  // ----------------------------------------------------------------------

  // s1 reads the memory and the write-back buffer, s2 registers the macro
  // output, s3 picks the newest value and stamps, s4 adds the sequence to
  // the CRC. The lookup misses the cells in s2 and s3 at that time, so s3
  // takes their values from the last two stamps (last1 and last2 in s3).
  // After a gap in s3 only last1 can have been missed.
  logic                 s1_valid;
  logic [1:0]           s1_slot;
  index_t               s1_index;
  logic [8:0][31:0]     s1_share;
  logic                 s2_valid;
  logic [1:0]           s2_slot;
  index_t               s2_index;
  logic [31:0]          s2_crc;
  logic                 s2_hit;
  logic [BUFFERS-1:0]   s2_match;
  sequence_t            s2_hit_value;
  index_t               s3_index;
  logic [31:0]          s3_crc;
  logic                 s3_hit;
  sequence_t            s3_hit_value;
  logic                 s3_forward1;
  logic                 s3_forward2;
  sequence_t            s4_sequence;
  logic [31:0]          s4_base_crc;
  logic [31:0]          sequence_crc;
  logic [575:0]         a_cell;
  logic [8:0][31:0]     a_share;

  logic                 last1_valid;
  index_t               last1_index;
  sequence_t            last1_next;
  sequence_t            last2_next;

  logic [BUFFERS-1:0]   buffer_valid_q;
  index_t               buffer_index_q [BUFFERS];
  sequence_t            buffer_value_q [BUFFERS];
  logic [BUFFERS-1:0]   buffer_match;
  logic                 lookup_hit;
  sequence_t            lookup_value;

  sequence_t            memory_q;
  sequence_t            read_data;
  sequence_t            stamp_sequence;
  sequence_t            stamp_next;
  sequence_t            last1_step;
  sequence_t            last2_step;
  sequence_t            hit_step;
  sequence_t            memory_step;
  logic [31:0]          share_sum;

  // Cell CRC shares, one per word, summed in stage 1. The sequence field
  // is zero here, and the stamp adds its share in stage 4.
  assign a_cell = {a_upper, {SEQUENCE_BITS{1'b0}}, a_lower};

  for (genvar word = 0; word < 9; word++) begin : g_share
    stk_tx_crc #(.WIDTH(WORD_BITS), .CELL_LSB(WORD_BITS * word)) u_share (
      .data (a_cell[WORD_BITS*word +: WORD_BITS]),
      .crc  (a_share[word])
    );
  end

  always_comb begin
    share_sum = '0;
    for (int word = 0; word < 9; word++)
      share_sum = share_sum ^ s1_share[word];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= admit;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // Stage 1
  always_ff @(posedge clk) begin
    s1_slot  <= slot_tail_q;
    s1_index <= a_index;
    s1_share <= a_share;
  end

  always_comb begin
    for (int entry = 0; entry < BUFFERS; entry++)
      buffer_match[entry] = buffer_valid_q[entry] && buffer_index_q[entry] == s1_index;
  end

  assign lookup_hit = buffer_match != '0;

  // Stage 2
  always_ff @(posedge clk) begin
    s2_slot      <= s1_slot;
    s2_index     <= s1_index;
    s2_crc       <= share_sum;
    s2_hit       <= lookup_hit;
    s2_match     <= buffer_match;
  end

  // The matched entry's value is read one cycle after its match. Only a
  // stamp of the same stream can change it meanwhile, and the forwarding
  // in s3 takes that stamp first.
  always_comb begin
    lookup_value = '0;
    for (int entry = 0; entry < BUFFERS; entry++)
      lookup_value = lookup_value | (buffer_value_q[entry] & {SEQUENCE_BITS{s2_match[entry]}});
  end

  assign s2_hit_value = lookup_value;

  always_ff @(posedge clk) begin
    if (s2_valid)
      memory_q <= read_data;
  end

  // Stage 3
  always_ff @(posedge clk) begin
    s3_slot      <= s2_slot;
    s3_index     <= s2_index;
    s3_crc       <= s2_crc;
    s3_hit       <= s2_hit;
    s3_hit_value <= s2_hit_value;
    if (s3_valid) begin
      s3_forward1 <= s3_index == s2_index;
      s3_forward2 <= last1_valid && last1_index == s2_index;
    end else begin
      s3_forward1 <= last1_valid && last1_index == s2_index;
      s3_forward2 <= 1'b0;
    end
  end

  always_comb begin
    if (s3_forward1)
      stamp_sequence = last1_next;
    else if (s3_forward2)
      stamp_sequence = last2_next;
    else if (s3_hit)
      stamp_sequence = s3_hit_value;
    else
      stamp_sequence = memory_q;
  end

  // Each candidate is incremented before the choice.
  assign last1_step  = last1_next + sequence_t'(1);
  assign last2_step  = last2_next + sequence_t'(1);
  assign hit_step    = s3_hit_value + sequence_t'(1);
  assign memory_step = memory_q + sequence_t'(1);

  always_comb begin
    if (s3_forward1)
      stamp_next = last1_step;
    else if (s3_forward2)
      stamp_next = last2_step;
    else if (s3_hit)
      stamp_next = hit_step;
    else
      stamp_next = memory_step;
  end

  assign s3_sequence = stamp_sequence;
  assign s3_next     = stamp_next;

  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear)
      last1_valid <= 1'b0;
    else if (s3_valid)
      last1_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      last1_index <= s3_index;
      last1_next  <= stamp_next;
      last2_next  <= last1_next;
    end
  end

  // Stage 4
  always_ff @(posedge clk) begin
    s4_slot     <= s3_slot;
    s4_sequence <= stamp_sequence;
    s4_base_crc <= s3_crc;
  end

  stk_tx_crc #(.WIDTH(SEQUENCE_BITS), .CELL_LSB(SEQUENCE_LSB)) u_sequence_crc (
    .data (s4_sequence),
    .crc  (sequence_crc)
  );

  assign s4_crc = s4_base_crc ^ sequence_crc;

  // ----------------------------------------------------------------------
  // Write-back buffer
  // ----------------------------------------------------------------------

  // An admitted cell needs a buffer entry at s3 unless its stream already
  // has one, so admission keeps an entry free for every cell in s1 to s3.
  logic [BUFFERS-1:0] stamp_match;
  logic [BUFFERS-1:0] allocate;
  logic               drain;
  logic [BUFFERS-1:0] buffer_write;
  logic [BUFFERS-1:0] buffer_valid_next;
  index_t             buffer_index_next [BUFFERS];
  sequence_t          buffer_value_next [BUFFERS];
  logic [2:0]         demand_next;
  logic [BUFFERS-1:0] drain_select_next;
  index_t             drain_index_next;
  sequence_t          drain_value_next;
  logic [BUFFERS-1:0] drain_select;
  index_t             drain_index;
  sequence_t          drain_value;

  always_comb begin
    for (int entry = 0; entry < BUFFERS; entry++)
      stamp_match[entry] = s3_valid && buffer_valid_q[entry] && buffer_index_q[entry] == s3_index;
  end

  always_comb begin
    allocate = '0;
    for (int entry = BUFFERS - 1; entry >= 0; entry--) begin
      if (!buffer_valid_q[entry]) begin
        allocate     = '0;
        allocate[entry] = s3_valid && stamp_match == '0;
      end
    end
  end

  assign drain = !clear_active_q && !s1_valid && buffer_valid_q != '0;

  for (genvar entry = 0; entry < BUFFERS; entry++) begin : g_buffer
    assign buffer_write[entry]      = stamp_match[entry] || allocate[entry];
    assign buffer_valid_next[entry] = buffer_write[entry] ||
                                      (buffer_valid_q[entry] && !(drain && drain_select[entry]));
    assign buffer_index_next[entry] = buffer_write[entry] ? s3_index : buffer_index_q[entry];
    assign buffer_value_next[entry] = buffer_write[entry] ? stamp_next : buffer_value_q[entry];

    always_ff @(posedge clk) begin
      if (!rst_n || restart_clear)
        buffer_valid_q[entry] <= 1'b0;
      else
        buffer_valid_q[entry] <= buffer_valid_next[entry];
    end

    always_ff @(posedge clk) begin
      buffer_index_q[entry] <= buffer_index_next[entry];
      buffer_value_q[entry] <= buffer_value_next[entry];
    end
  end

  // Drain choice
  // The lowest valid entry drains. It is chosen from the next state, so
  // the memory address and data leave registers.
  always_comb begin
    drain_select_next = '0;
    drain_index_next  = buffer_index_next[0];
    drain_value_next  = buffer_value_next[0];
    for (int entry = BUFFERS - 1; entry >= 0; entry--) begin
      if (buffer_valid_next[entry]) begin
        drain_select_next        = '0;
        drain_select_next[entry] = 1'b1;
        drain_index_next         = buffer_index_next[entry];
        drain_value_next         = buffer_value_next[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    drain_select <= drain_select_next;
    drain_index  <= drain_index_next;
    drain_value  <= drain_value_next;
  end

  // Buffer space for the next cycle's admission, from the entries and the
  // stamps then in flight. Only the choice by this cycle's admit is left
  // to the edge, which keeps the count off the admission path. A stamp in
  // s3 is counted as a new entry even where it updates one, which can
  // only hold an admission back for a cycle.
  always_comb begin
    demand_next = 3'(s1_valid) + 3'(s2_valid) + 3'(s3_valid) - 3'(drain);
    for (int entry = 0; entry < BUFFERS; entry++)
      demand_next = demand_next + 3'(buffer_valid_q[entry]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear)
      buffer_space <= 1'b1;
    else
      buffer_space <= admit ? demand_next < 3'(BUFFERS - 1) : demand_next < 3'(BUFFERS);
  end

  // ----------------------------------------------------------------------
  // Sequence memory and its clear
  // ----------------------------------------------------------------------

  logic [5:0]  clear_address_q;
  logic        memory_enable;
  logic        memory_write;
  logic [5:0]  memory_address;
  sequence_t   memory_data;

  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear) begin
      clear_active_q  <= 1'b1;
      clear_address_q <= 6'd0;
    end else if (clear_active_q) begin
      clear_address_q <= clear_address_q + 6'd1;
      if (clear_address_q == 6'd63)
        clear_active_q <= 1'b0;
    end
  end

  assign seq_clear_done = !clear_active_q;

  always_comb begin
    memory_enable  = clear_active_q || s1_valid || drain;
    memory_write   = clear_active_q || !s1_valid;
    memory_address = 6'(drain_index);
    memory_data    = drain_value;
    if (clear_active_q) begin
      memory_address = clear_address_q;
      memory_data    = '0;
    end else if (s1_valid) begin
      memory_address = 6'(s1_index);
    end
  end

  stk_ram_64x21 u_sequence_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_data),
    .read_data  (read_data)
  );

endmodule
