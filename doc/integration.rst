Integration
===========

elorn-kpt is handed to chip integration as one hardened block, ``kpt_top``,
which contains four instances (``u_part0`` to ``u_part3``) of the hardened
partition ``kpt_part``. The block sits between the analog front end to the
south and the readout block to the north. The ports and registers are
specified in :doc:`interface`, and the scan chains are listed in
:doc:`scan_chains`.

The layout is still being changed, so no figure of the outline, the pins or
the clock tree is given here. Each is read from the routed database by
``make views`` into the reports named below, and every view folder names the
database and the commit it was made from.

Placing the block
-----------------

The die is a 2:1 rectangle, long east-west. The four partitions stand side by
side along the south, ``u_part0`` at the west, with plain channels of at most
30 um between them. The top band runs along the north over the full width and
holds the three 512x64 macros at its north edge. The outline, the partition
and macro placements, the channel widths and the pins by edge are in
``build/views/kpt_top/kpt_top_layout.rpt`` (rows ``die``, ``block``,
``channel``, ``pins``), and those of the partition in
``build/views/kpt_part/kpt_part_layout.rpt``. A row ``pins`` gives the edge,
the port or bus, its pin count, its layers and the span of its pin centres
along the edge.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Ports
   * - South
     - ``sample<p>_*`` below partition ``p``, ``raw_in`` spread over 380 um
       centred on the channel between ``u_part1`` and ``u_part2``, ``clk``
       and ``rst_n`` within 35 um of that centre
   * - North
     - ``event_data``, ``event_valid``, ``event_ready``, and ``raw_out``
       above the channel of ``raw_in``
   * - West
     - ``time_sync``
   * - East
     - The register port with ``ctrl_clk`` and ``ctrl_rst_n``, and the scan
       pins

The raw capture bus (66 bits) crosses the block from south to north through
two register stages of its owner, which this block places. The first stage
stands at the band's south side above the channel between ``u_part1`` and
``u_part2``, the second at the north edge above it, so ``raw_out`` equals
``raw_in`` delayed by exactly 2 clk cycles, within the 3 cycles allowed. The
stages have no reset, and in shift they are part of the scan chains. The rows
``raw_stage`` of the layout report give the area that each stage's flops
cover. The channels between the partitions carry no signal wires of the
block, since the BIST and configuration wiring enters each partition from the
band at its north edge.

Signal pins are on Metal2 to Metal5 and the top routes on Metal2 to
TopMetal1. TopMetal2 carries power alone.

Power
-----

The block's supply pins (``VDD`` and ``VSS``) are straps on TopMetal2 over
the whole block, and the chip's grid must join them there. Each partition's
own pins are TopMetal1 straps, which the top joins from TopMetal2. The rows
``supply`` of the layout reports give the layers, the count, the width and
the extent of the straps of each level.

The static IR drop is held to 3% of each rail across both levels, because the
drops of the levels add. It is shared as 1.5% inside the partition and 1.5% in
the top's grid, each judged by sign-off with the level's supply pins as the
source. Drops outside the block come on top of this and belong to the chip's
budget.

Clocks
------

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
     - Uncertainty 0.24 ns setup and 0.05 ns hold. The same clock as the
       front end's sample and capture buses and the readout's event bus.
   * - ``ctrl_clk``
     - east
     - 25 MHz
     - Asynchronous to ``clk``. Not used in shift, where the ctrl_clk domain
       runs from ``clk``.

Inside the block every clock tree is built from its port. The port budgets
count from the mean clock arrival at the level's registers, so the chip must
deliver ``clk`` to the block's pin with the same timing as to the front end's
and the readout's registers, less that mean arrival. The trees take three
deliberate offsets.

.. list-table:: Clock advances
   :header-rows: 1
   :widths: 32 14 54

   * - Pins
     - Advance
     - Reason
   * - Memory clock pins, both levels
     - 0.9 ns
     - The memories' input hold is about 1 ns at the slow corner, against a
       flop's clock-to-output
   * - Partition clock pins (``u_part<p>/clk``), top
     - none
     - The top's tree takes the partition's insertion delay from the views'
       clock tree path, timed on the partition's extracted wires. Flat timing
       of flow run R35 finds the band's registers 0.12 to 0.19 ns after the
       partitions' at the slow corner
   * - ``ctrl_clk`` domain
     - none
     - Its own tree from the ``ctrl_clk`` port, behind the scan clock
       multiplexer

