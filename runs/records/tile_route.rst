Tile routed to GDS, and its first whole sign-off run
====================================================

``make route-tile final-tile gds-tile views-tile`` took the tile from global route through detailed routing, fill,
extraction, GDS and its views for the top, on six threads, from the databases of the first back-end pass. The route
stage now writes its database before fill, and fill with the fillers and decaps of all three thresholds runs in the
finish stage, where it placed 30,904 filler cells without error.

Detailed routing repeated the first pass exactly (same inputs, same thread count) and took 3,805 s:

.. code-block:: text

   iteration   0     1     2     3    4   5   6   7
   violations  9623  2464  2207  139  7   1   1   0

.. list-table:: Timing of the routed tile, extracted with the platform's rules
   :header-rows: 1
   :widths: 36 32 32

   * - Corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - slow (SS)
     - +30.6 / 0
     - +18.8 / 0
   * - fast (FF)
     - +218.0 / 0
     - +6.6 / 0

Setup came out 20 ps better than at global route (+10.2 ps), as the closing notes lead one to expect. The views for
the top (LEF, and Liberty at SS, TT and FF, each corner in a session of its own) are now written from the routed
database with its parasitics. The slow view gives a clock-tree path of 293 ps from ``core_clk`` to the registers.

The first whole ``signoff run signoff/sfu_tile.toml -j 6`` took 1,136 s. Every check passed apart from the pending rows
it carries, which it reported as ``nothing fails under the pending row``, and the record, which had no row yet:

.. code-block:: text

   figures: bench_results_per_cycle=4 synth_cells=27979 die_area_um2=6738.4 core_area_um2=6382.2 cell_area_um2=4092
     wire_length_um=1.5228e+05 power_mw=2.2643 period_ns=1.25 setup_slack_ns=0.030626 hold_slack_ns=0.006602
     timed_endpoints=7426 exceptions=2 excepted_endpoints=0
   PASS  bench        15 of 15 items passed, 656 s
   PASS  mutants      2 of 2 items passed, 1136 s
   ...   gatesim, equiv, rtl, drc, lvs, routing, ir, clocks, slack: every item but the pending row passed

The gate-level runs, which failed in the first pass on assertions judged before reset, pass on the synthesized and
the final netlist from three random starts and from all ones. The DRC deck ran on 36 of the die's 70 windows, as
sign-off draws them, and found no marker outside the 16 rules that stock blocks break too. LVS on ASAP7 traces metal
and vias to the cells' pins, and extracts no devices. Equivalence and the RTL comparison hold scan_en at 0, and two of
5,776 compare points of the RTL comparison rest on 20,000 random cycles rather than a proof.

Every sfu_tile row was then taken out of ``signoff/pending``, and the run repeated with ``--record``, which wrote
``runs/signoff.csv`` and ended in ``SIGNOFF PASS sfu_tile: 26 passed``, the checks without an object (macros, antenna,
levels and the like) not applicable. The mutants check passed its score with eight survivors in the tile's own units,
each of which needs a better test or a reason (see the verification chapter).

After ``test=sweep`` gained the cases that catch two of the survivors, the whole run was repeated on the same GDS and
gave ``SIGNOFF PASS sfu_tile: 27 passed``, the record now compared with ``runs/signoff.csv``. Six survivors remain,
none of them visible at the ports.
