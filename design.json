{
  "top": "xcdr",
  "files": [
    "rtl/xcdr_pkg.sv",
    "rtl/xcdr.sv",
    "rtl/xcdr_clock_gate.sv",
    "rtl/xcdr_decoder_8b10b.sv",
    "rtl/xcdr_ebuf_read.sv",
    "rtl/xcdr_ebuf_write.sv",
    "rtl/xcdr_fc8_decode.sv",
    "rtl/xcdr_lane_merge.sv",
    "rtl/xcdr_lane_rx.sv",
    "rtl/xcdr_map_buffer.sv",
    "rtl/xcdr_mgmt.sv",
    "rtl/xcdr_ram_2clk_128x64.sv",
    "rtl/xcdr_ram_sp_256x128.sv",
    "rtl/xcdr_rate_ctrl.sv",
    "rtl/xcdr_reset_sync.sv",
    "rtl/xcdr_sync.sv",
    "rtl/xcdr_transcode.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "rx_clk0",
      "period_ns": 2.2816,
      "target_ns": 2.2816
    },
    {
      "port": "rx_clk1",
      "period_ns": 2.2816,
      "target_ns": 2.2816
    },
    {
      "port": "rx_clk2",
      "period_ns": 2.2816,
      "target_ns": 2.2816
    },
    {
      "port": "rx_clk3",
      "period_ns": 2.2816,
      "target_ns": 2.2816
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
    }
  ],
  "bench": {
    "top": "xcdr_tb",
    "files": [
      "tb/xcdr_tb_pkg.sv",
      "tb/xcdr_tb.sv",
      "tb/xcdr_tb_clock.sv",
      "tb/xcdr_tb_lane_tx.sv",
      "tb/xcdr_tb_mapper.sv",
      "tb/xcdr_tb_mgmt.sv",
      "tb/xcdr_tb_word_tx.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=fc128_workload",
      "+test=single_lane",
      "+test=fc8",
      "+test=speed_change",
      "+test=lane_faults",
      "+test=resets +verilator+rand+reset+2",
      "+test=clock_stop",
      "+test=management",
      "+test=rate_adapt",
      "+test=mapper_pause",
      "+test=lane_overflow",
      "+test=insertion_stalls"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xcdr_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/xcdr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fc128_mblocks_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
