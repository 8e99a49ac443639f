import numpy as np
import pytest

import scdma_model as model
import transmitter


@pytest.mark.parametrize("modulation, gain", [(0, 12), (1, 26), (2, 26), (3, 53), (4, 53), (5, 106)])
def test_gain_makes_lattice_unit_sixteen(modulation, gain):
    assert transmitter.chip_gain(modulation) == gain
    assert 128 * transmitter.chip_amplitude(gain) * gain / 256 == pytest.approx(16)


@pytest.mark.parametrize("modulation", sorted(model.MODULATIONS))
def test_clipping_is_rare_at_full_load(modulation):
    rng = np.random.default_rng(40 + modulation)
    clipped = 0
    values = 0
    for frame_number in range(10):
        frame = transmitter.transmit_frame(16, 32, modulation, frame_number, rng)
        clipped += frame.clipped
        values += frame.chips_i.size + frame.chips_q.size
    assert clipped / values < 1e-4


def test_clipping_is_counted():
    symbols = np.zeros((128, 1), dtype=np.int64)
    symbols[0, 0] = 15
    chips_i, chips_q, clipped = transmitter.spread(symbols, -symbols, 0, 10.0)
    assert clipped == 256
    assert set(chips_i) == {127} and set(chips_q) == {-128}


def test_noise_is_seeded():
    first = transmitter.transmit_frame(2, 4, 2, 5, np.random.default_rng(3), noise_sigma=4.0)
    second = transmitter.transmit_frame(2, 4, 2, 5, np.random.default_rng(3), noise_sigma=4.0)
    clean = transmitter.transmit_frame(2, 4, 2, 5, np.random.default_rng(3))
    assert np.array_equal(first.chips_i, second.chips_i)
    assert not np.array_equal(first.chips_i, clean.chips_i)
    assert first.bits == clean.bits
