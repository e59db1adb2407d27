{
  "top": "eureka_demod",
  "files": [
    "rtl/eureka_pkg.sv",
    "rtl/zb_pattern_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/async_fifo.sv",
    "rtl/pm_sram.sv",
    "rtl/dec_sram.sv",
    "rtl/clock_controller.sv",
    "rtl/smp_capture.sv",
    "rtl/discriminator.sv",
    "rtl/ble_acquire.sv",
    "rtl/zb_correlator.sv",
    "rtl/fe_to_trl.sv",
    "rtl/slot_manager.sv",
    "rtl/pulse_table.sv",
    "rtl/branch_metrics.sv",
    "rtl/acs_unit.sv",
    "rtl/acs_array.sv",
    "rtl/traceback_engine.sv",
    "rtl/traceback.sv",
    "rtl/packet_tracker.sv",
    "rtl/trl_to_host.sv",
    "rtl/event_counter.sv",
    "rtl/cfg_shadow.sv",
    "rtl/counter_snapshot.sv",
    "rtl/ahb_regs.sv",
    "rtl/eureka_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_trl",
      "period_ns": 6.944,
      "target_ns": 6.944
    },
    {
      "port": "clk_fe",
      "period_ns": 5.208,
      "target_ns": 5.208
    },
    {
      "port": "clk_smp",
      "period_ns": 20.833,
      "target_ns": 20.833
    },
    {
      "port": "hclk",
      "period_ns": 15.625,
      "target_ns": 15.625
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "trl_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eureka_demod_tb",
    "files": [
      "tb/eureka_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stress",
      "+test=offset",
      "+test=replay",
      "+test=thresholds",
      "+test=backpressure",
      "+test=reset_each",
      "+test=reset_all",
      "+test=clear",
      "+test=test_modes",
      "+test=acquisition",
      "+test=noise"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/eureka_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles_per_bit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
