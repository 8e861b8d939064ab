"""Reference model of the pulse-amplitude tracker, on integers only."""

import math
import os
import re


def rtl_lanes():
    """Lane count of a partition, read from the RTL package."""
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                        "rtl", "kpt_pkg.sv")
    with open(path) as handle:
        found = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", handle.read())
    if found is None:
        raise RuntimeError("no LANES in " + path)
    lanes = int(found.group(1))
    if not 1 <= lanes <= 3:
        raise RuntimeError("LANES = {} in {}, expected 1 to 3".format(lanes, path))
    return lanes


CHANNELS_PER_LANE = 4
LANES = rtl_lanes()
PARTITIONS = 4
PARTITION_CHANNELS = 12
CHANNELS = PARTITIONS * PARTITION_CHANNELS
PRESENT_CHANNELS = LANES * CHANNELS_PER_LANE

GUARD = 2
RELEASE = 2 * GUARD

# channel block word offsets
WORD_STATE = 0
WORD_INIT = 6
WORD_COEF0 = 12
WORD_COEF1 = 13
STATE_WORDS = 6

TERM_LIMIT = 1 << 30

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
COUNT_MASK = (1 << 36) - 1

# reciprocal seed, 1/x on [1, 2) at the middle of 32 intervals, Q1.14
RECIP_SEED = [(1 << 20) // (65 + 2 * i) for i in range(32)]


def s32(value):
    value &= MASK32
    return value - (1 << 32) if value & (1 << 31) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def u32(value):
    return value & MASK32


def field(word, low, width, signed=False):
    value = (word >> low) & ((1 << width) - 1)
    if signed and value & (1 << (width - 1)):
        value -= 1 << width
    return value


def pack32(low, high):
    return (u32(low) | (u32(high) << 32)) & MASK64


def normalize(value):
    """Exponent and Q1.14 mantissa of a positive 32-bit term (values below 1 count as 1)."""
    if value < 1:
        value = 1
    exponent = value.bit_length() - 1
    if exponent <= 14:
        mantissa = value << (14 - exponent)
    else:
        mantissa = value >> (exponent - 14)
    return exponent, mantissa


def shift_signed(value, amount):
    """Left shift for a positive amount, arithmetic right shift for a negative one."""
    if amount >= 0:
        return value << amount
    return value >> (-amount)


def innovation_terms(p):
    cb = s32(p["bb"] + p["ba"] - p["bs"])
    ca = s32(p["ba"] + p["aa"] - p["as"])
    cs = s32(p["bs"] + p["as"] - p["ss"])
    return cb, ca, cs


def fraction_ratio(rise_first, rise_second):
    """floor(256 * d2 / (d1 + d2)) by restoring division, for 0 < d2 < d1 + d2."""
    denominator = rise_first + rise_second
    remainder = rise_second
    quotient = 0
    for _ in range(8):
        remainder <<= 1
        quotient <<= 1
        if remainder >= denominator:
            quotient |= 1
            remainder -= denominator
    return quotient


def arrival_ratio(pole_shift, arrival):
    """d2 / (d1 + d2) of a clean step that arrives at this fraction of the interval."""
    alpha = 1.0 - 2.0 ** -pole_shift
    first_to_second = (alpha ** -(1.0 - arrival) - 1.0) / (1.0 - alpha)
    return 1.0 / (1.0 + first_to_second)


# lowest ratio of each fraction 1 to 15, for pole shifts 1 and 2
FRACTION_BOUNDS = {
    1: (91, 96, 102, 109, 116, 123, 132, 141, 150, 161, 173, 186, 201, 217, 236),
    2: (115, 120, 125, 131, 137, 144, 151, 159, 167, 176, 187, 198, 210, 224, 239),
}


def fraction_bounds(pole_shift):
    return [math.ceil(256.0 * arrival_ratio(pole_shift, j / 16.0)) for j in range(1, 16)]


for _shift, _bounds in FRACTION_BOUNDS.items():
    if list(_bounds) != fraction_bounds(_shift):
        raise RuntimeError("fraction bounds of pole shift {} disagree with the step model".format(_shift))


def fraction_divide(rise_first, rise_second, pole_shift):
    """Arrival of the step in 1/16 of the interval, from the rises of its first two samples."""
    if rise_second <= 0:
        return 0
    denominator = rise_first + rise_second
    if denominator <= 0 or rise_second >= denominator:
        return 15
    ratio = fraction_ratio(rise_first, rise_second)
    bounds = FRACTION_BOUNDS[2 if pole_shift >= 2 else 1]
    return sum(1 for bound in bounds if ratio >= bound)


class Coefficients:
    def __init__(self, word0, word1):
        self.threshold = field(word0, 0, 15)
        self.gain = field(word0, 16, 15)
        self.offset = field(word0, 32, 16, signed=True)
        self.pole_shift = field(word0, 48, 3)
        self.step_exponent = field(word0, 51, 5)
        self.noise_shift = field(word0, 56, 4)
        self.process_shift = field(word0, 60, 4)
        self.noise_min = field(word1, 0, 16)
        self.process_min = field(word1, 32, 16)


def coefficient_words(threshold, gain, offset, pole_shift, step_exponent,
                      noise_shift, process_shift, noise_min, process_min):
    word0 = (threshold & 0x7FFF) | ((gain & 0x7FFF) << 16) | ((offset & 0xFFFF) << 32)
    word0 |= (pole_shift & 7) << 48
    word0 |= (step_exponent & 31) << 51
    word0 |= (noise_shift & 15) << 56
    word0 |= (process_shift & 15) << 60
    word1 = (noise_min & 0xFFFF) | ((process_min & 0xFFFF) << 32)
    return word0, word1


def state_words(b, a, s, p, noise, process, previous):
    words = [
        pack32(b, a),
        pack32(s, p["bb"]),
        pack32(p["ba"], p["aa"]),
        pack32(p["bs"], p["as"]),
        pack32(p["ss"], noise),
        pack32(process, previous & 0x3FFF),
    ]
    return words


def unpack_state(words):
    b = field(words[0], 0, 32, True)
    a = field(words[0], 32, 32, True)
    s = field(words[1], 0, 32, True)
    p = {
        "bb": field(words[1], 32, 32, True),
        "ba": field(words[2], 0, 32, True),
        "aa": field(words[2], 32, 32, True),
        "bs": field(words[3], 0, 32, True),
        "as": field(words[3], 32, 32, True),
        "ss": field(words[4], 0, 32, True),
    }
    noise = field(words[4], 32, 32, True)
    process = field(words[5], 0, 32, True)
    previous = field(words[5], 32, 14)
    return b, a, s, p, noise, process, previous


def calibrate(amplitude, coefficients):
    raw = ((amplitude * coefficients.gain) >> 14) + coefficients.offset
    if raw < 0:
        return 0, 1
    if raw > 0xFFFF:
        return 0xFFFF, 1
    return raw, 0


def record_word(channel, pileup, overflow, energy, period, fraction):
    word = (channel & 63) << 58
    word |= (pileup & 1) << 57
    word |= (overflow & 1) << 56
    word |= (energy & 0xFFFF) << 40
    word |= (period & COUNT_MASK) << 4
    word |= fraction & 15
    return word


class OpenRecord:
    def __init__(self, period, rise):
        self.age = 0
        self.period = period
        self.fraction = 0
        self.pending = True
        self.rise = rise
        self.amplitude = 0


class FrozenRecord:
    def __init__(self, record):
        self.age = record.age
        self.period = record.period
        self.fraction = record.fraction
        self.amplitude = record.amplitude


def channel_update(words, coefficients, sample, stamp, detector, trace=None):
    """One update of one channel.  Returns the six state words to write back."""
    b, a, s, p, noise, process, previous = unpack_state(words)
    k = coefficients.pole_shift

    # measurement prediction
    estimate = s32(b + a - s)
    innovation = s32((sample << 8) - estimate)
    innovation16 = sat(innovation >> 7, 16)
    cb, ca, cs = innovation_terms(p)
    total = s32(cb + ca - cs + noise)
    rise = sample - previous

    # detector
    exponent, mantissa = normalize(total)
    square = innovation16 * innovation16
    limit = shift_signed(coefficients.threshold * mantissa, exponent - 28)
    candidate = innovation16 > 0 and square > limit

    record = detector["open"]
    if record is not None and record.pending:
        record.fraction = fraction_divide(record.rise, rise, k)
        record.pending = False
    armed = record is None or record.age >= GUARD
    flag = candidate and armed
    if flag:
        if record is not None:
            assert detector["frozen"] is None
            detector["frozen"] = FrozenRecord(record)
        detector["open"] = OpenRecord(stamp, rise)
    quiet = detector["open"] is None

    # step restart: the previous amplitude joins the baseline, and the step
    # covariance Ps u u' with u = (0, 1, alpha) enters through the gain only
    step = s32(1 << coefficients.step_exponent)
    step_total = s32((step >> k) - (s32(step - (step >> k)) >> k))
    reopen = not flag and record is not None and 0 < record.age < GUARD
    restart = flag or reopen
    if flag:
        b = s32(b + a)
        a = 0
        p = {
            "bb": s32(p["bb"] + 2 * p["ba"] + p["aa"]),
            "ba": 0,
            "aa": 0,
            "bs": s32(p["bs"] + p["as"]),
            "as": 0,
            "ss": p["ss"],
        }
        cb, ca = s32(cb + ca), 0
    gain_total = s32(total + step_total) if restart else total

    # reciprocal
    exponent2, mantissa2 = normalize(gain_total)
    seed = RECIP_SEED[(mantissa2 >> 9) & 31]
    product = (mantissa2 * seed) >> 14
    correction = 32768 - product
    reciprocal = (seed * correction) >> 14
    ratio_shift = max(exponent2 - exponent, 0)
    scaled = [sat(shift_signed(c, 12 - exponent), 16) for c in (cb, ca, cs)]
    scaled_total = mantissa >> 2

    # gains: the terms without the step, and the step gain Ps 2^-k / S2 on u
    base_gain = [sat((c * (reciprocal >> ratio_shift)) >> 14, 16) for c in scaled]
    if restart:
        step_gain = sat(shift_signed(reciprocal, coefficients.step_exponent - k - exponent2 - 2), 16)
    else:
        step_gain = 0
    gain = [base_gain[0],
            sat(base_gain[1] + step_gain, 16),
            sat(base_gain[2] + step_gain - (step_gain >> k), 16)]
    delta = [(g * innovation16) >> 5 for g in gain]
    b = s32(b + delta[0])
    a = s32(a + delta[1])
    s = s32(s + delta[2])
    if detector["open"] is not None:
        detector["open"].amplitude = sat(a >> 7, 16)
    drift = sat(delta[0] >> 4, 16)
    drift_square = drift * drift

    # covariance: P - K c' with c the terms without the step, and the step's
    # own part g (S u u' 2^k - c u') in two products of the step gain
    def reduce(term, product):
        return s32(term - s32(shift_signed(product, exponent - 24)))

    shaper_spread = sat(((scaled_total << k) - scaled_total) - scaled[2], 16)
    amplitude_spread = sat((scaled_total << k) - scaled[1], 16)
    spread = s32(shift_signed(step_gain * shaper_spread, exponent - 24))
    updated = {
        "bb": reduce(p["bb"], gain[0] * scaled[0]),
        "ba": reduce(p["ba"], gain[1] * scaled[0]),
        "aa": reduce(p["aa"], gain[1] * scaled[1] - step_gain * amplitude_spread),
        "bs": reduce(p["bs"], gain[2] * scaled[0]),
        "as": s32(reduce(p["as"], gain[2] * scaled[1]) + spread),
        "ss": s32(reduce(p["ss"], gain[2] * scaled[2]) + s32(spread - (spread >> k))),
    }

    # noise adaptation
    new_noise = noise
    new_process = process
    if quiet:
        scaled_square = min(square << 6, (1 << 31) - 1)
        value = noise + ((scaled_square - total) >> coefficients.noise_shift)
        new_noise = min(max(value, coefficients.noise_min), TERM_LIMIT)
        value = process + ((drift_square - process) >> coefficients.process_shift)
        new_process = min(max(value, coefficients.process_min), TERM_LIMIT)

    # prediction for the next sample
    half = s32(updated["ss"] - (updated["ss"] >> k))
    predicted = {
        "bb": s32(updated["bb"] + process),
        "ba": updated["ba"],
        "aa": updated["aa"],
        "bs": s32(updated["bs"] - (updated["bs"] >> k)),
        "as": s32(updated["as"] - (updated["as"] >> k)),
        "ss": s32(half - (half >> k)),
    }
    s = s32(s - (s >> k))

    if trace is not None:
        trace.append(dict(sample=sample, innovation=innovation, e16=innovation16,
                          total=total, flag=flag, exponent=exponent2,
                          mantissa=mantissa2, reciprocal=reciprocal, gain=gain,
                          step_gain=step_gain, delta=delta, b=b, a=a, s=s))
    return state_words(b, a, s, predicted, new_noise, new_process, sample)


class LaneModel:
    """One lane: four channels, the state memory image and the detector flops."""

    def __init__(self, lane=0, memory=None):
        self.lane = lane
        self.memory = list(memory) if memory is not None else [0] * 64
        self.fresh = [True] * CHANNELS_PER_LANE
        self.detectors = [{"open": None, "frozen": None} for _ in range(CHANNELS_PER_LANE)]
        self.trace = None

    def write(self, address, data, mask=MASK64):
        old = self.memory[address]
        self.memory[address] = (old & ~mask & MASK64) | (data & mask)

    def flush_channel(self, k):
        self.fresh[k] = True
        self.detectors[k] = {"open": None, "frozen": None}

    def release(self, k, coefficients):
        detector = self.detectors[k]
        for name in ("frozen", "open"):
            if detector[name] is not None:
                detector[name].age += 1
        frozen = detector["frozen"]
        record = detector["open"]
        if frozen is not None and frozen.age == RELEASE:
            detector["frozen"] = None
            energy, overflow = calibrate(frozen.amplitude, coefficients)
            return record_word(self.lane * 4 + k, 1, overflow, energy,
                               frozen.period, frozen.fraction)
        if record is not None and record.age == RELEASE:
            detector["open"] = None
            fraction = 0 if record.pending else record.fraction
            energy, overflow = calibrate(record.amplitude, coefficients)
            return record_word(self.lane * 4 + k, 0, overflow, energy,
                               record.period, fraction)
        return None

    def period(self, stamp, enables, samples):
        """One lane period.  samples[k] is a 14-bit value or None.  Returns the batch."""
        batch = []
        for k in range(CHANNELS_PER_LANE):
            base = 16 * k
            coefficients = Coefficients(self.memory[base + WORD_COEF0],
                                        self.memory[base + WORD_COEF1])
            record = self.release(k, coefficients)
            if record is not None:
                batch.append(record)
            if not enables[k]:
                self.fresh[k] = True
                continue
            if samples[k] is None:
                continue
            first = WORD_INIT if self.fresh[k] else WORD_STATE
            words = self.memory[base + first: base + first + STATE_WORDS]
            new_words = channel_update(words, coefficients, samples[k], stamp,
                                       self.detectors[k], self.trace)
            self.memory[base: base + STATE_WORDS] = new_words
            self.fresh[k] = False
        return batch


def record_fields(word):
    return {
        "channel": word >> 58,
        "pileup": (word >> 57) & 1,
        "overflow": (word >> 56) & 1,
        "energy": (word >> 40) & 0xFFFF,
        "period": (word >> 4) & COUNT_MASK,
        "fraction": word & 15,
    }


class ChipModel:
    """Record-level model of the whole block, driven one sample period at a time."""

    def __init__(self, start=0):
        self.lanes = [[LaneModel(lane) for lane in range(LANES)] for _ in range(PARTITIONS)]
        self.enables = [0] * PARTITIONS
        self.lane_spectrum = [[[[0] * 4 for _ in range(256)] for _ in range(LANES)]
                              for _ in range(PARTITIONS)]
        self.summed = [[[0, 0] for _ in range(256)] for _ in range(2)]
        self.active_bank = 0
        self.events = []
        self.count = start & COUNT_MASK
        self.pending_samples = None

    # register writes through the top map
    def write_register(self, address, data):
        if address >= 0x5000 and address < 0x6000:
            for partition in range(PARTITIONS):
                self.write_partition(partition, address & 0xFFF, data)
        elif 0x1000 <= address < 0x5000:
            self.write_partition((address >> 12) - 1, address & 0xFFF, data)
        elif address == 0x0020:
            if data & 1:
                self.active_bank ^= 1
            if data & 2:
                self.summed[self.active_bank ^ 1] = [[0, 0] for _ in range(256)]

    def write_partition(self, partition, offset, data):
        if offset == 0x000:
            old = self.enables[partition]
            new = data & 0xFFF
            for channel in range(PRESENT_CHANNELS):
                if (old >> channel) & 1 and not (new >> channel) & 1:
                    lane = self.lanes[partition][channel // 4]
                    lane.flush_channel(channel % 4)
            self.enables[partition] = new
            return
        if 0x200 <= offset < 0x400:
            for lane in range(LANES):
                self.write_lane(partition, lane, offset & 0x1FF, data)
            return
        lane = (offset >> 10) - 1
        if 0 <= lane < LANES:
            self.write_lane(partition, lane, offset & 0x3FF, data)

    def write_lane(self, partition, lane, offset, data):
        model = self.lanes[partition][lane]
        half = offset & 1
        mask = MASK32 << (32 * half)
        value = (data & MASK32) << (32 * half)
        if offset < 0x80:
            model.write(offset >> 1, value, mask)
        elif offset < 0xA0:
            index = (offset - 0x80) >> 1
            for k in range(4):
                model.write(16 * k + index, value, mask)

    # one sample period; samples[partition][channel] is a value or None
    def sample_period(self, samples, clear=False):
        stamp = self.count
        batches = []
        if self.pending_samples is not None:
            stamp_processed, previous = self.pending_samples
            batch = []
            for partition in range(PARTITIONS):
                for lane in range(LANES):
                    enables = [(self.enables[partition] >> (4 * lane + k)) & 1 for k in range(4)]
                    values = previous[partition][4 * lane: 4 * lane + 4]
                    records = self.lanes[partition][lane].period(stamp_processed, enables, values)
                    for word in records:
                        fields = record_fields(word)
                        channel = partition * PARTITION_CHANNELS + fields["channel"]
                        batch.append((fields["fraction"], channel, partition, lane, word))
            batch.sort(key=lambda item: (item[0], item[1]))
            for fraction, channel, partition, lane, word in batch:
                event = (word & ~(63 << 58)) | (channel << 58)
                self.count_event(partition, lane, event)
                self.events.append(event)
        self.pending_samples = (stamp, samples)
        self.count = 0 if clear else (self.count + 1) & COUNT_MASK

    def count_event(self, partition, lane, event):
        fields = record_fields(event)
        bin_index = fields["energy"] >> 8
        k = (fields["channel"] - partition * PARTITION_CHANNELS) % CHANNELS_PER_LANE
        row = self.lane_spectrum[partition][lane][bin_index]
        row[k] = min(row[k] + 1, 0xFFFF)
        bank = self.summed[self.active_bank][bin_index]
        bank[0] = (bank[0] + 1) & MASK32
        if not fields["pileup"]:
            bank[1] = (bank[1] + 1) & MASK32

    def lane_spectrum_word(self, partition, lane, bin_index, half):
        row = self.lane_spectrum[partition][lane][bin_index]
        return row[2 * half] | (row[2 * half + 1] << 16)

    def summed_word(self, bin_index, column):
        return self.summed[self.active_bank ^ 1][bin_index][column]
