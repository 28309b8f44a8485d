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
   * - T1
     - tile, corner compressor, per-edge select copies
     - placement
     - -25.73
     - -26.39
     - not run
     - not read
     - not run
     - 39,108
     - ``tile_placed_timing``
   * - T2
     - tile, queue bypass select register
     - placement
     - -26.31
     - -304.93
     - not run
     - not read
     - not run
     - 38,675
     - ``tile_placed_timing``
   * - T3
     - tile, corner sign by prefix carry, descriptor select copy
     - placement
     - -8.64
     - -8.64
     - not run
     - not read
     - not run
     - 38,546
     - ``tile_placed_timing``
   * - T4
     - tile, multiples of three by prefix carry
     - placement
     - -14.83
     - -14.83
     - not run
     - not read
     - not run
     - 39,314
     - ``tile_placed_timing``
   * - T5
     - tile, one prefix adder for every sum, reverted
     - placement
     - -39.30
     - -180.79
     - not run
     - not read
     - not run
     - 40,131
     - ``tile_placed_timing``
   * - T6
     - tile, depth tree's own Booth digits
     - placement
     - -8.52
     - -10.11
     - not run
     - not read
     - not run
     - 39,418
     - ``tile_placed_timing``
   * - T8
     - tile, half select per edge and slot, reverted
     - placement
     - -54.67
     - -654.52
     - not run
     - not read
     - not run
     - 39,154
     - ``tile_placed_timing``
   * - U0
     - top, baseline, band 70.2 um
     - placement
     - -109.3
     - -594.7
     - not run
     - 591
     - not run
     - 50,246
     - ``top_placed_timing``
   * - U2
     - top, setup gap 110.16 um
     - placement
     - -83.8
     - -314.8
     - not run
     - 355
     - not run
     - 50,246
     - ``top_placed_timing``
   * - U5
     - top, stream synchronizers, dispatch and setup fixes
     - placement
     - -46.7
     - -132.7
     - not run
     - 472
     - not run
     - 47,884
     - ``top_placed_timing``
   * - U6
     - top, band 82.08 um
     - placement
     - -0.8
     - -0.8
     - not run
     - 1
     - not run
     - 48,123
     - ``top_placed_timing``
   * - U10
     - top, walker region tests on the registered corner
     - placement
     - +11.6
     - 0
     - not run
     - 3
     - not run
     - 46,841
     - ``top_placed_timing``
   * - U11
     - top, U10 with a 70.2 um band
     - placement
     - -4.7
     - -8.9
     - not run
     - 79
     - not run
     - 46,841
     - ``top_placed_timing``
   * - U13
     - top, U10 with a 78.84 um band
     - placement
     - -16.5
     - -16.5
     - not run
     - 8
     - not run
     - 46,841
     - ``top_placed_timing``
   * - U16
     - top, setup writing the SRAMs directly, reverted
     - placement
     - -48.8
     - -230.4
     - not run
     - 2
     - not run
     - 46,916
     - ``top_placed_timing``
   * - U17
     - top, direct write reverted
     - placement
     - +4.2
     - 0
     - not run
     - 1
     - not run
     - 48,240
     - ``top_placed_timing``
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
   * - R1
     - tile, first tree, hold margin 8 ps
     - routing; fill stopped (no LVT fillers)
     - +72.6 (router)
     - 0
     - repaired, 2,264 buffers
     - 0
     - 0
     - 38,974
     - ``first_routing``
   * - R2
     - tile, hold to zero, LVT fillers
     - GDS; sign-off run 1
     - +39.9 (views)
     - 0
     - +7.0 (views)
     - 0
     - 0
     - 38,974
     - ``first_routing``
   * - R3
     - tile, port buffers, out_valid load, out_ready hold
     - GDS; sign-off S1
     - +18.4
     - 0
     - +11.6
     - 0
     - 0
     - 38,974
     - ``first_routing``
   * - R5
     - tile, shift-mode hold stage ahead of the ECO
     - GDS; sign-off S3, PASS
     - +15.3
     - 0
     - +12.1
     - 0
     - 0
     - 38,974, 142.992 x 95.310
     - ``first_signoff``
   * - R6
     - tile, buffers at ports kept from repairs (``8aabfe2``)
     - GDS; sign-off S4, S5, S6 (record ``closure``) and release 1.0 (record ``release``)
     - +17.4
     - 0
     - +12.1
     - 0
     - 0
     - 38,974, 142.992 x 95.310
     - ``second_signoff``
   * - V1
     - top, first tree
     - clock tree
     - -642.7 (router)
     - not read
     - not read
     - not run
     - not run
     - 47,749
     - ``first_routing``
   * - V2
     - top, tile-to-port nets kept from repairs
     - clock tree
     - -304.5 (router)
     - -8,323
     - not read
     - not run
     - not run
     - 47,749
     - ``first_routing``
   * - V3
     - top, R3 views
     - ECO; GDS failed
     - -55.5 (router)
     - -9,750
     - +2.2
     - 1 (free tracks)
     - 0
     - 47,285
     - ``first_routing``
   * - V4
     - top, SLVT for repairs
     - GDS from the ECO database
     - -7.7 (router, ECO)
     - -7.7
     - +4.9
     - not read
     - 0
     - 47,285
     - ``first_routing``
   * - V6
     - top, clock roots fixed beside the pins
     - shift stage
     - -31.6 (router, ECO)
     - -147.7
     - shift -262.9
     - not read
     - 0
     - 47,285
     - ``first_routing``
   * - V7
     - top, register root from the core tree
     - GDS
     - -32.4 (router, ECO)
     - -270.1
     - shift +6.1
     - not read
     - 0
     - 47,715
     - ``first_routing``
   * - V9
     - top, SLVT clock tree
     - GDS
     - -111.6 (router)
     - -717.2
     - +36.8
     - not read
     - 0
     - 47,715
     - ``first_routing``
   * - V10
     - top, shift hold ahead of the ECO
     - GDS
     - -26.6 (router)
     - -262.8
     - +39.4
     - not read
     - 0
     - 47,715
     - ``first_routing``
   * - V11
     - top, lockup hops timed in shift only
     - GDS; sign-off S3, open
     - +37.9
     - 0
     - +11.1
     - 0 (free tracks)
     - 0
     - 47,715, 590.112 x 278.100
     - ``first_signoff``
   * - V12
     - top, stream port buffers in edge strips, SRAM straps, scan input gates, RTL fixes of S3 (``3871857``)
     - GDS; quick sign-off, structure failed
     - not read
     - not read
     - not read
     - 27
     - not run
     - 48,703, 590.112 x 278.100
     - ``second_signoff``
   * - V13
     - top, each port keeps its own net (``57b3f90``)
     - GDS; quick sign-off
     - 0.0
     - 0
     - +15.0
     - not read
     - not run
     - 48,703
     - ``second_signoff``
   * - V14
     - top, every switching port buffered, port buffers kept from repairs (``8aabfe2``)
     - GDS; router's reading only
     - 0.0 (router)
     - 0 (router)
     - +7.4 (router)
     - not read
     - not run
     - 48,703
     - ``second_signoff``
   * - V15
     - top, clock leaves sized for slew, no false path through the lockup latches (``20c429f``)
     - GDS; a whole sign-off run, stopped after 40 minutes
     - met, figure not kept
     - 0
     - met, figure not kept
     - 15
     - not run
     - 48,610, 590.112 x 278.100
     - ``second_signoff``
   * - V16
     - top, stream cells named without a trailing bus index (``fff9032`` less the kept cells)
     - GDS; router's reading only
     - 0.0 (router)
     - 0 (router)
     - +10.4 (router)
     - not read
     - not run
     - 48,610
     - ``second_signoff``
   * - V17
     - top, scan-enable buffers kept from repairs (``fff9032``)
     - GDS; sign-off S4
     - 0.0
     - 0
     - +13.0
     - not read
     - 0
     - 48,610, 590.112 x 278.100
     - ``second_signoff``
   * - V18
     - top, supply straps centred on the SRAMs' and tiles' pin middles, bumps landed on their own M8 (``aa771ec``)
     - GDS; sign-off ``ir`` only
     - 0.0 (router)
     - 0 (router)
     - +35.8 (router)
     - not read
     - not run
     - 48,610, 590.112 x 278.100
     - ``top_ir``
   * - V19
     - top, rows up the channels between the tiles, SRAM clock pins on leaf nets
     - GDS; router only
     - +10.9 (router)
     - 0 (router)
     - +42.8 (router)
     - not read
     - 66 (router)
     - 48,610, 590.112 x 278.100
     - ``closure``
   * - V20
     - top, channel rows a macro halo clear of the tiles
     - GDS; router only
     - not read
     - not read
     - not read
     - not read
     - 18 (router)
     - 48,610, 590.112 x 278.100
     - ``closure``
   * - V21
     - top, the tiles' macro grid keeps the halo at its sides
     - GDS; router and own clock check
     - 0.0 (router)
     - 0 (router)
     - +37.6 (router)
     - 34
     - 0 (router)
     - 48,610, 590.112 x 278.100
     - ``closure``
   * - V22
     - top, tile clock pins joined after the tree by arrival
     - GDS; own clock check, rejected
     - not read
     - not read
     - not read
     - 34
     - not read
     - 48,610, 590.112 x 278.100
     - ``closure``
   * - V23
     - top, the clock trunk at twice the width and spacing
     - GDS; own clock check, reverted
     - 0.0 (router)
     - 0 (router)
     - +40.8 (router)
     - 34
     - 0 (router)
     - 48,610, 590.112 x 278.100
     - ``closure``
   * - V24
     - top, the tiles' leaf buffers out, SLVT core root
     - GDS; own clock check
     - 0.0 (router)
     - 0 (router)
     - +26.1 (router)
     - 34
     - 0 (router)
     - 48,610, 590.112 x 278.100
     - ``closure``
   * - V25
     - top, late clock gates moved up, top grid of V18 (``012ce06``)
     - GDS; sign-off S5 and release 1.0 (record ``release``)
     - 0.0 at a lockup latch, +52.3 at the top's flops (flat, S5)
     - 0 (router)
     - +38.0 (router)
     - 31
     - 0 (router)
     - 48,610, 590.112 x 278.100
     - ``closure``

   * - C1
     - block, 20-register gates at both levels, noise cures off, tile scan order
     - GDS
     - -154.9 (router, route stage, top)
     - not closed
     - -41.8 (router)
     - 0 (router)
     - not run
     - 46,736 and 37,473, 590.112 x 278.100
     - ``cost_down``
   * - C2
     - block, top keeps its gates, tile gate roots sized, tile at high effort, pin budgets
     - GDS
     - 0.0 (router, top)
     - 0 (router)
     - -9.1 (router, stream data)
     - 0 (router)
     - not run
     - 48,141 and 36,629, 590.112 x 278.100
     - ``cost_down``
   * - C3
     - block, ``HB2xp67`` stream data cells
     - GDS
     - -43.7 (router, top)
     - -516.8 (router)
     - -0.1 (router)
     - 0 (router)
     - not run
     - 48,141 and 36,629, 590.112 x 278.100
     - ``cost_down``
   * - C4
     - block, stream data nets left to hold repair, tile trades spare slack
     - GDS
     - 0.0 (router, top)
     - 0 (router)
     - +10.0 (router)
     - 0 (router)
     - not run
     - 48,804 and 36,629, 590.112 x 278.100
     - ``cost_down``
   * - C5
     - block, 1.1 outline with a 138.888 um tile
     - tile GDS, top stopped at detailed route (tile pins off tracks)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 48,355 and 36,629, 573.696 x 272.700
     - ``cost_down``
   * - C6
     - block, 1.1 outline (``d69cb96``), top scan order
     - GDS
     - 0.0 (router, top)
     - 0 (router)
     - +8.5 (router)
     - 0 (router)
     - 0 (router)
     - 48,401 and 36,629, 572.832 x 272.700
     - ``cost_down``
   * - C7
     - block, west pins inset from the band's rows (``c9580ef``)
     - GDS; sign-off S6
     - 0.0 (router, top)
     - 0 (router)
     - +6.8 (router)
     - 0 (router)
     - 0 (router)
     - 48,401 and 36,629, 572.832 x 272.700
     - ``cost_down``
   * - C8
     - block, scan enable tree repaired on global routes (``17e790e``)
     - GDS; sign-off S7 (top), tile of C7 (sign-off S6)
     - 0.0 (router, top)
     - 0 (router)
     - +7.1 (router)
     - 0 (router)
     - 0 (router)
     - 48,401 and 36,629, 572.832 x 272.700
     - ``cost_down``
   * - C8a
     - tile, C8's hold repair with delay cells free for every repair; rejected (43,192 cells against 42,766)
     - tile GDS, top stopped
     - +32.3 (router)
     - 0 (router)
     - +5.4 (router)
     - 0 (router)
     - 0 (router)
     - 36,629 (tile), 572.832 x 272.700
     - ``cost_down``
   * - C9
     - block, hold repair pads only the ends that miss
     - GDS
     - 0.0 (router, top)
     - 0 (router)
     - +4.3 (router)
     - 0 (router)
     - 0 (router)
     - 36,629 (tile), 572.832 x 272.700
     - ``cost_down``
   * - C10
     - block, routed stages' hold margin 2 ps
     - GDS
     - 0.0 (router, top)
     - 0 (router)
     - +2.1 (router)
     - 0 (router)
     - 0 (router)
     - 36,629 (tile), 572.832 x 272.700
     - ``cost_down``
   * - C9a
     - block, hold margins just under 0 instead of missed ends only; rejected (404,854 routed cells)
     - GDS
     - 0.0 (router, top)
     - 0 (router)
     - +4.0 (router)
     - 0 (router)
     - 0 (router)
     - 36,629 (tile), 572.832 x 272.700
     - ``cost_down``
   * - C10a
     - block, C10 without hold repair at the top's tree stage; rejected (181 fewer top cells)
     - GDS
     - 0.0 (router, top)
     - 0 (router)
     - +2.1 (router)
     - 0 (router)
     - 0 (router)
     - 36,629 (tile), 572.832 x 272.700
     - ``cost_down``
   * - C10b
     - block, C10 with delay cells free for every repair at both levels; rejected (tile setup +18.1)
     - GDS
     - 0.0 (router, top)
     - 0 (router)
     - +2.1 (router)
     - 0 (router)
     - 0 (router)
     - 36,629 (tile), 572.832 x 272.700
     - ``cost_down``
   * - C10c
     - block, C10 with the tile's setup margin at 5 ps; rejected
     - GDS
     - -1.3 (router, top)
     - 0 (router)
     - +2.1 (router)
     - 0 (router)
     - 0 (router)
     - 36,629 (tile), 572.832 x 272.700
     - ``cost_down``
   * - C11
     - block, top pads hold with delay cells (``b1281f8``)
     - GDS; sign-off S8 (tile)
     - 0.0 (router, top)
     - 0 (router)
     - +2.2 (router)
     - 0 (router)
     - 0 (router)
     - 48,595 and 36,629, 572.832 x 272.700
     - ``cost_down``
   * - C12
     - block, SRAM clock pins on flop leaves only (``f6cbe82``)
     - GDS; sign-off S9 (top), tile of C11; release 1.1 (record ``release_1_1``)
     - +15.8 (top), +33.1 (tile)
     - 0 (router)
     - +7.3 (top), +3.1 (tile)
     - 0 (router)
     - 0 (router)
     - 48,595 and 36,629, 572.832 x 272.700
     - ``cost_down``
   * - C13
     - top, registers reset on clock edges (``dd65761``); tile rebuilt from C12's inputs
     - GDS; sign-off S10 (tile), S11 (top)
     - +16.8 (top), +33.1 (tile)
     - 0 (router)
     - +7.4 (top), +3.1 (tile)
     - 0 (router)
     - 0 (router)
     - 48,297 and 36,629, 572.832 x 272.700
     - ``clocked_resets``

