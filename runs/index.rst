Runs
====

Each row is a run that decided something. Times are in ps at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
40 ps of setup uncertainty, on ideal clocks until a tree is built. Hold is the worst hold slack. Overflow and DRC
count are left empty until the level is routed.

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

Runs without layout figures: :doc:`records/tile_gatesim_first` (the tile's first gate-level bench, failed on RTL
assertions judged before reset).

The first back-end pass of the tile, :doc:`records/tile_backend_first`, reached global routing at +10.2 ps of setup
and +7.4 ps of hold slack with no overflow; its detailed routing converged but was lost at filler placement.

The pictures ``sfu_tile_place.png`` and ``sfu_top_place.png`` show the placed levels of the last two runs: the top with
its eight tile outlines, the four SRAMs at the spine's centre and the AXI4-Lite slave at the west end, the tile with its
units in colour.
