{
  "top": "acq_engine",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/group_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_track.sv",
    "rtl/async_fifo.sv",
    "rtl/track_memory.sv",
    "rtl/track_coefficients.sv",
    "rtl/lane_horner.sv",
    "rtl/lane_correlator.sv",
    "rtl/lane.sv",
    "rtl/group_pattern.sv",
    "rtl/group_results.sv",
    "rtl/group_control.sv",
    "rtl/march_engine.sv",
    "rtl/acq_group.sv",
    "rtl/crossing_guard.sv",
    "rtl/packet_parser.sv",
    "rtl/config_registers.sv",
    "rtl/status_registers.sv",
    "rtl/register_readback.sv",
    "rtl/tap_controller.sv",
    "rtl/bist_sequencer.sv",
    "rtl/score_table.sv",
    "rtl/score_unit.sv",
    "rtl/rate_fit.sv",
    "rtl/cordic.sv",
    "rtl/phase_advance.sv",
    "rtl/load_unit.sv",
    "rtl/acq_sequencer.sv",
    "rtl/acq_control.sv",
    "rtl/acq_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "clk_pkt",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_tap",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pkt_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tap_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_engine_tb",
    "files": [
      "model/acq_model_pkg.sv",
      "tb/acq_stimulus_pkg.sv",
      "tb/acq_record_pkg.sv",
      "tb/acq_bench_if.sv",
      "tb/acq_link_pkg.sv",
      "tb/acq_tap_pkg.sv",
      "tb/acq_bench_pkg.sv",
      "tb/acq_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=config",
      "+test=sync",
      "+test=edges",
      "+test=bist",
      "+test=registers",
      "+test=bist_fault +sram_stuck=u_group2*g_track[1] +sram_stuck_bit=9",
      "+test=tail_resync",
      "+test=uncommitted"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acq_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "acq_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/acq_engine/config.mk",
    "sdc": [
      "constraints/acq_engine.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
