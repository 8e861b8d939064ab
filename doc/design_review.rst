Design review
=============

The architecture was reviewed before design work, against the requirements
alone. Each finding below is a case that fails under the architecture as first
written, with the fix now in :doc:`spec` and the run or check that covers it.
Findings DR-1 to DR-12 come from that review. R2-1 to R2-4 were found in a
second reading of the revised architecture.

A serious finding breaks a function or a target. A minor one costs margin or
effort. An entry in the last column names the run or check that covers the
finding and its last result. Testbench runs are named with their seed and the
commit at which they passed. They were run by the sign-off command's bench
check of both levels, in which the partition is tested through the top.

.. list-table:: Findings
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - ``time_sync`` at phase 40 restarts the phase while channel 0 is in its
       third stage. Slot 0 starts again, the stale state is read, the shared
       multipliers go to the wrong stages, a write-back lands on the wrong
       channel, and records that wait for a count value are stranded by the
       clear.
     - serious
     - The phase never moves under traffic. ``time_sync`` clears the count at
       the next period boundary, and records leave by their age in periods.
     - Bench run timesync, seed 1 (pulses at four phases in mid-traffic,
       every event compared with the model), passed at commit e1b1943
   * - DR-2
     - Forwarding the smallest head is not an exact merge. A lane 0 record two
       link registers behind a lane 2 record leaves after it, a one-cycle gap
       in a registered valid/ready loop lets a later head out first, and the
       36-bit count wraps after about 9.8 hours.
     - serious
     - Batches per period closed by a marker sent even when empty. A merge
       forwards the smallest head only when every input shows a record or its
       marker, and compares fraction and channel, never the count.
     - Bench runs burst and timesync, seed 1, with ``event_ready`` stalls,
       and the timestamp order check at ``event_data`` in every run, passed
       at commit e1b1943. The wrap is crossed by timesync's wrap case in
       ``scripts/count_wrap.sh`` (the count preset on the RTL, 79 events and
       7 ``TIME_LO`` and ``TIME_HI`` pairs across the wrap), passed at commit
       e1b1943 and failed on both faulty copies of the RTL. As built there is no
       partition merge, and the merge unit bench (four inputs, random gaps
       and stalls) passed at commit e1b1943.
   * - DR-3
     - The summed spectrum serves 0.5 increments per cycle, but a batch of 48
       records arrives in 48 cycles, and two records of one bin read the word
       before the first write-back, so a count is lost. At G = 1 the mean load
       is 1.5 accesses per cycle.
     - serious
     - G = 2, a 32-entry increment queue, and forwarding between increments
       of the same bin in flight
     - Bench run burst, seed 1 (16 records of one bin in one batch, the
       largest batch as built, summed spectrum read back and compared with
       the model), passed at commit e1b1943. A batch of 48 needs three lanes and
       is not run.
   * - DR-4
     - The record held only the raw amplitude, so lanes with different gains
       put one spectral line into different bins of the summed spectrum.
     - minor
     - Gain and offset are applied in the lane before the record is formed.
       Both spectra bin by ``energy[15:8]``.
     - Bench run gains, seed 1 (unequal gains, lane and summed spectra read
       back and compared), passed at commit e1b1943
   * - DR-5
     - A BIST start with traffic running accesses a macro in the cycle next to
       an ``A_BIST_EN`` change, puts March patterns on ``event_data``, and
       leaves every word at 0, so ``S`` = 0 gives ``1/0`` in the lanes.
     - serious
     - Entry sequence with ready low, the datapath held ahead of the wrapper
       registers and 2 idle cycles around each ``A_BIST_EN`` change. After
       the run channels are disabled and buffers and spectra cleared.
     - Bench runs bist_traffic, seed 1, and bist_enable, seed 2, with the
       check in the bench's macro models against any access next to an
       ``A_BIST_EN`` change, passed at commit e1b1943
   * - DR-6
     - Scan shift passes 0s through the reset synchronizer flops, which clear
       their domain in mid-shift.
     - serious
     - A reset multiplexer after every synchronizer and partition reset stage
       passes the port reset while ``scan_mode`` is high.
     - Scan shift simulation of the routed netlists through all 16 chains
       with 0101 and 0011 patterns and flushes (``scripts/scan_shift.sh``),
       which shifts zeros through the synchronizers without a reset, and the
       sign-off command's crossings check. The shift passed with no mismatch
       in ``make signoff`` on flow runs R36 (commit 8d21edd) and R43
       (commit adcff35).
   * - DR-7
     - With each reset synchronized once and clearing both bridge halves, the
       ctrl half leaves reset on a clk edge. A release in the removal window
       toggles the request twice, so an access runs twice or is acknowledged
       with stale data.
     - serious
     - Each reset is synchronized into both domains (four synchronizers, each
       a reset crossing), and the minimum reset length counts the slower
       synchronizer.
     - Bench run resets, seeds 1 and 2 (each reset alone and both during an
       access at each clk cycle of the transfer, at the minimum length),
       passed at commit e1b1943, and on the RTL from random start states
       (simulator seeds 3 and 7) and from all ones
   * - DR-8
     - Channel state in SRAM is unknown after power-up (X in four-state
       simulation, ``S`` can be 0), torn by a reset between write-backs, and a
       host write to a running channel is overwritten by the write-back.
     - serious
     - A channel enable cleared by ``rst_n`` and BIST, samples of disabled
       channels accepted and dropped, disable, write, enable, and a first
       update that starts from the initial words
     - Four-state run with no unknown control output after reset (and its
       failing case without a reset), and bench runs resets, seeds 1 and 2,
       and hostwrite, seed 1, passed at commit e1b1943
   * - DR-9
     - Fourteen state memory accesses per update are too few. About 13
       changed 32-bit terms need 7 reads and 7 write-backs, plus at least one
       coefficient read.
     - serious
     - At most 15 accesses per update (60 per period) and at least 4
       configuration cycles per period, counted from the model's widths
       before the program table was written
     - Access-count assertion in the lane core, checked in every bench run,
       and bench runs workload and hostwrite, seed 1, with register accesses
       back to back, passed at commit e1b1943
   * - DR-10
     - The 7 mm2 limit rested on 17 um2 per cell. A scan flop is 63.5 um2, and
       about 4,300 flops per partition give about 19 um2 and a die of about
       7.0 mm2.
     - serious
     - Area budgeted from the flop count, halos of 10 um on pin edges and
       2 um elsewhere, break-even at about 19.9 um2, flop storage moved into
       SRAM words if the first synthesis needs it
     - First synthesis, run: a partition of three lanes came to 102,501
       cells, so ``LANES`` was set to 1 and the outline solved for it
       (6.28 mm2). The routed die of flow run R35 is 3581.76 x 1791.72 um
       (6.42 mm2), within 7 mm2.
   * - DR-11
     - Input hold at the fast corner is about 0.4 ns at ``A_DIN`` against
       about 0.14 ns clock-to-output, which needs delay cells on several
       hundred pins per partition.
     - minor
     - The clock pins of all 27 macros are advanced by about 0.35 ns after
       the clock tree is built.
     - The memories' clock pins needed an advance of 0.9 ns, not 0.35 ns,
       built as skew by the tree, which is about 0.35 ns at the fast corner.
       With the hold repair's margin at 0.05 ns (release 2.0), flat timing of
       flow run R71 finds the memory inputs' hold at +0.068 ns at the fast
       corner (``scripts/sram_paths.sh``), with 232 hold cells in the
       partition, most of them on ``A_DIN`` paths, and the record run R72
       repeats it.
   * - DR-12
     - The outline as first printed met neither utilization target (the top
       band was at 47%).
     - minor
     - The outline is solved for 62% in the partitions, 64% in the band and a
       2:1 die (band about 260 um tall).
     - Target check script on the placed and routed levels of flow run R71:
       61.07% and 62.80% in the partition, 61.62% and 64.27% in the band, all
       within the accepted ranges, and on the record run R72.
   * - R2-1
     - With a free-running phase, a front end frame that straddles a period
       boundary has samples of one instant stamped a whole period apart.
     - serious
     - ``time_sync`` also restarts the phase while every channel is disabled
       and nothing is in flight, and the sample arrival window relative to
       ``time_sync`` keeps clear of the boundary.
     - Bench run timesync, seed 1, and the sample timing of every bench run
       (each sample taken by phase 40), passed at commit e1b1943
   * - R2-2
     - Disabling a channel left its open record and its running update
       undefined, so a record or a write-back could follow the disable.
     - serious
     - A disable discards the channel's open and frozen records and detector
       state and is acknowledged only after its last update has written back.
       BIST also discards the records in lanes and merges.
     - Bench runs hostwrite (a disable in the period of a step, whose record
       never appears) and bist_traffic, seed 1, passed at commit e1b1943
   * - R2-3
     - A reset of one domain cleared bridge flops that feed the other, still
       running domain asynchronously, so the other domain could capture a
       changing value or a half-finished handshake.
     - serious
     - Assertion and release are both synchronized where a reset enters the
       other domain. An access that has started finishes and its reply is
       discarded before a new one is accepted.
     - Bench run resets, seeds 1 and 2 (each reset alone at each clk cycle of
       the transfer, and an access raised in the first cycle after each
       reset), passed at commit e1b1943
   * - R2-4
     - Lane spectra started from undefined SRAM contents after power-up and
       from March patterns after BIST.
     - serious
     - Each lane clears its spectrum memory in hardware after ``rst_n`` and
       after BIST (256 writes), and channel enables are held off until it is
       done, as :doc:`interface` states.
     - Lane spectra read back and compared in bench runs workload and
       gains, seed 1, passed at commit e1b1943. The bench's memory models power
       up with non-zero words, and both runs fail on a copy of the RTL whose
       lane spectrum clear writes nothing. After BIST the clear cannot be
       told apart at the ports, because March C- leaves every word at 0 in a
       macro without faults. Bench run bist_enable checks that an enable
       write waits for it.
   * - R3-1
     - The first synthesis gave 102,501 cells for a partition of three
       lanes (a lane core of about 27,000 cells and 4,000 flops), so the die
       at 62% use would be about 16 mm2 against the limit of 7 mm2.
     - serious
     - ``LANES`` is set to 1, the value nearest the estimate of 28,000
       cells per partition. The chip then serves channels 0 to 3 of each
       partition (16 channels) with 11 macros, and the outline is solved
       for one lane (6.28 mm2). A smaller lane core is needed before three
       lanes fit.
     - First synthesis and placement of both levels, run (see the run
       records); 48 channels and 27 macros are not met

