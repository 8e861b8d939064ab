Lane core
=========

The lane core (``kpt_lane_core``) runs the Kalman update of its four channels,
detects pulses, calibrates their energies and forms the records. It keeps all
channel state in its 64x64 state memory, and the open and frozen record of
each channel, with their ages in periods, in flip-flops. The Python model
``model/kpt_model.py`` is the reference for every result below, bit for bit,
and ``model/gen_cases.py`` writes the test cases from it.

Signal model
------------

Each channel is described by three states in units of the sample LSB:
baseline ``b``, step amplitude ``a`` and shaper state ``s``. A sample is
predicted as ``y = b + a - s``. A charge step of amplitude ``A`` raises ``a``
by ``A`` and ``s`` by ``alpha * A``, and the shaper state decays by the pole
``alpha = 1 - 2^-k`` each sample, so the sample rises towards the new level as
the shaped step settles. The baseline is a random walk with process noise
``Q``. The pole is a power of two away from 1 so that every product with it is
a shift and a subtraction.

The filter keeps the six terms of the symmetric covariance ``P`` (``bb``,
``ba``, ``aa``, ``bs``, ``as``, ``ss``), the measurement noise ``R`` and the
process noise ``Q``. The stored state and covariance are always the
prediction for the next sample, so an update starts directly with the
innovation. A channel without a sample in a period is not updated.

A large downward step of the signal (a preamplifier reset or a baseline jump)
is outside the model. Its innovation drives ``R`` up towards its clamp of
2^30, the baseline corrections that follow drive ``Q`` up, and steps are
missed until both have decayed again. Without steps, the gain total ``S`` is
back within twice its earlier value about 650 to 1,000 updates after a drop
of 5,000 or 10,000 LSB at ``kR`` up to 6 and ``kQ`` = 6, and after up to
1,800 updates at ``kR`` = 7 and 3,200 at ``kR`` = 8. Steps that arrive
meanwhile are missed and drive ``R`` up again, so a channel that keeps
receiving pulses may not recover. Disabling and enabling the channel restarts
its filter from its initial words, whose baseline must first be set to the
present level, because the first update would otherwise see the drop again.

Number formats
--------------

Terms are stored in 32 bits. Products are formed by two 16x16 signed
multipliers, so each operand is taken from a stored term by a shift and
saturation.

.. list-table:: Formats of the stored terms and the operands
   :header-rows: 1
   :widths: 30 18 52

   * - Quantity
     - Format
     - Range and reason
   * - Sample ``y``
     - unsigned 14
     - 0 to 16383
   * - ``b``, ``a``, ``s``, innovation ``e``
     - signed 32, LSB/256
     - 256 times full scale either way, so baseline drift and absorbed pulses
       never wrap in practice
   * - Covariance terms, ``S``, ``R``, ``Q``
     - signed 32, LSB^2/256
     - resolves 0.004 LSB^2 and reaches a standard deviation of 2896 LSB
   * - Innovation operand ``e16``
     - signed 16, LSB/2
     - full scale either way
   * - Gain ``K``, step gain ``g``, scaled terms ``cn``
     - signed 16, Q3.12
     - a gain of 1/(1 - alpha) is 2 at ``k`` = 1 and 4 at ``k`` = 2
   * - Scaled total ``sn``
     - unsigned 13, Q1.12
     - ``S`` scaled like ``cn``, 4,096 to 8,191
   * - Spread terms ``qs``, ``qa``
     - signed 16
     - ``sat16((2^k - 1) sn - cn_s)`` and ``sat16(2^k sn - cn_a)``
   * - Mantissas ``m``, ``m2``
     - unsigned 15, Q1.14
     - [1, 2), 16,384 to 32,767
   * - Reciprocal ``r``
     - unsigned 15, Q1.14
     - [0.5, 1), 8,192 to 16,380
   * - Amplitude ``A16``
     - signed 16, LSB/2
     - a full-scale pulse is 32766
   * - Energy
     - unsigned 16
     - saturated, bin is bits 15 to 8

The program holds the following working terms.

.. list-table:: Formats of the working terms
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
       exponent) wrapped to 32 bits
   * - ``S2``
     - signed 32
     - ``S + tPs`` on a flag or reopen, ``S`` otherwise
   * - Gain shift
     - unsigned 5
     - ``max(E2 - E, 0)``, 0 without a restart
   * - Normalizer input
     - signed 32
     - ``S`` in cycle 7 and ``S2`` in cycle 11, read as signed, values below
       1 count as 1
   * - ``E``, ``E2``
     - unsigned 5
     - position of the leading one, 0 to 30
   * - ``seed``
     - unsigned 15, Q1.14
     - (0.5, 1), 8,256 (index 31) to 16,131 (index 0)
   * - ``t``, correction
     - unsigned 15
     - ``t`` from 16,131 to 16,634, the correction ``32768 - t`` from
       16,134 to 16,637, both positive as signed 16 operands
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

The gains of the terms take ``r`` shifted right by the gain shift, and each
is bits 29 to 14 of its product without a saturation. Because ``r`` stays
below 16,384, a gain of the terms reaches at most 32,760 in magnitude and the
saturation could never act. The sums with the step gain are saturated.

``sat16(x)`` below clips to a signed 16-bit value, ``>>`` is an arithmetic
shift right that rounds towards minus infinity, and every 32-bit sum wraps.

