Landing checks
==============

The CI target ``make check`` ran four times on clean clones during this
landing. Each clone lay without the locked folder beside it, so ``lock`` was
not applicable there. The excerpts below are the sign-off command's own lines.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Scope
     - Result
     - Time
   * - C1
     - ``18e4f34``
     - every step but the mutants
     - 10 passed, 1 failed: the four-state fault run wrote its log before
       ``build/`` existed; fixed by creating it first
     - 11 min
   * - C2
     - ``07c54e5``
     - every step but the top's mutants, with the top placed
     - 13 passed, 0 failed
     - 15.5 min
   * - C3
     - ``454f5a3``
     - ``.ci/run`` in full, empty home folder
     - 13 passed, 1 failed: the top's mutant run met its bar, so the pending
       row for it failed the run; the row was removed in ``b9bfe09``
     - 26.8 min
   * - C4
     - ``b9bfe09``
     - the top's mutant run alone
     - passed
     - 14.3 min

Early sign-off of the placed tile (C3)::

    PASS  placement    2 of 2 items passed, 11 s
    PASS  exceptions   3 of 3 items passed, 218 s
    PASS  constrained  19 of 19 items passed, 219 s
    PASS  sdc          20 of 20 items passed, 219 s
    figures: timed_endpoints=46196 exceptions=2 excepted_endpoints=0

Early sign-off of the placed top (C3)::

    PASS  placement    2 of 2 items passed, 22 s
    PASS  exceptions   3 of 3 items passed, 167 s
    PASS  sdc          20 of 20 items passed, 173 s
    PASS  constrained  12 of 12 items passed, 174 s
    figures: exceptions=8 excepted_endpoints=374 max_delays_ns=5.943

Testbench and mutants of the tile (C3)::

    PASS  design       14 of 14 items passed, 17 s
    PASS  bench        15 of 15 items passed, 123 s
    PASS  mutants      2 of 2 items passed, 228 s

Testbench and mutants of the top (C3, then C4 without the pending row)::

    PASS  bench        15 of 15 items passed, 115 s
    FAIL  mutants      2 of 3 items passed, 790 s
            fail pending/*: nothing fails under the pending row rhea_rast:mutants: remove the row
    ...
    PASS  bench        15 of 15 items passed, 102 s
    PASS  mutants      2 of 2 items passed, 856 s
    figures: bench_workload_from_ns=309 bench_workload_to_ns=3138 bench_blocks_per_kcycle=1502 bench_lanes=32 bench_latency_cycles=38

Not run in any of them: the whole sign-off of either level, which needs the
routed layouts.

First full pass
---------------

A first clean clone of commit ``6278512``, with the steps side by side, failed
at the top's floorplan::

    [ERROR ORD-0001] /tmp/ci_clone/build/rast_tile/layout/rast_tile.lef does not exist.

The top's synthesis had picked the tile's view when make started, before the
tile was placed, and nothing made the top wait for it. The Makefile now
chooses the view when the recipe runs, after an order-only wait on the tile's
placement (commit ``3035ed7``). The tile's steps and the function lane passed
in that run.

A second clean clone of commit ``3035ed7`` ran ``.ci/run`` with an empty HOME while
the top's whole sign-off run and the top's scan shift simulation loaded the
machine (load average 24 to 27 on 15 cores). It passed in under 31 minutes,
with the steps running side by side, and the equivalence check of the placed
tile against the RTL passed with ``scan_en`` held at 0. The sign-off command's
lines for the tile and then the top::

    PASS  coverage     3 of 3 items passed, 301 s
    PASS  mutants      2 of 2 items passed, 729 s
    PASS  coverage     3 of 3 items passed, 468 s
    PASS  mutants      2 of 2 items passed, 1224 s
    check: passed

Its time on an unloaded machine was not measured.
