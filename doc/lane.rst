Lane core
=========

The lane core (``kpt_lane_core``) runs the Kalman update of its four channels,
detects pulses, calibrates their energies and forms the records. It keeps all
channel state in its 64x64 state memory and its record slots in flip-flops.
The Python model ``model/kpt_model.py`` is the reference for every result
below, bit for bit, and ``model/gen_cases.py`` writes the test cases from it.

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

Number formats
--------------

Terms are stored in 32 bits. Products are formed by 16x16 signed multipliers,
so each operand is taken from a stored term by a shift and saturation.

.. list-table:: Formats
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
   * - Gain ``K``, scaled terms ``cn``
     - signed 16, Q3.12
     - a gain of 1/(1 - alpha) is 2 at ``k`` = 1 and 4 at ``k`` = 2
   * - Mantissa ``m``, reciprocal ``r``
     - unsigned 15, Q1.14
     - ``m`` in [1, 2), ``r`` in (0.5, 1]
   * - Amplitude ``A16``
     - signed 16, LSB/2
     - a full-scale pulse is 32766
   * - Energy
     - unsigned 16
     - saturated, bin is bits 15 to 8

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
``R_min`` >= 1. The cases use ``k`` = 1, ``m`` = 24, threshold 25 (a step is
flagged above five standard deviations), ``kR`` = ``kQ`` = 6, ``R_min`` = 256
and ``Q_min`` = 1.

Update program
--------------

An update runs through four stages of 16 cycles, and slot ``j`` (phases
``16j`` to ``16j+15``) holds stage 1 of channel ``j``, stage 2 of channel
``j-1``, stage 3 of channel ``j-2`` and stage 4 of channel ``j-3``, all modulo
4. Each stage has its own multiplier.
Channel ``j`` is read at the start of slot ``j`` and written back in slot
``j+3``, so the write-back ends before the next read of the same channel.

.. list-table:: State memory accesses in every slot (cycle = phase bits 3:0)
   :header-rows: 1
   :widths: 14 30 56

   * - Cycle
     - Access
     - Condition
   * - 0, 1
     - read words 12, 13 of channel ``j``
     - always (the release of stage 2 needs the gain)
   * - 2 to 7
     - read words 0 to 5 of channel ``j`` (6 to 11 on a first update)
     - channel ``j`` has a sample and is enabled
   * - 8 to 13
     - write words 0 to 5 of channel ``j-3``
     - that channel's update is still valid
   * - 14, 15
     - host access
     - a host request is waiting

An update makes 14 accesses (8 reads and 6 writes), a period at most 56, and
8 cycles of every period are kept for the host. An assertion in the lane core
checks that no period holds more than 60 program accesses. Read data is used
three cycles after its request.

.. list-table:: Arithmetic of one update
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Operations
   * - 1
     - ``e = (y << 8) - (b + a - s)``, ``e16 = sat16(e >> 7)``,
       ``cb = Pbb + Pba - Pbs``, ``ca = Pba + Paa - Pas``,
       ``cs = Pbs + Pas - Pss``, ``S = cb + ca - cs + R``,
       ``rise = y - previous``, ``E`` and ``m`` of ``max(S, 1)``,
       ``e16^2`` and ``threshold * m``
   * - 2
     - release of the channel's due record, detection, step restart or
       reopening, fraction division, ``E2`` and ``m2`` of ``max(S2, 1)``,
       reciprocal of ``m2``, ``cn = sat16(c * 2^(12 - E2))``, noise update
       ``R``, calibration of the released record
   * - 3
     - ``K = sat16((cn * r) >> 14)``, ``x += (K * e16) >> 5``,
       ``A16 = sat16(a >> 7)``, ``s -= s >> k``,
       ``d16 = sat16(((Kb * e16) >> 5) >> 4)``, process noise update ``Q``
   * - 4
     - ``P_ij -= (K_i * cn_j) * 2^(E2 - 24)`` for
       ``(i, j)`` = ``bb``, ``ba``, ``aa``, ``bs``, ``as``, ``ss``, then the
       prediction ``Pbb += Q_old``, ``Pbs -= Pbs >> k``,
       ``Pas -= Pas >> k``, ``Pss`` reduced twice the same way, and the
       write-back

``E`` is the position of the leading one and ``m`` the 15 bits from it
downwards, so ``S`` is about ``m * 2^(E - 14)``.

Reciprocal
~~~~~~~~~~

The reciprocal ``r``, about ``2^28 / m2``, starts from a table of 32 seeds
(``kpt_recip``), ``2^20 / (65 + 2i)`` for ``i = m2[13:9]``, refined by one
Newton step: ``t = (m2 * seed) >> 14``, ``r = (seed * (32768 - t)) >> 14``.
The two products use the stage 2 multiplier in cycles 7 and 10, and ``r`` is
ready in cycle 14. The same multiplier calibrates the released record in
cycle 1.

Noise adaptation
~~~~~~~~~~~~~~~~

Both noise terms adapt only while the channel has no open record. ``R``
moves towards the innovation power that ``P`` does not explain, and ``Q``
towards the square of the baseline correction::

    R = min(max(R + ((min(e16^2 << 6, 2^31 - 1) - S) >> kR), R_min), 2^30)
    Q = min(max(Q + ((d16^2 - Q) >> kQ), Q_min), 2^30)

The new ``R`` is written back. The prediction of ``Pbb`` uses the ``Q`` that
was read, and the new ``Q`` is written back for the next update.

Pulse detector
--------------