Partition floorplan review
--------------------------

The floorplan with upright memories was reviewed before it was built, against
the requirements and the floorplan chapter alone. Findings FR-1 to FR-6 come
from that review.

.. list-table:: Findings on the partition floorplan
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FR-1
     - The die area was given as 1,239,889 um2. 863.04 x 1436.40 um is
       1,239,671 um2.
     - minor
     - Corrected in the floorplan chapter.
     - Sign-off figure ``die_area_um2`` against the goal of 1,245,000 um2
   * - FR-2
     - The core as built (1,224,916 um2) is smaller than the core that
       R17's cells need at 62% (1,225,393 um2), so those cells would fill
       62.03% of it.
     - minor
     - None. One site more would put the die 900 um2 over its goal of
       6,420,000 um2. The chapter states the shortfall.
     - Routed utilization of flow run R28, 61.58% (target check, accepted
       range 59% to 63%)
   * - FR-3
     - The chapter gives the ``A_DOUT`` load limit as 6.4e-14 pF and the
       review read it as 64 fF, so the do-not-touch reason would be false.
     - none
     - None. The kit's Liberty gives ``max_capacitance : "6.4e-14"`` with
       a unit of 1 pF, so the limit is far below any wire. The chapter now
       names the unit.
     - The memories' Liberty at the slow corner, read
   * - FR-4
     - The requirements put the partition grid on Metal5 and TopMetal1, and
       the floorplan as reviewed had no Metal5 in the grid.
     - serious
     - Metal5 stripes 1.0 um wide lie on every fifth rail, on a rail of
       their own net, and stacks join them to the rail and to TopMetal1 under
       every TopMetal1 stripe that crosses them. Metal5 straps lie on the
       memories' Metal4 supply pins as before. The grid builder's own Metal5
       stripes had stopped it (PDN-0179), because a stripe blocks the stacks
       from the rail under it, so a script adds the stripes after the grid.
     - Sign-off ``grid``, ``ir``, ``lvs``, ``drc`` and ``antenna`` at both
       levels in the whole sign-off of flow run R57, and the target check's
       ``grid_layers`` item on every placed and routed partition
   * - FR-5
     - Three lanes were said to need about 16 mm2. The derivation from the
       synthesized area gives about 14 mm2.
     - minor
     - Corrected. The conclusion, over the limit of 7 mm2, stands.
     - Floorplan chapter
   * - FR-6
     - The 512x64 read path at the top has about 0.7 ns of slack before
       skew and wire, so the 0.4 ns target leaves about 0.3 ns, and the
       chapter gave no capture region or skew rule for the top.
     - minor
     - The top places the 512x64 capture flops in four rows beyond each
       memory's pin halo and advances the memory clock pins by 0.9 ns, as
       the top section of the floorplan chapter states.
     - ``scripts/sram_paths.sh`` on flow run R28, flat, every memory

