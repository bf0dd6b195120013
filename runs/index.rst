Runs
====

Each row is a run that decided something. Setup times are in ps at the slow corner (SS, 0.63 V, 100 C) with 5% derates
and 40 ps of setup uncertainty, on ideal clocks until a tree is built. Hold is the worst hold slack, at the fast corner
once a tree is built. Overflow is the global router's, DRC the router's violations after detailed routing, and the
cell area leaves out fill. Empty cells were not measured at that stage.

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 9 11 8 9 7 8

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`records/first_synthesis`
     - both
     - synthesis
     -
     -
     -
     -
     -
     - 3,642 / 63,509
   * - :doc:`records/tile_place`
     - sfu_tile
     - detailed placement
     - -0.9
     - -0.9
     - -2.7
     -
     -
     - 3,911
   * - :doc:`records/top_place`
     - sfu_top
     - detailed placement
     - -2.5
     - -2.5
     - 12.2
     -
     -
     - 63,509

   * - :doc:`records/tile_backend_first`
     - sfu_tile
     - global route
     - +10.2
     - 0
     - +7.4
     - 0
     -
     - 4,117
   * - :doc:`records/tile_route`
     - sfu_tile
     - GDS, SIGNOFF PASS
     - +30.6
     - 0
     - +6.6
     - 0
     - 0
     - 4,092
   * - :doc:`records/top_backend_first`
     - sfu_top
     - clock tree; global route overflowed
     - -6.9
     - -15.5
     - -5.1
     - 284,321
     -
     - 64,558
   * - :doc:`records/top_route`
     - sfu_top
     - global route
     - +8.4
     - 0
     - +8.5
     - 0
     -
     - 63,934
   * - :doc:`records/top_route` (pin band)
     - sfu_top
     - GDS after 2 detailed-route iterations, sign-off not clean
     - -54.4
     - -94.9
     - -7.4
     - 0
     - 12,117
     - 63,945
   * - :doc:`records/top_closure` (tile, 104 um, M2 to M6)
     - sfu_tile
     - extracted final; chain 0 ended 12.5 um east of its westmost flip-flop
     - +12.1
     - 0
     - +6.1
     - 0
     - 0
     - 4,050
   * - :doc:`records/top_closure` (tile, M2 to M5)
     - sfu_tile
     - extracted final after the ECO
     - +34.7
     - 0
     - +4.0
     - 0
     - 0
     - 4,049
   * - :doc:`records/top_closure` (tile signed off)
     - sfu_tile
     - GDS, SIGNOFF PASS
     - +62.2
     - 0
     - +1.8
     - 0
     - 0
     - 4,022
   * - :doc:`records/top_closure` (top probes)
     - sfu_top
     - first global-route pass of four placements and three abstracts
     -
     -
     -
     - 44,393 to 238,066
     -
     -
   * - :doc:`records/top_closure` (top rebuild)
     - sfu_top
     - clock tree; global route at the calibrated reserve not converged after an hour
     - -55.9
     - -568.4
     - +9.0
     -
     -
     - 67,226
   * - :doc:`records/top_closure` (81 um spine)
     - sfu_top
     - global route, converged; its timing repair not ended
     - -175.3
     - -42,909.0
     -
     - 0
     -
     -
   * - :doc:`records/top_closure` (resistance-aware global route)
     - sfu_top
     - global route converged and repaired; detailed route not ended
     - -26.2
     - -51.3
     - +0.5
     - 0
     -
     - 67,499
   * - :doc:`records/top_closure` (detailed route on the new abstract)
     - sfu_top
     - detailed route, 0 violations after five iterations; extracted
     - -45.7
     - -574.6
     - +1.2
     - 0
     - 0
     -
   * - :doc:`records/top_closure` (ECO with open nets)
     - sfu_top
     - ECO routed with 70 new nets left without wires; withdrawn
     - -17.7
     - -94.5
     - -18.4
     -
     - 0
     -
   * - :doc:`records/top_closure` (queues under their pins, probe)
     - sfu_top
     - detailed placement, not adopted
     - -206.6
     - -15,486.3
     - 12.4
     -
     -
     - 67,113
   * - :doc:`records/top_closure` (three ECO rounds)
     - sfu_top
     - ECO rounds, final database, sign-off OPEN on 3 slew pins
     - +5.5
     - 0
     - +3.8
     -
     - 0
     -
   * - :doc:`records/top_closure` (repeaters and skew trim)
     - sfu_top
     - third ECO round with two repeaters, fourth round, final database, sign-off PASS
     - +5.9
     - 0
     - +3.8
     -
     - 0
     - 7,975
   * - :doc:`records/top_closure` (hold margin round)
     - sfu_top
     - fifth ECO round, 134 hold buffers routed, final database, sign-off PASS
     - +4.9
     - 0
     - +4.5
     -
     - 0
     - 7,985
   * - :doc:`records/top_closure` (release run, tile)
     - sfu_tile
     - clean clone, synthesis to views, sign-off PASS and ``--release`` PASS
     - +62.2
     - 0
     - +1.8
     - 0
     - 0
     - 4,022
   * - :doc:`records/top_closure` (release run, top)
     - sfu_top
     - clean clone, detailed route and first ECO round (second round stopped)
     - +5.3
     - 0
     - -2.9
     - 0
     - 0
     -
   * - :doc:`records/request_order` (tile)
     - sfu_tile
     - rebuilt on the present bench, SIGNOFF PASS, ``--release`` PASS
     - +62.2
     - 0
     - +1.8
     - 0
     - 0
     - 4,022
   * - :doc:`records/request_order` (top)
     - sfu_top
     - mended RTL, six ECO rounds, final database, SIGNOFF PASS, own checks pass
     - +10.9
     - 0
     - +2.4
     - 0
     - 0
     - 67,618

Runs without layout figures: :doc:`records/tile_gatesim_first` (the tile's first gate-level bench, failed on RTL
assertions judged before reset).

The first back-end pass of the tile reached global routing with no overflow, and its detailed routing converged but
was lost at filler placement. The second run routed it to GDS, and the tile's whole sign-off run passed. The top's
first back-end pass built its clock tree, but its global route overflowed and was stopped. With the tile abstract
showing the tile's own M6 wires, the chains reordered along the tree and the SRAMs moved near the spine's ends, the
top's global route converged with no overflow. With the tile's pins clear of its abstract's obstructions, the top's
detailed routing advanced, and after two iterations (2 h 22 min on fourteen threads, 12,117 violations left) the top
was finished, extracted, streamed and run through sign-off, which it does not pass.

The picture ``sfu_tile_place.png`` shows the tile of the first placement run with its units in colour, and
``sfu_top_place.png`` the top placed for ``records/top_route``: the eight tile outlines, the four SRAMs near the
spine's ends, the AXI4-Lite slave at the west end and the top's units in colour (``make images``). ``sfu_tile_route.png`` shows the routed tile's wires on M2 to M6 (``make route-images``),
with its pin edge at the top. ``sfu_top_route.png`` shows the routed top on the mended RTL after its six ECO rounds (its final GDS, record
``records/request_order``): its own wires and straps
over the eight tile outlines, the spine's wiring in the middle and the core ports' nets crossing the inner tile columns
on M6 and M7.
