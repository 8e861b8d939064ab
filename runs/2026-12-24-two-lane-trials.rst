Two-lane trial syntheses
========================

The plan of the chapter Two lanes a partition was costed by trial syntheses
of the partition at ``LANES = 2`` with the partition's synthesis settings,
the sub-blocks kept apart and the memory macros left out. Each trial is the
RTL of the commit named, with ``LANES`` set by the synthesis parameter, and
its area is the synthesis total less the four macros (287,339.3 um2). Kept
boundaries stop a few optimizations across modules, and the area of one RTL
moved by up to about 1,500 um2 from one such synthesis to another, most of it
in the lane core.

The first of these syntheses showed that the area by sub-block counted a
module once where synthesis shares it between identical instances, so that a
whole 256x64 wrapper of 143 flops went missing at two lanes. The record now
weights each module by its instances (commit c6b91a3). The figures of release
2.0 were not affected, since none of its modules was shared.

Units kept once a partition
---------------------------

.. list-table:: Two-lane partition without memories
   :header-rows: 1
   :widths: 40 14 14 12 20

   * - RTL
     - Commit
     - um2
     - Flops
     - 8 ns by the estimate
   * - Release 2.0
     - 6a94c17
     - 634,966
     - 6,016
     - met by 0.06 ns
   * - One batch sorter, 24-bit lane record
     - c5b54bd
     - 594,886
     - 5,500
     - met by 0.11 ns
   * - One March C- generator
     - ead2696
     - 584,750
     - 5,347
     - met by 0.01 ns
   * - One histogram, one lane window decoder
     - 77b1401
     - 554,570
     - 4,899
     - met by 0.13 ns
   * - Lint fixes of the above
     - 9661eef
     - 551,884
     - 4,898
     - met by 0.05 ns

.. list-table:: Units replaced and their successors at 9661eef
   :header-rows: 1
   :widths: 40 20 20 20

   * - Module
     - Release 2.0, um2 / flops
     - 9661eef, um2 / flops
     - Saving, um2
   * - Lane sorters (2) and merge
     - 66,474 / 886
     - 30,146 / 444
     - 36,328
   * - BIST engines (4), generator
     - 23,262 / 288
     - 11,850 / 135
     - 11,412
   * - Histograms (2), histogram
     - 25,999 / 320
     - 5,355 / 41
     - 20,644
   * - Lane windows (2) and configuration decoder
     - 25,959 / 318
     - 14,831 / 148
     - 11,128

The lane core's flops fell by 73 with its 24-bit record. The sorter saves
more than the plan's 25,000 um2 because its entries are indexed by lane and
channel, so a record is stored where it arrives and no insertion multiplexer
is needed. About 250 of the 279 flops that the histogram saves come from
reading bin, channel and host fields from registers that already hold them.

At one lane the same RTL gives 298,689 um2 against 322,128 um2 (8 ns met by
0.02 ns).

Lane core
---------

Each measure below was applied on top of the ones before it and synthesized
at one lane, the lane core kept as a module (release 2.0's core is 168,630
um2 with 1,175 flops, 8 ns met by 0.06 ns).

.. list-table:: Lane core by measure
   :header-rows: 1
   :widths: 44 11 12 15 18

   * - Measure
     - Commit
     - Core um2
     - Flops, latches
     - 8 ns, lane bench
   * - Step constants from a table
     - fe3db7b
     - 161,036
     - 1,175, 0
     - 0.06 ns, 836 of 836
   * - Restart in the second-phase reductions
     - a9b1b76
     - 147,147
     - 1,175, 0
     - 0.08 ns, not run
   * - Latches for ``R`` and the gains
     - d58cba8
     - 145,532
     - 1,094, 80
     - 0.16 ns, not run
   * - Innovation on the total adder
     - f1408a1
     - 142,171
     - 1,094, 80
     - 0.04 ns, not run
   * - One correction adder
     - cddd981
     - 141,093
     - 1,094, 80
     - 0.04 ns, 836 of 836
   * - Noise work on the scaler's adder
     - 702472d
     - 140,743
     - 1,094, 80
     - 0.16 ns, 836 of 836
   * - ``S + tPs`` into the normalizer
     - 11203ce
     - 140,096
     - 1,063, 80
     - 0.19 ns, not run
   * - One mantissa register
     - 0dc6833
     - 139,248
     - 1,048, 80
     - 0.16 ns, 836 of 836
   * - One-hot step register
     - be42196
     - 137,786
     - 1,005, 80
     - 0.17 ns, 836 of 836

