{
  "top": "ldpc_top",
  "files": [
    "build/r10_source/rtl/ldpc_pkg.sv",
    "build/r10_source/rtl/ldpc_clock_gate.sv",
    "build/r10_source/rtl/ldpc_part.sv",
    "build/r10_source/rtl/ldpc_sram_64x28.sv",
    "build/r10_source/rtl/ldpc_sync.sv",
    "build/r10_source/rtl/ldpc_reset_seen.sv",
    "build/r10_source/rtl/ldpc_top.sv",
    "build/r10_source/rtl/part_check.sv",
    "build/r10_source/rtl/part_check_unit.sv",
    "build/r10_source/rtl/part_correct_unit.sv",
    "build/r10_source/rtl/part_hd.sv",
    "build/r10_source/rtl/part_load.sv",
    "build/r10_source/rtl/part_pipe.sv",
    "build/r10_source/rtl/part_post.sv",
    "build/r10_source/rtl/part_read_net.sv",
    "build/r10_source/rtl/part_seq.sv",
    "build/r10_source/rtl/part_write_net.sv",
    "build/r10_source/rtl/part_xor_perm.sv",
    "build/r10_source/rtl/top_collector.sv",
    "build/r10_source/rtl/top_control.sv",
    "build/r10_source/rtl/top_exchange.sv",
    "build/r10_source/rtl/top_loader.sv",
    "build/r10_source/rtl/top_port.sv",
    "build/r10_source/rtl/top_regs.sv",
    "build/r10_source/rtl/top_status.sv",
    "build/r10_source/rtl/top_syndrome.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ldpc_tb",
    "files": [
      "build/r10_source/tb/ldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=frame",
      "+test=converge",
      "+test=sixth",
      "+test=params",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=overrun",
      "+test=truncate",
      "+test=registers",
      "+test=backtoback",
      "+test=hard"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    {
      "name": "fakeram7_64x28",
      "model": "rtl/models/fakeram7_64x28.sv"
    },
    {
      "name": "ldpc_part",
      "model": [
        "rtl/ldpc_pkg.sv",
        "rtl/part_check.sv",
        "rtl/part_check_unit.sv",
        "rtl/part_correct_unit.sv",
        "rtl/part_hd.sv",
        "rtl/part_load.sv",
        "rtl/part_pipe.sv",
        "rtl/part_post.sv",
        "rtl/part_read_net.sv",
        "rtl/part_seq.sv",
        "rtl/part_write_net.sv",
        "rtl/part_xor_perm.sv",
        "rtl/ldpc_part.sv",
        "rtl/ldpc_sram_64x28.sv",
        "rtl/ldpc_clock_gate.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ldpc_top.cfg.tcl",
    "sdc": [
      "constraints/ldpc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
