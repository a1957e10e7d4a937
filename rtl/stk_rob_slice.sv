// ----------------------------------------------------------------------
// stk_rob_slice.sv   One 128-bit payload slice of all four ROB banks
// ----------------------------------------------------------------------

module stk_rob_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_load,
  input  logic [127:0] write_data_in,
  input  logic         write_valid,
  input  logic [1:0]   write_bank,
  input  logic [7:0]   write_row,
  input  logic         read_valid,
  input  logic [1:0]   read_bank,
  input  logic [7:0]   read_row,
  output logic [127:0] read_data
);

  logic               write_clk;
  logic [127:0]       write_data;
  logic [3:0]         bank_write;
  logic [3:0]         bank_read;
  logic [3:0][127:0]  macro_data;
  logic [3:0]         capture_load;
  logic [3:0][127:0]  capture;
  logic [3:0]         select;

  // Write data register
  stk_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_load),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= write_data_in;
  end

  // Bank controls; a write wins over a read of the same bank
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         capture_clk;
    logic [127:0] capture_bank;

    assign bank_write[b] = write_valid && (write_bank == 2'(b));
    assign bank_read[b]  = read_valid && (read_bank == 2'(b)) && !bank_write[b];

    stk_ram_256x128 u_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (bank_write[b] || bank_read[b]),
      .write      (bank_write[b]),
      .address    (bank_write[b] ? write_row : read_row),
      .write_data (write_data),
      .read_data  (macro_data[b])
    );

    // Read capture
    stk_clock_gate u_capture_gate (
      .clk     (clk),
      .enable  (capture_load[b]),
      .scan_en (scan_en),
      .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_bank <= macro_data[b];
    end

    assign capture[b] = capture_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_load <= '0;
      select       <= '0;
    end else begin
      capture_load <= bank_read;
      select       <= capture_load;
    end
  end

  // Bank select
  always_comb begin
    read_data = '0;
    for (int b = 0; b < 4; b++) begin
      read_data = read_data | (select[b] ? capture[b] : 128'd0);
    end
  end

endmodule
