{
  "top": "cordoba_chip",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/bin_counter.sv",
    "rtl/binner.sv",
    "rtl/booth_multiplier.sv",
    "rtl/calib.sv",
    "rtl/cfg_regs.sv",
    "rtl/coinc_window.sv",
    "rtl/cordoba_core.sv",
    "rtl/crc16.sv",
    "rtl/event_merge.sv",
    "rtl/exp_unit.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_rx.sv",
    "rtl/line_proc.sv",
    "rtl/mbist.sv",
    "rtl/mbist_collar.sv",
    "rtl/out_tx.sv",
    "rtl/prefix_adder.sv",
    "rtl/status_counter.sv",
    "rtl/tdi_accum.sv",
    "rtl/cordoba_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "lane_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cordoba_tb",
    "files": [
      "tb/cordoba_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=config",
      "+test=coinc",
      "+test=counters",
      "+test=boundary",
      "+test=trigger",
      "+test=resets +then=trigger_reset",
      "+test=bist +then=bist_clear",
      "+test=errors",
      "+test=resets +reset_step_ns=4.35 +lane_phase_ns=13.3 +lane_skew_ns=4.0 +then=lane_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cordoba_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cordoba_func.sdc"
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
