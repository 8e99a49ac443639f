import numpy as np
import pytest

import scdma_model as model
import transmitter


MODULATION_CODES = sorted(model.MODULATIONS)

NOISE_SIGMA = {0: 14.0, 1: 5.5, 2: 5.5, 3: 3.0, 4: 3.0, 5: 1.5}


def minislot_words(packets):
    minislots = []
    current = []
    for packet in packets:
        current += packet[1:]
        if packet[0] >> 1 & 1:
            minislots.append(current)
            current = []
    assert current == []
    return minislots


def sent_words(frame):
    return [model.pack_words(bits) for bits in frame.bits]


def raw_symbol_errors(frame):
    sums_i, sums_q = model.despread(frame.chips_i, frame.chips_q, frame.intervals,
                                    frame.codes_per_minislot, frame.frame_number)
    steps = frame.intervals * frame.codes_per_minislot
    errors = 0
    for index in range(len(sums_i)):
        metrics, values = model.branch_metrics(model.scale(sums_i[index], frame.gain),
                                               model.scale(sums_q[index], frame.gain), frame.modulation)
        label = metrics.index(min(metrics))
        minislot, step = divmod(index, steps)
        if (label, values[label]) != (frame.labels[minislot][step], frame.values[minislot][step]):
            errors += 1
    return errors


def decode(frame):
    return model.decode_frame(frame.chips_i, frame.chips_q, frame.intervals, frame.codes_per_minislot,
                              frame.modulation, frame.gain, frame.frame_number)


# despread

def test_despread_single_code():
    codes = model.code_table()
    frame_number = 21
    chips_i = np.zeros(2 * 128, dtype=np.int64)
    chips_q = np.zeros(2 * 128, dtype=np.int64)
    for interval, (logical, value_i, value_q) in enumerate(((5, 100, -3), (127, -128, 127))):
        physical = model.physical_code(logical, interval, frame_number)
        chips_i[128 * interval:128 * (interval + 1)] = value_i * codes[physical]
        chips_q[128 * interval:128 * (interval + 1)] = value_q * codes[physical]
    sums_i, sums_q = model.despread(chips_i, chips_q, 2, 2, frame_number)
    assert len(sums_i) == 256
    for index in range(256):
        _, interval, logical = model.symbol_position(index, 2, 2)
        expected = {(0, 5): (12800, -384), (1, 127): (-16384, 16256)}.get((interval, logical), (0, 0))
        assert (sums_i[index], sums_q[index]) == expected


def test_despread_sums_fit_sixteen_bits():
    codes = model.code_table()
    chips = np.where(codes[9] > 0, 127, -128).astype(np.int64)
    sums_i, sums_q = model.despread(chips, -chips - 1, 1, 4, 0)
    assert all(-32768 <= value <= 32767 for value in sums_i + sums_q)
    assert max(sums_i) == 127 * 64 + 128 * 64
    assert min(sums_q) == -(128 * 64 + 127 * 64)


def test_symbol_order():
    assert model.symbol_position(0, 16, 32) == (0, 0, 0)
    assert model.symbol_position(31, 16, 32) == (0, 0, 31)
    assert model.symbol_position(32, 16, 32) == (0, 1, 0)
    assert model.symbol_position(512, 16, 32) == (1, 0, 32)
    assert model.symbol_position(2047, 16, 32) == (3, 15, 127)
    assert model.symbol_position(7, 3, 2) == (1, 0, 3)
    assert model.symbol_count(16, 32) == 2048
    assert model.pass_symbols(127, 16, 2048) == list(range(2032, 2048))
    assert model.pass_symbols(125, 16, 2016) == [2000 + lane for lane in range(16)]


# decoding

@pytest.mark.parametrize("modulation", MODULATION_CODES)
@pytest.mark.parametrize("intervals, codes_per_minislot", [(16, 32), (3, 5), (1, 4), (2, 25)])
def test_noiseless_frame_decodes_exactly(modulation, intervals, codes_per_minislot):
    rng = np.random.default_rng(100 * modulation + intervals)
    frame = transmitter.transmit_frame(intervals, codes_per_minislot, modulation, 501 + intervals, rng)
    packets = decode(frame)
    assert minislot_words(packets) == sent_words(frame)


@pytest.mark.parametrize("modulation", MODULATION_CODES)
def test_noisy_frame_is_corrected(modulation):
    rng = np.random.default_rng(2 + modulation)
    frame = transmitter.transmit_frame(16, 32, modulation, 900, rng, noise_sigma=NOISE_SIGMA[modulation])
    assert raw_symbol_errors(frame) >= 20
    assert minislot_words(decode(frame)) == sent_words(frame)


