// ----------------------------------------------------------------------
// stk_regfile_64x64.sv   Two-clock 64x64 register file wrapper
// ----------------------------------------------------------------------

module stk_regfile_64x64 #(
  parameter bit WRITE_GATE = 1'b1
) (
  input  logic        scan_en,
  input  logic        write_clk,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic gated_write_clk;
  logic gated_read_clk;

  // Each port's clock is gated by its own enable, in its own domain, and
  // stays open in scan shift. A port that writes on nearly every cycle
  // keeps a free clock, since a gate there would save nothing.
  if (WRITE_GATE) begin : g_write_gate
    stk_clock_gate u_write_gate (
      .clk     (write_clk),
      .enable  (write),
      .scan_en (scan_en),
      .gclk    (gated_write_clk)
    );
  end else begin : g_write_free
    assign gated_write_clk = write_clk;
  end

  stk_clock_gate u_read_gate (
    .clk     (read_clk),
    .enable  (read),
    .scan_en (scan_en),
    .gclk    (gated_read_clk)
  );

  // Read data are valid in the read_clk cycle after an enabled read.
  fakeregfile_64x64 u_macro (
    .wclk      (gated_write_clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (gated_read_clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
