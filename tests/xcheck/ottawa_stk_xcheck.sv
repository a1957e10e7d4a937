// ----------------------------------------------------------------------
// ottawa_stk_xcheck.sv   No unknown control output after reset
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module ottawa_stk_xcheck;

  localparam realtime CORE_PERIOD = 0.678ns;
  localparam realtime LANE_PERIOD = 1.205ns;
  localparam realtime RESET_TIME  = 20ns;
  localparam realtime RUN_TIME    = 400ns;

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  logic        core_clk = 0;
  logic        tx_clk   = 0;
  logic [3:0]  rx_clk   = '0;
  logic        core_rst_n = 0;
  logic        tx_rst_n   = 0;
  logic [3:0]  rx_rst_n   = '0;

  wire         cell_in_ready;
  wire         cell_out_valid;
  wire         reg_ack;
  wire  [3:0]  lane_tx_valid;
  wire  [20:0] scan_out;

  ottawa_stk dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cell_in_valid  (1'b0),
    .cell_in_ready  (cell_in_ready),
    .cell_in_data   ('0),
    .cell_out_valid (cell_out_valid),
    .cell_out_ready (1'b1),
    .cell_out_data  (),
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .lane0_rx_valid (1'b0),
    .lane1_rx_valid (1'b0),
    .lane2_rx_valid (1'b0),
    .lane3_rx_valid (1'b0),
    .lane0_rx_data  ('0),
    .lane1_rx_data  ('0),
    .lane2_rx_data  ('0),
    .lane3_rx_data  ('0),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .lane0_tx_valid (lane_tx_valid[0]),
    .lane1_tx_valid (lane_tx_valid[1]),
    .lane2_tx_valid (lane_tx_valid[2]),
    .lane3_tx_valid (lane_tx_valid[3]),
    .lane0_tx_data  (),
    .lane1_tx_data  (),
    .lane2_tx_data  (),
    .lane3_tx_data  (),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       ('0),
    .reg_wdata      ('0),
    .reg_ack        (reg_ack),
    .reg_rdata      (),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  // The lane clocks start at different phases, as asynchronous clocks do.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #0.31ns;
    forever #(LANE_PERIOD / 2) tx_clk = ~tx_clk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(0.13ns * (lane + 1));
      forever #(LANE_PERIOD / 2) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // ----------------------------------------------------------------------
  // Reset and checks
  // ----------------------------------------------------------------------

  // Every reset is held for its minimum length, then released, and the
  // control outputs are sampled at every core_clk and tx_clk edge.
  int unknown [string];
  int samples;

  function automatic void sample(string name, logic [31:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        string key;
        key = (width > 1) ? $sformatf("%s[%0d]", name, bit_index) : name;
        unknown[key] = unknown.exists(key) ? unknown[key] + 1 : 1;
      end
    end
  endfunction

  function automatic void sample_all();
    sample("cell_in_ready",  cell_in_ready,  1);
    sample("cell_out_valid", cell_out_valid, 1);
    sample("reg_ack",        reg_ack,        1);
    for (int lane = 0; lane < 4; lane++)
      sample($sformatf("lane%0d_tx_valid", lane), lane_tx_valid[lane], 1);
    sample("scan_out", scan_out, 21);
    samples++;
  endfunction

  function automatic string pad(string name);
    string padded;
    padded = name;
    while (padded.len() < 20)
      padded = {padded, " "};
    return padded;
  endfunction

  bit checking = 0;

  always @(posedge core_clk) if (checking) sample_all();
  always @(posedge tx_clk)   if (checking) sample_all();

  initial begin
    samples = 0;
    #(RESET_TIME);
    core_rst_n = 1;
    tx_rst_n   = 1;
    rx_rst_n   = '1;
    checking   = 1;
    #(RUN_TIME);

    $display("four-state check, %0d samples after reset", samples);
    $display("  output                unknown samples");
    if (unknown.size() == 0)
      $display("  (none)");
    foreach (unknown[name])
      $display("  %s %8d", pad(name), unknown[name]);
    if (unknown.size() != 0)
      $error("XCHECK FAIL: %0d control output bits unknown after reset", unknown.size());
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
