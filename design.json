{
  "top": "ncm",
  "files": [
    "rtl/ncm_sync_bit.sv",
    "rtl/ncm_reset_sync.sv",
    "rtl/ncm_clock_gate.sv",
    "rtl/ncm_sram_512x32.sv",
    "rtl/ncm_sram_256x32.sv",
    "rtl/ncm_sram_1024x8.sv",
    "rtl/ncm_ahb.sv",
    "rtl/ncm_rxlev_fifo.sv",
    "rtl/ncm_rxlev_power.sv",
    "rtl/ncm_rxlev_dwell_enable.sv",
    "rtl/ncm_rxlev.sv",
    "rtl/ncm_capture.sv",
    "rtl/ncm_sync_cordic.sv",
    "rtl/ncm_sync.sv",
    "rtl/ncm_mlse_estimate.sv",
    "rtl/ncm_mlse_branch.sv",
    "rtl/ncm_mlse_acs.sv",
    "rtl/ncm_mlse_reliability.sv",
    "rtl/ncm_mlse.sv",
    "rtl/ncm_late_select.sv",
    "rtl/ncm_decoder_acs.sv",
    "rtl/ncm_decoder_l1.sv",
    "rtl/ncm_decoder.sv",
    "rtl/ncm_sched_divide.sv",
    "rtl/ncm_sched_rank.sv",
    "rtl/ncm_sched.sv",
    "rtl/ncm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "hclk",
      "period_ns": 22.222,
      "target_ns": 22.222
    },
    {
      "port": "rf_clk",
      "period_ns": 38.461,
      "target_ns": 38.461
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ncm_tb",
    "files": [
      "tb/ncm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=gap",
      "+test=list",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_min +seed=7",
      "+test=reset_rf_stopped +wake_after_reset",
      "+test=rf_timing",
      "+test=derotation",
      "+test=bcch",
      "+test=boundaries"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ncm_system.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_agc_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