Channel block
-------------

Channel ``k`` of the lane owns words ``16k`` to ``16k+15`` of the state
memory. The first update after the channel is enabled reads the initial words
instead of the state words, so the host loads words 6 to 13 and then enables
the channel.

.. list-table:: Words of a channel block
   :header-rows: 1
   :widths: 12 44 44

   * - Word
     - Bits 63:32
     - Bits 31:0
   * - 0
     - ``a``
     - ``b``
   * - 1
     - ``P_bb``
     - ``s``
   * - 2
     - ``P_aa``
     - ``P_ba``
   * - 3
     - ``P_as``
     - ``P_bs``
   * - 4
     - ``R``
     - ``P_ss``
   * - 5
     - [45:32] previous sample, rest 0
     - ``Q``
   * - 6 to 11
     - initial values, same layout as words 0 to 5
     -
   * - 12
     - [63:60] ``kQ``, [59:56] ``kR``, [55:51] step exponent ``m``,
       [50:48] pole shift ``k``, [47:32] offset (signed)
     - [30:16] gain (Q1.14), [14:0] threshold (Q7.8)
   * - 13
     - [47:32] ``Q_min`` (unsigned)
     - [15:0] ``R_min`` (unsigned)
   * - 14, 15
     - not used by the lane
     -

The coefficients must satisfy 1 <= ``k`` <= 2, 2k <= ``m`` <= 28 and
``R_min`` >= 1. Most channels of the cases use ``k`` = 1, ``m`` = 24,
threshold 25 (a step is flagged above five standard deviations), ``kR`` =
``kQ`` = 6, ``R_min`` = 256 and ``Q_min`` = 1. In the workload, timesync and
gains cases each channel has its own set instead, with ``k`` of 1 and 2, ``m``
from 2 to 28, ``kR`` and ``kQ`` from 0 to 15 and thresholds from 18 to 36.

Update program
--------------

Slot ``k`` (phases ``16k`` to ``16k+15``) starts the update of lane-local
channel ``k``. The update runs for 28 cycles, counted from the start of its
slot. Its first phase (cycles 0 to 15) reads the channel's words, forms the
innovation and the gain total ``S``, decides the flag and computes the
reciprocal. Its second phase (cycles 16 to 27), in the next slot, forms the
gains, corrects the state and the covariance and writes the words back. The
step of a slot is the phase's bits 3:0, and each step carries cycle ``c`` of
the update of channel ``k`` and cycle ``c + 16`` of the update of channel
``k - 1`` (modulo 4). The table gives the program step by step. The cycle of
the update that makes an access or issues a product is given in parentheses.

.. list-table:: Program of one slot
   :header-rows: 1
   :widths: 6 14 14 14 26 26

   * - Step
     - State memory
     - Multiplier 1
     - Multiplier 2
     - First phase (cycle = step)
     - Second phase (cycle = step + 16)
   * - 0
     - read word 4 (0)
     - ``Kb0 = cn_b * r`` (16)
     - ``Ks0 = cn_s * r`` (16)
     - start if the sample is valid, the channel enabled and not killed, and
       the lane not held
     - ``R`` update with ``R_min`` from word 13, ``Q_min`` kept, step gain
       ``g`` loaded
   * - 1
     - read word 3 (1)
     - ``Ka0 = cn_a * r`` (17)
     - ``g * qs`` (17)
     -
     - ``Q`` loaded from word 5, rise of the sample, divisor, division starts
   * - 2
     - read word 2 (2)
     - ``Ks * e16`` (18)
     - ``Kb * cn_b`` (18)
     -
     - ``Kb`` and ``Ks`` latched, division step
   * - 3
     - read word 1 (3)
     - ``Kb * e16`` (19)
     - ``Ks * cn_s`` (19)
     - ``X = Pss + R`` (word 4)
     - ``Ka`` latched, spread loaded, division step
   * - 4
     - read word 0 (4)
     - ``Ka * e16`` (20)
     - ``Ks * cn_b`` (20)
     - ``X = X - 2 Pbs - 2 Pas`` (word 3)
     - ``s += ds``, ``Pbb = Pbb - rbb + Q``, division step
   * - 5
     - read word 12 (5)
     - ``Ks * cn_a`` (21)
     - ``d16 * d16`` (21)
     - ``X = X + 2 Pba + Paa`` (word 2)
     - ``b += db``, ``Pss`` reduced, ``s -= s >> k``, division step
   * - 6
     - write word 1 (22)
     - ``Ka * cn_a`` (22)
     - ``g * qa`` (22)
     - ``S = X + Pbb`` (word 1, also ``s``)
     - ``a += da``, ``Pbs`` reduced, ``Pss -= Pss >> k``, rise to the
       detector, division step
   * - 7
     - write word 0 (23)
     - ``Ka * cn_b`` (23)
     -
     - ``e16`` (word 0, ``s``, sample), ``E`` and ``m`` of ``max(S, 1)``,
       ``cb``
     - ``Pas`` reduced, ``Pss -= Pss >> k``, ``v = d16^2 - Q``, division
       step
   * - 8
     - write word 4 (24)
     - ``threshold * m`` (8)
     - ``e16 * e16`` (8)
     - ``ca``, coefficient fields (word 12)
     - ``Paa`` reduced, ``Pbs -= Pbs >> k``, ``Q`` update, division step
   * - 9
     - write word 5 (25)
     -
     - ``A16 * gain`` (9)
     - ``cs``, release point
     - ``Pba`` reduced, ``Pas -= Pas >> k``, division step
   * - 10
     - write word 2 (26)
     -
     -
     - flag, reopen, quiet and resolve,
       ``v = min(e16^2 << 6, 2^31 - 1) - S``
     - fraction to the detector
   * - 11
     - write word 3 (27)
     -
     -
     - ``S + tPs``, ``E2`` and ``m2`` of ``max(S2, 1)``, ``sn`` from ``m``,
       released record with its energy, freeze and open
     -
   * - 12
     - host access
     - ``m2 * seed`` (12)
     -
     - ``cn_b``, restart of ``Pbb``, ``rec_valid``
     -
   * - 13
     - read word 13 (13)
     -
     -
     - ``cn_s``
     -
   * - 14
     - read word 5 (14)
     - ``seed * (32768 - t)`` (14)
     -
     - ``cn_a``
     -
   * - 15
     - host access
     -
     -
     - restart of ``b`` and ``a``, words 2 to 4 to their second registers,
       sample and ``k`` kept, update flags handed over
     -

