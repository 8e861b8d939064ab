Lane synthesis by sub-block
===========================

The lane rebuilt for area was synthesized by sub-block with ``make
synth-record``, which runs the partition's synthesis (its constraints, the
slow corner, registers kept by name and polarity) with the lane's units and
the partition's own units kept apart, and prints cells, flops and area by
module. The same settings were applied to the RTL of release 1.1 (tag v1.1)
and of the rebuilt lane's first cut (commit 791e2f2) in a scratch folder, and
``make synth-record`` itself to commit 09b55de, the RTL as frozen. The figures
leave out the two memory macros (143,670 um2). Kept boundaries stop a few
optimizations across modules, so the totals lie within 1% of the flat
synthesis of the flow.

.. list-table:: Lane by sub-block, synthesized
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Module
     - Release 1.1 flops
     - Release 1.1 um2
     - First cut flops
     - First cut um2
     - Frozen flops
     - Frozen um2
   * - Lane core
     - 2,988
     - 312,689
     - 1,175
     - 199,533
     - 1,175
     - 168,630
   * - Multipliers
     - 426
     - 64,078
     - 130
     - 26,538
     - 130
     - 26,783
   * - Detector
     - 604
     - 46,621
     - 192
     - 16,303
     - 192
     - 16,305
   * - Sorter
     - 277
     - 20,998
     - 277
     - 20,764
     - 277
     - 20,744
   * - Memory wrappers
     - 404
     - 20,051
     - 282
     - 14,054
     - 282
     - 14,082
   * - Histogram
     - 160
     - 13,159
     - 160
     - 13,101
     - 160
     - 13,031
   * - BIST engines
     - 144
     - 11,777
     - 144
     - 11,681
     - 144
     - 11,603
   * - Lane window and seed table
     - 88
     - 8,394
     - 88
     - 8,092
     - 88
     - 8,255
   * - Lane
     - 5,091
     - 497,767
     - 2,448
     - 310,066
     - 2,448
     - 279,433
   * - Partition outside the lane
     - 505
     - 35,658
     - 649
     - 42,762
     - 649
     - 42,695

The partition outside the lane grew by 7,100 um2 from release 1.1, most of
it the stamp history (144 flops). The lane came down by 44% and its flops by
52%. The synthesis estimate meets 8 ns at the slow corner by 0.06 ns at the
frozen RTL, on a path from ``term_bb`` through the covariance restart sum.

Estimate and first synthesis
----------------------------

The plan put the rebuilt lane at about 248,800 um2 and 2,511 flops, against
about 496,500 um2 and 5,091 flops for release 1.0's lane synthesized the same
way, with a range of 227,900 to 269,700 um2 (20% on the new logic, 5% on the
flops). Its figures came from trial syntheses of release 1.0's lane and
partition and of each new unit alone, none of them a flow run. The trial of a
single-stage 16x16 multiplier met 6.5 ns at the slow corner (12,776 um2,
against 12,444 um2 at 8 ns), and the trials of release 1.0's partition put
its logic outside the lanes at 35,500, 71,600 and 92,150 um2 for one, two and
three lanes, to which the stamp history adds 7,400 um2.

Two lanes fit a 2:1 die of 7 mm2 only at 221,500 to 228,000 um2 a lane, with
the routed area taken as 1.21 or 1.24 times the synthesized area, so the
two-lane partition had to stay at or below 522,000 um2 synthesized. The plan
also asked for about 2,511 flops a lane, positive slack at 8 ns and a placed
and globally routed two-lane partition with no more overflow than flow run
R43 (2 tracks) before ``LANES`` became 2. Solved at the estimate, the die came
to 4.35, 7.34 and 10.17 mm2 for one, two and three lanes (partitions of
291,700, 576,600 and 846,000 um2 synthesized). With one lane the event buffer
pair as then placed held the die to at least 3249.7 x 1624.8 um (5.28 mm2).

.. list-table:: First cut with the partition's synthesis settings, against the estimate
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - Estimate
     - First cut
     - Release 1.0
   * - Lane core with detector and multipliers, um2
     - 181,700
     - 242,703
     - 423,600
   * - Lane core with detector and multipliers, flops
     - 1,560
     - 1,501
     - 4,018
   * - Lane flops
     - 2,511
     - 2,448
     - 5,091
   * - Partition without memories, um2
     - 291,700
     - 351,760
     - 529,400

