Rhea-RAST integration notes
===========================

Rhea-RAST is delivered as one hard block, ``rhea_rast``, 572.832 x 272.700 um.
It holds eight copies of the hardened tile ``rast_tile`` (138.672 x 92.610 um),
three SRAM macros (``fakeram7_64x256``) and the top's own logic in a band
between the two tile rows. These notes give what the chip team needs to place,
clock, constrain, power and test it. The behaviour at the ports is in the
interface note, which these notes do not repeat.

Every figure names the run that made it. The figures below come from
release 1.1, commit ``248f2ed``, whose layouts are layout C12 of both levels,
judged by sign-off runs S8 (tile) and S9 (top) and rebuilt byte-equal by its
release run (run record Release 1.1). The present design differs from it in
one RTL change at the top: every register takes its reset on a clock edge of
its domain (plan, Clocks and resets). The tile is unchanged. The top was laid
out again as layout C13 and signed off by a clean-clone run of ``479f383``
(run record Clocked resets), whose figures for the top (timing, clock
insertion, power and IR) differ slightly from those below and are given in
the README's targets table and in that record. Release 1.0 (commit
``7f9f34e``) is described by these notes at that commit and by the run record
Release 1.0.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff``, one
folder a level, and checks each of them by reading it back with a tool that
would use it. The views are never committed. The figures and checks of this
section are from the release run at commit ``248f2ed``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rhea_rast.gds``
     - the whole block in one file, the tiles' layout merged in
   * - ``rhea_rast.lef``
     - abstract: signal pins, supply pins on M8 and M9, every layer from M1 to M9 obstructed over the die
   * - ``rhea_rast_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of the routed block at SS, TT and FF, functional mode
   * - ``rhea_rast.v``
     - netlist after scan insertion, without fill and tap cells
   * - ``rhea_rast.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - parasitics of the top's own nets
   * - ``rhea_rast.func.SS.sdc`` and so on, two modes at three corners
     - stand-alone constraints, generated
   * - ``rhea_rast.scan_chains.txt``
     - the top's chain table
   * - ``rast_tile/``
     - the same views of the tile, which the top's netlist instantiates
   * - ``MANIFEST.txt``
     - sha256 digest and size of every file, and the commit it came from

The SRAMs are abstracts only in the kit, so their cells in the GDS are empty.
The chip must merge the SRAM layouts, or keep them out of its layout checks as
we do. The SPEF files are the router's extraction, one session a corner. The
kit has one set of extraction rules, so the three files of a level hold the
same parasitics, as sign-off's do. We did not take sign-off's own parasitics,
because ``make handoff`` would then need a whole sign-off run first. Each
block's timing model is written in a session with its corner
alone and from constraints without the port drivers, because the model would
otherwise carry the clock port's driver into every arc.

The hand-off constraints are written by ``scripts/handoff_sdc.tcl`` from the
constraints of ``constraints/``, which take each port budget from a reference
register that the sign-off command's SDC procedures pick near the mean clock
arrival. The generated file gives each budget as a plain number from the ideal
clock edge, with that register's arrival at the corner added (late for maximum
delays, early for minimum delays, as the timer reads a reference register), and
names the register in its header. For ``reg_clk``, a generated clock, the
arrival at its own source pin is taken off, because the timer adds it to every
port delay of that clock. The file needs no file of the sign-off installation
and sets every clock propagated, so there is one file a mode and corner.

One group of paths reads differently. In shift mode the resets have a maximum
delay to the outputs that ignores clock latency, and the signed-off constraints
then count the output budget without its reference register's arrival, which a
plain number cannot repeat. The hand-off reading of that group is optimistic by
the arrival (304 ps at FF to 487 ps at SS in the release run, with 2,448 ps of
slack left in the signed-off reading at SS), so the check prints its gap and
does not judge it.

What ``make handoff`` checks:

* The timer (OpenSTA) times each level at each mode and corner twice, once with
  the signed-off constraints and the layout's own files and once with the
  hand-off netlist, SPEF, tile model and stand-alone SDC. At every port, the
  worst slack of each clock's paths from or to it must agree within 0.5 ps, for
  setup and for hold (in the release run 984 slacks in each functional-mode
  session of the tile and 3,276 of the top, every one within 0.5 ps).
