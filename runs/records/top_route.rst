Top routed
==========

The first pass left the top at its clock tree with a global route that did not converge
(``runs/records/top_backend_first.rst``). Three causes were found in the congestion reports and fixed, and the global
route converged. Detailed routing then stalled on the tile's pins under the abstract's obstructions; with the pins
cleared, the top was routed for two iterations, finished, extracted, streamed and run through sign-off, which it does
not pass (last sections).

Tile abstract
-------------

The first pass's overflow inside the tiles sat where no layer was left to the top. The tile's abstract, written with
``write_abstract_lef -bloat_occupied_layers``, blocks M1 to M6 over the whole tile. The global router also halves the
capacity of the layer above a block's obstruction, so M7 over the tiles had no room either, and the core ports' nets
overflowed where they cross the tile rows. Probes of the first pass on the clock-tree database, with the tile's
obstructions changed in a copy of its LEF:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tile abstract
     - M6 resource
     - M7 resource
     - Overflow
   * - M1 to M6 blocked (first pass)
     - 651,453
     - 654,880
     - 284,321
   * - M1 to M5 blocked, M6 as the tile's own wires
     - 871,749
     - 1,158,664
     - 222,258
   * - M1 to M5 blocked, no M6 obstruction
     - 1,038,475
     - 1,519,060
     - 143,053

The tile's own M6 wires total 10.7 mm, about a tenth of its M6 tracks. ``flow/tile_abstract.py`` now joins two
abstracts of the routed tile: M1 to M5 blocked, and M6 as the tile's own wires, its supply straps left as pins. That
abstract is the tile's view for the top and for sign-off. For the global route only, the tiles are swapped for a twin
without M6 obstructions, with a copy of the tile's Liberty under the twin's name, and swapped back afterwards, so that
detailed routing sees the tile's M6 wires.

Scan chains and hold
--------------------

Hold repair after the tree had inserted 12,042 buffers on the scan inputs, because neighbours in a chain sat on
branches that differ by more than a flip-flop's clock-to-output at FF. The chains are now reordered along the built
tree (``flow/scan_reorder.tcl``). On the old clock-tree database the reorder left 92 failing hold endpoints, from
8,757, where ordering by arrival within windows of 16 or 32 flip-flops still left 2,116 and 1,599. Reordering moves
the first flip-flop of a chain away from its port unless it is kept, which cost 97 ps of setup on a ``scan_in`` path,
so each chain keeps its first and last flip-flops.

.. list-table:: Clock-tree stage
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Hold buffers
     - Stage time
   * - first pass
     - -6.9 ps
     - -5.1 ps
     - 12,042
     - 2,691 s
   * - chains reordered
     - -7.0 ps
     - +6.0 ps
     - 1,635
     - 1,002 s
   * - chains reordered, SRAMs at the ends
     - -12.4 ps
     - +8.8 ps
     - 2,132
     - 826 s

After the repair of the clock-tree stage with the SRAMs near the ends, the arrivals from the placement estimate:

.. code-block:: text

   clock: slow core_clk flip-flops    9122 pins, min  561.6 mean  596.2 max  614.3 ps
   clock: slow cfg_clk flip-flops      137 pins, min  588.5 mean  595.1 max  600.0 ps
   clock: slow SRAMs                     4 pins, min  662.1 mean  665.2 max  668.2 ps
   clock: slow tile registers            8 pins, min  590.3 mean  590.7 max  591.0 ps
   clock: worst register clock pin slew 64.2 ps, 4 pins above 60 ps

The tiles' registers (pin arrival plus the internal latency of the tile's view) sit inside the top flip-flops'
spread of 53 ps. The SRAM clock pins are 69 ps after the flip-flops' mean, and four register clock pins are above
60 ps of slew. These are estimates; flat timing on the final files was not run.

