Partition
=========

The partition (``kpt_part``) serves four channels a lane. A sample sequencer takes the
partition's sample stream and hands one sample per channel and period to the
lanes. Each lane (``kpt_lane``) holds a lane core, its state memory and its
spectrum memory. The partition keeps one of each of the other units for all
its lanes: a batch sorter that forms the partition's record stream, a
histogram for every lane's spectrum memory, a March C- generator for every
macro and a configuration decoder that serves the partition window and the
lane windows. The parameter
``LANES`` (1 to 3) sets the number of lanes. It defaults to ``kpt_pkg::LANES``,
which is 2 as built, so a partition serves eight channels with four memories,
and lane ``l`` serves partition-local channels ``4l`` to ``4l+3``. Lane 0's
memories stand on the partition's north edge and lane 1's on its south edge
(:doc:`floorplan`).

Every input except ``clk``, ``rst_n`` and the scan controls is registered at
the partition edge, and every output is driven from a flop. ``rst_n`` passes
one more flop stage (asynchronous assertion, release on the next edge), and a
``kpt_reset_mux`` behind it passes the port reset while ``scan_mode`` is high.
``scan_out`` is tied low, because the chains are stitched after placement.

Period timing
-------------

The partition keeps its own 6-bit phase and 36-bit period count. A period
boundary is the edge after which the phase is 0. It follows the cycle in
which the registered ``period_tick`` is high, or phase 63 if no tick came. At
a registered tick the count is cleared if ``period_clear`` came with it and
incremented otherwise. The lanes get the phase and a ``period_start`` pulse in
phase 0.

Stamp history
~~~~~~~~~~~~~

The partition keeps the counts of the last five periods once for all its
lanes. During period ``P`` the registers ``H1`` to ``H5`` hold the counts of
periods ``P - 1`` to ``P - 5``. ``H1`` is the sequencer's stamp period, the
stamp of the samples processed in ``P``. At each period boundary ``H2`` to
``H5`` take the values of ``H1`` to ``H4`` as ``H1`` takes the count of the
period that ends. ``H2`` to ``H5`` (144 flops) are clocked through one
``kpt_clock_gate`` opened at the boundary. A record released in period ``P``
was flagged in period ``P - 4`` by a sample stamped with the count of period
``P - 5``, so the batch sorter stores ``H5`` with each batch and writes it
into the period field of the batch's records.

The counts are copied and never computed, so a clear by ``time_sync``, the
wrap of the count and the count preset of the count wrap check need no rule
of their own. In the example below a sample stamped 29 flags in the period
with count 30, after which ``time_sync`` clears the count. The record leaves
in the period with count 3 with the stamp 29, where a stamp computed back
from the count (``2 - 4``) would wrap in 36 bits.

.. list-table:: Stamp history across a clear
   :header-rows: 1
   :widths: 20 12 12 12 12 12 20

   * - Period count
     - ``H1``
     - ``H2``
     - ``H3``
     - ``H4``
     - ``H5``
     - Record
   * - 30
     - 29
     - 28
     - 27
     - 26
     - 25
     - flagged, age 0
   * - 0
     - 30
     - 29
     - 28
     - 27
     - 26
     - age 1
   * - 1
     - 0
     - 30
     - 29
     - 28
     - 27
     - age 2
   * - 2
     - 1
     - 0
     - 30
     - 29
     - 28
     - age 3
   * - 3
     - 2
     - 1
     - 0
     - 30
     - 29
     - age 4, leaves with 29

Without a clear, a record flagged in the period with count 101 leaves in the
period with count 105 and carries ``H5`` = 100. After ``rst_n`` the history is
0. The enables wait for the spectrum clear, which takes four periods, and a
record leaves four periods after its flag, so no record leaves before the
history has filled. A phase restart by
``time_sync`` happens only with no record in the block, and its short period
shifts the history like any other. While the BIST hold is high, neither the
sequencer's stamp nor the history moves at a boundary. The flush at the end of
the hold discards every record, and a record flagged after it leaves four
boundaries later, when the history has shifted four times.

The top-level testbench's ``timesync`` run, whose clears fall in mid-traffic,
and the count wrap check compare the stamps with the model.

Sample sequencer
----------------

``kpt_sequencer`` owns ``sample_ready``. A transfer is taken from the
registered valid and data together with the ready value that was on the port
at that edge, so the registered ready needs no look-ahead.

