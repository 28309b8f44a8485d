Rhea-RAST design review
=======================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row gives a case that
failed on the plan as first written, its severity, the change that the plan
now carries, and the testbench run or layout run that shows it. Runs named
``test=...`` are testbench runs (see the testbench note); the rest are flow
runs recorded under ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1. A walker of one 16x16 window per cycle, spending a cycle on each
       rejected probe, takes 6 cycles on the 8-block triangle (108.5, 66.75),
       (128.5, 66.75), (108.5, 86.75), so about 1.3 to 1.8 blocks per cycle
     - high
     - 32x16 windows of four 16x8 regions, candidate next windows tested in
       the same cycle, next record prefetched
     - ``test=cases`` (case ``review_r1``), ``test=throughput``
   * - R2. Region tests pass blocks with no covered sample (10.3 dispatched
       for 8.9 covered), and each costs four lane cycles
     - high
     - the origin stage rejects 4x4 quarters outside an edge, lanes skip
       them, and an empty block costs one origin cycle and no beat
     - ``test=cases``, ``test=throughput``; the checker fails on any beat of
       an uncovered block
   * - R3. Four shared descriptor slots cannot cover a credit round trip of
       17 to 21 cycles at one triangle every 4 cycles
     - high
     - a descriptor queue of 8 entries in every tile, sent only to tiles the
       box reaches, with per-tile credits
     - ``test=throughput`` (the R1 triangle shifted across the interleave),
       ``test=cases``
   * - R4. The beat needed 172 bits with 32-bit depths
     - medium
     - 24-bit depth minimum and maximum rounded outward, 156 bits used
     - ``test=cases`` (case ``far_corner_depth``, depths 0 and 2^32-1);
       containment checked on every covered sample in every run
   * - R5. Exact edge constants do not fit a 400-bit descriptor or a
       512-bit record
     - medium
     - the record keeps vertices and setup results (436 bits), the walker
       forms A, B and F, and the descriptor goes in two 280-bit beats
     - ``test=cases`` (case ``shared_edges`` at the coordinate extremes,
       each sample covered exactly once)
   * - R6. No reset of the register clock divider works for a core reset
       alone
     - high
     - the toggle is reset only while both resets are asserted, through its
       own synchronizer on ``clk``
     - ``test=reset_core`` (AXI read and write across a core reset, one
       response each, ``reg_phase`` keeps toggling)
   * - R7. A tile root gate closed in reset blocks the synchronous resets
       behind it, so ``blk0_valid`` can be 1 after reset
     - high
     - every gate enable includes its domain's reset, and the tile's reset
       input stage and root-gate enable run on the ungated clock
     - gate-level runs from random and all-ones starts; four-state reset
       check; ``test=reset_core``
   * - R8. A register reset or an MSAA write would change triangles already
       queued
     - medium
     - configuration belongs to the triangle from acceptance, through an
       epoch bit per queue entry and two core copies
     - ``test=axi``, ``test=reset_reg``
   * - R9. A reset pulse of two cycles or less lets a tile return a credit
       after the top's counters restart
     - medium
     - the synchronized core reset is stretched to at least 8 cycles, and top
       and tiles leave reset in the same cycle
     - ``test=reset_core`` (one-cycle pulse, then a stream that fills every
       block queue)
   * - R10. A 55 um band cannot carry about 1,500 wires past the SRAMs
     - high
     - a band of about 70 um sized from the cut, SRAM pins facing shared
       channels, no separate 512-bit bypass, descriptor in two halves
     - top global route at placement: 70.2 um overflowed 79 tracks, and
       the band is now 82.08 um from the measured cut of 1,310 nets, with 1
       to 23 tracks (runs U6 to U20 and P2)
   * - R11. The scan swap pushes a tile sized at 58% to 63 to 66%
     - medium
     - the tile outline is sized from the area after the swap
     - floorplan check in CI (58.1% after the swap in run P2)
   * - R12. Full load of small triangles keeps tiles only 25% busy, the same
       work as quarter load
     - medium
     - full load was first triangles of eight or more covered blocks with
       every tile at least 95% busy, and is now a dense small-triangle stream
       (R15); quarter load is two-block triangles on two tiles
     - ``test=workload``, ``test=quarter`` print each tile's busy fraction
   * - R13. An early register clock puts ``reg_clk`` flops 120 to 175 ps
       before the core flops
     - medium
     - the register clock tree is delayed to arrive with the core flops
     - ``make clock-insertion``: ``reg_clk`` flops at 502.2 to 511.1 ps, core
       flops at 483.4 to 565.7 ps, skew 82.3 ps over both (release run)
   * - R14. Power straps at the bump pitch leave M7 spans whose drop is the
       whole top share
     - medium
     - strap pitches and widths derived from the current density, M8 straps
       well inside the bump pitch, M7 over tiles for power only
     - the top's sign-off ``ir`` with the bumps as sources: 1.46% VDD and
       1.43% VSS against the top's 1.6% (release run, after R16)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1. The scissor only clips the box, so a triangle wider than the
       scissor covers pixels 100 to 111 when the scissor ends at 99
     - high
     - pixels outside the clipped box are never covered; each block command
       carries the box's first and last column and row, and blocks outside
       the box are dropped
     - ``test=cases`` (case ``scissor``), ``test=random +msaa=2``
   * - S2. A register reset with both epochs in use needs a third
       configuration copy
     - high
     - any configuration change, reset values included, holds ``tri_ready``
       low until a copy is free
     - ``test=reset_reg``
   * - S3. The depth range, rounded outward but computed with an
       approximate reciprocal, can exclude a sample's depth
     - high
     - a bound on the reciprocal and gradient error (exponent ``e``) widens
       the range before it is clamped and rounded
     - containment on every covered sample in every run; model self-test;
       exhaustive reciprocal check
   * - S4. With both resets asserted, ``reg_clk`` stops before the AXI
       outputs see a reset edge, so a stale ready completes a handshake
     - high
     - every AXI ready and valid output is gated by the register reset
       synchronizer, which asserts without a clock
     - ``test=reset_reg`` (both resets in mid-traffic)
   * - S5. The window below the previous row's bound can be rejected, so the
       ladder start alone loses the tip of (2,2), (638,2), (320,20)
     - high
     - when the ladder start is rejected, the walker steps inward across the
       previous row's span; a row clipped away by the scissor is scanned
     - ``test=cases`` (case ``walker_tip``)