A netlist written from the global-route database (with the nets renamed as in the finish stage, below) passed
``make scan-sim-final`` with it as the top's netlist: all nine chains shift, 9,259 flip-flops, 0 mismatches (454 s).
On the same netlist ``make reset-sim-final`` passed from 0 and from X and ``make slvt-share-final`` gave 0.20% SLVT,
and ``make floorplan-final`` passed on the global-route database (spine cells 24.0% of the area beside the macros).

SRAM columns
------------

With the new abstract and chains, the first pass still overflowed by 142,035, and the spine's own overflow (10,536
horizontal) sat at the SRAM columns, where only M6 crosses over 42 um of the spine's 70.2 um. A probe that gave the
router every layer over the tiles showed about 2,000 nets crossing the spine at x = 150 um, against about 1,240
tracks beside and over an SRAM. The SRAMs now stand 40 um in from the spine's ends, where fewer than 400 nets cross.
A taller spine (86.4 um) was tried first and made the first pass worse (231,848), since placement spread the cells and
lengthened the wires. Probes with a congestion report every three iterations:

.. list-table:: Global-route overflow by iteration
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Floorplan
     - First pass
     - 3
     - 6
     - 9
   * - SRAMs at the centre
     - 142,035
     - 20,619
     - 8,727
     - 14,683
   * - SRAMs near the ends
     - 132,401
     - 1,087
     - 15
     - 194

OpenROAD's CUGR router (``global_route -use_cugr``) was tried on the centre floorplan and left 24,779 nets with
overflow.

Global route
------------

The global-route stage converged with no overflow on M2 to M7 after 8 min 31 s of routing, and its repair brought
setup and hold back:

.. code-block:: text

   timing: after global route
   timing: slow setup wns -130.1 ps tns -780.1 ps, hold wns -22.7 ps tns -619.1 ps
   timing: fast setup wns 124.3 ps tns 0.0 ps, hold wns -20.7 ps tns -595.1 ps
   [INFO RSZ-0032] Inserted 714 hold buffers.
   timing: after global route repair
   timing: slow setup wns 8.4 ps tns 0.0 ps, hold wns 10.3 ps tns 0.0 ps
   timing: fast setup wns 124.4 ps tns 0.0 ps, hold wns 8.5 ps tns 0.0 ps

The rerouting after repair left eleven gcells one track over, all in the spine, for detailed routing to settle.

Detailed route
--------------

The first detailed route ran on six threads with a limit of 24 iterations. Pin access took 12 minutes, and after
80 minutes in the first iteration its log, which OpenROAD writes in blocks of 4 kB, still showed only the first
10%. Stack samples showed most threads initializing their workers' costs for fixed objects and connected shapes. It
was stopped and restarted for one iteration on fourteen threads; that iteration had not ended 95 minutes later
(137 minutes in all), when the run was stopped with the session.

The tile's abstract blocked M1 to M5 up to its north edge, so an obstruction covered every tile pin on its own layer
(``disp_data[0]`` on M3 at y = 67.64 to 68.04 um, under an M3 obstruction up to 68.04 um), and a wire that reached a
pin could not end legally. Probes of the first iteration on six threads, from the same global-route database with
the tiles swapped for a changed copy of the abstract, printed the router's progress (``stdbuf -oL``):

.. list-table:: First detailed-route iteration, six threads, elapsed time at each tenth of the workers
   :header-rows: 1
   :widths: 46 9 9 9 9 18

   * - Tile abstract in the probe
     - 10%
     - 20%
     - 30%
     - 40%
     - later
   * - no obstructions at all
     - 2:27
     - 10:36
     - 11:55
     -
     - stopped at 16 min
   * - M1 to M5 cut back to y = 67.0 um, nothing above
     - 2:59
     - 12:14
     - 13:46
     - 29:15
     - stopped
   * - M1 to M5 cut back, exact shapes above, pins clear
     - 2:38
     - 10:57
     - 11:54
     - 22:30
     - 80% at 57:31, 26,832 violations; stopped

