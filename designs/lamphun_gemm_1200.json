{
  "top": "lamphun_gemm",
  "files": [
    "rtl/lamphun_clock_gate.sv",
    "rtl/lamphun_sync.sv",
    "rtl/lamphun_reset_sync.sv",
    "rtl/lamphun_sram_256x64.sv",
    "rtl/lamphun_sram_256x128.sv",
    "rtl/lamphun_sram_64x256.sv",
    "rtl/lamphun_sram_64x21.sv",
    "rtl/lamphun_operand_port.sv",
    "rtl/lamphun_converter_lane.sv",
    "rtl/lamphun_loader.sv",
    "rtl/lamphun_sequencer.sv",
    "rtl/lamphun_b_feed.sv",
    "rtl/lamphun_feed_strip.sv",
    "rtl/lamphun_tile_cell.sv",
    "rtl/lamphun_tile.sv",
    "rtl/lamphun_normalizer_lane.sv",
    "rtl/lamphun_readout.sv",
    "rtl/lamphun_result_buffer.sv",
    "rtl/lamphun_result_port.sv",
    "rtl/lamphun_register_port.sv",
    "rtl/lamphun_gemm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "sim/ICGx1_ASAP7_75t_R.sv",
      "sim/INVx1_ASAP7_75t_R.sv",
      "sim/AO22x1_ASAP7_75t_R.sv",
      "sim/fakeram_256x64.sv",
      "sim/fakeram_256x128.sv",
      "sim/fakeram7_64x256.sv",
      "sim/fakeram7_64x21.sv",
      "tb/lamphun_gemm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
