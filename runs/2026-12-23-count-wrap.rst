Count wrap and the mutant survivors
===================================

The testbench's timesync run gained the wrap case at commit 8ddeb13, and
commit e1b1943 holds the same testbench with the notes. The runs below were
made at those commits on the RTL, which is unchanged since its freeze.

.. list-table:: Runs
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - Sign-off lock, design and bench, both levels
     - pass, 12 runs at each level; timesync says that the wrap is skipped
   * - Sign-off coverage and mutants, top
     - 99.13% of lines, 98.37% of branches; 29 of 30 and 19 of 20 mutants
       caught
   * - ``scripts/count_wrap.sh``
     - pass: 79 events, 7 ``TIME_LO`` and ``TIME_HI`` pairs, 3 of them
       after the wrap
   * - The same on ``top_count_bit23_stuck.patch``
     - fails, 8 failures
   * - The same on ``partition_count_saturates.patch``
     - fails, 10 failures
   * - ``scripts/four_state.sh``, and with ``+no_reset``
     - pass, and fails as it must
   * - All twelve runs in the simulator
     - pass

The design keeps the record order and the timestamps across the wrap. With bit
23 of the top's count stuck at 0 the first pair after the preset already
differs::

    BENCH FAIL TIME_HI, TIME_LO 0000000f ff7ffffb, expected the count of period 22 to 24 (ffffffffa to ffffffffc)

and with a partition count that stops at all ones the first record after the
wrap does::

    BENCH FAIL event 46 of case wrap: got 080b10ffffc00006 (... period 68719214592 fraction 6), expected 080b100000000006 (... period 0 fraction 6)

The two survivors of the mutant check are these. Survivor 6, bit 23 of the
top's count stuck at 0, is the first fault above. The mutant check runs the
sign-off bench on a flattened design, where the preset has nothing to force,
so no run of that check can reach it. Survivor 101 turns the exception of the
first stage's kill from cycle 1 to cycle 0. It changes what is seen only when
a kill of the first stage's channel comes in cycle 0 while that stage holds an
update. A probe bound into the lane core, not kept, counted such kills over
all twelve runs: none, against 36 kills per lane in burst, 4 to 6 in
hostwrite and the flush of each BIST run. A disable kills in cycle 8, and the
flush after BIST follows a hold in which no update starts, so no input
sequence reaches that case.

The design review claimed that the lane spectrum clear is seen by workload,
gains and bist_traffic. On a copy of the RTL whose clear writes nothing,
workload and gains fail (48 and 1,216 failures, the first in each a lane
spectrum read of a power-up word where the model's count was expected) and bist_traffic passes, because March C-
leaves every word at 0. The review's entry was corrected.

The resets, hostwrite and timesync runs also passed on the RTL from random
start states (simulator seeds 3 and 7) and from all ones. Not run: the
netlist runs, the flow and the scan shift simulation, since this check had no
netlists.
