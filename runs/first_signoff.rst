First whole sign-off runs
=========================

Run S3 judged saved copies of the tile of layout run R5 and the top of layout
run V11 (``build/snap/s3``, made from commit ``67754c4``), with the sign-off
configurations of commit ``3035ed7``, at 8 jobs, the tile first. The project's
own checks then ran on the layouts and parasitics that these runs exported.

Tile
----

Every check passed, and the run wrote its figures to ``runs/signoff.csv``::

    SIGNOFF PASS rast_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record
    figures: ... power_mw=9.5085 period_ns=0.943 setup_slack_ns=0.015262
    hold_slack_ns=0.012105 timed_endpoints=46196 exceptions=2 excepted_endpoints=0

The deck ran on 36 of the die's 150 windows, and 16,817 markers lay in 12
rules that stock blocks break too, which the command does not judge. The
earlier run S1 of layout R3 had passed every check too, but failed on the
pending row for its run record, which was then removed.

Top
---

The top's run ended open on the checks below, each in ``signoff/pending`` with
its figure. Every other check passed or failed only on a pending row that was
stale, which the same commit removes::

    FAIL  drc          3 of 4 items passed, 5724 s
            fail pending/*: nothing fails under the pending row rhea_rast:drc: remove the row
    figures: ... synth_cells=47715 ... power_mw=124.21 period_ns=0.943 setup_slack_ns=0.037934
    hold_slack_ns=0.011142 timed_endpoints=50844 exceptions=9 excepted_endpoints=438
    SIGNOFF FAIL rhea_rast (not signed off): 7 passed; failed: gatesim, placement, macros, grid,
    routing, antenna, power, drc, lvs, corners, parasitics, slack, clocks, sdc, exceptions,
    levels, record; open: equiv, rtl, structure, crossings, ir, electrical, constrained

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause and the fix planned
   * - electrical
     - ``slew/func/SS: 12 pins over; worst u_tile3/scan_en 1.844 ns (at most
       0.3197)``
     - the clock tree stage keeps every net from a tile pin to a port free of
       repairs, and ``scan_en`` is one, with many loads. Keep only the nets
       with one port and one tile pin.
   * - electrical
     - ``port_buffers: 1293 ports meet logic with no buffer or pad between:
       blk0_data[0], ...``
     - no rows lie between the tiles and the die edge, so the stream ports
       meet the tile pins. Rows in the 2.7 um strip would take a buffer for
       each port, beside its pin.
   * - ir
     - ``drop/VDD: 2.0124 % (at most 1.6), 12.7 mV at u_pb_ram0.u_macro``,
       ``drop/VSS: 2.1648 %``
     - the worst drop is at the primitive buffer SRAMs' pins in the middle of
       the band, away from the tiles. The grid over the SRAM columns needs
       more straps.
   * - rtl, equiv
     - ``64 of 3467 macro inputs differ from the RTL: u_tile7/scan_in[0],
       ...``; ``231 of 9684 registers' next states are undecided``
     - the tiles' ``scan_in`` pins are tied in the RTL and driven by the
       lockup latches in the layout, which the inserted-scan entry does not
       name. The undecided registers lie in cones that the router rebuilt
       (setup's gradients and reciprocal seed, the walker's load stage).
   * - crossings
     - ``reset/rst_n: reg_rst_n to u_regs.control_q[0]: stage 1 of 2 ... feeds
       u_config.config0[0] ...``; 32 unlisted crossings from the tiles'
       ``out_data[159:156]``
     - synthesis merged the register synchronizer's scan bypass multiplexer
       into the logic behind it (an OA222 that takes ``reg_rst_n``,
       ``scan_mode`` and the second stage), so the search traces the raw
       reset into the register block. A fixed cell behind the wrapper would
       keep the bypass apart. The tied output bits are listed as static
       crossings since, and a check of crossings alone on S3 then found only
       the reset item.
   * - structure
     - ``10 unread inputs``: the low two address bits and the protection bits
       of the register interface; four listed constant outputs that the tile
       now drives
     - listed with their reasons since; structure alone on S3 then passed
   * - constrained
     - ``endpoints/func: 32 endpoints are unconstrained: blk0_data[156], ...``
     - the tile ties the four top bits of a beat low and its timing view has
       no arc for them, so no path reaches those ports. The top can tie them
       itself.

Slack passed at every mode and corner (setup +37.9 ps, hold +11.1 ps), with
the tiles timed by their views, and so did the testbench, coverage, mutants,
gate simulation, placement, grid, macros, routing, parasitics, corners,
clocks, constraints, power (124.2 mW at the workload), DRC (0 violations, the
deck on all 336 windows), LVS and the levels check, which read the tile's run
S3. The run wrote its figures to ``runs/signoff.csv``.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on S3
   * - flat timing (both netlists, sign-off SPEF of each level, each tile
       read with ``-path``)
     - func SS setup +29.98 ps, func FF hold +0.82 ps, shift SS setup
       +2,411 ps, shift FF hold +0.79 ps, no negative slack
   * - clock insertion and skew, flat at SS
     - core 578.52 ps (595), register 533.06 ps (714), skew 71.03 ps over
       94,492 flops (100); the tiles' pins at 275.7 to 295.0 ps
   * - power at SS (idle, quarter, full load)
     - 13.631, 61.862 and 106.597 mW of standard cells: idle 12.79% (15%),
       quarter 58.03% (45%, missed); SRAM enables low on every idle cycle;
       busy fractions 1.000 for tiles 0 and 1 at quarter load, 0.998 to
       1.000 for every tile at full load
   * - netlist shares
     - block 472,459 cells, 99.5% of flops behind gates, SLVT 2.5%
   * - four-state reset on the netlists
     - no control output unknown in 600 cycles; the run without reset fails
   * - scan shift
     - tile: 8 chains of 1,325 or 1,326 flops, exact length and inversion;
       the cut, swap and length faults each fail. Top: the run through all
       eight chains (23,696 shift cycles) first ran past its 2 h limit at a
       load average of 25, and a rerun on the idle machine had not ended
       after 40 minutes. Without the cell models' specify blocks (all zero
       delays) it passed in 160 s: 8 chains of 11,807 to 11,816 flops, exact
       length and inversion, no cell read wrong
   * - IR drop per tile placement, 1.25 times full load
     - top part 0.39% to 0.59% at the tile pins, tile part 0.46% (VDD) and
       0.53% (VSS), worst sum 1.11% (``u_tile3``, VSS); the top's own worst
       1.60% at ``u_pb_ram1``; all within 3%
