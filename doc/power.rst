Power ratios and netlist shares
===============================

Rhea-RAST must draw little when it has little to do. At SS (0.63 V, 100 C)
the standard cells of the whole block (the top ``rhea_rast`` and its eight
tiles) may draw at most 15% of their full-load power when idle and at most 45%
under quarter load. The specification's Power targets section defines the
loads, and the testbench notes (Runs) give the streams:

* full load, small triangles at 4x offered back to back, one every 4 cycles,
  each giving every tile one block of at most two accepted quarters, every
  tile at least 95% busy (``+test=workload``, shape 4);
* quarter load, two-block triangles at the same rate on tiles 0 and 1 only
  (``+test=quarter``);
* idle, registers programmed, clock running, no triangles (``+test=idle``).

Full load used to be R1 triangles of eight blocks or more, which on the S4
netlists left a 32-lane tile lane-bound at 10.5 mW while a busy quarter-load
tile drew 14.4 mW. It was redefined because full load must be the block's
highest sustained power (the design review, After the first full pass, R15).

Every SRAM enable (``ce_in`` of ``u_vq_ram``, ``u_pb_ram0`` and ``u_pb_ram1``)
must be low on every idle cycle. On each level and on the whole block at least
90% of flops must sit behind clock gates and at most 28% of cells may be SLVT.
The sign-off command measures power on the workload alone, and the ratios,
the idle enables and the shares are our own checks.

Method
------

``scripts/power_ratios.py`` runs each testbench run twice. The RTL run finds
the window, which for ``workload`` and ``quarter`` is the bench's own. For
``idle`` the shell ``scripts/power_bench.sv`` reports the longest stretch with
both resets released and no triangle or register traffic, and the window opens
16 cycles into it. The gate-level run simulates both netlists with the kit's
cell models and ``rtl/models/fakeram7_64x256.v`` and writes every net's
activity (SAIF) from the window's start. It must print the RTL run's window
and busy fractions exactly, and no bench error may come before the window
ends.

The simulated clock runs at 944 ps, because the bench's 1 ps precision rounds
the half period of 0.4715 ns to 0.472 ns. Activity is therefore 0.1% lower
than at 943 ps, alike in all three runs. LVT and SLVT masters are simulated
with a copy of the RVT model under their own name, because the kit has models
for RVT cells only. Flops
start from random values (fixed seed) to avoid reset-less datapath flops
staying unknown through the idle run.

The script gives every leaf cell a scope of its own in a second SAIF file,
because the timer reads activity per cell pin. The router's timer reads the SS
Liberty of RVT, LVT and SLVT cells, the SRAM's view, both netlists, the top's
functional SDC and the SS SPEF of each level (the tile's once per instance
with ``read_spef -path u_tileN``), then each run's pin activity, and writes
``report_power`` for the design and every instance
(``scripts/power_report.tcl``). OpenSTA's own ``report_power`` had not
finished on the whole block after 15 minutes, where the router takes two.

Standard-cell power is the design total less the three SRAM instances, and
the ratios are taken on it. The SRAM estimate is 6 mW per macro times the
share of the window with ``ce_in`` high plus 0.4 mW for the rest, in place of
the Liberty's SRAM power. The ratios are also printed with the estimate.

Checks
------

The script prints one ``FAIL`` line for each failed check and exits with 1.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - Idle ratio
     - idle over full-load standard-cell power is above ``--idle-max`` (0.15)
   * - Quarter ratio
     - quarter over full-load standard-cell power is above ``--quarter-max`` (0.45)
   * - Full-load tiles
     - a tile's full-load power is below that of the busiest quarter-load tile that is at least 90% busy (``--busy-min``)
   * - Idle SRAM enables
     - any ``ce_in`` is high, unknown or toggles in the idle window
   * - SRAM enables known
     - any ``ce_in`` is unknown in any window
   * - Loads
     - under quarter load a tile other than 0 and 1 is busy or tile 0 or 1 is not, or a ``blkN_valid`` is high in the idle window
   * - Window
     - the activity file's duration or ``clk`` toggles do not match the window
   * - Full-load power (release 1.1)
     - full-load standard-cell power is above ``--full-max-mw`` (145 mW in ``make power-ratios``)

