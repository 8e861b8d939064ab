Interface
=========

This chapter specifies what is seen at the ports of ``kpt_top`` and through
its register port. The internal structure is described in :doc:`spec`.

Ports
-----

An input budget is the latest arrival of the signal after the clock edge at
the port, and an output budget is the time the receiver needs before the next
edge. Each budget has a minimum of 0 ns for hold. Side is the die edge where
the pins are placed.

.. list-table:: Ports of kpt_top
   :header-rows: 1
   :widths: 24 8 8 16 12 32

   * - Port
     - Dir
     - Width
     - Side
     - Clock
     - Budget
   * - ``clk``
     - in
     - 1
     - south
     - clk
     - 8 ns period (40 ns in shift)
   * - ``rst_n``
     - in
     - 1
     - south
     - none
     - asynchronous, active low
   * - ``sample0_data`` to ``sample3_data``
     - in
     - 18
     - south, below partition ``p``
     - clk
     - 3.2 ns in
   * - ``sample0_valid`` to ``sample3_valid``
     - in
     - 1
     - south, below partition ``p``
     - clk
     - 3.2 ns in
   * - ``sample0_ready`` to ``sample3_ready``
     - out
     - 1
     - south, below partition ``p``
     - clk
     - 3.2 ns out
   * - ``raw_in``
     - in
     - 66
     - south, channel between ``u_part1`` and ``u_part2``
     - clk
     - 3.2 ns in
   * - ``raw_out``
     - out
     - 66
     - north, just east of the event buffer pair (about 80 to 300 um east of the centre line)
     - clk
     - 3.6 ns out
   * - ``event_data``
     - out
     - 64
     - north
     - clk
     - 3.6 ns out
   * - ``event_valid``
     - out
     - 1
     - north
     - clk
     - 3.6 ns out
   * - ``event_ready``
     - in
     - 1
     - north
     - clk
     - 3.6 ns in
   * - ``time_sync``
     - in
     - 1
     - west
     - clk
     - 4.4 ns in
   * - ``ctrl_clk``
     - in
     - 1
     - east
     - ctrl_clk
     - 40 ns period
   * - ``ctrl_rst_n``
     - in
     - 1
     - east
     - none
     - asynchronous, active low
   * - ``reg_req``, ``reg_write``
     - in
     - 1
     - east
     - ctrl_clk
     - 20 ns in
   * - ``reg_addr``
     - in
     - 16
     - east
     - ctrl_clk
     - 20 ns in
   * - ``reg_wdata``
     - in
     - 32
     - east
     - ctrl_clk
     - 20 ns in
   * - ``reg_ack``
     - out
     - 1
     - east
     - ctrl_clk
     - 20 ns out
   * - ``reg_rdata``
     - out
     - 32
     - east
     - ctrl_clk
     - 20 ns out
   * - ``scan_in``
     - in
     - 16
     - east
     - clk (shift)
     - 16 ns in
   * - ``scan_out``
     - out
     - 16
     - east
     - clk (shift)
     - 16 ns out
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - east
     - clk (shift)
     - 16 ns in, static in func and bist

All outputs are driven from flops. Each input except the clocks, the resets
and the scan controls is registered at its edge before use. The sample ports
pass from the die edge to the partition's own registers through buffers alone.

Samples
-------

Partition ``p`` takes its samples on ``sample{p}_data``, ``sample{p}_valid``
and ``sample{p}_ready``. A sample is transferred at a rising edge of ``clk``
at which valid and ready are both high. Once valid is raised, valid and data
must stay unchanged until the transfer.

.. list-table:: Sample word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 17:14
     - channel
     - Partition-local channel, 0 to 11
   * - 13:0
     - sample
     - Unsigned sample value

The samples of one period must be transferred inside the window given in
:ref:`spec-sample-window`. The sequencer handles the other cases as follows.

.. list-table:: Sample cases
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Channel 12 to 15, or a channel of an absent lane (8 to 11 as built)
     - Accepted and dropped
   * - Channel disabled
     - Accepted and dropped
   * - Second sample of a channel in one period
     - Waits with ready low until the next period, then belongs to that
       period
   * - No sample of a channel in a period
     - The channel is skipped in that period, its state is unchanged
   * - ``rst_n`` asserted, or the partition not yet out of reset
     - Ready low
   * - BIST running (from the start to the release of the hold)
     - Ready low, and samples accepted but not yet processed are discarded

