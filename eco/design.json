{
  "top": "miyako_pcl",
  "files": [
    "rtl/pcl_clock_gate.sv",
    "rtl/pcl_reset_sync.sv",
    "rtl/pcl_test_ctrl.sv",
    "rtl/pcl_mbist_collar.sv",
    "rtl/pcl_sram_sp_512x64.sv",
    "rtl/pcl_sram_sp_512x32.sv",
    "rtl/pcl_sram_tp_512x32.sv",
    "rtl/pcl_mbist.sv",
    "rtl/pcl_axi_slave.sv",
    "build/eco/src/rtl/pcl_regs.sv",
    "rtl/pcl_active_map.sv",
    "rtl/pcl_well_seq.sv",
    "rtl/pcl_baseline.sv",
    "rtl/pcl_fit.sv",
    "rtl/pcl_emission.sv",
    "rtl/pcl_hmm.sv",
    "rtl/pcl_pulse.sv",
    "rtl/pcl_call_queue.sv",
    "rtl/miyako_pcl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "axi_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "miyako_pcl_tb",
    "files": [
      "build/eco/src/tb/miyako_pcl_pkg.sv",
      "build/eco/src/tb/miyako_pcl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +release=2.2",
      "+test=partial +release=2.2",
      "+test=idle +release=2.2",
      "+test=axi +release=2.2",
      "+test=resets +release=2.2",
      "+test=errors +release=2.2",
      "+test=backpressure +release=2.2",
      "+test=bist +release=2.2",
      "+test=numbers +release=2.2",
      "+test=gaps +release=2.2",
      "+test=ties +release=2.2",
      "+test=metrics +release=2.2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/pcl_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/bist.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_well_frames_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
