{
  "top": "ottawa_stk",
  "files": [
    "rtl/stk_pkg.sv",
    "rtl/stk_reg_block.sv",
    "rtl/stk_sync.sv",
    "rtl/stk_reg_port.sv",
    "rtl/stk_reset_sync.sv",
    "rtl/stk_restart.sv",
    "rtl/stk_clock_gate.sv",
    "rtl/stk_arrival_merge.sv",
    "rtl/stk_round_robin.sv",
    "rtl/stk_stream_entry.sv",
    "rtl/stk_token_rotation.sv",
    "rtl/stk_reseq.sv",
    "rtl/stk_ram_256x64.sv",
    "rtl/stk_rob_header.sv",
    "rtl/stk_ram_256x128.sv",
    "rtl/stk_rob_slice.sv",
    "rtl/stk_rob.sv",
    "rtl/stk_rx_output.sv",
    "rtl/stk_regfile_64x64.sv",
    "rtl/stk_stream_counters.sv",
    "rtl/stk_rx_core.sv",
    "rtl/stk_deskew.sv",
    "rtl/stk_elastic_buffer.sv",
    "rtl/stk_frame_check.sv",
    "rtl/stk_marker_view.sv",
    "rtl/stk_rx_link.sv",
    "rtl/stk_tx_crc.sv",
    "rtl/stk_framer.sv",
    "rtl/stk_lane_fifo.sv",
    "rtl/stk_sprayer.sv",
    "rtl/stk_ram_64x21.sv",
    "rtl/stk_stamper.sv",
    "rtl/stk_tx_input.sv",
    "rtl/stk_tx.sv",
    "rtl/ottawa_stk.sv"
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
      "tb/stk_tb_ref_model.sv",
      "tb/stk_tb_peer.sv",
      "tb/ottawa_stk_tb.sv"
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
  "model": "tb/stk_tb_ref_model.sv",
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