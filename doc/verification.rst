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
     - Two cores saturate the pool with divides while a third joins with square roots.
     - ``worst_wait_cycles`` 73 (bound 150)
   * - ``test=axi_window``
     - Window reads and writes during traffic and back-pressure, register accesses, table changes with the ordering
       rule checked per result.
     -
   * - ``test=resets``
     - Each reset alone in mid-traffic, an access in the first cycle after each, core resets at every cycle offset
       of a window read and write.
     -
   * - ``test=stall``
     - Bursts of four-pass work for pairs of cores with their results held, so that output buffers fill and the stall
       sets, with lanes at full rate.
     - stall seen set in STATUS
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
together take about 2 seconds in Verilator.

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

In the mutant check on the top with the twelve runs, 29 of the 30 mutants drawn over all modules and 19 of the 20 in
control logic were caught. Before the ``sweep`` and ``table`` runs were added, 28 of 30 were caught. The two survivors
change nothing that can be seen at the ports:

.. list-table:: Mutant survivors
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Why no port shows it
   * - ``sfu_axi_slave.sv:120``, bit 1 of the read lane register stuck at 1
     - Every window write goes to all lanes in one cycle and scan holds the SRAM enables off, so all lanes hold the same
       words. The stuck bit moves both the SRAM that is read and the lane that misses a grant for that cycle, which
       changes only the assignment's rotating start, whose order the interface leaves free.
   * - ``sfu_tile_ring.sv:176``, slot 0's subtract register loading whenever its gate opens
     - The register then loads without a new operation only while a divide or square root keeps the slot for its
       fourth pass, or during reset. Neither reads it, and the next operation to enter overwrites it. A k-induction
       proof on a copy of the ring, assuming the ring's entry rule, showed the outputs unchanged; the proof was run in
       the build folder and is not part of CI. The ``mix`` runs reach this pattern 7 to 25 times in each of the 24
       tile and slot pairs.

The survivor in ``sfu_tile_unpack.sv:71`` (a bit of the exponent compare that detects tiny exp2 arguments) is caught
by ``test=sweep``.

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
   1,141 and the cfg_clk chain of 137. It failed on a netlist copy with one SI reconnected. It took 421 s.

``make slvt-share``
   The share of SLVT cells among each level's own standard cells, taps, fill and decap left out, against 35%. Both placed
   levels have 0.014%. It failed with a limit of 0.01%.

Not yet run
-----------

Gate-level simulation of the synthesized and final netlists, coverage in CI, and the own checks on the final netlists
need the routed levels and are not run yet.
