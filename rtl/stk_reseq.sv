// ----------------------------------------------------------------------
// stk_reseq.sv   Resequencer: stream table, window check, release
// ----------------------------------------------------------------------

module stk_reseq
  import stk_pkg::*;
#(
  parameter int NUM_STREAMS = 64,
  parameter int SW          = $clog2(NUM_STREAMS)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                restart_clear,
  input  logic [7:0]          loss_timeout,

  // arrivals
  input  logic [5:0]          next_stream,
  input  logic                read_valid,
  input  logic [5:0]          read_stream,
  input  logic [1:0]          read_bank,
  input  logic                check_valid,
  input  logic [5:0]          check_stream,
  input  logic [20:0]         check_sequence,
  input  logic [1:0]          pos_valid,
  input  logic [1:0][5:0]     pos_stream,
  input  logic [1:0][4:0]     pos_next,

  // reorder buffer write
  output logic                write_valid,
  output logic [1:0]          write_bank,
  output logic [7:0]          write_row,

  // release and skip
  input  logic                cell_taken,
  input  logic                schedule_hold,
  output logic                event_valid,
  output logic                event_skip,
  output logic [5:0]          event_stream,
  output logic [3:0]          event_slot,

  // tokens
  input  logic [1:0]          tok_take,
  output logic [5:0]          tok_stream,
  output logic [4:0]          tok_freed,

  // drops
  output logic                late_drop,
  output logic                overrun_drop
);

  // Output credits: four skid entries and the output register
  localparam logic [2:0] CREDITS = 3'd5;

  // Entries in groups of eight share copies of the wide-fanout controls
  localparam int GROUPS = (NUM_STREAMS + 7) / 8;

  // Stream table
  logic [NUM_STREAMS-1:0][20:0] head;
  logic [NUM_STREAMS-1:0][15:0] bitmap;
  logic [NUM_STREAMS-1:0]       release_ready;
  logic [NUM_STREAMS-1:0]       skip_ready;
  logic [NUM_STREAMS-1:0]       changed;
  logic [NUM_STREAMS-1:0][4:0]  freed;
  logic [NUM_STREAMS-1:0]       token_clear;
  logic [NUM_STREAMS-1:0]       grant;

  // Window read
  logic [NUM_STREAMS-1:0] read_select;
  logic [20:0]   select_head;
  logic [15:0]   select_bitmap;
  logic [20:0]   read_head;
  logic [15:0]   read_bitmap;

  // Window check
  logic [SW-1:0] check_index;
  logic          moved;
  logic [20:0]   distance_stay;
  logic [20:0]   distance_moved;
  logic [20:0]   distance;
  logic          in_window;
  logic          behind;
  logic          slot_full;
  logic          duplicate;
  logic          candidate;

  // Update stage
  logic          update_valid;
  logic          update_candidate;
  logic          update_late;
  logic          update_overrun;
  logic [SW-1:0] update_index;
  logic [20:0]   update_sequence;
  logic          update_at_head;
  logic          update_moved;
  logic [15:0]   update_slot;
  logic          late_stay;
  logic          late_moved;

  // Retire stage
  logic          retire_valid;
  logic          retire_candidate;
  logic          retire_late;
  logic          retire_overrun;
  logic [SW-1:0] retire_index;
  logic [20:0]   retire_sequence;
  logic          retire_at_head;
  logic          retire_moved_first;
  logic          retire_moved_second;
  logic          retire_dropped;

  // Position records
  logic [1:0]         record_valid;
  logic [1:0][SW-1:0] record_index;
  logic [1:0][4:0]    record_next;

  // Timers
  logic [3:0]    prescale;
  logic          tick;
  logic [GROUPS-1:0]      group_tick;
  logic [GROUPS-1:0][7:0] group_timeout;
  logic [GROUPS-1:0]      group_rst_n;

  // Scheduler
  logic [GROUPS-1:0]      group_hold;
  logic [2:0]             credit;
  logic                   release_enable;
  logic [NUM_STREAMS-1:0] request;
  logic [SW-1:0]          grant_index;
  logic                   grant_any;
  logic                   grant_skip;
  logic [3:0]             grant_slot;
  logic [SW-1:0]          last_grant;
  logic [SW-1:0]          event_index;

  // ----------------------------------------------------------------------
  // Window read
  // ----------------------------------------------------------------------

  // The stream is decoded in the merge cycle, so that the read is a
  // one-hot AND-OR over the entries.
  always_ff @(posedge clk) begin
    read_select <= NUM_STREAMS'(1) << next_stream[SW-1:0];
  end

  always_comb begin
    select_head   = '0;
    select_bitmap = '0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      select_head   = select_head | (read_select[s] ? head[s] : 21'd0);
      select_bitmap = select_bitmap | (read_select[s] ? bitmap[s] : 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    read_head   <= select_head;
    read_bitmap <= select_bitmap;
  end

  // ----------------------------------------------------------------------
  // Window check
  // ----------------------------------------------------------------------

  // The head may have moved in the read cycle. Arrivals of the two cycles
  // before are not in the bitmap read yet, so a repeat of either counts
  // as a full slot.
  assign check_index    = check_stream[SW-1:0];
  assign moved          = event_valid && (event_index == check_index);
  assign distance_stay  = check_sequence - read_head;
  assign distance_moved = check_sequence - read_head - 21'd1;
  assign distance       = moved ? distance_moved : distance_stay;
  assign in_window      = (distance[20:4] == '0);
  assign behind         = distance[20];

  assign slot_full = read_bitmap[check_sequence[3:0]]
                  && !(moved && (read_head[3:0] == check_sequence[3:0]));

  assign duplicate = (update_candidate && (update_index == check_index) && (update_sequence == check_sequence))
                  || (retire_candidate && (retire_index == check_index) && (retire_sequence == check_sequence));

  assign candidate = in_window && !slot_full && !duplicate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid     <= 1'b0;
      update_candidate <= 1'b0;
      update_late      <= 1'b0;
      update_overrun   <= 1'b0;
    end else begin
      update_valid     <= check_valid && !restart_clear;
      update_candidate <= check_valid && !restart_clear && candidate;
      update_late      <= check_valid && !restart_clear && (behind || (in_window && !candidate));
      update_overrun   <= check_valid && !restart_clear && !in_window && !behind;
    end
  end

  always_ff @(posedge clk) begin
    update_index     <= check_index;
    update_sequence  <= check_sequence;
    update_at_head   <= (distance[3:0] == 4'd0);
  end

  assign write_valid = update_candidate;
  assign write_bank  = update_sequence[1:0];
  assign write_row   = {6'(update_index), update_sequence[3:2]};

  // ----------------------------------------------------------------------
  // Entry update
  // ----------------------------------------------------------------------

  // A head move since the check, or in this cycle, can leave the arrival
  // behind the head; it is then dropped as late. Two moves in a row never
  // pass a stored candidate one ahead of the head, because the second
  // would need that slot full or a timer that the first move restarted.
  assign update_moved = event_valid && (event_index == update_index);
  assign update_slot  = 16'd1 << update_sequence[3:0];
  assign late_stay    = update_at_head && update_moved;
  assign late_moved   = update_at_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
    end else begin
      record_valid <= pos_valid;
    end
  end

  always_ff @(posedge clk) begin
    record_index[0] <= pos_stream[0][SW-1:0];
    record_index[1] <= pos_stream[1][SW-1:0];
    record_next     <= pos_next;
  end

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_stream
    logic [1:0] record_hit;

    assign record_hit[0] = record_valid[0] && (record_index[0] == SW'(s));
    assign record_hit[1] = record_valid[1] && (record_index[1] == SW'(s));

    stk_stream_entry u_entry (
      .clk                (clk),
      .rst_n              (group_rst_n[s / 8]),
      .restart_clear      (restart_clear),
      .grant              (grant[s]),
      .arrival_hit        (update_candidate && (update_index == SW'(s))),
      .arrival_slot       (update_slot),
      .arrival_late_stay  (late_stay),
      .arrival_late_moved (late_moved),
      .record_hit         (record_hit),
      .record_next        (record_next),
      .tick               (group_tick[s / 8]),
      .timeout            (group_timeout[s / 8]),
      .next_check_valid   (read_valid),
      .next_check_bank    (read_bank),
      .token_clear        (token_clear[s]),
      .head               (head[s]),
      .bitmap             (bitmap[s]),
      .release_ready      (release_ready[s]),
      .skip_ready         (skip_ready[s]),
      .changed            (changed[s])
    );

    assign freed[s] = head[s][4:0];
  end

  // ----------------------------------------------------------------------
  // Drop count, one cycle after the update
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid     <= 1'b0;
      retire_candidate <= 1'b0;
      retire_late      <= 1'b0;
      retire_overrun   <= 1'b0;
    end else begin
      retire_valid     <= update_valid;
      retire_candidate <= update_candidate;
      retire_late      <= update_late;
      retire_overrun   <= update_overrun;
    end
  end

  always_ff @(posedge clk) begin
    retire_index       <= update_index;
    retire_sequence    <= update_sequence;
    retire_at_head     <= update_at_head;
    retire_moved_first <= update_moved;
  end

  assign retire_moved_second = event_valid && (event_index == retire_index);
  assign retire_dropped      = retire_candidate && retire_at_head && (retire_moved_first || retire_moved_second);

  assign late_drop    = retire_valid && (retire_late || retire_dropped);
  assign overrun_drop = retire_valid && retire_overrun;

  // ----------------------------------------------------------------------
  // Loss timer prescaler
  // ----------------------------------------------------------------------

  assign tick = (prescale == 4'hF);

  // The tick is registered a cycle ahead, one copy per group.
  // A new timeout takes effect at the next tick.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale      <= '0;
      group_tick    <= '0;
      group_timeout <= {GROUPS{LOSS_TIMEOUT_RESET}};
    end else begin
      prescale   <= prescale + 4'd1;
      group_tick <= {GROUPS{prescale == 4'hE}};
      if (tick) begin
        group_timeout <= {GROUPS{(loss_timeout == 8'd0) ? 8'd1 : loss_timeout}};
      end
    end
  end

  // Entry reset, one cycle behind the core reset. Nothing reaches an
  // entry in the first cycle of either edge of the reset.
  always_ff @(posedge clk) begin
    group_rst_n <= {GROUPS{rst_n}};
  end

  // ----------------------------------------------------------------------
  // Release and skip scheduler
  // ----------------------------------------------------------------------

  // The counter clear hold is registered here, away from the counters'
  // own loads. It ends one cycle after the clear, before any cell can come.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_hold <= '1;
    end else begin
      group_hold <= {GROUPS{schedule_hold}};
    end
  end

  assign release_enable = (credit != 3'd0);

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_request
    assign request[s] = !group_hold[s / 8] && ((release_ready[s] && release_enable) || skip_ready[s]);
  end

  stk_round_robin #(
    .NUM   (NUM_STREAMS),
    .WIDTH (SW)
  ) u_scheduler (
    .request (request),
    .last    (last_grant),
    .grant   (grant),
    .index   (grant_index),
    .any     (grant_any)
  );

  assign grant_skip = |(grant & skip_ready);

  always_comb begin
    grant_slot = '0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      grant_slot = grant_slot | (grant[s] ? head[s][3:0] : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant  <= '0;
      event_valid <= 1'b0;
      event_skip  <= 1'b0;
      credit      <= CREDITS;
    end else begin
      if (grant_any) begin
        last_grant <= grant_index;
      end
      event_valid <= grant_any;
      event_skip  <= grant_skip;
      credit      <= credit - 3'(grant_any && !grant_skip) + 3'(cell_taken);
    end
  end

  always_ff @(posedge clk) begin
    event_index <= grant_index;
    event_slot  <= grant_slot;
  end

  assign event_stream = 6'(event_index);

  // ----------------------------------------------------------------------
  // Token records
  // ----------------------------------------------------------------------

  stk_token_rotation #(
    .NUM_STREAMS (NUM_STREAMS),
    .SW          (SW)
  ) u_tokens (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart_clear (restart_clear),
    .changed       (changed),
    .freed         (freed),
    .event_valid   (event_valid),
    .event_index   (event_index),
    .tok_take      (tok_take),
    .tok_stream    (tok_stream),
    .tok_freed     (tok_freed),
    .token_clear   (token_clear)
  );

endmodule
