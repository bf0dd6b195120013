Request order, window write and clock offset
============================================

Two RTL defects and two constraint gaps were mended in one change, and the top was laid out again on it. The tile's
RTL did not change. This machine's build folder was empty, so the tile was rebuilt from its sources too.

Request order
-------------

The request network ordered the cores with ``3'(d - int'(pointer)) < 3'(c - int'(pointer))``. A size cast keeps its
operand's signedness, so both sides were signed 3-bit values, and the order started at pointer + 4 while the pointer
update took the core after the last one granted as the next start. With three lanes, core 0 idle and cores 1 to 7
offering two-pass work in every cycle, the pointer kept returning to 4 and core 7 was never granted. The dispatch's
lane and tile orders used the same cast. Each order now counts an unsigned distance from its pointer
(``rtl/top/sfu_request_network.sv``, ``rtl/top/sfu_dispatch.sv``).

``divide_load`` now ends with three sections in which a group of cores offers a request in every cycle, and checks
that each busy core's results over a 1,024-cycle window lie within 25 of the busy cores' mean. The same bench was run
on the present RTL and on a copy with the three mended modules as they stood before (``+max_errors=200``, so that
each run goes to its end), at four lanes and, by ``make bench-lanes3``, at three:

.. list-table:: Results a cycle for each busy core, over the window
   :header-rows: 1
   :widths: 34 33 33

   * - Case
     - RTL before the mend
     - Present RTL
   * - three lanes, cores 1 to 7, two-pass
     - 0.667, 0.666, 0.666, 0.444, 0.334, 0.223, 0.000
     - 0.429 each
   * - four lanes, cores 1 to 7, two-pass
     - 0.666 (core 4), 0.555 to 0.557 (the others)
     - 0.571 each
   * - four lanes, cores 0 to 4 and 6, four-pass
     - 0.461 (cores 0 to 3), 0.078 (cores 4 and 6)
     - 0.333 each
   * - four lanes, cores 0 to 5, two-pass
     - 0.666 (cores 0 to 3), 0.390 (cores 4 and 5)
     - 0.667 each

The mend moved two recorded bench figures: ``divide_load``'s worst wait from 73 to 37 cycles and ``stall``'s
``stall_reads_set`` from 4 to 12. The window replays of ``axi_window`` pass unchanged.

Window write across both resets
-------------------------------

A high-half window write starts on the core side one core_clk cycle after the slave raises its request, and the SRAMs
take the address, data and write enable from the slave at the next edge. After a core reset the core side can start
on a cfg_clk edge. When the slave's synchronized reset took effect on that same edge, the write went ahead with the
slave already reset: the read's address, a cleared low half and whatever stood on ``axi_wdata``. The write enable is
now qualified by the request (``rtl/top/sfu_window.sv``).

