// ----------------------------------------------------------------------
// stk_tx_input.sv   Transmit cell bus input register and skid
// ----------------------------------------------------------------------

module stk_tx_input #(
  parameter int NUM_STREAMS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         open,
  input  logic         restart_clear,
  // cell bus
  input  logic         cell_in_valid,
  output logic         cell_in_ready,
  input  logic [575:0] cell_in_data,
  // to the stamper
  output logic         in_valid,
  output logic [575:0] in_cell,
  output logic [NUM_STREAMS/8-1:0] in_group,
  output logic [1:0][7:0] in_member,
  input  logic         take
);

  import stk_pkg::*;

  localparam int SEQ_MSB    = SEQUENCE_LSB + SEQUENCE_BITS - 1;
  localparam int INDEX_BITS = (NUM_STREAMS > 32) ? 6 :
                              (NUM_STREAMS > 16) ? 5 :
                              (NUM_STREAMS > 8)  ? 4 : 3;

  // The stamper overwrites the sequence field, so it is not registered.
  typedef struct packed {
    logic [575:SEQ_MSB+1]    upper;
    logic [SEQUENCE_LSB-1:0] lower;
  } body_t;

  logic  ready_q;
  logic  head_valid_q;
  logic  skid_valid_q;
  body_t head_q;
  body_t skid_q;
  body_t arriving;
  body_t loading;
  logic [INDEX_BITS-1:0] arriving_index;
  logic [NUM_STREAMS/8-1:0] arriving_group;
  logic [7:0]  arriving_member;
  logic [NUM_STREAMS/8-1:0] head_group_q;
  logic [1:0][7:0] head_member_q;
  logic [NUM_STREAMS/8-1:0] skid_group_q;
  logic [7:0]  skid_member_q;
  logic  accepted;
  logic  head_load;
  logic  skid_load;
  logic  head_valid_next;
  logic  skid_valid_next;
  logic  head_clock;
  logic  skid_clock;

  assign arriving = {cell_in_data[575:SEQ_MSB+1], cell_in_data[SEQUENCE_LSB-1:0]};
  assign accepted = cell_in_valid && ready_q;

  // Ready is registered, so it promises a free register for the next
  // cycle. A cell that finds the head register busy waits in the skid,
  // and ready is low while the skid is full.
  assign head_load       = (accepted || skid_valid_q) && (!head_valid_q || take);
  assign skid_load       = accepted && head_valid_q && !take;
  assign head_valid_next = head_load || (head_valid_q && !take);
  assign skid_valid_next = skid_load || (skid_valid_q && !head_load);

  // Bus registers
  stk_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  // The stream of each cell is decoded as it arrives, a cycle ahead of
  // the stamper's count select, as a group of eight and a member of it.
  // The member is held twice, one copy for each count the stamper selects.
  assign loading         = skid_valid_q ? skid_q : arriving;
  assign arriving_index  = arriving.lower[STREAM_LSB +: INDEX_BITS];
  assign arriving_group  = (NUM_STREAMS/8)'(1) << (arriving_index >> 3);
  assign arriving_member = 8'd1 << arriving_index[2:0];

  always_ff @(posedge head_clock) begin
    head_q        <= loading;
    head_group_q  <= skid_valid_q ? skid_group_q : arriving_group;
    head_member_q <= {2{skid_valid_q ? skid_member_q : arriving_member}};
  end

  stk_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_q        <= arriving;
    skid_group_q  <= arriving_group;
    skid_member_q <= arriving_member;
  end

  // Occupancy and ready
  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
      ready_q      <= open && !(head_valid_next && skid_valid_next);
    end
  end

  assign cell_in_ready = ready_q;
  assign in_valid      = head_valid_q;
  assign in_cell       = {head_q.upper, {SEQUENCE_BITS{1'b0}}, head_q.lower};
  assign in_group      = head_group_q;
  assign in_member     = head_member_q;

endmodule
