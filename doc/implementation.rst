Implementation
==============

Each level is synthesized with OpenROAD-flow-scripts and then taken through the team's own OpenROAD stages:
floorplan, power grid, global placement with the scan chains, and detailed placement with timing repair. ``make flow``
builds both levels. Every stage saves its database under ``build/<level>/`` and writes a key with the hashes of its
inputs, so make reruns only the stages whose inputs changed in content. The tile is built first, and its placed
database gives the LEF and the Liberty views (slow, typical and fast, each written in a session of its own) that the top
reads.

Synthesis
---------

Both levels are mapped for the slow corner with LVT first, so that flip-flops and clock buffers come out LVT, RVT and
SLVT next. The stock adder map is left out and adders go through ABC, and every module is kept, so that each cell
carries its unit's name. ``DFFHQx4``, which has no scan twin, is kept out on make's command line. The top reads the
tile as a black box. With ``SYNTH_ARGS = -noabc`` the tile came out at 28,308 cells and -3.3 ps after placement,
against 27,979 cells and -0.9 ps without it, so the flow keeps the default.

Synthesis with LVT, RVT and SLVT leaves about half of the cells SLVT, far above the specification's 35% for each level.
The floorplan stage therefore swaps every SLVT cell for its LVT twin, and timing repair brings SLVT back only where a
path needs it.

.. list-table:: Cells at the first synthesis by unit, tile (``make synth-tile``)
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Cells
     - Flip-flops
   * - input capture and lane select
     - 1,354
     - 140
   * - unpack and special values
     - 2,366
     - 219
   * - exp2 range reduction
     - 1,299
     - 81
   * - seed polynomial
     - 12,225
     - 439
   * - multiply-add ring and sequencer
     - 9,744
     - 786
   * - rounding, flags and pack
     - 967
     - 203
   * - control, gates
     - 24
     - 5
   * - total
     - 27,979
     - 1,873

.. list-table:: Cells at the first synthesis by unit, top with LANES = 4 (``make synth-top``)
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Cells
     - Flip-flops
   * - request ports and table address
     - 4,967
     - 1,208
   * - request network
     - 2,771
     - 3
   * - lanes with spare entries
     - 3,828
     - 1,432
   * - assignment and dispatch
     - 2,134
     - 585
   * - output buffers
     - 3,336
     - 1,528
   * - core result queues
     - 13,107
     - 4,320
   * - AXI4-Lite slave and window
     - 971
     - 174
   * - stall, reset, rest
     - 80
     - 9
   * - total
     - 31,194
     - 9,259

Eight tiles and the top come to 255,026 cells at LANES = 4, against the specification's 183,000. The tile is 33% over
its plan, mostly in the seed polynomial (12,225 cells against 3,500), whose exact evaluation of c0 + c1 d + c2 d^2 in
carry-save form is mapped for speed. The top is 2.1 times its plan, mostly in the result queues (12 entries of 42 bits
for each of the eight cores and their read multiplexers) and in the inverters that the inverted-output flip-flops add at
module boundaries. Setting LANES to 3 would remove about 1,500 cells, which brings the total no nearer to 183,000 in any
useful measure and would cut two-pass throughput to three results a cycle, below the specification's four. LANES
therefore stays at 4. Both levels are well inside the specification's bars for synthesized cells (63,000 for the tile
and 45,000 for the top, 1.5 times the limits' cell counts).

Floorplans
----------

Tile
   The tile's die is 104.004 x 68.04 um (7,076 um2), a core margin of 1.08 um all round (6,710 um2 of core). The
   first outline, 99.036 x 68.04 um, was sized from the first synthesis for 60% at placement, and the routed tile
   filled 64.5% of it: the tree, the port buffers and 1,372 hold buffers on the scan paths added the rest. The chains
   are now reordered along the built tree, as at the top, and the outline is widened so that the routed cells,
   about 4,050 um2 with taps, fill 60% of the core. The die keeps its height, so the top's spine and rows stay where
   they were. All pins sit on the north edge, the pin edge, on M3 and M5, in the order of the dispatch bus, with the
   clock pin at the middle of the edge. The tile routes on M2 to M5 with the clock on M4 and M5, and keeps M6 for
   its straps, so that the top can cross it on M6 and M7. Its grid has M1 and M2 rails and M5 and M6 straps, with
   supply pins on M6.

