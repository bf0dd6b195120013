Specification
=============

Huaraz-SFU is the FP32 divide, square-root, exp2 and log2 pool of one DSP cluster. Eight cores send it requests and
receive their results out of order, tagged for their scoreboards. The pool is built on ASAP7 at 800 MHz in two hardened
levels: ``sfu_tile``, a logic-only tile placed eight times, and ``sfu_top``, which holds the request network, the dispatch
lanes with their coefficient SRAMs, tile assignment, result return, the global stall and the AXI4-Lite configuration
port. What you see at the ports is given in the interface chapter, and the arithmetic in the numerics chapter.

Data flow
---------

A request enters a two-entry buffer at its port, so that ``coreC_req_ready`` comes from a register. The table address
of the request at the head of the buffer is computed there. Each cycle the request network grants up to one request per
lane. A round-robin pointer rotates the eight requests, and a three-level prefix count gives each valid request its rank
from the pointer. Each free lane then takes the request whose rank equals the lane's own position among the free lanes.
This one-hot steering behaves as a three-stage compaction network would, with fewer levels of logic. A grant writes the lane register and
applies the table address to the lane's SRAM on the same edge. A core is granted only while it holds a result credit,
and a lane only while its registered ``lane_free`` flag is set, so the network never waits on a signal computed in the
same cycle.

In the next cycle the SRAM word arrives and tile assignment runs. Assignment serves the lanes by age: operations already
waiting in a spare entry first, then the new ones from a rotating start. The i-th of them goes to the i-th tile whose
``slot_free`` is high, counted from a rotating start. On the following edge every lane's operation and coefficients are
captured, into the dispatch register if the lane was assigned a tile and the stall is clear, or else into one of the
lane's two spare entries. The SRAM output is therefore never needed a second time, and an AXI access to an SRAM never
disturbs an operation in flight. The dispatch register holds the four lanes' operations and coefficients, and one
select ``{valid, lane}`` for each tile. It drives the dispatch bus to all eight tiles.

Inside a tile, the selected lane is captured, unpacked and range reduced, and the seed polynomial is evaluated. The
operation then enters the multiply-add ring. The ring has three stages, so a tile has three slots. An operation re-enters
the ring at its own slot after each pass and keeps the slot until its last pass. A new operation enters only an empty
slot, or one whose operation leaves in that cycle. The tile registers ``slot_free`` for the slot that its next dispatch
would reach. After its last pass the operation is rounded, packed and written into the tile's result register.

Results are stored by core, so that a core that stops taking results holds up only itself. Each tile's result goes into a
four-entry output buffer of its own. For each core, a round-robin arbiter moves one buffer head a cycle into that core's
12-entry result queue, whose head is the result port's register. A core has as many result credits as its queue has
entries. A credit is taken at the grant and returned when the result port accepts a result, so every result finds room
in its core's queue. Twelve credits cover a core's share of two-pass traffic (0.5 results a cycle over a loop of about
19 cycles).

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 12 64 12

   * - Edge
     - Register loaded
     - Level
   * - 1
     - request buffer at the port, table address
     - top
   * - 2
     - lane register and SRAM address (request network)
     - top
   * - 3
     - dispatch register or spare entry (SRAM word, assignment)
     - top
   * - 4
     - tile input register (select capture)
     - tile
   * - 5 to 7
     - unpack, special values, exponent and range reduction, seed polynomial
     - tile
   * - 8 to 13
     - two ring passes of three cycles (four passes: 8 to 19)
     - tile
   * - 14, 15
     - rounding, flags, pack, tile result register (four passes: 20, 21)
     - tile
   * - 16
     - tile output buffer
     - top
   * - 17
     - core result queue head, the result port register
     - top

Without contention a two-pass result is valid in cycle 17 and a four-pass result in cycle 23, one cycle inside the
specification's limits of 18 and 24.

Throughput is four two-pass results a cycle. Eight tiles each start one pass a cycle, which is exactly four two-pass
operations, so the figure holds only if no cycle is lost. Each residue class of the cycle count modulo three has eight
slots, and assignment settles at four new operations in each class. All two-pass operations have the same latency and
each core gets at most one grant a cycle, so the four results of a cycle belong to four different cores and never meet
at a result queue. Four-pass operations make results for one core meet, and the output buffers absorb that.

Lanes and the global stall
--------------------------

The stall protects the tile output buffers, which fill when several tiles finish results for one core in the same
cycles. Its next state is set when any output buffer holds three or more entries. It is registered in one flip-flop in
each tile and one in the top, and all copies load the same next state. A buffer is written only while the top's copy is
clear (``res_valid & ~stall_q``), so exactly one result, the one in the tile's result register, can arrive after the
decision, and four entries are enough.

A set stall holds the dispatch register and every tile pipeline register in the next cycle, the tiles' select capture
included. It acts on the same enables as the clock gates: each stage's gate is enabled by its valid bit and a clear
stall, or by the reset. The request buffers, the moves into the core queues and the result ports keep running.

