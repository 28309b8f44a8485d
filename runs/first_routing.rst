First routing of both levels
============================

These runs took the tile and the top from their placements to GDS for the first
time, and ended in sign-off run S3 of each level. Every run used the router at
8 threads. Slack figures marked "router" are the router's own reading of its
extraction with its sign-off aim; the others are the sign-off command's.

Tile
----

R1 built the tree and routed with a hold margin of 8 ps. The tree came out at
287 to 299 ps (the tree builder's estimate), with 2,288 clock buffers for 1,788
leaf gates, and hold repair added 2,264 buffers (utilization 66.2%). The router
flagged the margin as paid twice, since its timing already counts switching
neighbours into hold. The run stopped at fill:

::

    [ERROR DPL-0050] No fillers found for LVTN.

R2 repaired hold to zero and filled with the LVT fillers too, and reached GDS
(views: +39.9 ps setup at SS, +7.0 ps hold at FF). Its sign-off run failed two
checks that the layout could not show before:

::

    fail unread_input: 7 unread inputs not listed: desc_data[277], desc_data[278],
         desc_data[279], desc_data[50], desc_data[51] and 2 more
    fail port_buffers: 2 ports meet logic with no buffer or pad between: cmd_valid, desc_valid

The seven inputs are the four low bits of the first folded constant of a beat,
which no sample on the 1/16-pixel grid can use, and the three unused top bits
of a beat, and are now listed with that reason. The clock tree stage now puts a
buffer on every input that meets logic.

The first top run (V2 below) also showed the tile's ``out_valid`` driving
100 um of channel wire at 804 ps from the clock pin, and the top's hold repair
padding ``out_ready`` straight from its port. R3 gave ``out_valid`` a 30 fF
load in the tile's constraints and ``out_ready`` 50 ps of hold in hand (a
stricter minimum input delay of -50 ps), so that both are mended inside the
tile. R4 added the shift-mode hold stage, which found nothing to repair in the
tile, and R5 ran it ahead of the ECO. Sign-off run S3 of R5 passed every check:

::

    SIGNOFF PASS rast_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - R5, sign-off S3
   * - setup slack, func SS / TT / FF
     - +15.3 / +151.5 / +225.5 ps
   * - hold slack, func SS / TT / FF
     - +36.6 / +22.2 / +12.1 ps
   * - setup and hold, shift SS
     - +4,543 / +36.6 ps
   * - clock arrival (pin to flops), skew, port skew
     - 267.8 ps, 15.7 ps, 10.0 ps
   * - static IR drop
     - 2.30 mV, 0.37% (share 0.8%)
   * - power, workload run
     - 9.51 mW (clock 5.65 mW)
   * - placed cells, cell area, utilization
     - 48,504, 8,801.6 um2, 67.4%
   * - DRC, LVS
     - 0 violations, pass

Top
---

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - V1
     - first tree and routing, with the R2 tile views
     - after the tree -642.7 ps: hold buffers on the nets from tile pins to
       the die-edge ports landed in the band, 100 um away
   * - V2
     - nets from tile pins straight to ports kept from repairs
     - -304.5 ps after the tree, at ``blk3_valid`` (tile clock to
       ``out_valid`` 804 ps into the channel wire), which R3 mended in the tile
   * - V3
     - R3 views, global-route adjustment 0.2
     - routed -99.1 ps, after the ECO -55.5 ps in the walker's loop
       (``a_negative`` to ``move_value``); GDS failed, because KLayout took
       the tile's LEF path from the DEF's folder
   * - V4
     - SLVT offered to the top's repairs
     - ECO -7.7 ps; shift-mode hold -227.7 ps, whose repair after the ECO left
       functional setup at -2,382 ps
   * - V5
     - clock roots moved beside the clock pins at placement
     - the tree builder drew the core root back to the band's middle; shift
       hold -203.2 ps
   * - V6
     - clock roots fixed
     - shift hold -262.9 ps on every register-to-core path, because the
       register root took ``scan_clk`` from its pin; ECO -31.6 ps
   * - V7
     - register root's scan input from the core tree (RTL, reviewed as C1 to
       C3 in the design review)
     - shift hold -17.2 ps before repair, +6.1 after; the direct-net loop had
       also caught the supply nets, so the fill cells lost their supplies
   * - V8
     - supplies left out of that loop, reports on extracted wires
     - final -56.0 ps (router), flat clock insertion 637.6 ps against 595
   * - V9
     - SLVT clock tree at the top
     - flat insertion 588.6 ps; ECO -4.1 ps, then the shift stage's own
       repair loop took it to -111.6 ps
   * - V10
     - shift-mode hold repaired alone, ahead of the ECO
     - final -26.6 ps, all of it on the half-cycle hops from the lockup
       latches into the tiles' ``scan_in`` in functional mode
   * - V11
     - those hops timed in shift mode alone (functional constraints)
     - final 0.0 ps (latch inputs with time borrowed), hold +39.3 ps
       (router); sign-off run S3

Sign-off run S3 of V11 is recorded in ``first_signoff``.

What was not checked here: the router's slack after the ECO differs from its
final reading by up to 110 ps when a later stage changes cells (V9), so only
the sign-off runs' figures are quoted as results.
