{
  "top": "atlas_binner",
  "files": [
    "build/eco2/source/rtl/clock_gate.sv",
    "build/eco2/source/rtl/recip_table.sv",
    "build/eco2/source/rtl/light_config.sv",
    "build/eco2/source/rtl/tile_front.sv",
    "build/eco2/source/rtl/face_dispatch.sv",
    "build/eco2/source/rtl/face_unit.sv",
    "build/eco2/source/rtl/bin_walker.sv",
    "build/eco2/source/rtl/tile_output.sv",
    "build/eco2/source/rtl/shadow_tile.sv",
    "build/eco2/source/rtl/register_fifo.sv",
    "build/eco2/source/rtl/sram_256x128.sv",
    "build/eco2/source/rtl/sram_256x32.sv",
    "build/eco2/source/rtl/binner_input.sv",
    "build/eco2/source/rtl/hit_merge.sv",
    "build/eco2/source/rtl/append_bank.sv",
    "build/eco2/source/rtl/chunk_pool.sv",
    "build/eco2/source/rtl/chunk_output.sv",
    "build/eco2/source/rtl/axi_regs.sv",
    "build/eco2/source/rtl/atlas_binner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "atlas_binner_tb",
    "files": [
      "build/eco2/source/tb/axi_lite_master.sv",
      "build/eco2/source/tb/chunk_scoreboard.sv",
      "build/eco2/source/tb/atlas_binner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
  "spec": "build/eco2/source/doc/specification.rst",
  "model": "model/binner_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "shadow_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/atlas_binner/config.mk",
    "sdc": [
      "constraints/atlas_binner.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bin_interval_x100",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
