import pytest

import scdma_model as model


def test_header_fields():
    header = model.header_word(0xBEEF, 63, 5, 16, True, True)
    assert header == 0xBEEF0000 | 63 << 10 | 5 << 7 | 16 << 2 | 3
    assert header == 0xBEEFFEC3
    assert model.header_word(0x1234, 0, 0, 1, True, False) == 0x12340006
    assert model.header_word(0x10000 + 7, 2, 1, 4, False, False) == 0x00070890


def test_bit_packing_order():
    bits = [1, 0, 1] + [0] * 29 + [1, 1]
    assert model.pack_words(bits) == [0x00000005, 0x00000003]
    assert model.pack_words([1] * 32) == [0xFFFFFFFF]
    assert model.pack_words([0] * 31 + [1]) == [0x80000000]


@pytest.mark.parametrize("count, sizes", [(1, [1]), (16, [16]), (17, [16, 1]), (40, [16, 16, 8]), (96, [16] * 6)])
def test_packet_split(count, sizes):
    words = list(range(100, 100 + count))
    packets = model.minislot_packets(words, 9, 3, False)
    assert [len(packet) - 1 for packet in packets] == sizes
    assert sum((packet[1:] for packet in packets), []) == words
    for index, packet in enumerate(packets):
        header = packet[0]
        assert header >> 16 == 9
        assert header >> 10 & 0x3F == 3
        assert header >> 7 & 7 == index
        assert header >> 2 & 0x1F == sizes[index]
        assert header >> 1 & 1 == (index == len(sizes) - 1)
        assert header & 1 == 0


def test_last_packet_of_frame():
    packets = model.minislot_packets([1] * 20, 9, 41, True)
    assert [packet[0] & 3 for packet in packets] == [0, 3]


def test_largest_minislot():
    assert model.data_bit_count(512, 5) == 3066
    words = model.pack_words([1] * 3066)
    assert len(words) == 96
    assert words[-1] == (1 << 26) - 1
    assert len(model.minislot_packets(words, 0, 0, True)) == 6


def test_partition_words_mark_last():
    words = model.partition_words([[0xA, 1, 2], [0xB, 3]])
    assert words == [(0xA, False), (1, False), (2, True), (0xB, False), (3, True)]


def test_beats():
    beats = model.packet_beats(6, [0x12345678, 0x11111111, 0x22222222, 0x33333333])
    assert beats == [
        (0x6_12345678, False),
        (0x22222222_11111111, False),
        (0x00000000_33333333, True),
    ]
    for count in range(1, 17):
        packet = [0] + list(range(count))
        assert len(model.packet_beats(0, packet)) == 1 + (count + 1) // 2


def test_round_robin_grant():
    assert model.next_grant({0, 3}, 7) == 0
    assert model.next_grant({0, 3}, 0) == 3
    assert model.next_grant({0, 3}, 3) == 0
    assert model.next_grant({5}, 5) == 5
    assert model.next_grant(set(), 2) is None


def test_round_robin_order():
    queues = {1: ["a1", "a2"], 4: ["b1"], 6: ["c1", "c2", "c3"]}
    order = model.round_robin_order(queues, last_granted=4)
    assert order == [(6, "c1"), (1, "a1"), (4, "b1"), (6, "c2"), (1, "a2"), (6, "c3")]
    assert model.round_robin_order({0: ["x"], 7: ["y"]}) == [(0, "x"), (7, "y")]
