// ----------------------------------------------------------------------
// stk_tx.sv   Transmit path: stamper, sprayer, framers, lane FIFOs
// ----------------------------------------------------------------------

module stk_tx #(
  parameter int NUM_STREAMS = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // cell bus, north
  input  logic             cell_in_valid,
  output logic             cell_in_ready,
  input  logic [575:0]     cell_in_data,
  // restart control
  input  logic             open,
  input  logic             restart_clear,
  output logic             seq_clear_done,
  input  logic             restarting,
  input  logic [7:0]       epoch,
  input  logic             accept,
  // per link
  input  logic [1:0]       rx_aligned,
  input  logic [1:0]       in_service,
  input  logic [1:0]       peer_consumed_valid,
  input  logic [1:0][7:0]  peer_consumed,
  input  logic [1:0]       token_valid,
  input  logic [1:0][5:0]  token_stream,
  input  logic [1:0][4:0]  token_freed,
  input  logic [1:0][7:0]  own_consumed,
  input  logic [1:0][5:0]  tok_stream,
  input  logic [1:0][4:0]  tok_freed,
  output logic [1:0]       tok_take,
  output logic [1:0]       fifo_in_reset,
  // config
  input  logic [7:0]       marker_interval,
  input  logic [6:0]       link_credit,
  // tx domain
  input  logic             tx_clk,
  input  logic             tx_rst_n,
  output logic [3:0]       lane_tx_valid,
  output logic [3:0][63:0] lane_tx_data
);

  logic                   in_valid;
  logic [575:0]           in_cell;
  logic [NUM_STREAMS/8-1:0] in_group;
  logic [1:0][7:0]        in_member;
  logic                   take;

  logic                   head_valid;
  logic [575:0]           head_cell;
  logic [31:0]            head_crc;
  logic [20:0]            head_next;
  logic                   pop;
  logic [NUM_STREAMS-1:0] in_flight;

  logic [1:0]             load;
  logic [1:0]             move;
  logic [1:0]             give;
  logic [1:0][575:0]      held_data;
  logic [1:0][31:0]       held_crc;
  logic [1:0]             framer_pending;
  logic [1:0]             framer_waiting;
  logic [1:0][7:0]        framer_committed;
  logic [1:0]             position_take;
  logic [63:0]            position_word;
  logic [31:0]            position_crc;

  logic [3:0]             lane_write;
  logic [3:0][63:0]       lane_write_data;
  logic [3:0][1:0]        lane_room;
  logic [3:0][1:0]        lane_low;
  logic [3:0]             lane_in_reset;

  logic                   input_rst_n;
  logic                   stamper_rst_n;
  logic                   sprayer_rst_n;
  logic [1:0]             framer_rst_n;

  // ----------------------------------------------------------------------
  // Reset copies
  // ----------------------------------------------------------------------

  // Each part takes its own copy of the core reset, one cycle late, to
  // keep the synchronizer's fanout small. All copies switch together, and
  // the lane FIFOs make theirs inside.
  always_ff @(posedge clk) begin
    input_rst_n   <= rst_n;
    stamper_rst_n <= rst_n;
    sprayer_rst_n <= rst_n;
    framer_rst_n  <= {2{rst_n}};
  end

  // ----------------------------------------------------------------------
  // Input, stamper, sprayer
  // ----------------------------------------------------------------------

  stk_tx_input #(.NUM_STREAMS(NUM_STREAMS)) u_input (
    .clk           (clk),
    .rst_n         (input_rst_n),
    .scan_en       (scan_en),
    .open          (open),
    .restart_clear (restart_clear),
    .cell_in_valid (cell_in_valid),
    .cell_in_ready (cell_in_ready),
    .cell_in_data  (cell_in_data),
    .in_valid      (in_valid),
    .in_cell       (in_cell),
    .in_group      (in_group),
    .in_member     (in_member),
    .take          (take)
  );

  stk_stamper #(.NUM_STREAMS(NUM_STREAMS)) u_stamper (
    .clk            (clk),
    .rst_n          (stamper_rst_n),
    .scan_en        (scan_en),
    .restart_clear  (restart_clear),
    .seq_clear_done (seq_clear_done),
    .marker_interval (marker_interval),
    .in_valid       (in_valid),
    .in_cell        (in_cell),
    .in_group       (in_group),
    .in_member      (in_member),
    .take           (take),
    .token_valid    (token_valid),
    .token_stream   (token_stream),
    .token_freed    (token_freed),
    .head_valid     (head_valid),
    .head_cell      (head_cell),
    .head_crc       (head_crc),
    .head_next      (head_next),
    .pop            (pop),
    .in_flight      (in_flight)
  );

  stk_sprayer #(.NUM_STREAMS(NUM_STREAMS)) u_sprayer (
    .clk                 (clk),
    .rst_n               (sprayer_rst_n),
    .restart_clear       (restart_clear),
    .head_valid          (head_valid),
    .head_stream         (head_cell[517:512]),
    .head_next           (head_next),
    .pop                 (pop),
    .in_flight           (in_flight),
    .in_service          (in_service),
    .peer_consumed_valid (peer_consumed_valid),
    .peer_consumed       (peer_consumed),
    .link_credit         (link_credit),
    .framer_pending      (framer_pending),
    .framer_waiting      (framer_waiting),
    .framer_committed    (framer_committed),
    .load                (load),
    .move                (move),
    .give                (give),
    .position_take       (position_take),
    .position_word       (position_word),
    .position_crc        (position_crc)
  );

  // ----------------------------------------------------------------------
  // Framers and lane FIFOs
  // ----------------------------------------------------------------------

  for (genvar link = 0; link < 2; link++) begin : g_link
    logic [575:0] cell_data;
    logic [31:0]  cell_crc;

    // Held cell of the other framer, or the stamper's head
    assign cell_data = move[link] ? held_data[1 - link] : head_cell;
    assign cell_crc  = move[link] ? held_crc[1 - link] : head_crc;

    stk_framer #(.LINK(link)) u_framer (
      .clk             (clk),
      .rst_n           (framer_rst_n[link]),
      .scan_en         (scan_en),
      .restart_clear   (restart_clear),
      .open            (open),
      .in_service      (in_service[link]),
      .load            (load[link]),
      .cell_data       (cell_data),
      .cell_crc        (cell_crc),
      .give            (give[link]),
      .held_data       (held_data[link]),
      .held_crc        (held_crc[link]),
      .pending         (framer_pending[link]),
      .waiting         (framer_waiting[link]),
      .committed       (framer_committed[link]),
      .own_consumed    (own_consumed[link]),
      .tok_stream      (tok_stream[link]),
      .tok_freed       (tok_freed[link]),
      .tok_take        (tok_take[link]),
      .position_word   (position_word),
      .position_crc    (position_crc),
      .position_take   (position_take[link]),
      .rx_aligned      (rx_aligned[link]),
      .restarting      (restarting),
      .epoch           (epoch),
      .accept          (accept),
      .marker_interval (marker_interval),
      .fifo_reset      (fifo_in_reset[link]),
      .room            (lane_room[2*link] & lane_room[2*link+1]),
      .low             (lane_low[2*link] | lane_low[2*link+1]),
      .write           (lane_write[2*link]),
      .write_data      (lane_write_data[2*link+1:2*link])
    );

    assign lane_write[2*link+1] = lane_write[2*link];
    assign fifo_in_reset[link]  = lane_in_reset[2*link] || lane_in_reset[2*link+1];
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    stk_lane_fifo u_lane_fifo (
      .clk           (clk),
      .rst_n         (rst_n),
      .write         (lane_write[lane]),
      .write_data    (lane_write_data[lane]),
      .room          (lane_room[lane]),
      .low           (lane_low[lane]),
      .in_reset      (lane_in_reset[lane]),
      .tx_clk        (tx_clk),
      .tx_rst_n      (tx_rst_n),
      .lane_tx_valid (lane_tx_valid[lane]),
      .lane_tx_data  (lane_tx_data[lane])
    );
  end

endmodule
