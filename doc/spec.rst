Specification
=============

elorn-kpt tracks pulse amplitudes on the channels of a CdTe pixel sensor front
end. Each channel delivers a 14-bit sample once in 64 cycles of the 125 MHz
clock (1.953 MS/s). Each sample updates a three-state fixed-point Kalman model
of the preamplifier step and the CR-RC shaper, a detector finds the steps, and
the block emits one time-stamped record of calibrated energy per pulse
together with energy spectra per channel and summed over all channels.

The block is four instances of one hardened partition (``kpt_part``, instances
``u_part0`` to ``u_part3``) and a top level (``kpt_top``). Each partition is
built with two lanes of four channels, so the block serves 32 channels with 19
SRAM macros. The RTL's sizing parameter ``LANES`` accepts 1 to 3 lanes a
partition, and three were planned, for 48 channels and 27 macros. The process
is IHP SG13G2 with the PDK's corners ``slow_1p08V_125C``, ``typ_1p20V_25C``
and ``fast_1p32V_m40C``. The ports and the register map are specified in
:doc:`interface`.

Structure
---------

Partition ``p`` owns global channels ``12p`` to ``12p+11``, and its lane
``l`` serves the partition-local channels ``4l`` to ``4l+3``. Global channel
``c`` is therefore lane-local channel ``c mod 4`` of lane ``(c mod 12) div 4``
in partition ``c div 12``. As built ``LANES`` is 2 (see `Lane count`_), so
global channels ``12p`` to ``12p+7`` exist and channels ``12p+8`` to
``12p+11`` are absent with their lane, registers and macros. The channel
numbering, the record format and the register map keep the places they have
with three lanes. Where a figure depends on the number of lanes, this
document gives it for three lanes and the table below gives it for each
lane count.

.. list-table:: Figures by number of lanes
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``LANES = 3``
     - ``LANES = 2`` (as built)
     - ``LANES = 1`` (release 2.0)
   * - Channels per partition, in the block
     - 12, 48
     - 8, 32
     - 4, 16
   * - Lanes in the block
     - 12
     - 8
     - 4
   * - Memory macros (64x64, 256x64, 512x64)
     - 27 (12, 12, 3)
     - 19 (8, 8, 3)
     - 11 (4, 4, 3)
   * - Peak record rate (records per cycle)
     - 0.375
     - 0.25
     - 0.125
   * - Largest batch (records)
     - 48
     - 32
     - 16

.. list-table:: Units
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Count
     - Function
   * - Sequencer
     - 1 per partition
     - Accepts the partition's sample stream and hands one sample per channel
       and period to the lanes
   * - Lane core
     - ``LANES`` per partition
     - Runs the update program of its four channels, the pulse detector with
       the ages of each channel's open and frozen record in periods, and the
       calibration, and forms records
   * - Stamp history
     - 1 per partition
     - Keeps the period counts of the last five periods and gives the batch
       sorter the stamp of the records that the lanes release
   * - Histogram
     - 1 per partition
     - Counts each lane's records per channel and energy bin in the lane's
       spectrum memory
   * - Batch sorter
     - 1 per partition
     - Sorts the batch of records of all the partition's lanes and closes it
       with a marker
   * - Configuration decoder
     - 1 per partition
     - Serves the partition window and every lane window, and runs the
       enable and disable handshake
   * - March C- generator
     - 1 per partition
     - March C- on every memory macro of the partition
   * - Merge
     - 1 at the top
     - Merges the four partitions' batches in time order
   * - Time base
     - 1
     - Keeps the phase and the period count and handles ``time_sync``
   * - Register bridge
     - 1
     - Carries register accesses from ``ctrl_clk`` into the ``clk`` domain
   * - Configuration master
     - 1
     - Drives the configuration bus to the partitions
   * - Event buffer
     - 1
     - 1024-entry FIFO in front of ``event_data``
   * - Summed spectrum
     - 1
     - Double-buffered spectrum of all merged records
   * - BIST controller
     - 1
     - Holds the block, starts every March C- run and ends the run with a
       flush
   * - BIST engine
     - 1 per top macro
     - March C- on one 512x64 of the top
   * - Raw capture stages
     - 1
     - Two register stages on the front end's capture bus

Sample period
-------------

Time is divided into periods of 64 cycles of ``clk``. The time base at the top
holds a 6-bit phase, which counts freely from reset, and a 36-bit period count,
which advances at each period boundary (phase 63 to 0). A period is split into
four slots of 16 cycles. Slot ``k`` covers phases ``16k`` to ``16k+15`` and
starts the update of lane-local channel ``k`` in each lane.

