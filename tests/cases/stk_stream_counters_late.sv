// ----------------------------------------------------------------------
// stk_stream_counters_late.sv   Counter read result taken a cycle late
// ----------------------------------------------------------------------

module stk_stream_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        event_valid,
  input  logic        event_skip,
  input  logic [5:0]  event_stream,
  input  logic        counter_read,
  input  logic        counter_kind,
  input  logic [5:0]  counter_stream,
  output logic        counter_done,
  output logic [63:0] counter_value,
  output logic        busy
);

  // Kind 0 is the delivered count, kind 1 the skipped count
  logic        clearing;
  logic [5:0]  clear_address;

  logic        pending;
  logic        pending_kind;
  logic [5:0]  pending_stream;

  logic        issue_valid;
  logic        issue_count;
  logic        issue_kind;
  logic [5:0]  issue_stream;

  logic        fetch_valid;
  logic        fetch_count;
  logic        fetch_kind;
  logic [5:0]  fetch_stream;
  logic [1:0][63:0] read_data;
  logic [1:0][63:0] capture;
  logic        fetch_near;
  logic        fetch_far;

  logic        apply_valid;
  logic        apply_count;
  logic        apply_kind;
  logic [5:0]  apply_stream;
  logic        apply_near;
  logic        apply_far;
  logic        apply_write;
  logic [63:0] base;
  logic [63:0] updated;

  logic        last_valid;
  logic        last_kind;
  logic [5:0]  last_stream;
  logic [63:0] last_value;
  logic [63:0] prior_value;

  logic [1:0]  write;
  logic [5:0]  write_address;
  logic [63:0] write_data;

  // ----------------------------------------------------------------------
  // Clear after reset
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 6'd1;
      if (clear_address == 6'd63) begin
        clearing <= 1'b0;
      end
    end
  end

  assign busy = clearing;

  // ----------------------------------------------------------------------
  // Register read request
  // ----------------------------------------------------------------------

  // A register read takes the read port in a cycle without an event, so
  // it passes the same bypass as the updates before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (counter_read) begin
      pending <= 1'b1;
    end else if (!event_valid && !clearing) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (counter_read) begin
      pending_kind   <= counter_kind;
      pending_stream <= counter_stream;
    end
  end

  assign issue_valid  = event_valid || (pending && !clearing);
  assign issue_count  = event_valid;
  assign issue_kind   = event_valid ? event_skip : pending_kind;
  assign issue_stream = event_valid ? event_stream : pending_stream;

  // ----------------------------------------------------------------------
  // Register files
  // ----------------------------------------------------------------------

  assign write[0]      = clearing || (apply_write && !apply_kind);
  assign write[1]      = clearing || (apply_write && apply_kind);
  assign write_address = clearing ? clear_address : apply_stream;
  assign write_data    = clearing ? 64'd0 : updated;

  for (genvar k = 0; k < 2; k++) begin : g_kind
    stk_regfile_64x64 u_counts (
      .scan_en       (scan_en),
      .write_clk     (clk),
      .write         (write[k]),
      .write_address (write_address),
      .write_data    (write_data),
      .read_clk      (clk),
      .read          (issue_valid && (issue_kind == 1'(k))),
      .read_address  (issue_stream),
      .read_data     (read_data[k])
    );

    always_ff @(posedge clk) begin
      if (fetch_valid && (fetch_kind == 1'(k))) begin
        capture[k] <= read_data[k];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Read, capture, update
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      apply_valid <= 1'b0;
      last_valid  <= 1'b0;
    end else begin
      fetch_valid <= issue_valid;
      apply_valid <= fetch_valid;
      last_valid  <= apply_write;
    end
  end

  // Writes of the two cycles before an update are not in its read data
  assign fetch_near = apply_write && (apply_kind == fetch_kind) && (apply_stream == fetch_stream);
  assign fetch_far  = last_valid && (last_kind == fetch_kind) && (last_stream == fetch_stream);

  always_ff @(posedge clk) begin
    fetch_count  <= issue_count;
    fetch_kind   <= issue_kind;
    fetch_stream <= issue_stream;
    apply_count  <= fetch_count;
    apply_kind   <= fetch_kind;
    apply_stream <= fetch_stream;
    apply_near   <= fetch_near;
    apply_far    <= fetch_far;
  end

  assign apply_write = apply_valid && apply_count;

  always_comb begin
    if (apply_near) begin
      base = last_value;
    end else if (apply_far) begin
      base = prior_value;
    end else begin
      base = capture[apply_kind];
    end
  end

  assign updated = base + 64'd1;

  always_ff @(posedge clk) begin
    last_kind   <= apply_kind;
    last_stream <= apply_stream;
    last_value  <= updated;
    prior_value <= last_value;
  end

  // ----------------------------------------------------------------------
  // Register read result
  // ----------------------------------------------------------------------

  // The result stage samples the register file in the apply cycle, one
  // cycle after its read data are valid, and the done flag waits for it.
  logic        result_valid;
  logic [63:0] result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      counter_done <= 1'b0;
    end else begin
      result_valid <= apply_valid && !apply_count;
      counter_done <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (apply_valid && !apply_count) begin
      if (apply_near) begin
        result <= last_value;
      end else if (apply_far) begin
        result <= prior_value;
      end else begin
        result <= read_data[apply_kind];
      end
    end
    if (result_valid) begin
      counter_value <= result;
    end
  end

endmodule