Events
------

A record is transferred at a rising edge of ``clk`` at which ``event_valid``
and ``event_ready`` are both high. While ``event_valid`` is high and
``event_ready`` is low, ``event_data`` holds its record, with one exception: a
BIST start lowers ``event_valid`` at once, and the record on offer is lost.
``event_valid`` is low during ``rst_n``. The record format and the order of
records are given in :ref:`spec-records`.

When ``event_ready`` stays low, the event buffer fills. Once its 1024 entries
are full, each further record is dropped and counted in ``DROP_COUNT`` of its
partition. Dropped records are still counted in the summed spectrum and in the
lane spectra.

Raw capture bus
---------------

``raw_out`` equals ``raw_in`` delayed by exactly 2 clk cycles. The two stages
have no reset, so neither reset nor BIST changes the bus. In shift the stages
are part of the scan chains.

time_sync
---------

``time_sync`` is normally a pulse of one clk cycle. Its effect on the phase
and the period count is given in :ref:`spec-time-base`. A pulse that arrives
while an earlier one still waits for its period boundary is absorbed into it.
When several pulses restart the phase, the last one sets it.

Register port
-------------

The register port uses a four-phase handshake on ``ctrl_clk``. All inputs are
sampled at rising edges of ``ctrl_clk``.

#. The host drives ``reg_write``, ``reg_addr`` and, for a write,
   ``reg_wdata``, and raises ``reg_req``. They stay unchanged until
   ``reg_ack`` is high.
#. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high. For a write it is 0.
#. The host lowers ``reg_req``.
#. The block lowers ``reg_ack``. The host raises ``reg_req`` for the next
   access only after it has seen ``reg_ack`` low.

One access is in progress at a time. ``ID`` and ``SCRATCH`` are served in the
ctrl_clk domain and are acknowledged after a few ctrl_clk cycles even while
``rst_n`` is asserted. All other addresses are served in the clk domain, and an
access takes at least 20 clk cycles. No access starts while the logic that
serves it is in reset. The accesses that wait for a condition are listed in
`Where requests meet`_. There is no time-out.

Register map
------------

Addresses are word addresses of 32-bit registers. An address that is not
listed reads 0, ignores writes and is acknowledged. Bits that a register's
table does not list read 0 and ignore writes.

.. list-table:: Address ranges
   :header-rows: 1
   :widths: 28 72

   * - Range
     - Contents
   * - ``0x0000`` to ``0x0043``
     - Top registers (below)
   * - ``0x0800`` to ``0x09FF``
     - Summed spectrum, inactive bank, read only
   * - ``0x1000 (p+1)`` + ``a``
     - Window of partition ``p`` (0 to 3), ``a`` is 12 bits
   * - ``0x5000`` + ``a``
     - All-partitions window, written into each partition, reads 0

Access types: RO is read only (writes ignored), RW is read and write, WO is
write only (reads return 0).