``resets`` now ends with a sweep of 741 alignments of the write against a core reset and a configuration reset that
overlap (core reset from 2 cycles before to 16 after the write is presented, held 8 to 10 cycles, configuration reset
from 8 cycles before to 4 after the core reset's release). After each, every lane must hold the written word's old or
whole new value and the last-read word unchanged. On the RTL before the mend 14 of the 741 alignments wrote {new high
half, 0} into the last-read word in every lane, at both lane counts. On the present RTL none does.

Constraints
-----------

The chip may deliver the two clocks up to 25 ps apart at the ports, either way. ``constraints/sfu_top.sdc`` adds that
offset to the uncertainty of every path between them, in both directions (65 ps setup, 35 ps hold). A probe on the
clock-tree database showed the term in the paths (``-65.0 inter-clock uncertainty`` on a setup path from cfg_clk to
core_clk, ``35.0`` on the hold paths both ways).

The shift constraints for the chip hold the scan flip-flops' SE pins at 1 in place of the ``scan_en`` port. The flat
timing check now writes the hand-off copies with ``flow/handoff_sdc.tcl`` and times with them.

Margins ahead of the main route
-------------------------------

The earlier release run's second ECO round added about 780 buffers for its 30 ps hold margin on the port and tile
paths, and its detailed route did not finish. The margins now sit before the main route:

- The clock-tree stage repairs hold at FF with 30 ps on the port and tile paths: 881 endpoints, 780 hold buffers.
- The global-route stage repairs slew and capacitance with 15% under the limits: 214 violations, 287 buffers. The
  stage took 2,553 s, against 1,294 s before.
- The second ECO round keeps 5% for slew and capacitance and 20 ps on the port and tile paths, and the fifth 17 ps.

Rebuild
-------

The build folder was empty, so the tile was rebuilt from its sources (``make gds-tile views-tile``, twelve threads) and
the top from its synthesis on (``make gds-top``), on this change's scripts:

.. list-table:: Stages of the rebuild
   :header-rows: 1
   :widths: 30 15 55

   * - Stage
     - Time
     - Result
   * - tile, synthesis to views
     - 37 min
     - route 1,311 s to 0 violations; ECO found nothing; +62.2 ps setup at SS and +5.5 ps hold at FF extracted, as in
       the release run
   * - tile sign-off, ``--record``, ``-j 6``
     - 13 min
     - SIGNOFF PASS sfu_tile, 27 passed; mutants 29 of 30 (two proved equivalent), control 16 of 20
   * - tile sign-off, ``--release``, ``-j 1``
     - about 90 min, beside the top's route
     - SIGNOFF PASS sfu_tile, 28 passed
   * - tile sign-off, ``--record``, ``-j 6``, after the stall dispatch sections joined the bench
     - 18 min, beside the top's ECO route
     - SIGNOFF PASS sfu_tile, 27 passed; mutants 28 of 30 (one proved equivalent), control 16 of 20
   * - top synthesis
     -
     - 32,840 cells, 9,259 flip-flops (31,194 cells before, on the RTL before the mends; the result queues alone
       gave 14,659 cells against 13,107)
   * - top placement
     - 124 s
     - +3.9 ps setup at SS (-33.4 ps before), 38,372 cells placed
   * - top clock tree
     - 520 s
     - 780 margin hold buffers; +12.7 ps setup at SS, +8.5 ps hold at FF
   * - top global route
     - 2,553 s
     - overflow 0; 287 slew buffers at the 15% margin; +10.8 ps setup, +10.1 ps hold
   * - top detailed route (fourteen threads)
     - 8,440 s
     - 31,123, 4,106, 2,823, 108, 0 violations
   * - first ECO round
     - 330 s
     - 83 cells swapped in place; -61.4 to +10.0 ps setup at SS, hold +3.8 ps at FF; 109 then 93 pins over the
       slew limit (213 in the release run)

The first ECO round's figures from the flow's extraction:

.. code-block:: text

   timing: before ECO, extracted
   timing: slow setup wns -61.4 ps tns -2620.2 ps, hold wns 17.2 ps tns 0.0 ps
   timing: fast setup wns 139.4 ps tns 0.0 ps, hold wns 3.8 ps tns 0.0 ps
   flow: eco before: 109 slew and 0 capacitance violations
   cells: 0 added, 83 resized, 0 removed by the ECO
   timing: after ECO, extracted
   timing: slow setup wns 10.0 ps tns 0.0 ps, hold wns 17.2 ps tns 0.0 ps
   flow: eco after: 93 slew and 0 capacitance violations

The second round found 36 slew violations at its 5% margin (45 buffers), 3 hold buffers at 3 ps and the rest of its
71 new cells at the 20 ps margin on the port and tile paths, against 1,090 cells in the release run. Its detailed
route stopped at the start of its first pass on a pin without an access point (``DRT-1231``, the SE pin of
``g_buffer[1]`` entry 3 bit 26 on ``scan_enable_1_254_net``, a net that the round had not changed), although pin access
had just found one on every pin (``#stdCellPinNoAp = 0``). The stage stripped that net and started again. The
second attempt's passes went 1,248, 81, 32, 5, 5 and 0 violations (36 and 38 minutes for the first two, 98 minutes
in all), and the round ended at +10.2 ps setup at SS and +4.3 ps hold at FF with 6 pins over the slew limit. The
build folder was kept from one working session to the next, so the later stages started from that database.

.. list-table:: Later stages of the top
   :header-rows: 1
   :widths: 30 15 55

   * - Stage
     - Time
     - Result
   * - second ECO round
     - 110 min
     - 71 cells added, 3 resized; routed to 0 violations on the second attempt; +10.2 ps setup at SS, +4.3 ps hold at
       FF; 6 slew pins
   * - third ECO round (slew)
     - 4,266 s
     - 2 drivers swapped in place, 1 repeater (``eco_slew_repeater_1`` on a lane 2 net); its route 68, 1, 1, 0
       violations in 64 minutes; 0 slew pins; +10.9 ps setup, +2.4 ps hold at FF
   * - fourth ECO round (skew)
     - 149 s
     - 0 swaps: core_clk's latest edge at SS from 656.6 to 736.5 ps, spread 79.8 ps
   * - fifth ECO round (hold margin)
     - 300 s
     - 0 cells: the port and tile paths already had 17.6 ps at FF against the 17 ps margin
   * - final database and GDS
     - 260 s and about 3 min
     - +10.9 ps setup at SS, +2.4 ps hold at FF in the flow's extraction
   * - top sign-off, ``--record``, ``-j 10``, with the own checks (four jobs) beside it
     - 31 min
     - SIGNOFF PASS sfu_top, 29 passed: setup +10.9 ps, hold +2.4 ps, 49.41 mW. Flat timing failed setup (below)
   * - sixth ECO round (tile inputs), new
     - 179 s
     - ``wire3840`` RVT to SLVT in place; ``u_tile7/scan_in[1]`` from +30.6 to +48.2 ps at SS; worst slacks
       unchanged
   * - final database and GDS again
     - 260 s and about 3 min
     - the GDS was not streamed again at first; the sign-off run on it failed LVS (below) and was stopped
   * - top sign-off, ``--record``, ``-j 10``
     - 32 min
     - SIGNOFF PASS sfu_top, 29 passed: setup +10.9 ps at SS, hold +2.4 ps at FF, 49.41 mW, static drop 1.59%, DRC 0 (recorded in ``runs/signoff.csv``)
   * - own checks, ``make own-checks CHECK_JOBS=4``
     - 34 min, beside the sign-off run
     - 6 of 6 pass; flat timing +9.7 ps setup at SS, +2.4 ps hold at FF in both modes
   * - top sign-off, ``--release``, ``-j 10``, after the recorded figures were committed
     - 32 min
     - SIGNOFF PASS sfu_top, 30 passed; record 29 of 29 within the recorded figures
   * - tile sign-off, ``--release``, ``-j 1``, on the present bench, beside the top's third ECO round
     - 68 min
     - SIGNOFF PASS sfu_tile, 28 passed

Lines of the recorded top sign-off run, and figures from its report.json:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 337 s
   PASS  lvs          7 of 7 items passed, 586 s
   PASS  gatesim      24 of 24 items passed, 605 s
   PASS  ir           2 of 2 items passed, 669 s
   PASS  routing      6 of 6 items passed, 847 s
   PASS  drc          3 of 3 items passed, 1904 s
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sfu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup_slack_ns 0.010874   hold_slack_ns 0.002406   power_mw 49.41   macro_power_mw 39.40
   ir_drop_pct 1.59   drc_violations 0   clock_skew_ns 0.0747                    (report.json)

Sixth ECO round
---------------

The own checks on the fifth round's final database passed every check but flat timing, which failed setup at SS by
8.0 ps on one endpoint:

.. code-block:: text

   flat-timing: func  slow setup WNS    -7.96 ps TNS      -7.96 ps, 1 violating endpoints, FAIL (230 s)
   flat-timing: func slow: crossing setup slack -7.96 ps from scan_in[29] to u_tile7/u_capture/lane[10]$_DFF_P_/SI
   flat-timing: func slow: crossing setup slack 18.41 ps from scan_in[31] to u_tile7/u_capture/lane[26]$_DFF_P_/SI
   flat-timing: func slow: crossing setup slack 20.01 ps from scan_in[30] to u_tile7/u_unpack/operand_a[17]$_DFF_P_/SI
   flat-timing: func slow: crossing setup slack 38.92 ps from scan_in[28] to u_tile7/u_capture/lane[93]$_DFF_P_/SI
   flat-timing: func  fast hold WNS     2.41 ps TNS       0.00 ps, 0 violating endpoints, PASS (236 s)
   flat-timing: shift fast hold WNS     2.41 ps TNS       0.00 ps, 0 violating endpoints, PASS (269 s)

Flat hold now passes in both modes: the 30 ps margin of the clock-tree stage closed the request-port and tile-result
paths that failed on the earlier build. In the top's own session on the same database the four paths end at
``u_tile7/scan_in[0..3]`` with +69.0, +30.6, +50.8 and +47.5 ps, so the flat session reads them 29 to 39 ps worse.
The path from ``scan_in[29]`` runs through four BUFx12f repeaters across the die (two RVT, two SLVT) and reaches the
tile pin with a 92 ps slew; the tile's clock arrives at its pin at 349 ps and at its flip-flops about 330 to 370 ps
later. The tile's timing view is written without derates, and the top's 5% OCV cannot apply to a macro's setup arc,
so the derate on the tile's own clock insertion and on its first wires from the pin is missing from the top's
session; 5% of those alone is about 25 ps. The sign-off run's timing uses the same views and passed.

The sixth round (``flow/eco_tile_inputs.tcl``) asks 45 ps of the top's session on every tile input pin that a
repeater chain carries straight from a port, and swaps repeaters in place. It took three runs. The first converted
the pins' slack, which the property gives in ps, as if it were in seconds, and found no pin. The second also took the
tiles' clock pins, whose slack is that of the paths through them, and swapped seven buffers of the clock trunk; its
database was not used, and the round now leaves out clock pins and chains from clock ports. The third, on the fifth
round's database:

.. code-block:: text

   flow: eco tile inputs: u_tile7/scan_in[1] setup at SS 30.6 ps, 4 repeaters from its port
   flow: eco tile inputs: wire3840 swapped to BUFx12f_ASAP7_75t_L, u_tile7/scan_in[1] setup 42.0 ps hold 184.1 ps
   flow: eco tile inputs: wire3840 swapped to BUFx12f_ASAP7_75t_SL, u_tile7/scan_in[1] setup 48.2 ps hold 182.0 ps
   flow: eco tile inputs: 1 pins under 45.0 ps, 2 swaps

Flat timing on the new final database:

.. code-block:: text

   flat-timing: func  slow setup WNS     9.68 ps TNS       0.00 ps, 0 violating endpoints, PASS (263 s)
   flat-timing: func  slow skew core_clk over 24106 registers 80.2 ps latest edge, 69.5 ps earliest edge, limit 100 ps, PASS
   flat-timing: func  fast hold WNS     2.41 ps TNS       0.00 ps, 0 violating endpoints, PASS (289 s)
   flat-timing: func  fast skew core_clk over 24106 registers 71.1 ps latest edge, 63.7 ps earliest edge, limit 100 ps, PASS
   flat-timing: shift slow setup WNS  1167.98 ps TNS       0.00 ps, 0 violating endpoints, PASS (244 s)
   flat-timing: shift fast hold WNS     2.41 ps TNS       0.00 ps, 0 violating endpoints, PASS (255 s)
   flat-timing: func slow: crossing setup slack 9.68 ps from scan_in[29] to u_tile7/u_capture/lane[10]$_DFF_P_/SI
   flat-timing: shift slow: unclocked registers 0 (210 s)
   flat-timing: shift fast: unclocked registers 0 (225 s)

The shift sessions read the hand-off copy of the shift constraints, with the scan flip-flops' SE pins held at 1, and
find no unclocked register. ``scan_in[29]``'s path went from -8.0 to +9.7 ps, 17.6 ps, as the top's session
predicted for the swap. The other own checks on the same files (``make own-checks CHECK_JOBS=4``, 34 minutes beside
the sign-off run):

.. code-block:: text

   power-ratio: PASS (idle 13.888 mW / workload 120.330 mW = 11.54%, standard cells alone 4.40%, limit 15%)
   floorplan-final: PASS (sfu_tile, utilization 60.4%)
   floorplan-final: PASS (sfu_top, channels 4.0 to 4.1 um)
   reset-sim: PASS (4 runs: netlist sfu_tile x, netlist sfu_tile zero, netlist sfu_top x, netlist sfu_top zero)
   scan-sim: PASS (sfu_tile 4 chains, 1873 of 1873 flip-flops; sfu_top 9 chains, 9259 of 9259 flip-flops)
   slvt-share: PASS (sfu_tile 0.71%, sfu_top 0.52%, limit 35% for each level)

GDS after the sixth round
-------------------------

The first sign-off run on the new final database failed LVS: ``wire3840 (BUFx12f_ASAP7_75t_SL) is not at its place in
the GDS``, with one filler. The final stage had rewritten ``6_final.def``, but its make rule has no recipe, so make
took it as unchanged and kept the GDS streamed from the fifth round's database. The run was stopped, both levels'
GDS rules now name the final database too, and the GDS was streamed again before the run that is recorded.

Clock offset
------------

Worst paths between the two clocks on the final database, in the flow's session with its extraction, func
constraints (a probe; sign-off reports its slack over all paths and does not split it by clock pair):

.. list-table:: Crossing paths with 25 ps of offset in the uncertainty
   :header-rows: 1
   :widths: 25 25 50

   * - From, to
     - Check
     - Worst slack and endpoint
   * - cfg_clk to core_clk
     - setup at SS
     - +138.1 ps, ``u_window/read_data[18]``
   * - cfg_clk to core_clk
     - hold at FF
     - +5.3 ps, ``g_lane[1].u_lane/u_sram/u_ram/addr_in[0]``
   * - core_clk to cfg_clk
     - setup at SS
     - +544.5 ps, ``u_axi/axi_rdata[0]``
   * - core_clk to cfg_clk
     - hold at FF
     - +20.1 ps, ``u_axi/core_reset_seen``

The reports show ``-65.0 inter-clock uncertainty`` on the setup path and ``35.0`` on the hold path.

What failed and what was not run:

- The top's rebuild did not reach its final database in the first working session (global and detailed route took
  1,259 s and 1,992 s longer than in the release run, with the margins' buffers); it was finished in the next.
- ``DRT-1231`` at a scan-enable pin stopped an ECO route once more. In every case seen so far the pin has been the SE
  pin of a flip-flop in the spine's queues or output buffers, on a scan-enable net that the round did not change.
  The cause is not known.
- The tile input margin of the sixth round rests on the scan-in pins of one build; the tiles' other input pins from
  ports were above 45 ps and were not changed. The tile's views still carry no derate.
- The top's hold at FF is +2.4 ps at sign-off, the smallest margin of the pool: the third round's slew swaps took it
  from 4.3 ps (a clock gate's swap to SLVT, which would have taken it to -3.0 ps, was refused).
