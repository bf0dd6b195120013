Integration notes
=================

The pool is handed to chip integration as one routed hard macro, ``sfu_top``, which contains the eight ``sfu_tile``
copies and the four coefficient SRAMs. These are the views for release 1.0, built from the final databases of both
levels (the top after its sixth ECO round). Both levels pass sign-off on that build (``sfu_tile`` and ``sfu_top``
SIGNOFF PASS, also with ``--release``), and every own check passes, flat timing across the hierarchy included.
Release 1.0 has not been made: ``make signoff`` has not been run as one build from a clean checkout.
The README's status table gives the state of each level, and any open item would stand in the sign-off pending list
with its figure; the list is empty.

Hand-off views
--------------

``make handoff`` builds the views from the final databases of both levels into ``build/handoff/``. The abstract and
the two SDC files are written by the hand-off's own scripts, and the other files are copies of the flow's final
files.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 24 18 58

   * - File
     - Corner or mode
     - Contents
   * - ``sfu_top.gds``
     - all
     - Layout of the pool, with the routed tile and the kit's standard cells merged in, so that it stands alone. The
       kit ships no layout for ``fakeram_256x64``, so the four SRAMs are instances of an empty cell.
   * - ``sfu_top.lef``
     - all
     - Abstract, written by ``flow/handoff_lef.py``. Signal pins on the north, south and west edges, VDD and VSS as
       pins on their M9 and M8 straps, and obstructions on M1 to M7.
   * - ``sfu_top_slow.lib``
     - SS, 0.63 V, 100 C
     - Timing model
   * - ``sfu_top_typical.lib``
     - TT, 0.70 V, 25 C
     - Timing model
   * - ``sfu_top_fast.lib``
     - FF, 0.77 V, 0 C
     - Timing model
   * - ``sfu_top.v``
     - all
     - Final netlist of the top. It instantiates ``sfu_tile`` eight times (``u_tile0`` to ``u_tile7``) and
       ``fakeram_256x64`` four times.
   * - ``sfu_tile.v``
     - all
     - Final netlist of the tile
   * - ``sfu_top.spef``
     - every corner
     - Parasitics of the top, with the tiles as macros
   * - ``sfu_tile.spef``
     - every corner
     - Parasitics of the tile, to be read once for each copy
   * - ``sfu_top_func.sdc``
     - func
     - Constraints of the functional mode, written by ``flow/handoff_sdc.tcl``
   * - ``sfu_top_shift.sdc``
     - shift
     - Constraints of scan shift, written by ``flow/handoff_sdc.tcl``

Each timing model is written from the routed top with its parasitics, in an OpenROAD session that holds only its own
corner, because with several corners loaded every model would get the slow clock-to-output. The models leave out port
drivers, derates and uncertainty, which your flow applies, but they keep the 10% derate of the SRAMs, whose Liberty
has only a typical view. Every input pin carries the cells' transition limit of 320 ps, so that your flow buffers long
wires into the pool.

The netlists leave out fill, decap and tap cells, which carry no signal. To time the pool flat, read the kit's Liberty
of the corner and the SRAM's Liberty, then ``sfu_tile.v`` and ``sfu_top.v``, link ``sfu_top``, read ``sfu_top.spef``,
and read ``sfu_tile.spef`` once for each copy with ``read_spef -path u_tileN``.

Each level's finish stage extracts one SPEF with the platform's OpenRCX rules. Those rules hold a single RC model,
with no best or worst case, and sign-off applies the same rules at SS, TT and FF, so one SPEF of each level serves
every corner.

The two SDC files are the top's constraints with the mode fixed. Apart from that, and from the helpers below being
sourced only where they are missing, they are the file that sign-off reads in each mode. Set ``::clock_tree_built`` to 1
before you read them, so that the clocks are propagated. The port budgets count from the mean clock arrival at the
registers, through the procedure ``at_mean_arrival`` of the sign-off command's SDC helpers. You must provide it. Either
install the helpers at ``/opt/signoff/sdc.tcl``, which the files source when the procedure is missing, or define
``at_mean_arrival CLOCK`` before reading them. It returns ``-clock CLOCK -reference_pin PIN``, where PIN is the clock
pin of the register whose clock arrival is nearest the mean over the clock's registers, or ``-clock CLOCK`` while the
clock is ideal. OpenSTA warns that the source pin of ``cfg_clk`` has no path from ``core_clk`` (warning 1062). This is
expected, because the divider sits outside the pool.

