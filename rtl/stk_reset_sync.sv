// ----------------------------------------------------------------------
// stk_reset_sync.sv   Reset input synchronizer, active low
// ----------------------------------------------------------------------

module stk_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  // The raw reset is sampled as data, so every register of the domain
  // can be a scan flop without an asynchronous reset pin.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
