{
  "top": "tsdf_slice",
  "files": [
    "rtl/bank_sched.sv",
    "rtl/block_cache.sv",
    "rtl/clock_gate.sv",
    "rtl/hash_probe.sv",
    "rtl/lookup_stage.sv",
    "rtl/page_engine.sv",
    "rtl/reciprocal_table.sv",
    "rtl/slice_events.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/step_queue.sv",
    "rtl/tsdf_slice.sv",
    "rtl/update_pipe.sv"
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
    "top": "tsdf_tb",
    "files": [
      "rtl/beat_fifo.sv",
      "rtl/event_merge.sv",
      "rtl/ingress.sv",
      "rtl/link_buffer.sv",
      "rtl/march_lane.sv",
      "rtl/normalizer.sv",
      "rtl/paging_hub.sv",
      "rtl/reset_ctrl.sv",
      "rtl/skid_buffer.sv",
      "rtl/stage_buffer.sv",
      "rtl/step_router.sv",
      "rtl/tsdf_top.sv",
      "tb/tsdf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/paging_idle.hex",
      "tests/cases/rays.hex",
      "tests/cases/overflow.hex",
      "tests/cases/paging_traffic.hex",
      "tests/cases/evict_load.hex",
      "tests/cases/reset.hex",
      "tests/cases/backpressure.hex",
      "tests/cases/one_slice.hex",
      "tests/cases/stalls.hex",
      "tests/cases/order.hex",
      "tests/cases/ring.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=paging_idle",
      "+test=rays",
      "+test=overflow",
      "+test=paging_traffic",
      "+test=evict_load",
      "+test=reset",
      "+test=backpressure",
      "+test=one_slice",
      "+test=stalls",
      "+test=order",
      "+test=ring"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/tsdf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tsdf_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "VoxelCache: Accelerating Online Mapping in Robotics and 3D Reconstruction Tasks"
    ]
  }
}
