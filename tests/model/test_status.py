import pytest

import scdma_model as model

K1 = (1, 4, model.QPSK)
K2 = (2, 4, model.QPSK)
K4 = (4, 4, model.QPSK)


def pins(length, starts=(), chips=(), held=(), settings=K1):
    return [model.PinCycle(frame_start=cycle in starts, chip=cycle in chips, read=True, settings=settings,
                           slot_held=cycle in held)
            for cycle in range(length)]


def bits(cycles):
    reads = model.status_frame_written(cycles)
    return [reads[cycle] for cycle in range(len(cycles))]


def ones(length, first, last):
    return [int(first <= cycle <= last) for cycle in range(length)]


@pytest.mark.parametrize("settings", [K1, (16, 32, 5), (1, 0, model.QPSK), (1, 2, model.QPSK), (1, 4, 6)])
def test_frame_start_alone_never_sets_the_bit(settings):
    assert bits(pins(40, starts={3, 10, 11, 30}, settings=settings)) == [0] * 40


def test_chips_before_the_first_frame_start_are_ignored():
    assert bits(pins(20, chips=set(range(10)))) == [0] * 20


def test_read_in_the_first_chip_cycle_gives_zero_and_the_next_one():
    assert bits(pins(20, starts={2}, chips={6, 7, 8})) == ones(20, 7, 19)


def test_chip_beside_the_strobe_is_the_first_chip():
    assert bits(pins(20, starts={4}, chips={4})) == ones(20, 5, 19)


def test_last_chip_clears_the_bit_after_its_own_cycle():
    chips = set(range(1, 129)) | set(range(140, 150))
    assert bits(pins(160, starts={0}, chips=chips)) == ones(160, 2, 128)


def test_sixteen_intervals():
    chips = set(range(1, 1 + 16 * 128))
    assert bits(pins(2100, starts={0}, chips=chips, settings=(16, 2, model.QPSK))) == ones(2100, 2, 2048)


def test_short_drop_clears_the_bit_after_the_strobe_cycle():
    assert bits(pins(40, starts={0, 20}, chips=set(range(1, 11)))) == ones(40, 2, 20)


def test_short_drop_with_a_chip_beside_the_strobe_keeps_the_bit():
    assert bits(pins(40, starts={0, 20}, chips=set(range(1, 11)) | {20})) == ones(40, 2, 39)


@pytest.mark.parametrize("settings", [(1, 0, model.QPSK), (1, 33, model.QPSK), (1, 2, model.QPSK), (2, 4, 7)])
def test_settings_drop_at_the_first_chip(settings):
    assert bits(pins(300, starts={0}, chips=set(range(1, 260)), settings=settings)) == [0] * 300


def test_ring_drop_at_the_first_chip():
    assert bits(pins(40, starts={0}, chips=set(range(1, 30)), held={1})) == [0] * 40


def test_ring_drop_in_mid_frame():
    chips = set(range(1, 300))
    assert bits(pins(320, starts={0}, chips=chips, held={257}, settings=K4)) == ones(320, 2, 257)


def test_ring_check_only_at_an_interval_first_chip():
    chips = set(range(1, 257))
    assert bits(pins(280, starts={0}, chips=chips, held={5, 128}, settings=K2)) == ones(280, 2, 256)


def test_new_frame_after_a_drop():
    chips = {1, 2, 3, 30, 31}
    assert bits(pins(40, starts={0, 20, 25}, chips=chips, held={1})) == ones(40, 31, 39)


def test_reads_only_where_asked():
    cycles = [model.PinCycle(frame_start=True), model.PinCycle(chip=True), model.PinCycle(read=True),
              model.PinCycle(read=True, chip=True)]
    assert model.status_frame_written(cycles) == {2: 1, 3: 1}