After the first full pass
-------------------------

These came from the sign-off reports of the first full pass and a reading of
what was built, not from a review round.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15. Under quarter load a busy tile drew 14.2 mW, under full load
       every tile 10.5 mW, because triangles of eight blocks or more leave a
       32-lane tile lane-bound; full load was not the highest sustained power
       and the IR target understated the tiles' current by about a third
     - high
     - full load is a dense stream of small triangles, one every 4 cycles,
       each giving every tile one block, chosen as the highest-power of the
       shapes measured; the throughput run keeps the large triangles
     - ``test=workload`` fails below 95% busy or 0.95 triangles per 4 cycles;
       the power check fails when a tile draws less at full load than a busy
       tile at quarter load
   * - R16. The sign-off command read 1.93% at ``u_pb_ram0``, the project's
       per-placement script about 1.24% at full load for the top
     - medium
     - the drop was traced through the command's own voltage and current
       files, and the per-placement script takes the top's part at each tile
       pin from the command's voltage file
     - sign-off ``ir`` and ``make ir-tiles`` (IR note)
   * - R17. ``u_pb_ram1``'s clock pin joined a trunk net, 365 ps ahead of the
       flops that feed and read it
     - medium
     - SRAM clock pins join leaf nets of the ungated tree only
     - the clock insertion check counts the SRAM clock pins in the skew, and
       fails on the layout of run S4 (410.7 ps)

After release 1.0
-----------------

