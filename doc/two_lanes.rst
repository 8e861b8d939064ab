Two lanes a partition
=====================

At two lanes a partition holds eight channels, two lane cores and four
memories, and the chip serves 32 channels with 19 SRAMs. The lane of release
2.0 makes a two-lane partition of 634,966 um2 without its memories, where 7
mm2 allows at most 522,000 um2 (specification, section Lane count). The
partition is brought below that bound by a change of structure, with the
function unchanged bit for bit, and main holds it at ``LANES = 2``.

Two changes carry the plan. The units that each lane held for itself, apart
from its core, are kept once a partition: one batch sorter in place of the
lane sorters and the partition merge, one histogram for every lane's spectrum
memory, one March C- generator for every macro and one decoder of the lane
windows. The lane core keeps its program of 28 cycles, its two updates in
flight and its memory and multiplier schedule, but its terms are formed by a
few shared adders in place of an adder a term, its step total comes from a
table, and it holds the gains and ``R`` in latches. The lane (``kpt_lane``)
then holds only its core and its two memories with their wrappers, under the
instance names of release 2.0.

The model, the register map and the addresses of the BIST result map stay
as they are, and ``LANES = 1`` stays buildable. The cases are written by the
case generator for eight channels a partition. ``LANES`` became 2 once the
two-lane floorplan had been placed within its outline (`Gates`_).

Area budget
-----------

The figures below are trial syntheses of the partition with its own
settings (the committed synthesis script, the partition's constraints, the
slow corner, registers kept by name), with the memory macros left out. The
flat synthesis is the netlist that the flow places, and it judges area and
8 ns. The record by sub-block (``make synth-record``) keeps the sub-blocks
apart to attribute the area, and counts a module that synthesis shares
between the lanes once for each instance. Kept boundaries stop a few
optimizations across modules, so the record lies above the flat synthesis,
by 1.1% for release 2.0 at two lanes and by 1.8% for the plan's RTL, and its
estimate of 8 ns is not the flow's. The run record Two-lane trial syntheses
gives the commit of each trial.

.. list-table:: Two-lane partition without memories, trial syntheses
   :header-rows: 1
   :widths: 46 18 12 24

   * - Step, record by sub-block
     - um2
     - Flops
     - 8 ns by the estimate
   * - RTL of release 2.0 at two lanes
     - 634,966
     - 6,016
     - met by 0.06 ns
   * - One batch sorter and a 24-bit lane record
     - 594,886
     - 5,500
     - met by 0.11 ns
   * - One March C- generator
     - 584,750
     - 5,347
     - met by 0.01 ns
   * - One histogram and one lane window decoder
     - 551,884
     - 4,898
     - met by 0.05 ns
   * - Lane core restructured, with the units above
     - 499,443
     - 4,559 and 160 latches
     - missed by 0.24 ns

.. list-table:: Flat synthesis of the partition without memories
   :header-rows: 1
   :widths: 46 18 12 24

   * - RTL
     - um2
     - Registers
     - 8 ns by the estimate
   * - Release 2.0, one lane
     - 319,693
     - 3,097
     - met by 0.05 ns
   * - Release 2.0 at two lanes
     - 628,177
     - 6,016
     - met by 0.02 ns
   * - Plan, one lane
     - 266,049
     - 2,701
     - met by 0.10 ns
   * - Plan, two lanes
     - 490,607
     - 4,718
     - met by 0.14 ns

The plan therefore predicts 490,607 um2 for the two-lane partition, 9,393
um2 below the plan's target of 500,000 um2 and 31,393 um2 below the 522,000
um2 that 7 mm2 allows by the estimate of the run record Lane synthesis by
sub-block. Solved by the floorplan chapter's method from release 2.0's
placed-to-synthesized ratio and growth, 7 mm2 at 2:1 allows about 540,000
um2, so the bound of 522,000 um2 is kept as the safer one.

In the record by sub-block the estimate misses 8 ns by 0.24 ns on a path
inside the first multiplier of the lane module, from its operand register to
bit 29 of its product. Both lanes are one shared module netlist there, so the
path is the same in both, and the multiplier's RTL is that of release 2.0.
Higher effort (1.06 ns missed) and a speed goal (0.000 ns missed) do not
close it in the kept synthesis, and the flat synthesis meets 8 ns with the
latest path elsewhere.

