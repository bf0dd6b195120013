{
  "top": "sfu_tile",
  "files": [
    "rtl/common/sfu_pkg.sv",
    "rtl/common/sfu_clock_gate.sv",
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
    "rtl/tile/sfu_tile_unpack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sfu_top_tb",
    "files": [
      "rtl/common/sfu_sync.sv",
      "rtl/common/sfu_coeff_sram.sv",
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
      "rtl/top/sfu_top.sv",
      "tb/sfu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/sfu_tile.mk",
    "sdc": [
      "constraints/sfu_tile.sdc"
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