Review of the rebuilt lane plan
-------------------------------

One reviewer, given only the requirements, the specification, the interface
chapter and the chapter Lane rebuilt for area (removed at release 2.0, its
content is in the lane chapter and the run record Lane synthesis by
sub-block), tried to break that plan before its RTL. Findings LR-1 to LR-11
come from that review. The first table carries findings LA-1 to LA-3 of the
review of the lane's area recovery, which preceded the chapter. In both tables
"the chapter" is that chapter as it stood at commit 3060728, and the fixes
are given as it had them. The tables were written before the RTL. The first
cut of the RTL has since passed the lane testbench's cases and sweeps and the
locked testbench's eleven runs on the RTL. Its first synthesis and the
synthesis record by sub-block are in the run record Lane synthesis by
sub-block, the gate-level runs are those of the whole sign-off runs R59 and
R64, and the placed two-lane partition named in the last column was not made,
because the frozen lane is 23% over the area that two lanes allow.

.. list-table:: Findings on the lane's area recovery
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LA-1
     - Two channels in flight miss the state memory port. With read data
       three cycles after the request and products three cycles after issue,
       the gain chain makes word 0 ready in cycle 28 of an update, its six
       write-backs run to cycle 33, and the third channel starts in cycle 32
       with no spare port cycle.
     - serious
     - Single-stage multipliers whose product is used two cycles after issue
       (a trial met 6.5 ns at the slow corner). The program of 28 cycles keeps
       two updates in flight, writes back in cycles 22 to 27 and leaves cycles
       12 and 15 of each slot to the host, as the chapter's cycle table shows.
     - The chapter's cycle table. The lane's assertions on the program table
       and on 60 accesses a period, in the locked testbench's workload run at
       full rate and its hostwrite run with register traffic
   * - LA-2
     - Three lanes cannot reach about 139,000 um2 a lane. One channel's six
       words, the wrappers' registers, the sorter and the multipliers leave
       about 2,000 flops (about 100,000 um2) and 39,000 um2 for logic that
       takes 269,000 um2 in release 1.0.
     - serious
     - The lane is estimated at 248,800 um2 and 2,511 flops, which supports
       one lane. ``LANES`` becomes 2 only if the first synthesis meets the
       chapter's conditions, and three lanes are not planned.
     - Synthesis record of the rebuilt lane by sub-block, with flops by
       group, from which ``LANES`` is set
   * - LA-3
     - A step period computed back from the count at release breaks across a
       ``time_sync`` clear. A sample stamped 29 that flags in period 30, with
       the count cleared after period 30, is released as 2 - 4, which wraps in
       36 bits, while the model keeps 29.
     - serious
     - The detector keeps ages, and the partition keeps the counts of the
       last five periods once for its lanes. A record released in period
       ``P`` carries ``H5``, copied and never computed.
     - The locked testbench's timesync run against the model, with a record
       in flight across each of its four clears (7, 4, 4 and 3 records in the
       case for one lane), and the count wrap check