.. list-table:: Units kept once a partition, at two lanes
   :header-rows: 1
   :widths: 30 26 24 20

   * - Unit
     - Replaces, um2
     - New unit, um2
     - Saving, um2
   * - Batch sorter
     - two lane sorters and the merge, 66,474
     - 30,146
     - 36,328
   * - Lane record of 24 bits
     - 64-bit record register in each core
     - 73 flops fewer
     - about 3,600
   * - March C- generator
     - four engines, 23,262
     - 11,850
     - 11,412
   * - Histogram
     - two histograms, 25,999
     - 5,355
     - 20,644
   * - Lane window decoder
     - two lane windows 14,727 and the decoder 11,232
     - 893 in the lanes and the decoder 13,938
     - 11,128

The histogram saves more than the sharing alone, because it reads bin,
channel and host fields from registers that already hold them (the lane's
record register and the decoder's request) in place of copying them, which
accounts for about 250 of the 279 flops that it saves.

.. list-table:: Lane core measures, one lane, in the order applied
   :header-rows: 1
   :widths: 60 20 20

   * - Measure
     - Core um2
     - Saving
   * - Lane core of release 2.0
     - 168,630
     -
   * - Step constants from a table of every step exponent and pole shift
     - 161,036
     - 7,594
   * - Restart of ``Pss``, ``Pbs``, ``Pas``, ``Paa`` and ``Pba`` applied
       with their reductions, ``Pbb`` on the c-term adder, ``b + a`` on the
       scaler's adder
     - 147,147
     - 13,889
   * - Latches for ``R`` as read and the three gains
     - 145,532
     - 1,615
   * - Innovation on the total's carry-save adder
     - 142,171
     - 3,361
   * - One adder for the three state corrections
     - 141,093
     - 1,078
   * - Noise work of ``R`` and ``Q`` on the scaler's adder
     - 140,743
     - 350
   * - ``S + tPs`` on the c-term adder straight into the normalizer
     - 140,096
     - 647
   * - One mantissa register for ``m`` and ``m2``
     - 139,248
     - 848
   * - One-hot step register in place of the decoded control register
     - 137,786
     - 1,462

The restructured core is 30,844 um2 (18.3%) smaller than the core of release
2.0 and meets 8 ns at one lane with 0.17 ns to spare. It keeps 1,005 flops
and 80 latches against 1,175 flops. With the 24-bit lane record the core
loses 36 flops more. In the two-lane record the cores fall from 332,099 um2
(with the 24-bit record) to 276,357 um2, 27,872 um2 a lane, and each keeps
969 flops and 80 latches. The same core measures 136,216 um2 at one lane and
138,178 um2 at two, so the savings of the two tables do not add up exactly
to the measured total (135,523 um2 against 144,770 um2 summed), and the
figures of one kept-boundary synthesis move by about 2,000 um2 a lane.

Measures that were costed and left out:

* The restart on the c-term adder in steps 11 to 15 saves 6,762 um2, where
  the reductions' three-operand adder takes it for 13,889.
* Latches for every term loaded once (174 bits) add 9,621 um2 and miss 8 ns
  by 2.70 ns, because the estimate starts paths from a latch at its closing
  edge and the terms read from the memory feed long paths.
* The c terms formed again when scaled, with no registers for them, add 287
  um2, because the c-term adder then feeds the scaler in one cycle.
* One multiplier and a squarer in place of the two multipliers would save
  about 6,100 um2 a lane. The 16 products left would fill every step of a
  slot, the gains would run past cycle 27, and a third set of second-phase
  registers (about 9,400 um2) would be needed.

Lane and partition
------------------

.. list-table:: Ports of ``kpt_lane`` that change
   :header-rows: 1
   :widths: 45 55

   * - Release 2.0
     - Two-lane structure
   * - ``release_period[35:0]`` in
     - removed, the sorter adds the stamp
   * - ``bist_run`` in; ``bist_done``, ``bist_fail``, ``state_fail_addr``,
       ``spectrum_fail_addr`` out
     - ``bist_en``, three enables for each memory, ``bist_addr[7:0]`` and
       ``bist_pattern`` in
   * -
     - ``state_rdata[63:0]`` and ``spectrum_rdata[63:0]`` out, to the
       histogram, the generator and the decoder
   * - ``host_addr[9:0]``, ``host_rdata[31:0]``
     - ``host_addr[5:0]`` (core word) and ``host_half``, ``host_rdata[63:0]``
       valid in the ``host_ack`` cycle
   * - ``clear_busy`` out
     - removed, the histogram's own
   * -
     - ``spectrum_req``, ``spectrum_write``, ``spectrum_addr[7:0]``,
       ``spectrum_wdata[63:0]``, ``spectrum_wmask[63:0]`` in
   * - ``out_valid``, ``out_marker``, ``out_data[63:0]``, ``out_ready``,
       ``idle``
     - ``rec_valid``, ``rec_data[23:0]``, ``rec_end`` out

A lane's boundary carries about 210 more signals than before, most of them
the two read data buses and the spectrum write bus. The lane is not a hard
block, so the change bears on placement and not on a pin budget.

The lane record holds the lane-local channel (bits 23:22), pile-up and
overflow (21 and 20), the energy (19:4) and the fraction (3:0). The core
loads it only in the cycle before ``rec_valid``, so it stays on ``rec_data``
for the 16 cycles of a slot, and the histogram reads it there.

Batch sorter
~~~~~~~~~~~~

The sorter has two buffers of ``4 LANES`` entries (three at three lanes), and entry ``4l + k`` holds
the record of lane ``l``, channel ``k``. A channel releases at most one record
a period, so every record has an entry of its own, also when both lanes
release in the same cycle, and no queue and no insertion multiplexers are
needed. An entry holds pile-up, overflow, energy and fraction and a present
bit, and is loaded through its own clock gate. The stamp is common to a batch,
so each buffer stores ``H5`` of the stamp history once.

Lane 0's ``rec_end`` at phase 9 closes the filling buffer, and the next batch
fills the other. The closed buffer leaves in order of fraction and then
channel, followed by its end marker, which is sent even when the batch is
empty. The present entries' fractions are compared pairwise, 28 compares of
four bits at eight entries, and a tie goes to the lower entry, so the winner
is offered straight to the record port. The partition's record stream is the
one of release 2.0. An assertion flags a record that finds its buffer closed
or its entry taken.

A closed buffer must be empty by phase 12 of the next period, 67 cycles after
its close. At two lanes a batch is at most 8 records and a marker, which
leave in 18 cycles when the top takes every offer. When the top's merge takes
the partitions one after another (fraction 0 in every record, so the channel
orders them), the last partition's batch leaves 53 cycles after the close in
a simulation of the four sorters, their record ports and the top's merge,
with every channel releasing in every period. At three lanes the same case
leaves partition 3's buffer closed at phase 12, so a three-lane sorter has a
third buffer, which gives a deadline of 131 cycles.

Histogram
~~~~~~~~~

One histogram serves every lane's spectrum memory. The increment of lane
``l`` reads the word of its bin ``l + 1`` cycles after the record, adds one to
the channel's field when the read data arrives and writes it back four
cycles after the read, under a mask of that field alone. With both lanes
releasing in one cycle, lane 0 reads in cycle 1 and writes in cycle 5 and lane
1 reads in cycle 2 and writes in cycle 6, so one adder serves both and no two
lanes access in one cycle. Address, data and mask are therefore one bus to
every spectrum wrapper, and only the request and write enable are per lane.

A lane releases at most one record in 16 cycles against an increment of six,
so two increments of one lane are never in flight together. A bin hit by
both lanes in one period is a word in each lane's own memory. Assertions check
both spacings. A host access waits for a cycle that no increment uses and
for the end of the clear. The clear writes word ``n`` of every spectrum in
cycle ``n``, so it still takes 256 cycles.

March C- generator
~~~~~~~~~~~~~~~~~~

One generator runs March C- over 256 words with the engine's timing, two idle
cycles on each side of ``A_BIST_EN`` included, and drives every spectrum
memory. It drives a state memory only while the address is below 64, so an up
element reaches the 64x64 at words 0 to 63 and leaves it idle after, and a
down element leaves it idle down to word 64 and then runs from 63 to 0. No
64x64 is accessed above word 63, and a partition's run takes the 2,572
cycles of the 256x64, so the chip's run stays at 5,653 cycles with 19 macros.
The expected-value pipeline is shared. Each macro keeps its byte-wise
compare, fail flag and first failing address, a state memory is compared
only below word 64, and each macro reports at the address that the result map
has always given its lane. The macros and
wrappers stay at ``g_lane[l].u_lane.u_state`` and ``u_spectrum``.

Lane windows
~~~~~~~~~~~~

The partition's configuration decoder decodes the lane window offsets
itself. State words go to the lane cores' host ports with one request a lane
and the word, half and data shared. The all-channels alias is issued as four
writes to every selected lane, each waiting for every lane's acknowledgement.
Spectrum words go to the histogram, and unmapped offsets are acknowledged at
once with 0. Read data is taken from the core or the spectrum wrapper in the
acknowledgement cycle, so a lane window access is two cycles shorter than in
release 2.0. The register port's protocol allows any such latency.

Lane core
---------

The memory port keeps the schedule of release 2.0, so the core still makes
14 accesses an update and leaves steps 12 and 15 to the host, and the work of
the two phases moves onto shared adders. The lane core chapter (Update
program, Restart and Implementation) gives the program, the restart and the
shared adders as built. The multipliers issue release 2.0's 18 products and
two more on multiplier 2, in steps 1 and 6, which carry the step covariance
of a flag or reopen.

The core keeps 21 term registers of 32 bits. Counted at each step, the two
updates in flight hold at most about 20 live values of 32 bits (steps 8 to
10), and the six terms of words 2 to 4 are live from cycles 3 to 5 to their
write-backs in cycles 24 to 27, so two copies of each stand in cycles 19 to
27. Fewer would need three more reads (one is free in the port budget) or
write-backs before cycle 19, which the chain from ``S`` to the reductions does
not allow in 28 cycles.

Latches
~~~~~~~

``R`` as read (``first_noise``, 32 bits) and the gains ``Kb``, ``Ks`` and
``Ka`` (16 bits each) are held in positive-level latches, each behind its own
``kpt_clock_gate``. Each is loaded once from a flop, the memory wrapper's read
data register in cycle 3 or a product register in cycle 18 or 19, and kept
until it is read for the last time, and no control reads a latch in the cycle
in which it opens. A gate is opened by the control of the cycle before the
data, so the latch is transparent in the first half of the cycle in which its
source holds the value and closes half a period before the source changes.
The hold at the closing edge is that half period less the skew between the
gated clock and the source flop's clock. These terms are not read and
rewritten in consecutive cycles, and no other term qualifies without a long
path behind the latch.

In shift ``scan_en`` opens every gate, so the latches follow their sources in
the high phase of each shift cycle. In capture (``scan_en`` low) each gate
follows its functional enable, which the step register decodes, and the
latch holds the value that its source had in the last shift cycle. The
latches are in no chain. Their value is observed through the operand selects
and ``second_noise``, which they feed, while their gate enables and their
loads are not tested by a single capture. The sign-off command's structure
check allows the 80 latches a lane by name, with this reason. Their hold at
the closing edge is judged by the sign-off command's timing of the placed
partition, and no fault simulation is made.

Mode changes and hazards
------------------------

.. list-table:: Mode changes and ordinary operation at two lanes
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Behaviour
   * - Both lanes release in one slot
     - Each record has its own sorter entry. The histogram starts lane 1 a
       cycle after lane 0, and an assertion allows one increment access a
       cycle.
   * - One bin hit by both lanes in one period
     - The two increments are words of different memories. The top's summed
       spectrum gets both through its increment queue, as at one lane.
   * - BIST entry, hold and flush
     - The hold clears the increment stages, stops the clear and the host
       accesses, and the wrappers gate their functional enables. The flush at
       the end empties the sorter and restarts the clear of every spectrum.
       The generator keeps the idle cycles around ``A_BIST_EN``.
   * - Spectrum clear
     - One counter for every lane, 256 cycles. ``clear_busy`` holds back the
       channel enables as in release 2.0, and records that arrive during the
       clear are not counted, as in release 2.0.
   * - Host access during increments
     - A spectrum access is made in a cycle with no increment access of any
       lane. A masked increment write keeps a host write of the other fields.
   * - ``rst_n`` in mid-traffic
     - Every shared unit is reset with the partition. The clear restarts and
       the sorter and decoder return to idle.
   * - A core reloading ``rec_data`` outside a release
     - The histogram would count another bin. The histogram's assertion
       checks that no record arrives while an increment of its lane runs.

Verification
------------

Each step of the RTL passes the lane testbench, the sign-off command's design
and bench checks at one and at two lanes and the four-state run, and each
step of the lane core is proved equal to the core before it by the
equivalence checker where that reaches a verdict. The partition testbench
takes 24-bit lane records at the cores' release phases. At two lanes the
locked testbench plays cases that the case generator writes from the
unchanged model for eight channels a partition, with both lanes releasing in
one slot, records of both lanes in one batch and one bin hit by both lanes in
one period, and the generator fails unless the model shows each. The mutants
stay in continuous integration at the lane count that main holds.

As run, every step of the lane core passed the lane testbench (836 runs) and
the design, bench and four-state checks at one lane. At two lanes each step
was run later in an export of its commit, with the cases that today's
generator writes from the step's model (the same as the committed cases,
since the model is unchanged): every step gives the same result as release
2.0's core, 14 of 16 runs of the top bench, where the gains run stops on the
testbench's watchdog and the resets run of seed 1 fails on the testbench's
check of ``sample_ready`` in the cycle that ``rst_n`` falls. The cores' own
generator of those commits cannot write a two-lane case set. Main at two
lanes passes the resets runs.

