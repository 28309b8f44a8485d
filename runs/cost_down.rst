Cost-down runs for release 1.1
==============================

The count of release 1.0's cells (record ``cell_account``) put most of the
excess on the flow, not on the function: the router's noise cures at the top's
route stage, a clock gate and a ``BUFx12f`` on every six flops of the tile, and
hold buffers on scan hops, on the tile's input pins and on the SRAM inputs.
These runs took each out at its cause. The RTL did not change. Every run used
8 threads and the flow's own parasitics (``6_final.spef``) for power, so the
start is 476,232 cells and 162.904 mW (1.0's figure of record, 161.40 mW, was
read on the sign-off command's exports).

Changes
-------

* Noise cures off (R19). With the router's noise cures off (a hook in
  ``tools/``) the top's route-stage ``repair_design`` adds a handful of buffers
  instead of 16,578, and its worst setup on global routes stays where it was. The sign-off
  command has no noise check, and its electrical check found one slew
  violation before these buffers.
* Clock gate groups (R18). Synthesis puts up to 20 registers behind a tile
  gate (555 gates instead of 1,788). Three ways of clocking the groups were
  tried on the tile's clock tree stage:

  .. table:: Tile clock tree stage, SS, placement wires

     ==========================================  ============  =====  ===============  =====
     Tree behind the gates                       Latency (ps)  Skew   Clock buffers    Hold
     ==========================================  ============  =====  ===============  =====
     1.0: ``BUFx12f`` behind every 6-flop gate   290.8-302.6   11.8   2,298            1,971
     no tree, the gate drives its 24 flops       350.9-402.1   51.2   196              8,435
     20-flop groups, ``BUFx4f`` root everywhere  313.1-333.6   20.5   1,414            840
     20-flop groups, gate roots sized by load    299.4-317.5   18.1   1,296            674
     ==========================================  ============  =====  ===============  =====

  Latency and skew are the tree builder's own report, before the buffers
  behind the gates are sized; after sizing, the latest flop of the last row
  sat at 323.7 ps against 310.8 ps in 1.0. Hold counts the buffers that the
  stage's repair added. Without a tree the gates' edges reached 620 ps at the
  flops. A small root
  buffer for every tree also slowed the buffer ahead of the root gate by
  20 ps, so only the buffers behind the leaf gates start at ``BUFx4f`` and
  are sized up until their slew meets 55 ps. The tile's insertion stays
  within about 15 ps of 1.0's. At the top, groups of 20 (run C1) made the
  clock tree stage's worst setup -174.9 ps against -101.9 ps, so the top
  keeps its groups.
* Scan order by clock leaf (R20). After the tree, each chain is stitched
  again, keeping its flops and length, so that neighbours share a leaf. In the
  tile the hops between leaves fall from about 8,300 to about 1,500 and the
  scan-hop hold buffers from 2,208 to 431. At the top, ordering the leaves by
  their place in the old chain took the worst setup on global routes from
  -115.4 to -274.7 ps in two runs of the top alone on the same tile, which
  differed in this step only; the order is now nearest flop first, on the
  same leaf while one is left.
* Tile pin budgets (R20). The top drives every descriptor and command pin
  from a band repeater register, over 30 ps from its clock at FF, and in 1.0
  it had 26.7 ps or more of hold slack at every such pin. The tile now pads
  these inputs from 25 ps after the clock's mean, in both modes. The valid's
  output budget is 610 ps, because the top takes it through the band's reset
  gate and back to the die edge.
* Stream data hold. At FF the tiles' flops run ahead of the top's, the tree
  being balanced at SS, and the stream data missed hold at the ports by
  9.1 ps when the tile's timing changed (run C2). The nets between a tile pin
  and its stream buffer were kept from repairs; they are now left to the hold
  repair, the valid's excepted. A slower stream cell (``HB2xp67``, run C3)
  was tried first and took the top's placement apart.
