First sign-off run of the rebuilt lane
======================================

Flow run R59 is ``make signoff`` from a clean checkout of commit 791e2f2, the
first cut of the lane rebuilt for area at ``LANES = 1`` in release 1.1's
outlines, at 8 threads. Its layouts are those of flow run R58, which had the
same RTL and flow. The run was made to see the gate-level, mutation and
sign-off results of the new RTL before the outline was derived again.

Results
-------

.. list-table:: Sign-off command, R59
   :header-rows: 1
   :widths: 16 14 70

   * - Level
     - Checks passed
     - Failed
   * - ``kpt_part``
     - 28
     - ``mutants`` (25 of 30 caught, 83.3% against 85%), ``record``
   * - ``kpt_top``
     - 28
     - ``gatesim`` (8 of 24 runs), ``levels`` (the partition's report),
       ``record``

``record`` compares every main figure with ``runs/signoff.csv``, which holds
release 1.1's figures, so it fails on any new design and is renewed by the
next recorded run. All 13 of the project's own checks passed: flat timing
(setup +0.347 ns, hold +0.087 ns, latest sample input at 3.467 ns against
3.5), the functional SRAM paths (worst +1.354 ns on the 64x64, 0 misses), the
scan shift of all 16 chains, the four-state run, the count wrap, the targets
of both levels, the BIST map, the views and the scan list. The partition's
power in the workload run is 16.0 mW (release 1.1: 42.8 mW), and the BIST run
takes 5,653 cycles.

Gate-level runs from a random start state
-----------------------------------------

The top's gate-level runs failed on both netlists, synthesized and routed, for
the workload, timesync, burst and gains cases from start states 1 and 3, and
passed from the all-ones state and from state 2::

    BENCH FAIL read 4 of case workload: read 00000002 from 0800, expected 00000001
    BENCH FAIL read 63 of case timesync: read 00010000 from 4601, expected 00000000

Both reads are bin 0 of a spectrum (the summed spectrum and channel 3 of
partition 3's lane), so records of energy 0 had been counted that the model
does not make. The RTL from the simulator's random start state showed the
same, and also an event out of order at cycle 368, a pile-up record of
channel 25 with period 0. The waveform showed the detector's valid bits and
ages of channels that were never enabled at 1 after reset, so their records
aged and left four periods later.

The rebuilt detector clocks each channel's record registers through a clock
gate that opens only when a step of that channel acts, and the gate stays
closed while the reset is low. A flop's asynchronous reset acts in simulation
only on a falling edge of the reset. The partition's reset is the output of a
reset stage at the top, so from a random start state it can be low from time
zero with no edge, and the gated valid bits keep their start value until
their gate first opens. Release 1.1's detector ran on the free clock, which
applied the reset at the first clock edge. The hardware's reset is a level,
so the silicon clears these flops either way.

Commit 09bc35e clocks the two valid bits of each channel on the free clock
and keeps the ages, fractions and amplitudes behind the gates, since they are
read only while a valid bit is set. Afterwards the workload, timesync,
burst, gains, bist, bist_traffic, resets and hostwrite runs passed on the RTL
from random start states 1 to 3, as did the lane testbench (836 runs) and
the sign-off command's design and bench checks at both levels. The
gate-level runs are repeated by the next whole sign-off run.

Mutants
-------

The partition's mutation check caught 25 of 30 mutants over all modules and
passed in control logic. The survivors were a bit of the step constant
``alpha^2 Ps`` in the restart sum (set only for step exponents above 24,
which no case used), the innovation's negative saturation, the reset of the
configuration acknowledge, the read enable of a memory wrapper during a
write, and the ``fresh`` flag after a flush. Commit 7476dd4 then gave every
channel of the workload, timesync and gains cases its own coefficients over
the legal range (step exponents up to 28 at both pole shifts), starts far
above and below the samples that saturate the innovation on both sides, and
disable and enable sequences as fast as the interface allows in hostwrite.
With the same RTL the check then caught 27 of 30 (90%) and 17 of 20 in
control logic. The three survivors left cannot be reached through the ports,
as the integration notes explain: the acknowledge is cleared before the
configuration master can take it, the memory model returns the written word
when the read enable is also high on a write, and a flushed channel always
starts once more while disabled, which sets ``fresh`` again.