Outline and pins
----------------

The die is 436.266 x 225.18 um. The tiles, 104.004 x 68.04 um each, sit in two rows of four with 4.05 um channels
between them and 4.05 um from the die edge. The north row is mirrored, so that every tile faces the spine between the
rows, which is 81.0 um high and runs from y = 72.09 um to 153.09 um. The spine holds the top's logic and the four
SRAMs, two near each end.

.. list-table:: Pins by interface
   :header-rows: 1
   :widths: 30 10 10 50

   * - Ports
     - Edge
     - Layer
     - Position
   * - ``core0_*`` to ``core3_*``
     - north
     - M7
     - x = 112.3 to 323.9 um, over the two middle tiles, at a pitch of 0.449 um
   * - ``core4_*`` to ``core7_*``
     - south
     - M7
     - as on the north edge
   * - ``core_clk``
     - west
     - M6
     - y = 112.59 um, the middle of the spine
   * - ``cfg_clk``, ``cfg_rst_n``, ``axi_*``, ``scan_cfg_in``, ``scan_cfg_out``, ``scan_in[0:15]``,
       ``scan_out[0:15]``
     - west
     - M4, M6
     - north of ``core_clk`` in this order, up to about y = 151.1 um
   * - ``core_rst_n``, ``scan_en``, ``scan_in[32:39]``, ``scan_out[32:39]``, ``scan_in[16:31]``, ``scan_out[16:31]``
     - west
     - M4, M6
     - south of ``core_clk`` in this order, down to about y = 99.0 um
   * - ``VDD``, ``VSS``
     - above the die
     - M9, M8
     - supply straps over the whole core (see `Supplies and bumps`_)

Each core's 118 pins lie together, from west to east in the order ``req_valid``, ``req_data[0]`` to
``req_data[71]``, ``req_ready``, ``res_valid``, ``res_data[0]`` to ``res_data[41]``, ``res_ready``. Cores 0 and 4 take
x = 112.3 to 164.9 um, cores 1 and 5 x = 165.3 to 217.9 um, cores 2 and 6 x = 218.4 to 270.9 um, and cores 3 and 7
x = 271.4 to 323.9 um. On the west edge the pins alternate between M4 and M6 at a pitch of 0.271 um. Every signal pin
is 0.4 um long, at the width of its layer's wire. These positions come from the floorplan script, and the abstract
gives them exactly.

Layers
------

The pool routes on M1 to M7. The tiles route their signals on M1 to M5 and keep M6 for their supply straps, and the
top routes on M1 to M7, over the tiles on M6 between the tiles' straps and on M7. The spine alone cannot carry the
top's east-west wires, which is why the top uses M6 over the tiles. M8 and M9 carry only the supply straps. The abstract therefore blocks
M1 to M7 over the whole die, except for an opening around each pin that leaves one pin width clear on every side, and
shows nothing on M8 and M9 but the supply pins. You can route the chip across the pool on M8 and M9 between the
straps. Note that the pool's timing was closed with nothing above M7, so the coupling from such wires is not in its
sign-off.

The obstructions on M4, M6 and M7 carry a design-rule width equal to the pin width. A router therefore spaces its
wires from them as from narrow wires. Without it, a router keeps the wide-metal spacing (72 nm on M4) from an
obstruction, and then finds no legal way onto a pin.

Supplies and bumps
------------------

VDD and VSS reach the partition on M9 straps that run the full height of the core, from y = 4.041 um to 221.139 um.
Each strap is 1.6 um wide, and each rail has one every 21.6 um, VSS centred at 8.05 um and VDD at 11.25 um from the
west edge. M8 straps run east-west at the same pitch, VSS centred at 8.05 um and VDD at 11.25 um from the south edge.
The abstract gives both layers' straps as the pins of their rail.

The bumps sit on the M9 straps. Each rail's bumps are 43.2 um apart in both directions, and the VSS array is offset
from the VDD array by half a pitch both ways. A bump is a 16 um pad, and it feeds its strap at five points over 12 um.
Static IR-drop analysis takes these points as its sources (``flow/bumps.py`` writes them into
``signoff/sfu_top.toml``), never the whole length of the straps, so your bumps must land at these points.
``make handoff`` stops if a point of the pattern misses a strap of its own rail.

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
and 2% in the top, fed at these bumps. The SRAMs count 3 mW each. The pattern keeps the ten columns that were laid out
for an earlier die of 428.5 um, so on the 436.3 um die the last columns stand 14.6 um (VDD) and 39.4 um (VSS) from
the east edge. The top's drop with this pattern is open until sign-off has run on the
rebuilt top.