Commits marked "not run" were not run through the lane testbench on their
own. Each of their measures passed it alone, applied to release 2.0's core,
and the commits after them passed it. Measures that were costed and not kept
are listed in the chapter Two lanes a partition.

Both together
-------------

The two lines of work were merged (commit ed745c9) and synthesized at both
lane counts.

.. list-table:: Partition without memories, units shared and core restructured
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Lanes
     - um2
     - Flops
     - Latches
     - 8 ns by the estimate
   * - 1
     - 268,330
     - 2,621
     - 80
     - met by 0.12 ns
   * - 2
     - 499,443
     - 4,559
     - 160
     - missed by 0.24 ns

In the record by sub-block the estimate's latest path runs inside the first
multiplier of the lane module, from its operand register ``b_q`` to bit 29 of
its product::

    Note: [FLOW-040] 34321 cells, 4719 of them registers, area 786782.6;
    the clock of 8.00 ns is missed by 0.24 ns

Both lanes are one module netlist in that synthesis, so the path is the same
in both. The multiplier's RTL is that of release 2.0. The flat synthesis of
the same RTL, which the flow places (``make synth-kpt_part`` with
``kpt_part_PARAMETERS=LANES=2``), meets 8 ns with its latest path elsewhere::

    Note: [FLOW-040] 33299 cells, 4718 of them registers, area 777946.5;
    the clock of 8.00 ns is met with 0.14 ns to spare

.. list-table:: Flat synthesis, partition without memories
   :header-rows: 1
   :widths: 34 22 22 22

   * - RTL
     - um2
     - Registers
     - 8 ns by the estimate
   * - Release 2.0, one lane
     - 319,693
     - 3,097
     - met by 0.05 ns
   * - Release 2.0, two lanes
     - 628,177
     - 6,016
     - met by 0.02 ns
   * - Merged, one lane
     - 266,049
     - 2,701
     - met by 0.10 ns
   * - Merged, two lanes
     - 490,607
     - 4,718
     - met by 0.14 ns

The record by sub-block lies 1.1% above the flat synthesis for release 2.0 at
two lanes and 1.8% above it for the merged RTL. The flat figure is the one
that the chapter Two lanes a partition predicts.

The merged RTL passed the lane testbench (836 runs), the sign-off command's
design and bench checks at ``kpt_part`` (15 of 15 runs) and ``kpt_top`` (16 of
16), the four-state run and the count wrap run, all at one lane.

Equivalence of the lane core's steps
------------------------------------

Each commit of the lane core's restructure was checked by the equivalence
checker against the RTL of the commit before, with the core alone synthesized
at the slow corner, from reset, the scan enable held low, registers matched
freely and a budget of up to 1,200 s. The chain is not proved.

.. list-table:: Lane core, step by step
   :header-rows: 1
   :widths: 30 35 15 20

   * - Reference RTL, netlist
     - Measure
     - Verdict
     - Time
   * - 6a94c17, fe3db7b
     - Step constant table
     - equal
     - 6 s
   * - fe3db7b, a9b1b76
     - Restart in the reductions
     - not equal
     - 38 s
   * - a9b1b76, d58cba8
     - Latches
     - not equal
     - 31 s
   * - d58cba8, f1408a1
     - Innovation on the total adder
     - undecided
     - 1,201 s
   * - f1408a1, cddd981
     - One correction adder
     - undecided
     - 873 s
   * - cddd981, 702472d
     - Noise work on the scaler's adder
     - undecided
     - 800 s
   * - 702472d, 11203ce
     - ``S + tPs`` into the normalizer
     - not equal
     - 54 s
   * - 11203ce, 0dc6833
     - One mantissa register
     - not equal
     - 52 s
   * - 0dc6833, be42196
     - One-hot step register
     - undecided
     - 838 s
   * - be42196, 95f51d3
     - Latch controls renamed
     - equal (identical netlists)
     - 6 s

Each "not equal" names a difference on the state memory's write data
(``mem_wdata``) some 14 to 30 cycles after reset, marks its witness as
incomplete, and, in the trace of the fifth, shows writes that a run from reset
does not make. The checker takes ``phase`` as a free input, while the
partition counts it from reset. Each trace's inputs were replayed in
simulation into both RTL versions (and for the fifth into the new netlist),
and no output differed. The release's core against the final core is also
"not equal" (28 s), with a phase counter in a wrapper as well, and those
traces did not reproduce either. These are failed proofs whose cause was not
found, not differences shown. The final core rests on the lane testbench,
the locked testbench at one and two lanes and the routed netlist's
equivalence with the RTL in continuous integration, which passed.

