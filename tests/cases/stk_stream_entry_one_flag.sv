// ----------------------------------------------------------------------
// stk_stream_entry_one_flag.sv   Stream entry whose take clears both links
// ----------------------------------------------------------------------

module stk_stream_entry (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            restart_clear,
  input  logic            grant,
  input  logic            arrival,
  input  logic [15:0]     arrival_slot,
  input  logic            arrival_head,
  input  logic            arrival_next,
  input  logic [1:0]      record_hit,
  input  logic [1:0][4:0] record_next,
  input  logic [1:0][2:0] record_match,
  input  logic            tick,
  input  logic [7:0]      timeout,
  input  logic [7:0]      timeout_less,
  input  logic            next_check_valid,
  input  logic [1:0]      next_check_bank,
  input  logic [1:0]      token_clear,
  output logic [20:0]     head,
  output logic [15:0]     bitmap,
  output logic            release_ready,
  output logic            skip_ready,
  output logic [1:0]      changed
);

  logic [7:0]  timer;
  logic [4:0]  ahead;
  logic [1:0]  wrapped;

  logic [20:0] head_plus;
  logic [3:0]  slot;
  logic [3:0]  slot_plus;
  logic [15:0] slot_bit;
  logic [15:0] bitmap_stay;
  logic [15:0] bitmap_moved;
  logic        ready_stay;
  logic        ready_moved;
  logic        conflict_stay;
  logic        conflict_moved;
  logic [1:0][5:0] record_difference;
  logic [1:0][4:0] record_distance;
  logic            head_wrapped;
  logic [1:0]      record_near;
  logic [1:0][4:0] record_stay;
  logic [1:0][4:0] record_reach;
  logic [4:0]  ahead_stay;
  logic [4:0]  ahead_reach;
  logic [4:0]  ahead_moved;
  logic        running;
  logic        step;
  logic        timer_reached;
  logic        timer_reached_less;
  logic        expired;
  logic        skip_stay;

  // Head and its slot
  assign head_plus = head + 21'd1;
  assign slot      = head[3:0];
  assign slot_plus = head_plus[3:0];
  assign slot_bit  = 16'd1 << slot;

  // Bitmap after this cycle, without and with a head move. The arrival
  // flags come from the window check, already resolved against every
  // move before this cycle; a move in this cycle skips an arrival at the
  // head.
  assign bitmap_stay  = bitmap | (arrival ? arrival_slot : 16'd0);
  assign bitmap_moved = (bitmap & ~slot_bit) | ((arrival && !arrival_head) ? arrival_slot : 16'd0);

  assign ready_stay  = bitmap[slot] || (arrival && arrival_head);
  assign ready_moved = bitmap[slot_plus] || (arrival && arrival_next);

  // The ROB write bank two cycles on is barred from a release read
  assign conflict_stay  = next_check_valid && (slot[1:0] == next_check_bank);
  assign conflict_moved = next_check_valid && (slot_plus[1:0] == next_check_bank);

  // Furthest position record ahead of the head, kept as a distance so
  // that a skip leaves the rest of a lost tail shown. A record 17 ahead
  // counts only with a head move in the same cycle. The distance is
  // taken over five bits. The upper bits were compared two cycles ago,
  // with the record less none, one and two, and the head has since
  // wrapped its low bits at most once; a borrow adds one more.
  assign head_wrapped = |wrapped;

  for (genvar link = 0; link < 2; link++) begin : g_record
    assign record_difference[link] = {1'b0, record_next[link]} - {1'b0, head[4:0]};
    assign record_distance[link]   = record_difference[link][4:0];
    assign record_near[link]       = record_match[link][2'(record_difference[link][5]) + 2'(head_wrapped)];
    assign record_stay[link]       = (record_hit[link] && record_near[link] && (record_distance[link] <= 5'd16)) ? record_distance[link] : 5'd0;
    assign record_reach[link]      = (record_hit[link] && record_near[link] && (record_distance[link] <= 5'd17)) ? record_distance[link] : 5'd0;
  end

  always_comb begin
    ahead_stay = ahead;
    if (record_stay[0] > ahead_stay) begin
      ahead_stay = record_stay[0];
    end
    if (record_stay[1] > ahead_stay) begin
      ahead_stay = record_stay[1];
    end
    ahead_reach = ahead;
    if (record_reach[0] > ahead_reach) begin
      ahead_reach = record_reach[0];
    end
    if (record_reach[1] > ahead_reach) begin
      ahead_reach = record_reach[1];
    end
  end

  assign ahead_moved = (ahead_reach == 5'd0) ? 5'd0 : ahead_reach - 5'd1;

  // Loss timer
  // The timer only steps while a gap is shown, and a gap stays shown
  // until the head moves, so a timer at the timeout implies a gap and
  // the skip test needs no gap term. Both comparisons are formed from
  // registers, and the tick only picks one.
  assign running            = !bitmap[slot] && (|bitmap || (ahead != 5'd0));
  assign step               = tick && running && (timer != 8'hFF);
  assign timer_reached      = (timer >= timeout);
  assign timer_reached_less = (timer >= timeout_less);
  assign expired            = step ? timer_reached_less : timer_reached;
  assign skip_stay          = !ready_stay && expired;

  // State update
  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear) begin
      head          <= '0;
      bitmap        <= '0;
      timer         <= '0;
      ahead         <= '0;
      wrapped       <= '0;
      release_ready <= 1'b0;
      skip_ready    <= 1'b0;
      changed       <= 2'b00;
    end else if (grant) begin
      head          <= head_plus;
      bitmap        <= bitmap_moved;
      timer         <= '0;
      ahead         <= ahead_moved;
      wrapped       <= {wrapped[0], head[4:0] == 5'd31};
      release_ready <= ready_moved && !conflict_moved;
      skip_ready    <= 1'b0;
      changed       <= 2'b11;
    end else begin
      bitmap        <= bitmap_stay;
      timer         <= timer + 8'(step);
      ahead         <= ahead_stay;
      wrapped       <= {wrapped[0], 1'b0};
      release_ready <= ready_stay && !conflict_stay;
      skip_ready    <= skip_stay;
      changed       <= changed & ~{2{|token_clear}};
    end
  end

endmodule