The lanes' spare entries keep loading during a stall, because an operation whose SRAM word is on the output must be
captured somewhere at the next edge. Each lane has two spare entries. ``lane_free`` is registered from the next state of
the lane: it is low in a cycle if a spare entry holds an operation after the edge that began it. The worst case is a
lane at full rate when the stall sets. At that edge the lane register holds B with its word on the SRAM output, and
``lane_free`` is still high, so the network grants C on the same edge. B goes into the first spare entry, C into the lane
register, and ``lane_free`` falls. If the stall holds one more edge, C goes into the second spare entry and the network
grants nothing more to the lane. In the sustained two-pass workload no buffer holds more than one entry, so the stall
never costs throughput there.

Clocks, resets and scan
-----------------------

``core_clk`` enters on the west edge. ``cfg_clk`` is core_clk divided by two outside the block, with aligned rising edges,
and is delivered as a port. The constraints define it as a generated clock of core_clk on that port, so the two are
timed together, and paths between them are ordinary synchronous paths. Only the AXI4-Lite slave and its registers run on
cfg_clk.

Each reset input is synchronized by a two-flip-flop wrapper in its own domain, and every flip-flop has a synchronous
reset. A synchronous reset acts only on a clock edge, so every clock gate's enable includes the reset, at the tile root
and at each stage. Otherwise a gated valid bit or ``slot_free`` that powers up wrong would never be cleared. The core
reset is then distributed through one register stage in the top and one in each tile. The top's own logic takes it at
the same depth, so the whole core domain leaves reset in the same cycle.

An accepted window access stays in the cfg_clk slave until the core_clk side confirms it with a four-phase handshake
between two registers, one in each domain. A core reset clears the core side of the handshake, so an access that was
under way is performed again once the reset ends, and is answered only then. Writes of the same word are idempotent, so
performing one twice is harmless.

Scan is full: every flip-flop is an ASAP7 SDFH scan flip-flop, and every clock gate is ICGx1 with its test enable on
``scan_en``. Each tile has four chains, the top has eight on core_clk and one on cfg_clk, and all of them reach the west
edge. The cfg_clk flip-flops have their own chain because cfg_clk shifts at half the rate of core_clk. In shift mode the
SRAM chip and write enables are held off by ``scan_en``, so shifting never writes a table.

Clock gating and idle power
---------------------------

The specification's idle limit is 15% of full-load standard-cell power, and the clock network inside the tiles
dominates idle. Every pipeline stage and slot group is behind a clock gate enabled by its valid bit and the stall. A tile
root gate, right after the tile's clock pin, is enabled only while a register of the tile holds an operation or reset is
active. Its enable comes from registers alone, because the root gate is clocked about 200 ps before the flip-flops and
leaves no time for a port. Only the select capture (behind its own gate), the stall register and the reset register are
outside the root gate.

Floorplan
---------

The die is 436.3 x 225.2 um (98,238 um2), long side east-west (1.94:1). The tiles sit in two rows of four with channels
of 4.05 um between them. The north row is mirrored (MX), so that every tile's pin edge faces the spine between the rows.
Each tile is 104.0 x 68.0 um (7,076 um2), sized so that the routed tile fills 60% of its core (the plan's 84 x 54 um
held 21,000 cells, and the tile has 28,000). The spine, 81.0 um high, holds the top's logic and the four SRAMs upright near its ends, 40 um in from them: lanes 0 and
1 at the west end (mirrored, pins east) and lanes 2 and 3 at the east end (pins west). The request network, assignment,
dispatch register, output buffers and core result queues sit between the two pairs, and the AXI4-Lite slave at the
west end of the spine, beyond lane 0.

Core pins 0 to 3 are on the north edge and 4 to 7 on the south edge, over the two middle tiles of each row, on M7. Their
nets cross the tile rows on M7, which the tiles leave free. The top also routes east-west on M6 over the tiles, between the
tiles' M6 supply straps, because the spine alone cannot carry the top's east-west wires. The tiles therefore route
their signals and clock on M2 to M5 and keep M6 for their straps (``runs/records/top_closure.rst``).
AXI4-Lite, clock, reset and scan pins are on the west edge at
the spine. Each tile has its pins on its pin edge, on M3 and M5, in the order of the dispatch bus, with its clock pin at
the middle of the edge.

Tiles route their signals on M1 to M5. Their grid has M1 and M2 rails with M5 and M6 straps, and supply pins on M6. The top routes on
M1 to M7, its grid adds M7 straps that land on the tiles' M6 pins, and M8 and M9 carry power. The specification's static
drop limit of 3% per rail is shared out as 1% in the tile and 2% in the top.

Spine routing
   The SRAMs block M1 to M4 over their 42 um height, so wires pass them on M2 and M4 in the rest of the spine and on M6
   over them. Placed at the centre, they stood where most of the top's east-west wires cross: the routed top needed
   about 2,000 tracks there, twice the 960 wires first counted, since the top's own logic spreads on both sides, and
   the global route overflowed at the SRAM columns (``runs/records/top_route.rst``). Near the ends, fewer than 400 wires
   cross the SRAM columns. At the centre about 2,600 wires cross, against about 3,850 tracks on M2, M4 and M6 in a
   spine of 70.2 um. The channels between tiles hold no cells and carry no wires, so they were narrowed from 8.1 to
   4.05 um and the height gained within the outline's goal went to the spine: 81.0 um, about 4,450 tracks
   (``runs/records/top_closure.rst``).

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Tile
     - Top
   * - Cells
     - 27,979 (223,832 for eight copies)
     - 31,194
   * - Flip-flops
     - 1,873
     - 9,259
   * - Static drop
     - 1%
     - 2%
   * - SLVT share
     - at most 35% of the tile's cells
     - at most 35% of the top's cells

