{
  "top": "rtu_top",
  "files": [
    "rtl/rtu_pkg.sv",
    "rtl/rtu_box_unit.sv",
    "rtl/rtu_lane.sv",
    "rtl/rtu_lane_batch.sv",
    "rtl/rtu_lane_bound.sv",
    "rtl/rtu_lane_loader.sv",
    "rtl/rtu_lane_output.sv",
    "rtl/rtu_lane_retire.sv",
    "rtl/rtu_lane_slots.sv",
    "rtl/rtu_mbist.sv",
    "rtl/rtu_queue.sv",
    "rtl/rtu_queue_append.sv",
    "rtl/rtu_queue_count.sv",
    "rtl/rtu_queue_grant.sv",
    "rtl/rtu_queue_input.sv",
    "rtl/rtu_queue_output.sv",
    "rtl/rtu_queue_pick.sv",
    "rtl/rtu_queue_pop.sv",
    "rtl/rtu_regfile_128x64.sv",
    "rtl/rtu_regfile_64x64.sv",
    "rtl/rtu_reset_sync.sv",
    "rtl/rtu_sram_256x128.sv",
    "rtl/rtu_sram_256x256.sv",
    "rtl/rtu_sram_256x32.sv",
    "rtl/rtu_sram_64x256.sv",
    "rtl/rtu_sync.sv",
    "rtl/rtu_top.sv",
    "rtl/rtu_top_activity.sv",
    "rtl/rtu_top_bank.sv",
    "rtl/rtu_top_csr_port.sv",
    "rtl/rtu_top_dispatch.sv",
    "rtl/rtu_top_done.sv",
    "rtl/rtu_top_finish.sv",
    "rtl/rtu_top_hit.sv",
    "rtl/rtu_top_lane_port.sv",
    "rtl/rtu_top_launch.sv",
    "rtl/rtu_top_leaf.sv",
    "rtl/rtu_top_lowest.sv",
    "rtl/rtu_top_ray_table.sv",
    "rtl/rtu_top_reciprocal.sv",
    "rtl/rtu_top_registers.sv",
    "rtl/rtu_top_skid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "csr_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtu_tb",
    "files": [
      "tb/rtu_tb_pkg.sv",
      "tb/rtu_tb_shader.sv",
      "tb/rtu_tb_triangle.sv",
      "tb/rtu_tb_axi_slave.sv",
      "tb/rtu_tb_csr.sv",
      "tb/rtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +scene=workload +rays=1536 +first=2816 +span=64",
      "+test=stalls +scene=workload +rays=500 +seed=2 +pace=320 +pace_first=896 +pace_hit=0 +pace_cycles=9342 +pace_latency=1624868",
      "+test=resets +scene=workload +rays=400 +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=axi_error +scene=axi_error +seed=4",
      "+test=bist +scene=small +seed=5",
      "+test=equal_t +scene=equal_t +seed=6 +boxes=1536",
      "+test=deep +scene=deep +seed=7 +then=repeat +then_leaves=13008",
      "+test=shortstack +scene=shortstack +seed=21 +links=1024 +then=descent",
      "+test=one_entry +scene=one_entry +seed=9",
      "+test=hitstorm +scene=workload +rays=1200 +seed=10",
      "+test=all512 +scene=workload +rays=700 +seed=11",
      "+test=invalid +scene=invalid +seed=12 +launches=65600"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/__init__.py",
  "macros": [
    {
      "name": "fakeram7_256x256",
      "model": "sram/fakeram7_256x256.sv"
    },
    {
      "name": "fakeram_256x128",
      "model": "sram/fakeram_256x128.sv"
    },
    {
      "name": "fakeram7_256x32",
      "model": "sram/fakeram7_256x32.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "sram/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeram7_64x256",
      "model": "sram/fakeram7_64x256.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "sram/fakeregfile_64x64.sv"
    },
    {
      "name": "rtu_lane"
    },
    {
      "name": "rtu_queue"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtu_top/config.mk",
    "sdc": [
      "constraints/rtu_top/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
