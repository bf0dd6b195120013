Top placement
=============

``make flow-top`` placed the top with the tile as a macro, from the tile's placed LEF and Liberty views. The floorplan
stage reported:

.. code-block:: text

   floorplan: die 428.544 x 214.380 um, spine 72.090 to 142.290 um
   floorplan: 485 cells of the AXI4-Lite slave held at the west end
   pins: 472 core pins on the north edge at a pitch of 0.437 um
   pins: 472 core pins on the south edge at a pitch of 0.437 um
   pins: 193 on the west edge at a pitch of 0.233 um
   macros: 12 placed legally

In the first placement the worst path was the feed-through from ``axi_araddr[11]`` to ``axi_arready`` (one gate, which
keeps window accesses out while the core logic is in reset), at -60.3 ps. It had 260 ps between the two 1,100 ps
budgets and lost 124 ps on the wire to the output pin, because the placer had spread the slave's cells along the
spine. The fix was a placement region that holds the AXI4-Lite slave at the west end, next to its pins. After it:

.. code-block:: text

   timing: after detailed placement
   tns max -2.50
   wns max -2.50
   Design area 63509 um^2 73% utilization.

The axi_araddr to axi_arready path then meets with 100 ps to spare. The worst core_clk path runs from a request
port's count through the request network's rank logic to lane 3's SRAM chip enable, at -2.5 ps:

.. code-block:: text

   Startpoint: g_port[4].u_port/count[0]$_SDFF_PP0_
   Endpoint: g_lane[3].u_lane/u_sram/u_ram
     83.4    83.4 v g_port[4].u_port/count[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     ...     (18 cells through u_network)
   1162.5           data arrival time
   1160.0           data required time (50 ps SRAM setup)
     -2.5           slack (VIOLATED) The spine's track demand at a cut west of lane 0's SRAM is 38% of its supply (M6 68%),
as the implementation chapter lists.

Not checked here: global routing overflow of the whole top, and timing with a built clock tree.