The covered pins had held a run on fourteen threads in this iteration for over two hours; with the pins clear the
iteration advances at the pace of an abstract without obstructions. ``flow/tile_abstract.py`` now writes the last
form: below 1.04 um from the north edge M1 to M5 stay bloated, above it they are the tile's exact shapes, and each of
the 618 tile wires that join a pin from inside is cut back 36 nm short of it, so that no obstruction touches a pin.
The script stops if any obstruction still touches a pin.

The top was rebuilt from its floorplan with the new abstract on eight threads. The clock-tree stage gave the same
figures as before (-12.4 ps setup at SS, +8.8 ps hold at FF, 573 s). The global-route stage (1,893 s) ended with hold
met but four setup misses at SS:

.. code-block:: text

   timing: after global route repair
   timing: slow setup wns -75.8 ps tns -134.8 ps, hold wns 11.1 ps tns 0.0 ps
   timing: fast setup wns 95.1 ps tns 0.0 ps, hold wns 9.2 ps tns 0.0 ps

All four are ``scan_in[28]`` to ``scan_in[31]`` into ``u_tile7`` in the func mode: 330 um of wire from the west edge,
156 um of it on M2 in the global route, with about 1 ns of slew at the tile pin (1,080.5 ps for ``scan_in[3]``). The
tile's Liberty gives its input pins no slew limit, so repair sees no violation on these nets; the input buffer's own
pin is at 14 ps.

Detailed routing (``flow/top_detail_route.tcl``) now writes the database after each iteration
(``drt_iterN.odb``), so that a run can be judged and cut while it goes on. On fourteen threads pin access took 3 min
31 s, the first iteration 62 minutes (38,147 violations) and the second, which also reroutes the whole die, 80
minutes (12,117 violations). The run was then stopped, to leave the session time for the finish, GDS and sign-off,
and the snapshot of the second iteration became the routed database: the stage's limit is set to stop after that
iteration (``-droute_end_iter 1``), and the stage's remaining steps (antenna check, database) were run on the snapshot
(no antenna violations; ASAP7 has no antenna rules). The stage has not been rerun from the committed script to
show that it gives the same database; a run on fourteen threads is expected to, but that rests on the router's
determinism at a fixed thread count, not on a comparison. The third full iteration and the repair iterations that
follow it were not run.

An ECO was tried on the first iteration's snapshot (``flow/top_eco.tcl``, which no make target runs): extracted, the
snapshot read -52.4 ps setup at SS (tns -89.5 ps) and -13.0 ps hold at FF (tns -85.7 ps). With a 320 ps slew limit set
on every pin, tile and SRAM pins included, ``repair_design`` on the extracted wires found 816 nets over it and
inserted 1,213 buffers; legalization moved 395 more cells, and 2,752 nets changed. The incremental global route of
those nets, in a fresh session on one thread, was still maze-routing after 25 minutes and was stopped. The ECO is not
part of the flow; the slew misses that it found stand in ``signoff/pending``.

Netlist names
-------------

A netlist written from the global-route database for the scan check stopped Icarus on 835 names: the clock-tree
stage names each buffer that it adds and the buffer's output net alike, and Verilog cannot declare both in one scope.
Sign-off's netlist checks would have stopped on the final netlist in the same way. The finish stage renames each
such net to NAME_net before it writes the database, DEF and netlist, and the clock-tree stage now names its buffers'
output nets NAME_net itself, so the rebuilt top's finish renamed none.

Finish and sign-off
-------------------

The finish stage (fill, netlist, extraction) on the routed database gave, with the extracted wires:

.. code-block:: text

   timing: after detailed route, extracted
   timing: slow setup wns -54.4 ps tns -94.9 ps, hold wns 10.2 ps tns 0.0 ps
   timing: fast setup wns 115.9 ps tns 0.0 ps, hold wns -7.4 ps tns -40.9 ps

