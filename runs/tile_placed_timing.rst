Tile placed timing
==================

Runs T0 to T8 took the 32-lane tile from -56.5 ps to +7.2 ps at placement
(SS, 5% OCV, 28 ps uncertainty, ideal clocks), each run one justified change
in the RTL. The placement settings did not change.

T0 (commit ``bccaf1e``) missed on the lanes' quarter issue and on the origin
stage's quarter test::

    u_lanes.base_q[89]$_DFFE_PP_/D          872.54  929.01  -56.48 (VIOLATED)
    u_lanes.hold_valid_q$_DFFE_PP_/D        872.71  927.30  -54.59 (VIOLATED)
    u_origin.second_reject_q$_DFF_P_/D      874.09  925.35  -51.26 (VIOLATED)

The paths were short in logic but late at their start: one quarter-select
register and one half register each drove 60 to 230 adder selects, so the
adders began about 200 ps after the clock. The quarter test added a full sum
for each corner only to read its sign.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ps)
     - TNS (ps)
     - Synthesized cells
   * - T0
     - baseline
     - -56.48
     - -555.03
     - 38,358
   * - T1
     - corner compressor, per-edge copies of the quarter and half selects
     - -25.73
     - -26.39
     - 39,108
   * - T2
     - queue bypass select from its own register
     - -26.31
     - -304.93
     - 38,675
   * - T3
     - corner sign by a prefix carry, descriptor read through its own select copy
     - -8.64
     - -8.64
     - 38,546
   * - T4
     - multiples of three by a prefix carry
     - -14.83
     - -14.83
     - 39,314
   * - T5
     - one prefix adder for every sum (reverted)
     - -39.30
     - -180.79
     - 40,131
   * - T6
     - T4 with the depth tree's own copy of the Booth digits
     - -8.52
     - -10.11
     - 39,418
   * - T7
     - depth tree reduced to two rows in the first origin cycle
     - +7.22
     - 0.00
     - 39,173
   * - T8
     - half select copied per edge and slot (reverted)
     - -54.67
     - -654.52
     - 39,154

T7 is kept. Its worst paths are plain adders that synthesis sized to its own
estimate (quarter reach sums +7.2 ps, sample terms +7.5 ps, pixel terms
+8.0 ps). No change added a cycle: every one is a register copy or logic moved
within an existing stage, and the testbench's twelve runs pass with latency
39 and 1500 blocks per kcycle.

The result is fragile. The same T7 netlist placed at densities 0.65 and 0.67
gave +0.3 and -21.5 ps, and the three-flop change of T8 swung it to -54.7 ps.
Synthesis aims at zero slack and the placement stage repairs only slew and
load, so weak cells end up driving long wires. Timing repair after the clock
tree is expected to take this up; until it runs, expect about 40 ps between
placements after any tile change.

Not run: clock tree, hold at FF, routing. The equivalence of the placed tile
against the RTL passed in CI's run of the same flow.
