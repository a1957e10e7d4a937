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
  localparam int CHUNKS = 9;

  logic [3:0][575:0] entry;
  logic [1:0]        read_pointer;
  logic [1:0]        write_pointer;
  logic [2:0]        count;
  logic [1:0]        read_pointer_next;
  logic [2:0]        count_next;
  logic [4:0]        select_next;
  logic [CHUNKS-1:0][4:0] select;
  logic              buffered;
  logic              output_free;
  logic              push;
  logic              pop;
  logic              output_load;

  assign buffered    = (count != 3'd0);
  assign output_free = !cell_out_valid || cell_out_ready;
  assign pop         = output_free && buffered;
  assign push        = in_valid && !(output_free && !buffered);
  assign output_load = output_free && (buffered || in_valid);
  assign taken       = cell_out_valid && cell_out_ready;

  // Skid entries
  // An entry is written with every input cell, so that its clock gate
  // does not wait for cell_out_ready; a cell that goes straight to the
  // output register is not counted and its entry stays free.
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic         entry_clk;
    logic [575:0] entry_data;

    stk_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (in_valid && (write_pointer == 2'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= in_data;
    end

    assign entry[e] = entry_data;
  end

  assign read_pointer_next = read_pointer + 2'(pop);
  assign count_next        = count + 3'(push) - 3'(pop);

  // Next select for either value of cell_out_ready, so that the late
  // port input only picks between them
  function automatic logic [4:0] select_after(logic ready);
    logic       free;
    logic       pop_if;
    logic       push_if;
    logic [1:0] pointer_if;
    logic [2:0] count_if;
    free       = !cell_out_valid || ready;
    pop_if     = free && buffered;
    push_if    = in_valid && !(free && !buffered);
    pointer_if = read_pointer + 2'(pop_if);
    count_if   = count + 3'(push_if) - 3'(pop_if);
    return (count_if == 3'd0) ? 5'b10000 : {1'b0, 4'(4'b0001 << pointer_if)};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      read_pointer  <= read_pointer_next;
      write_pointer <= write_pointer + 2'(push);
      count         <= count_next;
    end
  end

  // Output select, one-hot: bit 4 takes the input, bits 3:0 a skid entry.
  // It is registered from the next pointer and count, and kept once per
  // 64-bit chunk, to keep the select fanout off the output register path.
  assign select_next = cell_out_ready ? select_after(1'b1) : select_after(1'b0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= {CHUNKS{5'b10000}};
    end else begin
      select <= {CHUNKS{select_next}};
    end
  end

  // Output register
  // Each 64-bit chunk has its own clock gate. One gate for all 576
  // flops stood high in the tree, and its enable, which waits for
  // cell_out_ready, missed setup against the gate's early clock.
  for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk
    logic chunk_clk;

    stk_clock_gate u_output_gate (
      .clk     (clk),
      .enable  (output_load),
      .scan_en (scan_en),
      .gclk    (chunk_clk)
    );

    always_ff @(posedge chunk_clk) begin
      cell_out_data[64*c +: 64] <= ({64{select[c][0]}} & entry[0][64*c +: 64])
                                 | ({64{select[c][1]}} & entry[1][64*c +: 64])
                                 | ({64{select[c][2]}} & entry[2][64*c +: 64])
                                 | ({64{select[c][3]}} & entry[3][64*c +: 64])
                                 | ({64{select[c][4]}} & in_data[64*c +: 64]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_out_valid <= 1'b0;
    end else if (output_free) begin
      cell_out_valid <= buffered || in_valid;
    end
  end

endmodule
