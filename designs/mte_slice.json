{
  "top": "mte_slice",
  "files": [
    "rtl/common/mte_clk_gate.sv",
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
    "rtl/slice/mte_trav_arbiter.sv"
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
      "tb/mte_slice_tb.sv"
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
