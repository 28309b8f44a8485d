Power ratios and netlist shares
===============================

Rhea-RAST must draw little when it has little to do. At SS (0.63 V, 100 C) the
standard cells of the whole block (the top ``rhea_rast`` and its eight tiles)
may draw at most 15% of their full-load power when idle and at most 45% under
quarter load. The plan's Power targets section defines the three loads:

* full load, R1 triangles of nine or more blocks at 4x offered back to back,
  every tile at least 95% busy (testbench run ``+test=workload``);
* quarter load, two-block triangles at the same rate on tiles 0 and 1 only
  (``+test=quarter``);
* idle, registers programmed, clock running, no triangles (``+test=idle``).

Every SRAM enable (``ce_in`` of ``u_vq_ram``, ``u_pb_ram0`` and ``u_pb_ram1``)
must be low on every idle cycle. Two netlist shares are judged on each level
and on the whole block: at least 90% of flops behind clock gates and at most
28% SLVT cells.

The sign-off command measures power on the workload alone, so these ratios,
the idle enables and the whole-block shares are our own checks.

Method
------

``scripts/power_ratios.py`` runs each of the three testbench runs twice.

#. The RTL run finds the measurement window. For ``workload`` and ``quarter``
   it is the bench's own window (``RUN window: cycles A to B``). The bench
   prints none for ``idle``, so ``scripts/power_bench.sv``, a shell around the
   bench, reports the longest stretch of cycles with both resets released and
   no triangle, register request or register response. The idle window starts
   16 cycles into that stretch, after the last register write has settled.
#. The gate-level run simulates the netlists (top netlist, tile netlist as
   module ``rast_tile``, the kit's cell models, ``rtl/models/fakeram7_64x256.v``)
   and writes switching activity (SAIF) of every net from the window's start.
   The shell ends the run 1 ps after the window. The run must print the RTL
   run's window and busy fractions exactly, and no bench error may come
   before the end.

Times come from the simulated clock, which the shell measures: with the
bench's 1 ps precision the half period of 0.4715 ns rounds to 0.472 ns, so the
clock runs at 944 ps. The activity is therefore 0.1% lower than at 943 ps,
alike in all three runs. Cycle ``n`` is the bench's nth falling edge of
``clk``, and the check requires ``clk`` to toggle exactly twice per window
cycle in the activity file.

The kit has simulation models for RVT cells only. The LVT and SLVT masters of
the netlists get a run-time copy of the RVT model under their own name, and tap
cells an empty module. Flops start from random values (fixed seed) rather than
unknown, as in silicon, so that reset-less datapath flops do not stay
unknown through the idle run. Nets still unknown are counted in the summary.
In the idle window of a run on the placed top they were the 768 SRAM read
outputs, which no read had set yet, and 2,647 nets of the top's own cells,
none inside the tiles. On the routed netlists 0.9% of nets stay unknown in the
idle window and 0.2% at full load.

The simulator writes activity per net, while the timer reads it per cell pin.
The script therefore gives every leaf cell a scope of its own in a second SAIF
file, with each pin carrying the activity of its net. The SRAM models' scopes
already name their ports and are kept.

The router's timer then reads the SS Liberty of RVT, LVT and SLVT cells, the
SRAM's view, both netlists (linked whole), the top's functional SDC and, where
given, the SPEF of each level, the tile's once for every instance with
``read_spef -path u_tileN``. It reads each run's pin activity in turn and
writes ``report_power`` for the design and for every instance
(``scripts/power_report.tcl``). We took the router's timer because OpenSTA's
own ``report_power`` on the whole block took 21 minutes in a first trial and
had not finished after 15 minutes with every pin annotated, where the router
takes about two.

The figures are:

* standard-cell power, the design total less the three SRAM instances;
* the SRAM estimate, per macro 6 mW times the share of the window with
  ``ce_in`` high plus 0.4 mW for the rest (the Liberty's own SRAM power is
  left out);
* the total, the sum of both.

The ratios are taken on standard-cell power and also printed with the SRAM
estimate.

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
   * - Idle SRAM enables
     - any ``ce_in`` is high, unknown or toggles in the idle window
   * - SRAM enables known
     - any ``ce_in`` is unknown in any window
   * - Loads
     - under quarter load a tile other than 0 and 1 is busy, or tile 0 or 1 is not; in the idle window a ``blkN_valid`` is high
   * - Window
     - the activity file's duration or ``clk`` toggles do not match the window

