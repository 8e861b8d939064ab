Whole sign-off of the routed levels (R17)
=========================================

``SIGNOFF_RECORD=1 make signoff`` ran on the layout of flow run R17 (commit
efc91f8, both levels built from a clean folder at 8 threads), with the
testbench of commit 32e860c, 12 jobs for the sign-off command. It ran the
whole sign-off command at the partition and then at the top, in func, shift
and bist at the slow, typical and fast corners, and wrote the figures of each
level to ``runs/signoff.csv``. The pending list then held only the rows that
predate these runs (``bench_count_wrap``, ``lanes_built``, ``flat_timing``), so
every miss below counts as a failure in the verdicts. Its rows for these misses
were written after the runs and are in ``signoff/pending``.

Partition
---------

.. code-block:: text

   FAIL  clocks       12 of 15 items passed, 270 s
           fail slew/func/typ_1p20V_25C: 239.07 ps (at most 150), g_lane[0].u_lane.u_spectrum.bm_q[9]$_SDFF_PP1_/CLK; 2 of 5596 pins over
   figures: ... setup_slack_ns=0.87836 hold_slack_ns=0.096717 timed_endpoints=50745
   SIGNOFF FAIL kpt_part (not signed off): 28 passed; failed: clocks

Every other check passed: lock, design, bench (12 runs), coverage (98.8% of
lines, 97.7% of branches at this level), mutants (28 of 30, 17 of 20),
gate-level runs of the synthesized and routed netlists from random and
all-ones starts, equivalence, rtl, structure, crossings, placement, grid,
macros, routing, antenna, parasitics, corners, electrical, slack, exceptions,
constrained, sdc, power (43.2 mW), ir, lvs and drc. The clock slew miss is two
register clock pins behind one leaf of the tree at the typical corner, which
the flow's repairs do not touch.

Top
---

The top's run took 41 minutes, most of it in the kit's extra DRC rules on one
core.

.. code-block:: text

   FAIL  electrical   27 of 28 items passed, 74 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between: raw_in[27], raw_in[43], raw_in[49], raw_in[50]
   FAIL  crossings    8 of 10 items passed, 80 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_bridge.u_ctrl_half.reg_rdata[13] (ctrl_clk) to scan_out[15] (clk).
   PASS  drc          3 of 3 items passed, 2455 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail kpt_part: build/signoff/kpt_part/report.json says FAIL
   figures: ... power_mw=206.47 period_ns=8 setup_slack_ns=0.57278 hold_slack_ns=0.024498 timed_endpoints=38188
   SIGNOFF FAIL kpt_top (not signed off): 27 passed; failed: crossings, electrical, levels

Slack passed in every mode and corner (setup +0.573 ns, hold +0.024 ns), and
so did clocks, sdc, constrained, exceptions, ir, power, lvs, drc, routing,
antenna, grid, placement, macros, parasitics, corners, bench, gatesim,
coverage, mutants (two survivors that no run can reach: bit 23 of the period
count, and a kill of ``pr_valid`` one cycle early), equiv, rtl and structure.
The repair at placement took out four of the ``raw_in`` port buffers, and the
chain stitch ended chain 15 on a flop of the ctrl_clk domain. The levels check
fails because the partition's run says FAIL.

Own checks
----------

``make signoff`` then ran the project's own checks on the same layouts.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, func, shift and bist at every corner
     - setup +0.409 ns, hold +0.044 ns; partition budgets broken at the
       sample inputs (5.593 ns against 3.5 ns) and the scan inputs in func
       (5.407 ns against 4.0 ns), listed as ``flat_timing``
   * - Functional SRAM paths, flat, func
     - all 11 memories; inputs +4.383 ns setup and +0.097 ns hold, read data
       +1.478 ns setup and +1.300 ns hold
   * - Scan shift, routed netlists
     - 3 chains of 1865 to 1866 in the partition and all 16 at the top shift
       0101, 0011 and both flushes with no mismatch
   * - Four-state run
     - no control output unknown after reset
   * - Targets on the routed layouts
     - utilization 56.7% (partition, listed) and 61.6% (top), channels
       29.76 um, chains within 10%
   * - BIST result map
     - 5,653 cycles, all 11 memories pass; the fault run fails each at its
       injected address

Flat timing and the SRAM paths were run beside the top's DRC on the sign-off
outputs of both levels, and again by ``make signoff`` after it, with the same
figures. ``make signoff`` ended with

.. code-block:: text

   failed steps: signoff-kpt_part signoff-kpt_top targets-kpt_part
   8 passed, 1 pending, 3 failed

The partition's utilization row was not yet in the pending list of that run.

Not run or not judged
---------------------

The partition's port buffers at the top, a chain order that keeps ctrl_clk
flops off the chain ends and a repair of the routed clock leaves were not
tried on this layout. No whole run has been made with the pending rows in
place, so no verdict of OPEN is recorded yet.
