// ----------------------------------------------------------------------
// stk_token_rotation.sv   Token record offered to the framers
// ----------------------------------------------------------------------

module stk_token_rotation #(
  parameter int NUM_STREAMS = 64,
  parameter int SW          = $clog2(NUM_STREAMS)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        restart_clear,
  input  logic [NUM_STREAMS-1:0]      changed,
  input  logic [NUM_STREAMS-1:0][4:0] freed,
  input  logic                        event_valid,
  input  logic [SW-1:0]               event_index,
  input  logic [1:0]                  tok_take,
  output logic [5:0]                  tok_stream,
  output logic [4:0]                  tok_freed,
  output logic [NUM_STREAMS-1:0]      token_clear
);

  logic [SW-1:0]          offer;
  logic [SW-1:0]          last;
  logic [SW-1:0]          record;
  logic [4:0]             record_freed;
  logic                   taken;
  logic                   stale;
  logic [NUM_STREAMS-1:0] record_bit;
  logic [NUM_STREAMS-1:0] others;
  logic [SW-1:0]          stay_index;
  logic                   stay_any;
  logic [SW-1:0]          next_index;
  logic                   next_any;
  logic [SW-1:0]          stay_pick;
  logic [SW-1:0]          next_pick;

  assign taken      = |tok_take;
  assign record_bit = NUM_STREAMS'(1) << record;
  assign others     = changed & ~record_bit;

  // Both picks are formed ahead so that a take only selects between them
  stk_round_robin #(
    .NUM   (NUM_STREAMS),
    .WIDTH (SW)
  ) u_stay (
    .request (changed),
    .last    (last),
    .grant   (),
    .index   (stay_index),
    .any     (stay_any)
  );

  stk_round_robin #(
    .NUM   (NUM_STREAMS),
    .WIDTH (SW)
  ) u_next (
    .request (others),
    .last    (record),
    .grant   (),
    .index   (next_index),
    .any     (next_any)
  );

  // With no changed count, the next stream in rotation
  assign stay_pick = stay_any ? stay_index : last + SW'(1);
  assign next_pick = next_any ? next_index : record + SW'(1);

  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear) begin
      offer <= '0;
      last  <= '0;
    end else if (taken) begin
      offer <= next_pick;
      last  <= record;
    end else begin
      offer <= stay_pick;
    end
  end

  // Offered record
  // The record follows the offer one cycle later, so that the framers
  // see a register and not the 64-way freed count read. Freed counts are
  // cumulative, so a count one cycle old is still a valid record.
  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear) begin
      record       <= '0;
      record_freed <= '0;
    end else begin
      record       <= offer;
      record_freed <= freed[offer];
    end
  end

  // A head move of the stream in the cycle the count was read leaves a
  // newer count, so the take then keeps the changed bit set.
  assign stale = event_valid && (event_index == record);

  assign tok_stream  = 6'(record);
  assign tok_freed   = record_freed;
  assign token_clear = (taken && !stale) ? record_bit : '0;

endmodule