Clocks
------

``core_clk`` runs at 1.25 ns and enters on the west edge at the middle of the spine. You must deliver ``cfg_clk`` at its
own port as ``core_clk`` divided by two, with its rising edges aligned to those of ``core_clk``. The constraints define
it as a generated clock of ``core_clk`` on that port, and the paths between the two clocks are timed as ordinary
synchronous paths. Your clock network may deliver the two edges up to 25 ps apart at the pool's ports, with either
clock early. The pool is closed with that offset added to the uncertainty of every path between the two clocks, in
both directions (constraints chapter, "Clocks and modes"). These paths lie inside the pool, between the AXI4-Lite
slave, the window's core side and the SRAMs, and the timing models carry port arcs only, so your timing cannot see
them. On the final database, with the offset in the uncertainty, the worst of them keep +5.3 ps of hold at FF (cfg_clk
to an SRAM address pin) and +20.1 ps the other way, and +138.1 ps of setup at SS (a probe in the flow's session,
record ``runs/records/request_order.rst``, "Clock offset"). An offset beyond 25 ps is outside the pool's sign-off.

In scan shift ``core_clk`` runs at 10 ns and ``cfg_clk`` at 20 ns, and ``scan_en`` is held high. ``sfu_top_shift.sdc``
holds the scan flip-flops' SE pins at 1 in place of the ``scan_en`` port, because the kit's clock gate passes no clock
edge in OpenSTA once its test enable is a constant 1. Keep that form if you rewrite the file: with the constant on the
port, every register behind a clock gate is left untimed.

Port budgets
------------

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output is loaded with 10 fF. The budgets are the delays
outside the pool, counted from the mean clock arrival at the pool's registers, and the minimum delays are 0. They are
set in the constraints chapter and hold in both SDC files.

The top was closed with the tiles as macros, so its flow and its sign-off count the budgets from the mean arrival
over the top's own registers, while the flat timing check counts them over all the pool's registers, the tiles'
included. The top's flow repairs hold on the port paths with margins for that difference (implementation chapter),
and timed flat the pool passes with +2.4 ps of hold at FF in both modes and +9.7 ps of setup at SS (``make
flat-timing`` on the final files). The worst setup path of the pool timed flat runs from ``scan_in[29]``; the worst
hold paths are the pool's own.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 40 14 23 23

   * - Ports
     - Clock
     - func
     - shift
   * - ``coreC_req_valid``, ``coreC_req_data``, ``coreC_res_ready``
     - core_clk
     - input 625 ps
     - input 625 ps
   * - ``coreC_req_ready``, ``coreC_res_valid``, ``coreC_res_data``
     - core_clk
     - output 600 ps
     - output 600 ps
   * - ``axi_*``
     - cfg_clk
     - 1,100 ps each way
     - 1,100 ps each way
   * - ``scan_in``, ``scan_out``
     - core_clk
     - 625 ps each way
     - 2,500 ps each way
   * - ``scan_cfg_in``, ``scan_cfg_out``
     - cfg_clk
     - 1,100 ps each way
     - 5,000 ps each way

The resets are asynchronous inputs. Each enters a two-flip-flop synchronizer of its own domain, and the path inside
the pool from its port is held within one period of its clock (1,250 ps for ``core_rst_n`` and 2,500 ps for
``cfg_rst_n``), with no hold check. ``scan_en`` is held at 0 in func, and the scan flip-flops' SE pins at 1 in shift,
so no path from it is timed. Change it only while the clocks are stopped, or at least one shift period before the next
rising edge.

Resets
------