The pool has 255,026 cells with LANES = 4. These counts come from the synthesis stage of the flow (``make synth-tile
synth-top``), which has given the same figures since the first synthesis, and they correct the first estimate of
183,000 cells (21,000 a tile and 15,000 to 17,000 at the top, with about 2,000 and 8,000 flip-flops). They are the
counts of the full design, and no function was removed to come nearer the estimate. With LANES = 3 the top would lose
about 1,500 cells, but two-pass throughput would fall to three results a cycle, below the specification's four, so
LANES stays at 4. The stages after synthesis add buffers, and the routed levels hold 31,754 cells in the tile and
39,927 at the top (293,959 in the pool), as sign-off's placement check counts them without fill, taps and decap.

The tables below set the synthesis counts by unit against the estimate. Each unit's clock gates are counted in that
unit.

.. list-table:: Tile cells by unit
   :header-rows: 1
   :widths: 24 11 11 54

   * - Unit
     - Estimate
     - Synthesis
     - Reason for a large difference
   * - Input capture and lane select
     - 1,500
     - 1,354
     -
   * - Unpack and range reduction
     - 1,000
     - 3,665
     - The estimate had no line for unpacking (2,366 cells). It holds the first seed register (219 flip-flops), the
       78-bit shift that turns the exp2 argument into fixed point, the 14 x 13-bit product of the short rsqrt seed and
       the leading-zero count of log2. Range reduction itself has 1,299 cells.
   * - Seed polynomial
     - 3,500
     - 12,225
     - The polynomial c0 + c1 t + c2 t^2 is evaluated exactly to 2^-60 in carry-save form. Two Booth arrays of nine
       rows form c1 t (24 x 18 bits, 1,811 cells) and c2 t^2 (35 x 18 bits, 2,578 cells), and nineteen 61-bit
       carry-save adders reduce the rows (3,496 cells). The rest is the squares of t (17 bits) and of the short seed
       (16 bits), the 61-bit carry-propagate adder and 439 flip-flops in two stage registers, 81 bits of which carry
       the operation alongside the seed.
   * - Multiply-add ring and its control
     - 10,000
     - 9,744
     -
   * - Rounding, flags and pack
     - 2,500
     - 967
     -
   * - Root gate and tile control
     - 1,000
     - 24
     - The other clock gates are counted in their units.
   * - Not assigned
     - 1,500
     -
     - The estimate's units add up to 19,500.
   * - Total
     - 21,000
     - 27,979
     -

.. list-table:: Top cells by unit
   :header-rows: 1
   :widths: 24 11 11 54

   * - Unit
     - Estimate
     - Synthesis
     - Reason for a large difference
   * - Request ports and table address
     - 2,500
     - 4,967
     - Each port has two 72-bit entries (1,208 flip-flops in all). The table address, formed from the head of each
       port, takes 2,735 cells.
   * - Request network
     - 2,500
     - 2,771
     -
   * - Lanes with spare entries
     - 3,000
     - 3,828
     - Each lane has a 75-bit operation register and two 139-bit spare entries (1,432 flip-flops in all).
   * - Assignment and dispatch
     - 1,500
     - 2,134
     - The dispatch register holds four 139-bit lane words and eight tile selects (585 flip-flops).
   * - Output buffers
     - 2,500
     - 3,336
     - Each tile has four 45-bit entries (1,528 flip-flops in all).
   * - Core result queues
     - 3,500
     - 13,107
     - Each core holds twelve 42-bit results, one for each credit, which takes 4,032 of the 4,320 flip-flops, more
       than the whole estimate. Each queue also picks one of the eight 42-bit output-buffer heads a cycle and selects
       its next port word from its eleven entries and the arriving result, about 1,100 cells a core.
   * - AXI4-Lite slave and window
     - 1,000
     - 971
     -
   * - Stall, reset and top control
     - 500
     - 80
     -
   * - Total
     - 17,000
     - 31,194
     -

Tile port budgets are a share of the 1.25 ns period, measured from the mean clock arrival. The dispatch inputs arrive
at 750 ps, which leaves 500 ps to the input register through the lane select. ``slot_free`` leaves its register by
350 ps, which leaves 900 ps for the top's assignment. The stall input arrives at 700 ps, straight into its register, and
results leave by 500 ps.

RTL freeze
----------

The RTL is frozen at commit 7a5cdac, whose last change holds the RTL assertions off until their unit has seen the
reset, so that gate-level runs from random starts judge them only after reset. Both levels' synthesized netlists were
the same before and after it. From the freeze on, an RTL change needs a reason from a report, a review finding or a
failing test, and the bench's coverage is checked in CI.