A missing input, a failed or timed-out simulation or timer session, an
unparsed activity line, a report without the expected figures, or instance
powers that do not add up to the design total also end the call with
``FAIL``. ``scripts/netlist_stats.py`` applies ``--min-gated`` and
``--max-slvt`` to the tile, the top and the block, and ``make block-cells``
applies ``--max-cells`` (400,000 from release 1.1) to the block (the top with each tile
instance replaced by the tile's cells). A flop counts as gated when its clock
traces back through buffers, inverters and the clock root multiplexers to an
ICG cell of its own level.

Running
-------

``make power-ratios`` and ``make netlist-shares`` read the sign-off netlists
(``build/signoff/LEVEL/layout/final.v``) and SS parasitics
(``build/signoff/LEVEL/parasitics/SS.spef``). ``POWER_TOP_SPEF=`` or
``POWER_TILE_SPEF=`` leaves out that level's parasitics, and the figures are
then marked as estimates. Results go to ``build/power/power_ratios.json``. On
the S4 netlists the gate-level runs took 25 to 122 s and the timer 126 s with
4 threads.

``make power-ratios-fault`` reuses the idle and quarter-load simulations where
their inputs match and runs the full load on the flat wedge
(``+workload_shape=2``), which keeps every tile busy at 13.45 to 13.56 mW on
the S4 netlists. It also sets the idle bound to 5%, the quarter bound to 30%
and the full-load bound to 50 mW, and holds ``u_pb_ram1``'s enable high
through the idle window (``--stuck-enable``). All five checks must fail. ``make netlist-shares-fault``
renames every tile cell to SLVT, bounds the block at 100,000 cells and asks for
99.9% gated flops, and all three must fail.

``make power-units`` splits each level's power by unit from the instance
reports in ``build/power``. ``make power-units-fault`` first cuts the
quarter-load report short and then bounds unplaced power below the measured
share, and both calls must fail.

On the S4 netlists, with the tile's SS parasitics and without the top's, the
fault run failed all four checks. Idle came to 9.67% and quarter load to
43.22% of the flat wedge's 136.30 mW, ``u_pb_ram1``'s enable was high through
the idle window, and every tile drew 13.45 to 13.56 mW against 14.372 mW
(93.6%). Both fault runs of the unit split and both of the netlist shares
failed as they must.

Results
-------

The release run of commit ``7f9f34e`` is the result of record: ``make
power-ratios`` inside its ``make signoff`` (325 s), on the final netlists that
its sign-off runs exported (top sha256 ``d61e7b934dfd``, tile
``cc53318afc43``) with their SS parasitics. These are the netlists of sign-off
run S5 too, and the same call at commit ``47f711f`` on S5's files gave the
same figures wherever this note recorded them then (the standard-cell and SRAM
columns, the ratios and each tile's full-load range).

.. table:: Power at SS, release netlists (mW)

   =======  =========  ===========  ==============  =============  =======
   Load     Top cells  Eight tiles  Standard cells  SRAM estimate  Total
   =======  =========  ===========  ==============  =============  =======
   idle         8.568        5.520          14.088          1.200   15.288
   quarter     29.939       33.518          63.457          6.770   70.227
   full        36.224      125.176         161.400          6.776  168.176
   =======  =========  ===========  ==============  =============  =======

.. table:: Power of each tile at SS, release netlists (mW)

   =======  ======  ======  ======  ======  ======  ======  ======  ======
   Load     tile 0  tile 1  tile 2  tile 3  tile 4  tile 5  tile 6  tile 7
   =======  ======  ======  ======  ======  ======  ======  ======  ======
   quarter  14.372  14.293   0.691   0.689   1.048   1.047   0.689   0.689
   full     15.535  15.602  15.598  15.646  15.660  15.693  15.721  15.721
   =======  ======  ======  ======  ======  ======  ======  ======  ======

Idle draws 8.73% of full-load standard-cell power (limit 15%) and quarter load
39.32% (limit 45%), or 9.09% and 41.76% with the SRAM estimate. The lowest
full-load tile drew 108.1% of the busiest quarter-load tile (15.54 to
15.72 mW a tile at full load, 14.372 and 14.293 mW for tiles 0 and 1 at
quarter load). The windows were cycles 77 to 3062, 28 to 2428 and 328 to
3328. Tiles 0 and 1 were busy 1.000 of the quarter-load window and every tile
1.000 of the full-load window. Every SRAM enable was low and known on every
idle cycle, and every pin was annotated. ``make power-ratios-fault`` on the release
results failed all four checks (idle 10.0%, quarter load 44.8%, the stuck
enable of ``u_pb_ram1``, and ``u_tile0`` at 13.445 mW under the flat wedge).

The same call on the S4 netlists with S4's parasitics, at commit ``c79c60a``,
gave 13.906, 63.155 and 161.111 mW (top 8.386, 29.636 and 35.931 mW), 8.63%
and 39.20%. Of 517,342 nets there, 16,746 were unknown for part of the idle
and quarter-load windows and 1,093 at full load, all of them SRAM read outputs
or nets of the top's own cells.

.. table:: Ratios on the S4 netlists before and after the new full load

   ========================  ==============  ======  ===============
   Full-load stream          Full load (mW)  Idle    Quarter load
   ========================  ==============  ======  ===============
   R1 triangles (before)            107.652  12.92%  58.67% (missed)
   small triangles, shape 4         161.111   8.63%           39.20%
   ========================  ==============  ======  ===============

.. table:: Netlist shares, S5 netlists (S4 in brackets)

   =====  =================  ==================  =============
   Level  Cells              Flops behind gates  SLVT
   =====  =================  ==================  =============
   tile   48,800 (48,800)    100.0% (100.0%)     0% (0%)
   top    85,840 (90,752)    94.9% (94.9%)       19.3% (11.8%)
   block  476,232 (481,144)  99.5% (99.5%)       3.5% (2.2%)
   =====  =================  ==================  =============

Release 1.1
-----------

``make power-ratios`` in the project's checks after sign-off run S9 (commit
``5a34e2e``) read the exports of runs S8 (tile, layout C12, commit
``b1281f8``) and S9 (top, layout C12). The release run of 1.1 (commit
``248f2ed``) rebuilt the same layouts byte-equal and gave the same figures.
Our check simulates both netlists and takes no power from the sign-off
command, so S9's failed levels check, which left the tiles out of the
command's own power, does not touch them.

.. table:: Power at SS, run S9 against release 1.0 (mW)

   ========  =========  ===========  ==============  =============  =======
   Load      Top cells  Eight tiles  Standard cells  SRAM estimate  Total
   ========  =========  ===========  ==============  =============  =======
   idle          8.185        3.812          11.997          1.200   13.197
   quarter      27.037       22.774          49.811          6.770   56.581
   full         32.634       88.740         121.374          6.776  128.150
   1.0 full     36.224      125.176         161.400          6.776  168.176
   ========  =========  ===========  ==============  =============  =======

Full load falls by 24.8%, 29.1% in the tiles, where the clock gates and the
buffers behind them went down from 1,788 and 2,298 to 555 and 1,331 a tile,
and it meets 1.1's bound of 145 mW. Idle draws 9.88% and quarter load 41.04%
of the new full load (limits 15% and 45%), or 10.30% and 44.15% with the SRAM
estimate. The ratios rose from 8.73% and 39.32% because full load fell further
than the top's share of idle and quarter load. Every tile draws 10.97 to
11.18 mW at full load against 9.838 mW for the busiest quarter-load tile
(111.5%). The windows and busy fractions are those of the release netlists,
every SRAM enable was low and known on every idle cycle, and every pin was
annotated. The timer reported 819 drivers without parasitics and none with
part of them.

In the release run ``make power-ratios-fault`` failed all five of its checks,
as it must. Its flat wedge drew 102.27 mW at full load, against which quarter
load would be 48.7%, over the 45%, where 1.0's wedge gave 44.7%.

.. table:: Netlist shares, S8 and S9 netlists (release 1.0 in brackets)

   =====  =================  ==================  =============
   Level  Cells              Flops behind gates  SLVT
   =====  =================  ==================  =============
   tile   41,575 (48,800)    100.0% (100.0%)     0% (0%)
   top    65,311 (85,840)    94.9% (94.9%)       16.3% (19.3%)
   block  397,903 (476,232)  99.5% (99.5%)       2.7% (3.5%)
   =====  =================  ==================  =============

``make netlist-shares`` and ``make block-cells`` passed on the same netlists,
the block at 397,903 routed cells against 1.1's bound of 400,000.

``make power-units`` is not among the checks that followed S9, so we ran
``scripts/power_units.py`` on the S8 and S9 netlists with the instance reports
that ``make power-ratios`` left there. It placed every cell but 71 of the top
and 18 of the tile, at most 0.06% of a level's power.

.. table:: Top cells by unit at SS, S9 netlists (mW)

   ==============  ====  =======  =====
   Unit            Idle  Quarter  Full
   ==============  ====  =======  =====
   Input stage     0.79     0.48   0.55
   Setup           1.52     9.47  10.02
   Walker          1.55     8.45  10.51
   Band repeaters  0.47     3.97   6.39
   Clock tree      2.60     2.60   2.60
   Other units     1.26     2.07   2.56
   Top             8.19    27.04  32.63
   ==============  ====  =======  =====

.. table:: Tile cells by unit at SS, S8 netlist in the block (mW)

   ================  ============  ===============  ===================
   Unit              Idle, tile 0  Quarter, tile 0  Full, mean of eight
   ================  ============  ===============  ===================
   Pin registers            0.074            0.617                0.602
   Descriptor queue         0.033            1.285                1.289
   Origin                   0.184            3.168                3.912
   Lanes                    0.071            2.166                2.733
   Output                   0.053            1.704                1.652
   Clock tree               0.050            0.735                0.736
   Other units              0.010            0.163                0.169
   Tile                     0.475            9.838               11.093
   ================  ============  ===============  ===================

Against the split of the S4 netlists below, the tile's clock tree fell from
1.578 to 0.736 mW at full load and its origin from 4.764 to 3.912 mW, and an
idle tile draws 0.475 mW instead of 0.689 mW. The clock network (trunks, gates
and clock buffers) is 29% of tile 0 at quarter load and 26% at full load
(49% and 45% on S4), and 40% and 37% of the top (36% and 33%). At the top
the band repeaters fell most, from 7.63 to 6.39 mW at full load, and the
clock tree rose from 2.52 to 2.60 mW. Of the top's 8.19 mW at idle, 1.98 mW
is leakage and 2.60 mW the ungated trunk.

Power by unit
-------------

``scripts/power_units.py`` places every cell of each flat netlist in a unit.
A flop goes by its name, which keeps the RTL hierarchy, a clock gate or clock
buffer by what it clocks (the clock tree when that spans units), and any other
cell by the registers its output reaches, else by those that feed it, with scan
pins counted last. The script fails on an unreadable report, a cell without a
row, a flop that matches no unit, or unplaced cells above 2% of a level's
power. On the S4 netlists 90 top cells and 21 tile cells were unplaced, at most
0.06% of a level's power. The top's other units are the vertex queue,
primitive buffer, dispatch, registers, configuration copies, clocks and resets,
stream buffers and scan, and the tile's are the block queue, the credit and
reset registers and scan, each with its level's few unplaced cells.

.. table:: Top cells by unit at SS, S4 netlists, new full load (mW)

   ==============  ====  =======  =====
   Unit            Idle  Quarter  Full
   ==============  ====  =======  =====
   Input stage     0.84     0.65   0.77
   Setup           1.45     9.81  10.37
   Walker          1.51     9.06  11.24
   Band repeaters  0.72     4.96   7.63
   Clock tree      2.52     2.52   2.52
   Other units     1.35     2.64   3.40
   Top             8.39    29.64  35.93
   ==============  ====  =======  =====

.. table:: Tile cells by unit at SS, S4 netlists, new full load (mW)

   ================  ============  ===============  ===================
   Unit              Idle, tile 0  Quarter, tile 0  Full, mean of eight
   ================  ============  ===============  ===================
   Pin registers            0.160            1.058                1.035
   Descriptor queue         0.087            2.016                2.025
   Origin                   0.195            4.003                4.764
   Lanes                    0.093            3.165                3.743
   Output                   0.063            2.211                2.119
   Clock tree               0.065            1.575                1.578
   Other units              0.025            0.345                0.383
   Tile                     0.689           14.372               15.647
   ================  ============  ===============  ===================

Counted from the activity files of these runs, the top took 600 triangles in
the quarter-load window and 750 in the full-load window, one every 4.00 cycles
in both. Above idle it spent 80.2 pJ a triangle at quarter load and 104.0 pJ at
full load (setup 31.6 and 33.7 pJ, walker 28.5 and 36.7 pJ, band repeaters
16.0 and 26.1 pJ). A busy tile took 594 blocks at quarter load and 743 at full
load, each with a descriptor of its own, and spent 52.2 and 57.0 pJ a block
above an idle tile, the origin and the lanes taking most of the rise. The
energies use the simulated period of 944 ps.

The clock network (trunks, gates and clock buffers) is 49% of tile 0 at
quarter load and 45% at full load, and 36% and 33% of the top. Synthesis put
a gate on about every 6 flops, and each gate's clock pin toggles whenever its
root runs. Of the top's 8.39 mW at idle, 2.18 mW is leakage and 2.52 mW the
ungated trunk. An idle tile's 0.69 mW is 0.48 mW leakage and 0.15 mW in the
clock of the pin registers, which run ahead of the root gate.

What the quarter-load ratio rests on
------------------------------------

Both loads take a triangle every 4 cycles and keep their busy tiles emitting
beats at the same rate. The ratio therefore rests on what the full-load stream
adds. Because every triangle reaches all eight tiles, the band repeaters carry
descriptors to all four columns rather than two, and the walker covers eight
blocks rather than two. The vertices change from one triangle to the next,
which moves the edge values, quarter decisions and masks in every tile.
Quarter load could rise by 9.3 mW, or full load fall by 20.8 mW (12.9%),
before the ratio reached 45%. On the S4 netlists the flat wedge draws
141.21 mW at the same rate and would put quarter load at 44.72%. The margin
depends on the stream's data as much as on the design.

We judged the changes below from the unit split and made none of them, since
the ratio meets its limit and none moves it by more than a point. The
quarter-load savings were estimated on the same S4 quarter-load run. The
full-load savings were judged again for the new stream, and the ratio is taken
against 161.1 mW.

.. list-table:: Candidate changes at SS, S4 netlists (mW, ratio now 39.20%)
   :header-rows: 1

   * - Change
     - Saving, quarter
     - Saving, full
     - Quarter ratio
     - Verdict
   * - North and south descriptor registers in each band repeater
     - 0.7
     - 0
     - 38.8%
     - worth doing for margin (1,120 flops, no new wires across the band)
   * - Descriptor held at the dispatch for unaddressed columns
     - 0.3 to 0.8
     - 0
     - 38.7% to 39.0%
     - not worth four copies of the 280-wire bus along the band
   * - Stage gate ahead of the register gates in setup and walker
     - 1.1
     - up to 1.1
     - 38.5% to 38.8%
     - delays about 6,300 flops' clocks, so insertion, hold and scan must be rechecked
   * - One gate for the pin registers' data flops
     - 0.8
     - small
     - 38.7%
     - also saves up to 1.2 mW at idle
   * - ``out_triangle`` loaded on ``tri_valid & tri_ready``
     - 0
     - 0
     - no change
     - saves about 0.7 mW at idle only

The descriptor-bus changes save nothing at full load, because every tile takes
every triangle's descriptor under the new stream. Gates on the configuration
copies would save 0.2 mW at both loads (39.1%). Reusing the origin and
descriptor for blocks of one triangle saves nothing, since no two consecutive
blocks on a tile share a triangle under either load. Operand isolation in setup
and the walker saves below 0.1 mW, since their registers already load only on
the stages' valids. A larger minimum number of flops per clock gate in
synthesis would cut the clock share of every unit at both loads. We have not
tried it.

Drivers without parasitics
--------------------------

The timer reported 901 drivers without parasitics on the S5 netlists (900 on
S4) and none with part of them. They are output pins and input ports that no
net joins: 95 carry and sum outputs of adders in each tile that synthesis left
open (760 in all), 55 carry outputs at the top (54 on S4), 76 read-data outputs of ``u_pb_ram1`` that no cell reads,
and the ten unread input bits that the sign-off configuration lists (the two
low address bits and the protection type of both AXI4-Lite channels). Since
none has a wire, none draws switching power.

Weaknesses
----------

* The SRAM view has a typical corner only, and SRAM power is a fixed estimate.
* The simulated clock runs at 944 ps, not 943 ps.
* Glitch power is left out, because the gate-level runs have no delays.
* Shape 4 was chosen on seed 1 alone, and its tiles drew only 0.5 mW more
  than under shape 3.
* The bench's closing checks run on the RTL only here, because the gate-level
  runs end at the window. The sign-off command's gate-level simulation covers
  the final netlists.
* The idle window is this script's own, since the bench prints none, and the
  SRAM enables are checked in it alone, not during the configuration writes.
* The quarter-load window includes the pipeline's fill before the first beats
  (up to 38 of its 2,400 cycles).
