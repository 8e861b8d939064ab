Integration
===========

elorn-kpt is handed to chip integration as one hardened block, ``kpt_top``,
which contains four instances of the hardened partition ``kpt_part``. The
block sits between the analog front end to the south and the readout block to
the north. This chapter lists what is handed over and what the chip must
provide. The ports and registers are specified in :doc:`interface`.

Views
-----

The views are built by the repository's Makefile from a clean checkout into
``build/``. They are generated files and are not committed. ``make route``
builds both levels to GDS in about 4 minutes at 8 threads, and ``make
signoff`` adds the sign-off outputs.

.. list-table:: Views handed over
   :header-rows: 1
   :widths: 24 20 30 26

   * - View
     - Levels
     - Built by
     - State
   * - SDC of the modes func, shift and bist
     - both
     - committed in ``constraints/``
     - available
   * - Netlist after synthesis
     - both
     - ``make synth-LEVEL``
     - available
   * - Placed DEF
     - both
     - ``make place-LEVEL``
     - available
   * - Scan chain list
     - both
     - ``make place-LEVEL``
     - available
   * - LEF and Liberty (slow, typical, fast)
     - partition
     - ``make abstract-kpt_part``
     - from the routed partition, one corner per session
   * - Routed DEF, GDS and netlist
     - both
     - ``make route`` (``build/LEVEL/final.def``, ``final.gds``, ``final.v``)
     - available
   * - SPEF at the three corners
     - both
     - ``make signoff`` (``build/signoff/LEVEL/parasitics/``)
     - available
   * - LEF and Liberty
     - top
     - not yet in the Makefile
     - not built
   * - BIST register map
     - top
     - this chapter, section BIST
     - available

The design is not yet signed off. The results against the targets are kept in
the repository's README and in the run records. The top's own LEF and
Liberty are not built yet.

Clocks and resets
-----------------

.. list-table:: Clocks to be provided
   :header-rows: 1
   :widths: 14 18 22 46

   * - Clock
     - Pin
     - Frequency
     - Notes
   * - ``clk``
     - south, beside ``raw_in``
     - 125 MHz, 25 MHz in shift
     - Uncertainty 0.24 ns setup and 0.05 ns hold, same clock as the front
       end's sample and capture buses and the readout's event bus
   * - ``ctrl_clk``
     - east
     - 25 MHz
     - Asynchronous to ``clk``. Not used in shift, where the ctrl_clk domain
       runs from ``clk``.

Both clocks must run while either reset is asserted. Each reset must last at
least the length given in :ref:`spec-reset-length`. After ``rst_n`` the chip
must give one ``time_sync`` with every channel disabled before channels are
enabled, so that the periods follow the front end's frame.

Port budgets
------------

The budgets at the top's ports are listed with the ports in
:doc:`interface`. They are external delays relative to ``clk`` or
``ctrl_clk`` at the port, with a minimum of 0 ns.

Every port between a partition and the top band is registered on both sides,
so each budget inside the block is one wire from a flop to a flop. The
partition's sample ports pass from the die edge to the partition through port
buffers alone, so the partition's sample budget is the top's 3.2 ns plus that
wire. The derivation is given in the section Partition port budgets of the
constraints' README.

.. list-table:: Partition port budgets
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Budget
     - Clock and mode
   * - ``sample_data``, ``sample_valid`` in, ``sample_ready`` out
     - 3.5 ns
     - clk, func and bist
   * - ``record_*``, ``cfg_*``, ``bist_*``, ``period_*``, ``rst_n``
     - 4.0 ns
     - clk, func and bist
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - 20 ns
     - clk, shift

The budgets are checked in flat timing with the extracted parasitics of both
levels, as described in the next section.

Flat timing
-----------

The two levels are also timed as one flat design by ``scripts/flat_timing.sh``
(``make flat-timing``). It reads the routed netlist and the parasitics that
sign-off writes for each level, from ``build/signoff/kpt_part`` and
``build/signoff/kpt_top`` unless ``PART_SIGNOFF_DIR`` and ``TOP_SIGNOFF_DIR``
name other folders. ``kpt_top`` is linked with the partition's netlist in its
four instances, and each instance is annotated with the partition's
parasitics. The top's SDC is read with propagated clocks, in one timer session
for each of the modes func, shift and bist at each of the three corners. The
check fails on negative setup or hold slack unless ``flat_timing`` is listed
in ``signoff/pending``, on a driver without parasitics, on an error or a
warning of the timer, and on a broken partition budget.