These came from a count of the cells in the layouts of release 1.0
(``make cell-account``, record ``cell_account`` in ``runs/``), not from a
review round. None was a target miss.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18. Synthesis put a clock gate on every six flops (1,788 in the tile,
       1,536 at the top), and the tree hung a ``BUFx12f`` behind nearly every
       tile gate; the clock network drew 45 to 49% of a busy tile's power
     - medium
     - tile gates take groups of up to 20 registers, the buffer behind each
       leaf gate is sized by its load, leaf slew is aimed at 55 ps; the top
       keeps its groups
     - ``make cell-account`` (gate and clock buffer counts), ``make
       netlist-shares`` (gated share), ``make clock-insertion``, ``make
       power-ratios`` (record ``cost_down``)
   * - R19. The top's route stage added 15,920 ``load_slew`` buffers, mostly
       on short nets in ``u_setup`` and ``u_walker``
     - medium
     - the router's noise cures, which no sign-off check asks for, are left
       out at both levels
     - ``make cell-account`` (``load_slew`` by stage and net class)
   * - R20. The tiles carried 31,500 hold buffers and the top 8,036, most on
       scan hops stitched before the tree, on the tile's input pins and on
       the SRAM inputs
     - medium
     - chains stitched again leaf by leaf after the tree; the tile's
       descriptor and command pins held from 25 ps, as the top's band
       repeaters give; hold repair pads only the ends that miss its margin,
       2 ps on routed wires; the top pads with delay cells, one where a
       string of buffers stood at its input ports and SRAM inputs
     - ``make cell-account`` (hold buffers by path class and stage), hold at
       FF in both modes in the sign-off runs and ``make flat-timing``

Register clock root in scan mode
--------------------------------

The layout's first shift-mode timing showed the register flops clocked about
260 ps ahead of the core flops, because the register root took ``scan_clk``
from its pin while the core flops saw it through the whole core tree. The
register root now takes the undivided core clock from the leaf that feeds the
divider gate. This change was reviewed in the same way, against the plan,
the interface note and the clock RTL, in every mode and reset case.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1. Function passes the divider gate and shift mode does not, so the
       register flops still lead by the gate's delay (about 15 ps at FF) in
       shift mode, against the plan's claim of equal skew
     - low
     - the residual is stated in the plan and repaired by the shift-mode
       hold stage
     - the shift-mode timing of each sign-off run
   * - C2. The plan placed the generated clock on the gate's output, while the
       RTL and constraints place it on the register root's output
     - low
     - the plan now traces the functional path through the register root and
       names its output
     - reading of the plan against the constraints
   * - C3. Under both resets the interface note said ``reg_clk`` stays stopped
       until both are released, while the divider restarts two ``clk`` edges
       after either is released (seen in a zero-delay simulation of the clock
       unit)
     - medium
     - the interface note now states the restart after either release, and
       that ``scan_mode`` changes only while both resets are asserted
     - testbench test ``reset_both`` (in the reset_reg run), which also made
       the note state the exact edge of the restart

After release 1.1
-----------------

This came from a reading of the reset tree after release 1.1, not from a
review round.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21. The register reset's synchronizer output clears without a clock
       and was the register block's synchronous reset, so it reached the
       configuration registers' data and enable logic unevenly. With CONTROL
       at 2x and the others programmed, a fall just before a ``reg_clk``
       edge could leave CONTROL programmed and the rest at reset for one
       cycle, and the core loaded that mix into a free copy for later
       triangles. The core reset tree and the divider's toggle used their
       synchronizers the same way
     - high
     - every register of the top takes its reset from a clocked copy of its
       domain's reset (second chain in ``rast_reset_sync``, last stage
       without a clear), the register block shows the core the reset values
       while that copy is low, and the unclocked outputs only force ports low
       and clear the stream synchronizers (plan, Clocks and resets)
     - ``make reset-arrival`` (CONTROL's reset one ``reg_clk`` edge late;
       fails on the RTL before the change), the crossing check's list of
       reset chains, the locked testbench's reset runs
