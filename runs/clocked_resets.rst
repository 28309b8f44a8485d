Clocked resets
==============

Release 1.1 took every synchronous reset of the top from the output of its
domain's synchronizer, which clears without a clock. The register block used
it as the reset of its configuration registers, so a fall of ``reg_rst_n``
close to a ``reg_clk`` edge could reach CONTROL after that edge and SAMPLE_POS
and the scissors before it. ``rast_config`` compares the register values with
the copy in force on every ``clk`` cycle and loads a free copy with what it
sees, so a triangle accepted a few cycles later could be rasterized with that
mix, a configuration that was never written. The core reset tree and the
divider's toggle used their synchronizers in the same way. The fixed-cell scan
bypass had kept the path out of the crossing search, and the constraints bound
the reset ports only up to the synchronizer flops, so no check saw it.

Fix
---

Commit ``dd65761`` (plan, Clocks and resets, and RTL freeze):

* ``rast_reset_sync`` builds a clocked copy of its reset, from a second chain
  whose first stage the reset clears and whose last stage has no clear. The
  copy falls on one clock edge for every load and releases on the same edge as
  the synchronizer.
* The core reset tree, the register block and the divider's toggle take the
  clocked copies. The unclocked outputs only force ``tri_ready``, the
  AXI4-Lite readies and valids and ``reg_phase`` low, and clear the stream
  synchronizers.
* The register block shows the core the reset values while its clocked reset
  is low, since its handshake registers take the reset one edge later and a
  write taken internally on that edge would otherwise reach the core.

Test
----

``make reset-arrival`` runs ``tb/reg_reset_arrival_tb.sv`` (testbench note,
Register reset arrival), in which CONTROL takes the register reset one
``reg_clk`` edge after the other configuration registers. On the RTL of
``a270975`` it failed::

    ERROR: cycle 526: stream 5: beat not owed by the oldest triangle (tag 041c): bx 361 by 73 sample 0 tag 041d ...
    ERROR: cycle 527: stream 5: block starts with sample 1
    536 cycles, 66 triangles accepted, 458 beats checked, 12 errors
    BENCH FAIL

Triangle 041c had been set up with CONTROL 0x01, SAMPLE_POS 0xEAA26E26 and the
reset scissors: 2x with the reset sample positions. Seeds 1 to 30 failed the
same way and passed with ``+no_fault``. On the RTL of ``dd65761`` it passes
with CONTROL held on all 8 resets, and the target's copy whose register block
shows its live values in reset fails, as it must.

For the core reset tree no simulation at the ports shows a difference, because
the core stays in reset for at least 8 more cycles and the registers that the
register domain reads only move by a cycle, which the interface note allows.
The crossing check's report of sign-off run S11 lists the new chains among the
reset crossings::

    mode  from       clock         to                                                 clock  entry
    func  reg_rst_n  asynchronous  u_clocks.u_reg_sync.g_clocked.clocked_stage1_q      clk    reset/rst_n
    func  rst_n      asynchronous  u_clocks.u_core_sync.g_clocked.clocked_stage1_q     clk    reset/rst_n
    func  rst_n      asynchronous  u_clocks.u_divider_sync.g_clocked.clocked_stage1_q  clk    reset/rst_n

In function mode the reset ports now reach the reset pins of the nine
synchronizer first and second stages and nothing else: a query in the timer on
S11's netlist with the function-mode constraints, ``find_timing_paths -from``
both ports with one path per endpoint, found those nine endpoints.

Layout and sign-off
-------------------

The tile's RTL and scripts did not change. Its layout was rebuilt from the
same inputs at 8 threads. The top was laid out again at 8 threads (layout run
C13) from ``dd65761``. Both were judged with the release bars:

::

    SIGNOFF PASS rast_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL rhea_rast (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
            fail excepted_endpoints: 768, recorded as 342 (within 0.02)

In shift mode the bypass gives the reset ports to the clocked copies too, and
the shift-mode bound on the reset ports now reaches the core's two
configuration copies through the register block's view of the reset values.
The shift-mode report of S11 shows it::

    slack setup/shift/FF  4.6851 ns (at least 0), reg_rst_n to u_config.config0[17]$_DFFE_PP_/D

The same timer query in shift mode found 375 endpoints, 202 of them in
``u_config.config0`` and ``config1``. The figure was renewed with ``signoff
run --record`` on the checks that give the top's recorded figures, and the
whole sign-off was then run again from a clean clone (record below).

The top's report of S11, in part::

    PASS  crossings    4 of 4 items passed, 170 s
    PASS  coverage     3 of 3 items passed, 226 s
      lines 100 % (at least 90), 1046 of 1046 covered
      branches 100 % (at least 90), 642 of 642 covered
    PASS  mutants      2 of 2 items passed, 1022 s
      all 90 % (at least 85), 27 of 30 caught
      control 90 % (at least 70), 18 of 20 caught
    PASS  slack        45 of 45 items passed, 821 s
      setup/func/SS 0.016804 ns, u_tile5/scan_out[6] to scan_lockup_4_6/D
      hold/func/FF 0.007426 ns, u_setup.record[7]$_DFFE_PP_/QN to u_setup.gradient_x[10]$_DFFE_PP_/SI
    PASS  power        3 of 3 items passed, 1032 s
      137 mW on the run test=workload, mode func, corner SS
    PASS  drc          3 of 3 items passed, 1969 s
    PASS  ir           2 of 2 items passed, 2006 s
      drop/VDD 1.4068 % (at most 1.6), 8.86 mV at clkbuf_3_0_0__010580_ (258.066, 136.35)
      drop/VSS 1.2617 % (at most 1.6), 7.95 mV at clkbuf_9_1_0__010580_ (187.002, 110.7)

The mutant survivors are those of release 1.1 (testbench note).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (C12)
     - C13
   * - top synthesized cells
     - 48,595
     - 48,297
   * - top routed cells, with the tile instances
     - 65,311
     - 64,504
   * - routed cells in the block
     - 397,903
     - 397,096
   * - top setup, func SS (sign-off)
     - +15.8 ps
     - +16.8 ps
   * - top hold, func FF (sign-off)
     - +7.3 ps
     - +7.4 ps
   * - top IR drop, VDD and VSS
     - 1.29% and 1.32%
     - 1.41% and 1.26%
   * - block power at full load (sign-off)
     - 136.76 mW
     - 136.98 mW
   * - flat setup, func SS
     - +20.2 ps
     - +36.2 ps
   * - flat hold, func FF and shift FF
     - +3.1 and +3.1 ps
     - +3.06 and +3.06 ps
   * - core clock insertion, flat
     - 531.4 ps
     - 542.7 ps
   * - register clock insertion, flat
     - 506.2 ps
     - 498.9 ps
   * - skew over all flops and SRAM clock pins
     - 62.9 ps
     - 83.7 ps (``u_pb_ram0``'s clock pin to a flop of ``u_tile4``)
   * - SLVT share of the top's cells
     - 16.3%
     - 21.1%

The flat figures and the block's cell count are from ``make flat-timing``,
``make clock-insertion`` and ``make block-cells`` on S11's exports. The skew
rose by 21 ps within its 100 ps limit. It was not looked into further.

Run from a clean clone
----------------------

A clean clone of ``479f383`` with an empty ``build/`` ran ``make views-tile``
and ``make final-top views-top power-sources`` at 8 threads, then ``make
signoff SIGNOFF_ARGS=--release JOBS=12`` beside ``make handoff THREADS=3``,
then the fault targets of netlist shares, clock insertion, flat timing, IR at
the tile placements, power ratios and the hand-off views. Both final DEFs were
byte-equal to those that S10 and S11 judged. It took 61 minutes::

    SIGNOFF PASS rast_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rhea_rast: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make signoff`` and ``make handoff`` ended with exit status 0, every project
check passed (full load 121.599 mW, idle 9.91%, quarter load 41.00%, IR at the
tile placements worst 1.758%, flat timing and clock insertion, scan shift with
top chains of 11,808 to 11,817 flops), and every fault target failed on its bad
input, as it must. The lock check is not applicable in a clone without the
locked limits beside it; ``signoff lock`` in the project's checkout gave
``LOCK PASS``. ``.ci/run`` on a clean clone of ``479f383`` with an empty
``HOME`` passed in 15 min 51 s.

The register clock's last edge after both resets
------------------------------------------------

The interface note said that after both resets the first ``reg_clk`` edge
comes with the fourth ``clk`` edge after the release, and that ``reg_phase`` is
high before every ``reg_clk`` edge. Reading the divider's clocked toggle gave
a case where neither holds: the toggle takes its reset on a ``clk`` edge while
``reg_phase`` falls at once, so the edge that ``reg_clk`` still passes can come
after a short reset is released.

The four-state simulator ran ``rast_clocks`` alone, with its reset
synchronizers, clock gate and roots and the kit's cell models, at
``9dfa764``'s RTL (unchanged since ``dd65761``). ``rst_n`` was held low
throughout and ``scan_mode`` at 0; ``reg_rst_n`` was released early and then,
after ``reg_clk`` rose on ``clk`` edge k = 14, pulsed low from 200 ps after
edge k to 200 ps after edge k+1 at a 1 ns ``clk`` period. The testbench was a
throwaway and is not in the repository. What it printed, by ``clk`` edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - What was seen
   * - k+2 (16)
     - ``reg_clk`` rises with ``reg_phase`` low before it; the register
       block's clocked reset falls
   * - k+4 (18)
     - ``reg_phase`` first rises
   * - k+5 (19)
     - ``reg_clk`` rises; the clocked and unclocked register resets release
   * - k+7 (21)
     - ``reg_clk`` rises

The AXI4-Lite readies were not in this run. With the registers reset on k+5
they rise on k+7, the third ``reg_clk`` edge after the release when k+2 is
counted, as Register reset alone gives. No AXI4-Lite output is high before
k+5, so no handshake can use the edge at k+2, and the design was left as it
is. The interface note (Clocks, and Resets, Both resets) and the integration
notes (Clocks, and the reset table) now name the edge (commit ``9dfa764``).
``.ci/run`` on a clean clone of ``9dfa764`` with an empty ``HOME`` passed in
17 min 34 s.
