{
  "top": "eureka_demod",
  "files": [
    "build/eco/src/rtl/eureka_pkg.sv",
    "build/eco/src/rtl/zb_pattern_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/sync_bit.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/async_fifo.sv",
    "build/eco/src/rtl/pm_sram.sv",
    "build/eco/src/rtl/dec_sram.sv",
    "build/eco/src/rtl/clock_controller.sv",
    "build/eco/src/rtl/smp_capture.sv",
    "build/eco/src/rtl/discriminator.sv",
    "build/eco/src/rtl/ble_acquire.sv",
    "build/eco/src/rtl/zb_correlator.sv",
    "build/eco/src/rtl/fe_to_trl.sv",
    "build/eco/src/rtl/slot_manager.sv",
    "build/eco/src/rtl/pulse_table.sv",
    "build/eco/src/rtl/branch_metrics.sv",
    "build/eco/src/rtl/acs_unit.sv",
    "build/eco/src/rtl/acs_array.sv",
    "build/eco/src/rtl/traceback_engine.sv",
    "build/eco/src/rtl/traceback.sv",
    "build/eco/src/rtl/packet_tracker.sv",
    "build/eco/src/rtl/trl_to_host.sv",
    "build/eco/src/rtl/event_counter.sv",
    "build/eco/src/rtl/cfg_shadow.sv",
    "build/eco/src/rtl/counter_snapshot.sv",
    "build/eco/src/rtl/ahb_regs.sv",
    "build/eco/src/rtl/eureka_demod.sv"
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
      "build/eco/src/tb/eureka_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stress",
      "+test=saturate",
      "+test=replay",
      "+test=thresholds",
      "+test=backpressure",
      "+test=reset_each",
      "+test=reset_all",
      "+test=regs",
      "+test=clear",
      "+test=capture",
      "+test=fifo_full"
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
