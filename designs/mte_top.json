{
  "top": "mte_top",
  "files": [
    "rtl/common/mte_clk_gate.sv",
    "rtl/common/mte_rst_async.sv",
    "rtl/common/mte_rst_sync.sv",
    "rtl/common/mte_sram_128x64.sv",
    "rtl/common/mte_sram_256x128.sv",
    "rtl/common/mte_sram_256x32.sv",
    "rtl/common/mte_sram_256x64.sv",
    "rtl/common/mte_sync.sv",
    "rtl/slice/mte_bank.sv",
    "rtl/slice/mte_bank_inq.sv",
    "rtl/slice/mte_bank_lines.sv",
    "rtl/slice/mte_bank_missq.sv",
    "rtl/slice/mte_bank_mshr.sv",
    "rtl/slice/mte_extract.sv",
    "rtl/slice/mte_hdr.sv",
    "rtl/slice/mte_mif.sv",
    "rtl/slice/mte_mif_channel.sv",
    "rtl/slice/mte_oot.sv",
    "rtl/slice/mte_slice.sv",
    "rtl/slice/mte_slice_regs.sv",
    "rtl/slice/mte_stack.sv",
    "rtl/slice/mte_trav_arbiter.sv",
    "rtl/top/mte_apb.sv",
    "rtl/top/mte_arb.sv",
    "rtl/top/mte_arb_hook.sv",
    "rtl/top/mte_barrier.sv",
    "rtl/top/mte_out_stage.sv",
    "rtl/top/mte_ref_queue.sv",
    "rtl/top/mte_regs.sv",
    "rtl/top/mte_roots.sv",
    "rtl/top/mte_rr_arbiter.sv",
    "rtl/top/mte_term.sv",
    "rtl/top/mte_top.sv",
    "rtl/top/mte_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mte_top_tb",
    "files": [
      "tb/mte_tb_pkg.sv",
      "tb/mte_top_tb_apb.sv",
      "tb/mte_top_tb_axi_checker.sv",
      "tb/mte_top_tb_barrier.sv",
      "tb/mte_top_tb_memory.sv",
      "tb/mte_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload_ctx8",
      "+test=registers",
      "+test=resets",
      "+test=spill",
      "+test=bank",
      "+test=cache",
      "+test=barrier",
      "+test=errors",
      "+test=roots",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mte_model.py",
  "macros": [
    "mte_slice",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mte_top.cfg.tcl",
    "sdc": [
      "constraints/mte_top.func.sdc"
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