The locked testbench at two lanes
---------------------------------

At commit 29f188c the case generator writes a case set for two lanes (commit
e7700d7), and fails unless the model shows both lanes releasing in one slot,
a later lane's record sorted ahead of an earlier lane's, equal fractions in
two lanes and one bin counted by both lanes in one period (commit 5e80d96).
At one lane it writes the committed cases byte for byte. In a copy of 29f188c
with ``LANES = 2`` and the cases generated there, the sign-off command's
design and bench checks gave:

.. list-table:: Locked testbench at two lanes, commit 29f188c
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Runs passed
     - Failing run
   * - ``kpt_top``
     - 15 of 16
     - gains
   * - ``kpt_part``
     - 14 of 15
     - gains

::

    fail run/test=gains: BENCH FAIL watchdog at 8010000000 in test gains,
    after: case gains: 229 events compared, 86 reads, 19200 samples,
    14059 register accesses

Every event of the case was compared before the watchdog of the locked
testbench ended the run during its final spectrum reads, whose number doubles
with the lanes. On the RTL of release 2.0 the same run ends the same way (a
30 ms watchdog let it pass in a copy of the testbench, not committed), and
its run resets with seed 1 also failed there, on ``sample_ready`` seen high
in the time step in which ``rst_n`` falls. On the merged RTL that run passes.

In the same copy the BIST result map check (``scripts/bist_map.sh``) ran the
clean and the fault run: all 19 macros pass in 5,653 cycles, and each of the
19 injected faults is reported. The check then fails, because the map of the
interface chapter is the one-lane map, which lists no lane 1 registers. At
one lane ``make bist-map`` passes on commit 29f188c.

The merged RTL at one lane in release 2.0's outline
-----------------------------------------------------

Flow run R74 (``make flow route`` at 8 threads, at commit 92f451a, the RTL of
the merge) placed and routed the merged RTL at one lane in release 2.0's
outline. Both levels routed with no router violation.

.. list-table:: Release 2.0 and the merged RTL at one lane
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R71, release 2.0
     - R74, merged RTL
   * - Partition utilization after placement
     - 61.07%
     - 51.01%
   * - Partition routed setup and hold
     - +0.732 ns, +0.078 ns
     - 0.000 ns, +0.081 ns
   * - Partition overflow entering detailed routing
     - 6 tracks on 6 edges
     - 72 tracks on 66 edges
   * - Top utilization after placement
     - 61.62%
     - 61.48%
   * - Top routed setup and hold
     - +1.442 ns, +0.074 ns
     - +1.305 ns, +0.069 ns

The partition's outline now holds 17% less logic, so its utilization lies
below the accepted range (listed in the pending list). The partition's worst
setup endpoints are the latches of ``R`` as read, whose data arrive while
they are open and which the timer reports at a slack of 0 with the time
borrowed, so the routed figure no longer shows the flops' own margin. The
global router's overflow rose although the logic shrank::

    [INFO GRT-9010] 66 gcell edges exceed the adjusted capacity by 72 tracks;
    all have free tracks.
    [INFO GRT-9011] Tightest area (216.0, 648.0) (244.8, 676.8) um: 108% of
    what detailed routing can fill; 1.5% of the die is above 100%.

On R74's netlists the sign-off command's gate-level check passed (24 of 24
runs, on the synthesized and the routed netlist from random and all-ones
start states), and its structure check passed with the 80 latches listed by
name. Its slack, electrical and clock checks of the routed partition passed
in func, shift and bist at the three corners: hold +0.063 ns (fast corner),
setup 0.000 ns, which is the latches' borrowing, so the sign-off figure no
longer shows the flops' own setup margin. The cause of the overflow was not found in this run. The shared adders gather many operands
into few cells, and the tightest gcells lie in the lane logic. The two-lane
floorplan is to be derived from the nets of each interface, and its first
placement judges the overflow again.

What was not run
----------------

No trial was placed. The two-lane figures are single syntheses. The locked
testbench was not run at two lanes on these trials, because the case
generator of release 2.0 writes no valid case set for eight channels a
partition. The sorter's drain was simulated outside the repository for the
plan's review, with four sorters, their record ports and the top's merge: at
two lanes the last batch left 53 cycles after its close against the 67
available, and at three lanes the two-buffer sorter overran.
