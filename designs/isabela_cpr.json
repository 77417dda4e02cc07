{
  "top": "isabela_cpr",
  "files": [
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_sample_cordic.sv",
    "rtl/cpr_sample_power.sv",
    "rtl/cpr_unit_vector.sv",
    "rtl/cpr_block_sum.sv",
    "rtl/cpr_window.sv",
    "rtl/cpr_block_cordic.sv",
    "rtl/cpr_slot_bus.sv",
    "rtl/cpr_tile_timebase.sv",
    "rtl/cpr_accept_pipe.sv",
    "rtl/cpr_announce_rx.sv",
    "rtl/cpr_exchange.sv",
    "rtl/cpr_unwrap.sv",
    "rtl/cpr_tile_stats.sv",
    "rtl/cpr_tile.sv",
    "rtl/cpr_sync.sv",
    "rtl/cpr_reset_sync.sv",
    "rtl/cpr_apb_regs.sv",
    "rtl/cpr_config_cdc.sv",
    "rtl/cpr_status_cdc.sv",
    "rtl/cpr_reset_sequencer.sv",
    "rtl/cpr_acceptance.sv",
    "rtl/cpr_announce.sv",
    "rtl/cpr_statistics.sv",
    "rtl/cpr_snr.sv",
    "rtl/cpr_control.sv",
    "rtl/isabela_cpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_dsp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "isabela_cpr_tb",
    "files": [
      "model/cpr_model_pkg.sv",
      "model/cpr_tile_model.sv",
      "model/cpr_control_model.sv",
      "model/isabela_cpr_model.sv",
      "tb/isabela_cpr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_dsp +seed=2",
      "+test=reset_apb +seed=3",
      "+test=gaps +seed=4",
      "+test=class_switch +seed=5",
      "+test=crossings +seed=6",
      "+test=apb_map +seed=7",
      "+test=snr_edges +seed=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/isabela_cpr_model.sv",
  "macros": [
    "cpr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/isabela_cpr/settings.tcl",
    "sdc": [
      "constraints/isabela_cpr.func.sdc"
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
