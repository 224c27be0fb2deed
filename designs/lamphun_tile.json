{
  "top": "lamphun_tile",
  "files": [
    "rtl/lamphun_clock_gate.sv",
    "rtl/lamphun_tile_cell.sv",
    "rtl/lamphun_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lamphun_gemm_tb",
    "files": [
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
      "rtl/lamphun_normalizer_lane.sv",
      "rtl/lamphun_readout.sv",
      "rtl/lamphun_result_buffer.sv",
      "rtl/lamphun_result_port.sv",
      "rtl/lamphun_register_port.sv",
      "rtl/lamphun_gemm.sv",
      "sim/AO22x1_ASAP7_75t_R.sv",
      "sim/INVx1_ASAP7_75t_R.sv",
      "sim/ICGx1_ASAP7_75t_R.sv",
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
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=core_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lamphun_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lamphun_tile/config.mk",
    "sdc": [
      "constraints/lamphun_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
