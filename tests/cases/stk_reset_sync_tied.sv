// ----------------------------------------------------------------------
// stk_reset_sync_tied.sv   Reset synchronizer whose output never asserts
// ----------------------------------------------------------------------

module stk_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  assign rst_n = 1'b1;

endmodule
