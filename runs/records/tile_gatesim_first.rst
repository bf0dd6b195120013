First gate-level run of the tile
================================

``signoff run signoff/sfu_tile.toml --only gatesim`` ran the twelve bench runs with the tile's synthesized netlist
inside the top's RTL, from three random starts and from all ones. Every run failed at once:

.. code-block:: text

   FAIL  gatesim      0 of 13 items passed, 165 s
     error final/build: files.odb: there is no file build/sfu_tile/6_final.odb
     fail synth/test=workload: fails from seed1, ones: %Error: sfu_lane.sv:142: Assertion failed in
       sfu_top_tb.dut.g_lane[1].u_lane.spare_no_overflow: 'assert' failed.

The bench holds ``core_rst_n`` low from time zero, but the lanes see the reset only after the two synchronizer stages
and the two distribution registers. Until then their registers hold the random start, the lane's ``reset`` input is
itself random, and ``disable iff (reset)`` does not hold the assertion off. The design is not at fault: the same runs
pass on the RTL from its default start, and the first edges with reset applied clear every control register.

The fix is a disable that is true from time zero until the reset has passed the whole chain, for the top's assertions
and for the tile's, whose ``rst_n`` port comes from a top register that is random too. It is left for the next pass,
and both gatesim items stand in ``signoff/pending``. Not run: gatesim on the final netlists, which do not exist yet.
