// ----------------------------------------------------------------------
// stk_stream_entry.sv   One stream of the resequencer state table
// ----------------------------------------------------------------------

module stk_stream_entry (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            restart_clear,
  input  logic            grant,
  input  logic            arrival_hit,
  input  logic [15:0]     arrival_slot,
  input  logic            arrival_late_stay,
  input  logic            arrival_late_moved,
  input  logic [1:0]      record_hit,
  input  logic [1:0][4:0] record_next,
  input  logic            tick,
  input  logic [7:0]      timeout,
  input  logic            next_check_valid,
  input  logic [1:0]      next_check_bank,
  input  logic            token_clear,
  output logic [20:0]     head,
  output logic [15:0]     bitmap,
  output logic            release_ready,
  output logic            skip_ready,
  output logic            changed
);

  logic [7:0]  timer;
  logic [4:0]  ahead;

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
  logic [1:0][4:0] record_distance;
  logic [4:0]  ahead_stay;
  logic [4:0]  ahead_reach;
  logic [4:0]  ahead_moved;
  logic        running;
  logic        step;
  logic [7:0]  timer_stay;
  logic        skip_stay;

  // Head and its slot
  assign head_plus = head + 21'd1;
  assign slot      = head[3:0];
  assign slot_plus = head_plus[3:0];
  assign slot_bit  = 16'd1 << slot;

  // Bitmap after this cycle, without and with a head move
  assign bitmap_stay  = bitmap | ((arrival_hit && !arrival_late_stay) ? arrival_slot : 16'd0);
  assign bitmap_moved = (bitmap & ~slot_bit) | ((arrival_hit && !arrival_late_moved) ? arrival_slot : 16'd0);

  assign ready_stay  = bitmap_stay[slot];
  assign ready_moved = bitmap_moved[slot_plus];

  // The next cycle's ROB write bank is barred from a release read
  assign conflict_stay  = next_check_valid && (slot[1:0] == next_check_bank);
  assign conflict_moved = next_check_valid && (slot_plus[1:0] == next_check_bank);

  // Furthest position record ahead of the head, kept as a distance so
  // that a skip leaves the rest of a lost tail shown. A record 17 ahead
  // counts only with a head move in the same cycle.
  always_comb begin
    ahead_stay  = ahead;
    ahead_reach = ahead;
    for (int link = 0; link < 2; link++) begin
      record_distance[link] = record_next[link] - head[4:0];
      if (record_hit[link] && record_distance[link] <= 5'd16 && record_distance[link] > ahead_stay) begin
        ahead_stay = record_distance[link];
      end
      if (record_hit[link] && record_distance[link] <= 5'd17 && record_distance[link] > ahead_reach) begin
        ahead_reach = record_distance[link];
      end
    end
  end

  assign ahead_moved = (ahead_reach == 5'd0) ? 5'd0 : ahead_reach - 5'd1;

  // Loss timer
  assign running    = !bitmap[slot] && (|bitmap || (ahead != 5'd0));
  assign step       = tick && running && (timer != 8'hFF);
  assign timer_stay = timer + 8'(step);
  assign skip_stay  = !ready_stay && (|bitmap_stay || (ahead_stay != 5'd0)) && (timer_stay >= timeout);

  // State update
  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear) begin
      head          <= '0;
      bitmap        <= '0;
      timer         <= '0;
      ahead         <= '0;
      release_ready <= 1'b0;
      skip_ready    <= 1'b0;
      changed       <= 1'b0;
    end else if (grant) begin
      head          <= head_plus;
      bitmap        <= bitmap_moved;
      timer         <= '0;
      ahead         <= ahead_moved;
      release_ready <= ready_moved && !conflict_moved;
      skip_ready    <= 1'b0;
      changed       <= 1'b1;
    end else begin
      bitmap        <= bitmap_stay;
      timer         <= timer_stay;
      ahead         <= ahead_stay;
      release_ready <= ready_stay && !conflict_stay;
      skip_ready    <= skip_stay;
      changed       <= changed && !token_clear;
    end
  end

endmodule
