Verification
============

The pool is verified against the reference model ``model/sfu_model.py``, which describes the datapath at the bit level
and gives every result and flag. Three levels of checks build on it: the model's own accuracy check, a unit bench of the
tile, and the self-checking top-level testbench, which the sign-off command also runs for mutants, coverage and, once
netlists exist, gate-level simulation.

Reference model
---------------

``make model-check`` compares the model with double precision and with exact rational arithmetic, as the numerics
chapter describes, and fails when a function misses its bound or a flag differs. ``make model-table`` regenerates the
coefficient table ``tables/sfu_coeff.hex``. The check was seen to fail on a table whose log2 word 192 had its c1 raised
by 4 (1.0487 ulp).

Tile unit bench
---------------

``make tile-test`` builds ``tests/tile/sfu_tile_tb.sv`` in Verilator and drives one ``sfu_tile`` with about 25,000
vectors that ``tests/tile/gen_vectors.py`` computes with the model. It runs four times: with the generated table, a
table of random words, a table of extreme coefficients and the generated table with 256 bits flipped, so that the model
is held to the tile for any table contents. It checks every result, tag, core and flag, and the
latency of 11 or 17 unstalled edges from the select capture to the result register. The traffic has full-rate and mixed
two- and four-pass work, stalls at random cycles and right after a dispatch, exact quotients and roots, and resets in
mid-traffic, from random register start values. Two assertions in the RTL check that a dispatch always finds a free
ring slot and that no two operations meet in one slot.

Top-level testbench
-------------------

``tb/sfu_top_tb.sv`` is written from the interface chapter. Each run loads the coefficient table over AXI4-Lite, drives
the request ports, matches results by core and tag, and compares each result and flag with the model's expected value,
which ``tests/gen_cases.py`` writes into ``tests/cases/``. It fails on a duplicate, unexpected or missing result, on a
bounded wait being exceeded, and on its watchdog. ``make bench`` runs every run in Verilator, and ``make
bench-cases-check`` fails when the cases no longer match the model and table.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Run
     - What it does
     - Figures
   * - ``test=workload``
     - Sustained two-pass work on all eight cores, measured in a steady-state window.
     - ``results_per_cycle`` 4.00
   * - ``test=idle``
     - Table load, then a long idle stretch with the clocks running.
     - power window
   * - ``test=latency``
     - One request at a time on an idle pool, every function.
     - ``recip_latency`` 17, ``div_latency`` 23
   * - ``test=mix +seed=1``, ``+seed=2``
     - Random mixes with special values, exact quotients and roots, random gaps and result back-pressure.
     -
   * - ``test=result_hold``
     - One core holds ``res_ready`` low for 50 cycles under sustained load.
     - ``hold_other_results_per_cycle`` 4.00
   * - ``test=divide_load``
     - Two cores saturate the pool with divides while a third joins with square roots. The three fairness sections
       follow.
     - ``worst_wait_cycles`` 37 (bound 150), ``fairness_spread`` 0.001
   * - ``test=axi_window``
     - Window reads and writes during traffic and back-pressure, register accesses, table changes with the ordering
       rule checked per result.
     -
   * - ``test=resets``
     - Each reset alone in mid-traffic, an access in the first cycle after each, core resets at every cycle offset
       of a window read and write. The 741 reset alignments around a window write follow.
     -
   * - ``test=stall``
     - Bursts of four-pass work for pairs of cores with their results held, so that output buffers fill and the stall
       sets, with lanes at full rate. The stall dispatch sections follow.
     - ``stall_reads_set`` 12, ``stall_dispatch_reads_set`` 22
   * - ``test=sweep``
     - Every exponent, both signs and three significands for every function, divides with each operand swept, and
       exp2 arguments near 2^-32 with table words chosen so that their results depend on the last bit of the reduced
       argument.
     -
   * - ``test=table``
     - 48 table words replaced by arbitrary ones (neighbouring segments' words, random words and fields, all zeros,
       all ones) on an idle pool, read back, and every function run on every changed word.
     -

The figures come from ``signoff run signoff/sfu_top.toml --only lock,design,bench`` on the committed RTL. All runs
together take about 4.5 seconds in Verilator, 2.7 of them in ``test=resets``, which simulates 239 us.