.. list-table:: Top registers
   :header-rows: 1
   :widths: 10 14 8 12 56

   * - Address
     - Name
     - Access
     - Reset
     - Contents and side effects
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x4B505431``
     - Constant. Served in the ctrl_clk domain.
   * - ``0x0001``
     - ``SCRATCH``
     - RW
     - 0
     - 32 bits without function. Served in the ctrl_clk domain, cleared by
       ``ctrl_rst_n`` only.
   * - ``0x0002``
     - ``STATUS``
     - RO
     - see below
     - Status bits (below)
   * - ``0x0003``
     - ``TIME_LO``
     - RO
     - 0
     - Period count, bits 31:0. A read copies bits 35:32 of the same count
       into ``TIME_HI``.
   * - ``0x0004``
     - ``TIME_HI``
     - RO
     - 0
     - [3:0] period count bits 35:32 as copied by the last ``TIME_LO`` read
   * - ``0x0008`` + ``p``
     - ``DROP_COUNT``
     - RO
     - 0
     - Records of partition ``p`` dropped because the event buffer was full,
       saturating at ``0xFFFFFFFF``. Any write clears it.
   * - ``0x0010``
     - ``EVENT_LEVEL``
     - RO
     - 0
     - [10:0] records accepted by the event buffer and not yet transferred at
       ``event_data``, at most 1030 (1024 in the macros and up to 6 in the
       output stages)
   * - ``0x0020``
     - ``SPEC_CTRL``
     - WO
     - 0
     - [0] swap the banks, [1] clear the inactive bank (below)
   * - ``0x0030``
     - ``BIST_CTRL``
     - WO
     - 0
     - [0] start a BIST run. Ignored while a run is in progress.
   * - ``0x0031``
     - ``BIST_CYCLES``
     - RO
     - 0
     - [15:0] cycles from the start of the last run to its end, saturating
       at 65535
   * - ``0x0040`` + ``m``
     - ``BIST_RESULT``
     - RO
     - 0
     - Result of top macro ``m``: 0 and 1 are the event buffer macros, 2 the
       summed spectrum (format below)

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 8 28 12 52

   * - Bit
     - Name
     - After ``rst_n``
     - Meaning
   * - 0
     - BIST busy
     - 0
     - From the start write to the end of the run, including the flush, the
       clears after it and the collection of results
   * - 1
     - BIST done
     - 0
     - A run has ended. Cleared by the next start.
   * - 2
     - BIST fail
     - 0
     - At least one memory macro failed in the last run
   * - 3
     - Spectrum busy
     - 0
     - A swap is pending, the old bank's last increments are still being
       written, or a clear of the inactive bank is running
   * - 4
     - Active bank
     - 0
     - Bank that records are counted in
   * - 5
     - Idle
     - 1
     - Every partition is idle: no channel enabled, no update in flight, no
       record waiting
   * - 6
     - Clear busy
     - 1
     - A lane spectrum or the summed spectrum is being cleared after ``rst_n``
       or BIST

.. list-table:: BIST_RESULT format (top and partition)
   :header-rows: 1
   :widths: 12 24 64

   * - Bits
     - Field
     - Meaning
   * - 31
     - done
     - The macro's last March C- run finished
   * - 30
     - fail
     - A read differed from the expected value
   * - 8:0
     - address
     - First failing address, 0 if none (6 bits used for the 64x64, 8 for the
       256x64, 9 for the 512x64)

The address of each macro's result is listed in `Memory BIST`_.

Summed spectrum
~~~~~~~~~~~~~~~

Address ``0x0800 + 2 bin + c`` reads bin ``bin`` (0 to 255) of the inactive
bank. Column ``c`` = 0 is the count of all records and ``c`` = 1 the count of
records without the pile-up flag. Both counts are 32 bits and saturate. Writes
are ignored.

``SPEC_CTRL`` commands act as follows.

.. list-table:: SPEC_CTRL
   :header-rows: 1
   :widths: 12 88

   * - Value
     - Action
   * - 1
     - The banks swap at the next batch boundary of the top merge (the marker
       that closes the batch). Records of earlier batches are counted in the
       old bank, later ones in the new bank. ``STATUS`` bit 3 is set until the
       last increment of the old bank is written.
   * - 2
     - The inactive bank is cleared (256 writes). ``STATUS`` bit 3 is set
       until the clear is done.
   * - 3
     - The swap as for 1, then the clear as for 2 of the bank that has just
       become inactive, once its last increments are written. Its counts are
       lost.
   * - 0
     - No action

A ``SPEC_CTRL`` write that arrives while a command is still pending is
acknowledged, and then performed, only once the earlier command is done.

In the usual cycle the host reads the inactive bank and clears it (2) while
the active bank counts, then swaps (1) at the end of the interval. The next
interval then starts from zero and the one just ended becomes readable.

Partition window
~~~~~~~~~~~~~~~~

Address ``0x1000 (p+1) + a`` reaches offset ``a`` of partition ``p``.
Address ``0x5000 + a`` writes offset ``a`` of all four partitions and is
acknowledged once every partition has acknowledged. A read at ``0x5000 + a``
returns 0.

