{
  "top": "mte_slice",
  "files": [
    "build/b0/src/rtl/common/mte_clk_gate.sv",
    "build/b0/src/rtl/common/mte_rst_sync.sv",
    "build/b0/src/rtl/common/mte_sram_128x64.sv",
    "build/b0/src/rtl/common/mte_sram_256x128.sv",
    "build/b0/src/rtl/common/mte_sram_256x32.sv",
    "build/b0/src/rtl/common/mte_sram_256x64.sv",
    "build/b0/src/rtl/common/mte_sync.sv",
    "build/b0/src/rtl/slice/mte_bank.sv",
    "build/b0/src/rtl/slice/mte_bank_inq.sv",
    "build/b0/src/rtl/slice/mte_bank_lines.sv",
    "build/b0/src/rtl/slice/mte_bank_missq.sv",
    "build/b0/src/rtl/slice/mte_bank_mshr.sv",
    "build/b0/src/rtl/slice/mte_extract.sv",
    "build/b0/src/rtl/slice/mte_hdr.sv",
    "build/b0/src/rtl/slice/mte_mif.sv",
    "build/b0/src/rtl/slice/mte_mif_channel.sv",
    "build/b0/src/rtl/slice/mte_oot.sv",
    "build/b0/src/rtl/slice/mte_slice.sv",
    "build/b0/src/rtl/slice/mte_slice_regs.sv",
    "build/b0/src/rtl/slice/mte_stack.sv",
    "build/b0/src/rtl/slice/mte_trav_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mte_slice_tb",
    "files": [
      "build/b0/src/tb/mte_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/slice"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=bank_order",
      "+test=bank_pressure",
      "+test=stack_spill",
      "+test=stack_overflow",
      "+test=error_response",
      "+test=traverse",
      "+test=abort",
      "+test=reset",
      "+test=workload_a",
      "+test=workload_b",
      "+test=workload_a +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mte_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mte_slice.cfg.tcl",
    "sdc": [
      "constraints/mte_slice.func.sdc"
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
