#!/usr/bin/env python3
"""Write the test cases of tests/cases from the reference model.

Run from anywhere: python3 model/gen_cases.py [OUTPUT_FOLDER]
The sweep cases of the lane testbench are written into a folder of their own:
python3 model/gen_cases.py --sweeps FOLDER
"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kpt_model as kpt  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

BASELINE = 1000
NOISE_SIGMA = 3.0
POLE = 0.5
DECAY = 2000.0
DRAIN = 8 * kpt.GUARD + 8
LANE_WINDOWS = 3

# coefficient and initial words shared by every channel
POLE_SHIFT = 1
STEP_EXPONENT = 24
THRESHOLD = 25 * 256
GAIN = 31130
INITIAL_NOISE = 9 * 256
INITIAL_PROCESS = 16


def coefficients(gain=GAIN, offset=0, threshold=THRESHOLD):
    return kpt.coefficient_words(threshold=threshold, gain=gain, offset=offset,
                                 pole_shift=POLE_SHIFT, step_exponent=STEP_EXPONENT,
                                 noise_shift=6, process_shift=6,
                                 noise_min=256, process_min=1)


def initial_words(baseline=BASELINE, start=None):
    covariance = {"bb": 1 << 20, "ba": 0, "aa": 1 << 10, "bs": 0, "as": 0, "ss": 1 << 10}
    start = baseline if start is None else start
    return kpt.state_words(start << 8, 0, 0, covariance, INITIAL_NOISE,
                           INITIAL_PROCESS, baseline)


# coefficient sets over the legal range (1 <= k <= 2, 2k <= m <= 28):
# pole shift, step exponent, kR, kQ, R_min, Q_min, threshold
EXTREME_SETS = [
    (1, 27, 6, 6, 256, 1, 25),
    (2, 26, 12, 9, 64, 16, 20),
    (1, 28, 9, 3, 1, 0, 30),
    (2, 28, 2, 12, 1024, 300, 25),
]
SPREAD_SETS = [
    (1, 2, 6, 6, 256, 1, 25),
    (2, 4, 8, 5, 512, 1, 25),
    (1, 8, 3, 10, 128, 8, 22),
    (2, 11, 6, 6, 256, 64, 28),
    (1, 14, 10, 2, 32, 1, 25),
    (2, 17, 5, 14, 256, 0, 18),
    (1, 19, 7, 7, 2048, 1, 25),
    (2, 21, 1, 8, 256, 2, 32),
    (1, 23, 12, 4, 16, 1, 25),
    (2, 24, 6, 15, 256, 1000, 24),
    (1, 25, 0, 6, 4096, 1, 36),
    (2, 27, 15, 0, 256, 1, 25),
]


def spread_coefficients(values, gain=GAIN, offset=0):
    pole_shift, step_exponent, noise_shift, process_shift, noise_min, process_min, threshold = values
    return kpt.coefficient_words(threshold=threshold * 256, gain=gain, offset=offset,
                                 pole_shift=pole_shift, step_exponent=step_exponent,
                                 noise_shift=noise_shift, process_shift=process_shift,
                                 noise_min=noise_min, process_min=process_min)


def waveform(rng, periods, pulses, baseline=BASELINE, decay=DECAY):
    values = []
    for n in range(periods):
        level = float(baseline)
        for start, amplitude in pulses:
            age = n - start
            if age > 0:
                level += amplitude * (1.0 - POLE ** age) * math.exp(-age / decay)
        level += rng.gauss(0.0, NOISE_SIGMA)
        values.append(max(0, min(16383, int(round(level)))))
    return values


def random_pulses(rng, first, last, mean_gap, lines, pileup=0.15):
    pulses = []
    t = first + rng.random() * mean_gap
    while t < last:
        amplitude = rng.choice(lines) * (1.0 + rng.gauss(0.0, 0.01))
        pulses.append((t, amplitude))
        if rng.random() < pileup:
            t += 2.0 + rng.random() * 1.5
        else:
            t += 4.0 + rng.expovariate(1.0 / mean_gap)
    return pulses


def hex_lines(path, width_bits, values):
    digits = (width_bits + 3) // 4
    with open(path, "w") as handle:
        for value in values:
            handle.write(format(value, "0{}x".format(digits)) + "\n")


def lane_spectrum_address(partition, lane, bin_index, half):
    return 0x1000 * (partition + 1) + 0x400 * (lane + 1) + 0x200 + 2 * bin_index + half


def present(channel):
    return channel % kpt.PARTITION_CHANNELS < kpt.PRESENT_CHANNELS


def check_channels(case):
    """Stop if an absent channel has a record or a present one has none."""
    seen = {kpt.record_fields(event)["channel"] for event in case.chip.events}
    for channel in range(kpt.CHANNELS):
        if present(channel) != (channel in seen):
            raise RuntimeError("case {}: channel {} is {} but has {} records".format(
                case.name, channel, "present" if present(channel) else "absent",
                "some" if channel in seen else "no"))


class Case:
    def __init__(self, name, periods, seed):
        self.name = name
        self.periods = periods
        self.rng = random.Random(seed)
        self.samples = [[[None] * kpt.PARTITION_CHANNELS for _ in range(kpt.PARTITIONS)]
                        for _ in range(periods)]
        self.regs = []
        self.syncs = []
        self.midregs = []
        self.reads = []
        self.flags = 0
        self.start = 0

    def common_setup(self):
        for index, word in enumerate(initial_words()):
            self.broadcast_word(kpt.WORD_INIT + index, word)
        word0, word1 = coefficients()
        self.broadcast_word(kpt.WORD_COEF0, word0)
        self.broadcast_word(kpt.WORD_COEF1, word1)

    def broadcast_word(self, word, value):
        for half in range(2):
            self.regs.append((0x5000 + 0x200 + 0x080 + 2 * word + half,
                              (value >> (32 * half)) & kpt.MASK32))

    def lane_word(self, partition, lane, word, value, target=None):
        base = 0x1000 * (partition + 1) + 0x400 * (lane + 1) + 0x080 + 2 * word
        for half in range(2):
            (target if target is not None else self.regs).append(
                (base + half, (value >> (32 * half)) & kpt.MASK32))

    def channel_word(self, partition, local, word, value, target=None):
        lane, k = divmod(local, 4)
        base = 0x1000 * (partition + 1) + 0x400 * (lane + 1) + 2 * (16 * k + word)
        for half in range(2):
            (target if target is not None else self.regs).append(
                (base + half, (value >> (32 * half)) & kpt.MASK32))

    def channel_setup(self, partition, local, values, gain=GAIN, offset=0, start=None):
        """Own coefficient words, and an initial baseline away from the samples when start is given."""
        word0, word1 = spread_coefficients(values, gain, offset)
        self.channel_word(partition, local, kpt.WORD_COEF0, word0)
        self.channel_word(partition, local, kpt.WORD_COEF1, word1)
        if start is not None:
            self.channel_word(partition, local, kpt.WORD_INIT, initial_words(start=start)[0])

    def enable_all(self):
        self.regs.append((0x5000, 0xFFF))

    def fill(self, channels, pulses_of, first=0, last=None, baseline_of=None):
        last = self.periods if last is None else last
        for channel in channels:
            partition, local = divmod(channel, kpt.PARTITION_CHANNELS)
            baseline = baseline_of(channel) if baseline_of else BASELINE + self.rng.randint(-40, 40)
            values = waveform(self.rng, self.periods, pulses_of(channel), baseline)
            for n in range(first, last):
                self.samples[n][partition][local] = values[n]

    def run(self):
        chip = kpt.ChipModel(self.start)
        for address, data in self.regs:
            chip.write_register(address, data)
        sync_periods = {period for period, phase in self.syncs}
        midregs = {}
        for period, address, data in self.midregs:
            midregs.setdefault(period, []).append((address, data))
        empty = [[None] * kpt.PARTITION_CHANNELS for _ in range(kpt.PARTITIONS)]
        self.batches = []
        for n in range(self.periods + DRAIN):
            samples = self.samples[n] if n < self.periods else empty
            first = len(chip.events)
            chip.sample_period(samples, clear=n in sync_periods)
            self.batches.append(chip.events[first:])
            for address, data in midregs.get(n, []):
                chip.write_register(address, data)
        self.chip = chip
        return chip

    def add_reads(self):
        chip = self.chip
        used = set()
        for event in chip.events:
            used.add(kpt.record_fields(event)["energy"] >> 8)
        bins = sorted(used)[:12] + [255]
        for partition in range(kpt.PARTITIONS):
            self.reads.append((0x0008 + partition, 0))
        for bin_index in bins:
            for column in range(2):
                self.reads.append((0x0800 + 2 * bin_index + column,
                                   chip.summed_word(bin_index, column)))
        for partition, lane in enumerate((0, 2, 1, 2)):
            lane = min(lane, kpt.LANES - 1)
            for bin_index in bins[:6]:
                for half in range(2):
                    address = lane_spectrum_address(partition, lane, bin_index, half)
                    self.reads.append((address, chip.lane_spectrum_word(partition, lane, bin_index, half)))
        # absent lanes read 0
        for partition in range(kpt.PARTITIONS):
            for lane in range(kpt.LANES, LANE_WINDOWS):
                for half in range(2):
                    self.reads.append((lane_spectrum_address(partition, lane, bins[0], half), 0))

    def write(self, folder):
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)
        chip = self.chip
        meta = [self.periods, len(self.regs), len(chip.events), len(self.reads),
                len(self.syncs), len(self.midregs), kpt.GUARD, self.flags,
                self.start & kpt.MASK32, self.start >> 32]
        hex_lines(os.path.join(path, "meta.hex"), 32, meta)
        hex_lines(os.path.join(path, "regs.hex"), 48,
                  [(address << 32) | data for address, data in self.regs])
        sample_words = []
        for n in range(self.periods):
            for partition in range(kpt.PARTITIONS):
                for local in range(kpt.PARTITION_CHANNELS):
                    value = self.samples[n][partition][local]
                    sample_words.append(0 if value is None else (1 << 14) | value)
        hex_lines(os.path.join(path, "samples.hex"), 16, sample_words)
        hex_lines(os.path.join(path, "syncs.hex"), 16,
                  [(period << 6) | phase for period, phase in self.syncs])
        hex_lines(os.path.join(path, "midregs.hex"), 64,
                  [(period << 48) | (address << 32) | data for period, address, data in self.midregs])
        hex_lines(os.path.join(path, "events.hex"), 64, chip.events)
        hex_lines(os.path.join(path, "reads.hex"), 48,
                  [(address << 32) | data for address, data in self.reads])


SPECTRUM_LINES = [520, 760, 1180, 1640, 2300]

# coefficient words of the quiet channel in the testbench's hostwrite run
QUIET_COEFFICIENTS = (0x39A2_0123_2000_0800, 0x0000_7FFF_0000_4000)


def swap_at_end(case):
    case.midregs.append((case.periods - 1, 0x0020, 1))


def workload():
    case = Case("workload", 160, 11)
    case.common_setup()
    for partition in range(kpt.PARTITIONS):
        for local in range(kpt.PRESENT_CHANNELS):
            # The testbench's hostwrite run writes these words to lane-local channel 3 through
            # the all-lanes alias and silences only channel 3, so the later lanes start with them.
            if local >= 4 and local % 4 == 3:
                for word, value in zip((kpt.WORD_COEF0, kpt.WORD_COEF1), QUIET_COEFFICIENTS):
                    case.channel_word(partition, local, word, value)
                continue
            if partition == 0 and local < 4:
                values = EXTREME_SETS[local]
            else:
                values = SPREAD_SETS[(4 * partition + local) % len(SPREAD_SETS)]
            # innovation saturated below and above on the first updates
            start = {1: 17700, 2: -20000}.get(local) if partition == 0 else None
            case.channel_setup(partition, local, values, start=start)
    case.enable_all()
    case.fill(range(kpt.CHANNELS), lambda channel: random_pulses(case.rng, 6, case.periods - 14, 18, SPECTRUM_LINES))
    swap_at_end(case)
    return case


def timesync():
    case = Case("timesync", 120, 12)
    case.common_setup()
    for partition in range(kpt.PARTITIONS):
        for local in range(kpt.PRESENT_CHANNELS):
            case.channel_setup(partition, local, SPREAD_SETS[(4 * partition + local + 4) % len(SPREAD_SETS)])
    case.enable_all()
    case.fill(range(kpt.CHANNELS), lambda channel: random_pulses(case.rng, 6, case.periods - 14, 22, SPECTRUM_LINES))
    case.syncs = [(30, 5), (52, 33), (71, 47), (95, 18)]
    return case


# period without a sample of each lane-local channel of partition 0 in burst
BURST_SKIPPED = {local: 17 + 3 * local for local in range(4)}


def burst():
    case = Case("burst", 70, 13)
    case.common_setup()
    case.enable_all()
    case.flags = 1
    skipped = BURST_SKIPPED

    def pulses(channel):
        found = [(30.35, 1650.0)]
        if channel % 5 == 0:
            found.append((12.6 + channel % 7, 900.0))
        if channel % 3 == 1:
            found.append((44.2 + channel % 4, 2200.0))
        # a pile-up one period after a skipped sample, whose update both resolves
        # and freezes the open record
        if channel in skipped:
            found = [pulse for pulse in found if pulse[0] > 28.0]
            found += [(skipped[channel] - 1.6, 1180.0), (skipped[channel] + 0.5, 1640.0)]

        # a second burst with three records in partition 2, sorted behind those of
        # partitions 0 and 1, so its end marker waits in the spare of its record port
        partition, local = divmod(channel, kpt.PARTITION_CHANNELS)
        if partition != 2 or local in (0, 1, 2):
            found.append((56.35, 1640.0))
        return sorted(found)

    case.fill(range(kpt.CHANNELS), pulses)
    for channel, period in skipped.items():
        case.samples[period][0][channel] = None
    swap_at_end(case)
    return case


def check_burst(case):
    """Stop unless burst shows the frozen records resolved late and the waiting batch of partition 2."""
    for local, period in BURST_SKIPPED.items():
        if not any(fields["channel"] == local and fields["pileup"] and fields["fraction"]
                   and fields["period"] == period - 1
                   for fields in map(kpt.record_fields, case.chip.events)):
            raise RuntimeError("case burst: channel {} shows no pile-up resolved after period {}".format(
                local, period))
    for batch in case.batches:
        owners = [kpt.record_fields(event)["channel"] // kpt.PARTITION_CHANNELS for event in batch]
        if owners.count(2) == 3 and owners.index(2) >= 8:
            return
    raise RuntimeError("case burst: no batch holds three records of partition 2 behind eight others")


def wrap():
    """Steps on both sides of the wrap of the period count, read out with stalls."""
    case = Case("wrap", 60, 16)
    case.start = (1 << 36) - 28
    case.common_setup()
    case.enable_all()
    case.flags = 1

    def pulses(channel):
        found = random_pulses(case.rng, 4, case.periods - 14, 9, SPECTRUM_LINES, pileup=0.3)
        found = [pulse for pulse in found if not 24.0 <= pulse[0] < 31.0]
        found.append((25.15 + channel % 5 + 0.07 * (channel % 3), case.rng.choice(SPECTRUM_LINES)))
        if channel % 3 == 0:
            found.append((found[-1][0] + 2.4, 1900.0))
        return sorted(found)

    case.fill(range(kpt.CHANNELS), pulses)
    swap_at_end(case)
    return case


def gains():
    case = Case("gains", 110, 14)
    case.common_setup()
    lanes = kpt.PARTITIONS * kpt.LANES
    sets = EXTREME_SETS + SPREAD_SETS
    # initial baselines far above and below the samples, each shift brings one to partition 0
    starts = {(2, 0): 17600, (2, 3): -18000, (3, 0): 17800, (3, 2): -21000}
    for partition in range(kpt.PARTITIONS):
        for lane in range(kpt.LANES):
            index = kpt.LANES * partition + lane
            gain = 9000 + 23100 * index // (lanes - 1)
            offset = -300 + 605 * index // (lanes - 1)
            for k in range(4):
                local = 4 * lane + k
                # A far start under a step exponent of 26 or more drives R so high that the
                # channel never flags. Lane 0 keeps the one-lane sets, which keep the extreme
                # sets off the far starts, and a later lane takes the sets of the next partition.
                values = sets[(4 * (partition + lane) + k) % len(sets)]
                case.channel_setup(partition, local, values, gain=gain, offset=offset,
                                   start=starts.get((partition, local)))
    # a write to an absent lane must change no present lane
    for partition in range(kpt.PARTITIONS):
        for lane in range(kpt.LANES, LANE_WINDOWS):
            word0, word1 = coefficients(gain=1000, offset=5000)
            case.lane_word(partition, lane, kpt.WORD_COEF0, word0)
    case.enable_all()
    saturated = 3 * kpt.PARTITION_CHANNELS + kpt.PRESENT_CHANNELS - 4

    def pulses(channel):
        found = random_pulses(case.rng, 6, case.periods - 14, 20, SPECTRUM_LINES)
        if channel in (saturated, saturated + 1):
            found.append((60.5, 12500.0))
        if channel in (1, 2):
            found.append((70.5, 60.0 + 40 * channel))
        return found

    # samples stop early, because channels far from their initial baseline
    # flag for a while and the spectra are compared only without records near the swap
    case.fill(range(kpt.CHANNELS), pulses, last=case.periods - 10)
    swap_at_end(case)
    return case


def hostwrite():
    case = Case("hostwrite", 120, 15)
    case.common_setup()
    case.enable_all()
    places = ((1, 2), (1, 5 if kpt.LANES > 1 else 1), (3, kpt.PRESENT_CHANNELS - 3))
    quiet_from, quiet_to = 34, 70

    # Partition 0 is disabled and enabled again quickly. A disable discards the
    # records in flight a period or two after the model does, so each channel
    # is quiet around its sequence, as are the rewritten channels.
    sequences = [(14, 0xFFE), (17, 0xFFF), (24, 0xFF9), (26, 0xFFF), (32, 0xFF7), (35, 0xFFE), (38, 0xFFF)]
    quiet = {0: [(8, 20), (31, 41)], 1: [(20, 29)], 2: [(20, 29)], 3: [(28, 41)]}
    for partition, local in places:
        quiet[kpt.PARTITION_CHANNELS * partition + local] = [(quiet_from, quiet_to)]

    def pulses(channel):
        found = random_pulses(case.rng, 6, case.periods - 14, 18, SPECTRUM_LINES)
        for first, last in quiet.get(channel, []):
            found = [pulse for pulse in found if pulse[0] < first - 8 or pulse[0] > last + 2]
        if channel == 0:
            found += [(60.5, 1640.0), (84.5, 1180.0)]
        return found

    case.fill(range(kpt.CHANNELS), pulses)
    for channel, windows in quiet.items():
        partition, local = divmod(channel, kpt.PARTITION_CHANNELS)
        for first, last in windows:
            for n in range(first, last):
                case.samples[n][partition][local] = None

    # channel 0 enabled as soon as its disable is acknowledged, channels 1 and 2
    # by a write queued behind theirs, then one write that disables channel 0
    # and enables channel 3
    for period, enables in sequences:
        case.midregs.append((period, 0x1000, enables))

    disabled = {}
    for partition, local in places:
        disabled[partition] = disabled.get(partition, 0) | (1 << local)
    # disable, rewrite the initial baseline, enable
    for partition, mask in sorted(disabled.items()):
        case.midregs.append((40, 0x1000 * (partition + 1), 0xFFF & ~mask))
    for partition, local in places:
        lane, k = divmod(local, 4)
        address = 0x1000 * (partition + 1) + 0x400 * (lane + 1) + 2 * (16 * k + kpt.WORD_INIT)
        case.midregs.append((44, address, (BASELINE + 20) << 8))
    for partition in sorted(disabled):
        case.midregs.append((52, 0x1000 * (partition + 1), 0xFFF))
    return case


# lane-level cases for the lane core's own testbench

def host_store(lane, address, count, value):
    """A host write in the model; the lane takes an open record's amplitude from word 0."""
    for index in range(count):
        target = address + 16 * index
        lane.write(target, value)
        record = lane.detectors[target // 16]["open"]
        if target % 16 == kpt.WORD_STATE and record is not None:
            record.amplitude = kpt.sat(kpt.field(value, 32, 32, True) >> 7, 16)


def lane_case(name, periods, seed, setup):
    rng = random.Random(seed)
    lane = kpt.LaneModel(0)
    host = []

    def write(address, value):
        host.append((address, value))
        lane.write(address, value)

    enables, samples, extra = setup(rng, write)
    records = []
    stamp_base = 0xFFFFFFFC0
    previous = [0, 0, 0, 0]
    flush = extra.get("flush", 0xFFFFFFFF)
    kill_period, kill_channel, kill_phase = extra.get("kill", (0xFFFFFFFF, 0, 0))
    hold_period, hold_phase, hold_cycles = extra.get("hold", (0xFFFFFFFF, 0, 0))
    host_period, host_phase, host_count, host_write, host_address, host_value = \
        extra.get("host", (0xFFFFFFFF, 0, 0, 0, 0, 0))
    host_before = host_after = host_value
    # where a host write lands against the update of its period: after it, before it or overwritten
    host_landing = extra.get("landing", "after")
    reset_period, reset_phase = extra.get("reset", (0xFFFFFFFF, 0))
    release_cycle = 64 * hold_period + hold_phase + hold_cycles
    release_period, release_phase = divmod(release_cycle, 64)
    for n in range(periods):
        values = list(samples[n])
        for k in range(4):
            if previous[k] and not enables[n][k]:
                lane.flush_channel(k)

        # A kill drops the channel's update in flight, and its release too unless
        # the record has left by phase 16k + 12. Channel 3's update runs on to
        # phase 11 of the next period.
        kill_after = False
        if n == kill_period - 1 and kill_channel == 3 and kill_phase <= 11:
            values[3] = None
        if n == kill_period:
            if kill_phase <= 16 * kill_channel + 11:
                lane.flush_channel(kill_channel)
                if kill_phase >= 16 * kill_channel:
                    values[kill_channel] = None
            else:
                if kill_phase <= 16 * kill_channel + 27:
                    values[kill_channel] = None
                kill_after = True
        # A flush at phase 4 also stops the update that channel 0 began at phase 0,
        # and drops the write-backs of channel 3's update of the period before,
        # which run in phases 6 to 11. The model has made those writes, so the
        # final words agree only if channel 3 later runs a first update.
        if n == flush:
            if not any(enables[m][3] and samples[m][3] is not None for m in range(n + 1, periods)):
                raise RuntimeError("{}: channel 3 has no sample after the flush".format(name))
            for k in range(4):
                lane.flush_channel(k)
            values = [None] + values[1:]
        previous = enables[n]
        # A hold drops every update in flight and the releases whose record has
        # not left, starts nothing until it ends and is followed by a flush.
        if n == hold_period - 1 and hold_phase <= 11:
            values[3] = None
        if n == hold_period:
            for k in range(4):
                if hold_phase <= 16 * k + 11:
                    lane.flush_channel(k)
        if hold_period <= n < release_period:
            values = [None] * 4
        if n == release_period:
            for k in range(4):
                if 16 * k <= release_phase:
                    values[k] = None

        # A reset drops every update in flight and each release whose record was
        # not taken before it; then the channels are reloaded and run first updates.
        if n == reset_period - 1 and reset_phase <= 11:
            values[3] = None
        if n == reset_period:
            for k in range(4):
                if reset_phase <= 16 * k + 12:
                    lane.flush_channel(k)
            values = [None] * 4

        # a host read returns the word before or after the update of its period
        if n == host_period and not host_write:
            host_before = lane.memory[host_address]
        if n == host_period and host_write and host_landing == "before":
            host_store(lane, host_address, host_count, host_value)
        batch = lane.period((stamp_base + n) & ((1 << 36) - 1), enables[n], values)
        for word in batch:
            records.append((n, word))
        if n == host_period and not host_write:
            host_after = lane.memory[host_address]
        if n == host_period and host_write and host_landing == "after":
            host_store(lane, host_address, host_count, host_value)
        if kill_after:
            lane.flush_channel(kill_channel)
        if n == hold_period or n == reset_period:
            for k in range(4):
                lane.flush_channel(k)
    path = os.path.join(extra["folder"], name)
    os.makedirs(path, exist_ok=True)
    suffix = extra.get("suffix", "")
    if suffix:
        hex_lines(os.path.join(path, "records" + suffix + ".hex"), 80, [(n << 64) | word for n, word in records])
        hex_lines(os.path.join(path, "memory" + suffix + ".hex"), 64, lane.memory)
        return records
    meta = [periods, len(host), len(records), stamp_base & kpt.MASK32, stamp_base >> 32, flush]
    if any(event in extra for event in ("kill", "hold", "host", "reset")):
        meta += [kill_period, (kill_channel << 8) | kill_phase]
        meta += [64 * hold_period + hold_phase if "hold" in extra else 0xFFFFFFFF, hold_cycles]
    if "host" in extra:
        meta += [64 * host_period + host_phase, (host_count << 12) | (host_write << 8) | host_address,
                 host_before & kpt.MASK32, host_before >> 32, host_after & kpt.MASK32, host_after >> 32]
    meta += extra.get("alternatives", [])
    if "reset" in extra:
        meta += [0xFFFFFFFF] * (18 - len(meta)) + [reset_period, reset_phase]
    hex_lines(os.path.join(path, "meta.hex"), 32, meta)
    hex_lines(os.path.join(path, "host.hex"), 72, [(address << 64) | value for address, value in host])
    words = []
    for n in range(periods):
        for k in range(4):
            value = samples[n][k]
            words.append((enables[n][k] << 15) | (0 if value is None else (1 << 14) | value))
    hex_lines(os.path.join(path, "samples.hex"), 16, words)
    hex_lines(os.path.join(path, "records.hex"), 80, [(n << 64) | word for n, word in records])
    hex_lines(os.path.join(path, "memory.hex"), 64, lane.memory)
    return records


def lane_basic(folder):
    def setup(rng, write):
        periods = 90
        samples = [[None] * 4 for _ in range(periods)]
        for k in range(4):
            for index, word in enumerate(initial_words(BASELINE + 30 * k)):
                write(16 * k + kpt.WORD_INIT + index, word)
            word0, word1 = coefficients(gain=GAIN - 3000 * k, offset=40 * k)
            write(16 * k + kpt.WORD_COEF0, word0)
            write(16 * k + kpt.WORD_COEF1, word1)
        plans = [
            [(10.2, 1500.0), (30.7, 800.0), (33.1, 1200.0), (50.5, 2400.0)],
            [(12.9, 3000.0), (14.95, 900.0), (17.3, 700.0), (40.0, 5000.0)],
            [(20.5, 12000.0), (60.25, 400.0)],
            [(15.05, 1000.0), (25.6, 1000.0), (35.4, 1000.0), (45.8, 1000.0)],
        ]
        for k in range(4):
            values = waveform(rng, periods, plans[k], BASELINE + 30 * k)
            for n in range(periods - 10):
                if k == 3 and n % 7 == 3:
                    continue
                samples[n][k] = values[n]
        enables = [[1, 1, 1, 1] for _ in range(periods)]
        return enables, samples, {"folder": folder}

    return lane_case("lane_basic", 90, 21, setup)


def covariance_ok(words):
    """S >= R and every principal minor of the stored covariance at least 0."""
    p = kpt.unpack_state(words)[3]
    bb, ba, aa, bs, sa, ss = p["bb"], p["ba"], p["aa"], p["bs"], p["as"], p["ss"]
    determinant = (bb * (aa * ss - sa * sa) - ba * (ba * ss - sa * bs) + bs * (ba * sa - aa * bs))
    minors = [bb, aa, ss, bb * aa - ba * ba, bb * ss - bs * bs, aa * ss - sa * sa, determinant]
    innovation = bb + aa + ss + 2 * ba - 2 * bs - 2 * sa
    return innovation >= 0 and min(minors) >= 0


STEP_INITIAL = [0x00000000_0003E800, 0x00100000_00000000, 0x00001000_00000000, 0,
                0x00000400_00001000, 0x000003E8_00000004]
STEP_NOISE_WORD = 0x00000001_00000100


def clean_step(pole_shift, flat, arrival, amplitude):
    """A flat baseline and one step of the lane's signal model after sample len(flat) - 1."""
    alpha = 1.0 - 2.0 ** -pole_shift
    values = list(flat)
    start = len(flat) - 1 + arrival
    for n in range(len(flat), len(flat) + 10):
        values.append(int(round(flat[-1] + amplitude * (1.0 - alpha ** (n - start)))))
    return values


def lane_steps(folder):
    """Steps at the largest step exponents and at both ends of the interval."""
    flat = [1000, 999, 1000, 1001, 1000, 999]
    plans = [
        (0x66C90000_40001900, flat + [1028, 1078, 1101, 1114, 1122, 1123, 1124, 1126, 1127, 1126]),
        (0x66A20000_40001900, [1000] * 10 + [1048, 1086, 1114, 1136, 1152, 1164, 1173, 1180]),
        (0x66A10000_40001900, [1000] * 10 + [1081, 1141, 1170, 1185, 1193, 1196, 1198, 1199]),
        (0x66E20000_40001900, clean_step(2, flat, 0.635, 127.0)),
    ]

    def setup(rng, write):
        periods = 30
        samples = [[None] * 4 for _ in range(periods)]
        for k, (word0, values) in enumerate(plans):
            for index, word in enumerate(STEP_INITIAL):
                write(16 * k + kpt.WORD_INIT + index, word)
            write(16 * k + kpt.WORD_COEF0, word0)
            write(16 * k + kpt.WORD_COEF1, STEP_NOISE_WORD)
            for n, value in enumerate(values):
                samples[n][k] = value
        enables = [[1, 1, 1, 1] for _ in range(periods)]
        return enables, samples, {"folder": folder}

    records = lane_case("lane_steps", 30, 28, setup)

    # the model itself, judged against the signal: one record a step, the
    # arrival in 1/16 sample, and a positive semidefinite covariance throughout
    fields = {}
    for n, word in records:
        entry = kpt.record_fields(word)
        fields.setdefault(entry["channel"], []).append((n, entry))
    expected = {0: (10, 254), 1: (0, None), 2: (4, None), 3: (10, 254)}
    for k, (fraction, energy) in expected.items():
        found = fields.get(k, [])
        if len(found) != 1:
            raise RuntimeError("lane_steps: channel {} gives {} records, expected one".format(k, len(found)))
        entry = found[0][1]
        if abs(entry["fraction"] - fraction) > 1:
            raise RuntimeError("lane_steps: channel {} fraction {}, expected {}".format(k, entry["fraction"], fraction))
        if energy is not None and abs(entry["energy"] - energy) > 8:
            raise RuntimeError("lane_steps: channel {} energy {}, expected {}".format(k, entry["energy"], energy))
    if fields[1][0][0] != fields[2][0][0] or fields[1][0][1]["fraction"] >= fields[2][0][1]["fraction"]:
        raise RuntimeError("lane_steps: the step of channel 1 does not sort ahead of channel 2's")
    coefficients_of = [kpt.Coefficients(word0, STEP_NOISE_WORD) for word0, _ in plans]
    for k, (word0, values) in enumerate(plans):
        words = list(STEP_INITIAL)
        detector = {"open": None, "frozen": None}
        for n, value in enumerate(values):
            for name in ("open", "frozen"):
                if detector[name] is not None:
                    detector[name].age += 1
            for name in ("frozen", "open"):
                if detector[name] is not None and detector[name].age >= kpt.RELEASE:
                    detector[name] = None
            words = kpt.channel_update(words, coefficients_of[k], value, n, detector)
            if not covariance_ok(words):
                raise RuntimeError("lane_steps: channel {} covariance not positive semidefinite "
                                   "after sample {}".format(k, n))
    check_step_sweep()
    return records


def check_step_sweep():
    """Clean steps at random arrivals at every legal pole shift and step exponent."""
    rng = random.Random(29)
    quarters = {1: [[] for _ in range(4)], 2: [[] for _ in range(4)]}
    for pole_shift in (1, 2):
        alpha = 1.0 - 2.0 ** -pole_shift
        for step_exponent in range(2 * pole_shift, 29):
            word0, word1 = kpt.coefficient_words(threshold=25 * 256, gain=1 << 14, offset=0,
                                                 pole_shift=pole_shift, step_exponent=step_exponent,
                                                 noise_shift=6, process_shift=6, noise_min=256,
                                                 process_min=1)
            coefficients = kpt.Coefficients(word0, word1)
            steps = []
            t = 20.0 + rng.random() * 4
            while t < 190:
                steps.append((t, rng.uniform(100.0, 400.0)))
                t += rng.uniform(12.0, 16.0)
            words = list(STEP_INITIAL)
            detector = {"open": None, "frozen": None}
            flags = {}
            for n in range(200):
                level = 1000.0 + sum(a * (1.0 - alpha ** (n - s)) for s, a in steps if n > s)
                value = int(round(level + rng.gauss(0.0, 1.0)))
                for name in ("open", "frozen"):
                    if detector[name] is not None:
                        detector[name].age += 1
                for name in ("frozen", "open"):
                    if detector[name] is not None and detector[name].age >= kpt.RELEASE:
                        detector[name] = None
                trace = []
                words = kpt.channel_update(words, coefficients, value, n, detector, trace)
                if trace[-1]["flag"]:
                    flags[n] = detector["open"]
                if not covariance_ok(words):
                    raise RuntimeError("step sweep: k {} m {}: covariance not positive semidefinite "
                                       "after sample {}".format(pole_shift, step_exponent, n))
            for start, amplitude in steps:
                first = math.ceil(start)
                if first not in flags and first + 1 not in flags:
                    raise RuntimeError("step sweep: k {} m {}: step at {:.2f} missed".format(
                        pole_shift, step_exponent, start))
                if first in flags:
                    quarters[pole_shift][min(3, int((start - first + 1) * 4))].append(flags[first].fraction)
            # below m = 16 the step covariance is too small to take a step in
            # one update, and its tail flags again after the guard
            if step_exponent >= 16 and len(flags) != len(steps):
                raise RuntimeError("step sweep: k {} m {}: {} flags for {} steps".format(
                    pole_shift, step_exponent, len(flags), len(steps)))
    # A late arrival leaves a first rise of a few LSB, which whole samples
    # quantize, so at k = 2 the last quarter reads about one sixteenth early.
    for pole_shift, groups in quarters.items():
        for quarter, fractions in enumerate(groups):
            mean = sum(fractions) / len(fractions)
            if abs(mean - (4 * quarter + 1.5)) > 1.25:
                raise RuntimeError("step sweep: k {}: mean fraction {:.1f} in quarter {}, expected {}".format(
                    pole_shift, mean, quarter, 4 * quarter + 1.5))


def lane_edge(folder):
    def setup(rng, write):
        periods = 80
        samples = [[None] * 4 for _ in range(periods)]
        for k in range(4):
            for index, word in enumerate(initial_words(300 + 2000 * k)):
                write(16 * k + kpt.WORD_INIT + index, word)
        settings = [(32767, -500), (20000, 3000), (5000, -20000), (31130, 0)]
        for k, (gain, offset) in enumerate(settings):
            word0, word1 = coefficients(gain=gain, offset=offset, threshold=16 * 256)
            write(16 * k + kpt.WORD_COEF0, word0)
            write(16 * k + kpt.WORD_COEF1, word1)
        plans = [
            [(8.5, 15000.0)],
            [(9.3, 6000.0), (11.4, 6000.0), (40.9, 200.0)],
            [(12.2, 300.0), (30.5, 9000.0)],
            [(10.1, 1200.0), (44.7, 1500.0), (46.9, 1500.0)],
        ]
        enables = [[1, 1, 1, 1] for _ in range(periods)]
        for k in range(4):
            values = waveform(rng, periods, plans[k], 300 + 2000 * k)
            for n in range(periods - 10):
                samples[n][k] = values[n]
        # channel 3 disabled mid-pulse, then enabled again from its initial words
        for n in range(20, 26):
            enables[n][3] = 0
            samples[n][3] = None
        samples[40][1] = None
        samples[41][1] = None
        return enables, samples, {"folder": folder}

    return lane_case("lane_edge", 80, 22, setup)


def lane_random(folder):
    def setup(rng, write):
        periods = 400
        samples = [[None] * 4 for _ in range(periods)]
        baselines = [rng.randint(200, 3000) for _ in range(4)]
        for k in range(4):
            for index, word in enumerate(initial_words(baselines[k])):
                write(16 * k + kpt.WORD_INIT + index, word)
            word0, word1 = coefficients(gain=rng.randint(4000, 32767), offset=rng.randint(-2000, 2000),
                                        threshold=rng.randint(9, 40) * 256)
            write(16 * k + kpt.WORD_COEF0, word0)
            write(16 * k + kpt.WORD_COEF1, word1)
        enables = [[1, 1, 1, 1] for _ in range(periods)]
        for k in range(4):
            pulses = random_pulses(rng, 5, periods - 20, 12, [80, 200, 500, 1000, 2500], pileup=0.4)
            values = waveform(rng, periods, pulses, baselines[k], decay=100.0)
            for n in range(periods - 10):
                if rng.random() < 0.9:
                    samples[n][k] = values[n]
            start = rng.randint(60, 300)
            for n in range(start, start + rng.randint(1, 6)):
                enables[n][k] = 0
                samples[n][k] = None
        return enables, samples, {"folder": folder, "flush": 250}

    return lane_case("lane_random", 400, 23, setup)


def lane_kill(folder, channel, phase):
    """Short case with chan_flush of one channel at one phase of period 14."""
    kill_period = 14

    def setup(rng, write):
        periods = 30
        samples = [[None] * 4 for _ in range(periods)]
        for k in range(4):
            for index, word in enumerate(initial_words(BASELINE + 40 * k)):
                write(16 * k + kpt.WORD_INIT + index, word)
            word0, word1 = coefficients(gain=GAIN - 2000 * k, offset=30 * k)
            write(16 * k + kpt.WORD_COEF0, word0)
            write(16 * k + kpt.WORD_COEF1, word1)
        # a record flagged in period 10 leaves in period 14, the period of the kill
        plans = [(4.3, 2000.0), (9.5, 1500.0), (12.6, 900.0), (18.4, 1200.0), (22.7, 800.0)]
        for k in range(4):
            values = waveform(rng, periods, plans, BASELINE + 40 * k)
            for n in range(periods - 6):
                samples[n][k] = values[n]
        if not any(samples[n][channel] is not None for n in range(kill_period + 1, periods)):
            raise RuntimeError("lane_kill: channel {} has no update after the kill".format(channel))
        enables = [[1, 1, 1, 1] for _ in range(periods)]
        return enables, samples, {"folder": folder, "kill": (kill_period, channel, phase)}

    return lane_case("lane_kill_{}_{:02d}".format(channel, phase), 30, 24, setup)


# cycles of a BIST entry and run, as the sign-off bench measures it
BIST_HOLD_CYCLES = 5653


def lane_hold(folder, phase):
    """Short case with a hold from one phase of period 14 for the length of a BIST run."""
    hold_period = 14
    release_period = hold_period + (phase + BIST_HOLD_CYCLES) // 64
    periods = release_period + 24

    def setup(rng, write):
        samples = [[None] * 4 for _ in range(periods)]
        for k in range(4):
            for index, word in enumerate(initial_words(BASELINE + 40 * k)):
                write(16 * k + kpt.WORD_INIT + index, word)
            word0, word1 = coefficients(gain=GAIN - 2000 * k, offset=30 * k)
            write(16 * k + kpt.WORD_COEF0, word0)
            write(16 * k + kpt.WORD_COEF1, word1)
        # a record flagged in period 10 leaves in period 14, when the hold starts
        plans = [(4.3, 2000.0), (9.5, 1500.0), (12.6, 900.0),
                 (release_period + 3.4, 1200.0), (release_period + 8.7, 800.0)]
        for k in range(4):
            values = waveform(rng, periods, plans, BASELINE + 40 * k)
            for n in range(periods - 6):
                samples[n][k] = values[n]
        enables = [[1, 1, 1, 1] for _ in range(periods)]
        return enables, samples, {"folder": folder, "hold": (hold_period, phase, BIST_HOLD_CYCLES)}

    return lane_case("lane_hold_{:02d}".format(phase), periods, 25, setup)


# host accesses of the host sweep: count, write, word address, value
HOST_SWEEP = [
    ("read0", 1, 0, 16 + kpt.WORD_STATE, 0),
    ("read6", 1, 0, 32 + kpt.WORD_INIT, 0),
    ("read12", 1, 0, 48 + kpt.WORD_COEF0, 0),
    ("write12", 1, 1, kpt.WORD_COEF0, 0x5A5A_0000_1234_4321),
    ("alias14", 4, 1, 14, 0x0F0F_F0F0_3C3C_C3C3),
]


def lane_host(folder, kind, phase):
    """Short case with one host access raised at one phase of period 14."""
    host_period = 14
    name, count, write_access, address, value = kind

    def setup(rng, write):
        periods = 30
        samples = [[None] * 4 for _ in range(periods)]
        for k in range(4):
            for index, word in enumerate(initial_words(BASELINE + 40 * k)):
                write(16 * k + kpt.WORD_INIT + index, word)
            word0, word1 = coefficients(gain=GAIN - 2000 * k, offset=30 * k)
            write(16 * k + kpt.WORD_COEF0, word0)
            write(16 * k + kpt.WORD_COEF1, word1)
        plans = [(4.3, 2000.0), (9.5, 1500.0), (12.6, 900.0), (18.4, 1200.0)]
        for k in range(4):
            values = waveform(rng, periods, plans, BASELINE + 40 * k)
            for n in range(periods - 6):
                samples[n][k] = values[n]
        enables = [[1, 1, 1, 1] for _ in range(periods)]

        # the word 12 write goes to channel 0, disabled from period 12
        if name == "write12":
            for n in range(12, periods):
                enables[n][0] = 0
                samples[n][0] = None
        return enables, samples, {"folder": folder,
                                  "host": (host_period, phase, count, write_access, address, value)}

    return lane_case("lane_host_{}_{:02d}".format(name, phase), 30, 26, setup)


def lane_words(folder, index):
    """Random coefficient and initial words over their whole range, random samples and gaps."""

    def setup(rng, write):
        periods = 40
        samples = [[None] * 4 for _ in range(periods)]
        for k in range(4):
            for word in range(kpt.WORD_INIT, kpt.WORD_COEF1 + 1):
                value = rng.getrandbits(64)
                # a third of the covariance terms stay small, so that both scales occur
                if word < kpt.WORD_COEF0 and rng.random() < 0.3:
                    value &= 0x0000_FFFF_0000_FFFF
                write(16 * k + word, value)
        enables = [[1, 1, 1, 1] for _ in range(periods)]
        for k in range(4):
            level = rng.randint(0, 16383)
            for n in range(periods - 6):
                if rng.random() < 0.15:
                    level = rng.randint(0, 16383)
                level = max(0, min(16383, level + rng.randint(-40, 40)))
                if rng.random() < 0.85:
                    samples[n][k] = level
        return enables, samples, {"folder": folder}

    return lane_case("lane_words_{:02d}".format(index), 40, 1000 + index, setup)


def lane_word0(folder, phase):
    """A host write of word 0 of a running channel with an open record, then a flag."""
    host_period = 8
    name = "lane_word0_{:02d}".format(phase)
    runs = {}

    def make_setup(landing, alternatives):
        def setup(rng, write):
            periods = 24
            samples = [[None] * 4 for _ in range(periods)]
            for k in range(4):
                for index, word in enumerate(initial_words(BASELINE + 40 * k)):
                    write(16 * k + kpt.WORD_INIT + index, word)
                word0, word1 = coefficients(gain=GAIN - 2000 * k, offset=30 * k)
                write(16 * k + kpt.WORD_COEF0, word0)
                write(16 * k + kpt.WORD_COEF1, word1)
            # channel 1 flags in period 6 and again in period 9, freezing the first record
            plans = [[(3.5, 1500.0)], [(5.5, 2000.0), (8.5, 6000.0)], [(4.5, 1000.0)], [(6.5, 800.0)]]
            for k in range(4):
                values = waveform(rng, periods, plans[k], BASELINE + 40 * k)
                for n in range(periods - 6):
                    samples[n][k] = values[n]
            enables = [[1, 1, 1, 1] for _ in range(periods)]
            value = kpt.pack32((BASELINE + 40) << 8, 3000 << 8)
            extra = {"folder": folder, "landing": landing,
                     "host": (host_period, phase, 1, 1, 16 + kpt.WORD_STATE, value)}
            if landing != "after":
                extra["suffix"] = "_" + landing
            else:
                extra["alternatives"] = alternatives
            return enables, samples, extra
        return setup

    for landing in ("none", "before"):
        runs[landing] = lane_case(name, 24, 27, make_setup(landing, []))
    alternatives = [len(runs["none"]), len(runs["before"])]
    runs["after"] = lane_case(name, 24, 27, make_setup("after", alternatives))

    # the write that stands is frozen with the open record by the flag of period 9
    def frozen(records):
        return [word for n, word in records
                if kpt.record_fields(word)["channel"] == 1 and kpt.record_fields(word)["pileup"]]
    if not frozen(runs["after"]) or frozen(runs["after"]) == frozen(runs["none"]):
        raise RuntimeError("{}: the flag after the write froze no record with the written word".format(name))
    return runs["after"]


def lane_reset(folder, phase):
    """rst_n for the minimum length from one phase of period 14, then a reload."""
    reset_period = 14

    def setup(rng, write):
        periods = 32
        samples = [[None] * 4 for _ in range(periods)]
        for k in range(4):
            for index, word in enumerate(initial_words(BASELINE + 40 * k)):
                write(16 * k + kpt.WORD_INIT + index, word)
            word0, word1 = coefficients(gain=GAIN - 2000 * k, offset=30 * k)
            write(16 * k + kpt.WORD_COEF0, word0)
            write(16 * k + kpt.WORD_COEF1, word1)
        # a record of every channel leaves in the period of the reset
        plans = [(4.3, 2000.0), (9.5, 1500.0), (12.6, 900.0), (18.4, 1200.0), (23.7, 800.0)]
        for k in range(4):
            values = waveform(rng, periods, plans, BASELINE + 40 * k)
            for n in range(periods - 6):
                samples[n][k] = values[n]
        enables = [[1, 1, 1, 1] for _ in range(periods)]
        return enables, samples, {"folder": folder, "reset": (reset_period, phase)}

    return lane_case("lane_reset_{:02d}".format(phase), 32, 28, setup)


def totals_coverage(memory, enables, samples):
    """Run the lane model over a case and name the totals and detector events it shows."""
    lane = kpt.LaneModel(0, memory)
    lane.trace = []
    seen = set()
    previous_sample = [None] * 4
    for n in range(len(samples)):
        for k in range(4):
            base = 16 * k
            coefficients = kpt.Coefficients(lane.memory[base + kpt.WORD_COEF0], lane.memory[base + kpt.WORD_COEF1])
            detector = lane.detectors[k]
            record = lane.release(k, coefficients)
            sample = samples[n][k]
            if sample is None or not enables[n][k]:
                previous_sample[k] = None
                continue
            first = kpt.WORD_INIT if lane.fresh[k] else kpt.WORD_STATE
            words = lane.memory[base + first: base + first + kpt.STATE_WORDS]
            b, a, s, p, noise, process, old = kpt.unpack_state(words)
            cb, ca, cs = kpt.innovation_terms(p)
            total = kpt.s32(cb + ca - cs + noise)
            exponent = kpt.normalize(total)[0]
            opened = detector["open"]
            pending = opened is not None and opened.pending
            reopen_age = opened is not None and 0 < opened.age < kpt.GUARD
            step = kpt.s32(1 << coefficients.step_exponent)
            shift = coefficients.pole_shift
            alpha = kpt.s32(step - (step >> shift))
            step_total = (step >> shift) - (alpha >> shift)

            lane.memory[base: base + kpt.STATE_WORDS] = kpt.channel_update(
                words, coefficients, sample, 0, detector, lane.trace)
            lane.fresh[k] = False
            entry = lane.trace[-1]
            restart = entry["flag"] or (reopen_age and not entry["flag"])
            exponent2 = entry["exponent"]

            if total < 1:
                seen.add("S below 1")
            for name, value in (("E", exponent), ("E2", exponent2)):
                seen.add(name + (" below 14" if value < 14 else " above 14" if value > 14 else " at 14"))
                if value >= 28:
                    seen.add(name + " at 28 or more")
            index = (entry["mantissa"] >> 9) & 31
            if index in (0, 31):
                seen.add("seed index {}".format(index))
            if entry["reciprocal"] == 8192:
                seen.add("r at 8192")
            if restart and total + step_total > (1 << 31) - 1:
                seen.add("S + tPs wraps")
            if restart and exponent2 != exponent:
                seen.add(("flag" if entry["flag"] else "reopen") + " with another exponent")
            if entry["flag"]:
                terms = (kpt.s32(cb + ca), 0, cs)
            else:
                terms = (cb, ca, cs)
            for term in terms:
                raw = kpt.shift_signed(term, 12 - exponent)
                if raw != kpt.sat(raw, 16):
                    seen.add("cn saturated")
                    if any(abs(gain) > 8192 for gain in entry["gain"]):
                        seen.add("K from a saturated cn")
            b2, a2, s2, p2, noise2, process2, old2 = kpt.unpack_state(lane.memory[base: base + kpt.STATE_WORDS])
            for name, value, low in (("R", noise2, coefficients.noise_min), ("Q", process2, coefficients.process_min)):
                if value == low and value != (noise if name == "R" else process):
                    seen.add(name + " held at its minimum")
                if value == kpt.TERM_LIMIT:
                    seen.add(name + " held at its limit")
            if entry["flag"] and pending and previous_sample[k] is None and n > 0:
                seen.add("pile-up resolving a fraction after a skipped period")
            if entry["flag"] and record is not None and opened is not None:
                seen.add("release and freeze in one update")
            if entry["flag"] and record is not None and kpt.record_fields(record)["fraction"] == 0 \
                    and not kpt.record_fields(record)["pileup"]:
                seen.add("pending record leaves with fraction 0 as its channel flags")
            previous_sample[k] = sample
    return seen


TOTALS_EVENTS = [
    "S below 1", "E below 14", "E above 14", "E at 28 or more", "E2 below 14", "E2 above 14",
    "E2 at 28 or more", "seed index 0", "seed index 31", "r at 8192", "S + tPs wraps",
    "flag with another exponent", "reopen with another exponent", "cn saturated",
    "K from a saturated cn", "R held at its minimum", "R held at its limit", "Q held at its minimum",
    "Q held at its limit", "pile-up resolving a fraction after a skipped period",
    "release and freeze in one update", "pending record leaves with fraction 0 as its channel flags",
]


def lane_totals(folder):
    """Coefficient and initial words chosen for the lane's totals and rare detector events."""
    periods = 48
    captured = {}

    def setup(rng, write):
        memory = [0] * 64

        def store(address, value):
            write(address, value)
            memory[address] = value

        samples = [[None] * 4 for _ in range(periods)]
        enables = [[1, 1, 1, 1] for _ in range(periods)]
        zero = {"bb": 0, "ba": 0, "aa": 0, "bs": 0, "as": 0, "ss": 0}

        # channel 0: pulses and gaps for the detector events
        for index, word in enumerate(initial_words(BASELINE)):
            store(kpt.WORD_INIT + index, word)
        word0, word1 = coefficients()
        store(kpt.WORD_COEF0, word0)
        store(kpt.WORD_COEF1, word1)
        values = waveform(rng, periods, [(3.5, 3000.0), (5.5, 3000.0), (15.5, 2500.0), (19.5, 2500.0),
                                         (28.5, 2000.0), (30.5, 2500.0), (32.5, 2500.0)], BASELINE)
        for n in range(periods - 4):
            if n not in (5, 17, 18, 19):
                samples[n][0] = values[n]

        # channel 1: S at 32766 on the first update, R and Q pulled to their bounds
        words = kpt.state_words(BASELINE << 8, 0, 0, zero, 32766, (1 << 31) - 1, BASELINE)
        for index, word in enumerate(words):
            store(16 + kpt.WORD_INIT + index, word)
        word0, word1 = kpt.coefficient_words(threshold=THRESHOLD, gain=GAIN, offset=0, pole_shift=1,
                                             step_exponent=STEP_EXPONENT, noise_shift=0, process_shift=15,
                                             noise_min=65535, process_min=1)
        store(16 + kpt.WORD_COEF0, word0)
        store(16 + kpt.WORD_COEF1, word1)
        for n in range(periods - 4):
            samples[n][1] = BASELINE + rng.randint(-2, 2)

        # channel 2: a total near 2^31 that flags with a large step, so that S + tPs wraps
        big = {"bb": 2_000_000_000, "ba": 0, "aa": 0, "bs": 0, "as": 0, "ss": 0}
        words = kpt.state_words(BASELINE << 8, 0, 0, big, 100_000_000, 0, BASELINE)
        for index, word in enumerate(words):
            store(32 + kpt.WORD_INIT + index, word)
        word0, word1 = kpt.coefficient_words(threshold=0, gain=GAIN, offset=0, pole_shift=1,
                                             step_exponent=30, noise_shift=15, process_shift=0,
                                             noise_min=0, process_min=100)
        store(32 + kpt.WORD_COEF0, word0)
        store(32 + kpt.WORD_COEF1, word1)
        level = BASELINE
        for n in range(periods - 4):
            level += 300 if n % 6 == 0 else 0
            samples[n][2] = min(16383, level)

        # channel 3: a total below 1
        words = kpt.state_words(BASELINE << 8, 0, 0, zero, 0, 0, BASELINE)
        for index, word in enumerate(words):
            store(48 + kpt.WORD_INIT + index, word)
        word0, word1 = coefficients()
        store(48 + kpt.WORD_COEF0, word0)
        store(48 + kpt.WORD_COEF1, word1)
        for n in range(periods - 4):
            samples[n][3] = BASELINE + rng.randint(-1, 1)
        captured.update(memory=memory, samples=samples, enables=enables)
        return enables, samples, {"folder": folder}

    records = lane_case("lane_totals", periods, 29, setup)
    seen = totals_coverage(captured["memory"], captured["enables"], captured["samples"])
    missing = [event for event in TOTALS_EVENTS if event not in seen]
    if missing:
        raise RuntimeError("lane_totals: the model shows no " + ", ".join(missing))
    return records


LANE_EVENTS = [
    "records of two lanes in one slot",
    "a later lane's record ahead of an earlier lane's",
    "equal fractions in two lanes",
    "one bin from two lanes in one period",
]

# cases of the top-level testbench that must show the events of two lanes
LANE_EVENT_CASES = {
    "workload": LANE_EVENTS,
    "burst": [LANE_EVENTS[0], LANE_EVENTS[2], LANE_EVENTS[3]],
    "gains": LANE_EVENTS,
}


def lane_coverage(case):
    """Count the batches of a case in which two lanes of one partition meet."""
    counts = dict.fromkeys(LANE_EVENTS, 0)
    for batch in case.batches:
        for partition in range(kpt.PARTITIONS):
            records = []
            for event in batch:
                fields = kpt.record_fields(event)
                if fields["channel"] // kpt.PARTITION_CHANNELS == partition:
                    lane, k = divmod(fields["channel"] % kpt.PARTITION_CHANNELS, 4)
                    records.append((lane, k, fields["fraction"], fields["energy"] >> 8))
            if len({record[0] for record in records}) < 2:
                continue

            for name, index in ((LANE_EVENTS[0], 1), (LANE_EVENTS[2], 2), (LANE_EVENTS[3], 3)):
                lanes_of = {}
                for record in records:
                    lanes_of.setdefault(record[index], set()).add(record[0])
                counts[name] += sum(len(lanes) > 1 for lanes in lanes_of.values())

            if any(earlier[0] > later[0] for i, earlier in enumerate(records) for later in records[i + 1:]):
                counts[LANE_EVENTS[1]] += 1
    return counts


def main():
    if len(sys.argv) > 2 and sys.argv[1] == "--sweeps":
        folder = sys.argv[2]
        os.makedirs(folder, exist_ok=True)
        for phase in range(64):
            for channel in range(4):
                lane_kill(folder, channel, phase)
            lane_hold(folder, phase)
            for kind in HOST_SWEEP:
                lane_host(folder, kind, phase)
            lane_words(folder, phase)
            lane_word0(folder, phase)
            lane_reset(folder, phase)
        return
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "tests", "cases")
    os.makedirs(folder, exist_ok=True)
    for build in (workload, timesync, burst, gains, hostwrite, wrap):
        case = build()
        case.run()
        check_channels(case)
        last = max(kpt.record_fields(event)["period"] for event in case.chip.events)
        if case.name == "burst":
            check_burst(case)
        if case.name == "gains" and last > case.periods - 2 * kpt.GUARD - 4:
            raise RuntimeError("case gains: a record of period {} is too near the swap".format(last))
        case.add_reads()
        case.write(folder)
        line = "{:10s} events {:4d} reads {:3d}".format(case.name, len(case.chip.events), len(case.reads))
        if kpt.LANES > 1:
            counts = lane_coverage(case)
            missing = [name for name in LANE_EVENT_CASES.get(case.name, []) if not counts[name]]
            if missing:
                raise RuntimeError("case {}: the model shows no {}".format(case.name, ", ".join(missing)))
            line += " slot {} order {} fraction {} bin {}".format(*[counts[name] for name in LANE_EVENTS])
        print(line)
    for build in (lane_basic, lane_edge, lane_random, lane_totals, lane_steps):
        records = build(folder)
        print("{:10s} records {:3d}".format(build.__name__, len(records)))


if __name__ == "__main__":
    main()
