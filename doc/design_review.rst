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
       built as skew by the tree. Sign-off hold passes at both routed levels
       and flat timing finds the memory inputs' hold at +0.084 ns at the fast
       corner (``scripts/sram_paths.sh``).
   * - DR-12
     - The outline as first printed met neither utilization target (the top
       band was at 47%).
     - minor
     - The outline is solved for 62% in the partitions, 64% in the band and a
       2:1 die (band about 260 um tall).
     - Target check script on the routed levels of flow run R35: 61.5% in
       the partition and 61.8% in the band, both within the accepted ranges.
       The band holds 59.0% after placement, listed as open.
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
