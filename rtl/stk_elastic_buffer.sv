// ----------------------------------------------------------------------
// stk_elastic_buffer.sv   Lane elastic buffer, rx_clk into core_clk
// ----------------------------------------------------------------------

module stk_elastic_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        lane_valid,
  input  logic [63:0] lane_data,
  output logic        in_reset,
  output logic        ready,
  input  logic        read,
  input  logic        flush,
  input  logic        drop,
  output logic        word_valid,
  output logic [63:0] word,
  output logic [6:0]  fill
);

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  // Write side
  logic        input_valid;
  logic [63:0] input_data;
  logic        core_rst_seen_n;
  logic        write_rst_n;
  logic [6:0]  write_binary;
  logic [6:0]  write_binary_next;
  logic [6:0]  write_gray_q;
  logic [6:0]  read_gray_seen;
  logic        full;
  logic        write;

  // Read side
  logic        lane_rst_seen_n;
  logic        read_rst_n;
  logic [6:0]  write_gray_seen;
  logic [6:0]  write_seen_binary;
  logic [6:0]  issue_binary;
  logic [6:0]  issue_binary_next;
  logic [6:0]  issue_gray;
  logic [6:0]  consume_binary;
  logic [6:0]  consume_binary_next;
  logic [6:0]  consume_target;
  logic [6:0]  free_binary;
  logic [6:0]  free_binary_next;
  logic [6:0]  read_gray_q;
  logic [6:0]  fill_next;
  logic        consume;
  logic        fetch_valid;
  logic        capture_valid;
  logic        capture_clk;
  logic [63:0] read_data;

  // ====================================================================
  // Write side, rx_clk
  // ====================================================================

  // Lane input register
  always_ff @(posedge rx_clk) begin
    input_valid <= lane_valid;
    input_data  <= lane_data;
  end

  // Core reset seen in rx_clk
  stk_sync u_core_reset_sync (
    .clk   (rx_clk),
    .clear (1'b0),
    .d     (rst_n),
    .q     (core_rst_seen_n)
  );

  assign write_rst_n = rx_rst_n && core_rst_seen_n;

  // Read pointer seen in rx_clk
  stk_sync #(.WIDTH(7)) u_read_gray_sync (
    .clk   (rx_clk),
    .clear (!write_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_seen)
  );

  // Write pointer
  assign full              = write_gray_q == {~read_gray_seen[6:5], read_gray_seen[4:0]};
  assign write             = input_valid && !full && write_rst_n;
  assign write_binary_next = write_binary + 7'd1;

  always_ff @(posedge rx_clk) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray_q <= '0;
    end else if (write) begin
      write_binary <= write_binary_next;
      write_gray_q <= to_gray(write_binary_next);
    end
  end

  // ====================================================================
  // Storage
  // ====================================================================

  stk_regfile_64x64 #(
    .WRITE_GATE (1'b0)
  ) u_buffer (
    .scan_en       (scan_en),
    .write_clk     (rx_clk),
    .write         (write),
    .write_address (write_binary[5:0]),
    .write_data    (input_data),
    .read_clk      (clk),
    .read          (read),
    .read_address  (issue_binary[5:0]),
    .read_data     (read_data)
  );

  // ====================================================================
  // Read side, core_clk
  // ====================================================================


  // Lane reset seen in core_clk
  stk_sync u_lane_reset_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (rx_rst_n),
    .q     (lane_rst_seen_n)
  );

  // The read side is reset from a register that joins its own copy of
  // the core reset with the lane reset, both one cycle late. The
  // crossing takes the core reset synchronizer output itself.
  always_ff @(posedge clk) begin
    read_rst_n <= rst_n && lane_rst_seen_n;
  end

  assign in_reset   = !read_rst_n;

  // Write pointer seen in core_clk
  stk_sync #(.WIDTH(7)) u_write_gray_sync (
    .clk   (clk),
    .clear (!read_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_seen)
  );

  // Issue and consume pointers
  assign ready               = read_rst_n && issue_gray != write_gray_seen;
  assign consume             = capture_valid && !flush && !drop;
  assign issue_binary_next   = issue_binary + 7'd1;
  assign consume_binary_next = consume_binary + 7'd1;

  // A flush drops the reads in flight and issues again from the word after
  // the last one consumed, so the deskew can stop a lane on a marker that
  // it sees three cycles after the read. A drop discards every word seen
  // written, so a lane that held its marker restarts at the newest word.
  always_ff @(posedge clk) begin
    if (!read_rst_n) begin
      issue_binary <= '0;
      issue_gray   <= '0;
    end else if (drop) begin
      issue_binary <= write_seen_binary;
      issue_gray   <= write_gray_seen;
    end else if (flush) begin
      issue_binary <= consume_binary;
      issue_gray   <= to_gray(consume_binary);
    end else if (read) begin
      issue_binary <= issue_binary_next;
      issue_gray   <= to_gray(issue_binary_next);
    end
  end

  always_comb begin
    if (drop)
      consume_target = write_seen_binary;
    else if (consume)
      consume_target = consume_binary_next;
    else
      consume_target = consume_binary;
  end

  // The pointer sent to the write side follows the consume pointer one
  // step per cycle, so that it stays a Gray count across a drop. It then
  // lags by up to the words dropped, which only makes the full test early.
  assign free_binary_next = (free_binary != consume_target) ? free_binary + 7'd1 : free_binary;

  always_ff @(posedge clk) begin
    if (!read_rst_n) begin
      consume_binary <= '0;
      free_binary    <= '0;
      read_gray_q    <= '0;
    end else begin
      consume_binary <= consume_target;
      free_binary    <= free_binary_next;
      read_gray_q    <= to_gray(free_binary_next);
    end
  end

  // Read pipeline
  always_ff @(posedge clk) begin
    if (!read_rst_n) begin
      fetch_valid   <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      fetch_valid   <= read && !flush && !drop;
      capture_valid <= fetch_valid && !flush && !drop;
    end
  end

  stk_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (fetch_valid),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    word <= read_data;
  end

  assign word_valid = capture_valid;

  // Fill level for the lane hold
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      write_seen_binary[i] = ^(write_gray_seen >> i);
    end
  end

  assign fill_next = write_seen_binary - consume_binary;

  always_ff @(posedge clk) begin
    fill <= fill_next;
  end

endmodule
