{
  "top": "palatka",
  "files": [
    "rtl/palatka_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_stage.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/buffer_rf_64x64.sv",
    "rtl/table_ram_256x32.sv",
    "rtl/table_ram_256x64.sv",
    "rtl/table_ram_128x64.sv",
    "rtl/llr_rf_128x64.sv",
    "rtl/ring_node.sv",
    "rtl/dematch_regs.sv",
    "rtl/amp_buf.sv",
    "rtl/bottom_lane.sv",
    "rtl/seq_store.sv",
    "rtl/rank_store.sv",
    "rtl/mid_walk.sv",
    "rtl/top_walk.sv",
    "rtl/packer.sv",
    "rtl/dematch.sv",
    "rtl/demap_slice.sv",
    "rtl/demap.sv",
    "rtl/deint.sv",
    "rtl/dealer.sv",
    "rtl/merge.sv",
    "rtl/top_regs.sv",
    "rtl/test_ctrl.sv",
    "rtl/palatka.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk0",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk1",
      "period_ns": null,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk2",
      "period_ns": null,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk3",
      "period_ns": null,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk4",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "palatka_tb",
    "files": [
      "tb/palatka_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_access",
      "+test=ring_access",
      "+test=errors",
      "+test=deinterleave",
      "+test=idle_table",
      "+test=single_partition",
      "+test=gaps +seed=1",
      "+test=long_payload",
      "+test=saturate"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/palatka_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_128x64",
    "dematch"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/palatka/settings.tcl",
    "sdc": [
      "constraints/palatka/flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