The first cut met 8 ns by the synthesis estimate with 0.07 ns to spare, on a
path from the control register through the covariance reduction into
``Pss``. Its lane core held 2,491 ``a22oi`` cells against 6,182 in release
1.0's lane, where most of them were hold and operand multiplexers. At
351,760 um2 for one lane a two-lane partition would exceed 522,000 um2, so
``LANES`` stayed 1.

Rounds of recovery
------------------

The first cut (commits up to 7e52d61) follows the plan that the design
review examined (section Review of the rebuilt lane plan): a 28-cycle program
with two updates in flight, two single-stage multipliers in place of four,
clock gates in place of hold multiplexers and the detector's ages in place of
period numbers. It left the lane 36% over
the figure for two lanes. A cone attribution of the lane core's netlist (each
gate's area shared among the register groups that it reaches) showed where
the core's 137,117 um2 of logic went: the three scaled terms ``cn_a``,
``cn_s`` and ``cn_b`` took 25,800 um2, each with its own adder and its own
two-way shift and saturation, although the program loads them in steps 12,
13 and 14, and the other terms loaded in distinct steps also had one adder
each.

The second round (commits c1bc66a to d205457) shares the operators that the
program uses in different steps, with the selects taken from the control
register decoded a cycle ahead: one scaler for the three ``cn`` terms, one
three-operand adder for ``term_cb``, ``term_ca``, ``term_cs`` and
``restart_total`` (steps 7 to 10), one clamp, shifter and adder for the two
noise terms (steps 0 and 8), and one carry-save sum for the four loads of
``total_work``. The two-way shifts of the scalers, the normalizer and the
detector limit became single right shifts with the same results. The lane
core's logic fell from 137,117 to 106,348 um2 and the lane by 30,633 um2.
Each commit passed the lane testbench and the sign-off command's design and
bench checks, and the equivalence checker proved four of the six steps equal
to the RTL before them (the noise and ``total_work`` steps ran out of time
and rest on simulation).

.. list-table:: Lane core after the second round, largest register groups
   :header-rows: 1
   :widths: 30 20 20 30

   * - Register group
     - Logic um2
     - Flops
     - Logic reached by it alone, um2
   * - ``total_work``
     - 4,601
     - 32
     - 4,293
   * - ``first_ss``
     - 4,592
     - 32
     - 3,622
   * - ``second_as``, ``second_bs``, ``second_ss``
     - 4,534 to 4,588 each
     - 32 each
     - 723 to 755 each
   * - ``e16``
     - 4,427
     - 16
     - 4,103
   * - ``second_noise``, ``process_noise``
     - 3,513 and 3,355
     - 32 each
     - 545 and 396
   * - Logic that drives no register (operand selects of both multipliers,
       the memory's data and address)
     - 8,009
     - 0
     - 8,009

After the second round the lane is 279,433 um2 against about 226,900 um2 a
lane for two lanes (two lanes, the partition's own 42,695 um2 and about
25,600 um2 of merge within the 522,000 um2 that 7 mm2 allows), 52,500 um2 or
23% over. The core's logic is now spread over about 30 term registers of 32
bits with 2,800 to 4,600 um2 each, and its 1,175 flops take 57,600 um2. The
measures left in the same style (sharing the restart adders of steps 11 and
12, registering the step constants once a period, sharing the innovation's
adder, one-hot operand selects) add up to an estimated 10,000 to 15,000 um2,
which leaves the lane about 40,000 um2 over. Two lanes need a structural
change, such as narrower terms or terms kept in a register file in place of
flip-flops, which would change the lane's program and need a review of its
own. No third round
was made, and ``LANES`` stays 1.

Placed timing
-------------

Flow run R63 placed the partition at the frozen RTL in its derived outline,
with scan flops, clock gates, 5% OCV and 0.24 ns of uncertainty, at the slow
corner with ideal clocks: setup slack +0.849 ns (the limit is within 5% of the
period), and after routing +0.654 ns.

What was not run
----------------

The release 1.1 and first-cut figures come from the committed synthesis
script applied to those commits' RTL in a scratch folder, not from ``make
synth-record`` at those commits, which did not have the target. The cone
attribution was made with a script kept outside the repository. The plan's
estimate rests on trial syntheses, and its outlines were solved by the
floorplan chapter's method in a script kept outside the repository.
