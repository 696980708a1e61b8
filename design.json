{
  "top": "mapper_slice",
  "files": [
    "rtl/mapper_pkg.sv",
    "rtl/anchor_queue.sv",
    "rtl/bucket_ram.sv",
    "rtl/chainer.sv",
    "rtl/clock_gate.sv",
    "rtl/config_decoder.sv",
    "rtl/diagonal_sorter.sv",
    "rtl/event_path.sv",
    "rtl/hasher.sv",
    "rtl/index_bank.sv",
    "rtl/log2_gap.sv",
    "rtl/merge_unit.sv",
    "rtl/pair_evaluator.sv",
    "rtl/position_ram.sv",
    "rtl/score_select.sv",
    "rtl/seed_packer.sv",
    "rtl/mapper_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mapper_slice_tb",
    "files": [
      "tb/models/fakeram7_256x32.v",
      "tb/models/fakeram_256x128.v",
      "tb/mapper_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=chain",
      "+test=window",
      "+test=reads",
      "+test=queue",
      "+test=params",
      "+test=merge",
      "+test=rowhead",
      "+test=reset",
      "+test=credits",
      "+test=credits_contract"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mapper_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Evaluation of Functions on Microcomputers: exp(x)"
    ]
  }
}