A missing input, a failed or timed-out simulation or timer session, an
unparsed line of an activity file, a report without the expected figures, or
instance powers that do not add up to the design total end the call with
``FAIL`` as well.

``scripts/netlist_stats.py TOP --tile TILE`` prints the cells, flops, clock
gates, share of flops behind gates and threshold mix of the tile, the top and
the block (the top with each tile instance replaced by the tile's cells), and
applies ``--min-gated`` and ``--max-slvt`` to all three. A flop counts as
gated when its clock traces back through buffers, inverters and the clock root
multiplexers to an ICG cell within its own level.

Running
-------

``make power-ratios`` and ``make netlist-shares`` run both on the final
netlists (``6_final.v`` of each level) with sign-off's extracted SS parasitics
(``build/signoff/LEVEL/parasitics/SS.spef``, left by a whole sign-off run).
``POWER_TOP_SPEF=`` or ``POWER_TILE_SPEF=`` runs without that level's
parasitics, and the figures are then marked as estimates. The script takes the
simulator and router commands from ``SIMULATE``, ``SIMULATE_SAIF`` and
``LAYOUT`` of ``tools/``. Results go to ``build/power`` (``power_ratios.json``
holds every figure).

``make power-ratios-fault`` reuses the simulations of ``build/power`` and sets
the idle bound to 5%, the quarter bound to 30%, and ``u_pb_ram1``'s enable
high through the idle window (``--stuck-enable``). All three checks must fail.
``make netlist-shares-fault`` renames every tile cell to SLVT and then asks
for 99.9% gated flops, and both must fail.

A call on the routed netlists took 5.5 minutes with 4 threads: 1 to 3 s for
each RTL run, 23 to 81 s for each gate-level run, about 1 minute to write the
pin activity and 91 s in the timer.

Results
-------

Sign-off run S4 is the result of record. On the final netlists that S4
exported, with its SS parasitics of each level, the standard cells drew
13.906 mW idle, 63.155 mW at quarter load and 107.652 mW at full load (top
8.386, 29.636 and 23.432 mW), so idle is 12.92% of full load (limit 15%) and
quarter load 58.67% (limit 45%, missed). The SRAM estimate adds the same
1.200, 6.770 and 6.372 mW as in S3. Every SRAM enable was low on every idle
cycle, the busy fractions were those of S3, every pin was annotated, and 900
drivers had no parasitics (434 in S3); we have not looked at which.

On the S3 netlists the standard cells drew
13.631 mW idle, 61.862 mW at quarter load and 106.597 mW at full load (top
8.258, 28.661 and 22.646 mW), so idle is 12.79% of full load (limit 15%) and
quarter load 58.03% (limit 45%, missed). The SRAM estimate adds 1.200, 6.770
and 6.372 mW. Every SRAM enable was low on every idle cycle. Tiles 0 and 1 were
busy 1.000 of the quarter-load window, and every tile 0.998 to 1.000 of the
full-load window. Every pin was annotated, and 434 drivers had no parasitics.

What limits the quarter-load ratio
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The S3 figures split by level show that the miss does not come from the top
alone. The two busy tiles drew 14.29 and 14.21 mW at quarter load, where a
tile drew 10.37 to 10.60 mW at full load, and the six idle tiles 0.67 to
1.00 mW. The top's cells drew 8.26 mW idle, 28.66 mW at quarter load and
22.65 mW at full load. If the top drew only its idle power under both loads,
quarter load would still be (8.26 + 33.21) / (8.26 + 83.95) = 44.97% of full
load, right at the limit. Two things set this:

* At 32 lanes a tile at full load is bound by its lanes. Each block of a large
  triangle needs up to eight lane cycles for four beats, so the tiles' output
  valid is 0.75 and their power stays near 10.5 mW. At quarter load each block
  is a triangle of its own with few covered quarters, so the busy tiles emit a
  beat in 98.5% of the cycles and pass a descriptor and an origin computation
  (three exact edge products) for every block, twice the rate of full load.
* The top accepts a triangle every 4 cycles at quarter load, and one every
  4.9 cycles at full load, where the busy tiles hold the input back.

Meeting 45% would need a cheaper origin stage and descriptor path per block in
the tile as well as less power per triangle in the top. With 64 lanes, the
plan's count, the tiles at full load would do twice the work per cycle, and the
ratio would fall. We have not tried either change.

The runs below came before S3.

Two runs are listed. Run F is the routed netlists of both levels
(``6_final.v``, top sha256 ``1b67da58f316``, tile ``c47ed8b8e911``) with the
router's own SPEF of each level (``6_final.spef``), the tile's for all eight
instances. Sign-off's extraction did not exist yet for the top, so these are
not sign-off figures. An earlier routing of the top (``02095f1afd14``) gave
11.39% idle and 57.05% quarter load. Run P is the
placed netlists (``3_place.v``, top ``3b45ba039ea8``, tile ``090db3ccb360``)
without clock trees or parasitics, and its figures are estimates.

.. list-table:: Power at SS (mW)
   :header-rows: 1

   * - Run and load
     - Top cells
     - Tiles
     - Standard cells
     - SRAM estimate
     - Total
   * - F idle
     - 8.005
     - 5.365
     - 13.370
     - 1.200
     - 14.570
   * - F quarter
     - 28.293
     - 33.313
     - 61.606
     - 6.770
     - 68.376
   * - F full
     - 22.283
     - 84.394
     - 106.677
     - 6.372
     - 113.049
   * - P idle (estimate)
     - 3.650
     - 1.891
     - 5.541
     - 1.200
     - 6.741
   * - P quarter (estimate)
     - 15.123
     - 19.229
     - 34.352
     - 6.770
     - 41.122
   * - P full (estimate)
     - 11.811
     - 50.517
     - 62.328
     - 6.372
     - 68.699

.. list-table:: Ratios to full load
   :header-rows: 1

   * - Run
     - Idle, standard cells
     - Idle, with SRAMs
     - Quarter, standard cells
     - Quarter, with SRAMs
   * - F
     - 12.53%
     - 12.89%
     - 57.75%
     - 60.48%
   * - P (estimate)
     - 8.89%
     - 9.81%
     - 55.12%
     - 59.86%

Both runs meet the idle target and miss the quarter target. Every pin of both
netlists was annotated from the activity files. In run F, 409 drivers had no
parasitics. The timer's clock group is 8.6 mW of run F's idle power and
58.4 mW of its full-load power.

.. list-table:: Windows, busy fractions and SRAM enables (same in runs F and P)
   :header-rows: 1

   * - Load
     - Window (cycles)
     - Busy fraction, tiles 0 to 7
     - ``ce_in`` high: vq, pb0, pb1
   * - idle
     - 77 to 3062
     - no triangles, every ``blkN_valid`` low
     - 0, 0, 0
   * - quarter
     - 28 to 2428
     - 1.000 1.000 0 0 0 0 0 0
     - 0, 0.497, 0.497
   * - full
     - 328 to 3328
     - 1.000 0.998 1.000 1.000 1.000 0.998 1.000 1.000
     - 0.253, 0.335, 0.335

Every SRAM enable was low, and known, on every cycle of the idle window.

Quarter load misses because the top does more work than under full load. It
accepts a triangle every 4 cycles (601 in 2,400 cycles), while under full load
the tiles hold the input back. In run F the top's cells draw 28.3 mW under
quarter load against 22.3 mW under full load, and tiles 0 and 1 draw 14.3 mW
each against 10.5 mW (a new triangle every two blocks). Meeting 45% needs
about 13.6 mW less under quarter load at the present full-load power.

.. list-table:: Netlist shares
   :header-rows: 1

   * - Netlists
     - Level
     - Cells
     - Flops behind gates
     - SLVT
   * - routed (run F)
     - tile
     - 47,848
     - 100.0%
     - 0%
   * -
     - top
     - 83,260
     - 94.9%
     - 0%
   * -
     - block
     - 466,036
     - 99.5%
     - 0%
   * - placed (run P)
     - tile
     - 41,667
     - 100.0%
     - 0%
   * -
     - top
     - 57,482
     - 94.9%
     - 0%
   * -
     - block
     - 390,810
     - 99.5%
     - 0%

Weaknesses
----------

* The gate-level runs end at the window, so the bench's closing checks
  (drain, nothing owed) run on the RTL only in this script. The sign-off
  command's own gate-level simulation covers the final netlist.
* The idle window is this script's, since the bench prints none. Once the
  bench prints an ``idle window`` line like the other two runs, the script
  takes that window instead.
* The SRAM share of enabled cycles is the share of time ``ce_in`` is high,
  which equals the share of cycles because the gate-level run has no delays.
* The SRAM enables are checked in the idle window only, not in the
  configuration writes before it.
* The LVT and SLVT cells are simulated with the RVT models, which have the
  same function.
* The quarter-load window opens right after the configuration, so it
  includes the pipeline's fill before the first beats (up to 38 cycles of
  the 2,400).
