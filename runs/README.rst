Runs
====

Each row is one run of the layout flow, at the commit or change named in its
record. Slack is setup at SS with 5% OCV and 28 ps uncertainty, with ideal
clocks before the clock tree. Overflow is the global-route estimate of the
placement stage. Cells are synthesized cells; area is the die.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells, die (um)
     - Record
   * - P1
     - tile, 64 lanes
     - placement
     - -236.9
     - -134,700
     - not run
     - 0
     - not run
     - 45,830, 145.152 x 96.660
     - ``first_placement``
   * - P1
     - top
     - placement
     - -242.8
     - -4,350
     - not run
     - 460
     - not run
     - 51,082, 598.752 x 268.920
     - ``first_placement``
   * - T0
     - tile, 32 lanes
     - placement
     - -56.48
     - -555.0
     - not run
     - not read
     - not run
     - 38,358, 141.696 x 94.500
     - ``tile_placed_timing``
   * - T7
     - tile, 32 lanes
     - placement
     - +7.22
     - 0
     - not run
     - 6
     - not run
     - 39,173, 142.992 x 95.310
     - ``tile_placed_timing``
   * - U20
     - top, on an earlier tile abstract
     - placement
     - -7.9
     - -7.9
     - not run
     - 1
     - not run
     - 48,487, 584.928 x 276.480
     - ``top_placed_timing``
   * - P2
     - tile, 32 lanes
     - placement
     - +7.22
     - 0
     - not run
     - 6
     - not run
     - 39,173, 142.992 x 95.310
     - ``second_placement``
   * - P2
     - top
     - placement
     - -27.73
     - -103.96
     - not run
     - 23
     - not run
     - 47,431, 590.112 x 278.100
     - ``second_placement``
