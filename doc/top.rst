Top level
=========

The top level (``kpt_top``) holds the four partitions ``u_part0`` to
``u_part3`` and the units of the top band: the reset and clock structure, the
time base, the register bridge and register decode, the configuration master,
the four-way merge, the event buffer, the summed spectrum, the BIST controller
and the two stages of the raw capture bus. The ports and the register map are
specified in :doc:`interface`. This chapter describes how the units work and
what they do where requests meet on one resource.

.. list-table:: Units of the top band
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Function
   * - ``kpt_reg_bridge``
     - Register port on ctrl_clk, carried into the clk domain
       (``kpt_reg_bridge_ctrl``, ``kpt_reg_bridge_clk``)
   * - ``kpt_top_regs``
     - Decode of the top register map, one access at a time
   * - ``kpt_cfg_master``
     - Configuration bus to the partitions, and the status reads after reset
       and BIST
   * - ``kpt_time_base``
     - Phase, period count, ``time_sync`` and the period strobes
   * - ``kpt_record_port``
     - Top-side register of each partition's record stream, with the channel
       made global
   * - ``kpt_merge``
     - Four-way merge of the partitions' batches
   * - ``kpt_event_buffer``
     - 1024-entry FIFO on two 512x64 macros, the north event port and the
       drop counters
   * - ``kpt_summed_spectrum``
     - Two banks of 256 bins on one 512x64 macro
   * - ``kpt_bist_ctrl``
     - BIST sequence of the partitions and the top's macros
   * - ``kpt_bist_engine``
     - March C- on one 512x64, one in each of the event buffer's macros and
       one in the summed spectrum
   * - ``kpt_raw_stage``
     - The two stages of the raw capture bus
   * - ``kpt_incrementer``
     - Increment with a logarithmic carry, used by every counter wider than
       8 bits

Every port between a partition and the top band is registered on the top's
side. The sample ports pass from the die edge to the partitions with no logic.

Clocks and resets
-----------------

While ``scan_mode`` is high, ``kpt_clock_mux`` clocks the ctrl_clk domain
from ``clk``. In functional and BIST mode it passes ``ctrl_clk``.

``rst_n`` and ``ctrl_rst_n`` each pass a ``kpt_reset_sync`` in their own
domain (asynchronous assertion, release after two flops). The synchronized clk
reset drives every flop of the top band and one register stage per partition,
so all four partitions receive their reset at the same depth. Each stage is
followed by a ``kpt_reset_mux`` that passes ``rst_n`` in scan mode, because the
stage is a scan flop.

Each reset also enters the other domain through a two-flop ``kpt_sync``, which
synchronizes assertion and release alike, followed by a ``kpt_reset_mux``. The
synchronized value is used as a synchronous condition in the bridge and never
clears a flop asynchronously.

.. list-table:: Reset crossings
   :header-rows: 1
   :widths: 26 20 54

   * - Source
     - Into
     - Source flop and use
   * - ``rst_n``
     - ctrl_clk
     - The last flop of a four-stage chain behind the clk reset synchronizer
       (``logic_ready``). It falls with the reset and rises four cycles after
       the clk domain leaves reset, when the partitions are out of reset. The
       ctrl half of the bridge issues no access while it is low.
   * - ``ctrl_rst_n``
     - clk
     - A ctrl_clk flop that falls with the reset and rises one cycle after the
       ctrl_clk domain leaves reset. The clk half of the bridge takes no
       request while it is low.

Because both crossing signals come from flops that are cleared at once and
released late, each of them stays low for the reset length plus the release
of its own domain (at least 48 ns for ``rst_n``, at least 120 ns for
``ctrl_rst_n``). A reset that meets the minimum lengths of
:ref:`spec-reset-length` is therefore always seen by the other domain's
synchronizer.

Time base
---------

``kpt_time_base`` keeps the 6-bit phase and the 36-bit period count.
``time_sync`` is registered at the west edge, passes one more register, and is
then judged against the idle condition: every partition's registered
``cfg_idle``, and no record held in the merge or the record ports. The end
markers that every partition sends each period do not count as held records.
The decision is registered, so the phase and count change at edge E+3.