.. list-table:: Findings on the rebuilt lane plan
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-1
     - The one-lane outline of about 4.3 mm2 cannot hold the top band as
       placed. That die is about 2,930 um wide, so its west half is about
       1,465 um, and the event buffer pair with its halos (1,577 um) does not
       fit west of the centre line, where ``raw_out`` and ``event_*`` pass.
     - serious
     - The chapter gives the outline at each lane count (4.35, 7.34 and
       10.17 mm2 at the estimate) and the band's bound on a one-lane die, at
       least 3249.7 um wide (5.28 mm2), or 5.77 mm2 with the pair as placed,
       where the partitions would hold 36% to 49%. The floorplan chapter is
       derived again only after the first synthesis sets ``LANES``, and a
       band arranged again gets its own review.
     - The floorplan chapter as derived again and its review, the target
       check script (utilization, macro placement, pin sides) on the new
       outline, and a placed run of the top
   * - LR-2
     - The two-lane budget counted the four lane memories as area only. Two
       upright memories stacked on one edge need 1,577 um against a partition
       1,532.7 um tall, and the conditions for ``LANES = 2`` had no
       floorplan condition.
     - minor
     - Four upright memories side by side, the two 256x64 back to back in the
       middle, which leaves about 243 um for each lane's logic column. A
       placed and globally routed two-lane partition is a condition for
       ``LANES = 2``.
     - Synthesis record of the first two-lane synthesis, then a placement and
       global route of the partition at ``LANES = 2`` before the parameter
       changes
   * - LR-3
     - The all-channels write contradicted its bounds. With the next request
       raised two cycles after the acknowledgement, a write in slot cycle 12
       is followed by a request in cycle 15 that is served in cycle 28, and a
       first request in cycle 15 gives writes in cycles 28, 44, 60 and 76,
       61 cycles against the stated 32.
     - minor
     - The decoder takes ``host_req`` in its own cycle as well as the pending
       bit, and the lane window raises the next request in the cycle after
       the acknowledgement, as in release 1.0. Two writes then share a slot,
       and the bounds are 13 cycles to the access and 33 to the alias's
       acknowledgement.
     - Sweep case lane_host of the lane testbench (the alias raised in every
       phase), with assertions of both bounds
   * - LR-4
     - The control register was counted at 50 flops. About 45 registered
       enables, the operand selects of the multipliers and the memory
       controls need at least 58 before any select of the units or the
       register inputs.
     - minor
     - Counted field by field from the program at 149 flops. The lane
       becomes 2,511 flops and 248,800 um2 with a decoder of that size
       synthesized in a trial, and one lane stays the outcome.
     - Synthesis record of the first synthesis, with flops by group
   * - LR-5
     - The plan did not say when ``resolve`` is decided. A record flagged in
       period ``P`` with its fraction pending and no sample in ``P + 1`` to
       ``P + 3`` leaves in ``P + 4`` with fraction 0. If the sample of
       ``P + 4`` flags, the rule of cycle 22 gave the dropped fraction to the
       new open record.
     - minor
     - ``resolve`` is decided in cycle 10, after the release point, and is
       set only when the open record is still there and pending.
     - Case lane_totals, whose generator fails unless the model's trace holds
       this sequence
   * - LR-6
     - The changed interface row left out the freeze. A host write to word 0
       of an enabled channel after its write-back, followed by a sample that
       flags, freezes the open record with ``sat16(a >> 7)`` of the written
       word, which the row did not allow.
     - minor
     - The row says that where the written word 0 stands, a record released,
       or frozen by a pile-up, before the channel's next write-back takes its
       amplitude from it.
     - Case lane_word0 of the lane testbench, which accepts either outcome
       that the row allows
   * - LR-7
     - Moving the flush of lane_random to phase 4 of period 250 drops all six
       write-backs of channel 3's update of period 249, which the model has
       written. The check of all 64 words passes only if channel 3 updates
       again, which nothing guaranteed.
     - minor
     - The generator fails unless channel 3 has a sample after period 250,
       and every sweep case keeps the same rule for each channel whose update
       it cuts.
     - The check in the case generator
   * - LR-8
     - The formats table was inexact. ``r`` runs from 8,192 to 16,380, which
       is [0.5, 1) (``m2`` of 32,767 with seed 8,256 gives 8,192), and ``v``
       needs 33 bits, not 35.
     - minor
     - Formats corrected (``seed`` and ``r`` in 14 bits, ``v`` in 33) and the
       flop counts with them
     - Assertion on the range of ``r`` in the lane core, with lane_totals
       driving seed index 31 at ``m2`` of 32,765 to 32,767
   * - LR-9
     - The changes to the specification were incomplete. The plan edited
       sections at RTL freeze while the specification records the RTL as
       frozen at 8aee16c, left out the Units table, the Floorplan and Area
       sections and the figures by lane count, and sent the reader to itself
       for the channel block map, which it does not hold.
     - minor
     - The chapter states how the rebuild relates to the freeze, lists every
       document and section that changes at the new freeze, and points the
       program, the formats and the block map to the lane chapter.
     - Review of the documents at the new RTL freeze
   * - LR-10
     - The step constants are formed where they are used, so in cycle 13 one
       path runs from the coefficient fields through the decode of ``Ps``,
       two shifts by ``k``, a subtraction, the addition of ``cs``, the shift
       by ``12 - E2`` and the saturation into ``cn_s``. Cycles 10 and 12 are
       similar, and the conditions named only the multiplier and control
       paths.
     - minor
     - The three paths are conditions for ``LANES = 2``. Trial syntheses of
       each alone met 8 ns at the slow corner. If the first synthesis finds
       one short, ``Ps >> k`` and ``alpha Ps >> k`` are registered in cycle 9
       (64 flops).
     - Synthesis record of the first synthesis, with these paths reported at
       the slow corner
   * - LR-11
     - The verification plan did not test the program against asynchronous
       events. No case killed a channel, raised the BIST hold, asserted a
       reset or made a host access in each cycle of both updates in flight,
       and the check of port and multiplier conflicts lived in a script
       outside the repository.
     - minor
     - An assertion in the lane core compares the state memory and multiplier
       use of every cycle with its own copy of the program table. Sweep cases
       put a kill, the hold, ``rst_n`` and host accesses in each of the 64
       phases. ``ctrl_rst_n`` does not reach the lane and is swept at the top.
     - Sweep cases lane_kill, lane_hold, lane_reset and lane_host of the lane
       testbench with the assertions, and the locked testbench's bist and
       resets runs