def test_qpsk_releases_best_legal_path():
    # C = 2, K = 2 gives S = 4 and one data bit, and gain 2 makes z equal to the chip amplitude
    frame_number = 3
    targets = [(-60, -60), (-60, 16), (60, 60), (60, 60)]
    codes = model.code_table()
    chips_i = np.zeros((2, 128), dtype=np.int64)
    chips_q = np.zeros((2, 128), dtype=np.int64)
    for index, (zi, zq) in enumerate(targets):
        _, interval, logical = model.symbol_position(index, 2, 2)
        code = codes[model.physical_code(logical, interval, frame_number)]
        chips_i[interval] += zi * code
        chips_q[interval] += zq * code
    assert chips_i.min() >= -128 and chips_i.max() <= 127
    assert chips_q.min() >= -128 and chips_q.max() <= 127

    sums_i, sums_q = model.despread(chips_i.ravel(), chips_q.ravel(), 2, 2, frame_number)
    scaled = [(model.scale(i, 2), model.scale(q, 2)) for i, q in zip(sums_i[:4], sums_q[:4])]
    assert scaled == targets
    metrics = [model.branch_metrics(zi, zq, model.QPSK)[0] for zi, zq in targets]
    assert metrics[0][:4] == [60, 120, 180, 120] and metrics[1][:4] == [46, 30, 90, 106]

    # the legal paths cost 180 + 30 + 180 + 60 = 450 for x1 = 1 and 60 + 46 + 180 + 180 = 466 for x1 = 0
    packets = model.decode_frame(chips_i.ravel(), chips_q.ravel(), 2, 2, model.QPSK, 2, frame_number)
    assert len(packets) == 64
    assert packets[0] == [model.header_word(frame_number, 0, 0, 1, True, False), 1]

    # with x2 = 1 taking part, labels 0, 0, 4, 2 at 421 would win and release x1 = 0
    assert model.decode_minislot(metrics, [[0] * 8] * 4, model.QPSK) == [1]
    assert model.decode_minislot(metrics, [[0] * 8] * 4, 1) == [0, 0]


def test_wrong_frame_number_fails_to_decode():
    rng = np.random.default_rng(8)
    frame = transmitter.transmit_frame(4, 8, 2, 300, rng)
    packets = model.decode_frame(frame.chips_i, frame.chips_q, 4, 8, 2, frame.gain, 301)
    assert minislot_words(packets) != sent_words(frame)


def test_unused_codes_carry_no_packet():
    intervals = 16
    codes_per_minislot = 3
    assert model.minislot_count(codes_per_minislot) == 42
    assert model.symbol_count(intervals, codes_per_minislot) == 2016

    rng = np.random.default_rng(12)
    bits, labels, values, symbols_i, symbols_q = transmitter.frame_symbols(
        intervals, codes_per_minislot, 4, rng)
    assert not symbols_i[126:].any() and not symbols_q[126:].any()
    symbols_i[126:] = rng.choice([-7, -5, -3, -1, 1, 3, 5, 7], (2, intervals))
    symbols_q[126:] = rng.choice([-7, -5, -3, -1, 1, 3, 5, 7], (2, intervals))
    gain = transmitter.chip_gain(4)
    chips_i, chips_q, _ = transmitter.spread(symbols_i, symbols_q, 77, transmitter.chip_amplitude(gain))

    packets = model.decode_frame(chips_i, chips_q, intervals, codes_per_minislot, 4, gain, 77)
    headers = [packet[0] for packet in packets]
    assert sorted({header >> 10 & 0x3F for header in headers}) == list(range(42))
    assert [header & 1 for header in headers].count(1) == 1
    assert headers[-1] >> 10 & 0x3F == 41 and headers[-1] & 3 == 3
    assert minislot_words(packets) == [model.pack_words(minislot) for minislot in bits]


@pytest.mark.parametrize("intervals, codes_per_minislot, modulation, valid", [
    (1, 4, 0, True), (16, 32, 5, True), (2, 2, 3, True), (1, 2, 0, False), (1, 3, 0, False),
    (4, 1, 0, False), (4, 33, 0, False), (4, 4, 6, False), (4, 4, 7, False), (17, 4, 0, False),
])
def test_settings_range(intervals, codes_per_minislot, modulation, valid):
    assert model.settings_valid(intervals, codes_per_minislot, modulation) == valid


def test_decoded_length_is_data_bit_count():
    rng = np.random.default_rng(5)
    for modulation in MODULATION_CODES:
        for steps in (4, 5, 47, 48, 49, 71, 72, 100):
            metrics = [[int(x) for x in rng.integers(0, 256, 8)] for _ in range(steps)]
            values = [[int(x) for x in rng.integers(0, 16, 8)] for _ in range(steps)]
            bits = model.decode_minislot(metrics, values, modulation)
            assert len(bits) == model.data_bit_count(steps, modulation)
