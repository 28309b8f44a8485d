Release 1.1
===========

Release 1.1 is commit ``248f2ed``. Its release run started from a clean clone
of that commit with an empty ``build/`` and ran, in order:

* ``make views-tile`` and then ``make final-top views-top power-sources`` at 8
  threads, which took both levels from the RTL through synthesis and the
  layout scripts to GDS and wrote the views of both levels;
* ``make signoff SIGNOFF_ARGS=--release JOBS=12``, a whole sign-off run of the
  tile and then of the top with the release bars, and then every project check
  of ``make signoff``;
* ``make handoff THREADS=3``, beside the tile's sign-off run;
* the fault targets of the checks that have them, in the same clone.

``signoff/pending`` is empty, so the one run at each level is both the whole
sign-off of ``make signoff`` and the command's ``--release`` run.

Verdicts
--------

::

    SIGNOFF PASS rast_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rhea_rast: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

As in release 1.0, the lock check was not applicable in the clone, which has
no copy of the locked limits beside it, and ``signoff lock`` in the project's
own checkout at the same commit gave ``LOCK PASS``.

``make signoff`` ended with exit status 0. Every project check in it passed:
the floorplan checks of both levels, equivalence of the placed tile against
the RTL, the four-state reset check on the RTL and on the netlists (each with
its unreset run failing), netlist shares, ``block-cells``, power ratios, IR
drop at every tile placement, flat timing in both modes at SS and FF, clock
insertion, and the scan shift of every chain at both levels (each with its
cut, swap and length faults failing). After it, the fault targets of netlist
shares, clock insertion, flat timing, IR at the tile placements, power ratios
and the hand-off views each failed on their bad inputs, as they must.

The tile's report, in part::

    PASS  slack        30 of 30 items passed, 132 s
    PASS  drc          3 of 3 items passed, 417 s
    PASS  mutants      2 of 2 items passed, 461 s
    PASS  ir           2 of 2 items passed, 757 s
      drop/VDD 0.2673 % (at most 0.8), 1.68 mV at rebuffer218 (136.188, 57.51)
      drop/VSS 0.26635 % (at most 0.8), 1.68 mV at clkbuf_leaf_70__10602_ (119.718, 74.52)
    PASS  record       19 of 19 items passed, 0 s

The top's report, in part::

    PASS  lvs          7 of 7 items passed, 629 s
    PASS  power        3 of 3 items passed, 774 s
      136.8 mW on the run test=workload, mode func, corner SS
    PASS  slack        45 of 45 items passed, 784 s
    PASS  drc          3 of 3 items passed, 1562 s
    PASS  clocks       13 of 13 items passed, 1658 s
    PASS  ir           2 of 2 items passed, 1760 s
      drop/VDD 1.2937 % (at most 1.6), 8.15 mV at clkbuf_leaf_204__010574_ (171.666, 106.65)
      drop/VSS 1.3176 % (at most 1.6), 8.3 mV at clkbuf_leaf_204__010574_ (171.666, 106.38)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s

The project's checks, in part::

    block (rast_tile x 8): cells 397903, flops 94492, clock gates 5976, flops behind gates 99.5%
    full load: 121.374 mW of standard-cell power (at most 145 mW)
    idle / full load: 9.88% of standard-cell power (at most 15%), 10.30% with the SRAM estimate
    quarter / full load: 41.04% of standard-cell power (at most 45%), 44.15% with the SRAM estimate
    ir-tiles: PASS: worst 1.647% (top worst VSS) against 3%
    clk insertion 531.44 ps (limit 595) at u_setup.fields_late[109]$_DFFE_PP_/CLK
    skew over 94492 flops and 3 SRAM clock pins 62.89 ps (limit 100), ...

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Started (UTC, 21 December)
     - Time
   * - Tile to GDS and views
     - 22:38
     - 1 min 20 s
   * - Top to GDS, views and bump file
     - 22:39
     - 2 min 20 s
   * - Tile sign-off, 12 jobs
     - 22:42
     - 12 min 39 s
   * - Top sign-off, 12 jobs
     - 22:54
     - 31 min 23 s
   * - Project checks
     - 23:26
     - 4 min 24 s
   * - ``make handoff``, 3 threads, beside the tile's sign-off
     - 22:42
     - 21 min 40 s
   * - Fault targets
     - 23:30
     - 3 min 54 s
   * - Whole release run
     - 22:38
     - 56 min 0 s

Layouts
-------