.. list-table:: Partition window
   :header-rows: 1
   :widths: 16 16 8 8 52

   * - Offset
     - Name
     - Access
     - Reset
     - Contents and side effects
   * - ``0x000``
     - ``CHAN_ENABLE``
     - RW
     - 0
     - [11:0] enable of partition-local channel ``i`` in bit ``i``. A read
       returns the last value written since ``rst_n`` or the end of the last
       BIST run, which clear it to 0. Write timing below.
   * - ``0x001``
     - ``PART_STATUS``
     - RO
     - see text
     - [0] idle, [1] lane spectrum clear running, [2] BIST done
   * - ``0x008`` + ``k``
     - ``BIST_RESULT``
     - RO
     - 0
     - ``k = 2l`` for the 64x64 of lane ``l``, ``k = 2l + 1`` for its 256x64
   * - ``0x200`` to ``0x3FF``
     - all lanes
     - WO
     - none
     - A write at ``0x200 + off`` writes offset ``off`` of each lane window.
       A read returns lane 0's value.
   * - ``0x400 (l+1)`` + ``off``
     - lane ``l``
     - RW
     - none
     - Lane window, ``off`` is 10 bits (below)

After ``rst_n``, ``PART_STATUS`` reads 0x3 until the lane spectrum clear is
done and 0x1 after it.

A ``CHAN_ENABLE`` write first waits until the lane spectrum clear after
``rst_n`` or BIST is done and no BIST run is in progress. A write that only
enables channels is then acknowledged, and they start at the first period
boundary after the acknowledgement. A write that disables channels stops them
at the next period boundary, or at the one after it when the write reaches
the partition in its phases 61 to 63, discards their open and frozen records and
detector state in the period after it, once their last update has written
back, and is acknowledged at the partition's phase 4 of the period after
that, whatever the phase of the write. The channels it enables start at the
first boundary after the acknowledgement.

.. list-table:: Lane window
   :header-rows: 1
   :widths: 22 78

   * - Offset
     - Contents
   * - ``0x000`` to ``0x07F``
     - State memory. Word ``off[6:1]``, half ``off[0]`` (0 is bits 31:0, 1 is
       bits 63:32). Lane-local channel ``k`` owns words ``16k`` to ``16k+15``,
       whose map is given in :doc:`lane`. A write changes only the addressed
       half.
   * - ``0x080`` to ``0x09F``
     - All channels of the lane, write only. A write at ``0x080 + 2i + h``
       writes half ``h`` of word ``16k + i`` for ``k`` = 0 to 3. A read
       returns channel 0's.
   * - ``0x200`` to ``0x3FF``
     - Spectrum memory. Bin ``off[8:1]``, half ``off[0]``. Half 0 holds
       channel 0 in bits 15:0 and channel 1 in bits 31:16, half 1 holds
       channels 2 and 3.

The windows nest, so one write can reach many channels. For example, global
channel 13 is partition 1, lane 0, lane-local channel 1, and half ``h`` of its
word ``i`` is at ``0x2420 + 2i + h``. A write at ``0x5280 + 2i + h`` writes
that half of word ``i`` of all channels.

With fewer than three lanes (two as built, see :doc:`spec`), the windows and
``BIST_RESULT`` registers of absent lanes read 0 and ignore writes, and the
enable bits of absent channels have no effect, although ``CHAN_ENABLE``
returns them as written.

.. _interface-bist:

Memory BIST
-----------

One controller at the top runs March C- on every memory macro at once, at the
clk frequency. The host starts and ends a run through the register port
alone.

#. Write 1 to ``BIST_CTRL`` (``0x0030``). ``STATUS`` bit 0 (BIST busy) is set
   and bit 1 (BIST done) is cleared.
#. Read ``STATUS`` (``0x0002``) until bit 0 is 0 and bit 1 is 1. Busy covers
   the whole run, including the flush, the clears after it and the
   collection of the results.
#. Read ``STATUS`` bit 2 (BIST fail), which is 1 when at least one macro
   failed, and ``BIST_CYCLES`` (``0x0031``) for the length of the run.
#. Read the ``BIST_RESULT`` register of each macro (below). Bit 31 (done) is 1
   once the macro's March C- run has finished, bit 30 is 1 on a fail, and bits
   8:0 give the first failing address, or 0 when the macro passed.

A full run must take at most 20,000 clk cycles. As built it takes 5,653
(bench run ``bist``), at one lane as at two, set by March C- on the 512x64: 10 operations a word, so
5,120 operations, plus entry, exit, the clears and the collection of results.
The results are cleared by ``rst_n`` and stay readable until the next start.
``PART_STATUS`` bit 2 of each partition shows that the partition's March C-
generator has finished.

