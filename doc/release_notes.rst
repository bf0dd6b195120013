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

Release 1.0 has not been made: the layouts were built stage by stage over two working sessions, and ``make
signoff`` has not been run as one build from a clean checkout. The RTL carries two mends made after the freeze, to the request order and to the
window write, and the constraints a 25 ps offset between the clock ports (``runs/records/request_order.rst``). On
these sources both levels were rebuilt and signed off:

- ``sfu_tile``: its RTL did not change. SIGNOFF PASS, 27 checks passed (``signoff run signoff/sfu_tile.toml
  --record``), and ``--release`` on the same layout and bench gave SIGNOFF PASS, 28 passed. 104.004 x 68.04 um,
  routed on M2 to M5, setup +62.2 ps at SS, hold +1.8 ps at FF, 2.28 mW.
- ``sfu_top``: SIGNOFF PASS, 29 checks passed (``signoff run signoff/sfu_top.toml --record``), after six ECO rounds:
  setup +10.9 ps at SS, hold +2.4 ps at FF, 49.41 mW, static drop 1.59%, die 436.266 x 225.18 um. ``--release`` on the same
  layout gave SIGNOFF PASS, 30 passed, the record check among them.

The own checks pass on the final files of both levels (``make own-checks CHECK_JOBS=4``): flat timing (setup +9.7 ps
at SS, hold +2.4 ps at FF in func and in shift, skew 80.2 ps at SS), the power ratio (4.40% for the standard cells
alone, 11.54% with the SRAMs, at TT), floorplan, reset simulation, scan simulation (all 9,259 of the top's
flip-flops in its chains) and SLVT share (tile 0.71%, top 0.52%). The hand-off views come from the same databases.

Open items
~~~~~~~~~~

The sign-off pending list is empty. The smallest margins are the top's hold at FF (+2.4 ps at sign-off and timed
flat) and the crossing paths' hold with the 25 ps clock offset (+5.3 ps at FF in the flow's session).