Read data requested in cycle ``c`` is loaded in cycle ``c + 3``: the core
drives the request in cycle ``c``, the wrapper registers it, the macro reads at
the next edge and the wrapper captures ``A_DOUT`` one edge later. A product
issued in cycle ``c`` is used in cycle ``c + 2``, straight from the
multiplier's product register. ``Kb`` and ``Ks`` are formed from the product
registers in cycle 18, taken as operands there and latched for their later
uses, ``Ka`` is latched in cycle 19, and ``d16`` is taken from the product in
cycle 21. ``g`` is loaded in cycle 16 from the reciprocal in the first
product register, and the spread ``gs = (g * qs) * 2^(E - 24)``, wrapped to
32 bits, is loaded in cycle 19. The write-backs carry ``{Pbb, s}`` (word 1), ``{a, b}`` (word 0),
``{R, Pss}`` (word 4), the sample and ``Q`` (word 5), ``{Paa, Pba}`` (word 2)
and ``{Pas, Pbs}`` (word 3).

An update issues 20 products, 11 on multiplier 1 and 9 on multiplier 2, so 12
of the 32 multiplier cycles of a slot stay free. Both multipliers take signed
16-bit operands and give a signed 32-bit product.

On a first update words 10 to 6 and 11 are read in place of words 4 to 0 and
5. Words 0 and 12 are read in every slot that is not held, also without a
sample, and the calibration product is issued there, because the release
point needs the amplitude, the gain and the offset. Every other access and
product belongs to an update that is running, and none is made for an update
that has not started or has been killed.

The first phase accumulates the gain total from the words as they arrive,
``S = Pss + R - 2 Pbs - 2 Pas + 2 Pba + Paa + Pbb``, which equals
``cb + ca - cs + R`` modulo 2^32 with

* ``cb = Pbb + Pba - Pbs``, ``ca = Pba + Paa - Pas``,
  ``cs = Pbs + Pas - Pss``,
* ``e = (y << 8) - (b + a - s)``, ``e16 = sat16(e >> 7)``.

``E`` is the position of the leading one and ``m`` the 15 bits from it
downwards, so ``S`` is about ``m * 2^(E - 14)``. ``E2`` and ``m2`` are taken
the same way from ``S2``, and ``sn = m >> 2`` is ``S`` scaled like the
terms. The scaled terms are ``cn = sat16(c * 2^(12 - E))`` for ``c`` =
``cb``, ``cs``, ``ca``, without the step (see `Restart`_), and the second
phase computes

* the gains of the terms ``K0 = (cn * (r >> max(E2 - E, 0))) >> 14`` for
  ``Kb0``, ``Ks0``, ``Ka0``,
* the step gain ``g = sat16(r * 2^(m - k - E2 - 2))`` on a flag or reopen and
  0 otherwise, with ``m`` the step exponent, and the gains
  ``Kb = Kb0``, ``Ka = sat16(Ka0 + g)``, ``Ks = sat16(Ks0 + g - (g >> k))``,
* the state corrections ``x += (K * e16) >> 5`` (``ds``, ``db``, ``da``),
* the covariance reductions, each ``P_ij -= (K_i * cn_j) * 2^(E - 24)``
  wrapped to 32 bits, for ``(i, j)`` = ``(b, b)``, ``(s, s)``, ``(s, b)``,
  ``(s, a)``, ``(a, a)``, ``(a, b)``, with the step's part added to three
  of them: ``Pss += gs - (gs >> k)``, ``Pas += gs``, and ``Paa`` reduced by
  ``(Ka * cn_a - g * qa) * 2^(E - 24)``,
* the prediction ``Pbb += Q``, ``Pbs -= Pbs >> k``, ``Pas -= Pas >> k``,
  ``Pss`` reduced twice the same way, and ``s -= s >> k``,
* ``d16 = sat16(((Kb * e16) >> 5) >> 4)`` for the process noise.

The covariance prediction uses the ``Q`` that was read. Each reduction takes
its product two cycles after issue, so ``Pbb`` follows in cycle 20, ``Pss`` in
21, ``Pbs`` in 22, ``Pas`` in 23, ``Paa`` in 24 and ``Pba`` in 25. ``E`` is
copied at the handover, because the next update loads it in cycle 23.