The latencies of each corner are in ``build/views/LEVEL/LEVEL_clocks_CORNER.rpt``
(``make views``): the earliest and latest arrival at the registers of each
clock, and the arrival at every macro clock pin, the partition clock pins
among them. The partition's Liberty views carry the partition's own insertion
delay as its clock tree path.

Both clocks must run while either reset is asserted. Each reset must last at
least the length given in :ref:`spec-reset-length`. After ``rst_n`` the chip
must give one ``time_sync`` with every channel disabled before channels are
enabled, so that the periods follow the front end's frame.

Drive and load at the ports
---------------------------

The block was timed with every input driven by an ``sg13g2_buf_4`` and every
port, inputs included, loaded with 10 fF, as the locked limits give for each
port group. The chip must drive each input with at least the strength of an
``sg13g2_buf_4`` and load each output with at most 10 fF, or time the port
again with the views. Inputs are registered at their edge, except the clocks,
the resets, the scan controls and the sample ports, which reach the
partitions' own registers through buffers alone. All outputs are driven from
flops. Each ``raw_in`` port drives a port buffer ahead of its first-stage
flop (flow run R71: 58 ``sg13g2_buf_1`` and 8 ``sg13g2_buf_2``; R57, in
release 1.1's taller outline, had 43 ``sg13g2_buf_1``, 16 ``sg13g2_buf_8``
and 7 ``sg13g2_buf_16``).

Views
-----

``make views`` builds the views of both levels from their routed databases
into ``build/views/LEVEL/``, after ``make route``. They are build outputs and
are never committed. Each corner is written in a session of its own, because
with several corners loaded the fast view takes the slow delays. A view is made
again only when the database, the level's constraints and settings or the view
scripts change, as the Makefile's stamps record. ``manifest.tsv`` in each
folder lists every file with its hash, the database's hash and the commit it
was made at. ``LEVEL`` is ``kpt_part`` or ``kpt_top``, and ``CORNER`` is
``slow``, ``typ`` or ``fast``.

.. list-table:: Views of each level
   :header-rows: 1
   :widths: 30 70

   * - File
     - Made by
   * - ``LEVEL.gds``
     - The flow's GDS with the memories merged (at the top also the
       partition's GDS), copied from the routed level
   * - ``LEVEL.lef``
     - Abstract of the routed level (``write_abstract_lef``), occupied layers
       blocked
   * - ``LEVEL_CORNER.lib``
     - Timing model (``write_timing_model``) in func, from the routed level
       with its own extracted parasitics and propagated clocks, without port
       drivers
   * - ``LEVEL_CORNER.spef``
     - Extraction of the routed level with the platform's rules
       (``extract_parasitics``), in the session of that corner
   * - ``LEVEL.v``
     - Netlist without fill, decap, tap and antenna cells (by their LEF
       class)
   * - ``LEVEL_physical.v``
     - Netlist with every cell and the supply connections
   * - ``LEVEL_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - The committed ``constraints/LEVEL.sdc`` read as sign-off reads it, with
       ``SIGNOFF_MODE`` set, the clock tree built and the slow parasitics
       read, then written out (``write_sdc``), so the port budgets carry the
       reference pins chosen at the slow corner
   * - ``LEVEL_layout.rpt``
     - Outline, pins by edge, supply pins, macros and partitions, channels
       and the raw stages
   * - ``LEVEL_clocks_CORNER.rpt``
     - Clock latencies and macro clock pin arrivals at that corner

The views were last made by ``SIGNOFF_RECORD=1 make signoff`` at commit
d863753, with the layouts of flow run R88. That run passes at ``kpt_part``
and stays open at ``kpt_top`` on its mutant draw, so the design is not
signed off (run record Partition utilization in a new outline). Release 2.0's views
are made by its own release run at commit ``be6b5a3`` (tag ``v2.0``). The scan chain list and the
BIST map are committed documents, made by ``make scan-list`` and checked by
``make bist-map``.

Memory corners
~~~~~~~~~~~~~~

The PDK gives the memories' Liberty at three corners: slow (1.08 V, 125 C),
typical (1.20 V, 25 C) and fast (1.32 V, -55 C). The logic's fast corner is
1.32 V at -40 C, so at the fast corner every path into or out of a macro is
timed with the macro at -55 C and the cells at -40 C. This holds for the
fast-corner hold slack of both levels at sign-off, for the fast views of both
levels, whose arcs through the memories come from the -55 C data, for the
hold figures of ``make sram-paths`` and for the fast sessions of flat timing.
The setup figures rest on the slow data, which matches the logic's corner. The
BIST run length and the March C- results come from the testbench's memory
models, not from the Liberty.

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

Scan
----

