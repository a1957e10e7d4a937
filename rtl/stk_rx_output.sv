// ----------------------------------------------------------------------
// stk_rx_output.sv   Receive skid buffer and output register
// ----------------------------------------------------------------------

module stk_rx_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [575:0] in_data,
  output logic         cell_out_valid,
  input  logic         cell_out_ready,
  output logic [575:0] cell_out_data,
  output logic         taken
);

  // Release credits keep the skid buffer from overflowing, so a cell
  // from the reorder buffer is always taken.
  logic [3:0][575:0] entry;
  logic [1:0]        read_pointer;
  logic [1:0]        write_pointer;
  logic [2:0]        count;
  logic              buffered;
  logic              output_free;
  logic              push;
  logic              pop;
  logic              output_load;
  logic              output_clk;

  assign buffered    = (count != 3'd0);
  assign output_free = !cell_out_valid || cell_out_ready;
  assign pop         = output_free && buffered;
  assign push        = in_valid && !(output_free && !buffered);
  assign output_load = output_free && (buffered || in_valid);
  assign taken       = cell_out_valid && cell_out_ready;

  // Skid entries
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic         entry_clk;
    logic [575:0] entry_data;

    stk_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (push && (write_pointer == 2'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= in_data;
    end

    assign entry[e] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      read_pointer  <= read_pointer + 2'(pop);
      write_pointer <= write_pointer + 2'(push);
      count         <= count + 3'(push) - 3'(pop);
    end
  end

  // Output register
  stk_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (output_load),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cell_out_data <= buffered ? entry[read_pointer] : in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_out_valid <= 1'b0;
    end else if (output_free) begin
      cell_out_valid <= buffered || in_valid;
    end
  end

endmodule
