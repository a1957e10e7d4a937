// ----------------------------------------------------------------------
// ottawa_stk.sv   Ottawa-STK stack-trunk block top level
// ----------------------------------------------------------------------

module ottawa_stk #(
  parameter int NUM_STREAMS = 64
) (
  // Core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Transmit cell bus
  input  logic         cell_in_valid,
  output logic         cell_in_ready,
  input  logic [575:0] cell_in_data,

  // Receive cell bus
  output logic         cell_out_valid,
  input  logic         cell_out_ready,
  output logic [575:0] cell_out_data,

  // Lane receive
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic         lane0_rx_valid,
  input  logic         lane1_rx_valid,
  input  logic         lane2_rx_valid,
  input  logic         lane3_rx_valid,
  input  logic [63:0]  lane0_rx_data,
  input  logic [63:0]  lane1_rx_data,
  input  logic [63:0]  lane2_rx_data,
  input  logic [63:0]  lane3_rx_data,

  // Lane transmit
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic         lane0_tx_valid,
  output logic         lane1_tx_valid,
  output logic         lane2_tx_valid,
  output logic         lane3_tx_valid,
  output logic [63:0]  lane0_tx_data,
  output logic [63:0]  lane1_tx_data,
  output logic [63:0]  lane2_tx_data,
  output logic [63:0]  lane3_tx_data,

  // Register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]  scan_out
);

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  logic       rst_n;
  logic [3:0] rx_rst_n;
  logic       tx_rst_n_sync;

  stk_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n       (rst_n)
  );

  stk_reset_sync u_rx0_reset_sync (
    .clk         (rx_clk0),
    .rst_n_async (rx_rst_n0),
    .rst_n       (rx_rst_n[0])
  );

  stk_reset_sync u_rx1_reset_sync (
    .clk         (rx_clk1),
    .rst_n_async (rx_rst_n1),
    .rst_n       (rx_rst_n[1])
  );

  stk_reset_sync u_rx2_reset_sync (
    .clk         (rx_clk2),
    .rst_n_async (rx_rst_n2),
    .rst_n       (rx_rst_n[2])
  );

  stk_reset_sync u_rx3_reset_sync (
    .clk         (rx_clk3),
    .rst_n_async (rx_rst_n3),
    .rst_n       (rx_rst_n[3])
  );

  stk_reset_sync u_tx_reset_sync (
    .clk         (tx_clk),
    .rst_n_async (tx_rst_n),
    .rst_n       (tx_rst_n_sync)
  );

  // ----------------------------------------------------------------------
  // Internal signals
  // ----------------------------------------------------------------------

  // Configuration
  logic [7:0] marker_interval;
  logic [6:0] link_credit;
  logic [7:0] loss_timeout;

  // Restart
  logic [7:0] epoch;
  logic       restarting;
  logic       accept;
  logic       accept_next;
  logic       open;
  logic       restart_clear;
  logic       restart_clear_next;
  logic       seq_clear_done;

  // Receive links
  logic [1:0]          link_fifo_in_reset;
  logic [1:0]          link_aligned;
  logic [1:0]          view_aligned;
  logic [1:0]          view_restarting;
  logic [1:0]          view_accept;
  logic [1:0][7:0]     view_epoch;
  logic [1:0]          crc_error;
  logic [1:0]          frame_valid;
  logic [1:0]          frame_is_cell;
  logic [1:0][7:0]     frame_consumed;
  logic [1:0][5:0]     frame_token_stream;
  logic [1:0][4:0]     frame_token_freed;
  logic [1:0]          frame_accept;
  logic [1:0]          frame_pos_present;
  logic [1:0][5:0]     frame_pos_stream;
  logic [1:0][20:0]    frame_pos_next;
  logic [1:0][575:0]   frame_cell;
  logic [1:0][7:0]     own_consumed;

  // Link glue
  logic [1:0] view_current;
  logic [1:0] in_service;
  logic [1:0] token_valid;
  logic [1:0] cell_valid;
  logic [1:0] pos_valid;
  logic [1:0] tx_fifo_in_reset;

  // Tokens from the receive core to the framers
  logic [1:0][5:0] tok_stream;
  logic [1:0][4:0] tok_freed;
  logic [1:0] tok_take;

  // Stream counters and drop counts
  logic        counter_read;
  logic        counter_kind;
  logic [5:0]  counter_stream;
  logic        counter_done;
  logic [63:0] counter_value;
  logic [31:0] late_drops;
  logic [31:0] overrun_drops;
  logic [31:0] discards;

  // Register access
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [7:0]  access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  // ----------------------------------------------------------------------
  // Transmit path
  // ----------------------------------------------------------------------

  logic [3:0]       lane_tx_valid;
  logic [3:0][63:0] lane_tx_data;

  stk_tx #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_tx (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .cell_in_valid       (cell_in_valid),
    .cell_in_ready       (cell_in_ready),
    .cell_in_data        (cell_in_data),
    .open                (open),
    .restart_clear       (restart_clear),
    .seq_clear_done      (seq_clear_done),
    .restarting          (restarting),
    .epoch               (epoch),
    .accept              (accept),
    .rx_aligned          (link_aligned),
    .in_service          (in_service),
    .peer_consumed_valid (frame_valid),
    .peer_consumed       (frame_consumed),
    .token_valid         (token_valid),
    .token_stream        (frame_token_stream),
    .token_freed         (frame_token_freed),
    .own_consumed        (own_consumed),
    .tok_stream          (tok_stream),
    .tok_freed           (tok_freed),
    .tok_take            (tok_take),
    .fifo_in_reset       (tx_fifo_in_reset),
    .marker_interval     (marker_interval),
    .link_credit         (link_credit),
    .tx_clk              (tx_clk),
    .tx_rst_n            (tx_rst_n_sync),
    .lane_tx_valid       (lane_tx_valid),
    .lane_tx_data        (lane_tx_data)
  );

  assign lane0_tx_valid = lane_tx_valid[0];
  assign lane1_tx_valid = lane_tx_valid[1];
  assign lane2_tx_valid = lane_tx_valid[2];
  assign lane3_tx_valid = lane_tx_valid[3];
  assign lane0_tx_data  = lane_tx_data[0];
  assign lane1_tx_data  = lane_tx_data[1];
  assign lane2_tx_data  = lane_tx_data[2];
  assign lane3_tx_data  = lane_tx_data[3];

  // ----------------------------------------------------------------------
  // Receive links
  // ----------------------------------------------------------------------

  stk_rx_link #(
    .LINK (0)
  ) u_rx_link0 (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .rx_clk             ({rx_clk1, rx_clk0}),
    .rx_rst_n           (rx_rst_n[1:0]),
    .lane_rx_valid      ({lane1_rx_valid, lane0_rx_valid}),
    .lane_rx_data       ({lane1_rx_data, lane0_rx_data}),
    .marker_interval    (marker_interval),
    .tx_in_reset        (tx_fifo_in_reset[0]),
    .fifo_in_reset      (link_fifo_in_reset[0]),
    .aligned            (link_aligned[0]),
    .view_aligned       (view_aligned[0]),
    .view_restarting    (view_restarting[0]),
    .view_accept        (view_accept[0]),
    .view_epoch         (view_epoch[0]),
    .crc_error          (crc_error[0]),
    .frame_valid        (frame_valid[0]),
    .frame_is_cell      (frame_is_cell[0]),
    .frame_sent         (),
    .frame_consumed     (frame_consumed[0]),
    .frame_token_stream (frame_token_stream[0]),
    .frame_token_freed  (frame_token_freed[0]),
    .frame_accept       (frame_accept[0]),
    .frame_pos_present  (frame_pos_present[0]),
    .frame_pos_stream   (frame_pos_stream[0]),
    .frame_pos_next     (frame_pos_next[0]),
    .frame_cell         (frame_cell[0]),
    .consumed           (own_consumed[0])
  );

  stk_rx_link #(
    .LINK (1)
  ) u_rx_link1 (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .rx_clk             ({rx_clk3, rx_clk2}),
    .rx_rst_n           (rx_rst_n[3:2]),
    .lane_rx_valid      ({lane3_rx_valid, lane2_rx_valid}),
    .lane_rx_data       ({lane3_rx_data, lane2_rx_data}),
    .marker_interval    (marker_interval),
    .tx_in_reset        (tx_fifo_in_reset[1]),
    .fifo_in_reset      (link_fifo_in_reset[1]),
    .aligned            (link_aligned[1]),
    .view_aligned       (view_aligned[1]),
    .view_restarting    (view_restarting[1]),
    .view_accept        (view_accept[1]),
    .view_epoch         (view_epoch[1]),
    .crc_error          (crc_error[1]),
    .frame_valid        (frame_valid[1]),
    .frame_is_cell      (frame_is_cell[1]),
    .frame_sent         (),
    .frame_consumed     (frame_consumed[1]),
    .frame_token_stream (frame_token_stream[1]),
    .frame_token_freed  (frame_token_freed[1]),
    .frame_accept       (frame_accept[1]),
    .frame_pos_present  (frame_pos_present[1]),
    .frame_pos_stream   (frame_pos_stream[1]),
    .frame_pos_next     (frame_pos_next[1]),
    .frame_cell         (frame_cell[1]),
    .consumed           (own_consumed[1])
  );

  // ----------------------------------------------------------------------
  // Link glue
  // ----------------------------------------------------------------------

  // Records are trusted only from a frame that accepts, sent by a peer
  // whose view shows the own epoch and accept.
  for (genvar link = 0; link < 2; link++) begin : g_link
    assign view_current[link] = (view_epoch[link] == epoch) && view_accept[link];
    assign token_valid[link]  = frame_valid[link] && frame_accept[link] && view_current[link];
    assign pos_valid[link]    = frame_valid[link] && frame_accept[link] && frame_pos_present[link] && view_current[link];
    assign cell_valid[link]   = frame_valid[link] && frame_is_cell[link];
    assign in_service[link]   = link_aligned[link] && view_aligned[link] && view_current[link]
                                && open && !link_fifo_in_reset[link] && !tx_fifo_in_reset[link];
  end

  // ----------------------------------------------------------------------
  // Receive core
  // ----------------------------------------------------------------------

  stk_rx_core #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_rx_core (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .accept_next        (accept_next),
    .restart_clear_next (restart_clear_next),
    .cell_valid     (cell_valid),
    .cell_data      (frame_cell),
    .pos_valid      (pos_valid),
    .pos_stream     (frame_pos_stream),
    .pos_next       (frame_pos_next),
    .loss_timeout   (loss_timeout),
    .cell_out_valid (cell_out_valid),
    .cell_out_ready (cell_out_ready),
    .cell_out_data  (cell_out_data),
    .tok_take       (tok_take),
    .tok_stream     (tok_stream),
    .tok_freed      (tok_freed),
    .counter_read   (counter_read),
    .counter_kind   (counter_kind),
    .counter_stream (counter_stream),
    .counter_done   (counter_done),
    .counter_value  (counter_value),
    .late_drops     (late_drops),
    .overrun_drops  (overrun_drops),
    .discards       (discards)
  );

  // ----------------------------------------------------------------------
  // Restart
  // ----------------------------------------------------------------------

  stk_restart u_restart (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .aligned         (link_aligned),
    .view_aligned    (view_aligned),
    .view_restarting (view_restarting),
    .view_accept     (view_accept),
    .view_epoch      (view_epoch),
    .seq_clear_done  (seq_clear_done),
    .epoch           (epoch),
    .restarting      (restarting),
    .accept          (accept),
    .accept_next     (accept_next),
    .open            (open),
    .restart_clear   (restart_clear),
    .restart_clear_next (restart_clear_next)
  );

  // ----------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------

  // No register has a writable bit above bit 7.
  stk_reg_port u_reg_port (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata[7:0]),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  stk_reg_block #(
    .NUM_STREAMS (NUM_STREAMS)
  ) u_reg_block (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .marker_interval (marker_interval),
    .link_credit     (link_credit),
    .loss_timeout    (loss_timeout),
    .aligned         (link_aligned),
    .in_service      (in_service),
    .restarting      (restarting),
    .open            (open),
    .accept          (accept),
    .epoch           (epoch),
    .crc_error       (crc_error),
    .late_drops      (late_drops),
    .overrun_drops   (overrun_drops),
    .discards        (discards),
    .counter_read    (counter_read),
    .counter_kind    (counter_kind),
    .counter_stream  (counter_stream),
    .counter_done    (counter_done),
    .counter_value   (counter_value)
  );

  // ----------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------

  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