Each accepted sample is handled as follows:

.. list-table:: Sequencer actions
   :header-rows: 1
   :widths: 40 60

   * - Sample
     - Action
   * - Channel 12 to 15, a channel of an absent lane (8 to 11 as built), or
       a channel not enabled
     - Dropped
   * - Channel free in the accepting bank, nothing waiting
     - Written to the accepting bank
   * - Channel already holds a sample this period, or a sample is waiting
     - Put in the wait buffer, ``sample_ready`` low

The wait buffer has two entries. Ready goes low at the edge at which the
first sample enters it, one cycle after that sample's transfer, so one more
sample can be transferred before the port sees ready low. Waiting samples move into the accepting bank in arrival order, one
per cycle, once their channel is free, which is after the next boundary.
Ready returns high when the buffer is empty.

At each boundary the accepting bank is copied to the processing bank and
cleared, and the count of the period that ends becomes the stamp period. Both
banks hold the channels of the lanes present (15 flops a channel). The
processing bank and the 36-bit stamp are clocked through a
``kpt_clock_gate`` that opens only at the boundary and during the BIST hold.
While ``bist_hold`` is high, ready is low and both banks and the wait buffer
are cleared, so samples accepted before the hold are discarded.

Lane assembly
-------------

.. list-table:: Lane contents
   :header-rows: 1
   :widths: 30 70

   * - Instance
     - Function
   * - ``u_core``
     - ``kpt_lane_core``, described in :doc:`lane`
   * - ``u_state``
     - 64x64 state memory and its wrapper with two mask groups
   * - ``u_spectrum``
     - 256x64 spectrum memory and its wrapper with four mask groups

Each lane gets the phase and ``period_start`` from the partition, the samples
and enables of its four channels from the sequencer, and ``hold``, ``flush``
and ``chan_flush``. It sends its records (``rec_valid``, a 24-bit
``rec_data`` and ``rec_end``) to the sorter and the histogram, and the read
data of both wrappers to the histogram, the BIST generator and the
configuration decoder. The spectrum wrapper's request comes from the
histogram, and the BIST pins of both wrappers come from the generator.

.. list-table:: Lane record
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 23:22
     - Lane-local channel
   * - 21
     - pileup
   * - 20
     - overflow
   * - 19:4
     - energy
   * - 3:0
     - fraction

The lane core loads ``rec_data`` only in the cycle before ``rec_valid``, so the
record stays on ``rec_data`` for the 16 cycles of a slot. The histogram relies
on this.

Lane windows
------------

The configuration decoder turns a lane window access into one access of
the state or spectrum memory. State memory accesses go through the core's
host port with the data on both halves and a 32-bit bit mask, so a write
changes only the addressed half. A write to the all-channels alias becomes
four core writes, to words ``i``, ``16 + i``, ``32 + i`` and ``48 + i``, and
is acknowledged after the fourth. The decoder raises each further request in
the cycle after the previous write's acknowledgement. The core serves host
accesses in steps 12 and 15 of each slot, so two writes can share a slot. The
worst start is a first request in step 12, with the writes in cycles 15, 28,
31 and 44 counted from that slot, and the fourth write is acknowledged at most
33 cycles after the first request. Offsets outside the lane window map are
acknowledged at once and read 0.

Histogram
---------

``kpt_histogram`` counts every record that leaves a lane core in the lane's
spectrum memory word of its bin (energy bits 15:8), in the 16-bit field of its
channel. The increment of lane ``l`` reads the word ``l + 1`` cycles after the
record, adds one to the field in the cycle the read data arrives (saturating
at 65535) and writes the field back four cycles after the read, with a bit
mask that covers that field only. A host write between the two therefore keeps
its value in the other three fields. Bin and channel are taken from the
lane's ``rec_data`` in each of these cycles.

The lanes release in the same cycle, so with two lanes the reads fall in
cycles 1 and 2 after the records, the adds in cycles 4 and 5 and the writes in
cycles 5 and 6. One adder serves every lane, and no two lanes access in one
cycle, so the address, write data and mask are one bus to every spectrum
wrapper and only the request and write enable are per lane. A lane releases at
most one record per 16-cycle slot, so no two increments of one lane are ever in
flight together and no count is lost to a bin hit twice in a row. A bin hit
by two lanes in one period is a word in each lane's own memory. Assertions
check both spacings.

