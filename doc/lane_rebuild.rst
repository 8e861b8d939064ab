Lane rebuilt for area
=====================

The rebuilt lane computes exactly what the lane of release 1.0 computes, bit
for bit against the unchanged reference model, with the same two memories, the
same sorter, histogram and BIST engines and one update every 16 cycles. Its
update runs as a program of 28 cycles, so two channels are in flight instead
of four. Two single-stage 16x16 multipliers serve the whole program, the
controls are decoded a cycle ahead into registers, and the registers are clock
gated instead of held by multiplexers. The detector keeps ages in periods
and the partition keeps the counts of the last five periods once for all its
lanes, so the record's stamp stays the sample's stamp period across a clear by
``time_sync``.

The estimate below puts the rebuilt lane at about 248,800 um2 of synthesized
area and 2,511 flops, against about 496,500 um2 and 5,091 flops for the lane of
release 1.0 synthesized the same way. Two lanes fit 7 mm2 only at 221,500 to
228,000 um2 a lane, so the estimate supports one lane, and the first synthesis
of the rebuilt lane decides (see `Area estimate`_). With one rebuilt lane the
die is no longer set by utilization but by the width that the top band needs
for the event buffer pair (see `Outline at each lane count`_). The floorplan
chapter is derived again only after that synthesis has set ``LANES``.

As built, the lane synthesizes to 279,433 um2 and 2,448 flops after two rounds
of recovery (section `As built`_), so ``LANES`` stays 1, and the floorplan
chapter holds the outline derived for one rebuilt lane with the band arranged
again. The chapter below is the plan as reviewed, and the section `As built`_
lists where the RTL differs from it.

Update program
--------------

Slot ``k`` (phases ``16k`` to ``16k + 15``) starts the update of lane-local
channel ``k``, which runs from cycle 0 to cycle 27, counted from the start of
the slot (cycle ``c`` is phase ``16k + c``, modulo 64). The update in its first
phase (cycles 0 to 15) reads the channel's words, forms the innovation and the
gain total ``S``, decides the flag and computes the reciprocal. The update in
its second phase (cycles 16 to 31), started a slot earlier, forms the gains,
corrects the state and the covariance and writes the words back. Each cycle of
a slot therefore carries the operations of two updates, which the slot table
below shows together.

The gain chain is the reason two updates suffice. ``S`` is complete in cycle 6,
when the last of words 1 to 4 arrives. The flag needs two products
(``threshold * m`` and ``e16^2``) and is known in cycle 10. The reciprocal of
the total after the restart (``S2``, see `Number formats`_) takes two products
on the first multiplier, and the gains, state corrections and covariance
reductions follow from cycle 16. The first write-back is in cycle 22 and the
last in cycle 27. Five products lie in series on the chain (``threshold * m``,
the two of the reciprocal, a gain and a reduction). With the multiplier of
release 1.0, whose product is used three cycles after issue, each of them takes
a cycle more, word 0 is ready in cycle 27 or 28 and the last write-back falls
past cycle 31. Two updates then fit only if the reciprocal is started for both
``S`` and ``S + tPs`` before the flag, at the cost of a second normalizer, a
second seed table and two more products. The trial synthesis of a single-stage
16x16 multiplier met 6.5 ns at the slow corner (12,776 um2, against 12,444 um2
at 8 ns), so the rebuilt lane uses a product two cycles after issue instead.

.. list-table:: Program of one update
   :header-rows: 1
   :widths: 7 17 17 17 42

   * - Cycle
     - State memory
     - Multiplier 1
     - Multiplier 2
     - Other operations
   * - 0
     - read word 4
     -
     -
     - start if the sample is valid, the channel enabled and not killed
   * - 1
     - read word 3
     -
     -
     -
   * - 2
     - read word 2
     -
     -
     -
   * - 3
     - read word 1
     -
     -
     - ``X = Pss + R`` (word 4)
   * - 4
     - read word 0
     -
     -
     - ``X = X - 2 Pbs - 2 Pas`` (word 3)
   * - 5
     - read word 12
     -
     -
     - ``X = X + 2 Pba + Paa`` (word 2)
   * - 6
     -
     -
     -
     - ``S = X + Pbb`` (word 1)
   * - 7
     -
     -
     -
     - ``e16`` (word 0, ``s``, sample), ``E`` and ``m`` of ``max(S, 1)``, ``cb``
   * - 8
     -
     - ``threshold * m``
     - ``e16 * e16``
     - ``ca``, coefficient fields (word 12)
   * - 9
     -
     -
     - ``A16 * gain``
     - ``cs``, release point
   * - 10
     -
     -
     -
     - flag, ``v = min(e16^2 << 6, 2^31 - 1) - S``, ``S + tPs``
   * - 11
     -
     -
     -
     - ``E2`` and ``m2`` of ``max(S2, 1)``, energy of the released record,
       freeze and open, restart of ``b``, ``a``, ``Pbb``, ``Paa``
   * - 12
     -
     - ``m2 * seed``
     -
     - ``cn_b``, restart of ``Pbs``, ``Pas``, ``Pss``, record to the sorter
   * - 13
     - read word 13
     -
     -
     - ``cn_s``
   * - 14
     - read word 5
     - ``seed * (32768 - t)``
     -
     - ``cn_a``
   * - 15
     -
     -
     -
     - words 2 to 4 to their second registers, sample kept
   * - 16
     -
     - ``Kb = cn_b * r``
     - ``Ks = cn_s * r``
     - ``R`` update (``R_min`` from word 13)
   * - 17
     -
     - ``Ka = cn_a * r``
     -
     - ``Q`` and the rise (word 5), division starts
   * - 18
     -
     - ``Ks * e16``
     - ``Kb * cn_b``
     -
   * - 19
     -
     - ``Kb * e16``
     - ``Ks * cn_s``
     -
   * - 20
     -
     - ``Ka * e16``
     - ``Kb * cn_s``
     - ``s += ds``, ``Pbb = Pbb - rbb + Q``
   * - 21
     -
     - ``Ka * cn_s``
     - ``d16 * d16``
     - ``b += db``, ``Pss -= rss``, ``s -= s >> k``
   * - 22
     - write word 1
     - ``Ka * cn_a``
     -
     - ``a += da``, ``Pbs -= rbs``, ``Pss -= Pss >> k``, fraction and rise to
       the detector
   * - 23
     - write word 0
     - ``Kb * cn_a``
     -
     - ``Pas -= ras``, ``Pss -= Pss >> k``, ``v = d16^2 - Q``
   * - 24
     - write word 4
     -
     -
     - ``Paa -= raa``, ``Pbs -= Pbs >> k``, ``Q`` update
   * - 25
     - write word 5
     -
     -
     - ``Pba -= rba``, ``Pas -= Pas >> k``
   * - 26
     - write word 2
     -
     -
     -
   * - 27
     - write word 3
     -
     -
     -