The sign-off command allows twelve runs, so three of them go on with a second test in the same simulation.
``test=divide_load`` runs the fairness sections after its own sequence, ``test=resets`` runs the reset alignments
after its own checks, and ``test=stall`` runs the stall dispatch sections after its own bursts. The figures of the
first test, ``cycles`` among them, are taken at the end of its own sequence and do not depend on the second. The
second test prints its length as ``fairness_cycles``, ``reset_overlap_cycles`` or ``stall_dispatch_cycles``. You can
run each second test alone with ``+test=fairness``, ``+test=reset_overlap`` or ``+test=stall_dispatch``, and it then
prints ``cycles``.

The stall dispatch sections make the stall set in cycles in which the dispatch register still selects tiles. In each
of twelve sections one pair of cores sends the bursts of the stall run, while two, three or four other cores send
two-pass work in every cycle, so that the lanes stay busy when the output buffers fill. A tile that was selected in
two successive cycles then holds one operation in its select capture and sees the next select on the bus while the
stall holds both. A probe in a copy of the RTL counted this case 5 to 25 times in each of the eight tiles in the
``stall`` run, and 5 to 15 times in each tile when the sections run alone. Every result is compared with the model.

The fairness sections check the round-robin order of the request network. In each of the three sections a group of cores
offers a request in every cycle, a new one as soon as one is accepted, with every ``coreC_res_ready`` high. Cores 1 to 7
send two-pass work, then cores 0 to 4 and 6 send divides and square roots, and then cores 0 to 5 send two-pass work.
After 128 cycles for the pipeline to fill, the bench counts each core's results in a window of 1,024 cycles. Every busy
core must come within 25 results of the mean of the busy cores and must still have requests left at the end of the
window, and a core that offers nothing must get no result. Every result is compared with the model, as in the other
runs. The tolerance follows from the pool's rules. Round robin keeps the grants of two cores that request in every cycle
within one of each other, and the results that a core takes in the window differ from its grants by the change in its
credits in use, which is at most 12. Two busy cores can therefore differ by at most 2 x 12 + 1 = 25 results, 0.024
results a cycle. The pool gives every busy core the same share to within 0.001 results a cycle. With the request network
ordering the cores from four places after its pointer, the sections fail at both lane counts. At three lanes core 7 got
no grant while cores 1 to 3 got 0.667 results a cycle, and at four lanes cores 4 and 6 got 0.078 against 0.461 for cores
0 to 3.

The shares do not depend on the lane count, so you can run ``test=fairness`` on a pool of three lanes as well. ``make
bench-lanes3`` builds the bench a second time with ``-GLANES=3 +define+BENCH_SET_LANES`` in a folder of its own, and
runs ``test=fairness`` and ``test=reset_overlap`` on it. The define lets the bench pass its LANES to the pool, which
the sign-off bench must not do. In that build the table load also reads the window with LANE_SEL at 3 and expects
SLVERR with data 0. The other runs are written for four lanes and are not run there. CI runs ``make bench-lanes3``
as part of ``ci-model``.

The reset alignments check that no reset writes a table word that no access addressed, while both resets are
asserted and released independently, as "Clocks and resets" in the interface chapter allows. Before each alignment
the run reads one word of the window and stages the low half of another. It then presents the high-half write with
``axi_bready`` high. The core reset falls from 2 cycles before to 16 cycles after the cycle in which the write is
presented and is held for 8 to 10 cycles. The configuration reset falls from 8 cycles before to 4 cycles after the
core reset's release and is held for 10 cycles, which gives 19 x 3 x 13 = 741 alignments. The bench drops the write
if ``cfg_rst_n`` falls before the slave has taken it, as a master in that reset must. After each alignment the run
reads both words from every lane. The written word must hold its old value or the whole new value, the same in every
lane, and the new value if the write was answered. The word of the last read must be unchanged. The table is not
reloaded between alignments. The bench keeps track of every word instead, and at the end it writes the changed words
back and runs a short mix on every core. With the window's write enable not waiting for the slave's request, 14 of
the 741 alignments wrote the new high half over a zero low half into the word of the last read, in every lane. In all
of them the core reset fell from 2 cycles before to 2 cycles after the write was presented, and the configuration
reset fell 2 or 3 cycles before the core reset's release.

Sign-off checks of the sources
------------------------------