.. list-table:: BIST result registers
   :header-rows: 1
   :widths: 10 10 10 6 12 52

   * - Address
     - Level
     - Instance
     - Lane
     - Memory
     - Macro
   * - ``0x1008``
     - kpt_part
     - ``u_part0``
     - 0
     - state
     - ``g_lane[0].u_lane.u_state.g_64.u_macro`` (64x64)
   * - ``0x1009``
     - kpt_part
     - ``u_part0``
     - 0
     - spectrum
     - ``g_lane[0].u_lane.u_spectrum.g_256.u_macro`` (256x64)
   * - ``0x100A``
     - kpt_part
     - ``u_part0``
     - 1
     - state
     - ``g_lane[1].u_lane.u_state.g_64.u_macro`` (64x64)
   * - ``0x100B``
     - kpt_part
     - ``u_part0``
     - 1
     - spectrum
     - ``g_lane[1].u_lane.u_spectrum.g_256.u_macro`` (256x64)
   * - ``0x2008``
     - kpt_part
     - ``u_part1``
     - 0
     - state
     - ``g_lane[0].u_lane.u_state.g_64.u_macro`` (64x64)
   * - ``0x2009``
     - kpt_part
     - ``u_part1``
     - 0
     - spectrum
     - ``g_lane[0].u_lane.u_spectrum.g_256.u_macro`` (256x64)
   * - ``0x200A``
     - kpt_part
     - ``u_part1``
     - 1
     - state
     - ``g_lane[1].u_lane.u_state.g_64.u_macro`` (64x64)
   * - ``0x200B``
     - kpt_part
     - ``u_part1``
     - 1
     - spectrum
     - ``g_lane[1].u_lane.u_spectrum.g_256.u_macro`` (256x64)
   * - ``0x3008``
     - kpt_part
     - ``u_part2``
     - 0
     - state
     - ``g_lane[0].u_lane.u_state.g_64.u_macro`` (64x64)
   * - ``0x3009``
     - kpt_part
     - ``u_part2``
     - 0
     - spectrum
     - ``g_lane[0].u_lane.u_spectrum.g_256.u_macro`` (256x64)
   * - ``0x300A``
     - kpt_part
     - ``u_part2``
     - 1
     - state
     - ``g_lane[1].u_lane.u_state.g_64.u_macro`` (64x64)
   * - ``0x300B``
     - kpt_part
     - ``u_part2``
     - 1
     - spectrum
     - ``g_lane[1].u_lane.u_spectrum.g_256.u_macro`` (256x64)
   * - ``0x4008``
     - kpt_part
     - ``u_part3``
     - 0
     - state
     - ``g_lane[0].u_lane.u_state.g_64.u_macro`` (64x64)
   * - ``0x4009``
     - kpt_part
     - ``u_part3``
     - 0
     - spectrum
     - ``g_lane[0].u_lane.u_spectrum.g_256.u_macro`` (256x64)
   * - ``0x400A``
     - kpt_part
     - ``u_part3``
     - 1
     - state
     - ``g_lane[1].u_lane.u_state.g_64.u_macro`` (64x64)
   * - ``0x400B``
     - kpt_part
     - ``u_part3``
     - 1
     - spectrum
     - ``g_lane[1].u_lane.u_spectrum.g_256.u_macro`` (256x64)
   * - ``0x0040``
     - kpt_top
     - top
     - none
     - event0
     - ``u_event_buffer.g_macro[0].u_sram.g_512.u_macro`` (512x64)
   * - ``0x0041``
     - kpt_top
     - top
     - none
     - event1
     - ``u_event_buffer.g_macro[1].u_sram.g_512.u_macro`` (512x64)
   * - ``0x0042``
     - kpt_top
     - top
     - none
     - summed
     - ``u_summed_spectrum.u_sram.g_512.u_macro`` (512x64)

The table lists the 19 macros of the two lanes as built. In a partition,
lane ``l`` reports its state memory at offset ``0x008 + 2l`` and its spectrum
memory at ``0x009 + 2l`` of the partition window, so the registers of lane 2
(``0x100C`` and ``0x100D`` in ``u_part0``, and so on) read 0. Built with one
lane (``LANES = 1``, as in release 2.0), the block has 11 macros, and the
registers of lane 1 (``0x100A`` and ``0x100B`` in ``u_part0``, and so on)
read 0 as well. The macro names are the instance paths inside the level's
netlist.

