Release 1.0
===========

Release 1.0 is commit ``7f9f34e``. Its release run started from a clean clone
of that commit with an empty ``build/`` and ran, in order:

* ``make views-tile`` and then ``make final-top views-top power-sources`` at 8
  threads, which took both levels from the RTL through synthesis and the
  layout scripts to GDS and wrote the views of both levels;
* ``make signoff SIGNOFF_ARGS=--release JOBS=12``, a whole sign-off run of the
  tile and then of the top with the release bars (an open item fails), and
  then every project check of ``make signoff``;
* ``make handoff THREADS=3``, beside the tile's sign-off run, which builds the
  hand-off views into ``build/handoff`` and reads each one back.

Of the release bars that the command's help describes, only the rule that no
item may be open applies to these configurations, which list no extra bench
and no release fault. ``signoff/pending`` is empty, so the one run at each
level is both the whole sign-off of ``make signoff`` and the command's
``--release`` run.

Verdicts
--------

::

    SIGNOFF PASS rast_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rhea_rast: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check was not applicable in the clone, because the clone was made in
a folder that has no copy of the locked limits beside it. ``signoff lock`` run
in the project's own checkout at the same commit gave ``LOCK PASS`` (0 of 2
locked files missing or changed).

``make signoff`` ended with exit status 0. Every project check in it passed:
the floorplan checks of both levels, equivalence of the placed tile against
the RTL (``EQUIVALENT``), the four-state reset check on the RTL and on the
netlists (each with its unreset run failing), netlist shares, power ratios,
IR drop at every tile placement, flat timing in both modes at SS and FF, clock
insertion, and the scan shift of every chain at both levels (each with its
cut, swap and length faults failing). After it, in the same clone, the fault
targets of the checks that have them (netlist shares, clock insertion, flat
timing, IR at the tile placements and power ratios) and ``make handoff-fault``
each failed on their bad inputs, as they must.

The tile's report, in part::

    PASS  slack        30 of 30 items passed, 384 s
    PASS  lvs          7 of 7 items passed, 516 s
    PASS  drc          3 of 3 items passed, 1241 s
    PASS  mutants      2 of 2 items passed, 1424 s
    PASS  ir           2 of 2 items passed, 2005 s
      drop/VDD 0.40222 % (at most 0.8), 2.53 mV at clkbuf_leaf_57__10602_ (16.686, 73.71)
      drop/VSS 0.38143 % (at most 0.8), 2.4 mV at clkbuf_leaf_57__10602_ (16.686, 73.98)
    PASS  record       19 of 19 items passed, 0 s

The top's report, in part::

    PASS  mutants      2 of 2 items passed, 1727 s
    PASS  lvs          7 of 7 items passed, 1955 s
    PASS  placement    4 of 4 items passed, 2034 s
    PASS  slack        45 of 45 items passed, 2408 s
    PASS  clocks       13 of 13 items passed, 4615 s
    PASS  drc          3 of 3 items passed, 4625 s
    PASS  ir           2 of 2 items passed, 4906 s
      drop/VDD 1.4594 % (at most 1.6), 9.19 mV at clkbuf_0__011653_ (161.514, 130.41)
      drop/VSS 1.427 % (at most 1.6), 8.99 mV at clkbuf_7_1__f__010574_ (221.454, 130.14)
    PASS  levels       1 of 1 items passed, 0 s
      rast_tile build/signoff/rast_tile/report.json says PASS

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Started (UTC, 21 December)
     - Time
   * - Tile to GDS and views
     - 06:51
     - 3 min 17 s
   * - Top to GDS, views and bump file
     - 06:54
     - 6 min 32 s
   * - Tile sign-off, 12 jobs
     - 07:07
     - 33 min 34 s
   * - Top sign-off, 12 jobs
     - 07:41
     - 1 h 38 min 12 s
   * - Project checks
     - 09:19
     - 13 min 2 s
   * - ``make handoff``, 3 threads, beside the tile's sign-off
     - 07:07
     - 16 min 23 s
   * - Whole release run
     - 06:51
     - 2 h 41 min 16 s, with 6 min 39 s idle between the layouts and the sign-off

