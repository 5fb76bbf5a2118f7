"""Bit-exact reference model of one ftdmx frame."""

import math
from dataclasses import dataclass

CHANNELS = 16
POINTS = 256
BINS = 128
STAGES = 8
POWER_MAX = (1 << 26) - 1

# frame cycle budget
ACCUMULATOR_DRAIN = 7
WRITE_LANDING = 9
DRIFT_LATENCY = 13

# bank hash vectors for address bits 0..6
HASH_VECTORS = (1, 2, 3, 1, 2, 3, 1)

# lane address bits Q(p) for each paired bit p
LANE_BITS = {0: (1, 7), 1: (0, 7), 2: (0, 7), 3: (1, 7),
             4: (0, 7), 5: (0, 7), 6: (1, 7), 7: (0, 1)}


# table builders

def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return -magnitude if value < 0 else magnitude


def standard_twiddles(scale=32767):
    """Twiddle table of 256 words. A scale of 32768 gives the out-of-range entry 0 (0x8000 reads as -1)."""
    table = [0] * POINTS
    for m in range(BINS):
        angle = 2 * math.pi * m / POINTS
        real = round_half_away(scale * math.cos(angle)) & 0xFFFF
        imag = round_half_away(-scale * math.sin(angle)) & 0xFFFF
        table[m] = (real << 16) | imag
    return table


def rescale_entry(position):
    """Entry for a real spectral position in 0..128.

    k is the integer part and f = round(fraction * 65536), clipped to 65535.
    Position 128 itself becomes k = 127 with f = 65535, because k has only 7 bits.
    """
    if not 0 <= position <= BINS:
        raise ValueError(f"position {position} outside 0..{BINS}")
    k = min(int(math.floor(position)), BINS - 1)
    fraction = min(round_half_away((position - k) * 65536), 65535)
    return (fraction << 8) | k


def linear_rescale(slope=1.0, offset=0.0):
    """One page (128 words) for the linear map position = offset + slope * d."""
    return [rescale_entry(offset + slope * d) for d in range(BINS)]


# address map

def bitrev8(address):
    return int(f"{address & 0xFF:08b}"[::-1], 2)


def address_hash(address):
    value = 0
    for bit, vector in enumerate(HASH_VECTORS):
        if (address >> bit) & 1:
            value ^= vector
    return value


def bank_of(channel, address):
    return ((address >> 7) & 1) << 2 | ((channel & 3) ^ address_hash(address & 0x7F))


def row_of(channel, address):
    return ((channel >> 2) & 3) << 7 | (address & 0x7F)


# accumulation