The block has 16 scan chains, shifted at 25 MHz on ``clk`` with
``scan_mode`` and ``scan_en`` high. The chains, their lengths, ends and clocks
and the shift protocol are listed in :doc:`scan_chains`, which ``make
scan-list`` generates from the routed databases. Chain lengths must lie within
10% of each other at each level.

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

The BIST register map, the test program and the behaviour of the ports during
a run are specified in :ref:`interface-bist`.

BIST result map
~~~~~~~~~~~~~~~

``make bist-map`` (``scripts/bist_map.sh``) runs the testbench's runs
``bist`` and ``bist_fault`` in the simulator and prints the cycle count and
the result of every result register, with its level, lane and memory. The
registers of absent lanes are shown as absent. A clean run takes 5,653
cycles as built, and the script holds it to exactly that count and to a pass
from every macro. In the fault run the testbench places a stuck-at bit in
every macro, and each must show fail at the faulty address. The script also
applies the clean check to the fault run and fails if that check accepts it.

The script then reads the table BIST result registers from
:doc:`interface` and compares each row with the bench's report: every macro
that the bench finds must stand in the table at the address that the bench
read it from, with the same instance, lane and memory, and the table must hold
no other row. Because the fault run finds each injected fault, which the bench
places by the macro's instance name, at the register that the bench names, the
table is tied to the RTL through the bench. The addresses of ``STATUS``,
``BIST_CTRL``, ``BIST_CYCLES`` and ``BIST_RESULT`` and the busy, done and fail
bits of ``STATUS`` are compared with the bench's own. ``make
bist-map-bad-case`` feeds it ``tests/cases/bist_map/swapped_rows.rst``, a copy
of the tables with two rows swapped, and passes only when the check fails.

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
       the throughput figure. Each channel has its own coefficients. In
       partition 0 the step exponent is 26 to 28 with pole shifts 1 and 2,
       and two channels start from an initial baseline far above and far
       below their samples, so the innovation saturates on both sides.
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
       records are dropped and counted. Before it, every lane-local channel of
       partition 0 misses the sample one period after a step and steps again
       in the next, so the update that resolves the pending fraction also
       freezes the record. A second burst gives partition 2 three records
       sorted behind the eight of partitions 0 and 1, so that its end marker
       waits in the spare register of its record port at the top.
   * - ``gains``
     - Unequal lane gains. The case is played four times, with the samples
       and configuration of partition ``p`` and lane-local channel ``k``
       moved to partition ``p+s`` and channel ``k+s`` (``s`` = 0 to 3), so
       that every partition and channel takes the largest pulses. Each
       channel also has its own coefficient set, and four channels start far
       from their samples, so each play brings other sets and another
       saturated start to partition 0. After each play the lane spectra are
       compared with the summed spectrum. The register map is checked at the
       end.
   * - ``hostwrite``
     - Host writes to running channels and a disable in the period of a
       step. Partition 0 is disabled and enabled again as quickly as the
       interface allows: an enable written as soon as the disable is
       acknowledged, an enable queued behind a disable, and one write that
       disables one channel and enables another. Then the workload case with lane-local channel 3 of every
       partition left without samples and given coefficient words unlike its
       neighbours'. No other channel may take them up.
   * - ``bist``
     - A lane spectrum read of partition 0 raised while ``PART_STATUS``
       reads 0x3 after ``rst_n``, which must wait for the clear and return 0.
       Then a BIST run, its cycle count, every result, and every channel
       disabled after it.
   * - ``bist_fault`` (seeds 1 and 2)
     - The same read, then a stuck-at bit in every macro, each reported with
       its first failing address. ``BIST_RESULT`` of the state memory of
       partition 0 is read during the run until the first read of March C-
       that can meet the fault. It must not show a fail before then.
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

The fail bit of an engine or of a partition's March C- generator may rise only
on a read. One that also compares its writes reports the same first failing
address for a stuck-at bit, because the write and the later read meet the same
word, but it reports the fail earlier. The poll in ``bist_fault`` sees that 65
to 127 cycles before the first failing read. The earliest time a read may fail
is counted from the request of the ``BIST_CTRL`` write, with the 2 idle cycles
of the controller and the 5 cycles of start and entry, so the bound holds for
any longer delay in the controller. A lost host request in the histogram shows
as a read that is never acknowledged, and the read during the clear after
``rst_n`` is the case where the request must wait.

Mutant survivors
~~~~~~~~~~~~~~~~