While a run is in progress the other ports behave as follows. The register
accesses are listed in `Where requests meet`_.

.. list-table:: Ports during BIST
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Behaviour
   * - ``sample*_ready``
     - Low from the start until the hold is released. Samples accepted and
       not yet processed are discarded.
   * - ``event_valid``, ``event_data``
     - ``event_valid`` goes low at the start, and the record on offer is
       lost. No record leaves during the run, and every record held in the
       block is discarded.
   * - ``raw_in``, ``raw_out``
     - Not affected
   * - ``time_sync``
     - Handled as usual. The period count and phase keep running.
   * - Register port
     - Served, except the accesses that wait for the end of the run

After a run every channel is disabled, both summed spectrum banks and the
lane spectra are cleared with bank 0 active, and the memory contents are
lost, so the host configures the channels again.

.. _interface-contention:

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource. "Order free" means that either outcome can occur and the
verification must accept both.

.. list-table:: Register accesses against the datapath
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - Host access to the state memory against the update program
     - The host access is served in a configuration cycle and cannot collide
       in the macro. It waits for the next such cycle, which comes in each
       16-cycle slot.
   * - Host read of a word that the program writes back (words 0 to 5 of the
       channel block), channel enabled
     - Returns the value before or after the write-back of the update in
       flight (order free)
   * - Host write to a word that the program writes back (words 0 to 5),
       channel enabled
     - The write-back of an update in flight can overwrite it (order free).
       Where the written word 0 stands, a record of the channel that is
       released, or frozen by a pile-up, before the channel's next write-back
       takes its amplitude from it. The defined sequence is disable, write,
       enable.
   * - Host write to a word that the program only reads (initial words 6 to
       11, coefficients 12 and 13), channel enabled
     - Every update and release that starts after the acknowledgement uses
       the new value. One in flight uses the old or the new value (order
       free). Words 14 and 15 are not used by the lane.
   * - ``CHAN_ENABLE`` write against an update in flight of a channel it
       disables
     - The update completes and writes back, its records are discarded, then
       the write is acknowledged
   * - Host read of a lane spectrum word against an increment of that bin
     - Each channel field returns its count before or after the increment
       (order free). A field is never torn.
   * - Host write of a lane spectrum word against an increment of that bin
     - The field of the incremented channel ends with the written value or
       with the increment's result (order free). The other fields take the
       written value.
   * - Host read of the summed spectrum against increments
     - They do not meet on a word, because increments go to the active bank
       and reads to the inactive bank. A read waits while ``STATUS`` bit 3 is
       set, so it always returns a settled count.
   * - Swap against increments
     - Each record is counted in exactly one bank, the one active when the
       record left the top merge. Increments still queued for the old bank
       are written to it after the swap, and ``STATUS`` bit 3 stays set until
       the last of them is written, so summed spectrum reads and a following
       ``SPEC_CTRL`` command wait for them.
   * - Clear of the inactive bank against increments
     - They work on different banks, and no increment is lost
   * - ``SPEC_CTRL`` write while a command is pending
     - Acknowledged and performed once the earlier command is done
   * - ``event_ready`` low with the event buffer full
     - ``event_data`` holds the record on offer. Each record that reaches the
       full buffer is dropped and counted in ``DROP_COUNT`` of its partition,
       and is still counted in the spectra. A record that arrives in the
       cycle in which a full buffer passes one on is dropped too, because the
       buffer is judged full before that cycle's read. The records kept leave
       in their order.
   * - ``DROP_COUNT`` write against a drop of the same partition in the same
       cycle
     - The count reads 0 after the write, the record dropped in that cycle is
       not counted
   * - ``TIME_LO`` read against a period boundary
     - ``TIME_LO`` and the copy into ``TIME_HI`` come from the same count
   * - All-partitions write
     - Performed in each partition. The partitions can perform it in
       different cycles, so enables written this way can take effect in
       different periods (order free between partitions).

