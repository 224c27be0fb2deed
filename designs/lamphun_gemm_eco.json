{
  "top": "lamphun_gemm",
  "files": [
    "build/eco/src/rtl/lamphun_clock_gate.sv",
    "build/eco/src/rtl/lamphun_sync.sv",
    "build/eco/src/rtl/lamphun_reset_sync.sv",
    "build/eco/src/rtl/lamphun_sram_256x64.sv",
    "build/eco/src/rtl/lamphun_sram_256x128.sv",
    "build/eco/src/rtl/lamphun_sram_64x256.sv",
    "build/eco/src/rtl/lamphun_sram_64x21.sv",
    "build/eco/src/rtl/lamphun_operand_port.sv",
    "build/eco/src/rtl/lamphun_converter_lane.sv",
    "build/eco/src/rtl/lamphun_loader.sv",
    "build/eco/src/rtl/lamphun_sequencer.sv",
    "build/eco/src/rtl/lamphun_b_feed.sv",
    "build/eco/src/rtl/lamphun_feed_strip.sv",
    "build/eco/src/rtl/lamphun_tile_cell.sv",
    "build/eco/src/rtl/lamphun_tile.sv",
    "build/eco/src/rtl/lamphun_normalizer_lane.sv",
    "build/eco/src/rtl/lamphun_readout.sv",
    "build/eco/src/rtl/lamphun_result_buffer.sv",
    "build/eco/src/rtl/lamphun_result_port.sv",
    "build/eco/src/rtl/lamphun_register_port.sv",
    "build/eco/src/rtl/lamphun_gemm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lamphun_gemm_tb",
    "files": [
      "build/eco/src/sim/ICGx1_ASAP7_75t_R.sv",
      "build/eco/src/sim/INVx1_ASAP7_75t_R.sv",
      "build/eco/src/sim/AO22x1_ASAP7_75t_R.sv",
      "build/eco/src/sim/fakeram_256x64.sv",
      "build/eco/src/sim/fakeram_256x128.sv",
      "build/eco/src/sim/fakeram7_64x256.sv",
      "build/eco/src/sim/fakeram7_64x21.sv",
      "build/eco/src/tb/lamphun_gemm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=kvals",
      "+test=traffic",
      "+test=stall",
      "+test=clearbits",
      "+test=specials",
      "+test=malformed",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=resets",
      "+test=registers",
      "+test=interrupt"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lamphun_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_64x21",
    "lamphun_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lamphun_gemm/config.mk",
    "sdc": [
      "constraints/lamphun_gemm.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_compute_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
