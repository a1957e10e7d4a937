// ----------------------------------------------------------------------
// stk_token_rotation.sv   Token record offered to one framer
// ----------------------------------------------------------------------

module stk_token_rotation #(
  parameter int NUM_STREAMS = 64,
  parameter int SW          = $clog2(NUM_STREAMS)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        restart_clear_next,
  input  logic [NUM_STREAMS-1:0]      changed,
  input  logic [NUM_STREAMS-1:0][4:0] freed,
  input  logic                        event_valid,
  input  logic [SW-1:0]               event_index,
  input  logic                        take,
  output logic [5:0]                  tok_stream,
  output logic [4:0]                  tok_freed,
  output logic [NUM_STREAMS-1:0]      token_clear
);

  logic [SW-1:0]          offer;
  logic [SW-1:0]          last;
  logic [SW-1:0]          record;
  logic [4:0]             record_freed;
  logic                   taken;
  logic [SW-1:0]          taken_record;
  logic                   taken_stale;
  logic                   clear;
  logic                   stale;
  logic [NUM_STREAMS-1:0] taken_bit;
  logic [NUM_STREAMS-1:0] others;
  logic [SW-1:0]          stay_index;
  logic                   stay_any;
  logic [SW-1:0]          next_index;
  logic                   next_any;
  logic [SW-1:0]          stay_pick;
  logic [SW-1:0]          next_pick;

  // Own copy of the clear pulse
  always_ff @(posedge clk) begin
    clear <= restart_clear_next;
  end

  // The take is registered before it reaches the changed bits and the
  // rotation, and acts a cycle late on the record it took. A record may
  // then be offered once more, which the sender takes as a repeat.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      taken <= 1'b0;
    end else begin
      taken <= take;
    end
  end

  always_ff @(posedge clk) begin
    taken_record <= record;
    taken_stale  <= stale || (event_valid && (event_index == record));
  end

  assign taken_bit = NUM_STREAMS'(1) << taken_record;
  assign others    = changed & ~taken_bit;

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
    .last    (taken_record),
    .grant   (),
    .index   (next_index),
    .any     (next_any)
  );

  // With no changed count, the next stream in rotation
  assign stay_pick = stay_any ? stay_index : last + SW'(1);
  assign next_pick = next_any ? next_index : taken_record + SW'(1);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      offer <= '0;
      last  <= '0;
    end else if (taken) begin
      offer <= next_pick;
      last  <= taken_record;
    end else begin
      offer <= stay_pick;
    end
  end

  // Offered record
  // The record follows the offer one cycle later, so that the framers
  // see a register and not the 64-way freed count read. Freed counts are
  // cumulative, so a count one cycle old is still a valid record.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      record       <= '0;
      record_freed <= '0;
    end else begin
      record       <= offer;
      record_freed <= freed[offer];
    end
  end

  // A head move of the stream in the cycle the count was read, or in the
  // cycle of the take, leaves a newer count, so the take then keeps the
  // changed bit set. A head moves at the end of its event cycle.
  always_ff @(posedge clk) begin
    stale <= event_valid && (event_index == offer);
  end

  assign tok_stream  = 6'(record);
  assign tok_freed   = record_freed;
  assign token_clear = (taken && !taken_stale) ? taken_bit : '0;

endmodule
