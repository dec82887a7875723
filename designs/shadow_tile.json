{
  "top": "shadow_tile",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/recip_table.sv",
    "rtl/light_config.sv",
    "rtl/tile_front.sv",
    "rtl/face_dispatch.sv",
    "rtl/face_unit.sv",
    "rtl/bin_walker.sv",
    "rtl/tile_output.sv",
    "rtl/shadow_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "atlas_binner_tb",
    "files": [
      "rtl/register_fifo.sv",
      "rtl/sram_256x128.sv",
      "rtl/sram_256x32.sv",
      "rtl/binner_input.sv",
      "rtl/hit_merge.sv",
      "rtl/append_bank.sv",
      "rtl/chunk_pool.sv",
      "rtl/chunk_output.sv",
      "rtl/axi_regs.sv",
      "rtl/atlas_binner.sv",
      "tb/axi_lite_master.sv",
      "tb/chunk_scoreboard.sv",
      "tb/atlas_binner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=tile_rate",
      "+test=latency",
      "+test=reset",
      "+test=axi",
      "+test=frame_done",
      "+test=overflow",
      "+test=manyface",
      "+test=random +seed=1",
      "+test=geometry",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/binner_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/shadow_tile/config.mk",
    "sdc": [
      "constraints/shadow_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_interval_x100",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