Top
   The die is 436.266 x 225.18 um (98,238 um2). The tiles sit in two rows of four with channels of 4.05 um, inside the
   specification's 12 um; the channels hold no cells and carry no wires, and the height that narrowing them saved
   went to the spine. The north row is placed mirrored (MX), so every pin edge faces the spine, which runs from
   y = 72.09 um to 153.09 um (81.0 um high). The four SRAMs stand upright near the spine's ends, 40 um in: lanes 0 and 1 at the west end,
   mirrored with their pins east, and lanes 2 and 3 at the east end with their pins west, each with a 2 um halo. The AXI4-Lite slave's cells
   are held in a region at the west end of the spine, next to its pins. Core pins 0 to 3 are on the north edge and 4 to 7
   on the south edge on M7, over the two middle tiles of each row, at a pitch of 0.449 um. AXI4-Lite, clocks, resets and
   scan are on the west edge on M4 and M6, at the spine. The top routes on M2 to M7, with M7 straps over the tiles at a
   10.8 um pitch that land on the tiles' M6 pins, and M8 and M9 straps at 21.6 um.

Spine routing
   The plan counted about 960 wires westward past the SRAMs, against about 1,540 tracks on M4 and M6 after the grid.
   ``flow/spine_route.tcl`` global-routes the placed top and counts the nets whose route guides cross a cut just west of
   lane 0's SRAM, over the spine's 70.2 um. With the SRAMs at the centre, an early placement gave:

   .. list-table::
      :header-rows: 1
      :widths: 25 25 25 25

      * - Layer
        - Nets
        - Tracks
        - Use
      * - M2
        - 419
        - 1,747
        - 24%
      * - M4
        - 547
        - 1,463
        - 37%
      * - M6
        - 652
        - 953
        - 68%
      * - all
        - 1,562
        - 4,163
        - 38%

   The demand is higher than the plan's count because the top's own logic spreads along the spine on both sides of
   the cut, and every layer had room at that stage.

   That placement had no clock tree and few hold buffers. After the tree, the global route overflowed at the SRAM
   columns, where about 2,000 nets crossed, and the SRAMs were moved near the spine's ends
   (``runs/records/top_route.rst``).

Scan
----

After the floorplan every plain flip-flop is swapped for the ASAP7 SDFH of the same drive and threshold with its SE on
``scan_en`` (``flow/scan.tcl``). After global placement the chains are stitched by location. The flip-flops are cut into
bands of equal count by height, and each chain runs east along its band's upper half and back west along its lower half,
so every chain starts and ends on the west side. A synchronizer's second stage follows its first directly, so that no
chain ends on a first stage. Each tile has four chains of 468 or 469 flip-flops. The top has eight chains of 1,140 or
1,141 core_clk flip-flops and one chain of the 137 cfg_clk flip-flops. Every clock gate is ICGx1 with its test enable on
``scan_en``.

Once the top's clock tree is built, each of its chains is reordered along the tree (``flow/scan_reorder.tcl``), keeping
its flip-flops, its first and last flip-flop and every synchronizer pair. The tree is walked depth first, with the
branches under each clock cell in order of falling mean arrival at the fast corner, so that neighbours in a chain share
most of their clock path and each shift path runs from the later clock to the earlier one. In location order, most
neighbours sat on branches that differ by more than a flip-flop's clock-to-output at FF, and hold repair needed
12,042 buffers. After reordering it needed 1,635 (``runs/records/top_route.rst``). The tile's chains keep their location
order, with which it was signed off, 1,372 hold buffers included.

Both sign-off modes hold ``scan_en`` constant, so the flow sees no setup path on it, and repair builds its tree as a
chain of buffers, 82 deep at the top (about 3.3 ns) and 30 in the tile. That fits the 10 ns shift period, and the clock
tree stage is the place to rebuild it as a balanced tree.