From R1 on, slack is the sign-off command's (setup at SS, hold at FF, every mode and corner)
unless marked as the router's own reading, and DRC is the sign-off deck's count. Runs R1 to
R6, V1 to V15, V17 and V19 to V25 used 8 threads, V16 used 6 and V18 used 2. The slack of V13 and V15 is the sign-off
command's from runs of some checks only (record ``second_signoff``).

The release run of commit ``7f9f34e`` started from a clean clone and rebuilt R6
and V25, each final DEF byte-equal to the one S5 judged, and signed off both
levels (record ``release``).

Runs C1 to C8 are the cost-down runs of release 1.1, each of both levels at 8
threads. Sign-off run S6 judged the tile of C7 (``SIGNOFF PASS``) and S7 the
top of C8 (``SIGNOFF PASS``), both with ``--record``, so ``signoff.csv`` now
holds their figures (record ``cost_down``). Runs C9 to C12 changed the hold
repair and the SRAM clock join, and C8a to C10c are the trials that were not
taken. C8a was laid out at 3 threads, C9a at 6, C9, C10, C10a and C10c at 7,
C10b at 8, C11 at 7 and 8 with byte-equal final DEFs, and C12 at 8. Sign-off run S8 judged
the tile of C11 (``SIGNOFF PASS``), which C12 repeats byte-equal, and S9 the
top of C12, failing only the levels check on the dates inside a GDS that was
written again (record ``cost_down``). The release runs of commits ``7664ea1``
and ``248f2ed`` each rebuilt C12 from a clean clone, both final DEFs
byte-equal, and signed off both levels; the first missed the hand-off timing
fault, and the second, of the strengthened check, is release 1.1 (record
``release_1_1``).

Run C13 laid out the top at 8 threads after the register reset change, with
the tile rebuilt at 8 threads from inputs unchanged since C12. Sign-off run S10
judged its tile (``SIGNOFF PASS``) and S11 its top, failing only the record
check on the number of excepted endpoints, which the change raises in shift
mode; that figure and the top's others were then recorded (record
``clocked_resets``).

The CI runs of the landing, with short excerpts of the sign-off command's
reports, are in ``landing_checks``.
