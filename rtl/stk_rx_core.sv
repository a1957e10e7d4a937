// ----------------------------------------------------------------------
// stk_rx_core.sv   Receive core: resequencer, ROB, output, counters
// ----------------------------------------------------------------------

module stk_rx_core
  import stk_pkg::*;
#(
  parameter int NUM_STREAMS = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             accept_next,
  input  logic             restart_clear_next,
  input  logic [1:0]       cell_valid,
  input  logic [1:0][575:0] cell_data,
  input  logic [1:0]       pos_valid,
  input  logic [1:0][5:0]  pos_stream,
  input  logic [1:0][20:0] pos_next,
  input  logic [7:0]       loss_timeout,
  output logic             cell_out_valid,
  input  logic             cell_out_ready,
  output logic [575:0]     cell_out_data,
  input  logic [1:0]       tok_take,
  output logic [1:0][5:0]  tok_stream,
  output logic [1:0][4:0]  tok_freed,
  input  logic             counter_read,
  input  logic             counter_kind,
  input  logic [5:0]       counter_stream,
  output logic             counter_done,
  output logic [63:0]      counter_value,
  output logic [31:0]      late_drops,
  output logic [31:0]      overrun_drops,
  output logic [31:0]      discards
);

  localparam int SW = $clog2(NUM_STREAMS);

  logic [5:0]   next_stream;
  logic         read_valid;
  logic [5:0]   read_stream;
  logic         head_valid;
  logic [5:0]   head_stream;
  logic [20:0]  head_sequence;
  logic         check_valid;
  logic [575:0] check_cell;
  logic [2:0]   discarded;

  logic         write_valid;
  logic [1:0]   write_bank;
  logic [7:0]   write_row;

  logic         event_valid;
  logic         event_skip;
  logic [5:0]   event_stream;
  logic [3:0]   event_slot;
  logic         counters_busy;

  logic         rob_valid;
  logic [575:0] rob_data;
  logic         cell_taken;

  logic         late_drop;
  logic         overrun_drop;

  // ----------------------------------------------------------------------
  // Arrival merge
  // ----------------------------------------------------------------------

  stk_arrival_merge u_merge (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .accept_next        (accept_next),
    .restart_clear_next (restart_clear_next),
    .cell_valid         (cell_valid),
    .cell_data          (cell_data),
    .next_stream        (next_stream),
    .read_valid         (read_valid),
    .read_stream        (read_stream),
    .head_valid         (head_valid),
    .head_stream        (head_stream),
    .head_sequence      (head_sequence),
    .check_valid        (check_valid),
    .check_cell         (check_cell),
    .discarded          (discarded)
  );

  // ----------------------------------------------------------------------
  // Resequencer
  // ----------------------------------------------------------------------

  stk_reseq #(
    .NUM_STREAMS (NUM_STREAMS),
    .SW          (SW)
  ) u_reseq (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart_clear_next (restart_clear_next),
    .loss_timeout   (loss_timeout),
    .next_stream    (next_stream),
    .read_valid     (read_valid),
    .read_stream    (read_stream),
    .head_valid     (head_valid),
    .head_stream    (head_stream),
    .head_sequence  (head_sequence),
    .check_valid    (check_valid),
    .check_stream   (check_cell[STREAM_LSB +: STREAM_BITS]),
    .check_sequence (check_cell[SEQUENCE_LSB +: SEQUENCE_BITS]),
    .pos_valid      (pos_valid),
    .pos_stream     (pos_stream),
    .pos_next       (pos_next),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_row      (write_row),
    .cell_taken     (cell_taken),
    .schedule_hold  (counters_busy),
    .event_valid    (event_valid),
    .event_skip     (event_skip),
    .event_stream   (event_stream),
    .event_slot     (event_slot),
    .tok_take       (tok_take),
    .tok_stream     (tok_stream),
    .tok_freed      (tok_freed),
    .late_drop      (late_drop),
    .overrun_drop   (overrun_drop)
  );

  // ----------------------------------------------------------------------
  // Reorder buffer
  // ----------------------------------------------------------------------

  stk_rob u_rob (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_load  (check_valid),
    .write_data  (check_cell),
    .write_valid (write_valid),
    .write_bank  (write_bank),
    .write_row   (write_row),
    .read_valid  (event_valid && !event_skip),
    .read_bank   (event_slot[1:0]),
    .read_row    ({event_stream, event_slot[3:2]}),
    .out_valid   (rob_valid),
    .out_data    (rob_data)
  );

  // ----------------------------------------------------------------------
  // Output stage
  // ----------------------------------------------------------------------

  stk_rx_output u_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (rob_valid),
    .in_data        (rob_data),
    .cell_out_valid (cell_out_valid),
    .cell_out_ready (cell_out_ready),
    .cell_out_data  (cell_out_data),
    .taken          (cell_taken)
  );

  // ----------------------------------------------------------------------
  // Stream counters
  // ----------------------------------------------------------------------

  stk_stream_counters u_counters (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .event_valid    (event_valid),
    .event_skip     (event_skip),
    .event_stream   (event_stream),
    .counter_read   (counter_read),
    .counter_kind   (counter_kind),
    .counter_stream (counter_stream),
    .counter_done   (counter_done),
    .counter_value  (counter_value),
    .busy           (counters_busy)
  );

  // ----------------------------------------------------------------------
  // Drop counters
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_drops    <= '0;
      overrun_drops <= '0;
      discards      <= '0;
    end else begin
      late_drops    <= late_drops + 32'(late_drop);
      overrun_drops <= overrun_drops + 32'(overrun_drop);
      discards      <= discards + 32'(discarded);
    end
  end

endmodule
