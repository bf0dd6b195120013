Release notes
=============

Release 1.0
-----------

Release 1.0 is to hand the pool to chip integration as one routed partition, ``sfu_top``, with its eight ``sfu_tile``
copies and four coefficient SRAMs. The RTL is the frozen RTL of the specification's "RTL freeze" section.

Contents
~~~~~~~~

``make handoff`` writes the views that the integration notes list: the pool's GDS with the tiles merged, its
abstract LEF, Liberty at SS, TT and FF, the final netlists and parasitics of both levels, and an SDC for each of the
modes ``func`` and ``shift``. The repository holds the RTL, the testbench, the reference model, the constraints, the
flow scripts and the sign-off configuration from which ``make signoff`` rebuilds both levels.

Verdicts
~~~~~~~~

Release 1.0 has not been made. Its release run, one ``make signoff`` from a clean clone of 7129e66, signed off the
tile and had not finished the top (``runs/records/top_closure.rst``, "Release run"):

- ``sfu_tile``: SIGNOFF PASS in the release run, 27 checks passed, and ``signoff run signoff/sfu_tile.toml
  --release`` on the same files also SIGNOFF PASS. 104.004 x 68.04 um, routed on M2 to M5, setup +62.2 ps at SS,
  hold +1.8 ps at FF, 2.29 mW.
- ``sfu_top``: in the release run, placed, clock tree built, routed to no violations and through its first ECO round
  with the earlier build's figures. Its later ECO rounds, final database, sign-off and own checks had not run. The
  earlier build, made stage by stage with the scripts up to 5f84bcb, gave SIGNOFF PASS, 29 checks passed
  (``signoff run signoff/sfu_top.toml --record``): setup +4.9 ps at SS, hold +4.5 ps at FF, no pin over its slew
  limit, 48.82 mW, die 436.266 x 225.18 um. It was closed by five ECO rounds on the routed database:
  threshold-voltage swaps in place; 67 slew and 7 hold buffers routed to no violations; swaps and two repeaters for
  the last three slew pins, with the clock branch of dispatch word 3 balanced back to its arrival; a skew trim by two
  swaps in place; and 134 hold buffers with a 17 ps margin on the paths from the ports, routed to no violations.

No ``signoff run --release`` has been run on the top.

Open items
~~~~~~~~~~

Every item below stands in ``signoff/pending`` with its figure.

- Flat timing, hold (own check, ``make flat-timing``, on the earlier build): -6.2 ps at FF in func on 122 endpoints
  and -2.4 ps in shift (-12.5 and -7.1 ps before the fifth ECO round). The worst are the request entries of the core
  ports. The flat session counts the port budgets from the mean clock arrival over all the pool's registers, the
  tiles' among them, while the top was closed against the mean over its own registers. Paths from the tiles into the
  result buffers fail flat by up to 2.4 ps, because the tile's timing view times them later than its netlist. The
  fifth ECO round's margin of 17 ps came out at 9.9 ps once routed, and its false path left the tiles' paths out.
  The second ECO round of the release run repairs both with a 30 ps margin, and its result is not yet known. Setup
  (+17.8 ps) and skew (95.2 ps at SS, 61.2 ps at FF) pass.

The other own checks pass on the same files: floorplan, reset simulation, scan simulation (all 9,259 of the top's
flip-flops in its chains), SLVT share (tile 0.71%, top 0.78%) and the power ratio (4.55% for the standard cells
alone, 11.87% with the SRAMs, at TT).

Release run
~~~~~~~~~~~

The release run was started from a clean clone of 7129e66 with an empty build folder. Its tile part passed, as above.
Its top part was stopped in the second ECO round, in the third attempt of that round's detailed route, so the
release run is not complete (``runs/records/top_closure.rst``, "Release run").
