{
  "top": "tsync",
  "files": [
    "rtl/tsync_sync.sv",
    "rtl/tsync_reset_sync.sv",
    "rtl/tsync_clock_gate.sv",
    "rtl/tsync_sram_1p_512x64.sv",
    "rtl/tsync_sram_2p_512x32.sv",
    "rtl/tsync_sram_1p_256x32.sv",
    "rtl/tsync_tag_path.sv",
    "rtl/tsync_offset.sv",
    "rtl/tsync_binner.sv",
    "rtl/tsync_fft_xbar.sv",
    "rtl/tsync_fft_lane.sv",
    "rtl/tsync_twiddle.sv",
    "rtl/tsync_peak.sv",
    "rtl/tsync_fft_ctrl.sv",
    "rtl/tsync_fft.sv",
    "rtl/tsync_track.sv",
    "rtl/tsync_regs.sv",
    "rtl/tsync_ring.sv",
    "rtl/tsync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsync_tb",
    "files": [
      "tb/tsync_ring_master.sv",
      "tb/tsync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lock",
      "+test=first",
      "+test=drift",
      "+test=registers",
      "+test=bursts",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tsync_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tsync_func.sdc"
    ]
  },
  "goal": {
    "figure": "acquire_cycles_at_two_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