The memory port is given, in order of priority, to the clear, the increment
reads and writes, and the host. A host access waits for a cycle that no
increment of any lane uses and for the end of the clear. It takes bin, half and
data from the configuration decoder, which holds them until its
acknowledgement.

Clearing after reset and BIST
-----------------------------

After ``rst_n`` and in the first cycle after the BIST hold is released, the
histogram writes 0 to word ``n`` of every lane's spectrum memory in cycle
``n``, so the clear takes 256 cycles. ``PART_STATUS`` bit 1 is high during the
clear, and
``CHAN_ENABLE`` writes are acknowledged only after the clear. The state memory is
not cleared.

Sorter
------

``kpt_batch_sorter`` collects the records that the lane cores release between
two ``rec_end`` pulses of lane 0. It has two buffers at one and two lanes and
three at three lanes. Each buffer holds ``4 LANES`` entries, and entry
``4l + k`` holds the record of lane ``l``, channel ``k``. A channel releases
at most one record a period, so each record is stored where it arrives, also
when every lane releases in the same cycle. An entry holds pileup, overflow,
energy and fraction (22 bits) and a present bit. Records of one batch share
their step period, so each buffer stores ``H5`` once, when a record arrives.
Each entry and each period register is clocked through its own
``kpt_clock_gate``, opened only when it is loaded.

At ``rec_end`` the buffer is closed and the next batch fills the next buffer
in turn. Closed buffers are sent in the order of their close, each in order
of fraction and then channel, and then an end marker, which is sent even for
an empty batch. The present entries' fractions are compared pairwise, ties
go to the lower entry, and the winner is offered straight to the record port
with the channel ``4l + k`` and the buffer's period. The assertion flags a
record that finds its buffer closed or its entry taken.

A batch closes at phase 9 and the next batch's first records arrive at phase
12, while the closed batch is still leaving, so at least two buffers are
needed. With ``B`` buffers a closed buffer is filled again from phase 12 of the
period ``B - 1`` periods later, so it must be empty ``64 (B - 1) + 3`` cycles
after its close. The slowest drain comes at the peak release rate, with every
channel of every partition releasing in one period and every record at
fraction 0, since the top's merge then takes the partitions one after
another and the last partition's batch leaves last. At three lanes that batch
leaves 85 cycles after the close, past the deadline of two buffers, so a third
buffer is added. One and two lanes keep two buffers and their netlist.

.. list-table:: Sorter buffers and drain
   :header-rows: 1
   :widths: 16 16 34 34

   * - ``LANES``
     - Buffers
     - Deadline after the close (cycles)
     - Slowest drain in ``kpt_drain_tb`` (cycles)
   * - 1
     - 2
     - 67
     - 9
   * - 2
     - 2
     - 67
     - 53
   * - 3
     - 3
     - 131
     - 85

The third buffer adds 315 flops, and the sorter grows from 45,370 to 65,135
um2 in a synthesis of the partition with its sub-blocks kept apart.

Record port
-----------

``record_ready`` is registered at the edge like every other input, so the
partition learns one cycle late whether an offer was taken. Each record or
marker is therefore offered for exactly one cycle (``record_valid`` high), and
in the next cycle the registered ready shows whether it was taken. If it was
not, the same item is offered again. The link thus carries at most one item
every two cycles, which is 32 items a period against at most ``4 LANES``
records and a marker (13 items at three lanes). Note that ``record_valid`` can
fall without a transfer, so the receiver must take an item only at an edge
where valid and ready are both high. While the BIST hold is high no item is
offered.

Configuration decoder
---------------------

``kpt_part_cfg`` decodes the partition window given in :doc:`interface`. It
serves one request at a time and sends exactly one ``cfg_ack`` per request.
``cfg_valid`` is high for one cycle per request. ``cfg_write``, ``cfg_addr``
and ``cfg_wdata`` are held from it until ``cfg_ack``, and the next request
comes after ``cfg_ack``. ``cfg_rdata`` is valid with ``cfg_ack`` for a read
and free for a write. A level held high would repeat the access, because the
decoder takes ``cfg_valid`` whenever it is idle. All-lanes writes go to every
present lane at once and are acknowledged when every lane has acknowledged.
Windows of absent lanes read 0. The decoder drives the lane cores' host
ports (one request a lane, with word, half and data shared) and the
histogram's host access, as given in `Lane windows`_. Read data is taken from
the core's ``host_rdata`` or from the spectrum wrapper's read data in the
cycle of the acknowledgement.

