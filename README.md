# Huaraz-SFU

Huaraz-SFU is the FP32 divide, square-root, reciprocal, reciprocal square-root, exp2 and log2 pool of a DSP cluster.
Eight cores send it requests over valid/ready ports and get their results back out of order, tagged for their
scoreboards. It is built on ASAP7 at 800 MHz as eight hardened `sfu_tile` copies under an `sfu_top` level that holds
the request network, four dispatch lanes with their coefficient SRAMs, tile assignment, result return, the global stall
and an AXI4-Lite configuration port. Chip integration takes the routed pool as one hard macro (`doc/integration.rst`).

![Routed pool of this build after its three ECO rounds: the top's own wires and straps over the eight tile outlines](runs/sfu_top_route.png)

The specification is in [doc/](doc/index.rst): the design and its floorplan in `doc/specification.rst`, the ports and
registers in `doc/interface.rst`, the arithmetic in `doc/numerics.rst`, the constraints in `doc/constraints.rst`, the
flow in `doc/implementation.rst`, the checks in `doc/verification.rst`, the integration notes in
`doc/integration.rst`, the release notes in `doc/release_notes.rst` and the design-review findings in
`doc/design_review.rst`. Runs that decided something are recorded in [runs/](runs/index.rst).

## Status

The RTL is frozen (see the specification's "RTL freeze" section). The pool is **not signed off**.

- The tile, `sfu_tile`, is signed off on its rebuilt layout: `signoff run signoff/sfu_tile.toml --record` gave
  **SIGNOFF PASS** (27 checks passed, the rest not applicable) on a wider outline (104.004 x 68.04 um, 7,076 um2)
  with its chains reordered along its tree and its signals kept on M2 to M5, so that the top can cross it on M6.
  Setup +62.2 ps at SS, hold +1.8 ps at FF (extracted, 5% OCV), 0 router violations, DRC and LVS clean as sign-off
  judges them, 2.29 mW; figures in `runs/signoff.csv`. Its global route repairs setup with 80 ps in hand, so that the
  routed tile needs no ECO (the ECO stage found nothing to repair).
- The top, `sfu_top`, was rebuilt on the signed-off tile's views with a taller spine (81.0 um; die 436.266 x
  225.18 um, 98,238 um2). Its resistance-aware global route converged with no overflow, and its detailed route ended
  with no violations after five iterations (1 h 57 min on fourteen threads). Routed, it missed setup by 45.7 ps at SS
  and hold by 2.9 ps at FF, with 220 slew violations. Three ECO rounds closed it on the routed database: threshold-voltage
  swaps in place and 6 clock gates to SLVT (setup +5.3 ps, no wire changed), then 67 slew and 7 hold buffers routed
  to 0 violations (128 nets, 4,452 s), then the drivers of the last slew violations swapped in place.
  `signoff run signoff/sfu_top.toml --record` gave **SIGNOFF OPEN**: 28 checks passed, among them slack (setup
  +5.1 ps, hold +4.0 ps), routing, LVS, DRC and clocks; electrical is open on 3 pins over the 320 ps slew limit
  (worst 333.4 ps), which stand in `signoff/pending`. Figures in `runs/signoff.csv`, records in
  `runs/records/top_closure.rst`.
- The own checks on this build's final files: floorplan, reset and SLVT share pass; flat timing misses hold at FF by
  11.2 ps at the request ports (sign-off's hierarchical slack passes them) and skew by 0.2 ps (100.2 ps at SS); the
  scan simulation counts 9,256 of 9,259 flip-flops in the chains. Each stands in `signoff/pending`. The idle to
  full-load power ratio passes: 4.55% for the standard cells alone, 11.87% with the four SRAMs (`make power-ratio`).

Each figure below names the run that made it. Records are in [runs/](runs/index.rst); this session's are in
`runs/records/top_closure.rst`.

| Target (specification) | Measured | Run | State |
| --- | --- | --- | --- |
| Two-pass throughput, 4 results a cycle | 4.00 | `test=workload`, sign-off bench | met |
| Reciprocal latency at most 18 cycles | 17 | `test=latency` | met |
| Divide latency at most 24 cycles | 23 | `test=latency` | met |
| Divide and square root correctly rounded | 0 misrounded of 36.1M inputs | `make model-check` | met |
| Reciprocal, rsqrt, exp2, log2 within 1 ulp | 0.500, 0.580, 0.622, 0.926 ulp worst | `make model-check` | met |
| Every result bit-exact to the model | 12 bench runs and 4 tile-test tables pass | `make bench`, `make tile-test` | met |
| Coverage at least 90% of lines and branches | 100%, both levels | sign-off coverage, in CI | met |
| Bench on netlists from random starts | tile and top: synthesized and final netlists pass | sign-off gatesim (tile: 24 of 24; top: 24 of 24, this commit) | met |
| core_clk 800 MHz at SS, 0.63 V, 100 C, 5% OCV | tile: +62.2 ps setup at SS, +1.8 ps hold at FF; top: +5.1 ps setup, +4.0 ps hold (this commit) | sign-off slack | met |
| Static IR drop 1% tile, 2% top | tile and top pass (this commit) | sign-off ir | met |
| DRC, LVS | tile and top pass (this commit) | sign-off drc, lvs | met |
| Tile utilization 60% | 60.3% of the routed tile's core on this rebuild's first routed database (before the rebuild: 64.5%); sign-off's placement counts 4,022 um2 of cells in the signed-off tile | the floorplan check of `make floorplan-final`; sign-off placement | met |
| SLVT at most 35% of each level's cells | tile 0.71%, top 0.76% (this commit) | `make slvt-share-final` | met |
| Skew within core_clk at most 100 ps across the hierarchy | 100.2 ps at SS, 63.2 ps at FF (this commit) | `make flat-timing` | missed by 0.2 ps, in `signoff/pending` |
| Idle standard-cell power at most 15% of full load | 4.55% (idle 4.79 mW, full load 105.19 mW, TT); with the four SRAMs 11.87% (13.91 mW against 117.19 mW, an estimate) (this commit) | `make power-ratio` | met |
| Tile die at most 7,300 um2, top die at most 99,000 um2 (limits' goals) | 7,076 um2 and 98,238 um2 | floorplans of this commit | met |
| Top routed, GDS, signed off | routed to 0 violations, three ECO rounds, GDS; SIGNOFF OPEN, 28 checks passed, electrical open on 3 slew pins (this commit) | `signoff run signoff/sfu_top.toml --record`, `runs/records/top_closure.rst` | missed: electrical open |
| About 255,000 cells, the estimate of 183,000 corrected from synthesis (specification, "Budgets") | 255,026 at synthesis (eight tiles of 27,979, top 31,194) | `make synth-tile synth-top` | estimate corrected, no function cut |
| Channels between tiles at most 12 um | 4.0 to 4.1 um | `make check-floorplan` on this commit's placed top | met |

## Using the repository

You need the tools of the ASAP7 chip machine: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, Python 3 with NumPy, KLayout, and the `signoff` command, which is the
project's sign-off and is not part of this repository.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model accuracy, bench cases, tile unit bench, sign-off's source checks of both levels (lock, design, bench, coverage, mutants), the tile through global placement with the floorplan and scan check, and `signoff run --early` on both levels; its last line counts the parts that passed and failed |
| `make bench` | The top-level testbench's twelve runs in Verilator |
| `make tile-test` | The tile unit bench on four tables |
| `make model-check` | The reference model against double precision and exact arithmetic |
| `make flow` | Synthesis, floorplan, power grid and placement of both levels, with the tile's views for the top |
| `make check-floorplan` | The floorplan and scan targets on both placed levels |
| `make gds-tile views-tile` | The tile's clock tree, routing, ECO, final database, GDS and its views for the top |
| `make gds-top` | The top's clock tree, routing, ECO, final database and GDS |
| `make signoff` | Both levels from the sources to GDS, `signoff run` on each, the own checks and the hand-off views; it prints each level's verdict and each own check's result, and fails unless both levels give SIGNOFF PASS and every own check passes; it takes hours |
| `make own-checks` | Flat timing and skew across the hierarchy, the idle to full-load power ratio, and the floorplan, reset, scan and SLVT checks on the final files |
| `make handoff` | The pool's GDS, abstract LEF, Liberty at three corners, netlists, parasitics and an SDC for each mode in `build/handoff/` |

`build/` holds every generated file and may be a link to a cache folder. The `signoff` command is the only sign-off.
The project's own scripts cover only the targets that it does not measure.