Restart
~~~~~~~

A flag restarts the amplitude estimate, and the update one period after a
flag (reopen) adds the step covariance again. On a flag the previous
amplitude joins the baseline, and the terms are transformed the same way
before the update (``P0`` below). The step covariance ``Ps u u'``, with
``Ps = 2^m`` and ``u = (0, 1, alpha)``, is then added to ``P0``, but never as
a stored term. The posterior of ``P0 + Ps u u'`` is

``P0 - K0 c' - g (c u' + u c') + (Ps / S2) S u u'``

with ``c = P0 H'`` the terms without the step, ``S = H P0 H' + R``,
``S2 = S + Ps 2^-2k`` and ``K0 = c / S2``, and every part of it is of the
order of ``S``. Subtracting products of the order of ``Ps`` instead would
leave errors of ``Ps 2^-12`` from the 12 fractional bits of the gains,
larger than the posterior itself once ``m`` is about 24, and ``Paa`` and
``Pss`` get no process noise to bring ``P`` back to positive semidefinite.
Folded into the reductions of `Update program`_, the step's part is the step
gain ``g`` in ``Ka`` and ``Ks`` and the two products ``g * qs`` and
``g * qa``, because ``(Ps / S2) S`` is ``g 2^k S`` and ``S`` at the scale of
the terms is ``sn``.

.. list-table:: Restart of the terms
   :header-rows: 1
   :widths: 20 10 35 35

   * - Term
     - Cycle
     - Flag
     - Reopen
   * - ``Pbb``
     - 12
     - ``Pbb + 2 Pba + Paa``
     - unchanged
   * - ``b``, ``a``
     - 15
     - ``b = b + a``, ``a = 0``
     - unchanged
   * - ``Pbs``
     - 22
     - ``Pbs + Pas - rbs``
     - ``Pbs - rbs``
   * - ``Pas``, ``Paa``, ``Pba``
     - 23 to 25
     - reduced from 0
     - reduced from the term
   * - ``cn_b``
     - 12
     - scales ``cb + ca``
     - scales ``cb``
   * - ``cn_a``
     - 14
     - 0
     - scales ``ca``
   * - ``S2``, ``g``
     - 11, 16
     - ``S + tPs``, step gain
     - ``S + tPs``, step gain

``Pbs`` takes ``Pas`` as read, because ``Pas`` is reduced one cycle later.
``cb``, ``ca`` and ``cs`` keep the values of cycles 7 to 9. ``tPs`` is
``Ps 2^-k - alpha Ps 2^-k``, read from a table of every step exponent and
pole shift, and the step gain reads ``m`` and ``k`` from the coefficient
registers in cycle 16, so the coefficient fields must not change before
cycle 24. The model's sweep of clean steps at every legal ``k`` and ``m``
(``model/gen_cases.py``) finds no missed step and no covariance that is not
positive semidefinite.

State memory accesses
~~~~~~~~~~~~~~~~~~~~~

An update makes 14 accesses (8 reads and 6 write-backs), a period at most 56.
Steps 12 and 15 of every slot serve the host's accesses, 8 cycles a period.
An assertion in the lane core checks that no period holds more than 60
program accesses. Channel ``k`` is read from phase ``16k`` and written back
by phase ``16k+27``, and its next update reads it at phase ``16k+64``, so each
word is written back at least 37 cycles before its next read.

Terms of words 2 to 4 (``Pba``, ``Paa``, ``Pbs``, ``Pas``, ``Pss`` and
``R``) live from their arrival in cycles 3 to 5 to their write-back in cycles
24 to 27, longer than a slot. They move into second registers in cycle 15 as
read, and the next update loads the first registers. The
sample, ``k`` and the update's flags are copied in the same cycle. The terms
of words 0 and 1, the noise work ``v``, ``e16``, the scaled terms and ``E2``
are written back or last used no later than the cycle in which the next
update loads them, so each has one register. The reciprocal crosses the
phase boundary in the first multiplier's product register.

Reciprocal
~~~~~~~~~~

The reciprocal ``r``, about ``2^28 / m2``, starts from a table of 32 seeds
(``kpt_recip``), ``2^20 / (65 + 2i)`` for ``i = m2[13:9]``, refined by one
Newton step: ``t = (m2 * seed) >> 14``, ``r = (seed * (32768 - t)) >> 14``.
Both products use the first multiplier, issued in cycles 12 and 14. ``r`` is
bits 28 to 14 of the second product, which the product register holds in
cycles 16 and 17, where it is the operand of the three gains. ``m2`` from
32,765 to 32,767 gives 8,192 and ``m2`` of 16,384 or 16,385 gives 16,380, and
an assertion checks that ``r`` stays from 8,192 to 16,380 wherever a gain uses
it.

Noise adaptation
~~~~~~~~~~~~~~~~

Both noise terms adapt only while the channel has no open record after the
update. ``R`` moves towards the innovation power that ``P`` does not explain,
and ``Q`` towards the square of the baseline correction::

    R = min(max(R + ((min(e16^2 << 6, 2^31 - 1) - S) >> kR), R_min), 2^30)
    Q = min(max(Q + ((d16^2 - Q) >> kQ), Q_min), 2^30)