Placement
---------

Global placement runs with timing and routability driven, then the chains are stitched, and detailed placement follows
with timing repair at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 40 ps of setup uncertainty, on ideal
clocks. The tile is placed at a target density of 0.70. The top's cells cover about a quarter of the spine beside the
SRAMs, and they are placed at 0.40 with one site of padding on each side of every cell, which spreads them along the
spine and leaves the router room for pin access. At 0.60 the logic packed into the spine's centre, where detailed
routing failed. ``make check-floorplan`` holds the placed databases and the flow's settings to the floorplan and scan targets:
utilization, keep-outs, pin sides, macro orientation, chains and routing layers.

.. list-table:: Placed results
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Cell area
     - Utilization
     - Worst setup slack
     - Total negative slack
   * - sfu_tile
     - 3,911 um2
     - 61%
     - -0.9 ps
     - -0.9 ps
   * - sfu_top
     - 63,509 um2
     - 73%
     - -2.5 ps
     - -2.5 ps

Both levels are within the 5% of the period (62 ps) that the first placement pass aims at. The top's figures use the
tile's views from its placed database, and its utilization counts the tiles and SRAMs as macros.

Tile back end
-------------

``make gds-tile views-tile`` takes the placed tile through the clock tree, global and detailed routing, fill,
extraction and GDS, on six threads. Setup is repaired at the slow corner and hold at the fast corner, each with a 10 ps
margin that covers the tile's hold reading a few ps worse in flat timing. The tree runs from ``core_clk`` through the
root gate and the stage gates, with LVT BUFx4 to BUFx12 and the clock estimated on M5. After the tree the SDC is read
again, so that the port budgets count from the mean arrival of the built tree. Signals route on M2 to M6 and the clock
on M4 to M6 with a quarter of every layer's tracks held back. ASAP7 has no antenna rules, so ``check_antennas`` finds
nothing to repair. Fill uses the fillers and decaps of all three thresholds, because the filler placer fills a gap only
with cells of its neighbours' implant.

.. list-table:: Routed tile (records in runs/)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - Setup WNS at SS, extracted
     - +30.6 ps
     - ``make final-tile``, sign-off slack
   * - Hold WNS at FF, extracted
     - +6.6 ps
     - same
   * - Detailed-route violations
     - 0, after 8 iterations in 3,805 s
     - ``make route-tile``
   * - Cell area, utilization
     - 4,092 um2, 64.5% of the core
     - sign-off placement, ``make floorplan-final``
   * - Clock insertion at SS
     - 293 ps (the view's clock-tree path)
     - ``make views-tile``
   * - Power with the workload's activity
     - 2.26 mW
     - sign-off power

The views for the top are written from the routed database with its parasitics, one corner a session, from the SDC's
``views`` mode, which leaves out port drivers, derates and uncertainty.

Top back end
------------

``make gds-top`` builds the top's clock tree, routing and GDS. ``core_clk`` has a trunk of three BUFx12f buffers from
the west pin to two taps at the spine's centre, placed clear of the SRAMs. One tap feeds the eight tile clock pins through a buffer in the middle
of each half and a buffer beside each pin, with equal wires, and the tree builder skips these nets. The other tap
carries the register tree that the tree builder makes. The SRAM clock pins are taken off before the tree and hung on
the nearest ungated leaf, each through a BUFx4, because the tree builder would give them a macro tree of their own.
Delay buffers at the clock gates' pins bring the gated branches together, and a delay at whichever tap is early lines
the top's flip-flops up with the tiles' registers, whose insertion delay comes from the tile's view. ``scan_en`` is
rebuilt as a tree by location, since placement repair leaves it as a chain of buffers.

After the tree the top's chains are reordered along it (see Scan), and hold repair then pads the few shift paths
left between branches. A second hold repair at FF, with a margin of 30 ps, then covers the paths that no flip-flop of
the top launches (those from the ports and from the tiles), for the pool's flat timing, so that its buffers are placed
and routed with the rest. Set on the routed top, the same margin took about 780 buffers and an ECO route that did not
finish. Every clock net above the flip-flops (the trunk, the branches and the nets that drive clock
gates, buffers and macros) then gets a non-default rule of double spacing on M4 to M7, which the tree builder gives
only its upper levels. The leaf nets, which drive flip-flops, keep the default rule: with the rule on every clock net,
650 of the 707 spacing markers on clock nets in the spine after the detailed router's second iteration sat at the
default spacing, among the result queues' gated entry clocks where the spine is densest (see the top's closure
record).