Both final DEFs and netlists, and the tile's three timing views, are
byte-equal to those of layout run C12, which sign-off runs S8 (tile) and S9
(top) judged first (record ``cost_down``). S9 had failed its levels check on a
tile GDS written again with new dates, and so had counted the tiles at nothing
in the top's power and IR drop. In the release run both levels were laid out
and judged in one clone, the levels check passed, and the top's power and IR
drop count the tiles: 136.76 mW, as the run of S9's power and levels checks
alone had recorded, and 1.29% VDD and 1.32% VSS, against 1.21% and 1.23% in
S9. Every other figure of the release run is S8's or S9's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - First measured
   * - tile setup func SS, hold func FF
     - +33.1 ps, +3.1 ps
     - S8
   * - top setup func SS, hold func FF
     - +15.8 ps, +7.3 ps
     - S9
   * - sign-off power, tile and block
     - 9.87 mW, 136.76 mW
     - S8, S9 (power and levels alone)
   * - IR drop, tile and top (VDD, VSS)
     - 0.27% and 0.27%, 1.29% and 1.32%
     - S8, release run
   * - DRC violations judged, LVS
     - 0, pass at both levels
     - S8, S9
   * - mutants, tile and top (all, control)
     - 93% and 90%, 90% and 90%
     - S8, S9
   * - coverage, lines and branches, both levels
     - 100%, 100%
     - S8, S9
   * - routed cells in the block (own check)
     - 397,903
     - S9
   * - full-load power, idle and quarter-load ratios (own check)
     - 121.37 mW, 9.88%, 41.04%
     - S9
   * - clock insertion, core and register clock, skew (own check)
     - 531.44 ps, 506.22 ps, 62.89 ps
     - S9
   * - IR at the worst tile placement (own check)
     - 1.558% (u_tile5 VDD), 1.647% at the top's own worst pin
     - release run
   * - flat hold, func FF and shift FF (own check)
     - +3.06 ps, +3.06 ps
     - S9

The IR check per tile placement reads the top's part from the command's drop
maps, so on S9's maps it had read 1.538%; with the tiles counted it reads
1.647% at the top's worst pin and 1.558% at the worst tile placement.

Hand-off views
--------------

``make handoff`` wrote 32 files and read each one back: the timer repeated
every port slack of the signed-off constraints with the stand-alone ones, in
both modes at SS, TT and FF, for both levels, port by port (984 slacks in a
functional-mode session of the tile and 3,276 in one of the top, every one
within 0.5 ps); the router
linked each level's LEF and Liberty into a one-instance netlist at each
corner; and KLayout read both GDS files, with the tile's cell in the block's
GDS equal to the tile's own GDS. The manifest names commit ``248f2eddcd83``
with a clean tree. The shift-mode resets' maximum delay reads 304 ps (FF) to
487 ps (SS) more slack in the stand-alone constraints, as in 1.0, with
2,448 ps left in the signed-off reading at SS. Digests of the main views::

    9656feb45f96bdb4...  rast_tile/rast_tile.gds       67,229,110 bytes
    e9a67b3fe4c3fb45...  rhea_rast/rhea_rast.gds     238,400,194 bytes
    09a6ee892d20b466...  rast_tile/rast_tile.lef
    19799a441dd1e522...  rhea_rast/rhea_rast.lef
    cf5bddb1b42b0c2b...  rast_tile/rast_tile_slow.lib
    233569297c764250...  rhea_rast/rhea_rast_slow.lib

The GDS files differ from those of the first release run (below) at about six
bytes a cell, where the library and cell records hold their dates; every other
view is byte-equal.

.. list-table:: Port slack of the block's and the tile's timing models, read back (ps)
   :header-rows: 1

   * - Model
     - Into the block, setup
     - Into the block, hold
     - Out of the block, setup
     - Out of the block, hold
   * - ``rast_tile`` SS
     - 590.2
     - 24.2
     - 705.8
     - 90.7
   * - ``rast_tile`` FF
     - 762.9
     - 13.2
     - 827.1
     - 46.0
   * - ``rhea_rast`` SS
     - 181.9
     - 109.9
     - 462.2
     - 118.1
   * - ``rhea_rast`` FF
     - 585.0
     - 55.0
     - 740.6
     - 64.8

First release run
-----------------

A first release run, of commit ``7664ea1``, gave the same layouts and the same
verdicts, and every project check passed, but ``make handoff-fault`` failed:
its timing fault, one output budget of the tile 1 ps larger, passed the
hand-off timing check. That check compared only the worst slack of each path
group, and the budget it changed is the one of every output, while the
tile's worst output, ``out_valid``, has a budget of its own. Commit
``248f2ed`` makes the check compare the worst slack at every port of every
group. On the first run's views it passed, and its timing fault then failed on
``cmd_credit`` and every other output. The release run above is of that
commit, and its ``make handoff`` took 22 minutes at 3 threads beside the
tile's sign-off, against 6 minutes with the old check.
