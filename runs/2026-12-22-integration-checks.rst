Integration checks on a clean checkout
======================================

``.ci/run`` was run on a fresh clone of commit 6ccc545, beside a copy of the
locked limits, with an empty home folder and 8 cores. All 14 steps passed in
about 15 minutes: the sign-off command's function checks at both levels,
coverage and mutants at the top, the four-state run and its failing case, the
flow at full size through placement, the early checks of both placed levels,
the target check and its failing case, the placed timing check and its failing
case, and the equivalence of both placed netlists with the RTL.

.. list-table:: Steps and times
   :header-rows: 1
   :widths: 40 15 45

   * - Step
     - Time (s)
     - Result
   * - function checks, partition and top
     - 30 each
     - bench 16 of 16 runs at each level
   * - coverage and mutants, top
     - 375
     - 99.1% of lines, 98.2% of branches; 28 of 30 and 15 of 20 mutants caught
   * - flow, both levels
     - 55
     - placed, setup slack +0.52 ns (partition) and +0.64 ns (top)
   * - early checks
     - 31 and 19
     - sdc, constrained and exceptions pass at both levels
   * - equivalence
     - 142
     - both placed netlists proved equal to the RTL with scan held off

Lines from the sign-off reports::

    PASS  bench        16 of 16 items passed, 30 s
    figures: bench_update_cycles=16 bench_bist_cycles=5653
    PASS  coverage     3 of 3 items passed, 39 s
    PASS  mutants      2 of 2 items passed, 373 s
    PASS  constrained  26 of 26 items passed, 29 s       (kpt_part, early)
    PASS  sdc          30 of 30 items passed, 19 s       (kpt_top, early)

The surviving mutants are bit 23 of the period count (no short run reaches
it), one bit of the histogram's staged bin, and three details of the lane
core's program and detector that the generated cases do not reach. Not run:
clock trees, routing, GDS, the whole sign-off run, flat timing, IR drop and
the scan shift simulation.
