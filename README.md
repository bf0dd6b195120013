# Huaraz-SFU

Huaraz-SFU is the FP32 divide, square-root, reciprocal, reciprocal square-root, exp2 and log2 pool of a DSP cluster.
Eight cores send it requests over valid/ready ports and get their results back out of order, tagged for their
scoreboards. It is built on ASAP7 at 800 MHz as eight hardened `sfu_tile` copies under an `sfu_top` level that holds
the request network, four dispatch lanes with their coefficient SRAMs, tile assignment, result return, the global stall
and an AXI4-Lite configuration port. Chip integration takes the routed pool as one hard macro (`doc/integration.rst`).

![Routed pool after its six ECO rounds: the top's own wires and straps over the eight tile outlines](runs/sfu_top_route.png)

The specification is in [doc/](doc/index.rst): the design and its floorplan in `doc/specification.rst`, the ports and
registers in `doc/interface.rst`, the arithmetic in `doc/numerics.rst`, the constraints in `doc/constraints.rst`, the
flow in `doc/implementation.rst`, the checks in `doc/verification.rst`, the integration notes in
`doc/integration.rst`, the release notes in `doc/release_notes.rst` and the design-review findings in
`doc/design_review.rst`. Runs that decided something are recorded in [runs/](runs/index.rst).

## Status

The RTL is frozen (see the specification's "RTL freeze" section) and carries two later mends: the request network and
the dispatch now order from their pointers without sign, and a window write is qualified by the slave's request
(`runs/records/request_order.rst`). The constraints add a 25 ps offset between the two clock ports, and the shift
constraints handed to the chip hold the scan flip-flops' SE pins. On these sources both levels were rebuilt on this
machine and are signed off, and every own check passes. Release 1.0 is not made: the layouts were built stage by
stage over two working sessions, and `make signoff` has not been run as one build from a clean checkout.

- The tile, `sfu_tile`: **SIGNOFF PASS** (27 checks passed, `signoff run signoff/sfu_tile.toml --record`), and
  `--release` on the same layout and the present bench gave **SIGNOFF PASS** (28 passed). 104.004 x 68.04 um
  (7,076 um2), setup +62.2 ps at SS, hold +1.8 ps at FF (extracted, 5% OCV), 0 router violations, DRC and LVS clean
  as sign-off judges them, 2.28 mW, static drop 0.18%.
- The top, `sfu_top`, on the mended RTL after six ECO rounds: **SIGNOFF PASS** (29 checks passed,
  `signoff run signoff/sfu_top.toml --record`). 436.266 x 225.18 um, setup +10.9 ps at SS, hold +2.4 ps at FF,
  49.41 mW, static drop 1.59%, 0 router violations, DRC and LVS clean as sign-off judges them.
  `signoff run signoff/sfu_top.toml --release` on the same layout gave **SIGNOFF PASS** (30 passed, the record check
  among them).
- Own checks on the final files of both levels (`make own-checks CHECK_JOBS=4`): all six pass, flat timing
  across the hierarchy included (setup +9.7 ps at SS, hold +2.4 ps at FF in func and in shift).
- `make handoff` wrote the hand-off views from these final databases.

Each figure below names the run that made it. Records are in [runs/](runs/index.rst); the mends, the rebuild and its
sign-off are in `runs/records/request_order.rst`, and the earlier closure of the top in `runs/records/top_closure.rst`.

| Target (specification) | Measured | Run | State |
| --- | --- | --- | --- |
| Two-pass throughput, 4 results a cycle | 4.00 | `test=workload`, sign-off bench | met |
| Reciprocal latency at most 18 cycles | 17 | `test=latency` | met |
| Divide latency at most 24 cycles | 23 | `test=latency` | met |
| Divide and square root correctly rounded | 0 misrounded of 36.1M inputs | `make model-check` | met |
| Reciprocal, rsqrt, exp2, log2 within 1 ulp | 0.500, 0.580, 0.623, 0.926 ulp worst | `make model-check` | met |
| Every result bit-exact to the model | 12 bench runs, the 2 runs at three lanes and 4 tile-test tables pass | `make bench`, `make bench-lanes3`, `make tile-test` | met |
| Coverage at least 90% of lines and branches | 100%, both levels | sign-off coverage of both levels' `--record` runs | met |
| Bench on netlists from random starts | tile and top: synthesized and final netlists pass (24 of 24 each) | sign-off gatesim | met |
| core_clk 800 MHz at SS, 0.63 V, 100 C, 5% OCV | tile +62.2 ps setup at SS, +1.8 ps hold at FF; top +10.9 ps, +2.4 ps | sign-off slack | met |
| Static IR drop 1% tile, 2% top | tile 0.18%, top 1.59% | sign-off ir (tile: its `--release` run) | met |
| DRC, LVS | tile and top pass | sign-off drc, lvs | met |
| Tile utilization 60% | 60.4% of the routed tile's core | `make floorplan-final` | met |
| SLVT at most 35% of each level's cells | tile 0.71%, top 0.52% | `make slvt-share-final` | met |
| Skew within core_clk at most 100 ps across the hierarchy | 80.2 ps at SS, 71.1 ps at FF | `make flat-timing` | met |
| Setup and hold across the hierarchy, timed flat (own check) | setup +9.7 ps at SS; hold +2.4 ps at FF in func and in shift | `make flat-timing` | met |
| Idle standard-cell power at most 15% of full load | 4.40% (idle 4.764 mW, full load 108.330 mW, TT); with the four SRAMs 11.54% (13.888 mW against 120.330 mW, an estimate) | `make power-ratio` | met |
| Tile die at most 7,300 um2, top die at most 99,000 um2 (limits' goals) | 7,076 um2 and 98,238 um2 | sign-off goals | met |
| Clock ports up to 25 ps apart, either way | crossing paths: hold +5.3 ps at FF, setup +138.1 ps at SS with the offset in the uncertainty | probe on the final database (`runs/records/request_order.rst`, "Clock offset") | met |
| Top routed, GDS, signed off | six ECO rounds, GDS, SIGNOFF PASS, 29 checks passed | `make gds-top`, `signoff run signoff/sfu_top.toml --record` | met |
| About 255,000 cells, the estimate of 183,000 corrected from synthesis (specification, "Budgets") | 256,672 at synthesis (eight tiles of 27,979, top 32,840) | `make synth-tile synth-top` | estimate corrected, no function cut |
| Channels between tiles at most 12 um | 4.0 to 4.1 um | `make floorplan-final` | met |

## Using the repository

You need the tools of the ASAP7 chip machine: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, Python 3 with NumPy, KLayout, and the `signoff` command, which is the
project's sign-off and is not part of this repository.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model accuracy, bench cases, tile unit bench, the bench at three lanes, sign-off's source checks of both levels (lock, design, bench, coverage, mutants), the tile through global placement with the floorplan and scan check, and `signoff run --early` on both levels; its last line counts the parts that passed and failed |
| `make bench` | The top-level testbench's twelve runs in Verilator |
| `make bench-lanes3` | The fairness and reset-overlap tests on the pool built at three lanes |
| `make tile-test` | The tile unit bench on four tables |
| `make model-check` | The reference model against double precision and exact arithmetic |
| `make flow` | Synthesis, floorplan, power grid and placement of both levels, with the tile's views for the top |
| `make check-floorplan` | The floorplan and scan targets on both placed levels |
| `make gds-tile views-tile` | The tile's clock tree, routing, ECO, final database, GDS and its views for the top |
| `make gds-top` | The top's clock tree, routing, six ECO rounds, final database and GDS |
| `make signoff` | Both levels from the sources to GDS, `signoff run` on each, the own checks and the hand-off views; it prints each level's verdict and each own check's result, and fails unless both levels give SIGNOFF PASS and every own check passes; it takes hours |
| `make own-checks` | Flat timing and skew across the hierarchy, the idle to full-load power ratio, and the floorplan, reset, scan and SLVT checks on the final files |
| `make handoff` | The pool's GDS, abstract LEF, Liberty at three corners, netlists, parasitics and an SDC for each mode in `build/handoff/` |

Three probes from the top's earlier closure work stay in the tree outside the build and CI, and no make target runs
them: `flow/top_grt_probe.tcl` (last changed at cd1eaeb), `flow/guide_profile.py` (40b4db9) and
`flow/route_usage.py` (75be412). They have not been run on the present layout. Every ECO script in `flow/` runs in
the present build, and no metal patch is kept.

`build/` holds every generated file and may be a link to a cache folder. The `signoff` command is the only sign-off.
The project's own scripts cover only the targets that it does not measure.