CI runs ``signoff run`` with ``--only lock,design,bench,coverage,mutants`` on both levels. The top-level bench covers
100% of the RTL's lines and branches: 749 lines and 283 branches over both levels (a module's instances count once),
378 and 160 of them in the tile. The tile is tested where it stands, by
the top-level bench, with ``dut.u_tile0`` as its instance. The bench is built with ``--assert``, so the RTL's own
assertions (free ring slot at every dispatch, no two operations in one slot, no output-buffer overflow, no spare-entry
overflow in a lane, no grant into a lane that is not free) are checked in every run. With ``lane_free`` held high in a
copy of the RTL, eight of the twelve runs stop at the spare-entry assertion. A probe in a copy of the RTL counted both
spare entries of a lane full 13 to 389 times in each of the ``stall``, ``mix``, ``divide_load``, ``axi_window``,
``resets``, ``sweep`` and ``table`` runs, so the case of design-review finding S1 is reached.

In the mutant check on the top with the twelve runs, 30 of the 30 mutants drawn over all modules (one of them proved
equivalent by the check) and 19 of the 20 in control logic were caught (``signoff run signoff/sfu_top.toml --only
lock,design,bench,coverage,mutants -j 3`` on the bench of this release). Before the window replays described below
were added to the ``axi_window`` run, 29 of 30 were caught, and before the ``sweep`` and ``table`` runs, 28 of 30.

The replays catch ``sfu_axi_slave.sv:120``, bit 1 of the read lane register stuck at 1. Every window write goes to all
lanes in one cycle, so all lanes hold the same words, and the stuck bit changes only which lane misses a grant for the
cycle of the read. The run replays one burst six times, each from a core reset: cores 0 to 3 fill every ring slot with
divides, and core 4 then sends a request every cycle, so that lanes 0 and 1 hold waiting operations while lanes 2 and
3 still take grants. Five replays add a window read of lane 0 or 1 inside that time, and every operation must then be
accepted and answered in the same cycle as in the replay without a read, since the read takes a lane that takes no
grant anyway. The run fails if core 4 never waited for a tile. With the mutant, the read of lane 0 moved 9 operations
(``op 1532 ... accepted in cycle 7 and answered in cycle 32, 7 and 31 without the read``). The read delays were found in
simulation of this RTL: if the window's timing changes, a read can fall outside the closed time, and the run then
fails on a correct design until the delays are found again.

One survivor is left at the top. It changes nothing that can be seen at the ports:

.. list-table:: Mutant survivors
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Why no port shows it
   * - ``sfu_tile_ring.sv:176``, slot 0's subtract register loading whenever its gate opens
     - The register then loads without a new operation only while a divide or square root keeps the slot for its
       fourth pass, or during reset. Neither reads it, and the next operation to enter overwrites it. A k-induction
       proof on a copy of the ring, assuming the ring's entry rule, showed the outputs unchanged; the proof was run in
       the build folder and is not part of CI. The ``mix`` runs reach this pattern 7 to 25 times in each of the 24
       tile and slot pairs.

The survivor in ``sfu_tile_unpack.sv:71`` (a bit of the exponent compare that detects tiny exp2 arguments) is caught
by ``test=sweep``.

The survivor in ``sfu_tile_capture.sv:33``, the stall term of the capture data register's clock gate stuck at 1 in
tile 6, is caught by the stall dispatch sections of ``test=stall``. With the gate open during the stall, the data
register takes the next select's operation from the bus while the valid bit still holds the earlier one. The earlier
operation is then lost and the next one returns twice. Before these sections the stall met a tile selected in two
successive cycles only in tiles 1 and 4 in ``test=stall`` and tiles 5 and 7 in ``test=table``, and never in tile 6. A
copy of the RTL with the mutant in tile 6 fails ``test=stall`` at cycle 6,732 (``core 2: result 021ac4b71c1 with tag
1, which is not outstanding``) and fails ``+test=stall_dispatch`` alone, and the present RTL passes both. In the
top's mutant check on the present bench (``--only lock,design,bench,mutants -j 3``) ``test=stall`` caught it, and the
counts stayed at 30 of 30 and 19 of 20.

The mutant check on the tile uses the same twelve runs, with the tile at ``dut.u_tile0``. In the tile's sign-off on
the present bench (``signoff run signoff/sfu_tile.toml --record -j 6``) it caught 28 of the 30 mutants drawn over all
modules (one more proved equivalent) and 16 of the 20 in control logic. In the tile's sign-off on the bench before the
stall dispatch sections, the check proved ``sfu_tile_unpack.sv:104`` equivalent, and in this one it left it as a
survivor. The
release run's sign-off, on the bench before the fairness sections and the reset sweep, caught 28 of 30 with one
proved equivalent, and before the ``sweep`` cases below, 26 of 30 were caught. Each of the eight survivors was also applied by hand
to a copy of the RTL, and every copy passed all twelve runs. Two of them change results, and ``test=sweep`` now
catches them. The other six change nothing that can be seen at the ports:

.. list-table:: Tile mutant survivors
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Outcome
   * - ``sfu_tile_seed.sv:294``, bit 7 of the seed's carry-save sum row stuck at 1
     - Caught by ``test=sweep``. The seed rises by one unit only when the seed sum has bits 28 to 7 all ones (about
       once in four million random operations) and the sum row has bit 7 clear, and a result moves only when it is
       then close to a rounding boundary. The sweep now loads four exp2 words, each with its generated c0, whose seed
       sum is in that state at one remainder. Twelve arguments at those remainders round differently with the raised
       seed.
   * - ``sfu_tile_unpack.sv:92``, bit 2 of the leading-zero count after bit 11 of the distance stuck at 1
     - Caught by ``test=sweep``. For log2 near 1 the count gains 4 when the highest set bit of the distance between
       m' and 1 is bit 4, 5, 6 or 7. The sweep now runs log2 arguments on both sides of 1 at every leading-zero
       count from 1 to 23.
   * - ``sfu_tile_range.sv:285``, log2's add-or-subtract choice given to every function
     - No port shows it. Only the log2 pass mode reads the choice. Log2 computes the same value, and the reserved
       functions, which share the mode, have their result and flags replaced by the canonical NaN and invalid.
   * - ``sfu_tile_unpack.sv:104``, rsqrt takes the default remainder ``a[16:0]``
     - Proved equivalent by the check in one of the two sign-off runs on this bench's twelve runs. No port shows it. The remainder feeds only the full seed polynomial, and for the rsqrt table the third seed
       stage selects the short seed, which is formed from c0, c1 and ``a[17:5]``.
   * - ``sfu_tile_seed.sv:279``, third seed register loading on every unstalled cycle
     - Power only. The extra loads come when ``p2_valid`` is low, so ``p3_valid`` is low in the next cycle. Every
       reader of the register (slot entry, the first ring stage, the free-slot rule) is qualified by ``p3_valid`` or
       by a later valid bit, and the stall still holds the register.
   * - ``sfu_tile.sv:118``, the root clock gate's enable stuck at 1, twice (``p3_valid`` in it, and the OR of the
       valid bits)
     - Power only. The control clock keeps running while the tile is idle. The valid bits reload 0, ``slot_free``
       reloads the 1 that it holds when the clock stops, and the pass bits take values that are read only with a
       valid bit. The three ring slot numbers keep rotating, which only renames the slots, because an operation
       enters the slot that the third ring stage names and is read through the same names until it leaves. Every
       data register has its own gate.
   * - ``sfu_tile_ring.sv:176``, slot 1's first operand loading whenever its gate opens
     - No port shows it. The extra loads come during reset and on the edge where a divide or square root in the slot
       keeps its truncated result for the fourth pass. That pass has taken the first operand into the second ring
       stage on the same edge, the rounding stage does not read it, and the next operation to enter overwrites it.
       This is the case of the top-level survivor in slot 0's subtract register.

With the new cases, the mutated tile from the check's own run fails ``test=sweep`` with either of the first two mutants
and passes every run with none, and the hand-made copies behave the same. The other six still pass all twelve runs.
The sweep run grew from 9,278 to 9,510 cycles, and the twelve runs together from 75,232 to 75,464 cycles (94.3 us
simulated). If you regenerate the coefficient table, ``tests/gen_cases.py`` stops when the four exp2 words no longer
keep the generated c0 or no longer move their results, and you must search them again.

Own checks
----------

These cover what the sign-off command does not measure. Each prints its progress, ends with PASS or FAIL, and fails when
it cannot run. ``make project-checks`` runs all three on the placed netlists.