def accumulate(beats, steps, sweeps):
    """Sums [channel][step] for steps below N from a frame's 4*N*S count beats."""
    if len(beats) != 4 * steps * sweeps:
        raise ValueError(f"frame needs {4 * steps * sweeps} beats, got {len(beats)}")
    sums = [[0] * steps for _ in range(CHANNELS)]
    for number, beat in enumerate(beats):
        sweep = number // (4 * steps)
        step = (number // 4) % steps
        group = number % 4
        for i in range(4):
            channel = 4 * group + i
            count = (beat >> (16 * i)) & 0xFFFF
            if sweep == 0:
                sums[channel][step] = count
            else:
                sums[channel][step] += count
    return sums


def beats_from_counts(counts):
    """Beats for counts given as [sweep][channel][step]."""
    beats = []
    for sweep in counts:
        for step in range(len(sweep[0])):
            for group in range(4):
                beat = 0
                for i in range(4):
                    beat |= (int(sweep[4 * group + i][step]) & 0xFFFF) << (16 * i)
                beats.append(beat)
    return beats


def sum_counts(counts, steps, sweeps):
    """Sums from counts [sweep][channel][step], or from [channel][step] repeated in every sweep."""
    if hasattr(counts[0][0], "__len__"):
        if len(counts) != sweeps:
            raise ValueError(f"expected {sweeps} sweeps, got {len(counts)}")
        return accumulate(beats_from_counts(counts), steps, sweeps)
    sums = []
    for channel in range(CHANNELS):
        row = [int(counts[channel][step]) for step in range(steps)]
        if any(not 0 <= count <= 0xFFFF for count in row):
            raise ValueError("counts are 16-bit unsigned")
        sums.append([count * sweeps for count in row])
    return sums


# transform

def signed16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def twiddle(word):
    return signed16(word >> 16), signed16(word)


def initial_exponent(sums):
    combined = 0
    for value in sums:
        combined |= value
    return max(0, combined.bit_length() - 1 - 12)


def stage_shift(data):
    combined = 0
    for point in data:
        for value in point:
            combined |= value if value >= 0 else ~value
    if combined < 1 << 13:
        return 0
    if combined < 1 << 14:
        return 1
    return 2


def fft_stage(data, stage, shift, twiddles):
    span = 128 >> stage
    result = list(data)
    for group in range(1 << stage):
        for j in range(span):
            i0 = 2 * span * group + j
            i1 = i0 + span
            ar, ai = data[i0][0] >> shift, data[i0][1] >> shift
            br, bi = data[i1][0] >> shift, data[i1][1] >> shift
            result[i0] = (signed16(ar + br), signed16(ai + bi))

            dr, di = ar - br, ai - bi
            wr, wi = twiddle(twiddles[j << stage])
            pr = dr * wr - di * wi
            pi = dr * wi + di * wr
            result[i1] = (signed16((pr + (1 << 14)) >> 15), signed16((pi + (1 << 14)) >> 15))
    return result


def transform(sums, twiddles):
    """One channel's FFT. Returns the stage-7 data by address, e0 and the shifts of stages 0..7."""
    e0 = initial_exponent(sums)
    data = [(value >> e0, 0) for value in sums] + [(0, 0)] * (POINTS - len(sums))
    shifts = [0]
    data = fft_stage(data, 0, 0, twiddles)
    for stage in range(1, STAGES):
        shifts.append(stage_shift(data))
        data = fft_stage(data, stage, shifts[-1], twiddles)
    return data, e0, shifts


# drift pass

def interpolate(p0, p1, fraction):
    return p0 + (((p1 - p0) * fraction + (1 << 15)) >> 16)


def output_word(exponent, intensity):
    return (exponent & 0x3F) << 26 | min((intensity + 4) >> 3, POWER_MAX)


def power(point):
    return point[0] * point[0] + point[1] * point[1]


def drift_pass(spectra, exponents, rescale, page):
    """Output words [d][channel] from the stage-7 data of every channel."""
    words = []
    for d in range(BINS):
        entry = rescale[BINS * page + d]
        k = entry & 0x7F
        fraction = (entry >> 8) & 0xFFFF
        row = []
        for channel in range(CHANNELS):
            p0 = power(spectra[channel][bitrev8(k)])
            p1 = power(spectra[channel][bitrev8(k + 1)])
            row.append(output_word(exponents[channel], interpolate(p0, p1, fraction)))
        words.append(row)
    return words


def pack_beats(words):
    beats = []
    for d in range(BINS):
        for group in range(4):
            beat = 0
            for i in range(4):
                beat |= words[d][4 * group + i] << (32 * i)
            beats.append(beat)
    return beats


# frame

def frame_cycles(lanes):
    """Planned cycles from the last accepted beat to the last output beat, bin_ready held high."""
    check_lanes(lanes)
    issue = STAGES * CHANNELS * (BINS // lanes) + CHANNELS * (BINS // lanes)
    return ACCUMULATOR_DRAIN + WRITE_LANDING + DRIFT_LATENCY + issue


@dataclass
class Frame:
    """Results of one frame.

    shifts[c][t] is the input shift of stage t, always 0 at stage 0, and exponents[c] is E(c).
    spectra[c][a] is the stage-7 point (re, im) at address a, words[d][c] the output word of bin d.
    """

    sums: list
    e0: list
    shifts: list
    exponents: list
    spectra: list
    words: list
    beats: list
    cycles: int


def frame(steps, sweeps, page, twiddles, rescale, lanes=4, beats=None, counts=None):
    """Run one frame from count beats, or from counts as taken by sum_counts."""
    if not 16 <= steps <= POINTS:
        raise ValueError("SWEEP_STEPS must be 16..256")
    if not 1 <= sweeps <= 0xFFFF:
        raise ValueError("FRAME_SWEEPS must be 1..65535")
    if page not in (0, 1):
        raise ValueError("RESCALE_PAGE must be 0 or 1")
    if len(twiddles) != POINTS or len(rescale) != POINTS:
        raise ValueError("tables hold 256 words")
    if (beats is None) == (counts is None):
        raise ValueError("give either beats or counts")

    if beats is not None:
        sums = accumulate(beats, steps, sweeps)
    else:
        sums = sum_counts(counts, steps, sweeps)

    spectra, e0, shifts = [], [], []
    for channel in range(CHANNELS):
        data, exponent, channel_shifts = transform(sums[channel], twiddles)
        spectra.append(data)
        e0.append(exponent)
        shifts.append(channel_shifts)
    exponents = [e0[c] + sum(shifts[c]) for c in range(CHANNELS)]

    words = drift_pass(spectra, exponents, rescale, page)
    return Frame(sums, e0, shifts, exponents, spectra, words, pack_beats(words), frame_cycles(lanes))


# lane address sets

def check_lanes(lanes):
    if lanes not in (2, 4):
        raise ValueError(f"lanes must be 2 or 4, got {lanes}")


def accumulation_cycles():
    """Addresses (channel, step) of every beat, one beat per entry."""
    return [[(4 * group + i, step) for i in range(4)]
            for step in range(POINTS) for group in range(4)]


def stage_lanes(stage, lanes):
    """Butterfly i0 of each lane, one list per cycle, for one channel in FFT stage t."""
    check_lanes(lanes)
    pair = 7 - stage
    lane_bits = LANE_BITS[pair][:lanes // 2]
    fixed = {pair, *lane_bits}
    free = [bit for bit in range(8) if bit not in fixed]
    cycles = []
    for index in range(1 << len(free)):
        base = 0
        for position, bit in enumerate(free):
            base |= ((index >> position) & 1) << bit
        lane_i0 = []
        for lane in range(lanes):
            address = base
            for position, bit in enumerate(lane_bits):
                address |= ((lane >> position) & 1) << bit
            lane_i0.append(address)
        cycles.append(lane_i0)
    return cycles


def stage_cycles(stage, lanes):
    """Addresses (channel, address) read and written in each cycle of FFT stage t."""
    span = 128 >> stage
    return [[(channel, a) for i0 in lane_i0 for a in (i0, i0 + span)]
            for channel in range(CHANNELS) for lane_i0 in stage_lanes(stage, lanes)]


def drift_cycles(k, lanes):
    """Addresses (channel, address) read in each cycle of the drift pass for one k."""
    check_lanes(lanes)
    addresses = (bitrev8(k), bitrev8(k + 1))
    cycles = []
    for group in range(4):
        for first in range(0, 4, lanes):
            channels = range(4 * group + first, 4 * group + first + lanes)
            cycles.append([(channel, a) for channel in channels for a in addresses])
    return cycles


def all_passes(lanes):
    yield "accumulation", accumulation_cycles()
    for stage in range(STAGES):
        yield f"stage {stage}", stage_cycles(stage, lanes)
    for k in range(BINS):
        yield f"drift k={k}", drift_cycles(k, lanes)


def bank_conflicts(cycles, bank_map=bank_of):
    """Indices of the cycles in which two accesses meet in one bank."""
    return [index for index, cycle in enumerate(cycles)
            if len({bank_map(c, a) for c, a in cycle}) != len(cycle)]


def check_bank_map(bank_map=bank_of, lanes=4):
    """(pass, cycle) of every conflict over all passes; empty for a good map."""
    return [(name, index) for name, cycles in all_passes(lanes)
            for index in bank_conflicts(cycles, bank_map)]