The noise work ``v`` for ``R`` is formed in cycle 10 from the product
``e16^2`` of cycle 8, and ``R`` is updated in cycle 16 with ``R_min`` from
word 13, which also gives ``Q_min``. ``Q`` is loaded from word 5 in cycle 17,
its noise work is formed in cycle 23 from the product ``d16^2`` of cycle 21,
and ``Q`` is updated in cycle 24. The prediction of ``Pbb`` uses the ``Q``
that was read, and the new ``R`` and ``Q`` are written back for the next
update.

Controls
--------

The program counter is the phase. In every cycle the step of the next cycle
is loaded into a one-hot step register of 16 flops, and each control is the OR
of the step bits in which it is set, so each control comes from a flop or an
OR of a few flops in the cycle of its use. After ``rst_n`` the register holds
step 0.

.. list-table:: Controls
   :header-rows: 1
   :widths: 80 20

   * - Fields
     - Bits
   * - State memory: read, write, word, the update that the access belongs
       to, first-update word offset, host cycle
     - 10
   * - Multiplier 1: issue, operand pair (one of 11), the update that the
       product belongs to
     - 7
   * - Multiplier 2: issue, operand pair (one of 7), the update that the
       product belongs to
     - 6
   * - Second phase: ``R`` update, ``Q`` load and update, opening of the
       ``Kb`` and ``Ks`` latches and of the ``Ka`` latch, the three state
       corrections, the six covariance reductions and the choice of product,
       the difference of both products for ``Paa``, the loads of the step
       gain and the spread, the four decays, the division, the fraction and
       the process noise work
     - 25
   * - First phase: opening of the ``R`` latch, the loads of words 4 to 0 and
       12, ``cs``, the release point, the detection, the two restart steps,
       the three scaled terms and the handover
     - 16
   * - Total
     - 64

An access or product belongs to the update that starts in the cycle, to the
update in its first phase, to the update in its second phase, or to none, in
which case it is made in every slot. The conditions that depend on data are
held in registers of their own: the first-update bit of each channel, the
valid bit, channel and first-update bit of the update in each phase, and the
update's flag, reopen, quiet and resolve bits. They meet the decoded controls
in a gate or two, and ``hold`` and the kills act on that gate. The start of an
update is formed in step 0 from the sample's valid bit and the channel's
enable. The operand pairs are binary and are decoded after the OR.

The registers of the core are clocked through ``kpt_clock_gate`` cells, one
for each register or group of registers that are loaded in the same steps,
opened by the controls of those steps. A register with one source therefore
needs no multiplexer to hold its value. The lane core has 38 clock gates of
its own, each multiplier two (operands and product) and the detector two a
channel (open and frozen record).

``R`` as read (``first_noise``) and the three gains are held in latches. Each
latch is opened by the control of the cycle before its data, so it is
transparent in the first half of the cycle in which its source holds the
value (the read data register in cycle 3, the product registers in cycles 18
and 19) and shuts half a period before that source changes. No control reads
a latch in the cycle in which it opens. The clock gates take ``scan_en`` as
test enable. In shift they pass ``clk`` and each latch is transparent while
``clk`` is high, and in capture they follow the functional enables. The
latches are observed through the operand registers and ``second_noise`` and
are not part of a chain. Only terms loaded once from a flop and read through
short paths are latches, because the synthesis estimate starts paths from a
latch at its closing edge.

A phase restart by ``time_sync`` leaves the step register loaded for the old
phase during one cycle. The restart happens only while every channel is
disabled and no record is held, so that cycle can start nothing, and the
program check below skips it.

Pulse detector
--------------

A step is flagged when ``e16 > 0`` and ``e16^2 > (threshold * m) * 2^(E - 28)``,
that is when the squared innovation exceeds the threshold times ``S``, and the
detector is armed. It is armed when the channel has no open record or the
open record is at least ``G`` = 2 periods old. Both products are issued in
cycle 8, and the flag is decided in cycle 10, after the release point of
cycle 9.

A flag restarts the amplitude estimate. The previous amplitude joins the
baseline (``b += a``, ``a = 0``), the covariance is transformed the same way
(``Pbb += 2 Pba + Paa``, ``Pbs += Pas``, ``Pba = Paa = Pas = 0``) and the
step covariance ``Ps * u u'`` with ``u = (0, 1, alpha)`` and ``Ps = 2^m`` is
added through the step gain, so the gain of the flagged update already
follows the step. In the update one period
after a flag, when the open record is of age 1, the step covariance is added
once more, without the transform, because the step arrives part way between
two samples and its first sample does not fix both ``a`` and ``s``. The
cycles are given in `Restart`_.

Ages
~~~~

The detector keeps for each channel an open and a frozen record, with their
ages in periods and no period number. A record is of age 0 in the period of
its flag, and its age advances at each release point of its channel, with or
without a sample.

.. list-table:: Detector registers of one channel
   :header-rows: 1
   :widths: 20 50 30

   * - Record
     - Fields
     - Bits
   * - Open
     - valid, age, fraction pending, rise, fraction
     - 1 + 3 + 1 + 15 + 4 = 24
   * - Frozen
     - valid, age, fraction, amplitude
     - 1 + 3 + 4 + 16 = 24

The valid bits of both records run on the free clock, and the other fields sit
behind the records' clock gates. A gate stays closed while the reset is low,
and in simulation from a random start state the gated valid bits kept their
start value, so records of channels that were never enabled aged and left
(run record First sign-off run of the rebuilt lane).

