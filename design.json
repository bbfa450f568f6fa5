{
  "top": "lre_top",
  "files": [
    "rtl/lre_pkg.sv",
    "rtl/lre_cg.sv",
    "rtl/lre_sync.sv",
    "rtl/lre_rst_sync.sv",
    "rtl/lre_clk_mux.sv",
    "rtl/lre_ram_ubuf.sv",
    "rtl/lre_ubuf.sv",
    "rtl/lre_loader.sv",
    "rtl/lre_seq.sv",
    "rtl/lre_corr_bank.sv",
    "rtl/lre_corr_lane.sv",
    "rtl/lre_corr.sv",
    "rtl/lre_div.sv",
    "rtl/lre_wiener.sv",
    "rtl/lre_ram_sgr.sv",
    "rtl/lre_sgr.sv",
    "rtl/lre_pack.sv",
    "rtl/lre_regs.sv",
    "rtl/lre_bist.sv",
    "rtl/lre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lre_tb",
    "files": [
      "tb/lre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=singular,sgr_rows",
      "+test=framing,copy_reuse",
      "+test=regs",
      "+test=bist_fault +macro_fault=[3] +macro_bridge=[1] +bridge=or",
      "+test=bist_fault +macro_fault=g_mem +macro_bridge=u_corr +bridge=and",
      "+test=bist_busy,bist_edges",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=luma_stall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lre_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
