{
  "top": "cpr_tile",
  "files": [
    "build/sources_1.3/rtl/cpr_clock_gate.sv",
    "build/sources_1.3/rtl/cpr_sample_cordic.sv",
    "build/sources_1.3/rtl/cpr_sample_power.sv",
    "build/sources_1.3/rtl/cpr_unit_vector.sv",
    "build/sources_1.3/rtl/cpr_block_sum.sv",
    "build/sources_1.3/rtl/cpr_window.sv",
    "build/sources_1.3/rtl/cpr_block_cordic.sv",
    "build/sources_1.3/rtl/cpr_slot_bus.sv",
    "build/sources_1.3/rtl/cpr_tile_timebase.sv",
    "build/sources_1.3/rtl/cpr_accept_pipe.sv",
    "build/sources_1.3/rtl/cpr_announce_rx.sv",
    "build/sources_1.3/rtl/cpr_exchange.sv",
    "build/sources_1.3/rtl/cpr_unwrap.sv",
    "build/sources_1.3/rtl/cpr_tile_stats.sv",
    "build/sources_1.3/rtl/cpr_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_in_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cpr_tile_tb",
    "files": [
      "build/sources_1.3/model/cpr_model_pkg.sv",
      "build/sources_1.3/model/cpr_tile_model.sv",
      "build/sources_1.3/model/cpr_control_model.sv",
      "build/sources_1.3/model/isabela_cpr_model.sv",
      "build/sources_1.3/tb/cpr_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+slot=0 +seed=11",
      "+slot=1 +seed=12",
      "+slot=2 +seed=13",
      "+slot=3 +seed=14",
      "+slot=14 +seed=25",
      "+slot=15 +seed=26",
      "+slot=7 +seed=18",
      "+slot=0 +seed=41 +solo",
      "+slot=1 +seed=42 +solo",
      "+slot=3 +seed=43 +solo",
      "+slot=10 +seed=45 +solo",
      "+slot=13 +seed=44 +solo +wrap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/sources_1.3/model/cpr_tile_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/cpr_tile/settings.tcl",
    "sdc": [
      "constraints/cpr_tile_fast.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Analysis of Phase Recovery Algorithms for DP-QPSK Optical Receivers"
    ]
  }
}