The open record holds no amplitude. Its amplitude is ``A16 = sat16(a >> 7)``
of the channel's latest update, which is the ``a`` that word 0 holds, so the
release takes it from word 0 as read in cycle 4. Where a host write of word
0 stands, a record of the channel released or frozen before the channel's next
write-back takes its amplitude from the written word. A first update reads
word 6 in that cycle, so a channel must have no record when its first update
starts, and an assertion checks it. The partition's disable handshake guarantees it
(see `Control inputs`_).

A flag acts on the detector in two steps. In cycle 11 the open record becomes
the frozen one, with its age, its fraction and the amplitude ``sat16(a >> 7)``
of word 0 as read, and a new open record starts at age 0 with its fraction
pending. In cycle 22, once the division has read the old record's rise, the
new record takes the rise of the flagging sample. An assertion checks that a flag never finds both records
of its channel taken.

The update's resolve bit is decided in cycle 10, after the release point. It
is set when the open record is still there and still pending after the
release. In cycle 26 the fraction then goes to the record that was open in
cycle 10, which is either still open or was frozen in cycle 11 by the same
update's flag. The division reads that record's rise in cycle 17, before
cycle 22 overwrites it with the new record's rise, and runs one restoring
step in each of cycles 18 to 25.

Records and stamps
~~~~~~~~~~~~~~~~~~

A flag opens a record. Its fraction is computed in the next update of the
channel from the rise ``d1`` of the flagging sample and the rise ``d2`` of the
next one, each taken from the previous sample. In the signal model a step
that arrives at ``f`` of the interval gives ``d1 = A (1 - alpha^(1 - f))``
and ``d2 = A alpha^(1 - f) (1 - alpha)``, so the ratio ``d2 / (d1 + d2)``
runs from ``alpha / (1 + alpha)`` at ``f = 0`` to 1 and fixes ``f`` for each
pole. The ratio is taken to 8 bits, ``q = floor(256 d2 / (d1 + d2))``, and
the fraction is the number of bounds of the table below that ``q`` reaches.
Each bound is ``ceil(256 x)`` of the ratio ``x`` at ``f = j / 16``, so a
clean step gets ``floor(16 f)`` but where ``q`` falls within 1/256 below a
bound. A step that its first sample does not flag (``f`` near 1) is flagged
by its second, whose rises are in the ratio of ``f = 0``, so it gets
fraction 0 of the next interval.

.. list-table:: Fraction
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - Fraction
   * - ``d2 <= 0``
     - 0
   * - ``d1 + d2 <= 0`` or ``d2 >= d1 + d2``
     - 15
   * - otherwise
     - the number of bounds ``B_j`` with ``q >= B_j``

.. list-table:: Bounds of the fractions 1 to 15
   :header-rows: 1
   :widths: 20 80

   * - Pole shift
     - ``B_1`` to ``B_15``
   * - ``k`` = 1 (and 0)
     - 91, 96, 102, 109, 116, 123, 132, 141, 150, 161, 173, 186, 201, 217, 236
   * - ``k`` = 2 (and 3 to 7)
     - 115, 120, 125, 131, 137, 144, 151, 159, 167, 176, 187, 198, 210, 224, 239

The timestamp is ``{period, fraction}``, so a step that arrives just after the
previous sample has a small fraction. A record whose next sample never came
leaves with fraction 0, and no fraction is computed for it. For example, a
record flagged in period ``P`` with no sample of its channel in periods
``P + 1`` to ``P + 3`` leaves in period ``P + 4`` with fraction 0. If the
sample of ``P + 4`` flags, its new record stays pending until the channel's
next sample, and nothing is resolved in that update.

The lane core holds no period count, and its 24-bit record carries no
period. The partition's batch sorter adds ``H5`` of its stamp history, the
stamp of the sample that flagged the record four periods earlier (see
:doc:`partition`).

A flag while a record is open is a pile-up. The open record becomes the
frozen record, with the amplitude of the last update before the new step,
and leaves with the pile-up flag. Every record leaves exactly ``R`` = 2G = 4
periods after its flag. A pile-up needs an open record at least ``G`` old, so
a frozen record leaves before the next one can be frozen, and one frozen
record per channel suffices.

Release and calibration
~~~~~~~~~~~~~~~~~~~~~~~

The release point of channel ``k`` is cycle 9 of its update, phase
``16k + 9``, in every slot that is not held. It comes 46 cycles after the
last write-back of the channel's previous update and one cycle before the
detection of the current one. There the ages of the
channel's records advance, and a frozen record of age 4 leaves, or else an
open one of age 4. An open record that is still pending leaves with fraction
0.

The released record is calibrated on the second multiplier in cycle 9, with
the frozen record's amplitude or ``A16`` of word 0. The energy is formed in
cycle 11::

    raw = ((A16 * gain) >> 14) + offset
    energy = min(max(raw, 0), 65535), overflow = (raw != energy)

``rec_valid`` follows at phase ``16k + 12``, and the record carries lane-local
channel ``k``, which the batch sorter turns into partition-local channel
``4l + k`` for lane ``l``. ``rec_end`` is asserted at phase 9 of every period
and closes the records of phases 12, 28, 44 and 60 of the period before, so
every record of a batch carries the same stamp.

Control inputs
--------------

