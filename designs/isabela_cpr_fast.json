{
  "top": "isabela_cpr",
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
    "build/sources_1.3/rtl/cpr_tile.sv",
    "build/sources_1.3/rtl/cpr_sync.sv",
    "build/sources_1.3/rtl/cpr_reset_sync.sv",
    "build/sources_1.3/rtl/cpr_apb_regs.sv",
    "build/sources_1.3/rtl/cpr_config_cdc.sv",
    "build/sources_1.3/rtl/cpr_status_cdc.sv",
    "build/sources_1.3/rtl/cpr_reset_sequencer.sv",
    "build/sources_1.3/rtl/cpr_acceptance.sv",
    "build/sources_1.3/rtl/cpr_announce.sv",
    "build/sources_1.3/rtl/cpr_statistics.sv",
    "build/sources_1.3/rtl/cpr_snr.sv",
    "build/sources_1.3/rtl/cpr_control.sv",
    "build/sources_1.3/rtl/isabela_cpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 0.888,
      "target_ns": 0.888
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
      "build/sources_1.3/model/cpr_model_pkg.sv",
      "build/sources_1.3/model/cpr_tile_model.sv",
      "build/sources_1.3/model/cpr_control_model.sv",
      "build/sources_1.3/model/isabela_cpr_model.sv",
      "build/sources_1.3/tb/isabela_cpr_tb.sv"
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
      "+test=snr_edges +seed=8",
      "+test=hyst_dither,hyst_order,hyst_limits +seed=9",
      "+test=hyst_change,hyst_manual,hyst_sparse +seed=13",
      "+test=hyst_reset_dsp,hyst_reset_apb +seed=15",
      "+test=engine_start,increment_sum,reset_edge,snr_turned,snr_spin +seed=17"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/sources_1.3/model/isabela_cpr_model.sv",
  "macros": [
    "cpr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/isabela_cpr/settings.tcl",
    "sdc": [
      "constraints/isabela_cpr_fast.func.sdc"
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