.. list-table:: time_sync
   :header-rows: 1
   :widths: 30 70

   * - Condition at the time base
     - Action
   * - All idle
     - Phase and count are 0 in the cycle from edge E+3. A tick with clear is
       sent.
   * - Not idle
     - A clear is kept pending. The next boundary (phase 63 to 0) at or after
       E+3 loads count 0 and sends its tick with clear.

The tick is registered once in the time base and once more in a register per
partition, so every partition sees ``period_tick`` in top phase 1 and starts
its own phase 0 in top phase 3.

Register bridge
---------------

The ctrl half registers the port inputs. ``ID`` and ``SCRATCH`` are served
there and acknowledged two ctrl_clk cycles after the request, whatever the
state of the clk domain. Every other address is passed to the clk half by a
level request (``cross_req``) with address and data held in registers without
reset. The clk half synchronizes the request, runs the access in
``kpt_top_regs``, holds the read data in a register without reset, and raises
``cross_ack`` one cycle later. The ctrl half synchronizes the acknowledge,
takes the data, lowers the request and acknowledges the host. The clk half
lowers ``cross_ack`` when it sees the request low.

.. list-table:: Bridge rules
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Reason
   * - The ctrl half issues only while the clk domain is ready and
       ``cross_ack`` is seen low
     - A new request never meets the acknowledge of the previous one
   * - The clk half takes a request only after it has seen ``cross_req`` low
       since its last access, its own reset or a ctrl reset
     - A request left high across a clk reset is abandoned by the ctrl half
       and issued again, so it cannot also run from its old level
   * - An access handed to ``kpt_top_regs`` always completes
     - A partition access cannot be cut, because every request gets exactly
       one ``cfg_ack``
   * - The clk half drops the reply if the request fell or the ctrl domain
       was reset while the access ran
     - The requester is gone, and a new request must not receive the old data
   * - The ctrl half leaves a waiting access when the clk domain goes into
       reset, and issues it again once the clk domain is ready and
       ``cross_ack`` is low
     - The host keeps ``reg_req`` high and gets exactly one acknowledge, with
       data from after the reset
   * - Held address, data and reply registers have no reset
     - A reset of one domain never changes a value that the other domain may
       be sampling

An access that completed in the clk domain just before ``rst_n`` can still be
acknowledged in the first two or three ctrl_clk cycles of the reset, while the
reset passes the synchronizer. Its read data is from before the reset, because
the reply register has no reset. Writes to ``ID`` and ``SCRATCH`` are
acknowledged with ``reg_rdata`` 0, like every other write. The outcomes seen
at the port are listed in :ref:`interface-resets`.

Register decode and configuration master
----------------------------------------

``kpt_top_regs`` registers the decoded address region in the cycle after the
access starts and completes plain registers in the next cycle. Partition and
all-partition windows go to ``kpt_cfg_master``, summed spectrum reads and
``SPEC_CTRL`` writes to the summed spectrum, and these wait for their unit.