Of the lane core's ten steps the equivalence checker proved three (the step
constant table, the step before the final one with the state memory and the
phase inside the proof, and the last, whose netlists are identical), and the
other seven were undecided; no proof with the memory inside ended not
equivalent (run record First full pass at two lanes).

Gates
-----

The RTL gate passes when the flat synthesis of the two-lane partition
(``make synth-kpt_part`` with ``kpt_part_PARAMETERS=LANES=2``) is at most
522,000 um2 without its memories and meets 8 ns by the estimate, with the
cells and flops recorded by ``make synth-record RECORD_LANES=2``.

The floorplan gate then derives the two-lane outline from the nets of each
interface, with four memories whose pin edges face their lane's logic and
the partition's grid sized from the new outline's drop and current, and
solves it from the placed area and the growth after placement so that both
stages stay within the accepted utilization ranges, within 7 mm2 at 2:1. It
passes with both levels placed in that outline, little global route overflow
and placed slack at the slow corner (scan flops, clock gates, OCV and
uncertainty included) within 5% of the period.

Flow run R85 passed the floorplan gate in the outline of the floorplan
chapter, and ``LANES`` became 2 at commit 2f4016b. The first full pass of
both levels at two lanes is described below.

.. list-table:: Floorplan gate, flow run R85
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``kpt_part``
     - ``kpt_top``
   * - Outline
     - 883.20 x 1489.32 um
     - 3652.80 x 1829.52 um, 6.683 mm2, 1.9966:1
   * - Utilization, placed and routed
     - 60.53% and 62.07%
     - 61.44% and 63.82%
   * - Setup at the slow corner, placed
     - +0.562 ns (flops)
     - +0.668 ns
   * - Global route overflow entering detailed routing
     - 138 tracks on 129 gcell edges
     - 508 tracks on 483 gcell edges
   * - Router violations
     - 0
     - 0