The sign-off command's mutant checks leave the survivors below at
``kpt_part`` and ``kpt_top``. Each is named as the check names it. At one lane
(commit 92f451a) the last two of the table were caught once the ``burst``
case was extended (commit a072cae). At two lanes the check draws other
mutants from the RTL as built (commit 7a075f3), and the top's draw of all
modules catches 25 of 30, below its bar of 85%, which stays listed in
``signoff/pending``.

.. list-table:: Mutant check figures at one lane
   :header-rows: 1
   :widths: 40 30 30

   * - Level and draw
     - Commit 92f451a
     - Commit a072cae
   * - ``kpt_part``, all modules
     - 28 of 30
     - 28 of 30
   * - ``kpt_part``, control logic
     - 18 of 20
     - 19 of 20
   * - ``kpt_top``, all modules
     - 27 of 30
     - 27 of 30
   * - ``kpt_top``, control logic
     - 19 of 20
     - 20 of 20

.. list-table:: Mutant check figures at two lanes (commit 7a075f3)
   :header-rows: 1
   :widths: 40 60

   * - Level and draw
     - Caught
   * - ``kpt_part``, all modules
     - passes, survivor 31 (``element_end`` below)
   * - ``kpt_part``, control logic
     - passes, survivors 103 and 108
   * - ``kpt_top``, all modules
     - 25 of 30 and 2 proved equivalent, survivors 3, 6, 12, 18 and 19
   * - ``kpt_top``, control logic
     - passes, survivors 95 and 109

.. list-table:: Mutant survivors
   :header-rows: 1
   :widths: 30 10 60

   * - Change
     - Level
     - Reasoning
   * - Bit 23 of the top's period count stuck at 0 (``kpt_time_base``)
     - top
     - Explained. The fault shows after 2^23 periods, about 4.3 s of
       simulated time, unless the count is set near that value, which only
       the preset can do. The sign-off bench has no preset.
       ``scripts/count_wrap.sh`` has one and fails with this change (its
       failing case ``tests/cases/count_wrap/top_count_bit23_stuck.patch``).
   * - Bit 2 of the upper half of the partition's period count (bit 20)
       stuck at 0 (``kpt_part``)
     - partition
     - Explained as above. From count 0 the fault shows after 2^20 periods,
       about 0.54 s of simulated time. ``scripts/count_wrap.sh`` fails with
       this change on a patched copy of the RTL, because every stamp of the
       wrap case loses bit 20, but ``tests/cases/count_wrap/`` holds no
       failing case for it.
   * - ``cfg_ack`` of ``kpt_part_cfg`` never reset
     - partition
     - Explained. An acknowledge that was high when ``rst_n`` asserted stays
       until the first clk edge after the partition leaves reset, because
       ``cfg_ack`` is cleared in every cycle out of reset. The configuration
       master at the top leaves reset two cycles earlier and takes no
       acknowledge before ``logic_ready``, four cycles after its own release,
       when the partition has already cleared it. The testbench times its
       resets from its own random numbers, so no case file can move them.
   * - In ``kpt_part_bist``, ``element == 3'd5`` compared with 7 in
       ``element_end``
     - partition
     - Explained. The march of the partition then runs longer, by 256
       cycles where the change reaches ``element_end`` alone and by 1,024
       where it also reaches the read select and the end of the march. Its
       run stays below the 5,132 cycles that the top's 512x64 engines take
       from ``bist_run`` to done, so ``BIST_CYCLES`` is unchanged. Every
       added access on a clean macro reads or writes 0 on a word that holds
       0, and the first failing address comes from an earlier element.
   * - ``poll_with_results`` of ``kpt_cfg_master`` set to 1 at
       ``poll_start``
     - top
     - Explained. ``kpt_top`` ties ``poll_results`` high, so the flop takes 1
       at every ``poll_start`` with or without the change.
   * - ``|present`` in ``idle`` of ``kpt_batch_sorter`` stuck at 0 in
       ``u_part0``
     - top
     - Explained. The sorter of partition 0 then reports idle at all times.
       ``cfg_idle`` also needs every channel of the partition disabled and
       acknowledged and no record in the detectors. The enables fall at the
       end of period N, the detectors are flushed in N + 1 before their
       release points, and the acknowledge follows four cycles after the end
       of N + 1. The batch closed at the end of N leaves the sorter early in
       N + 1, so the sorter is empty at the acknowledge unless the merge is
       stalled. The merge stalls only on a full summed spectrum queue, during
       the full clear after ``rst_n`` or BIST, and then holds a record
       itself. ``STATUS`` bit 5 and the restart at ``time_sync`` also need
       the merge and record ports empty, so they are unchanged. Only a
       ``PART_STATUS`` read of partition 0 during such a stall could differ,
       and whether the stall can occur then was not shown. The testbench
       reads ``PART_STATUS`` in traffic only among its unchecked background
       accesses, and a case file holds no read before the end of the case.
       In the twelve runs of the sign-off bench on a copy with the change,
       partition 0 met the other idle conditions for 5,854 to 121,814
       cycles a run and its sorter held no record in any of them.
   * - Resolve term of ``frozen_enable`` stuck at 0 in the detector
       (``kpt_detector``, lane-local channel 2)
     - partition
     - Caught by ``burst``. A record flagged in period P whose channel has
       no sample in P + 1 is still pending when the sample of P + 2 flags
       again. That update freezes the record in cycle 11 and gives it its
       fraction in cycle 26, which the change drops, so the pile-up record
       leaves with fraction 0. No case had this pile-up before. ``burst``
       now has it on every lane-local channel of partition 0.
   * - ``spare_marker`` of the record port of partition 2 stuck at 0
       (``kpt_record_port``)
     - top
     - Caught by ``burst``. An end marker reaches the spare register only
       when the batch holds exactly three records and the merge takes none
       of them for a few cycles. The first two fill the merge's input
       buffer, the third waits in the output register and the marker in the
       spare. With the change the marker leaves as a record of zeros, which
       the merge sends at once. ``burst`` now has such a batch in
       partition 2, behind eight records of partitions 0 and 1.

   * - Bit 6 of the address register of the spectrum wrapper of
       ``u_part0``, lane 1, inverted (``kpt_sram``, survivor 18)
     - top
     - Explained by reasoning, not by a run. The histogram's increments and
       the host's reads both pass that register, so the change is a fixed
       permutation of the memory's words that no functional access can see.
       BIST drives the macro's own ``A_BIST_*`` pins, the clears after
       ``rst_n`` and BIST write every word, and March C- leaves every word
       at 0.
   * - Test enable of a lane's record clock gate inverted (``kpt_clock_gate``
       of ``u_record_gate``, ``u_part1``, lane 1, survivor 19)
     - top
     - Explained by reasoning on the cycle plan, not by a run. With
       ``scan_en`` low the gate is then always open, so ``rec_data`` is
       loaded in every cycle, from the release registers, which hold until
       the next release point, and from the calibration product. The second
       multiplier's product changes next when the running update's product
       of step 0 arrives in step 2, after the batch sorter has taken the
       record with ``rec_valid`` and after the histogram's last use of its
       bin and channel, so every reload repeats the record while it is
       read.
   * - The drained sample's value in the sequencer's bank
       (``kpt_sequencer``, survivor 103, control logic)
     - partition
     - Explained. The change keeps the bank's old value when a sample that
       waited for the next period is drained into it. Only a channel with
       two samples in one period waits, and a case file gives one sample a
       channel a period, so no case can show it.

