// ----------------------------------------------------------------------
// scan_tb.sv   Shift test through every scan chain of the netlist
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_tb;

  localparam int      CHAINS  = 21;
  localparam int      PATTERN = 256;
  localparam realtime PERIOD  = 10ns;

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  logic              clock = 0;
  logic              scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  ottawa_stk dut (
    .core_clk       (clock),
    .core_rst_n     (1'b1),
    .cell_in_valid  (1'b0),
    .cell_in_ready  (),
    .cell_in_data   ('0),
    .cell_out_valid (),
    .cell_out_ready (1'b0),
    .cell_out_data  (),
    .rx_clk0        (clock),
    .rx_clk1        (clock),
    .rx_clk2        (clock),
    .rx_clk3        (clock),
    .rx_rst_n0      (1'b1),
    .rx_rst_n1      (1'b1),
    .rx_rst_n2      (1'b1),
    .rx_rst_n3      (1'b1),
    .lane0_rx_valid (1'b0),
    .lane1_rx_valid (1'b0),
    .lane2_rx_valid (1'b0),
    .lane3_rx_valid (1'b0),
    .lane0_rx_data  ('0),
    .lane1_rx_data  ('0),
    .lane2_rx_data  ('0),
    .lane3_rx_data  ('0),
    .tx_clk         (clock),
    .tx_rst_n       (1'b1),
    .lane0_tx_valid (),
    .lane1_tx_valid (),
    .lane2_tx_valid (),
    .lane3_tx_valid (),
    .lane0_tx_data  (),
    .lane1_tx_data  (),
    .lane2_tx_data  (),
    .lane3_tx_data  (),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       ('0),
    .reg_wdata      ('0),
    .reg_ack        (),
    .reg_rdata      (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // All six clocks share one 100 MHz shift clock.
  always #(PERIOD / 2) clock = ~clock;

  // ----------------------------------------------------------------------
  // Chains
  // ----------------------------------------------------------------------

  // Lengths come from the chain list as +chainN=LENGTH. Every flop shifts
  // through QN, so a chain of odd length inverts what it carries.
  int length [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "scan: no length for chain %0d", chain);
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
  end

  // ----------------------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------------------

  // A random bit goes into each chain at every falling edge, and each
  // output is compared at the falling edge once its chain is full.
  bit [CHAINS-1:0] sent [$];
  int wrong      [CHAINS];
  int compared   [CHAINS];
  int first_miss [CHAINS];

  initial begin
    int cycles;
    int failures;

    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong[chain]      = 0;
      compared[chain]   = 0;
      first_miss[chain] = -1;
    end
    #1;
    cycles = longest + PATTERN;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent_at;
        logic expected;
        sent_at = cycle - length[chain];
        if (sent_at >= 0 && compared[chain] < PATTERN) begin
          expected = sent[sent_at][chain] ^ length[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_miss[chain] < 0)
              first_miss[chain] = sent_at;
          end
        end
      end
      sent.push_back(CHAINS'($urandom));
      scan_in = sent[cycle];
    end

    $display("scan shift, %0d bits through each chain", PATTERN);
    $display("  chain  length  inverts  compared  wrong  first wrong bit");
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("  %5d  %6d  %7s  %8d  %5d  %s", chain, length[chain], length[chain][0] ? "yes" : "no",
               compared[chain], wrong[chain], first_miss[chain] < 0 ? "-" : $sformatf("%0d", first_miss[chain]));
      if (wrong[chain] != 0 || compared[chain] != PATTERN)
        failures++;
    end
    if (failures != 0)
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