* The router links each level's LEF and Liberty at each corner into a netlist
  with one instance of the block, and every port must have a pin, the supply
  pins must be VDD and VSS, and paths into and out of the model must be timed.
* Each LEF's size must equal the die, with signal pins on the expected layers
  and obstructions on every routing layer.
* KLayout reads each GDS: one top cell of the level's name, the die as its
  box, no empty cell but the SRAM, and in the block's GDS the tile cell must
  equal the tile's own GDS.
* The manifest lists every expected view and fails on an empty one.

In the release run, with ``THREADS=3`` beside the tile's sign-off run,
``make handoff`` took 22 minutes and wrote 32 files (654 MB). Every check
passed. ``make handoff-fault`` shows each check failing on a bad copy of its
input, and did so on the release run's views.

In shift mode OpenSTA passes no clock edge through a clock gate whose test enable
is held high, so neither reading of the timing check times the registers behind
the gates there (sign-off times them its own way). In the tile's shift mode
neither reading times any path to an output, probably for that reason, which
we have not traced.

Floorplan and pins
------------------

The tiles stand in two rows, ``u_tile0`` to ``u_tile3`` against the north edge
and ``u_tile4`` to ``u_tile7``, mirrored, against the south edge. The band in
between holds the SRAMs and the top's logic. Layers up to M7 carry the block's
signals, and the abstract blocks M1 to M9 over the whole die, so the chip routes
no wire over the block.

Every port on the west edge is on M4, between y = 98.70 and 174.06 um. Each
stream leaves the die edge that its tile faces, on M5, with its own buffer (or
tie cell for the four zero bits) in a strip of rows between the tile and the
edge. Positions are from the final DEF of layout C12. Every stream's pins lie
further west over their tile than in 1.0, as do the tile's own output pins:

.. list-table::
   :header-rows: 1

   * - Stream
     - Tile
     - Edge
     - x of the pins (um)
   * - ``blk0_*``
     - ``u_tile0``
     - north
     - 4.764 to 90.924
   * - ``blk1_*``
     - ``u_tile1``
     - north
     - 147.756 to 233.964
   * - ``blk2_*``
     - ``u_tile2``
     - north
     - 290.748 to 376.908
   * - ``blk3_*``
     - ``u_tile3``
     - north
     - 433.740 to 519.948
   * - ``blk4_*``
     - ``u_tile4``
     - south
     - 4.764 to 90.924
   * - ``blk5_*``
     - ``u_tile5``
     - south
     - 147.756 to 233.964
   * - ``blk6_*``
     - ``u_tile6``
     - south
     - 290.748 to 376.908
   * - ``blk7_*``
     - ``u_tile7``
     - south
     - 433.740 to 519.948

The stream numbering follows the interface note: stream ``(bx mod 4) + 4*(by
mod 2)``, so a shader cluster facing column c of the die takes streams c and
c + 4, one on each edge.

Clocks
------

``clk`` is the only functional clock port (943 ps). The register clock
``reg_clk`` is made inside the block by removing every other ``clk`` pulse, so
the AXI4-Lite port runs at 530 MHz on ``clk`` rising edges. ``reg_phase`` is
high in the ``clk`` cycle that ends on a ``reg_clk`` rising edge, except for
the edge that ``reg_clk`` can still pass after both resets are asserted
(interface note, Resets), and a master on ``clk`` launches and samples the
AXI4-Lite signals on those edges. The
constraints define ``reg_clk`` as a generated clock (edges 1, 2 and 5 of
``clk``) on ``u_clocks.u_reg_root.u_cell/Y``.