* Synthesis effort and spare slack. The tile is mapped at high effort (2.8%
  fewer cells) and its placement and repairs trade spare slack for area. The
  top stays at the default effort: in two runs of the top alone on the same
  tile, at high effort its route stage ended at -95.8 ps against -48.9 ps.
* Hold repair (R20, runs C9 to C11). The router padded every end that met
  hold by less than its margin, as well as those that missed it. Only the
  ends that miss are padded now (a hook in ``tools/``), the routed stages aim
  at 2 ps instead of 5, and the top pads hold with the library's delay cells.
* Queue depths. Shallower descriptor or block queues cost throughput (record
  ``cell_account``), so both stay.
* Outline. The tile is 138.672 x 92.610 um, 3:2 at 58.03% of its netlist after
  the scan swap. Its width is a multiple of 0.432 um: at 138.888 um (run C5)
  the router found 2,004 tile pins off the top's M5 tracks. The top is
  572.832 x 272.700 um from the tiles, the 4.32 um channels and the band.

Runs
----

Block cells count the tile once per instance, taps and fill apart. Slack and
hold are the router's readings at the ECO stage (setup at SS, hold at FF).

.. table:: Cost-down runs

   ===  ==========================================  ======  =======  =======  =========  ===========
   Run  Change                                      Tile    Top      Block    Full load  Top setup,
                                                    cells   cells    cells    (mW)       hold (ps)
   ===  ==========================================  ======  =======  =======  =========  ===========
   1.0  release 1.0 rebuilt                         48,800  85,840   476,232  162.904    0.0, +10.4
   C1   gates of 20 at both levels, noise cures     46,029  80,248   448,472  126.031    -154.9 at
        off, tile scan order, ``BUFx4f`` roots                                           route
   C2   top keeps its gates, tile roots sized,      43,200  70,476   416,068  124.095    0.0, -9.1
        tile at high effort, pin budgets
   C3   ``HB2xp67`` stream cells                    43,200  not      not      not run    -43.7, -0.1
                                                            counted  counted
   C4   stream nets repairable, tile spare slack    42,767  75,929   418,057  127.271    0.0, +10.0
   C5   1.1 outline, tile 138.888 um wide           42,766  stopped  not      not run    not run
                                                            (pins)   counted
   C6   1.1 outline, top scan order                 42,766  77,267   419,387  125.780    0.0, +8.5
   C7   west pins inset from the band's rows        42,766  73,042   415,162  123.640    0.0, +6.8
   C8   scan enable tree repaired on global routes  42,766  72,893   415,013  sign-off   0.0, +7.1
   C9   hold repair pads only the ends that miss    41,652  68,797   402,005  not run    0.0, +4.3
   C10  routed stages' hold margin 2 ps             41,575  67,323   399,915  not run    0.0, +2.1
   C11  top pads hold with delay cells              41,575  64,478   397,070  not run    0.0, +2.2
   C12  SRAM clock pins on flop leaves only         41,575  65,311   397,903  121.374    0.0, +2.1
   ===  ==========================================  ======  =======  =======  =========  ===========