Review of the floorplan for the rebuilt lane
--------------------------------------------

One reviewer, given only the requirements, the specification, the interface
chapter and the floorplan chapter as first derived for the rebuilt lane (a
partition of 748.80 x 1156.68 um and a die of 3124.80 x 1557.36 um, solved
from the routed cell areas of flow run R58), tried to break it before the
scripts changed on main. Findings FP-1 to FP-9 come from that review, and the
floorplan chapter as built carries each fix.

.. list-table:: Findings on the floorplan of the rebuilt lane
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FP-1
     - The outlines were solved from routed cell area, while the target
       check holds the placed design to 62% and 64% (59% to 63% and 61% to
       65% accepted). The top's cells grow 7% after placement, so the band
       held 59.3% after placement in flow run R60 and no band height meets both
       stages.
     - serious
     - Both outlines are solved from placed cell area, so placement meets
       the targets and the routed figures are reported beside them.
     - The target check on flow run R63 (61.79% and 63.11% after placement,
       no router violation). The outline of release 2.0 is solved for both
       stages from the growth by class (section Review of the outline of
       release 2.0): the target check on flow run R71 (61.07% and 61.62%
       after placement, 62.80% and 64.27% after routing) and on the record
       run R72
   * - FP-2
     - The partition grid's sizing table took release 1.0's outline (378
       rows of 857 um) and flow run R43's current. At this outline the rails
       carry about 0.2 uA per um and drop about 0.04 mV.
     - moderate
     - The table is derived again from this outline and the record run's
       power figure.
     - The sign-off command's static IR drop on the record run
   * - FP-3
     - Over the 512x64 the Metal5 straps, a VDD and a VSS strap 2 um wide in
       every 30 um, take about 13 of 71 tracks (18%), not 13%, which counts
       their width alone.
     - moderate
     - The floorplan chapter and the top's grid script give the share by
       tracks.
     - Text
   * - FP-4
     - The specification's Floorplan section still gave release 1.0's
       outline, band and utilizations.
     - moderate
     - The section gives the outline and arrangement as built and points to
       the floorplan chapter for the derivation.
     - Text
   * - FP-5
     - The interface chapter put ``raw_out`` above the channel between
       ``u_part1`` and ``u_part2``, while the band places it east of the
       event buffer pair.
     - minor
     - The interface chapter gives the north edge and the span as built.
     - The target check's pin sides on the record run
   * - FP-6
     - The memories stand flush with the partition's core edge, so their
       outer halos lie outside the core, the logic column is 539.90 um wide
       and not 535.90, and the partition table still said about 650 um.
     - minor
     - The derivation counts the halos inside the core only and the tables
       give the column and each memory's position.
     - The target check's free area on the record run
   * - FP-7
     - The partitions stood at y = 20.00 um, off the top's row grid of
       3.78 um, so 2.68 um of band had no rows.
     - minor
     - The partitions stand at y = 18.90 um on four rows of south strip, and
       the band is a whole number of rows.
     - The top's floorplan as built
   * - FP-8
     - The memories' net counts (about 270 and 275) matched neither the LEF's
       pins nor the netlist's nets.
     - minor
     - The table gives the pins from the LEF and the nets from the
       synthesized netlist.
     - Text
   * - FP-9
     - The specification gave the memory clock advance as about 0.35 ns in
       one section and 0.9 ns in another.
     - minor
     - Both give 0.9 ns, the flow's ``MEMORY_CLOCK_ADVANCE``.
     - Text, and the flat SRAM path report of the record run

