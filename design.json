{
  "top": "dpd_top",
  "files": [
    "rtl/dpd_clock_gate.v",
    "rtl/dpd_sync.v",
    "rtl/dpd_reset_sync.v",
    "rtl/dpd_sram_64x256.v",
    "rtl/dpd_weight_bank.v",
    "rtl/dpd_sequencer.v",
    "rtl/dpd_act_buffer.v",
    "rtl/dpd_mac_array.v",
    "rtl/dpd_requant.v",
    "rtl/dpd_partition.v",
    "rtl/dpd_cordic.v",
    "rtl/dpd_input_stage.v",
    "rtl/dpd_axi_slave.v",
    "rtl/dpd_loader.v",
    "rtl/dpd_bank_ctrl.v",
    "rtl/dpd_merge.v",
    "rtl/dpd_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "dpd_tb",
    "files": [
      "tb/dpd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bubbles",
      "+test=swaps",
      "+test=shift_swap",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=extremes",
      "+test=align",
      "+test=protocol",
      "+test=reset_swap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram7_64x256",
    "dpd_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/setup.tcl",
    "sdc": [
      "constraints/dpd_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gsps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Neural Transmitter with Co-Optimized Digital Front End Functions"
    ]
  }
}