A product issued in cycle ``c`` is used in cycle ``c + 2``, straight from the
multiplier's product register. Read data requested in cycle ``c`` is used in
cycle ``c + 3``, as in release 1.0, where the core drives the request in cycle
``c``, the wrapper registers it, the macro reads at the next edge and the
wrapper captures ``A_DOUT`` one edge later. On a first update words 10 to 6 and
11 are read in place of words 4 to 0 and 5. Words 0 and 12 are read in each
slot, also without a sample, because the release needs them. ``ds``, ``db``
and ``da`` are the products shifted right by 5, and ``rbb`` to ``rss`` are the
covariance products shifted by ``E2 - 24`` and wrapped to 32 bits, as in the
model. ``Kb`` and ``Ks`` are used as operands in cycle 18 and ``Ka`` in cycle 19
straight from the product, through the saturation to 16 bits, and ``d16`` in
cycle 21 the same way.

The restart runs in cycles 11 and 12 on the first-phase adders, the state
correction adder and the adder of the decay unit, which are free then. On a
flag, cycle 11 makes ``b = b + a``, ``a = 0``, ``Pbb = Pbb + 2 Pba + Paa`` and
``Paa = Ps``, and cycle 12 makes ``Pbs = Pbs + Pas``, ``Pas = alpha Ps`` and
``Pss = Pss + alpha^2 Ps``, with ``Pba`` cleared as it moves in cycle 15. In
the update after a flag (``reopen``) the same cycles add ``Ps``, ``alpha Ps``
and ``alpha^2 Ps``. The gain operands take the equivalent constants. ``cn_b``
scales ``cb + ca`` on a flag, ``cn_s`` scales ``cs + (alpha Ps >> k)`` on a
flag or reopen, and ``cn_a`` scales ``Ps >> k`` on a flag and
``ca + (Ps >> k)`` on reopen. The step constants ``Ps`` (2 to the step
exponent), ``alpha Ps``, ``alpha^2 Ps``, ``Ps >> k``, ``alpha Ps >> k`` and
``tPs`` are formed where they are used from the step exponent and ``k`` (8
bits), and never stored.

.. list-table:: Slot table (both updates in flight)
   :header-rows: 1
   :widths: 10 30 30 30

   * - Slot cycle
     - State memory
     - Multiplier 1
     - Multiplier 2
   * - 0
     - read word 4 (cycle 0)
     - ``Kb`` (16)
     - ``Ks`` (16)
   * - 1
     - read word 3 (1)
     - ``Ka`` (17)
     -
   * - 2
     - read word 2 (2)
     - ``Ks * e16`` (18)
     - ``Kb * cn_b`` (18)
   * - 3
     - read word 1 (3)
     - ``Kb * e16`` (19)
     - ``Ks * cn_s`` (19)
   * - 4
     - read word 0 (4)
     - ``Ka * e16`` (20)
     - ``Kb * cn_s`` (20)
   * - 5
     - read word 12 (5)
     - ``Ka * cn_s`` (21)
     - ``d16 * d16`` (21)
   * - 6
     - write word 1 (22)
     - ``Ka * cn_a`` (22)
     -
   * - 7
     - write word 0 (23)
     - ``Kb * cn_a`` (23)
     -
   * - 8
     - write word 4 (24)
     - ``threshold * m`` (8)
     - ``e16 * e16`` (8)
   * - 9
     - write word 5 (25)
     -
     - ``A16 * gain`` (9)
   * - 10
     - write word 2 (26)
     -
     -
   * - 11
     - write word 3 (27)
     -
     -
   * - 12
     - configuration
     - ``m2 * seed`` (12)
     -
   * - 13
     - read word 13 (13)
     -
     -
   * - 14
     - read word 5 (14)
     - ``seed * (32768 - t)`` (14)
     -
   * - 15
     - configuration
     -
     -

No arithmetic unit is used by both updates in the same slot cycle either.

Products and multiplier cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An update takes 18 products. Two multipliers give 32 multiplier cycles a slot,
so 18 are busy (11 on the first, 7 on the second) and 14 stay free.

.. list-table:: Products of one update
   :header-rows: 1
   :widths: 40 12 48

   * - Use
     - Products
     - Issue cycles
   * - Calibration of the released record
     - 1
     - 9
   * - Detection (``threshold * m``, ``e16^2``)
     - 2
     - 8
   * - Reciprocal (seed product and Newton step)
     - 2
     - 12, 14
   * - Gains ``Kb``, ``Ks``, ``Ka``
     - 3
     - 16, 17
   * - State corrections
     - 3
     - 18 to 20
   * - Covariance reductions
     - 6
     - 18 to 23
   * - Process noise (``d16^2``)
     - 1
     - 21

Both multipliers keep release 1.0's operand and product formats (signed 16 by
signed 16 to signed 32). Multiplier 1 selects among 11 operand pairs and
multiplier 2 among 7, with selects from the control registers.

State memory and configuration cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An update makes 14 accesses (8 reads and 6 write-backs), so a period holds at
most 56 program accesses. Cycles 12 and 15 of each slot serve the host's
accesses to the state memory, 8 a period. The specification allows at most 15
accesses an update and 60 a period and asks for at least 4 configuration cycles
a period, the figures that design review finding DR-9 set. All 16 cycles of a
slot are used when all four channels update.

The host port keeps release 1.0's handshake. A one-cycle ``host_req`` in cycle
``r`` is served in the first configuration cycle after ``r``, at most 13
cycles later. The decoder therefore takes ``host_req`` in its own cycle as well
as the pending bit that holds it, because the controls of configuration cycle
``c`` are decoded in cycle ``c - 1``. ``host_ack`` follows one cycle after a
write and three cycles after a read. ``host_rdata`` is valid in the
``host_ack`` cycle only, because the next program read lands on the wrapper's
read data one cycle later, and the lane window captures it there.

A write at the all-channels alias becomes four core writes. As in release 1.0,
the lane window raises each further request in the cycle after the previous
write's acknowledgement. A write in cycle 12 is acknowledged in cycle 13, the
next request comes in cycle 14 and is served in cycle 15, so two writes share
a slot. The worst start is a first request in slot cycle 12, with writes in
cycles 15, 28, 31 and 44 counted from the slot. The fourth write is therefore
made at most 32 cycles after the lane window raises its first request, and the
core acknowledges it at most 33 cycles after that request. A decoder that saw
only the pending bit would serve the request of cycle 14 in cycle 28, no two
writes would share a slot, and the bounds would grow to 14 cycles for one
access and 63 cycles for the alias.

Channel ``k`` is read from phase ``16k`` and written back by phase
``16k + 27``, so the recursion through the multipliers and the reciprocal takes
28 of the 64 cycles that the channel's revisit allows. Its next update reads
it at phase ``16k + 64``, 37 cycles after the last write-back, and each word is
written back at least 37 cycles before its next read.