``kpt_cfg_master`` issues one request at a time. It registers ``cfg_valid``,
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` in one copy per partition, and
registers every ``cfg_ack`` and ``cfg_rdata`` before use. An all-partitions
write completes when all four partitions have acknowledged.

When the host is not using the bus, the master reads the partitions itself.
After ``rst_n`` it reads ``PART_STATUS`` of each partition in turn until bit 1
(lane spectrum clear) is 0. After BIST it first reads the six ``BIST_RESULT``
registers of each partition, collects their fail bits for ``STATUS`` bit 2,
and then waits for the clears in the same way. ``STATUS`` bit 6 is set while
these reads run or the summed spectrum clears both banks.

Merge and records
-----------------

Each ``kpt_record_port`` takes its partition's record stream into an output
register and a spare register, so ``record_ready`` comes from a flop. A record
is transferred at an edge where ``record_valid`` and ``record_ready`` are both
high. The port adds ``12 p`` to the channel field of records (not of
markers).

``kpt_merge`` takes the four record ports' streams (``N = 4``).

.. list-table:: kpt_merge ports
   :header-rows: 1
   :widths: 30 12 58

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Clock and asynchronous reset
   * - ``hold``
     - in
     - No item is forwarded while high
   * - ``flush``
     - in
     - Discards every buffered item and the output
   * - ``in_valid[N-1:0]``, ``in_marker[N-1:0]``, ``in_data[N-1:0][63:0]``
     - in
     - Input streams, one record or end marker per transfer
   * - ``in_ready[N-1:0]``
     - out
     - Registered ready of each input
   * - ``out_valid``, ``out_marker``, ``out_data[63:0]``
     - out
     - Merged stream, registered
   * - ``out_ready``
     - in
     - Ready of the receiver
   * - ``idle``
     - out
     - No record held (end markers do not count)

Each input has a two-entry buffer whose head is a flop, so ``in_ready``
comes from a flop and one item per cycle passes when the head is taken every
cycle. The merge forwards only when every input shows a head. If every head
is an end marker it emits one marker and takes them all. Otherwise it takes
the record with the smallest key, fraction (bits 3:0) and then global channel
(bits 63:58). The 10-bit keys are compared pairwise in parallel, and a head
wins when it is below every other head, so the select needs one compare and
one AND of N-1 results.

A record leaves the merge only when the summed spectrum's increment queue has
room. A marker always leaves and marks a batch boundary for the summed
spectrum. Every record that leaves goes to both the event buffer and the
summed spectrum.

Event buffer
------------

Entry ``k`` of the 1024-entry FIFO is word ``k >> 1`` of macro ``k & 1``. A
record is stored in a pending write register of its macro. Each cycle, a read
takes its macro first and a pending write goes to a macro that no read uses.
Writes to one macro arrive at most every other cycle and reads to one macro are
at most every other cycle, so a pending write always leaves before the next
record for its macro arrives (an assertion checks this). An entry is read only
once it has left its pending register.

Reads run ahead into a five-entry output queue. A read is issued only while
the reads in flight and the queue hold fewer than five records, which covers
the three-cycle read latency and the register at the port, so one record per
cycle is sustained. ``event_data`` and ``event_valid`` come from flops.

A record that arrives while 1024 entries are stored is dropped and counted in
the saturating ``DROP_COUNT`` of its partition (channel divided by 12). The
count is updated one cycle after the drop, and a ``DROP_COUNT`` write is
applied with the same delay, so a write still wins over a drop of its own
cycle.
``EVENT_LEVEL`` counts records from acceptance to transfer at the port, at
most 1030.

Summed spectrum
---------------

Bin ``n`` of bank ``b`` is word ``{b, n}``. The low 32 bits count all records,
the high 32 bits the records without the pile-up flag. Both counts saturate.

Records enter a 32-entry queue tagged with the bank that is active when they
leave the merge. One macro access is made per cycle, chosen in this order:

#. The write-back of the increment read four cycles earlier
#. The clear of both banks after reset or BIST (512 writes)
#. A host read of the inactive bank
#. The read of the increment at the head of the queue
#. The clear of the inactive bank (256 writes)

An increment reads in cycle t, finds the data in cycle t+3, and writes back in
cycle t+4, so at most one increment starts every two cycles on average. A read
sees every write issued before it. The three writes it can miss (from the
reads in cycles t-1, t-2 and t-3) are compared with its bin one cycle early,
and the newest matching result replaces the read data. A burst on one bin
therefore loses no count.

``SPEC_CTRL`` is accepted only when no command is pending, no clear runs and
the BIST hold is low. A swap flips the active bank at the next marker. The
swap is complete when every increment tagged with the old bank has been
written, and only then does a clear of the new inactive bank start. Host reads
wait while a command is pending, a clear runs or BIST holds the unit, so a
read always returns a settled count.

.. list-table:: Requests on the summed spectrum
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - Increment against an increment of the same bin in flight
     - Forwarded, both counted
   * - Swap against increments
     - Each record counts in the bank active when it left the merge
   * - Clear or host read against increments
     - Never the same bank, and the clear or read waits for the old bank's
       last increment
   * - ``SPEC_CTRL`` write while a command is pending
     - Acknowledged when the earlier command is done
   * - BIST against everything
     - Queue, pipeline and commands are discarded, bank 0 becomes active and
       both banks are cleared

BIST controller
---------------

``kpt_bist_ctrl`` runs the same sequence for every macro. The partitions get
``bist_hold`` and ``bist_run`` through one register each. The three top
engines and the top units take them directly.

.. list-table:: BIST sequence
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Action
   * - Start
     - A ``BIST_CTRL`` write with bit 0 set while idle. The event on offer is
       withdrawn at once.
   * - Hold
     - ``bist_hold`` rises. The top units stop and gate their macro enables.
   * - Run
     - Three cycles later ``bist_run`` rises. Each engine and each
       partition's March C- generator waits 2 cycles before it enables the
       BIST ports of its macros.
   * - Done
     - When all four partitions and the three top engines report done,
       ``bist_run`` falls.
   * - Release
     - Three cycles later the hold falls and a one-cycle flush clears the
       merge, the record ports, the event buffer and the summed spectrum.
   * - Collect
     - The configuration master reads the partition results and waits for the
       partitions' spectrum clears, and the summed spectrum clears both banks.
       Then ``STATUS`` bit 0 falls, bit 1 rises and ``BIST_CYCLES`` is loaded.

``BIST_CYCLES`` counts from the start to the end of the collect step and
saturates at 65535. A run on the top macros alone took 5653 cycles in the
unit testbench. The top's ``BIST_RESULT`` registers keep the done bit after
``bist_run`` falls and clear it at the next start.

Raw capture bus
---------------

``raw_in`` is registered in two stages without reset. The first stage is
placed at the band's south side above the channel between ``u_part1`` and
``u_part2``, the second at the north edge.

Testbenches
-----------

The unit testbenches in ``tb/top`` run in Verilator and in the simulator.
``make unit-bench`` runs them and the partition's unit benches
(:doc:`partition`) in the four-state simulator, four at a time, with a log
per run in ``build/unit/log``. A run passes only when the testbench prints its
pass line and the simulator exits with status 0. A failed assertion in the
RTL, such as the lane core's bound on the host wait, sets the exit status but
leaves the testbench's own verdict alone. Continuous integration runs the
target and its bad case, a patch in ``tests/cases/unit_bench`` that keeps the
lane core's host-wait count running across a phase restart, and passes the
bad case only when a run fails.

.. list-table:: Unit testbenches
   :header-rows: 1
   :widths: 28 72

   * - Testbench
     - Checks
   * - ``kpt_bridge_tb``
     - Each reset alone and both together, 80 ns long, at every clk cycle
       from 0 to 96 of a write, with a register target of random latency up
       to 80 cycles. No access runs twice, the first access after a ctrl reset
       gets its own data, and ``ID`` and ``SCRATCH`` answer during ``rst_n``.
   * - ``kpt_event_buffer_tb``
     - Order, drops and their counts when full, one write and one read per
       cycle (2992 records in 3000 cycles), a BIST hold in mid-traffic and the
       flush after it
   * - ``kpt_summed_spectrum_tb``
     - Bursts of 48 records on one bin and on two or three neighbouring bins
       against a count model, swaps at markers, clears under traffic, a
       command waiting for another, BIST and the clear after it
   * - ``kpt_top_unit_tb``
     - The top with its partitions: ``ID``, ``SCRATCH``, the clears after
       reset, ``time_sync`` while idle, the raw bus delay, a swap, and a full
       BIST run with its results. An idle ``time_sync`` sampled at the edge
       that begins each of the 64 phases gives phase 0 and count 0 from edge
       E+3. A write and read-back at ``0x2400`` with ``time_sync`` 0 to 60 clk
       cycles after ``reg_req`` rises, the access begun after each phase of
       a slot in turn, of which at least 100 accesses must wait in the lane
       core across the phase restart

The phase sweep of ``kpt_top_unit_tb`` fails at phase 15 when the record
ports count the partitions' end markers as held records, and its host access
sweep fails on the lane core's host-wait assertion when the wait it counts
does not restart with the phase.