A step is flagged when ``e16 > 0`` and ``e16^2 > (threshold * m) * 2^(E - 28)``,
that is when the squared innovation exceeds the threshold times ``S``, and the
detector is armed. It is armed when the channel has no open record or the
open record is at least ``G`` = 2 periods old.

A flag restarts the amplitude estimate. The previous amplitude joins the
baseline (``b += a``, ``a = 0``), the covariance is transformed the same way
(``Pbb += 2 Pba + Paa``, ``Pbs += Pas``, ``Pba = 0``) and the step covariance
``Ps * u u'`` with ``u = (0, 1, alpha)`` and ``Ps = 2^m`` is set into the
amplitude terms (``Paa = Ps``, ``Pas = alpha Ps``, ``Pss += alpha^2 Ps``).
``cb``, ``ca``, ``cs`` and ``S`` are corrected by the equivalent constants, so
the gain of the flagged update already follows the step. In the update one
period after a flag the step covariance is added once more, without the
transform, because the step arrives part way between two samples and its
first sample does not fix both ``a`` and ``s``.

Records
~~~~~~~

A flag opens a record with the stamp period of the flagging sample. Its
amplitude is ``A16`` of each update from the flagging one on, until the record
leaves. Its fraction is computed in the next update from the rise ``d1`` of
the flagging sample and the rise ``d2`` of the next one, each taken from the
previous sample:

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
     - ``floor(16 d2 / (d1 + d2))``, four restoring steps

The timestamp is ``{period, fraction}``, so a step that arrives just after the
previous sample has a small fraction. A record whose next sample never came
leaves with fraction 0.

A flag while a record is open is a pile-up. The open record becomes the
frozen record, with the amplitude of the last update before the new step,
and leaves with the pile-up flag. Every record leaves exactly ``R`` = 2G = 4
periods after its flag. A pile-up needs an open record at least ``G`` old, so
a frozen record leaves before the next one can be frozen, and one frozen
record per channel suffices.

Release and calibration
~~~~~~~~~~~~~~~~~~~~~~~

The release point of channel ``k`` is the first cycle of its stage 2, phase
``16k + 16`` (channel 3 at phase 0 of the next period). There the ages of
its records advance, and a frozen record of age 4 leaves, or else an open one
of age 4. The release point lies after the last stage 3 of the previous update
and before the detection of the current one. The energy is::

    raw = ((A16 * gain) >> 14) + offset
    energy = min(max(raw, 0), 65535), overflow = (raw != energy)

``rec_valid`` follows at phase ``16k + 22`` with channel ``4 * LANE + k``.
``rec_end`` is asserted at phase 9 of every period and closes the records
released since the previous ``rec_end``, so every record of a batch carries
the same stamp period.

Control inputs
--------------

.. list-table:: Control inputs
   :header-rows: 1
   :widths: 18 82

   * - Input
     - Effect
   * - ``chan_enable``
     - Sampled in cycle 1 of the channel's slot. A disabled channel starts no
       update and its next update is a first update. Its records still leave
       by age.
   * - ``chan_flush``
     - Discards the channel's records, detector state and any update of it
       in flight (its write-back is suppressed), and makes its next update a
       first update. To match the model, a disabled channel is flushed between
       its stage 2 and its next release point, for example at phase
       ``16k + 8``.
   * - ``flush``
     - ``chan_flush`` for all four channels.
   * - ``hold``
     - No state memory access, no update start, no release and no host access.
       Updates in flight lose their write-back, so ``hold`` is followed by
       ``flush``.
   * - ``stamp_period``
     - Captured at phase 16, which covers every stage 2 until phase 15 of the
       next period.

``chan_busy`` is high while the channel has an update in flight, an open or
frozen record, or a release being calibrated.

The host port takes a one-cycle ``host_req``. ``host_write``, ``host_addr``,
``host_wdata`` and ``host_wmask`` must stay stable from the request until
``host_ack``, and no new request may come before it. The access is made in
cycle 14 or 15 of a slot. ``host_ack`` is a one-cycle pulse, one cycle after
the access for a write and three cycles after it for a read, with
``host_rdata`` valid in the same cycle. The host must not write the words of a
running channel.

Verification
------------

The lane testbench ``tb/lane/kpt_lane_core_tb.sv`` drives the core with a
behavioural model of the SRAM wrapper (``kpt_lane_tb_sram``, read data three
cycles after the request), loads the channel blocks through the host port,
plays the samples and enables of a case, and compares every record and its
batch with the model and all 64 state memory words at the end. The cases are
``lane_basic`` (pile-ups, missing samples, unequal gains), ``lane_edge``
(full-scale pulses, saturated energies, a channel disabled in the middle of a
pulse) and ``lane_random`` (400 periods of random pulses, gaps and disables,
and a ``flush`` at phase 16 of period 250, which also stops the update that
channel 0 has begun).
All three pass in Verilator and in the four-state simulator, and the
testbench fails when a record or a state word of a case file is altered.

``hold`` is not exercised by the lane testbench. The top-level testbench
compares the events and spectra of the whole block with the same model.

Implementation
--------------

A trial synthesis of the lane core alone at the slow corner, 8 ns, gave
26,813 cells, 4,015 of them registers, and an estimated 0.15 ns of slack
before layout. Synthesis spends spare time on area, so the slack is small by
construction. The registers are mostly the working terms of the four
channels in flight (about 30 terms of 32 bits at every stage boundary), the
record slots (134 bits per channel) and the four multiplier pipelines.
