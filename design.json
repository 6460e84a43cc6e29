{
  "top": "vxu",
  "files": [
    "rtl/vxu_sync.v",
    "rtl/vxu_reset_sync.v",
    "rtl/vxu_clock_gate.v",
    "rtl/vxu_sram_64x64.v",
    "rtl/vxu_regfile_copy.v",
    "rtl/vxu_regfile.v",
    "rtl/vxu_revision.v",
    "rtl/vxu_apb.v",
    "rtl/vxu_csa_tree.v",
    "rtl/vxu_eac_adder.v",
    "rtl/vxu_residue.v",
    "rtl/vxu_adder.v",
    "rtl/vxu_permute.v",
    "rtl/vxu_operand.v",
    "rtl/vxu_wfile.v",
    "rtl/vxu_retire.v",
    "rtl/vxu.v"
  ],
  "inc": [
    "rtl"
  ],
  "defines": [
    "VXU_REGFILE_SRAM=vxu_sram_64x64"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vxu_tb",
    "files": [
      "tb/vxu_model.sv",
      "tb/vxu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random +seed=1 +programs=2",
      "+test=dependent",
      "+test=loadstore",
      "+test=decimal",
      "+test=workload",
      "+test=errors",
      "+test=repair",
      "+test=restart",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=apb",
      "+test=clear"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/vxu_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/vxu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_1000_cycles",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