A ``CHAN_ENABLE`` write first waits for the spectrum clear. If it disables
no channel, it is acknowledged at once and the new enables take effect at the
next boundary. Otherwise the channels it disables are taken out of the
effective enables at the next boundary. In the period that follows, each of
them gets a ``chan_flush`` pulse in phase ``16k + 8`` of its slot ``k``, after
its last update has written back and before its release point. After that
period the decoder waits until the lane core reports the channels not busy,
then stores the new value and acknowledges. The bench measured 112 cycles
from a write in phase 20 to its acknowledgement.

``cfg_idle`` is registered and high when no channel is enabled or pending,
no lane reports a busy channel, and no record is held in the sorter or the
record port.

Memory wrapper and BIST engine
------------------------------

``kpt_sram`` registers the functional request (enable, write, address, data
and bit mask) in front of the macro. ``hold`` clears the registered enables,
so no functional access reaches a macro during BIST. ``A_DOUT`` is captured in
a register with no logic in between, so read data requested in cycle ``t`` is
usable in cycle ``t+3``. The BIST pins are driven straight from the flops of
the engine or, in the partition, of the March C- generator.

The bit mask is registered in mask groups. The parameter ``MASK_GROUPS``
divides the 64 bits into groups of equal width, and the wrapper keeps one
mask flop for each group, taken from the group's lowest mask bit and driven
onto every ``A_BM`` pin of the group. Every user of a wrapper must therefore
write each group whole, and an assertion checks that the mask of every write
is uniform across each group.

.. list-table:: Mask groups
   :header-rows: 1
   :widths: 34 16 50

   * - Wrapper
     - ``MASK_GROUPS``
     - Writes
   * - Lane state memory
     - 2
     - 32-bit halves from the host, whole words from the program
   * - Lane spectrum memory
     - 4
     - 16-bit fields from the increments, 32-bit halves from the host,
       whole words from the clear
   * - Event buffer and summed spectrum (top)
     - 64 (default)
     - Whole words

The lane's two wrappers thus keep 6 mask flops in place of 128.

``kpt_bist_engine`` runs March C- (``up(w0)``, ``up(r0,w1)``, ``up(r1,w0)``,
``down(r0,w1)``, ``down(r1,w0)``, ``up(r0)``) with all-zero and all-one words
and a full bit mask, one operation per cycle. The macro forbids any access in
the cycle before and after ``A_BIST_EN`` changes, so the engine keeps at least
two idle cycles with ``A_BIST_EN`` high on each side of the march.

.. list-table:: BIST engine sequence
   :header-rows: 1
   :widths: 30 15 55

   * - Step
     - Cycles
     - Pins
   * - Start after ``run`` rises
     - 2
     - ``A_BIST_EN`` low
   * - Entry
     - 3
     - ``A_BIST_EN`` high, no access
   * - March
     - 10 N
     - One access per cycle
   * - Exit
     - 2
     - ``A_BIST_EN`` high, no access
   * - Finish
     - 4
     - ``A_BIST_EN`` low, compare pipeline drains
   * - Done
     - until the next run
     - ``done`` high

A read's expected value and address follow it through a two-stage pipeline to
the wrapper's read data, which is compared byte-wise in one cycle and reduced
in the next. The first mismatch sets ``fail`` and keeps its address. ``done``,
``fail`` and ``fail_addr`` stay until the next rising edge of ``run`` and are
cleared by ``rst_n``. From ``run`` rising to ``done`` the engine takes 10 N + 12
cycles: 652 for the 64x64, 2572 for the 256x64 and 5132 for the 512x64.

The top's macros have one engine each. The partition has one generator,
``kpt_part_bist``, for all its macros. It runs the engine's sequence over 256
words and drives every spectrum memory. It drives the state memories only
while the address is below 64, through their own enable flops. An up element
therefore reaches a 64x64 at words 0 to 63 in order and then leaves it idle,
and a down element leaves it idle down to word 64 and then runs from 63 to 0.
No 64x64 is ever accessed above word 63, and the partition's run takes the
2572 cycles of the 256x64. The two-stage expected-value pipeline is shared.
Each macro keeps its own byte-wise compare, fail flag and first failing
address, and a state memory is compared only below word 64. Every macro
reports done at the end of the run. The macros and their wrappers stay in the
lanes, which take the pins through lane ports (``bist_en``, three enables for
each depth, ``bist_addr`` and ``bist_pattern``).