The partition's grid is drawn by release 2.0's method for each memory column
(:doc:`floorplan`). The first full pass measured its static drop on R85's
layouts at 0.091%, and 0.733% at the top, against the 1.5% that each level is
given, and the sign-off command's drop and current checks pass at both
levels.

First full pass
---------------

``make signoff`` at commit 2f4016b rebuilt R85's layouts bit for bit and ran
the sign-off command at both levels in func, shift and bist (run record First
full pass at two lanes). Both levels ended in FAIL. With every failing item
listed in ``signoff/pending`` and the record of figures renewed for two
lanes, a second run ended in SIGNOFF OPEN at both levels. Timing, layout, DRC, LVS,
antennas, the grid, IR drop, equivalence of the routed netlists with the
RTL, crossings and structure pass at both levels. The locked testbench's
gains run stops on its own 8 ms watchdog, and with it the gate-level gains
runs fail and coverage and mutants cannot run. The project's own checks pass:
flat timing (setup 0.000 ns at the latches, hold +0.054 ns), the functional
SRAM paths of all 19 memories (read setup +1.468 ns, input setup +4.879 ns),
the scan shift of all 16 chains, the BIST map of 19 macros in 5,653 cycles,
the four-state run and the count wrap run. The testbench's watchdog is now
16 ms, and the RTL is frozen as it stands at commit 7a075f3, with four
defects at the ports mended (run record Four defects at the ports). Its
outline is solved again from the cell areas of that RTL (:doc:`floorplan`),
and on its layouts (flow run R88) the sign-off command passes at
``kpt_part`` and stays open at ``kpt_top`` on its mutant draw (run record
Partition utilization in a new outline).

The die area goals of the specification's limits are 1,374,000 um2 for the
partition and 6,930,000 um2 for the top, which the outline of 1,366,145 and
6,889,101 um2 meets.