The top reads the tile through ``build/sfu_tile/sfu_tile.lef`` (``flow/tile_abstract.py``), which blocks M1 to M5 over
the tile up to 1.04 um from its north edge and shows the tile's exact M1 to M5 shapes in that band, where all its
signal pins sit. In the band, each tile wire that joins a pin from inside stops short of the pin, so that no
obstruction touches a pin: 50 nm on M5, beyond its end-of-line keepout of 48 nm, and 36 nm on M1 to M4. The tile
routes nothing but its supply straps on M6, so the abstract leaves M6 open, and the top crosses the tiles on M6
between the straps and on M7. The global and detailed routers read the same abstract.
The global route keeps 30% of M2 to M4, 25% of M5 and M6 and 10% of M7 in reserve. A reserve of half on M2 to M4
had been read from the detailed router's violations after its first iteration on the 70.2 um spine, but those are the
violations that its later iterations repair. On the 81 um spine that reserve converged on the placed top only after
19 extra iterations (37 minutes); after the clock tree one of 40% had not converged in 78 minutes, and this one
converged in eleven extra iterations (``runs/records/top_closure.rst``).
Every global route of the stage, and the ECO's global route, is resistance-aware, which puts long nets on the upper, less
resistive layers. Without it the router detoured the clock nets on M4: the top's flip-flops were clocked 761 to 978 ps
at SS on routed wires against 685 to 782 ps by the placement estimate, and setup stood at -739.8 ps before repair;
with it, 695 to 796 ps and -19.3 ps (``runs/records/top_closure.rst``). The stage prints the clock arrivals by group
after its first route and reads the SDC again, so that the port budgets count from the routed clock.
The stage's repair of slew and capacitance keeps 15% under the SDC's limits, because the detailed route lengthens the
wires. After each repair the stage reroutes incrementally, routes the whole design again where overflow is left, and
stops if any remains. Detailed routing runs
on fourteen threads with no iteration limit and writes the database after each iteration.

