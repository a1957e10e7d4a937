// ----------------------------------------------------------------------
// stk_tx_input.sv   Transmit cell bus input register and skid
// ----------------------------------------------------------------------

module stk_tx_input (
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
  input  logic         take
);

  import stk_pkg::*;

  localparam int SEQ_MSB = SEQUENCE_LSB + SEQUENCE_BITS - 1;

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

  always_ff @(posedge head_clock) begin
    head_q <= skid_valid_q ? skid_q : arriving;
  end

  stk_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_q <= arriving;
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

endmodule