.. list-table:: Control inputs
   :header-rows: 1
   :widths: 18 82

   * - Input
     - Effect
   * - ``phase``, ``period_start``
     - The program counter and the start of the count of program accesses
   * - ``chan_enable``
     - Sampled in cycle 0 of the channel's slot. A disabled channel starts no
       update and its next update is a first update. Its records still leave
       by age.
   * - ``chan_flush``
     - Kills the channel. Its records and detector state are discarded, an
       update of it in either phase is dropped with its later write-backs and
       detector steps, and its next update is a first update. A record whose
       release point has passed is dropped by a kill up to phase ``16k + 11``
       and has left after it. A disabled channel must be flushed after its
       last write-back and before its next release point. The partition
       flushes it at phase ``16k + 8`` of the first disabled period.
   * - ``flush``
     - ``chan_flush`` for all four channels
   * - ``hold``
     - No state memory access, no update start, no multiplier issue, no
       release and no host access. The updates in flight lose their
       write-backs, so ``hold`` is followed by ``flush``.

``chan_busy`` is high while the channel has an update in flight, an open or
frozen record, or a released record that has not yet been offered.

The host port takes a one-cycle ``host_req``. ``host_write``, ``host_addr``,
``host_wdata`` and ``host_wmask`` must stay stable from the request until
``host_ack``, and no new request may come before it. ``host_wmask`` must be
uniform within each 32-bit half, because the state memory's wrapper keeps one
mask bit for each half. The access is made in the first host cycle (step 12
or 15) after the request, at most 13 cycles after the request or after a
restart of the phase, whichever is later. A restart by ``time_sync`` or a
``period_tick`` out of turn can move the next host cycle up to 12 cycles
further away than the old phase would have, so the bound counts from it. The
decoder takes
``host_req`` in its own cycle as well as the pending bit that holds it,
because the access of a host cycle is decided in the cycle before. ``host_ack``
is a one-cycle pulse, one cycle after the access for a write and three cycles
after it for a read. ``host_rdata`` is valid in the ``host_ack`` cycle only,
because the next program read reaches the read data one cycle later. The
host must not write the words of a running channel. Where it does, the
outcomes are those of :ref:`interface-contention`.

Verification
------------

The lane testbench ``tb/lane/kpt_lane_core_tb.sv`` drives the core with a
behavioural model of the memory wrapper (``kpt_lane_tb_sram``, read data
three cycles after the request). It loads the channel blocks through the host
port, plays the samples and enables of a case, and compares every record and
its batch with the model and all 64 state memory words at the end. The lane
cases have no clear, so the testbench adds the case's base stamp plus
``n - 4`` as the period of the records of case period ``n``.

``make lane-bench`` runs 837 runs: the five cases of ``tests/cases`` and the
sweep cases, which ``model/gen_cases.py --sweeps`` generates into the build
folder. Each sweep case puts its event in each of the 64 phases of one
period, which places it in every step of both updates in flight and in both
host cycles. The generator maps the event onto the model. The channel's
releases whose record has left before the event take place, an update of the
channel that has started and not finished is dropped with its write-backs,
and the channel's next update is a first update. A record leaves at phase
``16k + 12``, so an event from the release point to phase ``16k + 11`` drops
the record that the release point has chosen. A cut update can leave some of
its words written and others not, where the model drops the whole update, so
the final words agree only after the channel's next update, a first update,
has written them again. The generator therefore fails unless the killed
channel of ``lane_kill`` has a later update and channel 3 of ``lane_random`` a
later sample. Every channel has samples after the hold of ``lane_hold`` and
the reset of ``lane_reset``.

.. list-table:: Lane testbench runs
   :header-rows: 1
   :widths: 16 10 74

   * - Case
     - Runs
     - Content and checks besides records and final words
   * - ``lane_basic``
     - 1
     - Pile-ups, missing samples, unequal gains
   * - ``lane_edge``
     - 1
     - Full-scale pulses, saturated energies, a channel disabled in the
       middle of a pulse
   * - ``lane_random``
     - 1
     - 400 periods of random pulses, gaps and disables, and a ``flush`` at
       phase 4 of period 250, which stops the update that channel 0 began at
       phase 0 and drops the write-backs of channel 3's update of period 249
       (phases 6 to 11). Channel 3 runs a first update later in the case,
       which writes its words again.
   * - ``lane_totals``
     - 1
     - ``S`` below 1, ``E`` and ``E2`` on both sides of 14 and at 28 or
       more, seed indices 0 and 31 with ``r`` at 8,192, ``S + tPs`` wrapping
       past 2^31 - 1, a flag and a reopen where ``S2`` has another exponent
       than ``S``, saturated ``cn`` terms and the gains formed from them,
       ``R`` and ``Q`` held at both bounds, a pile-up in the update that
       resolves a pending fraction after a skipped period, a release and a
       freeze of one channel in one update, and a pending record that leaves
       with fraction 0 in the period in which its channel flags again. The
       generator fails unless the model shows each.
   * - ``lane_steps``
     - 1
     - A clean step of 127 LSB at 0.635 of the interval with ``m`` = 25 at
       ``k`` = 1 and ``m`` = 28 at ``k`` = 2, and steps of 200 LSB at 0.05
       (``k`` = 2) and 0.25 (``k`` = 1) of one interval. The generator
       fails unless each step gives one record with its arrival within one
       sixteenth, the earlier step of one interval has the smaller fraction,
       and ``S - R`` and every principal minor of ``P`` stay at least 0
       after every update. It also runs the model on clean steps of 100 to
       400 LSB every 12 to 16 samples at every legal ``k`` and ``m`` and
       fails on a missed step, a covariance that is not positive
       semidefinite, a second flag of one step from ``m`` = 16, or a mean
       fraction of a quarter of the interval more than 1.25 from its
       middle.
   * - ``lane_words``
     - 64
     - Every initial and coefficient word drawn at random over its whole
       range (a third of the covariance words kept small), random samples
       and gaps
   * - ``lane_kill``
     - 256
     - ``chan_flush`` of each channel in each phase of period 14. No
       write-back of the cut update follows the kill.
   * - ``lane_hold``
     - 64
     - ``hold`` raised in each phase of period 14 for 5,653 cycles, the
       length of a BIST entry and run, then ``flush``. No state memory access
       while held.
   * - ``lane_reset``
     - 64
     - ``rst_n`` asserted for 10 cycles in each phase of period 14, then the
       channels reloaded through the host port. No access during the reset,
       a first update of every channel after it, no record of the time
       before it, and the first host write acknowledged in phase 13.
   * - ``lane_host``
     - 320
     - A read of word 0, 6 or 12 of a running channel, a write of word 12 of
       a disabled channel, or an all-channels write of word 14, raised in
       each phase of period 14. The access falls in the next host cycle,
       ``host_ack`` comes one cycle after a write and three after a read, a
       read returns the word before or after its write-back, and the alias's
       last acknowledgement comes within 33 cycles of its first request.
   * - ``lane_word0``
     - 64
     - A host write of word 0 of a running channel whose open record is two
       periods old, in each phase of period 8, before a sample that flags.
       The model is run with the write landing before the period's update,
       overwritten by its write-back and standing after it, and the
       generator fails unless the standing write is frozen with the record.
       The testbench accepts any of the three and names it.

