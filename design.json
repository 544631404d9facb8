{
  "top": "waiuku_icp",
  "files": [
    "rtl/waiuku_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/carry_save_multiplier.sv",
    "rtl/point_input.sv",
    "rtl/pose_transform.sv",
    "rtl/point_front.sv",
    "rtl/recent_brick_table.sv",
    "rtl/directory_walk.sv",
    "rtl/brick_resolve.sv",
    "rtl/point_queue.sv",
    "rtl/brick_fill.sv",
    "rtl/bank_read.sv",
    "rtl/corner_gather.sv",
    "rtl/read_buffer.sv",
    "rtl/voxel_fetch.sv",
    "rtl/interpolator.sv",
    "rtl/residual_jacobian.sv",
    "rtl/mac_accumulator.sv",
    "rtl/result_output.sv",
    "rtl/normal_accumulate.sv",
    "rtl/icp_core.sv",
    "rtl/ahb_slave.sv",
    "rtl/fab_registers.sv",
    "rtl/fab_to_core.sv",
    "rtl/ctrl_crossing.sv",
    "rtl/status_crossing.sv",
    "rtl/noc_pass.sv",
    "rtl/waiuku_icp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "clk_noc",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "waiuku_icp_tb",
    "files": [
      "tb/waiuku_icp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=commits",
      "+test=directory",
      "+test=arithmetic",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=reset_sweep",
      "+test=noc",
      "+test=fill_misframe",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/waiuku_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_points_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}