The survivors of the runs on the RTL of releases 1.1 and 2.0 are not listed,
because their units are replaced. Survivors 95 and 109 of the top's control
draw were not looked into, since that draw passes.

Not checked
-----------

* The platform's extraction rules hold one process corner, so the SPEF of
  every corner, and the Liberty made from it, carry the nominal RC. Sign-off
  extracts its own parasitics with the maximum RC at the slow corner and the
  minimum at the fast one, and writes them to
  ``build/signoff/LEVEL/parasitics/``. The views were not compared with
  sign-off's timing.
* The partition's Liberty that the top is built against
  (``build/kpt_part/kpt_part_CORNER.lib``, ``make abstract-kpt_part``) is
  timed on the partition's extracted wires, read back into the timer, from
  flow run R25 on. Before that it was timed without them (clock tree path
  about 0.9 ns at the slow corner against 1.5 ns), which the 0.45 ns
  partition clock advance of R17 made up for.
* The hand-off LEF and netlists were not read back by another tool. The
  physical netlist was not run through LVS.
* The partition's LEF abstract carries antenna data, read from the LEF of
  flow run R36: a gate area on each of its 77 input pins and a diffusion area
  on each of its 105 output pins. The top's flow reads them with the LEF.
* The mode SDCs were written at the slow corner. Sign-off picks the reference
  pin of each port budget at each corner, which can name another register.
* The fast views combine the memories at -55 C with the logic at -40 C (see
  `Memory corners`_).
* The survivor in the batch sorter's ``idle`` of partition 0 could differ
  in a ``PART_STATUS`` read while the merge is stalled by a full summed
  spectrum queue. Whether that stall can occur with partition 0 disabled
  was not checked (see `Mutant survivors`_).