Terms carried across the phase boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A term needs a second register when it lives longer than a slot, because the
next update loads the first one 16 cycles later. Words 0 and 1 arrive in
cycles 7 and 6 and are written back in cycles 23 and 22, so each of their
terms needs one register. Words 2 to 4 arrive in cycles 3 to 5 and are written
back in cycles 24 to 27, so their terms move into second registers in cycle
15, with the restart applied. The boundary between cycles 15 and 16 carries
455 bits, and the end of an update carries none.

.. list-table:: Live terms at the phase boundary
   :header-rows: 1
   :widths: 46 12 42

   * - Terms
     - Bits
     - Last use
   * - ``Pba``, ``Paa``, ``Pbs``, ``Pas``, ``Pss``, ``R`` (second registers)
     - 192
     - write-back of words 2 to 4, cycles 24 to 27
   * - ``b``, ``a``, ``s``, ``Pbb``
     - 128
     - write-back of words 0 and 1, cycles 22 and 23
   * - ``cn_b``, ``cn_s``, ``cn_a``
     - 48
     - last reduction, cycle 23
   * - Noise work ``v``
     - 33
     - ``R`` update, cycle 16
   * - ``e16``
     - 16
     - last state correction, cycle 20
   * - Sample ``y``
     - 14
     - write-back of word 5, cycle 25
   * - ``k``, ``kR``, ``kQ``
     - 11
     - decays, ``R`` and ``Q`` updates
   * - ``E2``
     - 5
     - last reduction, cycle 25
   * - Update flags (valid, channel, flag, reopen, quiet, resolve, freeze)
     - 8
     - write-back and detector, cycle 27
   * - Total
     - 455
     -

The reciprocal crosses the boundary in the first multiplier's product
register. Inside the first phase the update also holds ``X``, ``S + tPs``,
``cb``, ``ca``, ``cs``, the normalizer's output, the first registers of words
2 to 4 and the gain, offset and step exponent fields. Inside the second it
holds the gains ``Kb``, ``Ks``, ``Ka``, ``r``, ``Q``, ``Q_min`` and the
fraction division. Release 1.0 carried about 23 words of 32 bits across each
of its four stage boundaries.

Number formats
~~~~~~~~~~~~~~

The stored terms and the multiplier operands keep the formats of the lane
chapter. The terms that are new, or that the rebuilt program holds in a
different form, are the following.

.. list-table:: Formats of the rebuilt program
   :header-rows: 1
   :widths: 24 22 54

   * - Quantity
     - Format
     - Range and rule
   * - ``X``, ``S``, ``S + tPs``
     - signed 32
     - sums wrap to 32 bits, so ``S + tPs`` equals the model's total after
       the restart modulo 2^32
   * - ``tPs``
     - signed 32
     - ``(Ps >> k) - ((Ps - (Ps >> k)) >> k)``, with ``Ps`` (2 to the step
       exponent) wrapped to 32 bits and arithmetic shifts
   * - ``S2``
     - signed 32
     - ``S + tPs`` on a flag or reopen, ``S`` otherwise
   * - Normalizer input
     - signed 32
     - ``S`` in cycle 7 and ``S2`` in cycle 11, read as signed, values below
       1 count as 1
   * - ``E``, ``E2``
     - unsigned 5
     - position of the leading one, 0 to 30
   * - ``m``, ``m2``
     - unsigned 15, Q1.14
     - [1, 2), 16,384 to 32,767
   * - ``seed``
     - unsigned 14, Q1.14
     - (0.5, 1), 8,256 (index 31) to 16,131 (index 0)
   * - ``r``
     - unsigned 14, Q1.14
     - [0.5, 1), 8,192 to 16,380. ``m2`` of 32,765 to 32,767 gives 8,192,
       and ``m2`` near 16,384 gives 16,380
   * - ``t``, correction
     - unsigned 15
     - ``t`` = ``(m2 * seed) >> 14`` from 16,131 to 16,634, the correction
       ``32768 - t`` from 16,134 to 16,637, both positive as signed 16
       operands
   * - ``threshold * m``
     - unsigned 30
     - shifted by ``E - 28`` into a 33-bit limit
   * - Noise work ``v``
     - signed 33
     - ``min(e16^2 << 6, 2^31 - 1) - S`` for ``R``, ``d16^2 - Q`` for ``Q``,
       both within -(2^31 - 1) to 2^32 - 1
   * - Rise
     - signed 15
     - sample minus the previous sample
   * - ``d16``
     - signed 16
     - ``sat16(product >> 9)`` of ``Kb * e16``

Program control
~~~~~~~~~~~~~~~

The program counter is the phase. Each cycle a decoder of ``phase + 1`` loads
the control registers, which hold the operand selects of both multipliers and
of the arithmetic units, the register enables and the state memory's request,
write, word and data selects for the next cycle. The conditions that depend on
data (the update's valid bit, the flag, reopen, a first update and a kill) are
registers too and meet the decoded controls in one gate. Release 1.0's
worst partition path ran from ``phase[2]`` through the program decode and about
20 levels of operand selection, and in the rebuilt lane each select comes from
a flop.

The registers are clocked through ``kpt_clock_gate`` cells, one for each term
or group of terms, opened by the registered enables. A register with one source
then needs no multiplexer, where release 1.0 held each of its registers by a
multiplexer of about 19 um2 a bit in the trial synthesis (40% of a flop). Most
of its 6,182 ``a22oi`` cells were these hold multiplexers and the operand
multiplexers.

The control register is counted field by field from the program. Each select
is binary and is decoded after its register, which adds one level of logic
ahead of an operand register that has most of the cycle to spare. The register
enables are one for each clock gate, 55 in all: 43 for the groups of terms in
the core, 4 for the operand and product registers of the two multipliers and 8
for the open and frozen records of the four channels.

.. list-table:: Control register
   :header-rows: 1
   :widths: 80 20

   * - Fields
     - Bits
   * - Register enables
     - 55
   * - Operand selects of the multipliers (8 and 7 sources on the first, 6 and
       6 on the second)
     - 12
   * - State memory request, write, word, channel of this slot or the one
       before, host access, write data select and state word read
     - 12
   * - Operand selects of the two three-input adders (12 and 8 bits), the gain
       operand scaling (4), the covariance reduction (5), the decay (3), the
       state correction (3), the noise terms (2) and the normalizer (1), and
       the strobes of the division, the calibration and the detection compare
       (3)
     - 41
   * - Input selects of the registers with more than one source (6 bits for
       the first registers of words 2 to 4, 9 for the second registers, 8 for
       ``b``, ``a``, ``s`` and ``Pbb`` and 1 for ``Q``)
     - 24
   * - Detector strobes (release point, freeze and open, fraction, rise,
       record to the sorter)
     - 5
   * - Total
     - 149

Detector and stamps
-------------------

The detector keeps for each channel an open and a frozen record, with their
ages in periods and no period number. The ages advance at the release point,
phase ``16k + 9``, where a frozen record of age 4 leaves, or else an open one of
age 4. The model's rules for arming (no open record or one at least ``G`` = 2
periods old), reopening (an open record of age 1) and pile-up are unchanged.

