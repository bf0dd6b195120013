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

STATUS_TABLE

## Using the repository

You need the tools of the ASAP7 chip machine: OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, Python 3 with NumPy, and the `signoff` command, which is the project's
sign-off and is not part of this repository.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model accuracy, bench cases, tile unit bench, sign-off's source checks of both levels (lock, design, bench, mutants), the tile through global placement with the floorplan and scan check, and `signoff run --early` on both levels |
| `make bench` | The top-level testbench's twelve runs in Verilator |
| `make tile-test` | The tile unit bench on four tables |
| `make model-check` | The reference model against double precision and exact arithmetic |
| `make flow` | Synthesis, floorplan, power grid and placement of both levels, with the tile's views for the top |
| `make check-floorplan` | The floorplan and scan targets on both placed levels |

`build/` holds every generated file and may be a link to a cache folder.
