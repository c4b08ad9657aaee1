{
  "top": "tsc_top",
  "files": [
    "build/eco/src/rtl/tsc_sram_512x32.sv",
    "build/eco/src/rtl/tsc_clock_gate.sv",
    "build/eco/src/rtl/tsc_sync.sv",
    "build/eco/src/rtl/tsc_reset_sync.sv",
    "build/eco/src/rtl/tsc_rx_input.sv",
    "build/eco/src/rtl/tsc_rx_mixer.sv",
    "build/eco/src/rtl/tsc_rx_integrator.sv",
    "build/eco/src/rtl/tsc_rx_magnitude.sv",
    "build/eco/src/rtl/tsc_rx_node_update.sv",
    "build/eco/src/rtl/tsc_rx.sv",
    "build/eco/src/rtl/tsc_sine_table.sv",
    "build/eco/src/rtl/tsc_nco.sv",
    "build/eco/src/rtl/tsc_tx_drive.sv",
    "build/eco/src/rtl/tsc_ref_bcast.sv",
    "build/eco/src/rtl/tsc_sequencer.sv",
    "build/eco/src/rtl/tsc_frame_asm.sv",
    "build/eco/src/rtl/tsc_dma.sv",
    "build/eco/src/rtl/tsc_apb_regs.sv",
    "build/eco/src/rtl/tsc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "tsc_tb",
    "files": [
      "build/eco/src/tb/tsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=resets +pclk_phase_ns=11.7 +cases=build/eco/src/tests/cases",
      "+test=apb +pclk_phase_ns=7.9 +cases=build/eco/src/tests/cases",
      "+test=long +cases=build/eco/src/tests/cases",
      "+test=sync +cases=build/eco/src/tests/cases",
      "+test=overrun +pclk_phase_ns=16.1 +cases=build/eco/src/tests/cases",
      "+test=config +pclk_phase_ns=0.4 +cases=build/eco/src/tests/cases",
      "+test=frames +cases=build/eco/src/tests/cases",
      "+test=node_limits +cases=build/eco/src/tests/cases",
      "+test=settle +cases=build/eco/src/tests/cases",
      "+test=bank_edge +cases=build/eco/src/tests/cases",
      "+test=irq +pclk_phase_ns=12.5 +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/tsc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "tsc_rx"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tsc_top/config.mk",
    "sdc": [
      "constraints/tsc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles_per_step_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
