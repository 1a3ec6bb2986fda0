{
  "top": "dpd_partition",
  "files": [
    "rtl/dpd_clock_gate.v",
    "rtl/dpd_sram_64x256.v",
    "rtl/dpd_weight_bank.v",
    "rtl/dpd_sequencer.v",
    "rtl/dpd_act_buffer.v",
    "rtl/dpd_mac_array.v",
    "rtl/dpd_requant.v",
    "rtl/dpd_partition.v"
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
    "top": "dpd_tb",
    "files": [
      "rtl/dpd_sync.v",
      "rtl/dpd_reset_sync.v",
      "rtl/dpd_cordic.v",
      "rtl/dpd_input_stage.v",
      "rtl/dpd_axi_slave.v",
      "rtl/dpd_loader.v",
      "rtl/dpd_bank_ctrl.v",
      "rtl/dpd_merge.v",
      "rtl/dpd_top.v",
      "tb/dpd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=workload",
      "+test=bubbles",
      "+test=swaps",
      "+test=shift_swap",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=extremes",
      "+test=align",
      "+test=protocol"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/partition/setup.tcl",
    "sdc": [
      "constraints/dpd_partition.func.sdc"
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