The budgets are checked at every partition port except ``clk``. The arrival is
measured from the mean clock arrival at the partition's own registers. The
partition's SDC counts the latest arrival at an input from the late clock
arrival at its reference register and the earliest from the early one, and an
output the other way round, so the check takes the mean of the late or of the
early clock arrivals in the same way. The arrival is read at the port buffer
inside the partition, at its input for an input port and at its output for an
output port, so the short wire between that buffer and the pin is counted
against the top for an input and left out for an output.

.. list-table:: Budget rules in flat timing
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - Latest arrival
     - Earliest arrival
   * - Input
     - at most the budget
     - not before the mean clock arrival
   * - Output
     - at most the period less the budget and the 0.24 ns setup uncertainty
     - not before 0.05 ns after the mean clock arrival

``scan_en`` and ``scan_mode`` are held by case analysis, and a port that no
clocked path reaches (``rst_n`` in shift) has no arrival to judge. Both are
listed in the output. Note that in a flat session the top's SDC counts the
top's port budgets from the mean over every register of the chip, while the
top's own sign-off counts the top's registers alone. The check prints the mean
of the top, of each partition and of the chip.

``scripts/sram_paths.sh`` (``make sram-paths``) reads the same flat design in
func at the three corners and reports the functional paths of every memory:
the worst setup and hold slack at ``A_ADDR``, ``A_DIN``, ``A_BM``, ``A_MEN``,
``A_WEN`` and ``A_REN``, and from ``A_DOUT`` to its capture register. Setup
must keep 0.4 ns of slack and hold must be met, unless ``sram_path_slack`` is
listed in ``signoff/pending``. The number of memories timed must equal the
number of memory instances in the netlists.

Both checks exit with 1 on a miss and with 2 when they cannot run. Both were
seen to fail on ``tests/cases/flat_timing/slow_data.sdc``, which doubles the
late delay of every data path. ``make flat-timing-bad-case`` runs that case at
the slow corner in func and passes when both checks report a miss.

Raw capture bus
---------------

``raw_in`` enters at the south edge in the channel between ``u_part1`` and
``u_part2`` and ``raw_out`` leaves at the north edge above it, 2 cycles later.
The two register stages belong to the front end's owner and are placed by this
block, the first at the band's south side and the second at the north edge.
They have no reset.

Power
-----

The block's supply pins are on TopMetal2, which carries power alone. The
static IR drop inside the block is at most 3% of each rail, shared as 1.5% in
the partition and 1.5% at the top. Drops outside the block come on top of this
and belong to the chip's budget.

Scan
----

The block has 16 scan chains, shifted at 25 MHz on ``clk`` with ``scan_mode``
and ``scan_en`` high. Capture uses ``scan_en`` low with ``scan_mode`` high.
While ``scan_mode`` is high, the resets come straight from the ports, so the
chip must hold ``rst_n`` and ``ctrl_rst_n`` high during shift.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 30 40

   * - Ports
     - Chains
     - Level
   * - ``scan_in[3p+2:3p]``, ``scan_out[3p+2:3p]``
     - 3 per partition
     - ``u_part0`` to ``u_part3`` (``p`` = 0 to 3)
   * - ``scan_in[15:12]``, ``scan_out[15:12]``
     - 4
     - Top

Chain lengths must lie within 10% of each other at each level. The chains are
stitched by location after placement, and the flow writes the chain list of
each level with the build. The lengths as placed are given in
:doc:`floorplan`.

Scan shift
~~~~~~~~~~

