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

Release 1.0 has not been made. The pool is not signed off at the commit that these notes describe:

- ``sfu_tile``: SIGNOFF PASS on its rebuilt layout, 104.004 x 68.04 um, routed on M2 to M5: setup +62.2 ps at SS,
  hold +1.8 ps at FF, figures in ``runs/signoff.csv`` (27 checks passed when recorded; 28 on sign-off 1.6d, on a
  rebuild from the committed files with the same figures). An earlier database of the rebuild had failed on 17 open
  nets that a threshold-only ECO left, which the ECO stage now routes again.
- ``sfu_top`` was rebuilt on the new tile with its spine raised to 81.0 um (die 436.266 x 225.18 um), routed to no
  violations, and closed by three ECO rounds on the routed database (threshold-voltage swaps in place; 67 slew and 7
  hold buffers routed to no violations; drivers of the last slew violations swapped in place). Its sign-off run,
  ``signoff run signoff/sfu_top.toml --record``, ended SIGNOFF OPEN: 28 checks passed, among them slack (setup +5.1 ps
  at SS, hold +4.0 ps at FF), routing, LVS, DRC and clocks; electrical is open on 3 pins over the 320 ps slew limit
  (``runs/records/top_closure.rst``).

No ``make signoff`` from a clean checkout and no ``signoff run --release`` has been run.

Open items
~~~~~~~~~~

Every item below stands in ``signoff/pending`` with its figure.

The rows of ``signoff/pending`` hold this build's figures: the top's electrical item (3 slew pins, worst 333.4 ps on
``wire2673/A``, and the gated clock of dispatch word 3), and three own checks on the final files: flat timing (hold at
FF -11.2 ps at the request ports, which sign-off's hierarchical slack passes), skew (100.2 ps at SS against 100 ps)
and the scan simulation (9,256 of 9,259 flip-flops counted in the chains). The power ratio passes (4.55% for the standard
cells alone, 11.87% with the SRAMs, at TT); its bench now models the LVT and SLVT clock gates that the ECO uses.

Release run
~~~~~~~~~~~

The release run, one ``make signoff`` from a clean checkout of the release commit, has not been made.
