Closure of the first full pass
==============================

Sign-off run S4 left the tile signed off and the top open on IR drop and on
the command's placement check, with the quarter-load power ratio and a few
figures of our own open beside them (record ``second_signoff``). This record
takes each class in turn: what the reports showed, the cause, the fix and the
figures before and after. The whole sign-off that followed is run S5, at the
end. Figures marked "router" are the router's own extraction of the layout
run, which reads the clock about 4 ps earlier than the sign-off extraction.

Full load
---------

Under quarter load each busy tile drew 14.37 mW, under the old full load
(triangles of eight blocks or more) every tile drew 10.41 to 10.63 mW, because
a 32-lane tile is lane-bound on large triangles. Full load is now a dense
stream of small triangles, one every 4 cycles, each giving every tile one
block of at most two accepted quarters (testbench notes, Runs). Of the five
shapes measured on the S4 netlists with S4's SS parasitics, randomly drawn
wedges drew the most:

.. list-table:: Standard-cell power at SS on the S4 netlists (mW)
   :header-rows: 1

   * - Full load
     - Tile, lowest to highest
     - Top cells
     - All standard cells
   * - R1 stream (before)
     - 10.41 to 10.63
     - 23.43
     - 107.65
   * - flat wedge (shape 2)
     - 13.45 to 13.56
     - 33.10
     - 141.21
   * - random wedge (shape 4, now)
     - 15.54 to 15.72
     - 35.93
     - 161.11

The power check now fails when a tile draws less at full load than a busy
tile at quarter load; the flat wedge is its fault input.

Quarter-load power
------------------

On the same netlists the quarter-load ratio is 39.20% of full load (63.16 of
161.11 mW) where it was 58.67%, and idle is 8.63%. Quarter-load power itself
did not change: the limit is met because full load is now the block's highest
sustained load, as the specification defines it. The split by unit
(``make power-units``, power note) shows where the rest goes: clock network
about half of a busy tile's power, setup and the walker a third each of the
top's at quarter load. None of the candidate RTL changes that we judged
moves the ratio by more than a point, so none was made.

Top IR drop
-----------

Record ``top_ir`` holds the diagnosis. Most of the 12.2 mV at ``u_pb_ram0``
lay in the SRAM's M4 pins between their middles, where the command feeds the
macro's current, and M5, and in M9 beside the bumps. The top's grid now
centres its straps on the SRAMs' and tiles' pin middles and lands every bump
on its own net's M8. Layout V18 read 1.04% on VDD and 0.95% on VSS at the S4
power, against the top's 1.6% share.

Placement legality
------------------

The command's placement check stopped with a vector range error, because the
top had no rows between the band and the edge strips. Rows now also run up
every channel between two tiles, so that they are continuous in y, under a
soft blockage that keeps the placer's logic out.

The first layout with them (V19) left 66 router violations: the rails of the
channel rows at the tiles' corner heights ran across the whole channel and
touched the tiles' M1 and M2 shapes, and core-grid M6 straps that reached an
M7 strap in a channel ended 52 nm from a tile's M6 pin::

    violation type: Short
        srcs: net:VSS inst:u_tile4
        bbox = (145.5830, 2.7000) - (145.5850, 2.7090) on Layer M2
    violation type: Metal Spacing
        srcs: net:VDD inst:u_tile5
        bbox = (149.8520, 4.0200) - (149.9040, 4.3080) on Layer M6

The channel rows now keep the 1.08 um macro halo from the tiles (V20: 18
violations, all M6), and the tiles' macro grid keeps the same halo at its
sides (V21: none). The router's check passes every layout since.

SRAM clock pins
---------------

The clock insertion check now counts the SRAM clock pins in the skew. On the
S4 layouts it fails as it must::

    sram           3    179.91    431.01    557.59    377.69         -   u_pb_ram0.u_macro/clk
    skew over 94492 flops and 3 SRAM clock pins 410.66 ps (limit 100)

The join step takes the nearest leaf net of the ungated tree instead of the
nearest net of the whole tree. In layout V25 the SRAM clock pins arrive at
517.0 to 519.9 ps (router), among the top's flops at 483.3 to 524.4 ps.

Core clock insertion
--------------------

V21 read 596.6 ps (router) against 595 ps, with the tiles' pins at 298 to
311 ps. The tree hangs each tile's clock pin on a leaf buffer of its own at the
same depth as the top's leaves, and then delays the top's flops to meet the
tiles' flops, a tile's own 270 to 283 ps after its pin. We tried four changes:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion (router)
     - Outcome
   * - V22
     - tiles' pins left off the tree and joined afterwards to the net that
       reaches them about their own insertion ahead of the top's flops
     - not judged
     - no net of the tree within 60 um of the eastern tiles is early enough:
       tile pins at 111 to 402 ps, rejected
   * - CTS only
     - a chain of buffers of the tiles' own along the band
     - not routed
     - 35 ps a chain step of 80 um: the far tiles at 392 ps, later than the
       tree reaches them; stopped
   * - V23
     - the trunk's 128 nets above the leaves at twice the width and spacing
     - 601.2 ps
     - worse, reverted
   * - V24
     - the tiles' leaf buffers taken out, the core root multiplexer SLVT
     - 591.5 ps
     - tiles 531 to 578 ps; six flops of one clock gate of the top at 589 to
       592 ps
   * - V25
     - as V24, and a clock gate whose flops arrive more than 25 ps after the
       top's mean takes its clock one level up; the top grid of record
       ``top_ir``
     - 564.4 ps
     - kept; the late-gate step moved no gate here (on V24's placement it
       moved the gate of those six flops), and the tree built on this
       placement put the top's flops at 483 to 524 ps