``make scan-shift`` simulates shift on the routed netlists of both levels
(``scripts/scan_shift.sh LEVEL``) with the kit's cell models and the bench
models of the memories. The top is simulated with the routed partition in its
four instances, so all 16 chains shift at once. With ``scan_mode`` and
``scan_en`` high, both resets held inactive and ``clk`` at 40 ns, every chain
receives a flush of zeros, a flush of ones, 0101... and 0011..., the last two
inverted on odd chains so that crossed chains are caught. Each scan output
must show every bit exactly the chain's length in cycles after it entered,
with the length taken from the chain list, and it is never allowed to be
unknown once the first bit has arrived. The first one after the zero flush
gives the length seen. The script prints the expected and seen length of each
chain and fails on any mismatch, a missing input or a simulator error. Because
shift passes zeros through the reset synchronizers, a passing run also shows
that the reset bypass keeps every domain out of reset in scan mode.

The netlists and chain lists default to ``build/LEVEL/final.v`` and
``build/LEVEL/scan_chains.tsv`` and can be replaced through
``SCAN_SHIFT_PART_NETLIST``, ``SCAN_SHIFT_TOP_NETLIST``,
``SCAN_SHIFT_PART_CHAINS`` and ``SCAN_SHIFT_TOP_CHAINS``. ``SCAN_SHIFT_CASE``
names a folder in ``tests/cases/scan_shift/`` that must make the run fail,
either by changing one expected length by one flop (``length_off_by_one``) or
by tying the scan input of one flop low in a copy of the netlist
(``broken_link``).

BIST
----

One controller at the top runs March C- on every memory macro in parallel,
11 macros as built with one lane per partition.
The test program is:

#. Write 1 to ``BIST_CTRL`` (``0x0030``).
#. Read ``STATUS`` (``0x0002``) until bit 0 (busy) is 0 and bit 1 (done) is 1.
#. Read bit 2 of ``STATUS`` for the overall result and ``BIST_CYCLES``
   (``0x0031``) for the duration.
#. Read the ``BIST_RESULT`` registers below for pass or fail and the first
   failing address of each macro.

A full run must take at most 20,000 cycles of ``clk``. The run discards all
traffic and memory contents, disables every channel and clears the spectra
(see :ref:`spec-bist`), so the host configures the channels again afterwards.
The field format is given in :doc:`interface`.

.. list-table:: BIST result addresses
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Level
     - Lane 0 state
     - Lane 0 spectrum
     - Lane 1 state
     - Lane 1 spectrum
     - Lane 2 state
     - Lane 2 spectrum
   * - ``u_part0``
     - ``0x1008``
     - ``0x1009``
     - ``0x100A``
     - ``0x100B``
     - ``0x100C``
     - ``0x100D``
   * - ``u_part1``
     - ``0x2008``
     - ``0x2009``
     - ``0x200A``
     - ``0x200B``
     - ``0x200C``
     - ``0x200D``
   * - ``u_part2``
     - ``0x3008``
     - ``0x3009``
     - ``0x300A``
     - ``0x300B``
     - ``0x300C``
     - ``0x300D``
   * - ``u_part3``
     - ``0x4008``
     - ``0x4009``
     - ``0x400A``
     - ``0x400B``
     - ``0x400C``
     - ``0x400D``

As built, only the lane 0 columns hold macros, and the registers of lanes 1 and
2 read 0. The top's three macros report at ``0x0040`` (event buffer macro 0),
``0x0041`` (event buffer macro 1) and ``0x0042`` (summed spectrum). Lane state
memories are 64x64, lane spectrum memories 256x64 and the top's macros 512x64.

BIST result map
~~~~~~~~~~~~~~~

``make bist-map`` (``scripts/bist_map.sh``) runs the testbench's runs
``bist`` and ``bist_fault`` in the simulator and prints the cycle count and
the result of every register above, with its level, lane and memory. The
registers of absent lanes are shown as absent. A clean run takes 5,653
cycles as built, and the script holds it to exactly that count and to a pass
from every macro. In the fault run the testbench places a stuck-at bit in
every macro, and each must show fail at the faulty address. The script also
applies the clean check to the fault run and fails if that check accepts it.

Testbench
---------

The top-level testbench ``tb/kpt_tb.sv`` drives ``kpt_top`` at its ports
only. It plays the cases that the reference model writes into
``tests/cases/``, compares every event in order and checks the register reads
listed with each case. Its memory models can hold a stuck-at bit. The sign-off
command builds it in Verilator for both levels and runs the plusargs listed in
``designs/``, at most twelve runs. Every run also passes in the simulator
(``tools/sim.sh``), which builds from ``tb/bench.f``.

