Second placement of both levels
===============================

Run P2 rebuilt both levels with make from commit ``250485e`` (the tile's and
the top's timing work together, 32 lanes), the top placed on the abstract of
the tile placed in the same run. It is the run that the README's placed
figures come from.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - synthesized cells, flops
     - 39,173, 10,601
     - 47,431, 9,684
   * - placed cells (taps excluded)
     - 41,667
     - 57,340 with the three SRAMs and eight tiles as macros
   * - die
     - 142.992 x 95.310 um
     - 590.112 x 278.100 um
   * - utilization
     - 58.1% after the swap, 59.7% placed
     - 76% of the band's rows
   * - worst setup slack, TNS
     - +7.22 ps, 0
     - -27.73 ps, -103.96 ps
   * - global-route overflow (quarter of each layer held back)
     - 6
     - 23 (M2 4, M4 5, M6 14)
   * - scan chains
     - 8 of 1,325 or 1,326
     - 8 of 1,207 or 1,208 in the top's segments
   * - floorplan check
     - passed
     - passed

Both levels are within the plan's 5% of the period at placement. The top's
worst paths are the area magnitude into setup's reciprocal::

    u_setup.u_reciprocal.magnitude_held[49]$_DFFE_PP_/D  882.28  910.00  -27.73 (VIOLATED)
    u_setup.u_reciprocal.magnitude_held[45]$_DFFE_PP_/D  872.74  898.14  -25.40 (VIOLATED)

The top's run U20 reached -7.9 ps on the same RTL with a tile abstract 1.3 by
0.8 um smaller, which is within the 30 ps that placement moves between runs.
The overflow rose from 1 to 23 tracks for the same reason and is below 0.1% of
the die, with no area above 100% of what detailed routing can fill.

Placed cells over all levels are ``8 x 41,667 + 57,340 = 390,676``, against
the requirements' estimate of about 234,000. The tile holds 1.5 times its
estimate of 27,000 cells and the top 2.7 times its 17,500.

The pictures of both placed levels from this run are
``doc/images/rast_tile_placed.png`` and ``doc/images/rhea_rast_placed.png``.

Not run: clock trees, routing, hold, the top's IR analysis, DRC and LVS.
