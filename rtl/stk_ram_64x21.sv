// ----------------------------------------------------------------------
// stk_ram_64x21.sv   Single-port 64x21 SRAM wrapper
// ----------------------------------------------------------------------

module stk_ram_64x21 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [20:0] write_data,
  output logic [20:0] read_data
);

  logic gated_clk;

  // The macro takes clock power on every edge, enabled or not, so its
  // clock is gated by the access enable. The gate is open in scan shift.
  stk_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // Read data are valid in the cycle after an enabled access and
  // undefined after a cycle without one.
  fakeram7_64x21 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
