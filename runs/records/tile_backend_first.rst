First back-end pass of the tile
===============================

``make route-tile`` took the placed tile through the clock tree, global routing and detailed routing
(``flow/tile_cts.tcl``, ``flow/tile_global_route.tcl``, ``flow/tile_detail_route.tcl``) on six threads. Setup is
judged at the slow corner and hold at the fast corner, each repaired with a 10 ps margin.

.. list-table::
   :header-rows: 1
   :widths: 30 20 18 16 16

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Cell area
     - Run time
   * - clock tree, before repair
     - -52.8 / -284.2
     - -39.8
     -
     -
   * - clock tree, after repair
     - +16.6 / 0
     - +8.4
     - 4,106 um2 (64%)
     - 230 s
   * - global route, before repair
     - -27.9 / -62.3
     - -0.1
     -
     -
   * - global route, after repair
     - +10.2 / 0
     - +7.4
     - 4,117 um2 (65%)
     - 499 s

Repair added 1,221 hold buffers after the tree and 151 more at global route. The tree uses LVT BUFx4 to BUFx12 with a
BUFx12 root. The flip-flops' insertion delay is 314.5 to 350.3 ps at the slow corner (36 ps spread) and 174.5 to
201.6 ps at the fast corner, the 191 registers on port paths lie within 17 ps of the mean at both, and the worst
clock-pin slew at the typical corner is 20.5 ps against the limit of 60. ``report_clock_skew`` shows 305 ps only because
it takes the root gate's clock pin, about 81 ps from the port, as a sink. Global routing ended with no overflow,
30.3% use overall and 52.6% on M2, 196,700 um of wire. SLVT is 74 of 31,754 cells (0.2%).

Detailed routing converged in 60 minutes with 0 violations:

.. code-block:: text

   iteration   0     1     2     3    4   5   6   7
   violations  9623  2464  2207  139  7   1   1   0

Most early violations were end-of-line keep-outs on M2 (1,263 of 2,464 in iteration 1), so a higher M2 adjustment at
global route is the first thing to try to shorten it. The stage then stopped at filler placement:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for RVTN

so it never wrote its database, and the routing was lost. The route stage now writes ``6_3_route.odb`` right after the
router, and fill, with the fillers and decaps of all three thresholds, moved to the finish stage. That fill was tried on
``6_2_grt.odb``: 30,904 fillers, ``check_placement`` and the supply check clean. Detailed routing was not rerun, so
there is no routed database, GDS or sign-off run of the tile yet.

The clock-tree stage also buffers every port (565 inputs, 51 outputs), because sign-off's electrical check fails a
switching port without a buffer. That belongs in the placement stage. Not run: KLayout DRC, extraction, and the
finish stage's reports.