Run C7 moved the west pins, because in C6 the shape of ``scan_in[7]`` reached
6 nm below the band's rows and the floorplan check failed. Its tile is C6's
(the tile's placement came out byte-equal), and its top is laid out anew,
which alone moved the top's hold buffers from 16,142 to 12,310. Sign-off run S6
judged C7: the tile passed, and the top failed its electrical check alone, on
17 scan enable buffer inputs at 385 ps against 320 ps at SS. The noise cures
of 1.0 had buffered these nets, which cross the band between the tree's
levels, and the repairs never see their slew, because the constraints hold
``scan_en`` by case analysis. Run C8 repairs the tree once more on global
routes with the case lifted (8 buffers on 4 nets), and sign-off run S7 judged
its top. C7's power in the table is the sign-off exports' reading in S6.

Run C6's power is 9.87% idle and 41.20% quarter load of its full load, and
every tile draws 11.21 to 11.42 mW at full load against 10.05 mW for the
busiest quarter-load tile. The gated share is 99.5% and SLVT 3.6% of the
block. Its top carries 16,142 hold buffers against 1.0's 8,036: 3,198 at the
tile pins, 3,460 on the SRAM inputs, 2,138 on the input ports, 1,607 on the
stream data and 3,932 on functional paths between gates, where the top's
tree now leaves wider gaps at FF.

Sign-off runs S6 and S7
-----------------------

S6 ran ``make signoff SIGNOFF_ARGS=--record JOBS=12`` at commit ``9078bb9``
(layouts C7, 8 threads), and wrote the new figures into ``runs/signoff.csv``:

::

    SIGNOFF PASS rast_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rhea_rast (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  electrical   11 of 13 items passed, 1711 s
            fail slew/func/SS: 17 pins over; worst scan_enable_buffer_2_15/A 0.385 ns (at most 0.32), ...

Every project check of the run passed but ``block-cells`` (415,162 cells).
S7 judged the top of run C8 at commit ``17e790e`` with ``signoff run
--record`` and then every project check that reads the top:

::

    SIGNOFF PASS rhea_rast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  electrical   13 of 13 items passed, 1735 s
    FAIL block (rast_tile x 8): 415013 cells (at most 400000)
    full load: 123.626 mW of standard-cell power (at most 145 mW)
    clk insertion 574.11 ps (limit 595) at u_tile1/u_lanes.base_quarter_q[0]$_DFFE_PP_/CLK
    skew over 94492 flops and 3 SRAM clock pins 70.09 ps (limit 100), ...
    ir-tiles: PASS: worst 1.847% (top worst VDD) against 3%

Flat timing gave 0.0 ps at a lockup latch and +69.7 ps at the top's flops
(func SS), and hold +11.7 ps at FF in both modes, against +3.0 ps and +2.8 ps
in release 1.0. The top's figures: stream outputs +125.9 ps (setup, SS) and
+47.5 ps (hold, FF), hold +15.4 ps (func FF), IR 1.48% VDD and 1.33% VSS,
138.8 mW on the workload by the command, clock pins at 43.7 ps (TT), DRC 0 on
the windows judged, LVS pass, mutants 90% and 90%, coverage 100% and 100%.

Tile figures of S6 (SS unless marked): setup +17.3 ps, hold +11.7 ps (FF),
IR 0.25% VDD and 0.30% VSS, 9.98 mW on the workload, clock pins at 37.0 ps
(TT), mutants 93% and 90%, coverage 100% and 100%. The earlier whole run of
the tile at commit ``d69cb96`` judged the same layout and failed only its
record check, because the figures of 1.0 still stood in ``runs/signoff.csv``.

What limits the cell count
--------------------------

This section and the next describe run C8, before the hold repair of runs C9
to C12 brought the block to 397,903 cells. Run C8 is 15,013 cells over 1.1's
bound of 400,000. Of the tile's 42,766
cells, 35,660 are its synthesized logic and flops; the layout adds 1,886
gates and clock buffers, 511 scan-enable buffers, 2,843 timing repair cells
and 1,474 hold buffers. The top's hold buffers rose from 8,036 to 12,310
(C7) and 16,142 (C6), of which 2,755 and 1,607 sit on the stream data and
2,984 and 3,460 on the SRAM inputs, and they change by thousands from one
layout of the top to the next. The attempts on the count so far were the
flow's additions (these runs), shallower queues (which cost throughput) and
synthesis and repair effort (high effort and spare slack in the tile).

Hold buffers that the routed layouts no longer need
---------------------------------------------------

The hold repairs add buffers at the clock tree stage on placement wires and
at every later stage, and never take one out. The router also pads ends that
meet hold by less than its margin: in run C7 the tile's route stage added 490
buffers with no hold violation left (worst +2.53 ps), and its shift stage 524
with nothing under the 5 ps margin. To size what a removal step would gain, we
took buffers out of copies of C7's routed databases in sessions of their own,
routed and extracted the changed nets again and timed both modes at FF and SS,
each level as the flow times it (the top on the tile's views, rewritten after
the tile's edit). Buffers were chosen where the hold slack through them,
charged for chains in series and for the wire ahead of each buffer, exceeded
their delay by a 5 ps margin:

.. table:: Hold buffers taken out of copies of run C7 (5 ps margin)

   =====  ============  =======  =============  =============  ==============
   Level  Hold buffers  Removed  Worst FF hold  Worst SS hold  Worst SS setup
   =====  ============  =======  =============  =============  ==============
   tile          1,474    1,054  +4.88 ps       +0.05 ps       +14.85 ps
   top          12,310    7,165  +0.25 ps       +26.88 ps      0.00 ps
   =====  ============  =======  =============  =============  ==============

Every edit routed with no violation, and the block would hold 399,565 cells.
With no margin (1,299 and 8,300 removed) 27 of the top's chains failed hold by
up to 3.45 ps. These edits were not judged by the sign-off command, nor timed
at TT or flat, and the margin left under the 400,000 bound is 435 cells, less
than the top's hold count moves between layouts. A scripted step on the routed
databases of both levels (tile first, its views rewritten, then the top), and
a hold margin just under zero in the repairs, which ends the padding of ends
that already meet hold, are the next attempts.

Hold repair of missed ends (runs C9 to C11)
-------------------------------------------

The stage logs of C7 and C8 showed that the padding is the router's own: its
hold repair pads every end that meets hold by less than the margin "for
coupling and variation", although the timer already takes the switching
neighbours into hold (log excerpt ``hold_padding`` in ``tools/``). The router
has an option to pad only the ends that miss, and a hook now gives it to every
hold repair of the flow, which goes through one procedure in
``flow/setup.tcl``. The routed stages aimed at 5 ps, a margin that the router
itself reports as paid twice under the sign-off aim, and now aim at 2 ps,
kept for the difference between the flow's extraction and sign-off's. At the
top, an input port or an SRAM input needed a string of four or five
``BUFx2`` (up to 80 ps at FF), and the delay cells ``HB1xp67`` to
``HB4xp67`` do that work in one cell. The kit's don't-use list bars them with
every ``xp`` cell, so the procedure frees them for hold repair alone.

Each run is both levels from the tile's placement on, at 7 or 8 threads
(the final DEFs of C11 at 7 and at 8 threads are byte-equal). Hold is the
router's FF reading at the ECO stage, the worse of the two levels.

.. table:: Hold buffers by path class at the top (``make cell-account``)

   =============================  ======  =====  =====  =====
   Class                          C8      C10    C11    C12
   =============================  ======  =====  =====  =====
   input port                      2,018  1,394    660    895
   SRAM input                      2,975  1,611    686  1,226
   functional, launch at an SRAM       0    888    428      0
   output port                     2,605  1,005    380  1,025
   scan hop                        1,421    455    300    313
   others                          3,129    355    162    201
   total                          12,148  5,708  2,616  3,660
   =============================  ======  =====  =====  =====

The tile keeps ``BUFx2`` for hold: its 299 hold
buffers sit on 261 nets, one each.

Trials not taken (rows C8a to C10c of the run table):

* C8a, delay cells free for every repair with C8's hold margins: the tile
  rose from 42,766 to 43,192 cells, with more hold cells than before, and the
  run was stopped before its top.

* C9a, margins just under zero in place of the option (the router's own
  hint): tile 41,769, top 70,710, 404,854 in the block.
* C10a, C10 without hold repair at the top's clock tree stage: 181 fewer
  cells at the top, because the route stage then pads the same ends.
* C10b, delay cells free for every repair at both levels: 397,322 in the block,
  and the tile's setup fell from +30.8 to +18.1 ps, because setup repair used
  ``HB1xp67`` as a small buffer.
* C10c, C10 with the tile's setup margin at 5 ps: the tile lost 246 cells and
  20 ps of setup, and the top rose to 73,815 cells and missed setup by 1.3 ps.

C11's new top placement put a clock leaf that drives tile 0's clock pin
nearest to ``u_vq_ram``, and the step that joins the SRAMs' clock pins to the
tree took it. The SRAM was then clocked at 258.7 ps at SS against 475.1 to
536.1 ps at the flops, and ``make clock-insertion`` failed on a skew of
277.4 ps, read on the exports of a sign-off run of the timing groups alone
(``--only slack,electrical``), which passed. Run C12 keeps nets that reach a
tile's clock pin out of that choice. Its tile is C11's, byte-equal, and its
top carries 1,044 more hold cells, on the paths into and out of the SRAM that
is now clocked with its flops.

The removal of excess hold buffers from the routed databases (above) was not
made a step of the flow: C11 leaves little to remove, since its repairs pad
only the ends that miss.

Sign-off runs S8 and S9
-----------------------

S8 ran ``signoff run --record`` on the tile of layout C12 at commit
``b1281f8`` (C12's tile is C10's and C11's, byte-equal), and S9 on the top of
C12 at ``5a34e2e``, followed by every project check that reads the top::

    SIGNOFF PASS rast_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL rhea_rast (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  levels       0 of 1 items passed, 0 s
            fail rast_tile: no run of its own has judged this GDS; see 'signoff help levels'

The SRAM clock fix (``f6cbe82``) changed a layout script that the tile's
stages read too, so the tile was laid out again for S9. Its DEF and views came
out byte-equal to those S8 judged, but the new GDS differs in the dates of its
library and cell records alone, and the levels check compares the whole file.
Without the link the command also counted the tiles at nothing in the top's
power (57.78 mW) and IR drop. With S8's GDS put back, a run of the power and
levels checks alone (``--only power,levels --record``) passed both and
recorded 136.76 mW for the block. The top's IR drop with the tiles counted
comes from the release run, which lays out and judges both levels in one
clone.

.. table:: Sign-off figures, S6 and S7 against S8 and S9

   ====================================  ==============  ==============
   Figure                                S6, S7          S8, S9
   ====================================  ==============  ==============
   tile setup, func SS                   +17.3 ps        +33.1 ps
   tile hold, func FF                    +11.7 ps        +3.1 ps
   top setup, func SS                    0.0 ps          +15.8 ps
   top hold, func FF                     +15.4 ps        +7.3 ps
   tile power on the workload            9.98 mW         9.87 mW
   tile IR drop, VDD and VSS             0.25%, 0.30%    0.27%, 0.27%
   mutants, tile and top (all, control)  93/90, 90/90    93/90, 90/90
   coverage, both levels                 100%, 100%      100%, 100%
   DRC violations judged, LVS            0, pass         0, pass
   ====================================  ==============  ==============

The project's checks on the S8 and S9 exports all passed: ``block-cells``
397,903 cells (tile 41,575, top 65,311 with the tile instances), 121.374 mW
of standard-cell power at full load, idle 9.88% and quarter load 41.04%,
clock insertion 531.44 ps (``clk``) and 506.22 ps (``reg_clk``), skew 62.89 ps
over the flops and the SRAM clock pins, flat hold +3.06 ps at FF in both modes
and flat setup +20.16 ps at SS, SLVT 2.7% and 99.5% of the flops behind gates,
the scan shift of every chain and the four-state reset on the netlists. The
IR check per tile placement passed at 1.538%, but on S9's top drop, which left
the tiles out; the release run repeats it. Hold is thinner than in S6 and S7,
since the routed stages now aim at 2 ps and pad no end that meets it.

The release run of commit ``248f2ed`` rebuilt C12 byte-equal from a clean
clone and signed off both levels (record ``release_1_1``).
