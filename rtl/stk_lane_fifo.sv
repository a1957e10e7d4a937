// ----------------------------------------------------------------------
// stk_lane_fifo.sv   Eight-word transmit lane FIFO, core to tx_clk
// ----------------------------------------------------------------------

module stk_lane_fifo (
  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [63:0] write_data,
  output logic [1:0]  room,
  output logic [1:0]  low,
  output logic        in_reset,
  // tx side
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic        lane_tx_valid,
  output logic [63:0] lane_tx_data
);

  // Below this many words, as the core side counts them, the framer must
  // write an idle frame: the count lags three core cycles behind the reads,
  // and a new word takes one core cycle and up to three tx_clk cycles to
  // reach the output.
  localparam logic [3:0] LOW_LEVEL = 4'd7;

  logic [63:0] storage [8];

  logic       core_rst_n;
  logic       tx_active;
  logic       core_active;
  logic       write_reset;
  logic       in_reset_q;
  logic       read_reset;

  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] write_gray_q;
  logic [3:0] read_gray_seen;
  logic [3:0] read_pointer_seen;
  logic [3:0] level_q;
  logic       write_accept;

  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] read_gray_q;
  logic [3:0] write_gray_seen;
  logic       word_present;
  logic       valid_q;
  logic [63:0] data_q;

  // ----------------------------------------------------------------------
  // Reset as one unit
  // ----------------------------------------------------------------------

  // The core side uses its own copy of the core reset, one cycle late,
  // while the crossing takes the synchronizer output itself.
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  stk_sync u_tx_reset_sync (
    .clk   (clk),
    .clear (!core_rst_n),
    .d     (tx_rst_n),
    .q     (tx_active)
  );

  stk_sync u_core_reset_sync (
    .clk   (tx_clk),
    .clear (!tx_rst_n),
    .d     (rst_n),
    .q     (core_active)
  );

  assign write_reset = !core_rst_n || !tx_active;
  assign read_reset  = !tx_rst_n || !core_active;
  // The framer and the service decision see the reset one cycle late from
  // a register. A word written meanwhile is discarded by write_reset.
  always_ff @(posedge clk) begin
    in_reset_q <= !rst_n || !tx_active;
  end

  assign in_reset    = in_reset_q;

  // ----------------------------------------------------------------------
  // Write side, core_clk
  // ----------------------------------------------------------------------

  assign write_accept       = write && !write_reset;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (write_accept)
      storage[write_pointer[2:0]] <= write_data;
  end

  stk_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk   (clk),
    .clear (write_reset),
    .d     (read_gray_q),
    .q     (read_gray_seen)
  );

  // Gray to binary
  assign read_pointer_seen[3] = read_gray_seen[3];
  assign read_pointer_seen[2] = read_pointer_seen[3] ^ read_gray_seen[2];
  assign read_pointer_seen[1] = read_pointer_seen[2] ^ read_gray_seen[1];
  assign read_pointer_seen[0] = read_pointer_seen[1] ^ read_gray_seen[0];

  always_ff @(posedge clk) begin
    if (write_reset) begin
      write_pointer <= '0;
      write_gray_q  <= '0;
      level_q       <= '0;
    end else begin
      if (write_accept) begin
        write_pointer <= write_pointer_next;
        write_gray_q  <= write_pointer_next ^ (write_pointer_next >> 1);
      end
      if (write_accept)
        level_q <= write_pointer_next - read_pointer_seen;
      else
        level_q <= write_pointer - read_pointer_seen;
    end
  end

  // Bit 1 of each flag allows for a word still held in the framer's
  // output register, which the framer selects.
  assign room[0] = level_q < 4'd8;
  assign room[1] = level_q < 4'd7;
  assign low[0]  = level_q < LOW_LEVEL;
  assign low[1]  = level_q < LOW_LEVEL - 4'd1;

  // ----------------------------------------------------------------------
  // Read side, tx_clk
  // ----------------------------------------------------------------------

  stk_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk   (tx_clk),
    .clear (read_reset),
    .d     (write_gray_q),
    .q     (write_gray_seen)
  );

  assign word_present      = write_gray_seen != read_gray_q;
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge tx_clk) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray_q  <= '0;
      valid_q      <= 1'b0;
    end else begin
      valid_q <= word_present;
      if (word_present) begin
        read_pointer <= read_pointer_next;
        read_gray_q  <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  always_ff @(posedge tx_clk) begin
    if (word_present)
      data_q <= storage[read_pointer[2:0]];
  end

  assign lane_tx_valid = valid_q;
  assign lane_tx_data  = data_q;

endmodule