The plan allows 595 ps from ``clk`` to any flop, 714 ps to any ``reg_clk`` flop
and 100 ps of skew over the flops of both clocks and the SRAM clock pins, at
SS. The figures below are late arrivals of the rising edge with the 5% late
derate and the port's driver (``BUFx4_ASAP7_75t_R``) included, read flat
across both levels. Both columns come from ``make clock-insertion``, at SS and
with ``CLOCK_CORNER=FF``, run for these notes at commit ``5a34e2e`` on the
netlists and parasitics that S8 and S9 exported. The SS column equals the clock
check of the project's checks on the S9 exports, and FF meets the SS limits
too.

.. list-table::
   :header-rows: 1

   * - Figure, S8 and S9 exports
     - SS
     - FF
   * - ``clk`` to the latest core flop
     - 531.44 ps (limit 595)
     - 339.72 ps
   * - ``clk`` to the earliest core flop
     - 477.37 ps
     - 296.59 ps
   * - ``clk`` to the ``reg_clk`` flops
     - 501.42 to 506.22 ps (limit 714)
     - 318.78 to 322.39 ps
   * - skew over 94,492 flops and 3 SRAM clock pins
     - 62.89 ps (limit 100)
     - 46.34 ps
   * - ``clk`` to the tiles' clock pins
     - 238.32 to 257.13 ps
     - 163.95 to 183.47 ps
   * - SRAM clock pins
     - 468.55 to 528.43 ps
     - 307.30 to 342.93 ps

The latest flop is one of the top's own at both corners, and the earliest is
in ``u_tile0``. The top's flops are clocked at 478.97 to 531.44 ps at SS. Each
SRAM clock pin hangs on the nearest leaf net of the flops' tree, and since
layout C12 never on a net that reaches a tile's clock pin. ``u_vq_ram`` and
``u_pb_ram1`` arrive among the top's flops (525.55 and 528.43 ps at SS), and
``u_pb_ram0`` at 468.55 ps is the early end of the skew at SS.

The shader clusters balance their clocks to the registers at the stream ports,
and the chip's own logic on the triangle and register interfaces to the
registers there. ``make port-registers`` follows every input port to the
registers that capture it and every output port back to the registers that
launch it, in the same flat reading. We ran it for these notes at the same
commit on the netlists and parasitics that S8 and S9 exported, at SS and FF.
The table gives the late arrival, earliest to latest, at those registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Registers
     - SS (ps)
     - FF (ps)
   * - ``tri_valid``, ``tri_data`` in
     - 260
     - 500.36 to 511.40
     - 319.35 to 326.05
   * - ``tri_ready`` out
     - 2
     - 497.79 to 502.80
     - 322.22 to 325.32
   * - ``s_axil_*`` in (``reg_clk``)
     - 179
     - 501.42 to 506.22
     - 318.78 to 322.39
   * - ``s_axil_*`` out (``reg_clk``)
     - 38
     - 501.62 to 503.03
     - 318.78 to 320.25
   * - ``reg_phase`` out
     - 1
     - 497.80
     - 322.22
   * - ``blk0_ready`` in, ``blk0_*`` out
     - 11, 157
     - 490.64 to 501.35
     - 306.01 to 313.94
   * - ``blk1_*``
     - 11, 157
     - 505.34 to 516.04
     - 313.30 to 321.23
   * - ``blk2_*``
     - 11, 157
     - 493.94 to 504.65
     - 309.50 to 317.44
   * - ``blk3_*``
     - 11, 157
     - 510.86 to 521.57
     - 326.35 to 334.29
   * - ``blk4_*``
     - 11, 157
     - 494.06 to 504.76
     - 309.01 to 316.95
   * - ``blk5_*``
     - 11, 157
     - 507.07 to 517.78
     - 314.91 to 322.85
   * - ``blk6_*``
     - 11, 157
     - 493.80 to 504.51
     - 309.47 to 317.40
   * - ``blk7_*``
     - 11, 157
     - 510.20 to 520.90
     - 325.77 to 333.70

A stream's registers are the input and output registers of its tile. The
valid also passes a reset gate, fed by a synchronizer flop of the top (494.69
to 502.82 ps at SS, 320.72 to 327.51 ps at FF), which the script lists with
the outputs and the table leaves out. The early arrivals are about 74 ps below
the late ones at SS and 43 ps at FF (5% derates both ways), for example
422.72 ps and 269.22 ps at the earliest register of ``blk0_ready``.