Each partition keeps its own phase and its own copy of the period count. The
top sends a period strobe and a clear strobe through register stages of equal
depth to all four partitions, and all of them reach their boundary in the
same cycle, 3 cycles after the top's boundary. The partition's phase
restarts at 0 in the cycle after it registers the strobe. Nothing in the block
waits for a particular count value. Records are released by their age in
periods, and clearing the count cannot strand one.

A sample accepted in period ``p`` of its partition is stamped with count ``p``
and processed in period ``p+1``. Each channel takes at most one sample per
period. A channel without a sample in a period is skipped in that period and
its state is left unchanged.

Update program
--------------

A channel update runs as a fixed program of 28 cycles. Channel ``k`` starts
its update in slot ``k`` and finishes it in the next slot, so two updates are
in flight in a lane. The update that started in the current slot reads the
channel's words, forms the innovation and the gain total ``S``, decides the
flag and computes the reciprocal of the gain total. The update that started a
slot earlier forms the gains, corrects the state and the covariance and
writes the words back. The words are read in cycles 0 to 5, 13 and 14 of the
update and written back in cycles 22 to 27, at least 37 cycles before the
channel's next update reads them.

Two 16x16 signed multipliers serve the whole program. Each registers its
operands, chosen by multiplexers, and its product, which is used two cycles
after issue. An update takes 20 products out of the 32 multiplier cycles of a
slot. These are one for the calibration of the released record, two for the
detection, two for the reciprocal, three gains, three state corrections, six
covariance reductions, two for the step covariance of a flag or reopen and
one for the process noise. The reciprocal of the
gain total starts from a table of 32 seeds and takes one Newton step, with
both products on the first multiplier. The program, the fixed-point formats
and the channel block map are given in :doc:`lane`.

The step of the next cycle is loaded from the phase into a one-hot step
register, and each operand select, register enable and state memory control
is the OR of the step bits in which it is set, one gate level behind a flop.
The lane's registers are clocked through clock gates, which these controls
open.

An update may make at most 15 accesses of the state memory (reads,
write-backs and the coefficient reads), which is 60 per period, and at least
4 cycles of each period must stay free for configuration accesses, which
serve the host's accesses to the state memory. The program makes 14 accesses
per update (8 reads and 6 write-backs) and keeps cycles 12 and 15 of each
slot, 8 cycles per period, for the host. An assertion in the lane core checks
the bound of 60 in each period, and another compares the state memory and
multiplier use of every cycle with the program table.

The throughput figure is the number of cycles per update and lane, measured at
the sample ports as the lanes present (8 as built, 12 with three lanes) times
the cycles of the measured window divided by the samples accepted in it. Its
limit is 16.

Word widths
-----------

The widths that cross a unit boundary are listed below. The internal widths of
the update (innovation, gain, reciprocal, covariance scaling) are chosen in the
reference model and listed in :doc:`lane`.

.. list-table:: Word widths
   :header-rows: 1
   :widths: 40 15 45

   * - Quantity
     - Bits
     - Format
   * - Sample
     - 14
     - unsigned
   * - Stored state, covariance and noise terms
     - 32
     - signed, two terms per 64-bit state word
   * - Energy
     - 16
     - unsigned, saturated, overflow flag when clipped
   * - Arrival fraction
     - 4
     - unsigned, 1/16 sample
   * - Period count
     - 36
     - unsigned, wraps after 2\ :sup:`36` periods (about 9.8 hours)
   * - Timestamp
     - 40
     - period count and fraction
   * - Lane spectrum count
     - 16
     - unsigned, saturating
   * - Summed spectrum count
     - 32
     - unsigned, saturating

Detection and release
---------------------

The detector flags a step when the squared innovation exceeds a programmed
threshold times the innovation variance ``S``. It interpolates the arrival time
to 1/16 sample from the rise of two consecutive samples. Each flag opens a
record and starts a retrigger guard of G = 2 periods. A record leaves the lane
exactly R = 2G = 4 periods after its step period. Each channel therefore holds
at most one frozen record in flip-flops besides its open one and releases at
most one record per period.

The detector keeps each record's age in periods. Each partition keeps the
counts of the last five periods once for all its lanes. During period ``P``,
``H1`` to ``H5`` hold the counts of periods ``P - 1`` to ``P - 5``, and at each
period boundary ``H1`` takes the count of the period that ends and ``H2`` to
``H5`` the values of ``H1`` to ``H4``. A record released in period ``P``
carries ``H5``, the stamp of the sample that flagged it in period ``P - 4``.
The counts are copied and never computed, so a record keeps its sample's stamp
across a clear by ``time_sync`` and across the wrap of the count.

