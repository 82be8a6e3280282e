{
  "top": "dpc_top",
  "files": [
    "build/dpc_top_eco2/src/rtl/dpc_pkg.sv",
    "build/dpc_top_eco2/src/rtl/dpc_clock_gate.sv",
    "build/dpc_top_eco2/src/rtl/dpc_clock_mux.sv",
    "build/dpc_top_eco2/src/rtl/dpc_reset_sync.sv",
    "build/dpc_top_eco2/src/rtl/dpc_sync.sv",
    "build/dpc_top_eco2/src/rtl/dpc_sync_norst.sv",
    "build/dpc_top_eco2/src/rtl/dpc_tile_booth.sv",
    "build/dpc_top_eco2/src/rtl/dpc_tile_product.sv",
    "build/dpc_top_eco2/src/rtl/dpc_tile_update.sv",
    "build/dpc_top_eco2/src/rtl/dpc_tile_halo.sv",
    "build/dpc_top_eco2/src/rtl/dpc_tile_lane.sv",
    "build/dpc_top_eco2/src/rtl/dpc_tile_linebuf.sv",
    "build/dpc_top_eco2/src/rtl/dpc_tile_write.sv",
    "build/dpc_top_eco2/src/rtl/dpc_tile.sv",
    "build/dpc_top_eco2/src/rtl/dpc_apb.sv",
    "build/dpc_top_eco2/src/rtl/dpc_seq_counter.sv",
    "build/dpc_top_eco2/src/rtl/dpc_seq.sv",
    "build/dpc_top_eco2/src/rtl/dpc_input.sv",
    "build/dpc_top_eco2/src/rtl/dpc_output.sv",
    "build/dpc_top_eco2/src/rtl/dpc_spine_bcast.sv",
    "build/dpc_top_eco2/src/rtl/dpc_spine_control.sv",
    "build/dpc_top_eco2/src/rtl/dpc_spine_refill.sv",
    "build/dpc_top_eco2/src/rtl/dpc_spine_east.sv",
    "build/dpc_top_eco2/src/rtl/dpc_bank.sv",
    "build/dpc_top_eco2/src/rtl/dpc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpc_tb",
    "files": [
      "build/dpc_top_eco2/src/tb/dpc_model_pkg.sv",
      "build/dpc_top_eco2/src/tb/dpc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=stalls +seed=1",
      "+test=passes +seed=2",
      "+test=bands",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_sweep",
      "+test=done_sweep",
      "+test=power_up +seed=4 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=random_reset +seed=3 +verilator+rand+reset+2"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20
  },
  "spec": "doc/spec.rst",
  "model": "build/dpc_top_eco2/src/tb/dpc_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "dpc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/dpc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
