{
  "top": "kenora_rx",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bits.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/adc_capture.sv",
    "rtl/cdc_fifo.sv",
    "rtl/timing_recovery.sv",
    "rtl/symbol_align.sv",
    "rtl/mimo_ffe.sv",
    "rtl/dfe_slicer.sv",
    "rtl/lms_engine.sv",
    "rtl/training.sv",
    "rtl/capture_ring.sv",
    "rtl/cfg_regs.sv",
    "rtl/cfg_bridge.sv",
    "rtl/kenora_rx.sv"
  ],
  "inc": [],
  "defines": [
    "FUNCTIONAL"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "adc_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kenora_rx_tb",
    "files": [
      "tb/reference_channel.sv",
      "tb/kenora_rx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=offset +ppm=1000",
      "+test=offset +ppm=-1000",
      "+test=precursor +ppm=100",
      "+test=dark +ppm=1000",
      "+test=overflow +ppm=-1000",
      "+test=skew +seed=9 +verilator+rand+reset+2 +verilator+seed+92",
      "+test=registers",
      "+test=host",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=sweep_core",
      "+test=sweep_cfg"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kenora_rx_func.sdc"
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
