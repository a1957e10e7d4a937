// ----------------------------------------------------------------------
// stk_arrival_merge.sv   Merge of both links' cells, one per cycle
// ----------------------------------------------------------------------

module stk_arrival_merge
  import stk_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 accept_next,
  input  logic                 restart_clear_next,
  input  logic [1:0]           cell_valid,
  input  logic [1:0][575:0]    cell_data,
  output logic [5:0]           next_stream,
  output logic                 read_valid,
  output logic [5:0]           read_stream,
  output logic                 head_valid,
  output logic [5:0]           head_stream,
  output logic [20:0]          head_sequence,
  output logic                 check_valid,
  output logic [575:0]         check_cell,
  output logic [2:0]           discarded
);

  // Each link delivers at most one cell per frame, five cycles or more
  // apart, so a link 1 cell held over one cycle never meets a new one.
  logic         accepting;
  logic         restart_clear;
  logic         hold_valid;
  logic         next_valid;
  logic [575:0] next_cell;
  logic [575:0] hold_cell;
  logic [575:0] read_cell;
  logic [575:0] head_cell;
  logic [1:0]   take;
  logic         hold_load;
  logic         hold_clk;
  logic         read_clk;
  logic         head_clk;
  logic         check_clk;

  // Own copies of the accept flag and the clear pulse
  always_ff @(posedge clk) begin
    accepting     <= accept_next;
    restart_clear <= restart_clear_next;
  end

  assign take[0] = cell_valid[0] && accepting && !restart_clear;
  assign take[1] = cell_valid[1] && accepting && !restart_clear;

  // Oldest first: the held cell, then link 0, then link 1
  assign next_valid = hold_valid || take[0] || take[1];

  always_comb begin
    if (hold_valid) begin
      next_cell = hold_cell;
    end else if (cell_valid[0]) begin
      next_cell = cell_data[0];
    end else begin
      next_cell = cell_data[1];
    end
  end

  assign hold_load = take[0] && take[1];

  // Cells dropped here
  assign discarded = 3'(cell_valid[0] && !take[0])
                   + 3'(cell_valid[1] && !take[1])
                   + 3'(restart_clear && hold_valid)
                   + 3'(restart_clear && read_valid)
                   + 3'(restart_clear && head_valid)
                   + 3'(restart_clear && check_valid);

  assign next_stream = next_cell[STREAM_LSB +: STREAM_BITS];

  // Hold register for link 1
  stk_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (hold_load),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_cell <= cell_data[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_load;
    end
  end

  // Window read register
  // The stream table is read from a register, because the 64-way head
  // read cannot follow the merge select in the same cycle.
  stk_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (next_valid),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_cell <= next_cell;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= next_valid;
    end
  end

  assign read_stream = read_cell[STREAM_LSB +: STREAM_BITS];

  // Head register, second cycle of the window read
  stk_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (read_valid),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_cell <= read_cell;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= read_valid;
    end
  end

  assign head_stream   = head_cell[STREAM_LSB +: STREAM_BITS];
  assign head_sequence = head_cell[SEQUENCE_LSB +: SEQUENCE_BITS];

  // Window check register
  stk_clock_gate u_check_gate (
    .clk     (clk),
    .enable  (head_valid),
    .scan_en (scan_en),
    .gclk    (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_cell <= head_cell;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart_clear) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= head_valid;
    end
  end

endmodule