The release point of lane-local channel ``k`` is phase ``16k + 9``. There the
channel's ages advance, and a frozen record of age 4 leaves, or else an open
one of age 4. The open record's amplitude is taken from word 0 of the channel
block, which is read in every slot, and the frozen record's from the detector.
The lane applies the channel's gain and offset and offers the record to the
partition's batch sorter at phase ``16k + 12``. ``rec_end`` at phase 9 closes
the records released in the period before, so all records of a batch carry
the same stamp.

A step that arrives while a pulse is still being estimated (pile-up) resets the
amplitude covariance and restarts the amplitude estimate. The earlier pulse is
then frozen with the amplitude of its last update before the new step and
leaves with the pile-up flag set. The lane applies the channel's gain and
offset before the record is formed, and the record carries the calibrated
energy. The details are given in :doc:`lane`.

A disabled channel must be flushed after its last write-back and before its
next release point, because its first update after the enable reads word 6 in
place of word 0. The partition flushes it at phase ``16k + 8`` of the first
disabled period.

.. _spec-records:

Records and batches
-------------------

A record is one 64-bit word. A lane core sends a 24-bit lane record that
holds the lane-local channel, the flags, the energy and the fraction (see
:doc:`partition`), and the batch sorter adds the partition-local channel and
the period.

.. list-table:: Record format
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63:58
     - channel
     - Partition-local channel (0 to 11) inside a partition, global channel
       ``12p + local`` (0 to 47) from the top merge on
   * - 57
     - pileup
     - The pulse was frozen by a following step
   * - 56
     - overflow
     - The calibrated energy was clipped to 0 or 65535
   * - 55:40
     - energy
     - Calibrated energy
   * - 39:4
     - period
     - Period count of the step period
   * - 3:0
     - fraction
     - Arrival within the step period, in 1/16 sample

The records released in one period form a batch. All records of a batch have
the same step period, because each leaves exactly R periods after its step. A
batch is closed by an end marker, which is sent even when the batch is empty.
The partition's batch sorter collects the batch of all its lanes (at most
four records a lane), sorts it by fraction and then channel, and sends the
records and the marker on a valid/ready stream.

The top's merge forwards the smallest head of its inputs, ordered by fraction
and then channel, but only when every input shows either a record or its
marker for the current batch. Once it has taken the markers of all inputs it
emits a marker of its own. Link latency, one-cycle gaps in a registered
valid/ready loop and the wrap of the period count therefore cannot reorder
records. The top replaces the channel by the global channel and passes each
record to the event buffer and to the summed spectrum.

At ``event_data`` the records therefore appear batch by batch in the order of
their release period, and within a batch by fraction and then global channel.
The timestamps are non-decreasing except where the count was cleared by
``time_sync`` or wrapped.

The peak load is one record per channel every G periods, 48/(64G) = 0.375
records per cycle, with bursts of up to 48 records in one batch.

Spectra
-------

The partition's histogram counts each lane's records by channel and energy
bin in the lane's spectrum memory. The
bin is the top eight bits of the energy (``energy[15:8]``). An increment is a
read, a saturating add and a write of the channel's 16-bit field (two accesses
of the spectrum memory). Records leave a lane at most once per 16-cycle slot,
and the lanes' increments are a cycle apart, so no two increments share an
access and no count is lost.

The summed spectrum holds two banks of 256 bins. Every record that leaves the
top merge increments the active bank, including records that the event buffer
then drops. A word holds two 32-bit counts: all records, and records without
the pile-up flag. An increment costs two accesses, which is 0.5 increments per
cycle. A 32-entry queue absorbs a 48-record batch (the backlog reaches at most
24 entries), and an increment whose bin matches one still in flight takes the
pending result. When the queue is full the top merge stalls rather than lose a
count.

The host swaps the banks and clears the inactive bank through ``SPEC_CTRL``.
A swap takes effect at the next batch boundary of the top merge. A record
is counted in the bank that was active when it left the top merge. The host
reads only the inactive bank. The outcomes where a command or a read meets an
increment are given in :ref:`interface-contention`.

Event buffer
------------

Two 512x64 macros form one 1024-entry FIFO. Consecutive entries alternate
between the macros (entry ``n`` is in macro ``n mod 2`` at address
``n div 2``), and register stages absorb the bank conflicts. One write and
one read per cycle are sustained. When the buffer is full, an arriving record
is dropped and counted in ``DROP_COUNT`` of its partition. The output
registers drive ``event_data`` and ``event_valid`` at the north edge.

Memories
--------