``make reset-sim``
   Four-state reset simulation in Icarus of the tile alone and of the top with its eight tiles, on the RTL and on the
   netlists with the kit's cell models. Each runs once with every flip-flop at X and once with every flip-flop at 0,
   holds reset with the clocks running, and then checks in every cycle that no control output (``req_ready``,
   ``res_valid``, the AXI4-Lite ready and valid outputs, each tile's ``slot_free`` and ``res_valid``) is X or Z. A short
   probe follows: one operation through the tile, one request per core through the top, and register accesses. It
   failed, as it should, on a copy of the RTL and of the tile netlist whose root clock gate leaves out the reset. All
   eight runs passed on the placed netlists in 172 s.

``make scan-sim``
   Shift through every chain of the tile's netlist and of the top's (tiles as black boxes) at 10 ns on core_clk and
   20 ns on cfg_clk, with a pseudo-random pattern of the chain's length plus 64 bits. The chain lengths are learnt from
   a flush and must add up to the number of scan flip-flops: four tile chains of 468 or 469, eight top chains of 1,140 or
   1,141 and the cfg_clk chain of 137. It failed on a netlist copy with one SI reconnected. It took 421 s. The kit's
   flip-flop models have no clock-to-output delay, so in this zero-delay simulation a flip-flop whose clock passes
   more cells than its chain neighbour's can take that neighbour's new value in the same shift. On the top's final
   netlist of the third ECO round three chains measured one flip-flop short for this reason (9,256 of 9,259). The
   check therefore compiles a copy of the kit's sequential models with a 10 ps delay on each flip-flop's output, and
   stops if a flip-flop model is left without it; with it, that netlist's chains hold all 9,259. It still fails on a
   tile netlist with one flip-flop bypassed (1,872 of 1,873), as the record "Scan chains one flip-flop short" gives.

``make slvt-share``
   The share of SLVT cells among each level's own standard cells, taps, fill and decap left out, against 35%. Both placed
   levels have 0.014%. It failed with a limit of 0.01%.

Flow checks
   Some flow steps stop on their own findings. The floorplan check (``scripts/check_floorplan.tcl``) fails when the
   settings route above the limits' top layer (seen with the tile's signal layers raised to M7) or a chain ends more
   than 10 um east of its westmost flip-flop (seen on the first placement of the wider tile). The top's global-route
   stage stops with the router's total overflow when any is left at its reserve after a full route, and when the router's
   report has no total line. The ECO stage stops without a database when the route ends with violations or a slack got
   worse (seen with a stand-in router that reported seven violations, and on a truncated database).
   ``scripts/signoff_verdict.tcl`` reads each level's verdict for ``make signoff`` and fails on anything but SIGNOFF
   PASS, on a missing or garbled report and on a printed verdict that the report contradicts (seen on the previous
   top's SIGNOFF OPEN). ``flow/route_usage.py`` stops on a guide line that it cannot parse or a report with no
   violation in it. The record ``runs/records/top_closure.rst`` gives each of these runs.

Own checks on the final files
-----------------------------

``make own-checks`` runs the checks below on the final databases, netlists and parasitics, and collects each result
line in ``build/checks/summary.txt``. Each fails when a file is missing.

``make flat-timing``
   Reads the top's final netlist and the tile's, the top's SPEF and the tile's once for each copy (``read_spef -path``),
   and times the whole pool flat in both modes at SS and FF with the specification's derates and uncertainties. It
   also gives the skew within ``core_clk`` over every register of the top and of the eight tiles, against 100 ps. With
   the top's SPEF given in place of the tile's it failed, as it should.

``make power-ratio``
   The idle to full-load power ratio, described under "Power" below.

``make floorplan-final``, ``reset-sim-final``, ``scan-sim-final``, ``slvt-share-final``
   The floorplan, reset, scan and SLVT checks above on the final files.

On the final files of the top after its sixth ECO round and the tile of the same rebuild (``make own-checks
CHECK_JOBS=4``, record ``runs/records/request_order.rst``): flat timing passes setup (+9.7 ps at SS in func, from
``scan_in[29]`` into ``u_tile7``), hold (+2.4 ps at FF in func and in shift) and skew (80.2 ps at SS, 71.1 ps at FF),
and its shift sessions, on the hand-off copy of the shift constraints, find no unclocked register; the power ratio
passes (see "Power" below); ``floorplan-final`` passes (tile 60.4% utilization, top channels 4.0 to 4.1 um);
reset-sim passes from X and zero on both netlists; scan-sim shifts all chains through 1,873 and 9,259 flip-flops;
and the SLVT share is 0.71% in the tile and 0.52% in the top. On the fifth round's final database, the same run
failed flat setup by 8.0 ps on ``scan_in[29]``'s path, which the sixth round was added to mend (same record).

Power
-----

The idle limit is set on standard-cell power, and ``make power-ratio`` measures it. The script simulates the bench's
``workload`` and ``idle`` runs on the final netlists of both levels in Verilator, with cell models that Yosys writes
from the kit's typical Liberty, and dumps the window that each run prints. OpenSTA then links the top with all eight
tiles, reads the top's parasitics and the tile's once for each copy, and computes the power of each window at the
typical corner (TT) with the functional constraints and propagated clocks. Every tile thus counts with its own activity.
The simulation has no cell delays, so glitches are not counted. The script fails when either ratio exceeds 15%. With the
idle and workload dumps swapped it failed.

.. list-table:: Power windows of ``make power-ratio``
   :header-rows: 1
   :widths: 16 30 18 18 18

   * - Run
     - Window
     - Standard cells
     - Clock network (part of the standard cells)
     - SRAMs
   * - ``test=workload``
     - 5,470 to 6,750 ns, 1,024 cycles of sustained two-pass load on all eight cores
     - 108.330 mW
     - 13.741 mW
     - 12 mW, counted as 3 mW each
   * - ``test=idle``
     - 5,511.25 to 8,071.25 ns, 2,048 cycles after the table load, clocks running and no requests
     - 4.764 mW
     - 3.829 mW
     - 9.124 mW, by their Liberty

The standard cells are the total that OpenSTA reports less the SRAMs' Liberty figure. At full load the SRAMs count the
specification's 3 mW each in place of their Liberty figure. In idle they count what their Liberty gives for the window
(clock pin and leakage), because their clock keeps running with the chip enable low. The kit's SRAM model gives about
2.28 mW an SRAM whether the chip enable is high or low, so the SRAM figures are estimates.

.. list-table:: Idle to full-load ratio, ``make power-ratio`` on the final files
   :header-rows: 1
   :widths: 40 20 20 20

   * - Measure
     - Idle
     - Full load
     - Ratio (limit 15%)
   * - Standard cells, the specification's measure
     - 4.764 mW
     - 108.330 mW
     - 4.40%
   * - With the four SRAMs (estimate)
     - 13.888 mW
     - 120.330 mW
     - 11.54%

These figures come from ``make own-checks CHECK_JOBS=4`` on the final files of both levels: the top after its sixth
ECO round and the tile of the same rebuild (record ``runs/records/request_order.rst``). The clock network is 3.83 mW
of the 4.76 mW of idle standard-cell power, and the SRAMs are 9.12 mW of the 13.89 mW of idle power with them. The script
reports only the totals of the pool, so the split between the tiles and the top's own cells in these windows is not
known.

Sign-off's power check gives a different figure, 49.41 mW for the top, in the top's sign-off run on the same final
database (``signoff run signoff/sfu_top.toml --record``, same record). It is also at TT with extracted parasitics and
without glitches, but it is not a full-load figure. Its activity is the average of the whole ``test=workload`` run,
6,960 ns (5,568 cycles), simulated on the top's final netlist with the tiles as RTL. In that run the coefficient
table is loaded over AXI4-Lite until cycle 4,277, and the cores load the pool from then until about cycle 5,500, about
22% of the run. The check reports its total and the macros' share (``report.json`` of the run); the parts are:

.. list-table:: Sign-off power of the top, ``test=workload``, TT
   :header-rows: 1
   :widths: 30 16 54

   * - Part
     - Power
     - How it is counted
   * - Top standard cells
     - 10.01 mW
     - From the run's activity: the total less the macros' 39.40 mW
   * - Four SRAMs (estimate)
     - 21.18 mW
     - Their Liberty figure (about 2.29 mW each) plus the 3 mW each that the top's sign-off limits add: the macros'
       39.40 mW less the tiles' 18.22 mW
   * - Eight tiles
     - 18.22 mW
     - 2.277 mW each, the tile's own sign-off run (``signoff run signoff/sfu_tile.toml``), which takes the activity of
       ``u_tile0`` in the same run
   * - Total
     - 49.41 mW
     -

The standard cells of the two runs are consistent once the time spent at load is allowed for. Sign-off's 28.23 mW of
standard cells (10.01 mW at the top and 18.22 mW in the tiles) is close to the two windows of ``make power-ratio``
weighted by time, about 27.6 mW (22% of 108.33 mW and 78% of 4.76 mW). The table load is not idle, so this is a rough
check only. The SRAMs differ because sign-off adds the 3 mW to their Liberty figure, where ``make power-ratio`` counts
3 mW in its place. Sign-off's static drop check uses the sign-off figure, and the idle ratio is taken from ``make
power-ratio`` alone.

Gate-level simulation
---------------------

Sign-off's gatesim runs every bench run on the synthesized and the final netlist, from three random starts and from all
ones. The tile passes on both netlists. The top passes all twelve runs on its synthesized netlist and, in the
top's sign-off run after detailed routing, on its final netlist.
