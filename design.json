{
  "top": "igloo_ifu",
  "files": [
    "rtl/ifu_branch_select.sv",
    "rtl/ifu_btb.sv",
    "rtl/ifu_btb_ram.sv",
    "rtl/ifu_clock_gate.sv",
    "rtl/ifu_core.sv",
    "rtl/ifu_counters.sv",
    "rtl/ifu_data_ram.sv",
    "rtl/ifu_execute_port.sv",
    "rtl/ifu_gshare.sv",
    "rtl/ifu_invalidate_walk.sv",
    "rtl/ifu_loop_filter.sv",
    "rtl/ifu_next_fetch.sv",
    "rtl/ifu_packet_queue.sv",
    "rtl/ifu_plru.sv",
    "rtl/ifu_power_control.sv",
    "rtl/ifu_refill.sv",
    "rtl/ifu_reset_sync.sv",
    "rtl/ifu_return_stack.sv",
    "rtl/ifu_ring_bridge.sv",
    "rtl/ifu_ring_node.sv",
    "rtl/ifu_sync2.sv",
    "rtl/ifu_tag_compare.sv",
    "rtl/ifu_tag_pointer.sv",
    "rtl/ifu_tag_ram.sv",
    "rtl/igloo_ifu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "igloo_ifu_tb",
    "files": [
      "tb/ifu_tb_memory_map.sv",
      "tb/ifu_tb_axi_memory.sv",
      "tb/ifu_tb_ring_master.sv",
      "tb/igloo_ifu_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "data": [
      "tests/cases/workload.mem",
      "tests/cases/workload.trace",
      "tests/cases/sequential.mem",
      "tests/cases/sequential.trace",
      "tests/cases/stalls.mem",
      "tests/cases/stalls.trace",
      "tests/cases/loops.mem",
      "tests/cases/loops.trace",
      "tests/cases/calls.mem",
      "tests/cases/calls.trace",
      "tests/cases/pointers.mem",
      "tests/cases/pointers.trace",
      "tests/cases/errors.mem",
      "tests/cases/errors.trace",
      "tests/cases/invalidate.mem",
      "tests/cases/invalidate.trace",
      "tests/cases/resets.mem",
      "tests/cases/resets.trace",
      "tests/cases/wfi.mem",
      "tests/cases/wfi.trace",
      "tests/cases/alias.mem",
      "tests/cases/alias.trace",
      "tests/cases/ring.mem",
      "tests/cases/ring.trace",
      "tests/cases/calls.counters",
      "tests/cases/loops.counters"
    ],
    "plusargs": [
      "+test=workload",
      "+test=sequential",
      "+test=stalls +seed=1",
      "+test=loops",
      "+test=calls",
      "+test=pointers",
      "+test=errors",
      "+test=invalidate",
      "+test=resets",
      "+test=wfi",
      "+test=alias",
      "+test=ring"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ifu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/igloo_ifu.sdc"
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
