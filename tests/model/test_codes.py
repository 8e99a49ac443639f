import numpy as np
import pytest

import scdma_model as model
import transmitter


def test_base_sequence_period_and_ones():
    sequence = model.base_sequence()
    assert len(sequence) == 127
    assert sequence[:7] == [1, 0, 0, 0, 0, 0, 0]
    for k in range(127):
        assert sequence[(k + 7) % 127] == sequence[(k + 1) % 127] ^ sequence[k]
    assert sum(sequence) == 64

    # 127 is prime, so any shorter period would make the sequence constant
    assert 0 < sum(sequence) < 127


def test_transmitter_sequence_matches():
    assert transmitter.shift_register_sequence() == model.base_sequence()


def test_every_pair_of_codes_is_orthogonal():
    codes = model.code_table()
    assert codes.shape == (128, 128)
    assert np.array_equal(codes @ codes.T, 128 * np.eye(128, dtype=np.int64))


def test_every_code_sums_to_zero_against_code_zero():
    codes = model.code_table()
    assert all(codes[0] == 1)
    for physical in range(1, 128):
        assert int(codes[physical] @ codes[0]) == 0, physical


def test_leading_chip_takes_minority_value():
    sequence = model.base_sequence()
    minority_bit = 0 if sequence.count(0) < sequence.count(1) else 1
    for physical in range(1, 128):
        assert model.code_chips(physical)[0] == 1 - 2 * minority_bit


def test_code_chips_follow_the_sequence():
    sequence = model.base_sequence()
    assert model.code_chips(1)[1:8] == [-1, 1, 1, 1, 1, 1, 1]
    assert model.code_chips(1)[1:] == [1 - 2 * bit for bit in sequence]
    for physical in (2, 64, 127):
        expected = [1 - 2 * sequence[(n + physical - 2) % 127] for n in range(1, 128)]
        assert model.code_chips(physical)[1:] == expected


def test_transmitter_codes_match():
    assert np.array_equal(transmitter.spreading_codes(), model.code_table())


@pytest.mark.parametrize("frame_number, interval, logical, physical", [
    (0, 0, 0, 0),
    (0, 0, 1, 1),
    (0, 0, 127, 127),
    (1, 0, 1, 17),
    (7, 3, 127, 115),
    (65535, 15, 5, 68),
    (12345, 9, 0, 0),
])
def test_hop_examples(frame_number, interval, logical, physical):
    assert model.physical_code(logical, interval, frame_number) == physical
    assert transmitter.hopped_code(logical, interval, frame_number) == physical


def test_hop_is_a_permutation():
    for frame_number in (0, 1, 2, 300, 65535):
        for interval in range(16):
            mapped = [model.physical_code(logical, interval, frame_number) for logical in range(128)]
            assert mapped[0] == 0
            assert sorted(mapped) == list(range(128))


def test_hop_state_advances_by_interval_and_frame():
    assert model.hop_state(0, 5) == 5
    assert model.hop_state(1, 0) == 16
    assert model.hop_state(8, 0) == 1
    assert model.hop_state(65535, 15) == 63
