{
  "top": "rtu_queue",
  "files": [
    "rtl/rtu_pkg.sv",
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
    "rtl/rtu_sram_256x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "rtu_queue_tb",
    "files": [
      "tb/queue/rtu_queue_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=queue +seed=1",
      "+test=queue +seed=2",
      "+test=workload +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/__init__.py",
  "macros": [
    {
      "name": "fakeram7_256x32",
      "model": "sram/fakeram7_256x32.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "sram/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtu_queue/config.mk",
    "sdc": [
      "constraints/rtu_queue/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
