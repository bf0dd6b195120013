Tile placement
==============

``make flow-tile`` took the tile through floorplan, power grid, global placement with scan stitching and detailed
placement with timing repair. From the stage logs:

.. code-block:: text

   pins: 618 on the north edge at a pitch of 0.146 um
   scan: 1873 flip-flops swapped for SDFH
   scan: scan_in[0] to scan_out[0], 468 flip-flops on core_clk
   constraints: every endpoint constrained
   supplies: every supply pin connected, VDD and VSS each one grid
   timing: after global placement
   wns max -9275.76
   timing: after detailed placement
   wns max -0.92
   Design area 3911 um^2 61% utilization.

Right after global placement the worst slack is -9.3 ns, because the reset, stall and scan-enable nets drive about 2,000
flip-flops each with no buffer yet. ``repair_design`` buffers them, and ``repair_timing`` then leaves -0.9 ps.

The worst path after repair runs from the input capture through the unpack stage's exponent logic:

.. code-block:: text

   Startpoint: u_capture/lane[21]$_DFF_P_
   Endpoint: u_unpack/remainder[15]$_DFF_P_
     126.0  126.0 ^ u_capture/lane[21]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ...   (24 cells, mostly OR3, OR4 and OA211)
    1187.5          data arrival time
    1186.6          data required time
      -0.9          slack (VIOLATED)

That is within the 62 ps that the first placement aims at. The unpack stage has little margin, so the stage is the
first to watch at the clock tree. Hold at placement is -2.7 ps on ideal clocks, which hold repair after the tree takes.
