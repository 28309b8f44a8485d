Lane count
==========

The plan sets ``LANES`` from the first synthesis, to come nearest 27,000 cells
a tile. Both accepted values were synthesized with the same script (RVT and
LVT at SS, 943 ps, clock gating).

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flops
     - Throughput run
     - Latency run
   * - 64
     - 46,854
     - 10,632
     - 1917 blocks per kcycle (goal 2000)
     - 36 cycles
   * - 32
     - 41,134
     - 10,454
     - 1500 blocks per kcycle, 3000 at 64-lane scale
     - 39 cycles

32 lanes is the nearer to 27,000, so ``LANES`` is 32. Neither is near the
estimate: the descriptor queue alone holds 8 x 518 bits and costs about 6,600
cells, and every flop costs about two cells because the kit's flops have only
an inverted output.

At 32 lanes a tile is bound by its lanes rather than by its output port, so
edge blocks whose rejected quarters are skipped finish early and the rate at
64-lane scale clears the goal. At 64 lanes the port bound of 2000 is the goal
itself, and the run reached 1917. At 32 lanes a tile leaves gaps between its
beats, so the workload run's busy fraction counts the cycles in which a tile
owes a beat, and prints the valid fraction beside it (0.74 to 0.75 at full
load). The latency run rose to 39 cycles of the 40 allowed, because a fully
covered block takes two lane cycles a quarter.

Figures are from the testbench on the RTL at commits ``eff7794`` and
``bccaf1e``.
