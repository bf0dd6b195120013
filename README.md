# Huaraz-SFU

Huaraz-SFU is the FP32 divide, square-root, reciprocal, reciprocal square-root, exp2 and log2 pool of a DSP cluster.
Eight cores send it requests over valid/ready ports and get their results back out of order, tagged for their
scoreboards. It is built on ASAP7 at 800 MHz as eight hardened `sfu_tile` copies under an `sfu_top` level that holds
the request network, four dispatch lanes with their coefficient SRAMs, tile assignment, result return, the global stall
and an AXI4-Lite configuration port.

![Placed top level](runs/sfu_top_place.png)

The specification is in [doc/](doc/index.rst): the design and its floorplan in `doc/specification.rst`, the ports and
registers in `doc/interface.rst`, the arithmetic in `doc/numerics.rst`, the constraints in `doc/constraints.rst`, the
flow in `doc/implementation.rst`, the checks in `doc/verification.rst` and the design-review findings in
`doc/design_review.rst`. Runs that decided something are recorded in [runs/](runs/index.rst).

## Status

The figures come from commit 3fba909, as recorded in [runs/](runs/index.rst) and `doc/verification.rst`:
the bench figures from `signoff run signoff/sfu_top.toml --only lock,design,bench`, the placed figures from
`make flow`, the own checks from `make project-checks` on the placed netlists. The design is **not signed off**: both
levels end at detailed placement, with no clock tree, routing or GDS yet, and every open item stands in
`signoff/pending`.

| Target (specification) | Measured | State |
| --- | --- | --- |
| Two-pass throughput, 4 results a cycle | 4.00 (`test=workload`) | met |
| Reciprocal latency at most 18 cycles | 17 (`test=latency`) | met |
| Divide latency at most 24 cycles | 23 (`test=latency`) | met |
| Divide and square root correctly rounded | 0 misrounded of 36.1M inputs (`make model-check`) | met |
| Reciprocal, rsqrt, exp2, log2 within 1 ulp | 0.500, 0.580, 0.622, 0.926 ulp worst (`make model-check`) | met |
| Every result bit-exact to the model | 12 bench runs and 4 tile-test tables pass | met |
| core_clk 800 MHz at SS, 0.63 V, 100 C | tile -0.9 ps, top -2.5 ps at detailed placement, ideal clocks | open: no clock tree or parasitics yet |
| Skew within core_clk at most 100 ps | not measured | open: no clock tree yet |
| Tile utilization 60% | 61% of a 99.036 x 68.04 um tile | met at placement |
| Channels between tiles at most 12 um | 8.1 um | met |
| SLVT at most 35% of each level's cells | tile 0.014%, top 0.014% (`make slvt-share`, placed netlists) | met at placement |
| Static IR drop 1% tile, 2% top | not measured | open: no routed grid analysis yet |
| Idle power at most 15% of full load | not measured | open: needs final netlists with parasitics |
| About 183,000 placed cells | 255,026 cells at synthesis (tile 27,979, top 31,194) | missed: 39% over, see `doc/implementation.rst` |
| DRC, LVS, antennas | not run | open: no GDS yet |
| Bench on netlists from random starts (sign-off gatesim) | fails on the synthesized tile: RTL assertions judged before reset | open, see `runs/records/tile_gatesim_first.rst` |

## Using the repository

You need the tools of the ASAP7 chip machine: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, Python 3 with NumPy, and the `signoff` command, which is the project's
sign-off and is not part of this repository.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model accuracy, bench cases, tile unit bench, sign-off's source checks of both levels (lock, design, bench, coverage, mutants), the tile through global placement with the floorplan and scan check, and `signoff run --early` on both levels |
| `make bench` | The top-level testbench's twelve runs in Verilator |
| `make tile-test` | The tile unit bench on four tables |
| `make model-check` | The reference model against double precision and exact arithmetic |
| `make flow` | Synthesis, floorplan, power grid and placement of both levels, with the tile's views for the top |
| `make check-floorplan` | The floorplan and scan targets on both placed levels |

`build/` holds every generated file and may be a link to a cache folder.
