{
  "top": "ottawa_stk",
  "files": [
    "build/release_1_1/src/rtl/stk_pkg.sv",
    "build/release_1_1/src/rtl/stk_reg_block.sv",
    "build/release_1_1/src/rtl/stk_sync.sv",
    "build/release_1_1/src/rtl/stk_reg_port.sv",
    "build/release_1_1/src/rtl/stk_reset_sync.sv",
    "build/release_1_1/src/rtl/stk_restart.sv",
    "build/release_1_1/src/rtl/stk_clock_gate.sv",
    "build/release_1_1/src/rtl/stk_arrival_merge.sv",
    "build/release_1_1/src/rtl/stk_round_robin.sv",
    "build/release_1_1/src/rtl/stk_stream_entry.sv",
    "build/release_1_1/src/rtl/stk_token_rotation.sv",
    "build/release_1_1/src/rtl/stk_reseq.sv",
    "build/release_1_1/src/rtl/stk_ram_256x64.sv",
    "build/release_1_1/src/rtl/stk_rob_header.sv",
    "build/release_1_1/src/rtl/stk_ram_256x128.sv",
    "build/release_1_1/src/rtl/stk_rob_slice.sv",
    "build/release_1_1/src/rtl/stk_rob.sv",
    "build/release_1_1/src/rtl/stk_rx_output.sv",
    "build/release_1_1/src/rtl/stk_regfile_64x64.sv",
    "build/release_1_1/src/rtl/stk_stream_counters.sv",
    "build/release_1_1/src/rtl/stk_rx_core.sv",
    "build/release_1_1/src/rtl/stk_deskew.sv",
    "build/release_1_1/src/rtl/stk_elastic_buffer.sv",
    "build/release_1_1/src/rtl/stk_frame_check.sv",
    "build/release_1_1/src/rtl/stk_marker_view.sv",
    "build/release_1_1/src/rtl/stk_rx_link.sv",
    "build/release_1_1/src/rtl/stk_tx_crc.sv",
    "build/release_1_1/src/rtl/stk_framer.sv",
    "build/release_1_1/src/rtl/stk_lane_fifo.sv",
    "build/release_1_1/src/rtl/stk_sprayer.sv",
    "build/release_1_1/src/rtl/stk_ram_64x21.sv",
    "build/release_1_1/src/rtl/stk_stamper.sv",
    "build/release_1_1/src/rtl/stk_tx_input.sv",
    "build/release_1_1/src/rtl/stk_tx.sv",
    "build/release_1_1/src/rtl/ottawa_stk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "tx_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ottawa_stk_tb",
    "files": [
      "build/release_1_1/src/tb/stk_tb_ref_model.sv",
      "build/release_1_1/src/tb/stk_tb_peer.sv",
      "build/release_1_1/src/tb/ottawa_stk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=drain",
      "+test=loopback",
      "+test=skew",
      "+test=errors",
      "+test=single_stream",
      "+test=outready",
      "+test=resets",
      "+test=resets_all",
      "+test=reg_reset",
      "+test=restart",
      "+test=link_down"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/release_1_1/src/tb/stk_tb_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
