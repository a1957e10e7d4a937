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
  input  logic [1:0]                  tok_take,
  output logic [5:0]                  tok_stream,
  output logic [4:0]                  tok_freed,
  output logic [NUM_STREAMS-1:0]      token_clear
);

  logic [SW-1:0]          offer;
  logic [SW-1:0]          last;
  logic                   taken;
  logic [NUM_STREAMS-1:0] offer_bit;
  logic [NUM_STREAMS-1:0] others;
  logic [SW-1:0]          stay_index;
  logic                   stay_any;
  logic [SW-1:0]          next_index;
  logic                   next_any;
  logic [SW-1:0]          stay_pick;
  logic [SW-1:0]          next_pick;

  assign taken     = |tok_take;
  assign offer_bit = NUM_STREAMS'(1) << offer;
  assign others    = changed & ~offer_bit;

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
    .last    (offer),
    .grant   (),
    .index   (next_index),
    .any     (next_any)
  );

  // With no changed count, the next stream in rotation
  assign stay_pick = stay_any ? stay_index : last + SW'(1);
  assign next_pick = next_any ? next_index : offer + SW'(1);

  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear) begin
      offer <= '0;
      last  <= '0;
    end else if (taken) begin
      offer <= next_pick;
      last  <= offer;
    end else begin
      offer <= stay_pick;
    end
  end

  // The freed count is read live, so a take always carries the count
  // whose changed bit it clears.
  assign tok_stream  = 6'(offer);
  assign tok_freed   = freed[offer];
  assign token_clear = taken ? offer_bit : '0;

endmodule