.. list-table:: Detector registers of one channel
   :header-rows: 1
   :widths: 20 40 40

   * - Record
     - Fields
     - Bits
   * - Open
     - valid, age, fraction pending, rise, fraction
     - 1 + 3 + 1 + 15 + 4 = 24
   * - Frozen
     - valid, age, fraction, amplitude
     - 1 + 3 + 4 + 16 = 24

Release 1.0 kept 136 bits a channel, of which 72 were the two records' 36-bit
period numbers and 16 the open record's amplitude, and 60 more for the record
being released. The open record's amplitude is ``sat16(a >> 7)`` of the
channel's latest update, which is the ``a`` that word 0 holds, so the release
takes it from word 0 as read in cycle 4 of the slot. A first update reads word
6 in that cycle, so a channel must have no record when its first update
starts. The partition's disable handshake guarantees it, because it flushes a
disabled channel at phase ``16k + 8`` of the first disabled period, after the
last write-back of its last update and before its next release point. An
assertion in the lane checks the rule.

A flag acts on the detector in two steps. In cycle 11 the open record becomes
the frozen one, with its age, its fraction and the amplitude ``sat16(a >> 7)``
of word 0 as read, and a new open record starts at age 0 with its fraction
pending. In cycle 22, after the division, a new record takes the rise of the
flagging sample.

The update's ``resolve`` flag is decided in cycle 10, after the release point
of cycle 9. It is set when the open record is still there and still pending
after the release. In cycle 22 the fraction then goes to the record that was
open in cycle 10, which is either still open or was frozen in cycle 11 by the
same update's flag. A pending record that leaves at the release point leaves
with fraction 0, as in the model, and no fraction is computed for it. For
example, a record flagged in period ``P`` with no sample of its channel in
periods ``P + 1`` to ``P + 3`` leaves in period ``P + 4`` with fraction 0. If
the sample of ``P + 4`` flags, its new record stays pending until the
channel's next sample, and nothing is resolved in that update. The division
reads the old record's rise in cycle 17, before cycle 22 overwrites it.

The released record is calibrated on the second multiplier in cycle 9, its
energy formed in cycle 11 and offered to the sorter with ``rec_valid`` at phase
``16k + 12``. ``rec_end`` stays at phase 9 and closes the records of phases 12,
28, 44 and 60 of the period before.

Stamp history
~~~~~~~~~~~~~

The partition keeps the counts of the last five periods once for all its
lanes. During period ``P`` the registers ``H1`` to ``H5`` hold the counts of
periods ``P - 1`` to ``P - 5``. ``H1`` is the sequencer's stamp of the samples
processed in ``P``, and at each period boundary ``H2`` to ``H5`` take the
values of ``H1`` to ``H4`` as ``H1`` takes the count of the period that ends,
through one clock gate opened at the boundary (144 flops besides ``H1``). A
record released in period ``P`` was flagged in period ``P - 4`` by a sample
stamped with the count of period ``P - 5``, so the lane writes ``H5`` into the
record's period field. ``H5`` reaches each lane as the input
``release_period[35:0]``, which replaces ``stamp_period``, and the sorter still
stores one period per batch.

The counts are copied and never computed, so a clear by ``time_sync``, the wrap
of the count and the count preset of the count wrap check need no special
rule. The table gives the case of a sample stamped 29 that flags in the
period with count 30, after which ``time_sync`` clears the count. The record
leaves in the period with count 3 with the stamp 29, where a stamp computed
back from the count (``2 - 4``) would wrap in 36 bits.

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

Without a clear the same record, flagged in the period with count 101, leaves
in period 105 with ``H5`` = 100. After ``rst_n`` the history is 0. The
spectrum clear holds the enables for four periods and a record leaves four
periods after its flag, so no record leaves before the history has filled. A
phase restart by ``time_sync`` happens only with no record in the block, and
its short period shifts the history like any other.

Flush, hold and disable
~~~~~~~~~~~~~~~~~~~~~~~

``flush``, ``chan_flush`` and ``hold`` keep their effects. A kill discards the
channel's records and detector state, drops its update in either phase with
its later write-backs and detector steps, and makes its next update a first
update. A disabled channel is flushed between its release point and the
next one, after its last write-back, which phase ``16k + 8`` of the first
disabled period satisfies, so the partition's handshake is unchanged.

Area estimate
-------------

Budget for two lanes
~~~~~~~~~~~~~~~~~~~~

The outline for two lanes is derived as in the floorplan chapter, for a 2:1 die
of 7 mm2. The band keeps release 1.0's top logic (443,835 um2 routed at 64%)
and three 512x64 with halos. The routed area is taken as 1.21 times the
synthesized one, as in the first synthesis, or 1.24, the ratio of release 1.0's
routed partition (654,835 um2 in flow run R43) to a trial synthesis of the same
RTL (529,400 um2).

.. list-table:: Synthesized area a lane may take with two lanes
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - Die at 7 mm2, 2:1
     - 3741.7 x 1870.8 um
   * - Band
     - 314.4 um
   * - Partition, core
     - 904.5 x 1532.7 um, core 1,370,600 um2
   * - Four memories with halos
     - 326,650 um2
   * - Cells at 62% of the free core (routed)
     - 647,300 um2
   * - Partition, synthesized, at 1.21 and 1.24
     - 534,900 and 522,000 um2
   * - Partition logic outside the lanes, two lanes (trial)
     - 71,600 um2
   * - Stamp history
     - 7,400 um2
   * - Each lane, at 1.21 and 1.24
     - 228,000 and 221,500 um2