``signoff run signoff/sfu_top.toml -j 8`` on the top's GDS, database and final netlist took 66 minutes, most of it in
drc (3,982 s). Its first run also failed every check whose pending row no longer had a miss under it, and found two
configuration gaps (the AXI slave's constant response bit and unread write strobes, which the interface chapter
states, had no ``[[allow]]`` entry; a crossing entry for the shift mode matched nothing, since sign-off does not search
that mode). After those were corrected, the run was repeated with ``--record`` (70 minutes, the same figures):
``SIGNOFF OPEN sfu_top (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks, electrical``. The open
items:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - Result
   * - routing
     - 11,285 router violations in 34 of 38 items (Lef58EolKeepOut on M5 3,930 and on M2 2,217 the largest), mostly in
       the spine's centre between x = 160 and 330 um; the trace finds 1,113 shorts and no open net of 42,060; wire
       length 923,489 um
   * - lvs
     - 519 shorts in the traced GDS, VDD to VSS among them, at the routing violations
   * - drc
     - 925 markers in 14 rules on the 190 of 946 windows that sign-off draws (M4.S.2 300, M4.AUX.3 224, M4.S.1 206,
       V4.S.1-2-3 116 the largest); 114,771 markers in 19 rules that stock blocks break too are not judged
   * - slack
     - setup -51.5 ps (func, SS) on the four ``scan_in`` paths into ``u_tile7``; hold -7.4 ps (FF, both modes) on 11
       endpoints
   * - electrical
     - 594 pins over the 320 ps slew limit at SS (26 at TT, 15 at FF), worst 485 ps at ``output3333/A``
   * - clocks
     - clock-pin slew at TT 81.6 ps against 60 on 31 of 9,259 top flip-flops; skew and port skew pass (94.7 ps and
       36.6 ps)

Passed: placement (39,927 cells, 73.7%), macros, grid, antenna (no rules in the kit), power (46.88 mW, of which the
tiles and SRAMs 39.29 mW), ir (1.585% drop against 2%), corners, parasitics, structure and crossings (after the
correction), equiv, rtl, gatesim on the final netlist, bench, coverage, mutants, design, constrained, sdc, size and
goals.

The project's own checks on the final files of both levels (``make own-checks THREADS=4``, 2 of 6 failed):

.. code-block:: text

   flat-timing: FAIL (func setup WNS -203.4 TNS -756.5 ps, func hold WNS -7.4 TNS -40.9 ps, shift setup WNS 1076.1
                TNS 0.0 ps, shift hold WNS -7.4 TNS -40.9 ps, skew slow 116.9/108.7 ps (latest/earliest), skew fast
                57.9/51.9 ps (latest/earliest); 3 of 4 sessions failed)
   power-ratio: PASS (idle 13.343 mW / workload 111.455 mW = 11.97%, standard cells alone 4.24%, limit 15%)
   floorplan-final: FAIL (sfu_tile, utilization 64.5%, 1 failures)
   floorplan-final: PASS (sfu_top, channels 8.1 to 8.1 um)
   reset-sim: PASS (4 runs: netlist sfu_tile x, netlist sfu_tile zero, netlist sfu_top x, netlist sfu_top zero)
   scan-sim: PASS (sfu_tile 4 chains, 1873 of 1873 flip-flops; sfu_top 9 chains, 9259 of 9259 flip-flops)
   slvt-share: PASS (sfu_tile 0.23%, sfu_top 0.11%, limit 35% for each level)

Flat timing adds, to the top's four ``scan_in`` misses, the paths inside the tiles from those pins to the first scan
flip-flop (-203.4 ps from ``scan_in[31]`` to ``u_tile7/u_capture/lane[26]``), and smaller ones into ``u_tile3`` and
``u_tile6``. Skew at SS is 116.9 ps: after detailed routing the top's own flip-flops spread from 610.6 to 712.9 ps, where
the placement estimate had 562 to 614 ps, since the first two iterations reroute the clock nets with detours; the
tiles' registers arrive at 596.0 to 646.5 ps.

What the misses call for, none of it done in this session: the third full detailed-route iteration and the repair
iterations that follow; then an ECO on the routed database that sets a slew limit on the tile and SRAM pins, repairs
slew and hold on the extracted wires and routes the changed nets (its first trial is above); and a check of the top's
clock-pin slew and skew after that routing.
