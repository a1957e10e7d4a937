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
  input  logic                restart_clear_next,
  input  logic [7:0]          loss_timeout,

  // arrivals
  input  logic [5:0]          next_stream,
  input  logic                read_valid,
  input  logic [5:0]          read_stream,
  input  logic                head_valid,
  input  logic [5:0]          head_stream,
  input  logic [20:0]         head_sequence,
  input  logic                check_valid,
  input  logic [5:0]          check_stream,
  input  logic [20:0]         check_sequence,
  input  logic [1:0]          pos_valid,
  input  logic [1:0][5:0]     pos_stream,
  input  logic [1:0][20:0]    pos_next,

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
  output logic [1:0][5:0]     tok_stream,
  output logic [1:0][4:0]     tok_freed,

  // drops
  output logic                late_drop,
  output logic                overrun_drop
);

  // Output credits: four skid entries and the output register
  localparam logic [2:0] CREDITS = 3'd5;

  // Entries in groups of eight share copies of the wide-fanout controls
  localparam int GROUP  = 8;
  localparam int GROUPS = (NUM_STREAMS + GROUP - 1) / GROUP;
  localparam int GW     = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  // Stream table
  logic [NUM_STREAMS-1:0][20:0] head;
  logic [NUM_STREAMS-1:0][15:0] bitmap;
  logic [NUM_STREAMS-1:0]       release_ready;
  logic [NUM_STREAMS-1:0]       skip_ready;
  logic [1:0][NUM_STREAMS-1:0]  changed;
  logic [NUM_STREAMS-1:0][4:0]  freed;
  logic [1:0][NUM_STREAMS-1:0]  token_clear;
  logic [NUM_STREAMS-1:0]       arrival;

  // Restart clear copies
  logic                   clear_check;
  logic [NUM_STREAMS-1:0] stream_clear;

  // Window read, first stage: one gather per group
  logic [NUM_STREAMS-1:0]       read_select;
  logic [GROUPS-1:0][20:0]      group_head;
  logic [GROUPS-1:0][15:0]      group_bitmap;
  logic                         read_moved;

  // Window read, second stage
  logic [20:0]   head_value;
  logic [15:0]   head_map;
  logic          head_moved_first;
  logic          head_moved;
  logic          head_slot_full;
  logic          head_same_check;
  logic          head_same_update;
  logic          head_same_retire;

  // Window check
  logic [SW-1:0] check_index;
  logic [20:0]   check_head;
  logic          check_head_moved;
  logic [20:0]   check_distance;
  logic          check_slot_full;
  logic          check_same_check;
  logic          check_same_update;
  logic          check_same_retire;
  logic          check_moved;
  logic          at_zero;
  logic          at_one;
  logic          at_two;
  logic          at_top;
  logic          low_window;
  logic          in_window;
  logic          behind;
  logic          slot_full;
  logic          duplicate;
  logic          candidate;

  // Update stage
  logic                        update_valid;
  logic                        update_candidate;
  logic [GROUPS-1:0]           group_candidate;
  logic                        update_late;
  logic                        update_overrun;
  logic [SW-1:0]               update_index;
  logic [20:0]                 update_sequence;
  logic                        update_at_head;
  logic [NUM_STREAMS-1:0]      update_select;
  logic [GROUPS-1:0][15:0]     group_slot;
  logic [GROUPS-1:0]           group_at_head;
  logic [GROUPS-1:0]           group_at_next;
  logic                        update_moved;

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
  logic                         record_flush;
  logic [1:0]                   record_read_valid;
  logic [1:0][NUM_STREAMS-1:0]  record_read_select;
  logic [1:0][5:0]              record_read_stream;
  logic [1:0][20:0]             record_read_next;
  logic [GROUPS-1:0][1:0][15:0] record_group_high;
  logic [1:0]                   record_compare_valid;
  logic [1:0][5:0]              record_compare_stream;
  logic [1:0][4:0]              record_compare_low;
  logic [1:0][2:0][15:0]        record_compare_high;
  logic [1:0][15:0]             record_head_high;
  logic [1:0][2:0]              record_match;
  logic [GROUPS-1:0][1:0]       group_record_valid;
  logic [1:0][NUM_STREAMS-1:0]  record_select;
  logic [GROUPS-1:0][1:0][4:0]  group_record_next;
  logic [GROUPS-1:0][1:0][2:0]  group_record_match;

  // Timers
  logic [3:0]             prescale;
  logic [7:0]             timeout_value;
  logic [GROUPS-1:0]      group_tick;
  logic [GROUPS-1:0][7:0] group_timeout;
  logic [GROUPS-1:0][7:0] group_timeout_less;
  logic [GROUPS-1:0]      group_rst_n;

  // Scheduler
  logic [GROUPS-1:0]                 group_hold;
  logic [2:0]                        credit;
  logic                              release_enable;
  logic [NUM_STREAMS-1:0]            request;
  logic [NUM_STREAMS-1:0]            grant;
  logic [NUM_STREAMS-1:0]            grant_hold;
  logic [GROUPS-1:0][GROUP-1:0]      member_request;
  logic [GROUPS-1:0][GROUP-1:0]      member_above;
  logic [GROUPS-1:0][GROUP-1:0]      member_pick;
  logic [GROUPS-1:0][2:0]            member_index;
  logic [GROUPS-1:0][3:0]            member_slot;
  logic [GROUPS-1:0]                 member_skip;
  logic [GROUPS-1:0]                 group_request;
  logic [GROUPS-1:0]                 group_above;
  logic [GROUPS-1:0]                 group_pick;
  logic [GW-1:0]                     group_index;
  logic [SW-1:0]                     grant_index;
  logic                              grant_any;
  logic                              grant_skip;
  logic [3:0]                        grant_slot;
  logic [SW-1:0]                     event_index;

  // ----------------------------------------------------------------------
  // Restart clear copies
  // ----------------------------------------------------------------------

  // Each entry takes its own copy of the clear pulse from the restart
  // controller's next state, so the pulse has no wide fanout.
  always_ff @(posedge clk) begin
    clear_check  <= restart_clear_next;
    stream_clear <= {NUM_STREAMS{restart_clear_next}};
  end

  // ----------------------------------------------------------------------
  // Window read
  // ----------------------------------------------------------------------

  // The stream is decoded in the merge cycle, so that the read is a
  // one-hot AND-OR over the entries, gathered per group first.
  always_ff @(posedge clk) begin
    read_select <= NUM_STREAMS'(1) << next_stream[SW-1:0];
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_gather
    logic [20:0] gather_head;
    logic [15:0] gather_bitmap;

    always_comb begin
      gather_head   = '0;
      gather_bitmap = '0;
      for (int m = 0; m < GROUP; m++) begin
        if (g * GROUP + m < NUM_STREAMS) begin
          gather_head   = gather_head | (read_select[g*GROUP+m] ? head[g*GROUP+m] : 21'd0);
          gather_bitmap = gather_bitmap | (read_select[g*GROUP+m] ? bitmap[g*GROUP+m] : 16'd0);
        end
      end
    end

    always_ff @(posedge clk) begin
      group_head[g]   <= gather_head;
      group_bitmap[g] <= gather_bitmap;
    end
  end

  // A head moves at the end of its event cycle
  assign read_moved = event_valid && (event_index == read_stream[SW-1:0]);

  always_ff @(posedge clk) begin
    head_moved_first <= read_moved;
  end

  // Second stage: the groups are merged, and a move in either read cycle
  // is noted. A stream moves at most every other cycle, so there is at
  // most one.
  always_comb begin
    head_value = '0;
    head_map   = '0;
    for (int g = 0; g < GROUPS; g++) begin
      head_value = head_value | group_head[g];
      head_map   = head_map | group_bitmap[g];
    end
  end

  assign head_moved = head_moved_first || (event_valid && (event_index == head_stream[SW-1:0]));

  // A slot freed by the move is free, whatever the bitmap read shows
  assign head_slot_full = head_map[head_sequence[3:0]]
                       && !(head_moved && (head_value[3:0] == head_sequence[3:0]));

  // Arrivals of the three cycles before the check are not in the bitmap
  // read, so a repeat of any of them counts as a full slot. The
  // comparisons are made a cycle ahead, against the stage each arrival
  // will be in at the check.
  assign head_same_check  = (check_index == head_stream[SW-1:0]) && (check_sequence == head_sequence);
  assign head_same_update = update_candidate && (update_index == head_stream[SW-1:0]) && (update_sequence == head_sequence);
  assign head_same_retire = retire_candidate && (retire_index == head_stream[SW-1:0]) && (retire_sequence == head_sequence);

  always_ff @(posedge clk) begin
    check_head        <= head_value;
    check_head_moved  <= head_moved;
    check_slot_full   <= head_slot_full;
    check_same_check  <= head_same_check;
    check_same_update <= head_same_update;
    check_same_retire <= head_same_retire;
  end

  // ----------------------------------------------------------------------
  // Window check
  // ----------------------------------------------------------------------

  // An event in the check cycle moves the head at its end. The arrival
  // is resolved against the moved head, which is one nearer; the window
  // test for that case is formed from the same distance.
  assign check_index    = check_stream[SW-1:0];
  assign check_distance = check_sequence + ~check_head + 21'(!check_head_moved);
  assign check_moved    = event_valid && (event_index == check_index);

  assign at_zero    = (check_distance == 21'd0);
  assign at_one     = (check_distance == 21'd1);
  assign at_two     = (check_distance == 21'd2);
  assign at_top     = (check_distance == 21'd16);
  assign low_window = (check_distance[20:4] == '0);

  assign in_window = check_moved ? ((low_window && !at_zero) || at_top) : low_window;
  assign behind    = check_moved ? (at_zero || (check_distance[20] && (check_distance[19:0] != '0))) : check_distance[20];

  // The slot of a head released in this cycle is free
  assign slot_full = check_slot_full && !(check_moved && at_top);

  assign duplicate = (check_same_check && update_candidate) || check_same_update || check_same_retire;
  assign candidate = in_window && !slot_full && !duplicate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid     <= 1'b0;
      update_candidate <= 1'b0;
      group_candidate  <= '0;
      update_late      <= 1'b0;
      update_overrun   <= 1'b0;
    end else begin
      update_valid     <= check_valid && !clear_check;
      update_candidate <= check_valid && !clear_check && candidate;
      group_candidate  <= {GROUPS{check_valid && !clear_check && candidate}};
      update_late      <= check_valid && !clear_check && (behind || (in_window && !candidate));
      update_overrun   <= check_valid && !clear_check && !in_window && !behind;
    end
  end

  always_ff @(posedge clk) begin
    update_index    <= check_index;
    update_sequence <= check_sequence;
    update_select   <= NUM_STREAMS'(1) << check_index;
    update_at_head  <= check_moved ? at_one : at_zero;
    group_slot      <= {GROUPS{16'd1 << check_sequence[3:0]}};
    group_at_head   <= {GROUPS{check_moved ? at_one : at_zero}};
    group_at_next   <= {GROUPS{check_moved ? at_two : at_one}};
  end

  assign write_valid = update_candidate;
  assign write_bank  = update_sequence[1:0];
  assign write_row   = {6'(update_index), update_sequence[3:2]};

  // ----------------------------------------------------------------------
  // Entry update
  // ----------------------------------------------------------------------

  // Position records
  // A record counts only within 17 of its stream's head over all 21
  // bits, and a compare of the upper bits in every entry was too slow.
  // The upper head bits of the record's stream are read instead, as the
  // window read does, and compared with the record, less none, one and
  // two. The entry picks one of the three by the borrow of its low bits
  // and by a wrap of its head in the two cycles since the read. Records
  // in the pipe at a restart are dropped, since the heads are cleared
  // behind their read.
  assign record_flush = restart_clear_next || clear_check;

  always_ff @(posedge clk) begin
    if (!rst_n || record_flush) begin
      record_read_valid    <= '0;
      record_compare_valid <= '0;
      group_record_valid   <= '0;
    end else begin
      record_read_valid    <= pos_valid;
      record_compare_valid <= record_read_valid;
      group_record_valid   <= {GROUPS{record_compare_valid}};
    end
  end

  // Read
  always_ff @(posedge clk) begin
    for (int link = 0; link < 2; link++) begin
      record_read_select[link] <= NUM_STREAMS'(1) << pos_stream[link][SW-1:0];
    end
    record_read_stream <= pos_stream;
    record_read_next   <= pos_next;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_record_gather
    always_ff @(posedge clk) begin
      for (int link = 0; link < 2; link++) begin
        logic [15:0] gather;
        gather = '0;
        for (int m = 0; m < GROUP; m++) begin
          if (g * GROUP + m < NUM_STREAMS) begin
            gather = gather | (record_read_select[link][g*GROUP+m] ? head[g*GROUP+m][20:5] : 16'd0);
          end
        end
        record_group_high[g][link] <= gather;
      end
    end
  end

  always_ff @(posedge clk) begin
    record_compare_stream <= record_read_stream;
    for (int link = 0; link < 2; link++) begin
      record_compare_low[link]     <= record_read_next[link][4:0];
      record_compare_high[link][0] <= record_read_next[link][20:5];
      record_compare_high[link][1] <= record_read_next[link][20:5] - 16'd1;
      record_compare_high[link][2] <= record_read_next[link][20:5] - 16'd2;
    end
  end

  // Compare
  always_comb begin
    for (int link = 0; link < 2; link++) begin
      record_head_high[link] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        record_head_high[link] = record_head_high[link] | record_group_high[g][link];
      end
      for (int offset = 0; offset < 3; offset++) begin
        record_match[link][offset] = (record_compare_high[link][offset] == record_head_high[link]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < 2; link++) begin
      record_select[link] <= NUM_STREAMS'(1) << record_compare_stream[link][SW-1:0];
    end
    group_record_next  <= {GROUPS{record_compare_low}};
    group_record_match <= {GROUPS{record_match}};
  end

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_stream
    assign arrival[s] = group_candidate[s / GROUP] && update_select[s];

    stk_stream_entry u_entry (
      .clk              (clk),
      .rst_n            (group_rst_n[s / GROUP]),
      .restart_clear    (stream_clear[s]),
      .grant            (grant_hold[s]),
      .arrival          (arrival[s]),
      .arrival_slot     (group_slot[s / GROUP]),
      .arrival_head     (group_at_head[s / GROUP]),
      .arrival_next     (group_at_next[s / GROUP]),
      .record_hit       (group_record_valid[s / GROUP] & {record_select[1][s], record_select[0][s]}),
      .record_next      (group_record_next[s / GROUP]),
      .record_match     (group_record_match[s / GROUP]),
      .tick             (group_tick[s / GROUP]),
      .timeout          (group_timeout[s / GROUP]),
      .timeout_less     (group_timeout_less[s / GROUP]),
      .next_check_valid (head_valid),
      .next_check_bank  (head_sequence[1:0]),
      .token_clear      ({token_clear[1][s], token_clear[0][s]}),
      .head             (head[s]),
      .bitmap           (bitmap[s]),
      .release_ready    (release_ready[s]),
      .skip_ready       (skip_ready[s]),
      .changed          ({changed[1][s], changed[0][s]})
    );

    assign freed[s] = head[s][4:0];
  end

  // ----------------------------------------------------------------------
  // Drop count, one cycle after the update
  // ----------------------------------------------------------------------

  // An arrival at the head is skipped by a move in its update cycle, or
  // by a skip granted in that cycle, which moves the head a cycle later.
  assign update_moved = event_valid && (event_index == update_index);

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_drop    <= 1'b0;
      overrun_drop <= 1'b0;
    end else begin
      late_drop    <= retire_valid && (retire_late || retire_dropped);
      overrun_drop <= retire_valid && retire_overrun;
    end
  end

  // ----------------------------------------------------------------------
  // Loss timer prescaler
  // ----------------------------------------------------------------------

  // The timeout is registered before its copies; a write takes effect at
  // the tick after it is registered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_value <= LOSS_TIMEOUT_RESET;
    end else begin
      timeout_value <= (loss_timeout == 8'd0) ? 8'd1 : loss_timeout;
    end
  end

  // The tick is registered a cycle ahead, one copy per group, and each
  // group loads its timeout copies on its own tick.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale           <= '0;
      group_tick         <= '0;
      group_timeout      <= {GROUPS{LOSS_TIMEOUT_RESET}};
      group_timeout_less <= {GROUPS{LOSS_TIMEOUT_RESET - 8'd1}};
    end else begin
      prescale   <= prescale + 4'd1;
      group_tick <= {GROUPS{prescale == 4'hE}};
      for (int g = 0; g < GROUPS; g++) begin
        if (group_tick[g]) begin
          group_timeout[g]      <= timeout_value;
          group_timeout_less[g] <= timeout_value - 8'd1;
        end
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

  // Credits are taken back from the registered event. The release of
  // the cycle before is not counted yet, so a release needs two credits
  // left; a stream of releases keeps two in hand, and the drain still
  // runs at one cell per cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= CREDITS;
    end else begin
      credit <= credit - 3'(event_valid && !event_skip) + 3'(cell_taken);
    end
  end

  assign release_enable = (credit >= 3'd2);

  // A granted stream moves one cycle later, in its event cycle, so it is
  // passed over in that cycle while its entry catches up.
  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_request
    assign request[s] = !group_hold[s / GROUP] && !grant_hold[s]
                        && ((release_ready[s] && release_enable) || skip_ready[s]);
  end

  // Two-level rotation: each group picks the next of its own members
  // after the one it granted last, and the groups take turns the same
  // way. The slot and kind are selected along with the pick.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP-1:0] upper;
    logic [GROUP-1:0] lower_pick;
    logic [GROUP-1:0] upper_pick;

    for (genvar m = 0; m < GROUP; m++) begin : g_member
      if (g * GROUP + m < NUM_STREAMS) begin : g_used
        assign member_request[g][m] = request[g*GROUP+m];
      end else begin : g_unused
        assign member_request[g][m] = 1'b0;
      end
    end

    assign upper = member_request[g] & member_above[g];

    for (genvar m = 0; m < GROUP; m++) begin : g_first
      if (m == 0) begin : g_bottom
        assign lower_pick[m] = member_request[g][m];
        assign upper_pick[m] = upper[m];
      end else begin : g_above
        assign lower_pick[m] = member_request[g][m] && (member_request[g][m-1:0] == '0);
        assign upper_pick[m] = upper[m] && (upper[m-1:0] == '0);
      end
    end

    assign member_pick[g]   = (upper != '0) ? upper_pick : lower_pick;
    assign group_request[g] = (member_request[g] != '0);

    always_comb begin
      member_index[g] = '0;
      member_slot[g]  = '0;
      member_skip[g]  = 1'b0;
      for (int m = 0; m < GROUP; m++) begin
        if (g * GROUP + m < NUM_STREAMS) begin
          member_index[g] = member_index[g] | (member_pick[g][m] ? 3'(m) : 3'd0);
          member_slot[g]  = member_slot[g] | (member_pick[g][m] ? head[g*GROUP+m][3:0] : 4'd0);
          member_skip[g]  = member_skip[g] | (member_pick[g][m] && skip_ready[g*GROUP+m]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        member_above[g] <= '1;
      end else if (group_pick[g]) begin
        member_above[g] <= ~((member_pick[g] << 1) - GROUP'(1));
      end
    end
  end

  if (GROUPS > 1) begin : g_groups
    logic [GROUPS-1:0] group_upper;
    logic [GROUPS-1:0] group_lower_pick;
    logic [GROUPS-1:0] group_upper_pick;

    assign group_upper = group_request & group_above;

    for (genvar g = 0; g < GROUPS; g++) begin : g_first
      if (g == 0) begin : g_bottom
        assign group_lower_pick[g] = group_request[g];
        assign group_upper_pick[g] = group_upper[g];
      end else begin : g_above
        assign group_lower_pick[g] = group_request[g] && (group_request[g-1:0] == '0);
        assign group_upper_pick[g] = group_upper[g] && (group_upper[g-1:0] == '0);
      end
    end
    assign group_pick       = (group_upper != '0) ? group_upper_pick : group_lower_pick;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_above <= '1;
      end else if (group_request != '0) begin
        group_above <= ~((group_pick << 1) - GROUPS'(1));
      end
    end

    always_comb begin
      group_index = '0;
      grant_slot  = '0;
      grant_skip  = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        group_index = group_index | (group_pick[g] ? GW'(g) : GW'(0));
        grant_slot  = grant_slot | (group_pick[g] ? member_slot[g] : 4'd0);
        grant_skip  = grant_skip | (group_pick[g] && member_skip[g]);
      end
    end

    always_comb begin
      grant_index = '0;
      for (int g = 0; g < GROUPS; g++) begin
        grant_index = grant_index | (group_pick[g] ? SW'({GW'(g), member_index[g]}) : SW'(0));
      end
    end
  end else begin : g_single
    assign group_above = '1;
    assign group_pick  = group_request;
    assign group_index = '0;
    assign grant_slot  = member_slot[0];
    assign grant_skip  = member_skip[0];
    assign grant_index = SW'(member_index[0]);
  end

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_grant
    assign grant[s] = group_pick[s / GROUP] && member_pick[s / GROUP][s % GROUP];
  end

  assign grant_any = (group_request != '0);

  // The grant is held for the entry's move in the event cycle. A clear
  // in the grant cycle cancels the move, and the released cell still
  // leaves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_hold <= '0;
    end else begin
      grant_hold <= grant & ~stream_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_skip  <= 1'b0;
    end else begin
      event_valid <= grant_any;
      event_skip  <= grant_skip;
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

  // Each link has its own rotation and changed flags, so that a count
  // taken by one framer is still offered on the other link.
  for (genvar link = 0; link < 2; link++) begin : g_tokens
    stk_token_rotation #(
      .NUM_STREAMS (NUM_STREAMS),
      .SW          (SW)
    ) u_tokens (
      .clk                (clk),
      .rst_n              (rst_n),
      .restart_clear_next (restart_clear_next),
      .changed            (changed[link]),
      .freed              (freed),
      .event_valid        (event_valid),
      .event_index        (event_index),
      .take               (tok_take[link]),
      .tok_stream         (tok_stream[link]),
      .tok_freed          (tok_freed[link]),
      .token_clear        (token_clear[link])
    );
  end

endmodule