The ECO (``flow/eco.tcl`` for its first two rounds) works on the routed database in six rounds, each a stage of its
own. Each extracts its input's wires in a session of its own, times the changed nets on placement estimates and the
rest on the extracted wires, reads the SDC again so that the port budgets count from the mean clock arrival on those
wires (as sign-off's do; read before, they showed +1.2 ps of hold at FF where sign-off found -3.5 ps), and stops if
the timing got worse, keeping that database under another name for reading.

- The first round, ``6_4_eco`` (``make eco-top``), changes no wire. It repairs setup with threshold-voltage swaps
  alone, then swaps to SLVT each clock gate whose enable still misses setup (the repairs may not use clock gates, and
  the SLVT gate's enable setup time at SS is about 34 ps against 57 ps on the RVT one). It stops unless no cell was
  added or removed and every net keeps its pins, and applies the swaps in a session of its own that stops if any net
  is left without wires: the kit's L, R and SL views of a cell differ only in their names and implant layers, but the
  repair's own swaps dropped the wires of 132 nets of the routed top (``runs/records/top_closure.rst``).
- The second round, ``6_5_eco`` (``make eco2-top``), repairs slew and capacitance with a 5% margin under the SDC's
  limits, then setup at SS with no margin and hold at FF with 3 ps, then hold at FF with a 20 ps margin on the paths
  that no flip-flop of the top launches (those from the ports and from the tiles), for the pool's flat timing. It
  then legalizes only the new and resized cells, strips the wires of every changed net,
  routes globally the nets left without wires (on a routed database the global router routes only those and leaves
  the rest as they are), stops if any of them has no guides, routes in detail to no violations, and stops if any
  signal net is left without wires (``flow/route_check.tcl``). An earlier form started the incremental global route
  after the repairs in a session that had not routed globally: it rerouted no net, and the detailed router left the
  70 nets of the ECO's new buffers without wires.

- The third round, ``6_6_eco`` (``flow/eco_slew.tcl``, ``make eco3-top``), swaps in place the driver of each pin that
  the second round's route left over its slew limit: to SLVT, or to LVT where SLVT would take hold at FF below zero,
  keeping a swap only if hold at FF stays at or above zero. Each net that still has a pin over the limit then gets a
  repeater halfway between its driver and those loads: the buffer that it drives for a data net, BUFx4 at RVT for a
  clock net. The round routes the changed nets with the second round's steps (``flow/eco_route.tcl``), extracts, and
  puts each clock branch back at its earlier arrival at FF by swapping the repeater and the buffers that feed it
  alone one threshold voltage at a time. On the routed top the swaps left 3 of 10 pins over the limit; two repeaters
  (one on a data net to three tiles, one after the clock gate of dispatch word 3) took them to none, with four nets
  routed to 0 violations in 58 minutes, and five balancing swaps brought word 3's branch from 20.2 ps late to 2.0 ps
  (``runs/records/top_closure.rst``, "Repeaters on the last slew pins").
- The fourth round, ``6_7_eco`` (``flow/eco_skew.tcl``, ``make eco4-top``), trims the core_clk skew: it swaps one
  step faster, in place, the driver of the clock pin of each of the top's flip-flops that arrives more than 97 ps
  after the earliest at SS, keeping a swap only if setup at SS and hold at FF stay at or above zero. The top's
  registers span the pool's: the tiles' arrive inside their range. On the routed top two entry-clock buffers of
  queue 2 went to SLVT, taking the spread from 100.2 to 95.2 ps ("Skew trim").

- The fifth round, ``6_8_eco`` (``flow/eco_hold.tcl``, ``make eco5-top``), repairs hold at FF with a 17 ps margin on
  the same paths as the second round's margin, and routes its buffers with the second round's steps only if it adds
  any. The margin stays under the second round's, so that what routing takes from that round's buffers does not
  bring them back for another route, and covers the 16.1 ps by which the pool's flat timing, whose port budgets count from the mean over all
  the pool's registers, reads the request ports worse than this level, and the 7.6 ps by which it reads the paths
  from the tiles into the result buffers worse than the tiles' timing views. An earlier form set its false path from
  ``all_registers``, which holds the tiles in this level's timing, and so repaired the port paths alone, with a 17 ps
  margin (134 buffers, 9.9 ps left once routed; "Hold margin for the pool's flat timing").

- The sixth round, ``6_9_eco`` (``flow/eco_tile_inputs.tcl``, ``make eco6-top``), changes no wire. It looks for the
  tile input pins, clock pins left out, that a chain of repeaters carries straight from an input port of the pool with
  less than 45 ps of setup slack at SS, and swaps the chain's repeaters one threshold voltage at a time, from the
  port on, until the pin has 45 ps, keeping a swap only if setup at SS and hold at FF stay at or above zero and the
  pin keeps 17 ps of hold at FF. A tile's timing view is written without derates, and the top cannot derate a
  macro's setup arc, so the view leaves out the 5% OCV on the tile's own clock insertion and on its first wires from
  the pin: timed flat, the scan-in pins of ``u_tile7`` had 29 to 39 ps less setup slack than this level gave them,
  and ``scan_in[29]`` missed by 8.0 ps where this level gave +30.6 ps. On the rebuilt top one repeater went from RVT
  to SLVT and the pin went to +48.2 ps (``runs/records/request_order.rst``, "Sixth ECO round").

The final stage, which reads the sixth round's database, stops too if any signal net has no wires. Each level's
GDS is streamed again whenever its final database changes.

The first pass ended after the clock tree with a global route that overflowed
(``runs/records/top_backend_first.rst``). ``runs/records/top_route.rst`` gives the causes, the fixes, the tile
abstract's pin band and the state of detailed routing.
