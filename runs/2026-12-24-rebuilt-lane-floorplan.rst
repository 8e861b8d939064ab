Floorplan of the rebuilt lane
=============================

Release 1.1's outline was solved for release 1.0's lane, and the rebuilt lane
filled 40% of its partition (flow runs R58 and R59). The floorplan chapter was
derived again for one rebuilt lane. The plan of the rebuilt lane had found
that the top band as placed sets the die once the partition shrinks, because
the event buffer pair stood west of the centre line and is 1576.96 um wide
with its halos, which needs a die at least 3249.7 um wide (run record Lane
synthesis by sub-block, section Estimate and first synthesis).

Band arranged again
-------------------

The pair now stands at the band's west end and the summed spectrum at its
east end as before. The raw bus's second stage and the north ports stand in
the gap east of the pair (``flow/kpt_top/macros.tcl``, ``raw_stages.tcl`` and
``pins.tcl`` find the pair by query). The die's width then follows from the
partitions again.

Flow run R60 took the outline solved from R58's routed cell areas (partition
748.80 x 1156.68 um, die 3124.80 x 1557.36 um) with the first cut's RTL at 4
threads. It routed with no router violation, setup +0.549 ns and +1.291 ns and
hold +0.065 ns at both levels, and entered detailed routing with 11 and 40
tracks of overflow (R57: 1 and 139). The top's overflow fell because the
band has 46 um more of full-width rows below the memories. Placement filled
59.88% of the partition and 59.26% of the band, below the band's accepted
range of 61% to 65%.

Outline from placed cell area
-----------------------------

The review of the floorplan chapter (finding FP-1) showed that no band height
meets the utilization target both after placement, where the target check
measures it, and after routing, because the top's cells grow 7% after
placement and the partition's 3%. The outlines are therefore solved from
placed cell area. The partitions also moved to four rows of south strip
(FP-7), and the memories' outer halos were taken out of the area they keep,
since they lie outside the core (FP-6).

.. list-table:: Outlines and placement
   :header-rows: 1
   :widths: 12 24 20 22 22

   * - Run
     - RTL and outline
     - Die
     - Partition placed
     - Band placed
   * - R60
     - first cut, from R58 routed
     - 3124.80 x 1557.36 um
     - 59.88%
     - 59.26%
   * - R61
     - first cut, from R60 placed
     - 3071.04 x 1538.46 um
     - 62.18%
     - 63.03%
   * - R62
     - frozen, R61's outline
     - 3071.04 x 1538.46 um
     - 57.41%
     - 62.71%
   * - R63
     - frozen, from R62 placed
     - 3001.92 x 1504.44 um
     - 61.79%
     - 63.11%

R62 is the frozen RTL, 27,000 um2 smaller in synthesis after the second round of
recovery, in R61's outline, and R63 is the outline solved from it, which is
the floorplan chapter's. R62 and R63 ran at 8 threads, as the sign-off run
does.

.. list-table:: Routed, flow's own report
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Run
     - Partition setup, hold (ns)
     - Top setup, hold (ns)
     - Overflow into detailed routing
     - Router violations
   * - R60
     - +0.549, +0.065
     - +1.291, +0.065
     - 11, 40
     - 0, 0
   * - R61
     - +0.715, +0.077
     - +1.352, +0.072
     - 8, 38
     - 0, 0
   * - R62
     - +0.677, +0.053
     - +0.757, +0.082
     - 4, 43
     - 0, 0
   * - R63
     - +0.654, +0.077
     - +1.125, +0.104
     - 5, 41
     - 0, 0

The remaining overflow lies in the middle of the lane logic in the
partition, one track an edge, and in the band's rows under the 512x64 row at
the top.

Whole sign-off of the frozen RTL
--------------------------------

Flow run R64 is ``SIGNOFF_RECORD=1 make signoff`` from a clean checkout of
commit 09b55de, with the layouts of R63 (same figures at the same thread
count). The sign-off command passed at both levels and ``runs/signoff.csv``
holds its figures::

    SIGNOFF PASS kpt_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS kpt_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Sign-off figures, R64 against R57 (release 1.1)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R64
     - R57
   * - Partition setup, hold (ns)
     - +0.584, +0.083
     - +1.022, +0.083
   * - Top setup, hold (ns)
     - +1.037, +0.112
     - +1.070, +0.138
   * - Partition, die (um2)
     - 792,588, 4,516,209
     - 1,239,671, 6,417,511
   * - Power, partition and top (mW)
     - 14.7, 91.9
     - 42.8, 205.5
   * - IR drop, partition and top (worst rail)
     - 0.093%, 0.515%
     - 0.101%, 0.581%
   * - Mutants caught, partition and top
     - 28 of 30, 28 of 30
     - 29 of 30, 29 of 30

Of the project's 15 checks 13 passed: flat timing (setup +0.584 ns, hold
+0.083 ns, latest sample input 3.434 ns against 3.5), the SRAM paths (worst
read +1.493 ns), the scan shift of all 16 chains, the four-state and count
wrap runs, the BIST map (5,653 cycles), the views and the scan list. The
target check on the routed layouts missed utilization at both levels::

    MISS utilization: 63.49% of the free core area, target 62% (from 59% to 63% accepted)
    MISS utilization: 67.05% of the free core area, target 64% (from 61% to 65% accepted)

These are the figures after routing of the outlines solved for the targets
after placement, as FP-1 foresaw, and they stand in ``signoff/pending`` as
``routed_targets``. No run was made with the band sized between the two
stages, since one row of band changes its free area by 1.7% and its
utilization by about one point.