The architecture's figure of about 250,000 um2 a lane counted 40,000 um2 routed
for the partition's logic outside the lanes, which holds for one lane (35,500
um2 synthesized in the trial) but not for two. With two lanes the partition
gains the two-input merge and a sequencer for eight channels, and that logic
comes to 71,600 um2 (22,600 for the sequencer, 11,400 for the configuration
decoder and 37,600 for the partition's top-level logic with the merge).

Registers
~~~~~~~~~

.. list-table:: Flops of the rebuilt lane core
   :header-rows: 1
   :widths: 60 20

   * - Group
     - Flops
   * - Words 2 to 4, first registers
     - 192
   * - Words 2 to 4, second registers
     - 192
   * - Words 0 and 1
     - 128
   * - ``Q`` and the sample
     - 46
   * - ``X``, ``S + tPs``, ``cb``, ``ca``, ``cs``
     - 160
   * - Normalizer output and ``E2``
     - 25
   * - ``e16``, ``r``, ``cn_b``, ``cn_s``, ``cn_a``, ``Kb``, ``Ks``, ``Ka``
     - 126
   * - Noise work ``v``
     - 33
   * - Coefficient fields (``k`` twice), ``Q_min``
     - 66
   * - Rise and fraction division
     - 54
   * - Update flags of both updates
     - 20
   * - Released record and record to the sorter
     - 34
   * - Control register
     - 149
   * - Host port, first-update bits, access count
     - 15
   * - Detector (4 channels)
     - 192
   * - Lane core
     - 1,432

The threshold and ``R_min`` are used in the cycle their word arrives and are
not stored. The lane's two memory wrappers keep one mask flop for each group of
bits that is written alone, 2 for the state memory (written in 32-bit halves)
and 4 for the spectrum memory (written in 16-bit fields), in place of 64 each.
A parameter of ``kpt_sram`` sets the groups, the top's wrappers keep 64, and
the lane saves 122 flops. Each wrapper still registers its mask ahead of the
macro. A flop is counted at 48.99 um2 (``sg13g2_dfrbpq_1``), because the budget
is synthesized area and the factor of 1.21 already holds the swap to scan flops
with reset (``sg13g2_sdfrbpq_1``, 63.50 um2). After that swap the lane's flops
add about 36,400 um2 to its placed area.

Area by sub-block
~~~~~~~~~~~~~~~~~

Release 1.0's lane, and its partition with one, two and three lanes, were
synthesized with their hierarchy kept, and each new unit alone, in trial
syntheses made for this chapter at the slow corner with an 8 ns clock, 0.24 ns
of uncertainty, every port at 4 ns and the registers kept as in the flow. None
of them is a flow run. The unchanged sub-blocks take their
trial figures. The lane core's logic is the sum of its units below, with 10%
added for buffers.

The decoder was synthesized as a table of 16 slot cycles by 149 registered
bits, 55 of them gated by a condition, filled at random with three bits in
ten set. It came to 2,320 um2 besides its flops. The program's own table is
sparser, so the figure is high rather than low. The 55 clock gates add
1,700 um2 (``sg13g2_slgcp_1``, 30.85 um2).

.. list-table:: Logic of the rebuilt lane core
   :header-rows: 1
   :widths: 56 14 30

   * - Unit
     - Count
     - Area (um2)
   * - Three-input adder (sums, ``S + tPs``, ``cb``, ``ca``, ``cs``, restart)
     - 2
     - 5,640
   * - Step constants
     - 1
     - 4,000
   * - Innovation and its saturation
     - 1
     - 3,370
   * - Normalizer
     - 1
     - 2,190
   * - Seed table and correction
     - 1
     - 950
   * - Detection compare
     - 1
     - 3,380
   * - Noise terms ``R`` and ``Q``
     - 1
     - 6,640
   * - Gain operand scaling (adder, shifter, saturation)
     - 1
     - 5,930
   * - Covariance reduction (shifter, three-input adder)
     - 1
     - 5,920
   * - Prediction decay
     - 1
     - 2,600
   * - State correction adder
     - 1
     - 1,350
   * - Division, calibration, saturations
     -
     - 4,500
   * - Operand multiplexers of the units and multipliers
     -
     - 12,400
   * - Register input multiplexers
     -
     - 8,850
   * - Write data and port control
     -
     - 3,500
   * - Control decode and clock gates
     -
     - 4,020
   * - Detector logic
     -
     - 3,500
   * - Total, with 10% for buffers
     -
     - 86,610

.. list-table:: Rebuilt lane against release 1.0 (synthesized)
   :header-rows: 1
   :widths: 34 14 16 18 18

   * - Sub-block
     - Flops
     - Release 1.0 flops
     - Area (um2)
     - Release 1.0 (um2)
   * - Lane core without detector
     - 1,240
     - 2,988
     - 143,500
     - 312,000
   * - Detector
     - 192
     - 604
     - 13,300
     - 47,100
   * - Multipliers
     - 128
     - 426
     - 24,900
     - 64,500
   * - Sorter
     - 277
     - 277
     - 20,900
     - 20,900
   * - Histogram
     - 160
     - 160
     - 13,100
     - 13,100
   * - Memory wrappers
     - 282
     - 404
     - 14,400
     - 20,000
   * - BIST engines
     - 144
     - 144
     - 11,500
     - 11,500
   * - Lane window
     - 88
     - 88
     - 7,300
     - 7,300
   * - Lane
     - 2,511
     - 5,091
     - 248,800
     - 496,500

Release 1.0's lane core includes the seed table (789 um2). Its flop counts are
those of the trial, which agree with the first synthesis's 4,018 flops for the
lane core with its detector and multipliers. The new logic's estimate
(86,610 um2 in the core and the detector) is uncertain by about 20% and the
flop count by about 5%, which puts the lane between about 227,900 and
269,700 um2.

Lane count
~~~~~~~~~~

The estimate supports one lane. At 248,800 um2 two lanes need a partition of
about 576,600 um2 synthesized and a die of about 7.34 mm2, over the limit of
7 mm2, and only the low end of the estimate's range (227,900 um2) reaches the
221,500 to 228,000 um2 that two lanes allow.

The first synthesis of the rebuilt lane must show the following before
``LANES`` is set to 2.

* The partition with ``LANES = 2`` at or below 522,000 um2 synthesized, which
  keeps 7 mm2 at release 1.0's routed ratio. Release 1.0's one-lane partition
  came to 529,400 um2 in the trial synthesis, so two rebuilt lanes must take
  less area than one lane of release 1.0 does.
* About 2,511 flops a lane, with the lane core near 1,432 and its control
  register near 149, and no hold multiplexers on the gated registers (the
  lane's ``a22oi`` count far below release 1.0's 6,182).
* Positive slack at 8 ns on the single-stage multipliers' product paths, on
  the paths from the control register, and on the paths from the coefficient
  fields through the step constants (see `Step constant paths`_).
* A placement and global route of the two-lane partition at its derived
  outline, with the four memories arranged as in `Two lanes in the
  partition`_, that enters detailed routing with no more global route
  overflow than the one-lane partition of flow run R43 (2 tracks).

Otherwise ``LANES`` stays 1. The partition's top-level logic grows by about
25,600 um2 from one lane to two, mostly the two-input merge, and a lighter
merge would add to each lane's budget half of what it saves.

First synthesis
~~~~~~~~~~~~~~~

The first cut was synthesized with the partition's flow settings at
``LANES`` = 1, and its lane core alone with the same settings. The figures
below leave out the two memory macros (143,670 um2).

.. list-table:: First synthesis against the estimate
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - Estimate
     - Synthesized
     - Release 1.0
   * - Lane core with detector and multipliers, area (um2)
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
   * - Partition logic, area (um2)
     - 291,700
     - 351,760
     - 529,400

The partition met 8 ns by the synthesis estimate with 0.07 ns to spare, on a
path from the control register through the covariance reduction into
``Pss``. The lane core holds 2,491 ``a22oi`` cells, against 6,182 in release
1.0's lane. At 351,760 um2 for one lane the partition with two lanes would
exceed the 522,000 um2 that 7 mm2 allows, so ``LANES`` stays 1.

Step constant paths
~~~~~~~~~~~~~~~~~~~

The step constants are formed where they are used, so three paths run in one
cycle from the coefficient fields (step exponent and ``k``) through the
decode of ``Ps``, a shift by ``k``, a subtraction and a second shift. In
cycle 10 the path ends in the three-input adder that forms ``S + tPs``. In
cycle 12 it ends in the restart sum ``Pss + alpha^2 Ps``. In cycle 13 it
continues through the addition of ``cs``, the shift by ``12 - E2`` and the
saturation into ``cn_s``, which is the longest. Each of the three was
synthesized alone in a trial, from registered inputs to a register at the
slow corner, and each met 8 ns with an estimated 2.4 to 3.0 ns to spare when
built for speed. The trials have no operand multiplexers in front of the
adders, which the lane adds. If the first synthesis finds any of these paths
short, ``Ps >> k`` and ``alpha Ps >> k`` are registered in cycle 9, after the
coefficient fields arrive in cycle 8, which costs 64 flops (about 3,100 um2)
and removes the step constant decode from all three paths.

Outline at each lane count
~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline at each lane count is derived below by the floorplan chapter's
method, for 62% in the partitions, the band of release 1.0 at 64% and a 2:1
die, with the routed area at 1.21 times the synthesized area. The partition's
logic outside the lanes comes from the trial syntheses of release 1.0's
partition (35,500, 71,600 and 92,150 um2 for one, two and three lanes), and
the stamp history adds 7,400 um2. The range runs over the estimate's range
of the lane and the routed ratios of 1.21 and 1.24.

.. list-table:: Outline solved for utilization, lane at 248,800 um2
   :header-rows: 1
   :widths: 10 18 26 22 24

   * - Lanes
     - Partition, synthesized (um2)
     - Die
     - Partition
     - Die over the range
   * - 1
     - 291,700
     - 2950.7 x 1475.3 um, 4.35 mm2
     - 706.7 x 1052.7 um
     - 4.18 to 4.59 mm2
   * - 2
     - 576,600
     - 3830.3 x 1915.2 um, 7.34 mm2
     - 926.6 x 1584.3 um
     - 7.00 to 7.80 mm2
   * - 3
     - 846,000
     - 4509.9 x 2254.9 um, 10.17 mm2
     - 1096.5 x 1970.4 um
     - 9.67 to 10.85 mm2

With one lane the die cannot be as small as the table gives, because the top
band must hold the event buffer pair west of the centre line. The pair with
its halos is 1576.96 um wide (two memories of 784.48 um, 4 um apart, with
2 um halos at both ends), and it starts at the core's west edge, 2.88 um from
the die's edge. East of it, the second stage of the raw capture bus stands
in a region 90 um wide centred on the channel between ``u_part1`` and
``u_part2``, under ``raw_out`` and ``event_*``. The die's half width must
therefore be at least 2.88 + 1576.96 + 45 um, and a 2:1 die at least 3249.7 x
1624.8 um (5.28 mm2). The top's macro placement of release 1.0 stands the
pair 120 um west of the centre line, which needs 3395.7 x 1697.8 um
(5.77 mm2). Either die is larger than the partition needs. With the band at
64%, the one-lane partition would then hold 41% to 49% of its free core at
5.28 mm2 and 36% to 43% at 5.77 mm2, below the accepted range of 59% to 63%.
Held at 62% in a die of 5.28 mm2, the partitions would leave a band of 577 to
702 um at 25% to 32%.

The one-lane outline of about 4.35 mm2 therefore holds only with a band
arranged differently, for example with ``raw_out``, ``event_*`` and the raw
bus's second stage in the gap between the event buffer pair and the summed
spectrum, which at that outline is about 580 um wide and starts about 105 um
east of the centre line. With two lanes the die is 3830 um wide at the
estimate and the band as placed fits, and three lanes are over 7 mm2 at every
point of the range.

The floorplan chapter is derived again only after the first synthesis of the
rebuilt lane has set ``LANES``, from that synthesis's areas and not from this
estimate. For one lane it must choose between the band as placed, with the
die set by the band's width and the partitions below their utilization
target, and a band arranged again, which then goes through its own review.
The figures above are estimates for that choice and are not goals. The die
area goals in the locked limits stay those of release 1.0 until the new
outline is derived and locked.

Two lanes in the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~

With two lanes the partition holds four memories. Upright with halos each is
788.48 um tall, so two cannot stand one above the other on one edge of a
partition that fits 7 mm2 (at most 1532.7 um tall, a core of 1525.1 um). The
arrangement of release 1.0, with the 64x64 on the west edge and the 256x64 on
the east edge, therefore does not extend to two lanes. The four memories stand
upright side by side instead, each lane's pair facing its own logic column.

.. list-table:: Memories of a two-lane partition, west to east
   :header-rows: 1
   :widths: 40 20 40

   * - Object
     - Width with halos
     - Orientation
   * - Lane 0, 64x64
     - 76.36 um
     - ``R90``, flush with the west edge, pins east
   * - Lane 0 logic column
     - about 243 um
     -
   * - Lane 0, 256x64, and lane 1, 256x64
     - 259.56 um
     - ``R270`` and ``R90``, back to back, 2 um apart, pins west and east
   * - Lane 1 logic column
     - about 243 um
     -
   * - Lane 1, 64x64
     - 76.36 um
     - ``R270``, flush with the east edge, pins west

At the two-lane partition of the 7 mm2 budget (904.5 x 1532.7 um) the
memories take 412.28 um of the 898.7 um core width, which leaves about 243 um
between the pin halos for each lane's logic, and 736.6 um of the height above
and below the memories for the sequencer, the merge, the configuration decoder
and the BIST interface. Each column is about 506 tracks wide on Metal2 and
Metal4 (0.48 um pitch) before the router's reserve, against 1,354 in the
single column of release 1.0. Whether that holds the lane's memory nets and
its share of the north traffic is not derived here, which is why a placed and
globally routed two-lane partition is a condition for ``LANES = 2``. The
partition's macro script, which stops today on a netlist with more than one
lane, is written for this arrangement before that run.

Verification for the RTL work
-----------------------------

The lane core testbench keeps its cases and its checks of every record and of
all 64 state words at the end, with these changes.

* It drives ``release_period`` with ``stamp_base + n - 4`` during case period
  ``n`` in place of ``stamp_period``, since the lane cases have no clear.
* The flush of ``lane_random`` moves from phase 16 to phase 4 of period 250,
  and the generator's comment says so. Channel 0's update started at phase 0
  and must be stopped, as the case drops that sample, and phase 4 lies before
  the release points of the period (phase ``16k + 9``). The flush also drops
  all six write-backs of channel 3's update of period 249, which run in phases
  6 to 11, while the model has written words 48 to 53. The final words agree
  only because channel 3's next update is a first update that writes them
  again, so the generator fails unless channel 3 is enabled and has a sample
  in a period after 250.
* A new case ``lane_totals``, generated from the unchanged model, checks the
  lane's totals. Its coefficient and initial words give updates with ``S``
  below 1, ``E`` and ``E2`` on both sides of 14 and at 28 or more, seed
  indices 0 and 31 with ``m2`` from 32,765 to 32,767 (``r`` = 8,192),
  ``S + tPs`` wrapping past ``2^31 - 1``, a flag and a reopen where ``S2``
  has another exponent than ``S``, saturated ``cn`` and ``K`` terms, ``R``
  and ``Q`` held at both bounds, a pile-up in the update that resolves a
  pending fraction after a skipped period, a release and a freeze of one
  channel in one update, and a pending record that leaves with fraction 0 in
  the period in which its channel flags again. The generator fails unless the
  model's trace shows each of these at least once.
* A new case ``lane_word0`` has the host write word 0 of an enabled channel
  whose open record is at least one period old, in each phase of a period in
  turn (64 runs), followed by a sample that flags. The generator runs the
  model twice, with the write standing and with the write overwritten by the
  write-back of the update in flight, and fails unless the first run freezes
  the open record. The testbench accepts either sequence of records and final
  words, as the interface chapter's row allows.

Assertions in the lane core check the following in every simulation of the
RTL, in the lane testbench, the partition testbench and the locked top-level
testbench alike.

* The program: the assertion holds its own copy of the slot table of this
  chapter, typed in from the table and not taken from the RTL's decoder, so
  that a fault of the decoder is not copied into its check. In every cycle it
  compares the state memory request, read or write, word and channel with the
  table's entry for the phase, and each multiplier's issue and operand pair
  with the table's entries. Where the entry's update is not running (no
  sample, channel disabled, killed or held) no request and no issue may be
  made, except the reads of words 0 and 12 and the calibration product, which
  serve the release point in every slot that is not held. On a first update
  words 10 to 6 and 11 stand in for words 4 to 0 and 5. A host access may
  fall only in cycles 12 and 15 of a slot, and each word is loaded into its
  register three cycles after its read request.
* The bound of 60 program accesses a period, and that no channel has a record
  when its first update starts.
* ``r`` from 8,192 to 16,380 whenever it is used.
* A host request reaches the state memory at most 13 cycles after it is
  raised, and an all-channels write is acknowledged at most 33 cycles after
  the lane window's first request.

Further cases sweep the events that can cut the program. Each is a set of runs
of a short case in which the event falls in each of the 64 phases of one
period, which puts it in every cycle of both updates in flight and in both
configuration cycles. The generator maps the event onto the model. The
channel's releases whose record has left before the event take place, an
update of the channel that has started and not finished is dropped with its
write-backs, and the channel's next update is a first update. A record leaves
at phase ``16k + 12``, so an event from the release point to phase
``16k + 11`` drops the record that the release point has chosen. The generator fails unless
every channel whose update the event cuts has a later update before the end
of the run, for the reason given for ``lane_random`` above.

.. list-table:: Sweep cases of the lane core testbench
   :header-rows: 1
   :widths: 18 40 42

   * - Case
     - Event
     - Checks besides records and final words
   * - ``lane_kill``
     - ``chan_flush`` of each channel in turn, in each phase (256 runs)
     - No record of the channel leaves after the kill, and no write-back of
       its cut update follows it
   * - ``lane_hold``
     - ``hold`` raised in each phase for the length of a BIST entry and run,
       followed by ``flush`` (64 runs)
     - No state memory access, update start, release or host access from the
       cycle after the hold is registered until it is released
   * - ``lane_reset``
     - ``rst_n`` asserted in each phase for the specification's minimum
       length of the clk reset, then the channels reloaded and enabled
       (64 runs)
     - No access while ``rst_n`` is low, a first update of every channel
       after it, no record of the time before the reset, and a host access
       raised in the first cycle after the reset ends served as usual
   * - ``lane_host``
     - Host reads of words 0, 6 and 12 of a running channel, a write of word
       12 of a disabled channel and an all-channels write of word 14, which
       the lane does not use, each raised in each phase (320 runs)
     - The access falls in the next configuration cycle, ``host_ack`` and
       ``host_rdata`` come when stated, a read of words 0 to 5 of a running
       channel returns the value before or after its write-back, and no
       program access moves

``ctrl_rst_n`` does not reach the lane. A reset of the control clock domain
alone during a lane window access lets the access finish in the lane and
discards its reply at the register bridge, which the locked top-level
testbench's resets run covers at each cycle of the transfer. From the lane's
side that access is an ordinary host access, which ``lane_host`` sweeps over
every phase.

The locked top-level testbench covers the stamp history through its
``timesync`` run and the count wrap check, and the workload run measures the
update rate with register traffic running. In the ``timesync`` case as
generated for one lane, the model releases 7, 4, 4 and 3 records after its
four clears whose stamps come from before the clear, so a record is in flight
across each clear. When the cases are generated for another lane count, the
generator fails unless every clear has at least one record in flight across
it.

What was derived and what was not run
-------------------------------------

The program was checked by a short script kept outside the repository for
conflicts of the port, both multipliers and each unit modulo 16, for each
operand being ready when used, for the register lifetimes behind the register
counts and for the host port's bounds. The assertion on the program table
takes over that check in the RTL. The control register was counted from the
program's fields, and the outlines were solved by the floorplan chapter's
method in a script, also outside the repository. The range of ``r`` and the
width of ``v`` were worked out from the model's formulas, and the records in
flight across the clears of ``timesync`` were counted on the model.

The area figures come from the trial syntheses named above: release 1.0's
lane and its partition with one, two and three lanes, each new unit alone,
the single-stage multiplier at 6.5 ns, the decoder of 149 bits and the three
step constant paths. None of them is a flow run.

The first cut of the RTL follows this chapter at ``LANES`` = 1. The lane
testbench (``make lane-bench``) passes ``lane_basic``, ``lane_edge``,
``lane_random``, ``lane_totals``, ``lane_word0``, the sweeps ``lane_kill``,
``lane_hold``, ``lane_reset`` and ``lane_host``, and ``lane_words``, 64 short
cases whose initial and coefficient words are drawn at random over their whole
range, 836 runs in all, in the four-state simulator and in Verilator. The
locked top-level testbench passes all eleven of its runs on the RTL, and the
sign-off command's design and bench checks pass at both levels. Flow run
R58 of commit 7e52d61 routed both levels in release 1.1's outlines with
positive setup and hold in the flow's own report. No partition with two lanes
was placed, and no band for the one-lane outline was arranged or placed.

The frozen RTL (section `As built`_) passed the whole sign-off run R64 at
both levels, with the gate-level runs from four start states, the partition's
mutants (28 of 30) and flat timing, in the outline that the floorplan chapter
derives for one rebuilt lane.

A gain term cannot saturate, because ``r`` stays below 16,384 and a gain
reaches at most 32,759 in magnitude. ``lane_totals`` therefore shows gains
formed from a saturated ``cn`` in place of a saturated gain.

As built
--------

The rebuilt lane is frozen as it stands at commit d205457, the last commit
that changed ``rtl/``. The run record of the lane's
synthesis by sub-block gives its figures and the two rounds of recovery. The
second round shared the operators that the program uses in different steps
(one scaler for ``cn_a``, ``cn_s`` and ``cn_b``, one adder for the ``c``
terms and the restart total, one unit for both noise terms and one sum for
``total_work``), which took the lane from 310,066 to 279,433 um2, still 23%
over the 226,900 um2 a lane that two lanes allow. The RTL differs from the
plan above as follows, and the lane chapter describes the RTL.

* The control register has 60 bits, not 149: the register enables are
  decoded from its fields, and the lane core has 35 clock gates and the
  detector 8. A kill is an input of the core, not a register.
* The gains take the product's bits 29 to 14 without a saturation, which
  cannot act because ``r`` stays below 16,384. A gain reaches at most 32,760
  in magnitude (``cn`` of -32,768 at ``r`` of 16,380), so ``lane_totals``
  shows gains formed from a saturated ``cn``, not saturated gains.
* ``Ka`` is registered in cycle 19 and used from that register from cycle 20.
* ``r`` and the seed are carried in 15 bits, although their values fit in 14.
* Only the bound of 13 cycles for one host request is an assertion. The bound
  of 33 cycles for an all-channels write is checked by the lane testbench in
  ``lane_host``.
* The generator checks that a channel whose update was cut has a later update
  for ``lane_kill`` and channel 3 of ``lane_random``. ``lane_hold`` and
  ``lane_reset`` have later samples by construction.
* ``lane_word0`` accepts three outcomes of a host write of word 0: landed
  before the update, overwritten, or standing.
* The stamp history does not shift while the BIST hold is high. The flush at
  the end of the hold discards every record, so no stamp is lost.
* Of the terms that cross the phase boundary the RTL copies ``k`` alone (3
  bits) of the coefficient fields, and 6 update flags.
* The detector's valid bits run on the free clock, because behind a clock
  gate closed through reset they kept their start value in simulation (run
  record of the first sign-off run of the rebuilt lane).

Specification at RTL freeze
---------------------------

The specification records the RTL as frozen at commit 8aee16c, and until the
rebuilt lane is written and passes its tests it describes release 1.0. The
rebuild changes ``rtl/`` after that freeze. Its reason is the first
synthesis's report, which gave about 33,300 cells a lane and held the block to
one lane (design review finding R3-1), and its commits name that reason, as
the specification's section RTL freeze asks of a later change. The rebuild
ends in a new RTL freeze once the rebuilt lane passes the lane testbench with
the cases above and the locked top-level testbench. At that freeze the
documents change as the table lists, and the RTL freeze section names the new
commit and its coverage.

.. list-table:: Changes at the new RTL freeze
   :header-rows: 1
   :widths: 30 70

   * - Document and section
     - Change
   * - Specification, opening and Structure
     - The channel counts and the table of figures by number of lanes for the
       ``LANES`` that the first synthesis sets. In the Units table the lane
       core row names the detector's ages, a row is added for the stamp
       history (one per partition), and the merge row follows the lane count.
   * - Specification, Update program
     - The text below
   * - Specification, Detection and release
     - The text below
   * - Specification, Floorplan
     - The partition's memory arrangement and the solved outline table, from
       the floorplan chapter as derived again
   * - Specification, Area
     - The rebuilt lane's first synthesis and the lane count taken from it
   * - Specification, RTL freeze
     - The new commit and its coverage
   * - Interface, Where requests meet
     - The row below. If ``LANES`` changes, the partition window and the BIST
       result map follow the lane count.
   * - Lane core, all sections but Signal model and Channel block
     - The program, the formats, the control register, the detector and
       stamps, the control inputs (``release_period`` in place of
       ``stamp_period``, host accesses in cycles 12 and 15, ``rec_valid`` at
       phase ``16k + 12``), the verification and the implementation of this
       chapter. The channel block map stays as it is.
   * - Partition, Period timing, Lane assembly and Memory wrapper and BIST
       engine
     - The stamp history and ``release_period``, and the wrappers' mask
       groups
   * - Floorplan as built
     - Derived again for the lane count that the first synthesis sets
   * - Integration
     - The BIST result map and the figures, if ``LANES`` changes

The texts below point to the lane chapter, which at that freeze holds the
program, the formats and the channel block map.

Update program section
~~~~~~~~~~~~~~~~~~~~~~

A channel update runs as a fixed program of 28 cycles. Channel ``k`` starts
its update in slot ``k`` and finishes it in the next slot, so two updates are
in flight in a lane. The update that started in the current slot reads the
channel's words, forms the innovation and the gain total ``S``, decides the
flag and computes the reciprocal of the gain total, while the update that
started a slot earlier forms the gains, corrects the state and the covariance
and writes the words back. The words are read in cycles 0 to 5, 13 and 14 of
the update and written back in cycles 22 to 27, at least 37 cycles before the
channel's next update reads them.

Two 16x16 signed multipliers serve the whole program. Each registers its
operands, chosen by multiplexers, and its product, which is used two cycles
after issue. An update takes 18 products out of the 32 multiplier cycles of a
slot: the calibration of the released record, two for the detection, two for
the reciprocal, three gains, three state corrections, six covariance
reductions and one for the process noise. The reciprocal of the gain total
starts from a table of 32 seeds and takes one Newton step, with both products
on the first multiplier. The program, the fixed-point formats and the channel
block map are given in :doc:`lane`.

Each operand select, register enable and state memory control is decoded from
the phase one cycle before its use and held in a register. The lane's
registers are clocked through clock gates opened by these enables.

An update may make at most 15 accesses of the state memory (reads, write-backs
and the coefficient reads), which is 60 per period, and at least 4 cycles of
each period must stay free for configuration accesses, which serve the host's
accesses to the state memory. The program makes 14 accesses per update (8
reads and 6 write-backs) and keeps cycles 12 and 15 of each slot, 8 cycles per
period, for the host. An assertion in the lane core checks the bound of 60 in
each period, and another compares the state memory and multiplier use of every
cycle with the program table.

The throughput figure is the number of cycles per update and lane, measured at
the sample ports as the lanes present times the cycles of the measured window
divided by the samples accepted in it. Its limit is 16.

Detection and release section
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
block, which is read in each slot, and the frozen record's from the detector.
The lane applies the channel's gain and offset and offers the record to its
sorter at phase ``16k + 12``. ``rec_end`` at phase 9 closes the records
released in the period before, so all records of a batch carry the same
stamp.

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

Interface row
~~~~~~~~~~~~~

In the table of register accesses against the datapath, one row takes the
outcome below. The other rows hold for the rebuilt lane as they stand,
including the configuration cycle that each slot offers and the outcome of a
disable.

.. list-table:: Changed row of the interface chapter
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - Host write to a word that the program writes back (words 0 to 5),
       channel enabled
     - The write-back of an update in flight can overwrite it (order free).
       Where the written word 0 stands, a record of the channel that is
       released, or frozen by a pile-up, before the channel's next write-back
       takes its amplitude from it. The defined sequence is disable, write,
       enable.
