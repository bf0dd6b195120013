Design review
=============

The plan was reviewed before any design work, against the requirements alone, for ordinary operation, for limits,
errors and mode changes, and for budgets. A second review of the plan added the cases S1 to S4. Each finding below has a
failing case, its severity, the fix now in the design, and the test or run that covers it. Bench runs are named by their
plusargs (``test=NAME``) and run in every ``signoff run --only bench``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Core 5 holds ``res_ready`` low. The stall is set while tile 2's result register holds a result. The register is
       held with valid high, and the top writes it into the output buffer in every stalled cycle, so the result
       overflows the buffer and reaches core 5 twice.
     - high
     - The output buffer is written with ``res_valid & ~stall_q``, using the top's copy of the stall, so at most one
       result arrives after the decision.
     - ``test=result_hold``: one result port held off for 50 cycles under sustained load, checking duplicate tags and lost
       results; ``test=stall``.
   * - R2
     - Tile 3 is selected for W in the cycle whose edge sets the stall. The select capture runs on the free clock, so
       it clears while the input register holds W. W is dropped, and another tile restarts an operation in a slot
       that ``slot_free`` never offered.
     - high
     - The select capture is held by the stall like every other stage.
     - ``test=stall`` (a stall right after a dispatch); the tile bench's stall runs.
   * - R3
     - Lane 1 has read A's coefficients when the stall or a failed assignment holds the dispatch register. An AXI
       write, an AXI read, the lane's next read or a dropped chip enable replaces the SRAM output, and A leaves with the
       wrong word.
     - high
     - Every SRAM word is captured on the edge after its read, into the dispatch register or a spare entry.
     - ``test=axi_window``: window reads and writes during traffic and back-pressure, every result compared with the
       model.
   * - R4
     - At power-up a tile's ``slot_free`` comes up 0 and its root gate's enable is 0, so the synchronous reset never
       sees an edge. The tile is never selected and two-pass throughput falls to 3.5 a cycle.
     - high
     - Every clock gate's enable includes the reset.
     - ``make reset-sim``: four-state reset simulation in Icarus of the tile and the top, on the RTL and the placed
       netlists, with every flip-flop started at X and at 0. It fails on a copy whose root gate leaves out the reset.
       Sign-off's gate-level runs from random and all-ones starts pass on the tile's synthesized and routed netlists
       and on the synthesized top.
   * - R5
     - Two cores keep the pool full with divides, so two tiles are free each cycle. A third core's square root lands
       on lane 2, and a fixed lane order gives both free tiles to lanes 0 and 1 every cycle, so lane 2 waits as long as
       the divides go on.
     - high
     - Assignment serves waiting operations first, then the others from a rotating start.
     - ``test=divide_load``: two cores saturate the pool with divides and a third joins, with a bound on every
       operation's wait.
   * - R6
     - A lane that fails assignment in cycle t must not be granted at that cycle's edge. The path from ``slot_free``
       through assignment, the lane hold and the network to the request buffers is about 1,340 ps against 1,250 ps.
       Using last cycle's flag grants a request into a lane that still holds one and loses it.
     - high
     - Each lane has spare entries, and the network acts on a registered ``lane_free``.
     - ``test=divide_load`` and ``test=mix``: no granted request is lost.
   * - R7
     - The SRAMs block M1 to M4 over 42 um of a 50 um spine. About 963 wires pass the west pair against about 846
       tracks.
     - high
     - The spine is about 70 um high, which gives about 1,540 tracks at 63% use. After the clock tree the global
       route overflowed at the SRAM columns, where about 2,000 nets crossed, and the SRAMs were moved 40 um in from
       the spine's ends, where fewer than 400 cross.
     - Global route of the placed top with no overflow: 1,562 nets against 4,163 tracks at the cut west of lane 0's
       SRAM (``flow/spine_route.tcl``), with the SRAMs at the centre. With them near the ends, the top's global route
       after the clock tree converged with no overflow (``runs/records/top_route.rst``); ``make check-floorplan``.
       Detailed routing then left its violations in the spine's centre after two iterations, not at the SRAMs.
   * - R8
     - In sustained traffic core 0 drops ``res_ready``. Its results reach the heads of shared result buffers and block
       the other cores' results behind them, and about 16 cycles later the stall freezes all eight cores.
     - medium
     - Results are stored by core, in a queue per core with credits taken at grant, so a slow core throttles only
       itself. The stall remains for output-buffer contention.
     - ``test=result_hold``: the other seven cores keep four results a cycle between them during the drop.
   * - R9
     - 6/3 and 10/3 give the same sign and zero outcome of the midpoint remainder, but only 10/3 is inexact. The square
       root of 4 fails alike.
     - medium
     - A second comparison of the remainder finds exact quotients and roots, with no extra pass.
     - Exact quotients and roots in ``test=mix``; the model's accuracy check counts the inexact flag against
       exact rational arithmetic.
   * - R10
     - The pipeline had 18 registers from request pin to result pin, so reciprocal took 18 cycles and divide 24,
       exactly at the limits.
     - medium
     - The request network applies the table address to the SRAM on the lane register's edge, which gives 17 and 23.
     - ``test=latency``: ``FIGURE recip_latency`` and ``FIGURE div_latency`` against 18 and 24.
   * - R11
     - A quadratic fit of log2(m')/(m'-1) on the planned segments reaches 0.95 ulp with exact coefficients (at
       0x3F8162A2) and 1.07 ulp with a 27/21/16 coefficient split.
     - medium
     - The log2 seed path is exact (full d, no truncated partial products, g rounded to a 32-bit operand), and the
       split and coefficient rounding are chosen by exhaustive search in the model.
     - The model's exhaustive log2 check (``make model-check``), with its worst error and input in the numerics
       chapter.
   * - R12
     - A 76 x 54 um tile at 60% holds 2,462 um2 of cells, 0.117 um2 a cell. After 2,000 scan flip-flops the other
       cells would have to average 0.091 um2, while comparable ASAP7 blocks need about 0.12.
     - medium
     - The tile is sized so that the routed tile fills 60% of its core, 104.004 x 68.04 um, and the die follows at
       436.3 x 225.2 um with a spine of 81.0 um and channels of 4.05 um. The first outline, 99.036 x 68.04 um from the first synthesis, ended at 64.5% once the tree
       and 1,372 hold buffers were in; the chains are now reordered along the tile's tree.
     - ``make check-floorplan``: the placed tile at 57.7%. ``make floorplan-final`` on the routed tile of the
       first rebuild on the wider outline: 60.3% (``runs/records/top_closure.rst``).
   * - R13
     - Tile at 36% SLVT and top at 10% give 33.9% over the whole design, which passes a whole-design limit while the
       tile fails its own.
     - medium
     - At most 35% SLVT for each level.
     - ``make slvt-share`` on each level's netlist against 35% (0.014% on both placed levels, 0.23% on the routed tile).
   * - S1
     - Lane 0 runs at full rate and the stall sets at edge n+1. In cycle n+1 the dispatch register holds A, the lane
       register holds B with its word on the SRAM output, and ``lane_free`` is still high, so the network grants C. With
       one spare entry that is held by the stall, B is captured nowhere and C overwrites the lane register. B never
       returns its result or its credit.
     - high
     - Each lane has two spare entries that load during a stall, and ``lane_free`` is registered from the next state
       that puts an operation into the first one.
     - ``test=stall``: output buffers filled while lanes run at full rate, every operation returned exactly once.
   * - S2
     - 9/3 with a seed slightly low: the truncated quotient is 0.75 - 1 ulp, the remainder is +mb * half_ulp, and the
       plan's exactness test accepts only -mb * half_ulp, so inexact is set on an exact result. The square root of 9
       fails alike with r = +h(2 s_t + 3h).
     - medium
     - Both signs of the exact-case remainder are accepted, and the model's inexact flag is checked against exact
       rational arithmetic.
     - The model's accuracy check (inexact flag count) and the exact cases of ``test=mix``.
   * - S3
     - A core reset arrives while an accepted window read or write waits in the core_clk logic. The read's RVALID
       never comes, or a high-half write is answered OKAY while the SRAMs keep the old word.
     - high
     - Each accepted window access stays in the cfg_clk slave until the core side confirms it, and is performed again
       after a core reset before it is answered.
     - ``test=resets``: a core reset at each cycle offset of a window read and of a window write.
   * - S4
     - A scan chain that runs from a core_clk flip-flop into a cfg_clk flip-flop loses every second bit in shift, since
       cfg_clk shifts at 20 ns and core_clk at 10 ns, while static timing passes.
     - medium
     - The cfg_clk flip-flops have their own chain, whose ports ``scan_cfg_in`` and ``scan_cfg_out`` are timed and
       driven on cfg_clk.
     - ``make scan-sim``: shift through every chain of the placed netlists at 10 ns on core_clk and 20 ns on cfg_clk,
       the cfg_clk chain (137 flip-flops) included; it fails on a netlist with a broken chain.