.. list-table:: Memory macros
   :header-rows: 1
   :widths: 14 30 18 8 30

   * - Memory
     - Macro
     - Size (um)
     - Count
     - Contents
   * - Lane state
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - 1 per lane
     - 16 words per channel (channel ``k`` owns words ``16k`` to ``16k+15``),
       map in :doc:`lane`
   * - Lane spectrum
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 1 per lane
     - Word = bin, bits ``16k+15:16k`` = count of lane-local channel ``k``
   * - Event buffer
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 2
     - One record per word
   * - Summed spectrum
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 1
     - Address = bank x 256 + bin, bits 31:0 all records, bits 63:32 records
       without pile-up

Each macro sits behind the wrapper ``kpt_sram``. The wrapper registers the
address, data, bit mask and enables, and captures ``A_DOUT`` in a register at
the macro's pins with no logic in between. A request in cycle ``t`` returns its
read data in cycle ``t+3``. The functional pins are driven only by those
registers. BIST drives the macro's own ``A_BIST_*`` pins and compares the
wrapper's registered read data, so the functional path carries no test
multiplexer and the data outputs carry one load. ``A_DLY`` is tied high. The
macro's write-through (read and write enabled together) is not used.

Read access at the slow corner is 5.15 ns for the 64x64 and the 256x64 and 6.42
ns for the 512x64. With 5% derate, 0.24 ns uncertainty and the required 0.4 ns
slack, the 512x64 read path keeps about 0.5 ns for wire and setup, so its
capture registers are placed at the pins. Input hold at the fast corner is
about 0.4 ns at ``A_DIN`` against about 0.14 ns of clock-to-output from an
adjacent flop. The clock pins of all memory macros are therefore advanced by
0.9 ns with useful skew after the clock tree is built (the flow's
``MEMORY_CLOCK_ADVANCE``). Input setup has more than 5 ns to spare and the
read paths gain the same amount. At the fast corner the advance is about
0.35 ns, so the memories' inputs keep a few tens of picoseconds of hold after
it and the flow's hold repair keeps them at its margin with a few delay cells.
These figures come from the macros' Liberty views, which model a typical
macro, and are estimates until the routed design is timed.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 14 26 46

   * - Clock
     - Port
     - Period
     - Domain
   * - clk
     - ``clk``
     - 8 ns (func, bist), 40 ns (shift)
     - All datapath logic at both levels, the clk half of the register bridge
   * - ctrl_clk
     - ``ctrl_clk``
     - 40 ns, asynchronous to clk
     - The ctrl half of the register bridge, ``ID`` and ``SCRATCH``

While ``scan_mode`` is high, a clock multiplexer (``kpt_clock_mux``) clocks the
ctrl_clk domain from ``clk``. Shift then uses one clock, and the chains need no
lockup latches. Clock gates are the PDK's ``sg13g2_slgcp_1`` behind the wrapper
``kpt_clock_gate``, with the test enable tied to ``scan_en``.

The domains meet only in the register bridge and in the reset synchronizers.
The bridge carries a request level from the ctrl half into clk and an
acknowledge level back, each through a two-flop synchronizer (``kpt_sync``).
The address, data and read data are held stable by their sender from before the
level changes until the other side has acknowledged it, so they cross without
synchronizers.

Resets
------

``rst_n`` belongs to the clk domain and ``ctrl_rst_n`` to the ctrl_clk domain.
Each asserts asynchronously in its own domain and is released there through a
two-flop synchronizer (``kpt_reset_sync``). The synchronized clk reset reaches
the four partitions through one register stage at the top and the partition's
own last stage, equal for all four, and all partitions leave reset in the
same cycle.

Each domain also presents a ready signal, which drops as soon as its reset
asserts and rises once the domain has left reset. In the clk domain it rises
four cycles after the synchronized reset, when the partitions are out of reset
too. Each ready signal is brought into the other domain through a two-flop
synchronizer (``kpt_sync``), so both the assertion and the release of a reset
are synchronized where they enter the other domain, and act synchronously
there. A reset of one domain therefore does not clear a flop of the other
domain asynchronously. The bridge half in the other domain abandons or finishes
its side of an access when the ready signal drops, as described in
:ref:`interface-resets`.

.. list-table:: Effect of each reset alone
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Cleared
     - Kept
   * - ``rst_n``
     - All clk-domain flops with a reset (partitions, time base, merge,
       event buffer pointers, summed spectrum control, configuration master,
       BIST controller and results, clk half of the bridge). The ctrl half of
       the bridge returns to idle through its synchronizer.
     - ``ID``, ``SCRATCH``, the raw capture stages, memory contents (which
       are then cleared or ignored, below)
   * - ``ctrl_rst_n``
     - ``SCRATCH`` and the ctrl half of the bridge. The clk half finishes an
       access it has started, discards its reply and returns to idle.
     - All clk-domain units. Channels keep running and records keep leaving.

