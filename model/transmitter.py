import math
from dataclasses import dataclass

import numpy as np

import scdma_model as model


PEAK_TO_RMS = 4.0
CHIP_MAX = 127
CHIP_MIN = -128


# codes

def shift_register_sequence():
    register = [1, 0, 0, 0, 0, 0, 0]
    sequence = []
    for _ in range(127):
        sequence.append(register[0])
        register = register[1:] + [register[0] ^ register[1]]
    return sequence


_codes = None


def spreading_codes():
    global _codes
    if _codes is not None:
        return _codes
    sequence = shift_register_sequence()
    codes = np.ones((128, 128), dtype=np.int64)
    for physical in range(1, 128):
        for n in range(1, 128):
            codes[physical, n] = 1 - 2 * sequence[(n + physical - 2) % 127]
    _codes = codes
    return codes


def hopped_code(logical, interval, frame_number):
    if logical == 0:
        return 0
    return 1 + (logical - 1 + 16 * frame_number + interval) % 127


# trellis encoder

def minislot_bit_count(steps, modulation):
    mode = model.MODULATIONS[modulation]
    coded = 1 if modulation == model.QPSK else 2
    return (steps - 3) * (coded + mode.uncoded_bits) + 3 * mode.uncoded_bits


def encode_minislot(bits, steps, modulation):
    mode = model.MODULATIONS[modulation]
    if len(bits) != minislot_bit_count(steps, modulation):
        raise ValueError("mini-slot of %d steps carries %d bits, got %d"
                         % (steps, minislot_bit_count(steps, modulation), len(bits)))

    r1 = r2 = r3 = 0
    position = 0
    labels = []
    values = []
    for step in range(steps):
        if step < steps - 3:
            x1 = bits[position]
            position += 1
            x2 = 0
            if modulation != model.QPSK:
                x2 = bits[position]
                position += 1
        else:
            x1 = r2
            x2 = 0
        value = 0
        for bit in range(mode.uncoded_bits):
            value |= bits[position] << bit
            position += 1
        labels.append(4 * x2 + 2 * x1 + r3)
        values.append(value)
        r1, r2, r3 = r3, r1 ^ x2, r2 ^ x1

    assert r1 == r2 == r3 == 0
    return labels, values


# mapper

def map_point(label, value, modulation):
    mode = model.MODULATIONS[modulation]
    a = (label >> 1) & 1
    b = (label & 1) ^ a
    e = label >> 2
    if mode.rows == 8:
        ki = value // 2
        kq = 2 * (value % 2) + (e ^ (ki % 2))
    elif mode.rows == 4:
        ki = value
        kq = e ^ (ki % 2)
    else:
        kq = 0
        ki = e
    ia = 2 * ki + a
    qa = 2 * kq + b
    return 2 * ia - (mode.columns - 1), 2 * qa - (mode.rows - 1)


# chip level

def chip_gain(modulation):
    # full load is 128 codes, and the wider axis sets the chip spread
    columns = model.MODULATIONS[modulation].columns
    spread = math.sqrt(model.CODES * (columns * columns - 1) / 3)
    return math.ceil(32 * PEAK_TO_RMS * spread / CHIP_MAX)


def chip_amplitude(gain):
    # one lattice unit despreads to 128*amplitude, and (sum*gain) >>> 8 makes it 16
    return 32 / gain


def spread(symbols_i, symbols_q, frame_number, amplitude, noise_sigma=0.0, rng=None):
    symbols_i = np.asarray(symbols_i, dtype=np.float64)
    symbols_q = np.asarray(symbols_q, dtype=np.float64)
    intervals = symbols_i.shape[1]
    codes = spreading_codes()
    clean_i = np.empty((intervals, model.INTERVAL_CHIPS))
    clean_q = np.empty((intervals, model.INTERVAL_CHIPS))
    for interval in range(intervals):
        physical = [hopped_code(logical, interval, frame_number) for logical in range(128)]
        matrix = codes[physical]
        clean_i[interval] = amplitude * (symbols_i[:, interval] @ matrix)
        clean_q[interval] = amplitude * (symbols_q[:, interval] @ matrix)

    if noise_sigma > 0:
        clean_i = clean_i + rng.normal(0.0, noise_sigma, clean_i.shape)
        clean_q = clean_q + rng.normal(0.0, noise_sigma, clean_q.shape)

    rounded_i = np.rint(clean_i).ravel()
    rounded_q = np.rint(clean_q).ravel()
    clipped = int(np.count_nonzero((rounded_i > CHIP_MAX) | (rounded_i < CHIP_MIN))
                  + np.count_nonzero((rounded_q > CHIP_MAX) | (rounded_q < CHIP_MIN)))
    chips_i = np.clip(rounded_i, CHIP_MIN, CHIP_MAX).astype(np.int64)
    chips_q = np.clip(rounded_q, CHIP_MIN, CHIP_MAX).astype(np.int64)
    return chips_i, chips_q, clipped


@dataclass
class Frame:
    intervals: int
    codes_per_minislot: int
    modulation: int
    frame_number: int
    gain: int
    bits: list
    labels: list
    values: list
    symbols_i: np.ndarray
    symbols_q: np.ndarray
    chips_i: np.ndarray
    chips_q: np.ndarray
    clipped: int


def frame_symbols(intervals, codes_per_minislot, modulation, rng):
    steps = codes_per_minislot * intervals
    minislots = model.minislot_count(codes_per_minislot)
    symbols_i = np.zeros((model.CODES, intervals), dtype=np.int64)
    symbols_q = np.zeros((model.CODES, intervals), dtype=np.int64)
    bits = []
    labels = []
    values = []
    for minislot in range(minislots):
        minislot_bits = [int(bit) for bit in rng.integers(0, 2, minislot_bit_count(steps, modulation))]
        minislot_labels, minislot_values = encode_minislot(minislot_bits, steps, modulation)
        bits.append(minislot_bits)
        labels.append(minislot_labels)
        values.append(minislot_values)
        step = 0
        for interval in range(intervals):
            for code in range(codes_per_minislot):
                logical = minislot * codes_per_minislot + code
                point = map_point(minislot_labels[step], minislot_values[step], modulation)
                symbols_i[logical, interval], symbols_q[logical, interval] = point
                step += 1
    return bits, labels, values, symbols_i, symbols_q


def transmit_frame(intervals, codes_per_minislot, modulation, frame_number, rng,
                   noise_sigma=0.0, gain=None):
    if gain is None:
        gain = chip_gain(modulation)
    bits, labels, values, symbols_i, symbols_q = frame_symbols(
        intervals, codes_per_minislot, modulation, rng)
    chips_i, chips_q, clipped = spread(symbols_i, symbols_q, frame_number,
                                       chip_amplitude(chip_gain(modulation)), noise_sigma, rng)
    return Frame(intervals, codes_per_minislot, modulation, frame_number, gain,
                 bits, labels, values, symbols_i, symbols_q, chips_i, chips_q, clipped)
