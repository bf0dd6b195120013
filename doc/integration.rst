Integration notes
=================

The pool is handed to chip integration as one routed partition, ``sfu_top``, which contains the eight ``sfu_tile``
copies and the four coefficient SRAMs. ``make handoff`` collects its views in ``build/handoff/``.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``sfu_top.gds``
     - Layout of the partition, tiles and kit cells merged. The fakeram_256x64 SRAMs are left as empty cells, because the
       kit ships no layout for them.
   * - ``sfu_top.lef``
     - Abstract with pins and obstructions on M1 to M9
   * - ``sfu_top_slow.lib``, ``sfu_top_typical.lib``, ``sfu_top_fast.lib``
     - Timing models at SS, TT and FF, each written in an OpenROAD session of its own, without port drivers, derates or
       uncertainty
   * - ``sfu_top.v``, ``sfu_tile.v``
     - Final netlists. ``sfu_top.v`` instantiates ``sfu_tile``, which ``sfu_tile.v`` defines.
   * - ``sfu_top.spef``, ``sfu_tile.spef``
     - Extracted parasitics of each level. Read the tile's once for each copy, with ``read_spef -path u_tileN``.
   * - ``sfu_top.sdc``
     - Constraints. The mode comes from ``SIGNOFF_MODE`` (``func`` or ``shift``). The port budgets use the sign-off
       command's ``at_mean_arrival`` procedure, which the integrating flow must provide.

Partition
---------

The die is 428.544 x 214.38 um. Core ports 0 to 3 are on the north edge and 4 to 7 on the south edge, on M7.
Clocks, resets, AXI4-Lite and scan are on the west edge, on M4 and M6, with ``core_clk`` at the middle of the spine.
Signals route on M1 to M7, so the chip may cross the partition on M8 and M9 only between the supply straps.

Supplies and bumps
------------------

VDD and VSS reach the partition on M9 straps that run the full height of the die. Each strap is 1.6 um wide, and each
rail has one every 21.6 um, VSS centred at 8.05 um and VDD at 11.25 um from the west edge. M8 straps run east-west at
the same pitch.

The bumps sit on the M9 straps. Each rail's bumps are 43.2 um apart in both directions, and the VSS array is offset
from the VDD array by half a pitch both ways. A bump is a 16 um pad, and it feeds its strap at five points over 12 um.
Static IR-drop analysis takes these points as its sources (``flow/bumps.py`` writes them into
``signoff/sfu_top.toml``), never the whole length of the straps.

.. list-table:: Bump pattern
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - Columns (x of the strap centre, um)
     - Rows (y of the pad centre, um)
   * - VDD
     - 32.85 + 43.2 k, k = 0 to 9
     - 21.6, 64.8, 108.0, 151.2, 194.4
   * - VSS
     - 8.05 + 43.2 k, k = 0 to 9
     - 43.2, 86.4, 129.6, 172.8

The specification's static drop limit of 3% per rail is shared out as 1% inside each tile, fed at its own M6 pins,
and 2% in the top, fed at these bumps. The SRAMs count 3 mW each.

Clocks and scan
---------------

``core_clk`` runs at 1.25 ns. ``cfg_clk`` must be delivered at its port as ``core_clk`` divided by two, with its
rising edges aligned to those of ``core_clk``, since paths between the two clocks are timed as synchronous. In scan
shift both clocks run at a quarter or less of their functional frequency (10 ns and 20 ns), and ``scan_en`` is held
high. The chains are listed in the verification chapter.