After ``rst_n`` all channels are disabled, the phase and the count restart at
0, the event buffer is empty, each lane clears its spectrum memory and the top
clears both banks of the summed spectrum (see `Clearing`_). The state memory is
not cleared. No update reads it before the host has written the channel's
words and enabled the channel. A ``time_sync`` with all channels disabled
must follow the reset to align the period with the front end again.

While a domain is in reset, no port that leads into it accepts a transfer:
``sample*_ready`` and ``event_valid`` are low during ``rst_n``, ``reg_ack`` is
low during ``ctrl_rst_n``, and no access to a register of the clk domain
starts during ``rst_n``. The register outcomes are listed in
:ref:`interface-resets`.

While ``scan_mode`` is high, a reset multiplexer (``kpt_reset_mux``) behind
each synchronizer and behind each partition's last stage passes the port
reset instead of the synchronized one. Shifting a 0 through those flops
therefore does not clear a domain.

.. _spec-reset-length:

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Both clocks must run while either reset is asserted. A reset must last long
enough for the other domain's synchronizer to see the ready signal low,
because a half that misses the reset keeps waiting for a reply that the
cleared half will never send.

A synchronizer sees a low level only if at least one of its clock edges falls
inside it with setup and hold met. Whatever the phase between the two clocks,
this needs a low time longer than one period of the sampling clock plus the
flop's setup and hold time.

``rst_n`` is seen by the ctrl half through a synchronizer on ctrl_clk, so the
clk domain's ready signal must stay low for more than 40 ns. It stays low for
the length of ``rst_n`` plus 5 to 6 clk cycles (two synchronizer flops and
four ready stages). A ``rst_n`` of 80 ns keeps it low for at least 120 ns,
which holds three ctrl_clk edges, at least two of them clean. Inside
the clk domain the assertion is asynchronous everywhere, including the
partitions, and clears all pipelines, the configuration handshake and the
period strobes at once.

``ctrl_rst_n`` is seen by the clk half through a synchronizer on clk. The
ctrl_clk domain's ready signal stays low for the length of ``ctrl_rst_n`` plus
2 to 3 ctrl_clk cycles, far more than the 8 ns that synchronizer needs. Inside
its own domain the assertion is asynchronous. The same 80 ns is required so
that one rule holds for both resets and for both together.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum
     - Binding path
   * - ``rst_n``
     - 80 ns (10 clk cycles, 2 ctrl_clk cycles)
     - Synchronizer into the ctrl_clk domain
   * - ``ctrl_rst_n``
     - 80 ns (2 ctrl_clk cycles)
     - Synchronizer into the clk domain, rounded up to the ``rst_n`` rule
   * - Both together
     - 80 ns each, in any overlap
     - As above

After ``ctrl_rst_n`` is released, the ctrl_clk domain leaves reset at the
second ctrl_clk edge, and the clk half accepts a new access about one ctrl_clk
cycle and two clk cycles later. After ``rst_n`` is released, the clk domain
leaves reset at the second clk edge and the partitions after their reset
stages, within the four ready stages. The ctrl half sees the clk domain ready
two ctrl_clk edges after the ready stages have filled. Register accesses are
acknowledged from then on, except where :doc:`interface` defines a wait, for
example for the clears after reset.

.. _spec-time-base:

Time base and time_sync
-----------------------

``time_sync`` is registered at the west edge and reaches the time base one
cycle later. Let E be the clock edge at which ``time_sync`` is sampled high at
the port.

If all partitions report that they are idle (no channel enabled, no update in
flight, no record waiting) and the top merge holds no record, the phase
restarts: the cycle that begins at edge E+3 has phase 0 and count 0. Otherwise
the phase is left alone, and the first period boundary at or after edge E+3
loads count 0 instead of incrementing. The period that begins there is period
0. In both cases the partitions receive the clear with their next period
strobe, so their copies of the count clear at the same boundary.

In normal operation the front end gives one ``time_sync`` after reset, while
all channels are disabled, at the start of its frame. This aligns the periods
with the front end. Later pulses only clear the count and should arrive at the
same place in the frame, so that edge E+3 is a period boundary.

.. _spec-sample-window:

Sample arrival window
~~~~~~~~~~~~~~~~~~~~~

A sample belongs to the period in which the sequencer accepts it. The samples
of top period ``n`` must be transferred in cycles whose top phase is 8 to 40.
Counted from the ``time_sync`` that restarted the phase, these are the cycles
that begin at edges ``E+11+64n`` to ``E+43+64n``.