``ctrl_rst_n`` does not reach the lane. A reset of the control domain alone
during a lane window access lets the access finish in the lane and discards
its reply at the register bridge, which the top-level testbench's ``resets``
run covers at each clk cycle of a transfer.

Assertions in the lane core check the following in every simulation of the
RTL, in the lane testbench, the partition benches and the top-level testbench
alike.

* The program. The assertion holds its own copy of the slot table, typed in
  and not taken from the decoder, so that a fault of the decoder is not
  copied into its check. In every cycle it compares the state memory
  request, read or write, word and channel, and each multiplier's issue and
  operand pair, with the table. Where the entry's update is not running, no
  request and no issue may be made, except the reads of words 0 and 12 and
  the calibration product. A host access may fall only in steps 12 and 15,
  and each word is loaded three cycles after its read request. The cycle
  after a phase restart is skipped.
* At most 60 program accesses a period.
* No access, update start, host access or record while held.
* No record of a channel whose first update starts.
* ``r`` from 8,192 to 16,380 wherever a gain uses it.
* A host request reaches the state memory at most 13 cycles after it is
  raised or after the last phase restart, whichever is later.
* No flag finds both records of its channel taken.

All 837 runs pass in the simulator. Continuous integration
runs ``make lane-bench`` and its bad case, a patch in
``tests/cases/lane_bench`` that adds 1 to every product of both multipliers.
With that patch the five cases of ``tests/cases`` run on a patched copy of the
RTL, and the step passes only when the testbench fails.

Implementation
--------------

The registers of the lane core hold the terms of the two updates in flight,
the step register, the detector's records and the multipliers' operands
and products. The shared adders serve the program as follows.

.. list-table:: Shared adders of the lane core
   :header-rows: 1
   :widths: 30 70

   * - Adder
     - Work and cycle
   * - Total (carry-save, four operands)
     - the total of words 4 to 1 (3 to 6), the innovation
       ``(y << 8) + s - b - a`` (7)
   * - c terms (three operands)
     - ``cb`` (7), ``ca`` (8), ``cs`` (9), ``S + tPs`` for the normalizer
       (11), restart of ``Pbb`` (12)
   * - Scaler (33 bits)
     - ``v`` of ``Q`` (23), ``v`` of ``R`` (10), ``cn_b``, ``cn_s``, ``cn_a``
       (12 to 14), ``b + a`` (15)
   * - Gains
     - ``Ks0 + alpha g`` (18) and ``Ka0 + g`` (19) into the latches, ``qs``
       and ``qa`` (17, 22)
   * - Reduction (three operands)
     - the spread ``gs`` (19), the six reductions with ``Q``, the flag's
       transform, ``gs`` or ``gs - (gs >> k)`` as third operand and ``Paa``
       from the difference of both products (20 to 25)
   * - Corrections
     - ``s``, ``b``, ``a`` (20 to 22)
   * - Decays
     - ``s`` (21), ``Pss`` (22, 23), ``Pbs`` (24), ``Pas`` (25)
   * - Noise clamp
     - ``R`` (16), ``Q`` (24)

The mantissa register holds ``m`` from cycle 7 and ``m2`` from cycle 11, where
it is loaded only on a flag or reopen. ``E2`` takes ``E`` otherwise. Each
register or group of registers is clocked through a ``kpt_clock_gate`` opened
in the steps that load it. The synthesized area and flops of the core as
built are given in the run record Two-lane trial syntheses, and those of
release 2.0's lane and its sub-blocks in the run record Lane synthesis by
sub-block.
