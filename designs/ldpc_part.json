{
  "top": "ldpc_part",
  "files": [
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
    "rtl/ldpc_clock_gate.sv",
    "rtl/ldpc_reset_seen.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ldpc_tb",
    "files": [
      "build/eco2_source/rtl/ldpc_top.sv",
      "build/eco2_source/rtl/top_collector.sv",
      "build/eco2_source/rtl/top_control.sv",
      "build/eco2_source/rtl/top_exchange.sv",
      "build/eco2_source/rtl/top_loader.sv",
      "build/eco2_source/rtl/top_port.sv",
      "build/eco2_source/rtl/top_regs.sv",
      "build/eco2_source/rtl/top_status.sv",
      "build/eco2_source/rtl/top_syndrome.sv",
      "rtl/ldpc_sync.sv",
      "build/eco2_source/tb/ldpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_part0",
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
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ldpc_part.cfg.tcl",
    "sdc": [
      "constraints/ldpc_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