The partitions start each period 3 cycles after the top (see :doc:`top`), and
the sequencer takes a transfer in the cycle after the port edge. A transfer
therefore belongs to period ``n`` of all partitions when it falls in a cycle
from top phase 2 of period ``n`` to top phase 0 of period ``n+1``. The window
keeps 6 cycles from the first end and 24 from the second. It is 33 cycles
wide, which holds the 12 samples of a partition at one per cycle with 21
cycles for ``sample*_ready`` low. A front end frame that stays inside the
window therefore cannot straddle a period boundary and have samples of one
instant stamped a period apart.

Channel enable and disable
--------------------------

Each channel has an enable bit in its partition's ``CHAN_ENABLE`` register.
The bits are cleared by ``rst_n`` and at the end of BIST. The host enables a
channel after it has written the channel's coefficient words and initial
words. The first update after an enable takes its state, covariance and noise
terms from the initial words instead of the state words.

A sample is processed only if its channel is enabled both in the period in
which the sample is accepted and in the period in which it is processed.
Samples of a disabled channel are accepted and dropped, and the front end does
not stall on them.

Enabling takes effect at the first period boundary after the write is
acknowledged. Disabling stops the channel at the first period boundary after
the write reaches the partition, or at the one after it when the write
reaches the partition in its phases 61 to 63, and no update of it starts from
then on. In
the following period, after the channel's last update has written back, its
open and frozen records and its detector state are discarded. The write is
acknowledged at the partition's phase 4 of the period after that. Records
that the lane released before the discard still leave through the batch
sorter and the merge and are counted in the spectra. A disabled channel
therefore does not leave a half-written state, and no record of it appears
that was not released before the acknowledgement.

A running channel is changed by three writes: disable, write its words,
enable. The outcome of a write to a running channel's words is given in
:ref:`interface-contention`.

Clearing
--------

The lanes' spectrum memories and the summed spectrum are cleared by hardware
after ``rst_n`` and after each BIST run, because their contents are undefined
after power-up and hold March patterns after BIST. The histogram of each
partition writes 0 to the 256 words of every lane's spectrum memory, and the
top writes 0 to all 512 words of the summed spectrum, bank 0 becoming active.
Until its clear is done, a partition holds back the acknowledgement of any
``CHAN_ENABLE`` write, so no channel can start before its spectrum is zero.
``STATUS`` shows the clears in progress.

The state memory is not cleared, because a channel reads it only after the
host has written it. The event buffer is emptied by clearing its pointers.

Modes
-----

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 14 12 22 40

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``clk``
     - Notes
   * - func
     - 0
     - 0
     - 8 ns
     - Normal operation, ctrl_clk at 40 ns
   * - shift
     - 1
     - 1
     - 40 ns
     - ctrl_clk domain clocked from ``clk``, port resets bypass the
       synchronizers
   * - bist
     - 0
     - 0
     - 8 ns
     - Entered and left through ``BIST_CTRL``, memories driven from their
       BIST pins

Scan capture uses ``scan_en`` low with ``scan_mode`` high. The functional
state after scan is undefined, and ``rst_n`` must be applied before functional
operation resumes.

.. _spec-bist:

BIST sequence
~~~~~~~~~~~~~

The macros forbid any access in the cycle before and in the cycle after a
change of ``A_BIST_EN``. A run is therefore entered and left as follows.

#. The host writes 1 to ``BIST_CTRL``. ``STATUS`` shows BIST busy.
#. The controller raises the hold to the partitions and to its own units.
   ``sample*_ready`` and ``event_valid`` go low. The lane programs, the
   histograms, the merge, the event buffer and the summed spectrum stop by
   gating ahead of the wrapper registers, so no functional access reaches a
   macro.
#. After at least 2 idle cycles the controller starts the March C- generator
   of each partition and the engine of each top macro. Each waits 2 more
   cycles, raises ``A_BIST_EN``, keeps at least 2 idle cycles and runs March
   C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0), one
   operation per cycle. Pass or fail and the first failing address are kept
   for each macro.
#. Each generator and engine keeps 2 idle cycles, lowers ``A_BIST_EN``,
   drains its compare pipeline and reports done. When all are done, the
   controller stops them, waits at least 2 more cycles and releases the hold.
#. A flush then discards all records in the lanes, the batch sorters, the
   record ports and the merge and all detector state, disables all channels,
   empties the event buffer and clears the summed spectrum control. The
   hardware clears of `Clearing`_ follow.
#. The controller collects the results. ``STATUS`` shows BIST done, and
   ``BIST_CYCLES`` holds the cycles from the start to done.

All macros run in parallel, and the 512x64 sets the run length: 10
operations per word, 5,120 operations, plus entry, exit, the clears and the
collection of results. The limit is 20,000 cycles. Memory contents are lost.
The period count and phase keep running through BIST.

Floorplan
---------