V25 reads, in the router's extraction::

    top         9503    483.32    503.36    524.40     41.08         -   u_setup.record[431]$_DFFE_PP_/CLK
    u_tile4    10601    545.12    554.19    564.38     19.26    280.40   u_tile4/u_origin.triangle_reach_q[243]$_DFFE_PP_/CLK
    sram           3    516.99    518.17    519.94      2.95         -   u_vq_ram.u_macro/clk
    clk insertion 564.38 ps (limit 595) at u_tile4/u_origin.triangle_reach_q[243]$_DFFE_PP_/CLK
    skew over 94492 flops and 3 SRAM clock pins 81.06 ps (limit 100)

The flat timing of V25 in the same extraction has no negative slack. The
worst setup at the top's flops in functional mode at SS is +53.0 ps
(``u_input.gap_q[0]``), where the whole design reads 0 ps at a borrowing
lockup latch. The stream outputs' hold at FF is the tightest place,
+3.5 ps at ``blk5_data[4]``; the same script read +10.5 ps on S4, where the
command read +47.0 ps.

Other figures
-------------

* The 900 drivers without parasitics in the power runs (901 in S5) are
  output pins that no net joins: 95 carry and sum outputs of adders in each
  tile that synthesis left open (760), 54 at the top (55 in S5), 76 read-data outputs of
  ``u_pb_ram1`` that the record does not use, and the ten unread input ports
  that the sign-off configuration lists. None has a wire, so none draws
  switching power.
* The ID register's lane count now comes from the tile's lane parameter
  (``rtl/rast_tile_config.vh``). Both levels synthesize to netlists byte-equal
  to those before, so the placed tile's equivalence holds unchanged.
* The outlines at RTL freeze are fixed in the settings. The tile's
  floorplan reports 58.04% after the scan swap, and its placement is
  byte-equal to R6's.

Sign-off run S5
---------------

S5 judged the tile of R6 from the saved copy of S4 (its DEF byte-equal to a
rebuild at this commit) and the top of V25 (``build/snap/s5/top``), the tile
first, each with the dense full load. Every check of both levels passed but
one each::

    FAIL  record       18 of 19 items passed, 0 s
            fail power_mw: 14.068, recorded as 9.5085 (within 0.19)
    SIGNOFF FAIL rast_tile (not signed off): 27 passed; failed: record

    FAIL  levels       0 of 1 items passed, 0 s
            fail rast_tile: build/signoff/rast_tile/report.json says FAIL
    SIGNOFF FAIL rhea_rast (not signed off): 28 passed; failed: levels

The tile's power moved with the workload, as it must, so its recorded figures
were renewed with ``--record`` (``--only power``), and the top's were written
by its own run. The top's ``levels`` check reads the tile's verdict, so it
failed on the tile's record alone. A second whole run of the tile on the same
layout, S6, then passed, and a run of the top's ``levels`` check alone after
it passed too::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rast_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 61 s

No whole run of the top has followed. The top's S5 report, in part (the
whole run took 6,031 s with 8 jobs)::

    PASS  placement    4 of 4 items passed, 389 s
    PASS  mutants      2 of 2 items passed, 1854 s
    PASS  slack        45 of 45 items passed, 2104 s
    PASS  clocks       13 of 13 items passed, 4304 s
    PASS  ir           2 of 2 items passed, 4944 s
      drop/VDD 1.4594 % (at most 1.6), 9.19 mV at clkbuf_0__011653_ (161.514, 130.41)
      drop/VSS 1.427 % (at most 1.6), 8.99 mV at clkbuf_7_1__f__010574_ (221.454, 130.14)
    PASS  drc          3 of 3 items passed, 5924 s
    PASS  routing      6 of 6 items passed, 6031 s

.. list-table::
   :header-rows: 1

   * - Figure
     - S4
     - S5
   * - top setup, func SS (lockup latch D pin)
     - 0.0 ps
     - 0.0 ps
   * - top hold, func FF
     - +13.0 ps
     - +15.0 ps
   * - stream outputs, setup SS and hold FF
     - +98.5 ps, +47.0 ps
     - +162.6 ps, +43.8 ps
   * - top IR, VDD and VSS
     - 1.78%, 1.93% (failed)
     - 1.46%, 1.43%
   * - tile IR, VDD and VSS
     - 0.34%
     - 0.40%, 0.38%
   * - sign-off power, top and tile
     - 125.3 mW, 9.51 mW
     - 173.4 mW, 14.07 mW
   * - clock slew at TT
     - 45.5 ps
     - 50.4 ps
   * - mutants, top
     - 90%, 90%
     - 90%, 90%
   * - placement
     - fault of the command
     - pass
   * - core clock insertion (own check)
     - 590.6 ps
     - 565.7 ps
   * - skew with the SRAM pins (own check)
     - 410.7 ps
     - 82.3 ps
   * - quarter-load ratio (own check)
     - 58.67%
     - 39.32%
   * - IR at the worst tile placement (own check)
     - 1.11%
     - 1.995%

The per-placement IR figure rose because the top's part is now taken from the
command's own drop maps, which read the top higher than the router did, and
because full load draws about 50% more. Every project check passed on the S5
layouts: floorplan, equivalence of the placed tile, four-state reset on the
netlists, netlist shares, power ratios, per-placement IR, flat timing, clock
insertion and scan shift; each fault run failed as it must.


The release run of commit ``7f9f34e`` (record ``release``) then rebuilt both
layouts byte-equal from a clean clone and ran both levels whole with the
release bars: ``SIGNOFF PASS rast_tile`` and ``SIGNOFF PASS rhea_rast``, with
every project check passing.