The streams spread less than in 1.0. At SS the tile registers of ``blk0_*``
arrive from 490.64 ps and those of ``blk3_*`` up to 521.57 ps, 30.93 ps apart
(512.25 to 561.88 ps over all streams in 1.0), and the tiles' clock pins
arrive within 18.81 ps of each other against 35.27 ps in 1.0.

In shift mode ``scan_clk`` (100 MHz) drives the core root in place of ``clk``,
and the register root then passes the core clock undivided. Shift-mode
insertion has not been measured. Shift timing passes at both corners (flat
timing of the project's checks on the S9 exports, setup +2,441 ps and hold
+25.23 ps at SS, hold +3.06 ps at FF).

Port timing
-----------

Budgets count from the clock's arrival at the reference register, which the
hand-off SDC of each corner writes out as a number. Every input is assumed to
be driven by ``BUFx4_ASAP7_75t_R`` and every output to drive 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay, max
     - Output delay, max
   * - ``tri_valid``, ``tri_data``, ``tri_ready``
     - west
     - ``clk``
     - 470 ps
     - 470 ps
   * - ``s_axil_*``
     - west
     - ``reg_clk``
     - 750 ps
     - 750 ps
   * - ``reg_phase``
     - west
     - ``clk``
     -
     - 380 ps
   * - ``blkN_ready``, ``blkN_valid``, ``blkN_data``
     - north or south
     - ``clk``
     - 380 ps
     - 380 ps
   * - ``scan_in``, ``scan_out`` in function
     - west
     - ``clk``
     - 380 ps
     - 380 ps
   * - every port in shift mode
     - 
     - ``scan_clk``
     - 2 ns
     - 2 ns

Minimum delays are 0 on every port. The resets get a maximum delay of 943 ps
to their synchronizer flops and no hold check. In S9 the sign-off command's
slack check of the top passed at every mode and corner, with the stream
outputs at +187.3 ps of setup at SS (``blk4_data[144]``) and +48.0 ps of hold
at FF (``blk7_data[81]``). Our flat timing on the S9 exports reads no hold of
the top's endpoints, the outputs included, below +7.26 ps at FF. It takes the
reference register near the mean arrival of the flops of both levels, which
lies later than the mean of the top's flops that sign-off takes, so its output
hold reads lower. Its least hold in functional mode, +3.06 ps, is on one scan
hop inside every tile.

Every output comes from a register, except the AXI4-Lite response codes (always
OKAY) and the four top bits of every beat, which are tied low. ``tri_ready``,
``blkN_valid`` and the
AXI4-Lite ready and valid outputs also pass a gate that forces them low while
their domain's reset is asserted, so they can fall without a clock edge.
``blkN_ready`` reaches the tile's flops with no register or buffer at the top,
and the tile keeps 50 ps of hold in hand for it.

Resets
------

