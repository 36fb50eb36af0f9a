{
  "top": "hte_slice",
  "files": [
    "build/eco-2.2/src/rtl/hte_pkg.sv",
    "build/eco-2.2/src/rtl/hte_clock_gate.sv",
    "build/eco-2.2/src/rtl/hte_cod.sv",
    "build/eco-2.2/src/rtl/hte_dwt.sv",
    "build/eco-2.2/src/rtl/hte_dwt_deep.sv",
    "build/eco-2.2/src/rtl/hte_dwt_horizontal.sv",
    "build/eco-2.2/src/rtl/hte_dwt_input.sv",
    "build/eco-2.2/src/rtl/hte_dwt_level1.sv",
    "build/eco-2.2/src/rtl/hte_dwt_memory.sv",
    "build/eco-2.2/src/rtl/hte_dwt_output_queue.sv",
    "build/eco-2.2/src/rtl/hte_dwt_ring_packer.sv",
    "build/eco-2.2/src/rtl/hte_dwt_write_queue.sv",
    "build/eco-2.2/src/rtl/hte_lane.sv",
    "build/eco-2.2/src/rtl/hte_lane_cleanup.sv",
    "build/eco-2.2/src/rtl/hte_lane_decode.sv",
    "build/eco-2.2/src/rtl/hte_lane_magsgn_packer.sv",
    "build/eco-2.2/src/rtl/hte_lane_mel.sv",
    "build/eco-2.2/src/rtl/hte_lane_queue.sv",
    "build/eco-2.2/src/rtl/hte_lane_refine.sv",
    "build/eco-2.2/src/rtl/hte_lane_uvlc.sv",
    "build/eco-2.2/src/rtl/hte_lane_vlc_packer.sv",
    "build/eco-2.2/src/rtl/hte_lane_vlc_rom.sv",
    "build/eco-2.2/src/rtl/hte_lane_writer.sv",
    "build/eco-2.2/src/rtl/hte_pt.sv",
    "build/eco-2.2/src/rtl/hte_rate.sv",
    "build/eco-2.2/src/rtl/hte_reset_sync.sv",
    "build/eco-2.2/src/rtl/hte_ring.sv",
    "build/eco-2.2/src/rtl/hte_slice.sv",
    "build/eco-2.2/src/rtl/hte_smp.sv",
    "build/eco-2.2/src/rtl/hte_sram_256x64.sv",
    "build/eco-2.2/src/rtl/hte_sram_512x32_2p.sv",
    "build/eco-2.2/src/rtl/hte_sram_512x64.sv",
    "build/eco-2.2/src/rtl/hte_store.sv",
    "build/eco-2.2/src/rtl/hte_store_histogram.sv",
    "build/eco-2.2/src/rtl/hte_store_queue.sv",
    "build/eco-2.2/src/rtl/hte_store_reader.sv",
    "build/eco-2.2/src/rtl/hte_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hte_slice_tb",
    "files": [
      "tb/cells/sg13g2_slgcp_1.sv",
      "tb/hte_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=commits",
      "+test=limits",
      "+test=tiles",
      "+test=lanestall",
      "+test=noise",
      "+test=sparse",
      "+test=ring",
      "+test=estimate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/slice.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/hte_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
