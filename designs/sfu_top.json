{
  "top": "sfu_top",
  "files": [
    "rtl/common/sfu_pkg.sv",
    "rtl/common/sfu_clock_gate.sv",
    "rtl/common/sfu_sync.sv",
    "rtl/common/sfu_coeff_sram.sv",
    "rtl/tile/sfu_tile.sv",
    "rtl/tile/sfu_tile_booth.sv",
    "rtl/tile/sfu_tile_booth_rows.sv",
    "rtl/tile/sfu_tile_capture.sv",
    "rtl/tile/sfu_tile_csa.sv",
    "rtl/tile/sfu_tile_operands.sv",
    "rtl/tile/sfu_tile_range.sv",
    "rtl/tile/sfu_tile_ring.sv",
    "rtl/tile/sfu_tile_round.sv",
    "rtl/tile/sfu_tile_seed.sv",
    "rtl/tile/sfu_tile_unpack.sv",
    "rtl/top/sfu_axi_slave.sv",
    "rtl/top/sfu_dispatch.sv",
    "rtl/top/sfu_lane.sv",
    "rtl/top/sfu_output_buffer.sv",
    "rtl/top/sfu_request_network.sv",
    "rtl/top/sfu_request_port.sv",
    "rtl/top/sfu_result_queue.sv",
    "rtl/top/sfu_stall.sv",
    "rtl/top/sfu_table_address.sv",
    "rtl/top/sfu_window.sv",
    "rtl/top/sfu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sfu_top_tb",
    "files": [
      "tb/sfu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=latency",
      "+test=mix +seed=1",
      "+test=mix +seed=2",
      "+test=result_hold",
      "+test=divide_load",
      "+test=axi_window",
      "+test=resets",
      "+test=stall",
      "+test=sweep",
      "+test=table"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/sfu_model.py",
  "macros": [
    "fakeram_256x64",
    "sfu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sfu_top.mk",
    "sdc": [
      "constraints/sfu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_results_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