Review of the outline of release 2.0
------------------------------------

The outline was solved again so that utilization lies in the accepted range
both after placement and after routing, after the hold margins of the flow
had been cut to what the paths need. One reviewer, given only the
requirements and the floorplan chapter as it stood for flow run R69 (a
partition of 718.08 x 1111.32 um, a die of 3001.92 x 1515.78 um at a ratio of
1.980), with the flow settings that it names, tried to break the sizing, the
pin placement, the band's routing reserve and the hold margins. Findings
FP2-1 to FP2-5 come from that review, and the floorplan chapter as built
carries each fix.

.. list-table:: Findings on the outline of release 2.0
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FP2-1
     - The chapter called 718.08 um the widest partition within the die
       area goal, but 719.52 x 1111.32 um is 799,617 um2. The free area as
       built, 627,119 um2, held 63% after routing only while the growth
       stayed below 2.92%, against 2.4% to 3.4% seen in nearby outlines.
     - serious
     - The partition takes the widest core of whole sites within the goal at
       290 rows (724.32 x 1103.76 um, 628,566 um2 free), which holds to
       3.16%, and the chapter gives that bound.
     - The target check on flow run R71 (62.80% after routing) and on the
       record run R72
   * - FP2-2
     - The die's ratio of 1.980 was not forced: a partition of 724.32 x
       1103.76 um with edge strips of 12.48 um makes a die of 3017.28 x
       1508.22 um (4,550,722 um2) at 2.0006, within both goals.
     - minor
     - That outline is the outline as built.
     - Flow run R71 and the record run R72 (die area in the sign-off
       command's goals)
   * - FP2-3
     - The band's Metal2 reserve ended at x = 2988.00 um, on the edge of the
       last gcell column, and a corner on a gcell's edge takes the gcell
       beyond it, so the column that the reserve was to leave out stayed in.
     - minor
     - The region ends in the middle of the column before the last.
     - Global route of flow run R71 (no overflow in the east column)
   * - FP2-4
     - The margin of 0.05 ns covers the top's own timing, while flat timing
       counts every clk input from the mean arrival of the whole die, up to
       0.1 ns earlier. Only the register port's inputs were timed earlier in
       the shift repair. In R69 flat timing found ``scan_in[15]`` at
       +0.031 ns of hold in shift at the fast corner. The resets have no hold
       check (false path), and the functional inputs kept +0.067 ns.
     - serious
     - The ECO round in shift times the scan inputs 0.1 ns earlier as well.
     - Flat timing of flow run R71 (worst hold +0.068 ns) and of the record
       run R72
   * - FP2-5
     - The chapter gave the east pins 1.47 um apart (the script gives
       1.50 um), growth parts that did not add up to the totals, and the
       specification's outline table still gave R64's outline.
     - minor
     - The figures are taken again from R71 and the scripts.
     - Text


Review of the two-lane plan
---------------------------

The plan of the chapter Two lanes a partition was read twice before its RTL.
A first reading of its outline, against the requirements, the lane synthesis
run record, the partition and lane chapters, the locked testbench and the
kit's Liberty, gave findings TL-1 to TL-5. A second reviewer, given the
requirements, the chapter with its trial figures and the documents of
release 2.0, tried to break the chapter's budgets, limits, mode changes and
ordinary operation, reproduced its figures and simulated the sorter's drain,
and gave findings TP-1 to TP-7. The chapter carries each fix. "Not yet run"
in the last column names a check of a later gate.

.. list-table:: Findings on the two-lane plan
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - TL-1
     - The estimate was about 30,000 um2 low. The partition outside the
       lanes is about 79,000 um2 at two lanes, and a sorter of eight entries
       in two buffers costs about as much as two lane sorters, so sharing it
       saves the merge and not a sorter as well.
     - serious
     - Each shared unit is costed by trial synthesis as one unit. The
       sorter's entries are indexed by lane and channel, so it needs no
       insertion logic and saves 36,328 um2 with the merge.
     - Run record Two-lane trial syntheses (commits c5b54bd to 9661eef)
   * - TL-2
     - The lanes run in lockstep, so both release at phase ``16k + 12`` and
       a shared unit that takes one record a cycle loses one. A shared seed
       table would need two read ports. A program offset of 5 cycles or more
       stamps channel 3's records a period late.
     - serious
     - Every record has its own sorter entry, the histogram serves lane
       ``l`` ``l`` cycles after the record, the seed table stays in each
       core, and the programs have no offset.
     - Cases workload, gains and burst at two lanes, whose generator fails
       unless both lanes release in one slot and one bin is hit by both
       lanes in one period; the histogram's spacing assertions
   * - TL-3
     - Latches were costed against a scan flop, and a latch cannot hold a
       term that is read and rewritten in consecutive cycles. Step 7 loads
       seven register groups, so fewer registers need a new schedule.
     - serious
     - Latches are costed at 18.2 um2 a bit and hold only ``R`` as read and
       the gains. The main lever is the schedule on shared adders.
     - The chapter's cycle table; trials of all load-once terms as latches
       (+9,621 um2, 8 ns missed) and of the four kept (-1,615 um2)
   * - TL-4
     - A shared generator or histogram that takes the macros out of
       ``g_lane[l]`` breaks the locked testbench, and a generator stepping
       0 to 255 on a 64x64 fails a clean macro at address 64.
     - serious
     - Macros and wrappers keep their paths. The generator drives a 64x64
       only below address 64.
     - Bench runs bist and bist_fault at one and two lanes; ``make
       bist-map`` at two lanes against the interface chapter's map of 19
       macros (5,653 cycles, every fault reported at its address), and at
       one lane
   * - TL-5
     - Solving for 62% and 64% after placement routes above the accepted
       ranges with the measured growth.
     - serious
     - The floorplan gate solves the outline from the placed area and the
       growth after placement.
     - Target check on the placed and routed levels of flow run R85
       (partition 60.53% and 62.07%, top band 61.44% and 63.82%); run
       record The two-lane floorplan and outline. With the port defects PD-2
       and PD-3 mended, the outline solved again from flow run R87's areas
       (flow run R88: partition 60.37% and 62.11%, top band 61.62% and
       63.60%); run record Partition utilization in a new outline
   * - TP-1
     - The RTL gate judged 8 ns on the record by sub-block, which misses by
       0.24 ns inside a multiplier that both lanes share as one module
       netlist, while the flat synthesis that the flow places meets 8 ns by
       0.14 ns at 490,607 um2. The chapter blamed the second lane.
     - serious
     - The gate judges area and 8 ns on the flat synthesis and keeps the
       record for attribution. The diagnosis is corrected.
     - Flat synthesis at two lanes in the run record Two-lane trial
       syntheses
   * - TP-2
     - At three lanes, with every channel releasing in one period at
       fraction 0, the top's merge takes the partitions in turn and
       partition 3's buffer is still draining at phase 12 of the next
       period. Its first record finds the filling buffer closed.
     - serious
     - A third buffer at three lanes, with a deadline of 131 cycles.
     - ``kpt_drain_tb`` (four sorters, their record ports and the top's
       merge at the specified peak) at one, two and three lanes: slowest
       drains of 9, 53 and 85 cycles against 67, 67 and 131; it fails on
       the two-buffer sorter at three lanes
   * - TP-3
     - ``make synth-record`` stops on the plan's RTL, because its list of
       kept modules names units that the partition no longer holds.
     - minor
     - The list names the shared units.
     - ``make synth-record RECORD_LANES=2`` on the merged RTL
   * - TP-4
     - The die area goals of the limits (800,000 and 4,560,000 um2) fail any
       two-lane outline, about 1.31 and 6.66 mm2 at the predicted area, and
       the floorplan gate had lost its overflow and placed slack conditions.
     - minor
     - The goals stay pending with the two-lane figures until the
       specification's limits take the new outline. The gate's conditions
       are restored.
     - Sign-off goals on the layouts of flow run R88, which pass against
       the limits' two-lane goals (partition 1,366,145 against 1,374,000
       um2, die 6,889,101 against 6,930,000 um2); the gate's overflow and
       slack in the run record The two-lane floorplan and outline
   * - TP-5
     - The latches fail the sign-off command's structure check, which allows
       a latch only by name, and the chapter said that they are transparent
       in capture, where ``scan_en`` is low.
     - minor
     - The latches are allowed by name with their reason, and the chapter
       states what a capture tests.
     - Sign-off structure check on the routed partition of flow run R74
       (80 latches listed), and its slack check at every corner and mode
       (hold +0.063 ns; setup 0.000 ns at the latches, which borrow)
   * - TP-6
     - The tables did not add up to the measured total (9,247 um2 short),
       the core's savings at one lane do not hold at two, and the record by
       sub-block lies 1.8% above the flat synthesis, so 557 um2 below
       500,000 meant nothing.
     - minor
     - The chapter gives the flat figure, the two-lane core and the noise
       as measured.
     - Run record Two-lane trial syntheses
   * - TP-7
     - The specification still says that every control is held in a
       register, while the controls are ORs of the step register's bits.
     - minor
     - The specification states the rule as built once the RTL lands.
     - Text