``rst_n`` (core) and ``reg_rst_n`` (registers) are asynchronous and active low,
and each is released through a two-flop synchronizer inside the block. Either
may be asserted alone, in any order. The interface note (Resets) gives what
each reset alone and both together do, the outputs forced low, and the first
cycle in which the block takes a triangle or an access after release. In
short:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
     - After release
   * - ``rst_n`` alone
     - drops triangles and beats in flight, registers keep their values
     - ``tri_ready`` rises on the 12th to 20th ``clk`` edge
   * - ``reg_rst_n`` alone
     - registers return to their reset values, accesses without a response are lost
     - the ready outputs rise on the third ``reg_clk`` edge (the fourth when the
       release meets the synchronizer's setup window)
   * - both
     - both of the above, ``reg_clk`` stops
     - ``reg_phase`` first rises on the third ``clk`` edge and ``reg_clk`` next
       rises with the fourth; an edge that ``reg_clk`` still passes after the
       assertion can come after the release, unshown by ``reg_phase``

A reset must be held low while ``clk`` runs. Either reset may be as short as
one ``clk`` cycle. The block stretches the synchronized core reset to at least
8 cycles inside. The master of the AXI4-Lite port must be reset with
``reg_rst_n``. ``scan_mode`` may change only while both resets are asserted.

Scan
----

The block has eight chains, from ``scan_in[k]`` to ``scan_out[k]``. Chain k
runs through the top's own segment k and then through chain k of tiles 0, 1, 2,
3, 7, 6, 5 and 4. In front of each tile stand a lockup latch
(``scan_lockup_T_k``, a ``DLLx1_ASAP7_75t_R`` on the core clock tree), which holds the
last bit of the segment before for half a cycle, and a gate
(``scan_input_gate_T_k``) that holds the tile's scan input low while ``scan_en``
is low. Every flop but the reset synchronizers is on a chain. The scan flops
(``SDFHx1``) have only an inverted output, so a chain inverts an odd or even
number of times, as its table gives.

.. list-table::
   :header-rows: 1

   * - Chain
     - Top segment
     - Each tile
     - Lockup latches
     - Total flops
   * - 0, 4
     - 1,207
     - 1,325
     - 8
     - 11,807
   * - 1, 2, 3, 5, 6
     - 1,208
     - 1,325
     - 8
     - 11,808
   * - 7
     - 1,208
     - 1,326
     - 8
     - 11,816

The lengths are from the chain tables of the final layouts
(``build/rhea_rast/layout/scan_chains.txt`` and the tile's, copied into the
hand-off). In 1.1 every chain is stitched again after the clock tree, leaf by
leaf, so its order differs from 1.0's, and its length is the same. In the
project's checks on the S9 exports, ``make scan-shift`` shifted every chain
with its exact length and inversion on the final netlists of layout C12 of
both levels, the layouts that S8 and S9 judged.

To shift, set ``scan_mode`` to 1 (while both resets are asserted) and
``scan_en`` to 1, and clock ``scan_clk`` at up to 100 MHz, the rate that the
shift constraints time (10 ns, with 2 ns budgets at the scan ports). In use
both are 0. Only the functional and shift modes are constrained, so capture
timing and the pattern set are not part of this hand-off.

Power
-----

The power and IR figures below are from the release run (S8's for the tile)
and the project's checks in it, on the full-load workload that the
testbench notes define (``+test=workload``, Runs): a dense stream of small
triangles, one every 4 cycles, each giving every tile one block, so that every
tile is busy. It replaced the workload of run S4, under which a tile drew less
at full load than a busy tile under quarter load.

.. list-table::
   :header-rows: 1

   * - Figure, release run, SS (0.63 V, 100 C)
     - Value
   * - block power on the workload, as sign-off counts it
     - 136.76 mW
   * - of which the top's own standard cells
     - 30.70 mW
   * - of which the eight tiles, 9.873 mW each by the tile's own run
     - 78.98 mW
   * - of which the three SRAMs
     - 27.08 mW
   * - current per rail at full load, at 0.63 V
     - 217 mA on VDD and on VSS
   * - current per rail at 1.25 times full load, the IR case
     - 271 mA

Sign-off counts each SRAM at what its typical Liberty gives for the workload's
activity (about 3.0 mW) plus the 6.0 mW that the requirement states for an
enabled macro, and each tile at the 9.873 mW of the tile's own run.

Our own power check (``make power-ratios`` on the netlists and SS parasitics
that the release run exported) reads the tiles in the block under the top's stream
at 10.97 to 11.18 mW each, 88.74 mW for the eight, and the top's own cells at
32.63 mW, 121.37 mW of standard cells in all, with an SRAM estimate of
6.78 mW (6 mW times each macro's enabled share plus 0.4 mW). Idle draws 9.88%
and quarter load 41.04% of full-load standard-cell power, against 15% and 45%.

The tiles therefore draw 9.76 mW more in the block than sign-off counts for
them. With our check's tiles in place of the tile's own run, the block comes
to 146.52 mW, or 233 mA per rail at full load and 291 mA at 1.25 times, and
that is the figure to plan with.

The chip's bumps are assumed on a 40 um grid over the whole block, 7 rows of
14, VDD and VSS alternating in both directions (49 VDD and 49 VSS), each fed as
a 1.6 um square on the M9 strap under it. ``make power-sources`` writes their
positions from the top's DEF into ``build/rhea_rast/power_sources.toml``.

The IR limit is 3% per rail (18.9 mV) at 1.25 times full load, from the bumps
to the cells. The plan shares it between the levels at full load, 0.8% inside
a tile and 1.6% from the bumps to the tile pins and the band's cells, which
come to 1.0% and 2.0% at 1.25 times full load, the whole 3%. The sign-off
command solves each level at the workload's power and judges it against that
level's share at full load. The drop of a resistive grid scales with its
current, so we multiply its figures by 1.25 for the IR case.

.. list-table::
   :header-rows: 1

   * - IR drop
     - VDD
     - VSS
     - Share
   * - tile, sign-off, at the workload's power
     - 0.27% (1.68 mV)
     - 0.27% (1.68 mV)
     - 0.8%
   * - top, sign-off, at the workload's power
     - 1.29% (8.15 mV)
     - 1.32% (8.30 mV)
     - 1.6%
   * - tile, at 1.25 times full load (``make ir-tiles``)
     - 0.468%
     - 0.378%
     - 1.0%
   * - top, sign-off's drop map times 1.25 (``make ir-tiles``)
     - 1.617%
     - 1.647%
     - 2.0%
   * - worst tile placement, top and tile added
     - 1.558% at ``u_tile5``
     - 1.240% at ``u_tile1``
     - 3%
   * - top's worst plus tile's worst, bound
     - 2.09%
     - 2.03%
     - 3%

Both levels pass their sign-off ``ir`` checks. ``make ir-tiles`` takes the
top's part at each tile's supply pins from the command's own drop map, times
1.25, and adds the tile's worst at 1.25 times its own run's power. The
router's own solve of the top in the same call reads 1.584% (VDD) and 1.635%
(VSS), within 0.04% of the command's.

The top's worst point on both rails is at the clock tree buffer
``clkbuf_leaf_204__010574_`` in the band (171.67, 106.65 um). The SRAMs are no longer the worst points since the top's
grid was changed (run record Top IR drop at the SRAMs). Both levels stay
within their shares at 1.25 times full load.

Every tile placement is within 1.56%, and the top's worst anywhere plus the
tile's worst bounds the block at 2.09% (VDD) and 2.03% (VSS), 0.92% (5.8 mV)
and 0.98% (6.1 mV) below the limit. The tile's figures
rest on the 9.87 mW of its own run. At the 11.18 mW that our power check reads
for the busiest tile in the block, the tile's part would be about 13% higher
and the bound 2.15% on VDD. The drop from the chip's supply to the bumps is not
part of the block's 3%.

Estimates and open items
------------------------

These figures are estimates:

* The SRAM has a typical Liberty view only. Its delays are derated by 10% at
  every corner (``set_timing_derate -cell_delay 0.90`` early and ``1.10`` late),
  and the block's timing models carry that.
* The SRAM's power is not characterized. Sign-off adds the requirement's 6.0 mW
  for an enabled macro to its typical Liberty's figure, and our own check takes
  6 mW times the enabled share plus 0.4 mW.
* Activity comes from simulations without cell delays, in sign-off and in our
  own check, so glitch power is left out.
* Full load is the highest-power stream that we measured, and its power
  depends on the triangles' data as much as on the design (power note, What
  the quarter-load ratio rests on).

Nothing is open against a target.

Listed weaknesses, each with its figure:

* The block has 397,903 routed cells (``make block-cells`` in the release run,
  tile 41,575 and top 65,311), within release 1.1's bound of 400,000, against
  the requirement's estimate of about 234,000, and within its synthesized size
  bars.
* Setup, the walker's load stage and the tile's origin stage each carry their
  own Booth multiplier code, where one set of modules would serve all three.
* Latency is at most 39 of the 40 cycles allowed, for a first block with all
  four quarters accepted (plan, Throughput and latency); the testbench's
  latency run measures 38.