Each reset is active low, synchronized inside the pool, and may be asserted and released at any time, independently of
the other. Hold it low for at least four cycles of its own clock. No port accepts a transfer while the logic behind it
is in reset.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - While it is low
     - When it is applied alone
   * - ``core_rst_n``
     - Every ``coreC_req_ready`` and ``coreC_res_valid`` is low, and the AXI4-Lite slave accepts no coefficient
       window address. STATUS.core_in_reset reads 1.
     - Every operation in flight, request buffer and result queue is dropped, and every result credit is returned.
       The SRAM contents and LANE_SEL are kept, and register accesses are answered throughout. A window access
       accepted before the reset is performed after it and then answered. The core_clk logic leaves reset four
       core_clk edges after ``core_rst_n`` rises.
   * - ``cfg_rst_n``
     - The slave holds ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` low.
     - The slave returns to idle, clears the staged low half, drops every access it has not answered and sets
       LANE_SEL to 0. Operations in flight, and their table reads, go on.

The interface chapter gives the reset behaviour in full, under "Clocks and resets".

Scan
----

Scan is full, and every clock gate is enabled by ``scan_en``, which also holds the SRAMs' chip and write enables off,
so shifting never writes a table. All chains start and end on the west edge.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 14 34 14 12 26

   * - Chains
     - Ports
     - Clock
     - Shift period
     - Flip-flops
   * - 0 to 31
     - ``scan_in[0:31]``, ``scan_out[0:31]``
     - core_clk
     - 10 ns
     - tile t, four chains, 4t to 4t + 3
   * - 32 to 39
     - ``scan_in[32:39]``, ``scan_out[32:39]``
     - core_clk
     - 10 ns
     - the top's core_clk flip-flops
   * - cfg_clk chain
     - ``scan_cfg_in``, ``scan_cfg_out``
     - cfg_clk
     - 20 ns
     - the top's cfg_clk flip-flops

The cfg_clk flip-flops have their own chain because cfg_clk shifts at half the rate of core_clk. The length of every
chain is given in the implementation chapter, under "Scan". Each scan flip-flop passes its data on through its
inverted output, so a chain with an odd number of flip-flops delivers its pattern inverted.

Boot load of the coefficient SRAMs
----------------------------------

The SRAMs power up with unknown contents, so the tables must be loaded over AXI4-Lite before any core sends a request.
The boot image is ``tables/sfu_coeff.hex``, which holds the 256 words in hexadecimal after a comment line, one
word a line from word 0. All four lanes' SRAMs are written together.

#. Release both resets and wait until STATUS.core_in_reset (bit 2 at 0x808) reads 0, because the slave accepts no
   window address while the core_clk logic is in reset.
#. For each word w, write its low 32 bits to 8w and then its high 32 bits to 8w + 4. The second write puts the whole
   word into every lane's SRAM and is answered only after that.
#. To check the load, set LANE_SEL (0x804) to each lane in turn and read the words back.
#. Let the cores start.

A core reset keeps the tables, so the load is needed once after power-up. The interface chapter, under "AXI4-Lite
configuration port", gives the address map and the order between table writes and operations.

Power
-----

The figures come from ``make power-ratio`` on the final files of both levels (the top after its sixth ECO round), at the
typical corner (TT) with extracted parasitics: the testbench's ``test=workload`` window of 1,024 cycles at four
results a cycle and its ``test=idle`` window of 2,048 cycles with the clocks running and no requests, each simulated
on the final netlists. The SRAM figures are estimates, since they rest on the kit's typical-only SRAM model.

.. list-table:: Power of the pool, ``make power-ratio``, TT
   :header-rows: 1
   :widths: 46 30 24

   * - Figure
     - Run
     - Value
   * - Standard-cell power at full load
     - ``test=workload``
     - 108.330 mW
   * - Clock network at full load
     - ``test=workload``
     - 13.741 mW
   * - Standard-cell power in idle
     - ``test=idle``
     - 4.764 mW
   * - Clock network in idle
     - ``test=idle``
     - 3.829 mW
   * - SRAM power at full load
     - ``test=workload``
     - 3 mW each, as the specification counts them
   * - SRAM power in idle (estimate)
     - ``test=idle``
     - 9.124 mW for the four, by their Liberty
   * - Idle to full-load ratio, standard cells (limit 15%)
     - both
     - 4.40%
   * - Idle to full-load ratio with the SRAMs (estimate)
     - both
     - 11.54% (13.888 against 120.330 mW)

Sign-off's power check gives 49.41 mW for the top on the same database. That figure is the average over the whole
``test=workload`` run, most of which is the table load and the ramp before full load, and it counts each SRAM at
its Liberty figure plus 3 mW and each tile at its own sign-off run's 2.277 mW. The verification chapter's "Power"
section reconciles the two.