The die is a 2:1 rectangle, long east-west, between the front end to the south
and the readout block to the north. The four partitions stand side by side
along the south, ``u_part0`` at the west, separated by plain channels of at
most 30 um. The top band runs along the north over the full width. Samples
enter each partition from below, records and configuration leave it at its
north edge into the band, and events leave the band to the north. The register
port and the scan pins are at the east end of the band and ``time_sync`` at
its west end.

Inside the partition the four memories stand upright, turned a quarter, and
staggered. Lane 0's pair stands on the north edge at the west side (the
256x64 flush with the west edge, pins east, and the 64x64 beside it, pins
east), and lane 1's pair on the south edge at the east side (the 64x64, pins
west, and the 256x64 flush with the east edge, pins west). The pairs overlap
in height over about 87 um only, so the middle of the partition is open from
the north edge to the south edge. Each state memory faces the open rows of
its own lane core, and each spectrum memory faces a column of its own that
opens into the middle beside the shared histogram. Samples enter at the
middle of the south edge, and the other ports take the north edge east of
lane 0's memories. Halos are 10 um on the pin edge and 2 um elsewhere. The
read data capture flops stand in a strip 24.96 um wide beyond each memory's
pin halo. With one lane the two memories stand along the west and east edges,
centred in height, as in release 2.0.

In the top band the three 512x64 are placed along the north edge with their
pins facing south. The event buffer pair stands at the band's west end and
the summed spectrum at the east end, over the logic that increments it, and
the gap between them holds ``raw_out`` and ``event_*``. The raw capture bus
enters at the south in the channel between ``u_part1`` and ``u_part2``. Its
first stage is placed at the band's south side above that channel and its
second at the north edge just east of the event buffer pair, so ``raw_out``
leaves 2 cycles after ``raw_in`` arrives. The BIST wiring enters each
partition at its north edge from the band and never uses the channels.

The outlines are solved so that the partition's 62% and the top band's 64%
hold within their accepted range both after placement and after routing,
from the placed cell areas and the growth after placement, within 7 mm2 at
2:1. The die's width is four partitions, three channels of 29.76 um and edge
strips of about 10.3 um. The steps and the trial outlines are given in
:doc:`floorplan`.

.. list-table:: Solved outlines
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Two lanes, as built
     - One lane, release 2.0
   * - Partition
     - 899.04 x 1519.56 um, 1,366,145 um2
     - 724.32 x 1103.76 um, 799,475 um2
   * - Channels between partitions
     - 29.76 um
     - 29.76 um
   * - Top band height
     - 313.74 um
     - 381.78 um
   * - Die
     - 3711.84 x 1855.98 um, 6.889 mm2, 1.9999:1
     - 3017.28 x 1508.22 um, 4.55 mm2, 2.0006:1

In flow run R88, at two lanes, the partitions hold 60.37% of their free core
area after placement and 62.11% after routing, and the top band 61.62% and
63.60%. In flow run R71, release 2.0's, the partitions held 61.1% and 62.8%,
and the band 61.6% and 64.3%. The die area goals, 1,374,000 um2 for the
partition and 6,930,000 um2 for the die, lie 0.6% above the two-lane
outline.

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk`` enters at the south edge beside ``raw_in``. Each partition has its own
clock tree behind its clock pin at its north edge. The top's tree drives the
four partition clock pins and the band's flops, balanced against the insertion
delay of the partition's views (their clock tree path, 1.52 ns at the slow
corner on the partition's extracted wires). The memories' clock pins are
advanced by 0.9 ns. ``ctrl_clk`` enters at the east end of the band and drives
only the ctrl half of the bridge. Each port between a partition and the band
is registered on both sides, which makes the partition budgets
register-to-register paths with one wire across the boundary. The sample ports
pass from the die edge to the partition through port buffers alone.