Defects at the ports at two lanes
---------------------------------

Four defects were seen at the ports of ``kpt_top`` and ``kpt_part`` as built
at two lanes (commit ea40b0b). Each is mended at its cause, and the run
record Four defects at the ports gives the figures before and after.

.. list-table:: Defects at the ports
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PD-1
     - An idle ``time_sync`` sampled at the edge that begins phase 15 does
       not restart the phase, because the end markers that every partition
       sends each period make the top's record ports report a held record.
     - serious
     - A record port counts only held records, not markers, as not empty.
     - ``kpt_top_unit_tb``: an idle ``time_sync`` at each of the 64 phases,
       phase 0 and count 0 from edge E+3 (fails at phase 15 on ea40b0b)
   * - PD-2
     - A step at ``m`` = 25 and ``k`` = 1 leaves ``P`` indefinite after the
       reopen, and a flat sample is flagged five periods later. The
       reductions took terms of the order of ``Ps`` off with 12 fractional
       bits.
     - serious
     - The step covariance enters through the step gain and two products of
       it, so every part of the posterior is of the order of ``S`` (lane
       chapter, Restart).
     - Lane case ``lane_steps`` and its generator's sweep of every legal
       ``k`` and ``m`` (two records and an indefinite ``P`` on the model of
       ea40b0b); 837 lane bench runs against the model
   * - PD-3
     - Steps at 0.05 and 0.25 of one interval read fractions 7 and 6, in
       the wrong order, because the fraction interpolated a straight line
       where the step rises exponentially.
     - serious
     - The fraction is read from the 8-bit ratio ``d2 / (d1 + d2)`` and a
       table of bounds of each pole shift from the signal model.
     - Lane case ``lane_steps`` (fractions and order) and the generator's
       mean fraction of each quarter of the interval
   * - PD-4
     - A host access to a state memory that waits across a phase restart
       fails the lane core's host-wait assertion with waits of 14 to 22
       cycles.
     - minor
     - The bound of 13 cycles counts from the later of the request and the
       last phase restart.
     - ``kpt_top_unit_tb`` and ``kpt_part_tb`` with ``time_sync`` or
       ``period_tick`` out of turn during the wait (166 and 155 assertion
       failures on ea40b0b), in ``make unit-bench``
