First synthesis and the choice of LANES
=======================================

Both levels were synthesized at full size with ``make synth-tile`` and ``make synth-top`` (OpenROAD-flow-scripts, slow
corner, LVT first, no adder map, hierarchy kept). ``flow/unit_cells.tcl`` counted the cells by unit:

.. code-block:: text

   unit                            cells    flops
   sfu_tile_capture                 1354      140
   sfu_tile_range                   1299       81
   sfu_tile_ring                    9744      786
   sfu_tile_round                    967      203
   sfu_tile_seed                   12225      439
   sfu_tile_unpack                  2366      219
   total                           27979     1873

   sfu_request_port                 4967     1208
   sfu_request_network              2771        3
   sfu_lane                         3828     1432
   sfu_dispatch                     2134      585
   sfu_output_buffer                3336     1528
   sfu_result_queue                13107     4320
   total                           31194     9259

Eight tiles and the top give 255,026 cells with LANES = 4, 39% over the specification's 183,000. With LANES = 3 one lane
and a quarter of the dispatch register go, about 1,500 cells, and two-pass throughput falls to three results a cycle,
which misses the specification's four. LANES stays at 4, and the overshoot is left open in the tile's seed polynomial and
the top's result queues, as the implementation chapter explains.

The tile's cell area, 3,642 um2, set its outline: 60% utilization needs about 6,100 um2 of core, so the planned
84 x 54 um became 99.036 x 68.04 um, and the top's die grew from about 368 x 186 um to 428.544 x 214.38 um.

Not checked here: the count after scan insertion and repair (the placed figures are in the next records).