The partition's ``bist_done`` is registered and high while ``bist_run`` (as
registered) has been high for two cycles and the generator is done, so a done
left over from the previous run is never reported. ``PART_STATUS`` bit 2 and
the ``BIST_RESULT`` registers show the generator's outputs for each macro.

Clock and reset cells
---------------------

.. list-table:: Cell wrappers
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``kpt_clock_gate``
     - ``sg13g2_slgcp_1``, enable on ``GATE``, ``scan_en`` on ``SCE``
   * - ``kpt_clock_mux``
     - ``sg13g2_mux2_1``, ``clk_test`` when ``select`` is high
   * - ``kpt_reset_mux``
     - ``sg13g2_mux2_1``, the port reset when ``scan_mode`` is high
   * - ``kpt_reset_sync``
     - Two flops with asynchronous assertion, then ``kpt_reset_mux``
   * - ``kpt_sync``
     - Two flops with reset, ``WIDTH`` bits

Verification
------------

The unit benches in ``tb/part`` (file list ``tb/part/part.f``, with paths
from the repository root) use the PDK's functional SRAM models and
standard-cell models and run in Verilator (with ``--assert``) and in the
four-state simulator. The merge order, sorter order, BIST data, sequencer
ready, histogram mask, disable acknowledgement and flush slot checks were each
seen to fail on a deliberately broken copy of the RTL, and ``kpt_drain_tb``
fails at three lanes with a sorter of two buffers. The host accesses across an
out-of-turn tick fail on the lane core's host-wait assertion when the wait it
counts does not restart with the phase. The other checks were not tried that way.
Each bench is run as the top with its parameter (``LANES``, ``N`` or
``DEPTH``) set at elaboration and prints a PASS or FAIL line at the end.
``make unit-bench`` runs every bench of the table at each parameter value it
names, ``kpt_drain_tb`` at each ``+fraction``, together with the top's unit
testbenches (see :doc:`top`).

.. list-table:: Unit benches
   :header-rows: 1
   :widths: 22 78

   * - Bench
     - Checks
   * - ``kpt_sram_tb``
     - Masked writes and reads against a model with the three-cycle latency,
       a write blocked by ``hold``, a clean March C- run, a stuck-at-1 and a
       stuck-at-0 bit with their first failing address, a result cleared by
       the next run, no macro access next to a change of ``A_BIST_EN``, for
       ``DEPTH`` 64, 256 and 512
   * - ``kpt_merge_tb``
     - The top's merge (:doc:`top`), 400 random batches of up to four records
       per input with random gaps, output stalls and hold pulses, order
       against a sorted reference, no change of a stalled output, ``idle`` at
       the end, for N = 1 to 4
   * - ``kpt_part_tb``
     - Reset and clear, unmapped and absent windows, state memory halves,
       both aliases, spectrum access, 40 periods of injected records in every
       lane against the sorted batches and the lane spectra, sequencer cases
       (drop, duplicate, stamp), 600 back-to-back samples of random channels
       against a per-channel reference with ready low after every second
       sample of a channel, a carry of the period count into bit 18, the
       disable handshake and its flush pulses,
       a BIST run with a stuck bit in one 256x64 and the results and clear
       after it, one acknowledgement per request, for ``LANES`` 1 to 3.
       A write and read-back of a state memory half with ``period_tick`` out
       of turn 0 to 13 cycles after the request, at each cycle of a slot, of
       which at least 100 accesses must wait across the phase restart
   * - ``kpt_drain_tb``
     - Four batch sorters with a copy of the partition's record port logic,
       the top's record ports and merge, and a summed spectrum queue of 32
       entries that takes one increment every other cycle. Every channel of
       every partition releases in one period, every ``+gap`` periods (2
       unless given), with fraction 0, partition 3 first or random fractions
       (``+fraction`` 0, 1 or 2). The merged stream against the released
       batches, each sorter's end marker against the deadline of its
       buffers, for ``LANES`` 1 to 3

``kpt_drain_tb`` holds its own copy of the partition's record port, so a
change to that port must be made in the bench too.

In ``kpt_part_tb`` the records are forced onto the lane core's record outputs,
so the core's own records and the sample-to-record path are covered only by
the lane and top-level benches. Scan, the reset bypass and resets in mid-traffic
are not run by these benches.