Layouts
-------

Both final DEFs of the release run are byte-equal to the ones that sign-off
run S5 judged: the tile of layout run R6 and the top of layout run V25 (record
``closure``). Every figure of the release run that the closure runs also
measured is therefore the same, and the table below lists the main ones with
the closure run that measured them first.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - First measured
   * - tile setup func SS, hold func FF
     - +17.4 ps, +12.1 ps
     - S4
   * - top setup func SS (lockup latch D pin), hold func FF
     - 0.0 ps, +15.0 ps
     - S5
   * - stream outputs, setup SS and hold FF
     - +162.6 ps, +43.8 ps
     - S5
   * - IR drop, tile and top (VDD)
     - 0.40%, 1.46%
     - S5
   * - sign-off power, tile and top
     - 14.07 mW, 173.4 mW
     - S5
   * - DRC violations judged, LVS
     - 0, pass at both levels
     - S5
   * - mutants, tile and top (all, control)
     - 93% and 90%, 90% and 90%
     - S5
   * - coverage, lines and branches, both levels
     - 100%, 100%
     - S5
   * - clock insertion, core and register clock (own check)
     - 565.68 ps, 511.11 ps
     - S5
   * - skew with the SRAM clock pins (own check)
     - 82.31 ps
     - S5
   * - idle and quarter-load ratios (own check)
     - 8.73%, 39.32%
     - S5
   * - IR at the worst tile placement (own check)
     - 1.995% (u_tile5 VDD)
     - S5
   * - flat hold, func FF and shift FF (own check)
     - +2.99 ps, +2.83 ps
     - S5

No figure of the release run differs from the closure runs. The only
difference in the runs themselves is the lock check, which could not run in
the clone (above).

Hand-off views
--------------

``make handoff`` wrote 32 files and read each one back: the timer repeated
every port slack of the signed-off constraints with the stand-alone ones, in
both modes at SS, TT and FF, for both levels; the router linked each level's
LEF and Liberty into a one-instance netlist at each corner; and KLayout read
both GDS files, with the tile's cell in the block's GDS equal to the tile's
own GDS. The manifest names commit ``7f9f34e669a1`` with a clean tree. Digests
of the main views::

    4305875ff840e661...  rast_tile/rast_tile.gds      71,511,766 bytes
    2d5320ded0d4ca05...  rhea_rast/rhea_rast.gds     247,796,538 bytes
    d354df59ab948666...  rast_tile/rast_tile.lef
    65ebed478ef049d0...  rhea_rast/rhea_rast.lef
    0e57ae6de12ff37d...  rast_tile/rast_tile_slow.lib
    75884fed34213b40...  rhea_rast/rhea_rast_slow.lib

.. list-table:: Port slack of the block's and the tile's timing models, read back (ps)
   :header-rows: 1

   * - Model
     - Into the block, setup
     - Into the block, hold
     - Out of the block, setup
     - Out of the block, hold
   * - ``rast_tile`` SS
     - 562.9
     - 96.1
     - 757.7
     - 84.0
   * - ``rast_tile`` FF
     - 742.8
     - 45.0
     - 862.7
     - 43.5
   * - ``rhea_rast`` SS
     - 183.6
     - 160.2
     - 577.4
     - 125.1
   * - ``rhea_rast`` FF
     - 563.6
     - 79.6
     - 767.3
     - 52.0

The three SPEF files of a level are equal, because the kit has one set of
extraction rules, as the integration notes say.

What the release run did not cover
----------------------------------

* The SRAMs have only a typical timing model and an abstract in the kit, so
  their timing at SS and FF and their power are estimates, and their cells in
  both GDS files are empty.
* The command's DRC deck ran on a sample of windows at each level, as it
  draws them (the tile's 36 of 150 and the top's 336 of 1,680).
* ``make power-units`` and its fault target, which split the power by unit
  for the power note, are not part of ``make signoff`` and did not run.
* The README's listed weaknesses stand as they were, each with its figure.