No register sets the period count, so ``tb/bench.f`` also holds
``tb/kpt_tb_count_preset.sv``, bound into the testbench. On request it forces
the top's count and the copy in every partition to one value for one cycle,
which is the only place where the testbench reaches inside the design. The
sign-off command's bench leaves that file out, because the command bars a
bench that reaches inside the design and runs the same bench on netlists and
on a flattened design for its mutants, where the names do not exist. Its runs
play the wrap case from count 0 and say in their log that the wrap is
skipped. ``scripts/count_wrap.sh`` runs ``timesync`` with the preset in the
simulator and fails unless the wrap was reached.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - ``workload``
     - Sustained traffic at full rate with register accesses in between, and
       the throughput figure
   * - ``timesync``
     - ``time_sync`` pulses in mid-traffic, a second sample of a channel in
       one period, and samples of channels 12 to 15. Then the wrap case,
       with steps in every partition on both sides of the wrap of the period
       count, pile-ups among them, read out with ``event_ready`` stalls.
       Every event is compared with the model, and ``TIME_LO`` and
       ``TIME_HI`` are read in pairs across the wrap. The count is set to
       2\ :sup:`36` - 28 at phase 4 of the case's first period, after the
       clear has reached the partitions and before the first sample, so the
       wrap follows period 27. Without the preset the case runs from count 0.
   * - ``burst``
     - A record from every channel in one period (16 records of one bin as
       built) with ``event_ready`` stalls, then the event buffer filled until
       records are dropped and counted
   * - ``gains``
     - Unequal lane gains. The case is played four times, with the samples
       and configuration of partition ``p`` and lane-local channel ``k``
       moved to partition ``p+s`` and channel ``k+s`` (``s`` = 0 to 3), so
       that every partition and channel takes the largest pulses. After each
       play the lane spectra are compared with the summed spectrum. The
       register map is checked at the end.
   * - ``hostwrite``
     - Host writes to running channels and a disable in the period of a
       step. Then the workload case with lane-local channel 3 of every
       partition left without samples and given coefficient words unlike its
       neighbours'. No other channel may take them up.
   * - ``bist``
     - A BIST run after reset, its cycle count, every result, and every
       channel disabled after it
   * - ``bist_fault`` (seeds 1 and 2)
     - A stuck-at bit in every macro, each reported with its first failing
       address
   * - ``bist_traffic``
     - BIST started in mid-traffic, no event during the run, every channel
       disabled after it, and a case after reconfiguration
   * - ``bist_enable`` (seed 2)
     - The same start, followed by a ``CHAN_ENABLE`` write to all channels
       while BIST holds the lanes. Its acknowledgement must come at least
       5,376 cycles after the start (5,120 March operations and 256 lane
       clear writes), ``PART_STATUS`` must then read 0x4, and the second case
       runs on these enables without writing them again.
   * - ``resets`` (seeds 1 and 2)
     - Each reset alone and both in mid-traffic, writes cut by each reset at
       each clk cycle of a transfer, and ``SPEC_CTRL`` swaps cut by ``rst_n``
       alone. A swap acknowledged within three ctrl_clk cycles after the
       release must leave bank 0 active, a later one bank 1.

Two changes of the RTL survive the sign-off command's mutant check. A fault in
bit 23 of the top's period count needs 2^23 periods, about 4.3 s of simulated
time, unless the count is set near a value, which only the preset can do.
``scripts/count_wrap.sh`` does, and its failing cases in
``tests/cases/count_wrap/`` are copies of the RTL with bit 23 of the top's
count stuck at 0 and with a partition count that stops at all ones. Both must
fail. The mutant check runs the sign-off bench, which has no preset, so the
fault stays a survivor there. In ``kpt_lane_core``, the first program stage
may drop its update on a flush in cycle 0 or in cycle 1 of a slot with the
same outcome, because no flush comes in cycle 0 while that stage holds an
update. A disable flushes a channel in cycle 8, and the flush after BIST
follows a hold in which no update starts.