.. list-table:: BIST against traffic and register accesses
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - BIST start against sample traffic
     - ``sample*_ready`` goes low with the hold. Samples accepted before it
       and not yet processed are discarded.
   * - BIST start against records in flight
     - All records in the lanes, the batch sorters, the record ports, the
       merge and the event buffer are discarded, including the record on offer
       at ``event_data``. No record leaves during the run.
   * - BIST start against spectrum state
     - Lane spectra and both summed spectrum banks are cleared after the run,
       with bank 0 active. A swap or clear pending at the start is dropped.
   * - BIST start during a run
     - Ignored
   * - Access to a lane memory window or the summed spectrum during a run
     - Waits until the run has ended, and for a spectrum also until its clear
       after the run is done, then is performed
   * - ``CHAN_ENABLE`` write during a run
     - Waits until the run and the clears after it are done, then is
       performed, so it decides the enables after the run
   * - ``SPEC_CTRL`` write during a run
     - Waits until the run and the clears after it are done, then is
       performed
   * - Any other register access during a run
     - Served as usual. ``DROP_COUNT`` keeps its value through a run.
   * - ``time_sync`` during a run
     - Handled as usual. The time base keeps running through BIST.

.. list-table:: time_sync against traffic
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - ``time_sync`` with all channels disabled and nothing in flight
     - The phase restarts, records and samples are not affected
   * - ``time_sync`` with traffic running
     - Only the count is cleared at a boundary. Records released afterwards
       whose step came before the clear keep their old timestamps, so the
       timestamps at ``event_data`` start again from 0 after them.
   * - ``TIME_LO`` read in the cycle of the clear
     - Returns the count before or after the clear (order free)

.. _interface-resets:

Resets during accesses
----------------------

The reset lengths are given in :ref:`spec-reset-length`.

.. list-table:: Resets against register accesses
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - ``rst_n`` alone during an access to a clk-domain register
     - If the access had already completed in the clk domain, it can still be
       acknowledged in the first two or three ctrl_clk cycles of the reset,
       with read data from before the reset. Otherwise the ctrl half abandons
       it once it sees the reset, and because ``reg_req`` is still high, it is
       started again after the clk domain leaves reset and acknowledged once,
       with read data from after the reset. Which of the two happens depends
       on the cycle of the reset (order free). An effect from before the reset
       is cleared by the reset, except a write to a lane memory, which is
       written again with the same data.
   * - ``rst_n`` alone during an access to ``ID`` or ``SCRATCH``
     - Served as usual
   * - ``ctrl_rst_n`` alone during an access
     - ``reg_ack`` goes low at once and the access is abandoned on the port.
       If the request had already reached the clk half, the access completes
       there and its reply is discarded. A write can therefore be performed
       or not (order free) and must be repeated after the reset.
   * - Both resets together
     - The access is abandoned and all clk-domain registers return to their
       reset value
   * - Access raised in the first cycle after ``ctrl_rst_n`` ends
     - Served normally. A clk-domain access waits until the clk half has
       finished and discarded any access abandoned by the reset.
   * - Access raised in the first cycle after ``rst_n`` ends
     - Served once the clk domain has left reset. ``CHAN_ENABLE`` writes,
       ``SPEC_CTRL`` writes and spectrum accesses then wait for the clears
       after reset.
   * - Any port during a reset
     - ``sample*_ready`` and ``event_valid`` are low while ``rst_n`` is
       asserted and until the partitions have left reset. ``reg_ack`` stays
       low while ``ctrl_rst_n`` is asserted.

.. list-table:: Resets against traffic
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - ``rst_n`` alone while a sample is on offer
     - ``sample*_ready`` goes low as the reset is asserted, so no sample is
       transferred during the reset. A sample still on offer once the
       partition has left reset is accepted and dropped, because the reset
       disables every channel.
   * - ``rst_n`` alone while a record is on offer
     - ``event_valid`` goes low as the reset is asserted. The record on offer
       and every record held in the block are lost.
   * - ``rst_n`` alone during ``raw_in`` traffic
     - No effect. ``raw_out`` keeps following ``raw_in`` by 2 cycles.
   * - ``time_sync`` while ``rst_n`` is asserted
     - Ignored, since the time base is held in reset
   * - ``ctrl_rst_n`` alone during sample, record or ``time_sync`` traffic
     - No effect. Only the ctrl half of the register bridge and ``SCRATCH``
       are reset.
