{
  "top": "csu",
  "files": [
    "rtl/csu_pkg.sv",
    "rtl/csu_fp_pkg.sv",
    "rtl/csu_setup_pkg.sv",
    "rtl/csu_apb_regs.sv",
    "rtl/csu_classifier.sv",
    "rtl/csu_clip_datapath.sv",
    "rtl/csu_clip_engine.sv",
    "rtl/csu_clip_entry.sv",
    "rtl/csu_clock_gate.sv",
    "rtl/csu_fp_add.sv",
    "rtl/csu_fp_f2x.sv",
    "rtl/csu_fp_i2f.sv",
    "rtl/csu_fp_mul.sv",
    "rtl/csu_fp_rcp.sv",
    "rtl/csu_intake.sv",
    "rtl/csu_intake_admission.sv",
    "rtl/csu_mbist.sv",
    "rtl/csu_oq_descriptors.sv",
    "rtl/csu_output_queue.sv",
    "rtl/csu_reorder.sv",
    "rtl/csu_reorder_ring.sv",
    "rtl/csu_reorder_slots.sv",
    "rtl/csu_reset_sync.sv",
    "rtl/csu_setup_delay.sv",
    "rtl/csu_setup_edge.sv",
    "rtl/csu_setup_hold.sv",
    "rtl/csu_setup_pipe.sv",
    "rtl/csu_setup_plane.sv",
    "rtl/csu_setup_rcp.sv",
    "rtl/csu_setup_vertex.sv",
    "rtl/csu_sram_clip.sv",
    "rtl/csu_sram_desc.sv",
    "rtl/csu_sram_pcache.sv",
    "rtl/csu_sram_pkt.sv",
    "rtl/csu_sync.sv",
    "rtl/csu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "csu_tb",
    "files": [
      "tb/macros/fakeram7_128x64.v",
      "tb/macros/fakeram7_64x256.v",
      "tb/macros/fakeram_256x64.v",
      "tb/macros/fakeregfile_128x64.v",
      "tb/csu_tb.sv",
      "tb/csu_tb_reset_model.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=throughput",
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=latency",
      "+test=clipstress",
      "+test=random +seed=1",
      "+test=commit",
      "+test=reset +verilator+rand+reset+2",
      "+test=bist",
      "+test=bist +sram_fault=g_clipstore[2],g_pktq[1].g_part[2]",
      "+test=clipall"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/csu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/csu_func.sdc"
    ]
  },
  "goal": {
    "figure": "unclipped_tri_per_kcycle_at_three_pipes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
