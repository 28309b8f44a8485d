First placement of both levels
==============================

The first synthesis of the whole design at full size, taken through floorplan,
power grid, scan swap, global placement, scan stitch and detailed placement at
both levels (run P1). The RTL was the first complete version, with 64 lanes a
tile, before the units' timing was worked on.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - synthesized cells
     - 45,830 (8,389 flops)
     - 51,082
   * - die
     - 145.152 x 96.660 um
     - 598.752 x 268.920 um
   * - utilization
     - 58.1% after the swap, 60.3% placed
     - band 34%
   * - worst setup slack, TNS
     - -236.9 ps, -134.7 ns
     - -242.8 ps, -4.35 ns
   * - routing estimate
     - 0 overflow
     - 460 (M2 101, M4 156, M6 203)

The tile's worst paths started in ``u_origin`` (the first origin cycle's
select to the second cycle's products). The top's worst paths were in
``u_setup.u_reciprocal`` (the area magnitude into the reciprocal), then
``u_setup`` stage valids (-148 ps), and ``rst_n`` to ``blk7_valid`` (-99 ps),
because the gate that forces the stream valids low in reset took its
synchronizer from the west pins to the far east edge. The top's overflow sat
at the mouth of the ``u_pb_ram1`` channel, the SRAM column that the plan's
review marked to watch.

What followed:

* the cell counts decided the lane count (record ``lanes_choice``);
* the tile's origin stage and lanes, and the top's setup and reset gating,
  were reworked for timing (records ``tile_placed_timing`` and
  ``top_placed_timing``);
* the die grew from the plan's 430 x 205 um because the tile has far more
  cells than the 27,000 estimated, and the plan's floorplan section now
  derives it from the tile outline.

Not run: clock tree, routing, hold, DRC. The tile's grid analysis at placement
gave a worst static drop of 3.3 mV (0.52%) at the full-load current, with the
root clock gate left out, because before the tree it carries the whole tree's
switching current.
