// ----------------------------------------------------------------------
// stk_rob.sv   Reorder buffer, four banks in five slices
// ----------------------------------------------------------------------

module stk_rob (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_load,
  input  logic [575:0] write_data,
  input  logic         write_valid,
  input  logic [1:0]   write_bank,
  input  logic [7:0]   write_row,
  input  logic         read_valid,
  input  logic [1:0]   read_bank,
  input  logic [7:0]   read_row,
  output logic         out_valid,
  output logic [575:0] out_data
);

  logic read_captured;

  // Payload slices
  for (genvar k = 0; k < 4; k++) begin : g_slice
    stk_rob_slice u_slice (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write_load    (write_load),
      .write_data_in (write_data[128*k +: 128]),
      .write_valid   (write_valid),
      .write_bank    (write_bank),
      .write_row     (write_row),
      .read_valid    (read_valid),
      .read_bank     (read_bank),
      .read_row      (read_row),
      .read_data     (out_data[128*k +: 128])
    );
  end

  // Headers
  stk_rob_header u_header (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_load    (write_load),
    .write_data_in (write_data[575:512]),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_row     (write_row),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_row      (read_row),
    .read_data     (out_data[575:512])
  );

  // Read data leave two cycles after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_captured <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      read_captured <= read_valid;
      out_valid     <= read_captured;
    end
  end

endmodule