Hold repair keeps 0.05 ns above the 0.05 ns hold uncertainty at every
endpoint of both levels, the margin that the repair on extracted wires keeps.
Before any repair no path was closer than 0.02 ns in the partition and
0.08 ns at the top, so the margin covers the difference between the flow's
wire estimates and sign-off's extraction and nothing more. One group of paths
needs more: flat timing counts the top's port budgets from the mean clock
arrival of every register on the die, which the partitions' registers bring
up to 0.1 ns earlier than the band's at the fast corner, so the register
port's inputs (``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``) are
timed 0.1 ns earlier in the shift mode's hold repair. A margin of 0.1 ns for
every endpoint, and 0.13 ns for the whole top in shift, had put 1,373 hold
cells in the band (run record Cell growth, overflow and the outline of
release 2.0).

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every budget is an external delay at the partition's pins, counted from the
mean clock arrival at the partition's registers for setup (late) and hold
(early), with a minimum of 0 ns. Flat timing with extracted parasitics of both
levels measures each one from the same mean (``scripts/flat_timing.sh``).

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 14 36

   * - Ports
     - Input
     - Output
     - Modes
     - Derivation
   * - ``sample_data``, ``sample_valid``, ``sample_ready``
     - 3.5 ns
     - 3.5 ns
     - all
     - The die's 3.2 ns plus 0.3 ns for the top's port buffer, about 20 um of
       wire to the partition pin and any offset between the levels' clocks
   * - ``record_*``, ``cfg_*``, ``bist_*``, ``period_*``, ``rst_n``
     - 4.0 ns
     - 4.0 ns
     - all
     - One register-to-register transfer of 7.76 ns (8 ns less 0.24 ns of
       uncertainty) split evenly between the band's register and wire and
       the partition's wire and edge register
   * - ``scan_*``
     - 20 ns
     - 20 ns
     - shift
     - The die's 16 ns plus up to 4 ns of wire along the band from the east
       end to the farthest partition
   * - ``scan_*``
     - 4.0 ns
     - 4.0 ns
     - func, bist
     - No data crosses with ``scan_en`` held low. The ports are constrained
       because every port is, and flat timing does not judge them

Power
~~~~~

Partitions route signals on Metal1 to Metal5 and carry their grid on Metal5 and
TopMetal1. Over the logic, Metal5 stripes lie on every fifth Metal1 rail, on a
rail of their own net, and TopMetal1 stripes cross them, with via stacks from
the rails to both. TopMetal1 stripes cross the upright memories' Metal4 supply
pins, and Metal5 straps lie on those pins and join them to the stripes. The top
routes signals on Metal1 to TopMetal1 and uses TopMetal2 for power only,
joined to the partitions' TopMetal1 supply pins, with Metal5 straps across the
512x64s' Metal4 pins. The 3% static IR drop is shared as 1.5% in the partition
and 1.5% at the top, because the drops of the two levels add.

Area
----

Utilization is the standard-cell area over the core area outside macros and
their halos. Buffers, the clock tree and scan count as cells, and fill, taps
and decap do not.

Lane count
~~~~~~~~~~

The first synthesis of release 1.0's lane gave about 33,300 cells a lane, more
than the 28,000 budgeted for a whole partition of three lanes, and only one
lane a partition fitted the die limit of 7 mm2 (run record First synthesis:
cell counts, lanes and outline). ``LANES`` was set to 1 and the lane was
rebuilt for area with the same function.

Without the memories, the rebuilt lane of release 2.0, as frozen at commit
d205457, synthesizes to 279,433 um2 and 2,448 flops a lane, and the partition
to 21,426 cells and 322,128 um2. Two lanes fit 7 mm2 only at about 226,900
um2 a lane (run record Lane synthesis by sub-block, section Rounds of
recovery).

The two-lane structure (:doc:`two_lanes`) keeps the sorter, the histogram,
the March C- generator and the lane window decoder once a partition and
forms the lane core's terms on shared adders. By flat synthesis without the
memories the partition is 515,509 um2 at two lanes, below the 522,000 um2
that two lanes may take in 7 mm2 (run records Two-lane trial syntheses and
Four defects at the ports). The two-lane
floorplan placed and routed both levels within their outlines in flow run
R88, and ``LANES`` is 2 since commit 2f4016b.

RTL freeze
----------

The RTL of release 2.0 was frozen as it stood at commit d205457, which holds
the lane rebuilt for area. Its changes after the freeze of release 1.1 at
commit 8aee16c name their reason, the first synthesis's report (design review
finding R3-1), and the detector's change names the gate-level failure that
called for it. The whole sign-off run R64 of commit 09b55de passed at both
levels. At that freeze the testbench covered 99.2% of the RTL's lines and
98.5% of its branches at the top and 99.1% and 98.2% in the partition.

The two-lane structure changed ``rtl/`` after that freeze, at merge commit
051c07c, because two lanes of release 2.0 do not fit 7 mm2 (see `Lane
count`_ and the design review's findings TL-1 to TL-5 and TP-1 to TP-7). The
third sorter buffer at three lanes followed at commit ab2a3f4 (finding TP-2).
The RTL is frozen as it stands at commit 7a075f3, which holds ``LANES = 2``
and mends four defects seen at the ports (run record Four defects at the
ports). At this freeze the testbench covers 99.4% of the RTL's lines and
98.9% of its branches at the top and 99.2% and 98.7% in the partition, and
the mutant draws catch 25 of 30 and 18 of 20 at the top and 29 of 30 and
18 of 20 in the partition (``make signoff`` at commit d863753). A later
change to ``rtl/`` needs a reason from a report, a review or a failing test,
named in its commit.
