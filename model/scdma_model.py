from typing import NamedTuple

import numpy as np


CHANNELS = 8
INTERVAL_CHIPS = 128
CODES = 128
SEQUENCE_PERIOD = 127

WINDOW = 24
RELEASE = 24
TAIL_STEPS = 3
STATES = 8
METRIC_MODULUS = 4096
METRIC_START = 1023
BRANCH_METRIC_MAX = 255

PACKET_WORDS = 16
WORD_BITS = 32


class Modulation(NamedTuple):
    name: str
    columns: int
    rows: int
    uncoded_bits: int
    coded_bits: int


MODULATIONS = {
    0: Modulation("qpsk", 2, 2, 0, 1),
    1: Modulation("8qam", 4, 2, 0, 2),
    2: Modulation("16qam", 4, 4, 1, 2),
    3: Modulation("32qam", 8, 4, 2, 2),
    4: Modulation("64qam", 8, 8, 3, 2),
    5: Modulation("128qam", 16, 8, 4, 2),
}

MODULATION_CODES = {modulation.name: code for code, modulation in MODULATIONS.items()}

QPSK = 0


# codes

def base_sequence():
    sequence = [1, 0, 0, 0, 0, 0, 0]
    while len(sequence) < SEQUENCE_PERIOD:
        k = len(sequence) - 7
        sequence.append(sequence[k + 1] ^ sequence[k])
    return sequence


def code_chips(physical):
    if physical == 0:
        return [1] * INTERVAL_CHIPS
    sequence = base_sequence()
    chips = [1]
    for n in range(1, INTERVAL_CHIPS):
        chips.append(1 - 2 * sequence[(n + physical - 2) % SEQUENCE_PERIOD])
    return chips


_code_table = None


def code_table():
    global _code_table
    if _code_table is None:
        _code_table = np.array([code_chips(p) for p in range(CODES)], dtype=np.int64)
        _code_table.setflags(write=False)
    return _code_table


def hop_state(frame_number, interval):
    return (16 * frame_number + interval) % SEQUENCE_PERIOD


def physical_code(logical, interval, frame_number):
    if logical == 0:
        return 0
    return 1 + (logical - 1 + hop_state(frame_number, interval)) % SEQUENCE_PERIOD


# frame layout

def minislot_count(codes_per_minislot):
    return CODES // codes_per_minislot


def symbol_count(intervals, codes_per_minislot):
    return minislot_count(codes_per_minislot) * codes_per_minislot * intervals


def symbol_position(index, intervals, codes_per_minislot):
    steps = codes_per_minislot * intervals
    minislot = index // steps
    interval = (index % steps) // codes_per_minislot
    logical = minislot * codes_per_minislot + index % codes_per_minislot
    return minislot, interval, logical


def settings_valid(intervals, codes_per_minislot, modulation):
    return (1 <= intervals <= 16
            and 2 <= codes_per_minislot <= 32
            and modulation in MODULATIONS
            and codes_per_minislot * intervals >= 4)


def data_bit_count(steps, modulation):
    mode = MODULATIONS[modulation]
    return (steps - TAIL_STEPS) * mode.coded_bits + steps * mode.uncoded_bits


def pass_symbols(pass_index, lanes, total_symbols):
    first = pass_index * lanes
    return list(range(first, min(first + lanes, total_symbols)))


# despread

def despread(chips_i, chips_q, intervals, codes_per_minislot, frame_number):
    codes = code_table()
    chips_i = np.asarray(chips_i, dtype=np.int64).reshape(intervals, INTERVAL_CHIPS)
    chips_q = np.asarray(chips_q, dtype=np.int64).reshape(intervals, INTERVAL_CHIPS)
    sums_i = []
    sums_q = []
    for index in range(symbol_count(intervals, codes_per_minislot)):
        _, interval, logical = symbol_position(index, intervals, codes_per_minislot)
        code = codes[physical_code(logical, interval, frame_number)]
        sums_i.append(int(chips_i[interval] @ code))
        sums_q.append(int(chips_q[interval] @ code))
    return sums_i, sums_q


# constellation

def subset_label(ia, qa):
    a = ia % 2
    b = qa % 2
    e = (ia // 2 + qa // 2) % 2
    return 4 * e + 2 * a + (a ^ b)


def uncoded_value(ki, kq, modulation):
    rows = MODULATIONS[modulation].rows
    if rows == 8:
        return 2 * ki + kq // 2
    if rows == 4:
        return ki
    return 0


def point_level(k, parity, points):
    return 64 * k + 16 * (2 * parity - points + 1)


# branch metrics

def scale(value, gain):
    return min(511, max(-512, (value * gain) >> 8))


def nearest_indices(z, parity, points):
    last = points // 2 - 1
    first_level = point_level(0, parity, points)
    k1 = min(last, max(0, (z - first_level + 32) // 64))
    if points == 2:
        return k1, None
    if k1 == 0:
        return k1, 1
    if k1 == last:
        return k1, k1 - 1
    if z >= point_level(k1, parity, points):
        return k1, k1 + 1
    return k1, k1 - 1


def subset_metric(zi, zq, label, modulation):
    mode = MODULATIONS[modulation]
    a = (label >> 1) & 1
    b = (label & 1) ^ a
    e = label >> 2
    ki1, ki2 = nearest_indices(zi, a, mode.columns)
    kq1, kq2 = nearest_indices(zq, b, mode.rows)

    def distance(ki, kq):
        di = zi - point_level(ki, a, mode.columns)
        dq = zq - point_level(kq, b, mode.rows)
        return di * di + dq * dq

    if (ki1 + kq1) % 2 == e:
        chosen = (ki1, kq1)
    else:
        candidates = [(ki, kq) for ki, kq in ((ki2, kq1), (ki1, kq2))
                      if ki is not None and kq is not None]
        if not candidates:
            return BRANCH_METRIC_MAX, 0
        chosen = candidates[0]
        if len(candidates) == 2 and distance(*candidates[1]) < distance(*chosen):
            chosen = candidates[1]

    metric = min(BRANCH_METRIC_MAX, distance(*chosen) >> 6)
    return metric, uncoded_value(chosen[0], chosen[1], modulation)


def branch_metrics(zi, zq, modulation):
    metrics = []
    values = []
    for label in range(STATES):
        metric, value = subset_metric(zi, zq, label, modulation)
        metrics.append(metric)
        values.append(value)
    return metrics, values


# trellis

def next_state(state, x1, x2):
    r1 = state >> 2
    r2 = (state >> 1) & 1
    r3 = state & 1
    return 4 * r3 + 2 * (r1 ^ x2) + (r2 ^ x1)


def encoder_label(state, x1, x2):
    return 4 * x2 + 2 * x1 + (state & 1)


def predecessor(state, decision):
    n1 = state >> 2
    n2 = (state >> 1) & 1
    n3 = state & 1
    x2 = decision >> 1
    x1 = decision & 1
    return 4 * (n2 ^ x2) + 2 * (n3 ^ x1) + n1


def branch_label(state, decision):
    return 2 * decision + (state >> 2)


def metric_less(a, b):
    return (a - b) % METRIC_MODULUS >= METRIC_MODULUS // 2


def start_metrics():
    return [0] + [METRIC_START] * (STATES - 1)


def acs_decisions(modulation):
    # qpsk compares only x2 = 0, because a branch to subsets 4 to 7 at metric 255 can still win
    # from a much smaller path metric
    if modulation == QPSK:
        return range(2)
    return range(4)


def acs_step(metrics, branch, modulation):
    new_metrics = []
    decisions = []
    for state in range(STATES):
        best_metric = None
        best_decision = 0
        for decision in acs_decisions(modulation):
            candidate = (metrics[predecessor(state, decision)]
                         + branch[branch_label(state, decision)]) % METRIC_MODULUS
            if best_metric is None or metric_less(candidate, best_metric):
                best_metric = candidate
                best_decision = decision
        new_metrics.append(best_metric)
        decisions.append(best_decision)

    best_state = 0
    for state in range(1, STATES):
        if metric_less(new_metrics[state], new_metrics[best_state]):
            best_state = state
    return new_metrics, decisions, best_state


# trace-back

def traceback_schedule(steps):
    schedule = []
    first = 0
    for step in range(steps):
        if step == steps - 1:
            schedule.append((step, "zero", first, steps - 1))
        elif step == first + RELEASE + WINDOW - 1:
            schedule.append((step, "best", first, first + RELEASE - 1))
            first += RELEASE
    return schedule


def traceback(decisions, uncoded, start_step, start_state, first, last):
    released = []
    state = start_state
    for step in range(start_step, first - 1, -1):
        decision = decisions[step][state]
        if step <= last:
            label = branch_label(state, decision)
            released.append((decision & 1, decision >> 1, uncoded[step][label]))
        state = predecessor(state, decision)
    released.reverse()
    return released


def step_bits(x1, x2, value, tail, modulation):
    bits = []
    if not tail:
        bits.append(x1)
        if modulation != QPSK:
            bits.append(x2)
    for bit in range(MODULATIONS[modulation].uncoded_bits):
        bits.append((value >> bit) & 1)
    return bits


def decode_minislot(metrics_per_step, uncoded_per_step, modulation):
    steps = len(metrics_per_step)
    starts = {step: (kind, first, last) for step, kind, first, last in traceback_schedule(steps)}
    metrics = start_metrics()
    decisions = []
    best_states = []
    released = []

    for step in range(steps):
        metrics, step_decisions, best_state = acs_step(metrics, metrics_per_step[step], modulation)
        decisions.append(step_decisions)
        best_states.append(best_state)
        if step in starts:
            kind, first, last = starts[step]
            start_state = 0 if kind == "zero" else best_state
            released += traceback(decisions, uncoded_per_step, step, start_state, first, last)

    bits = []
    for step, (x1, x2, value) in enumerate(released):
        bits += step_bits(x1, x2, value, step >= steps - TAIL_STEPS, modulation)
    return bits


# packets

def pack_words(bits):
    words = [0] * (-(-len(bits) // WORD_BITS))
    for j, bit in enumerate(bits):
        words[j // WORD_BITS] |= bit << (j % WORD_BITS)
    return words


def header_word(frame_number, minislot, packet, count, last_of_minislot, last_of_frame):
    return ((frame_number & 0xFFFF) << 16
            | (minislot & 0x3F) << 10
            | (packet & 0x7) << 7
            | (count & 0x1F) << 2
            | int(last_of_minislot) << 1
            | int(last_of_frame))


def minislot_packets(words, frame_number, minislot, last_minislot):
    packets = []
    total = -(-len(words) // PACKET_WORDS)
    for packet in range(total):
        data = words[packet * PACKET_WORDS:(packet + 1) * PACKET_WORDS]
        last = packet == total - 1
        header = header_word(frame_number, minislot, packet, len(data), last, last and last_minislot)
        packets.append([header] + data)
    return packets


def decode_frame(chips_i, chips_q, intervals, codes_per_minislot, modulation, gain, frame_number):
    sums_i, sums_q = despread(chips_i, chips_q, intervals, codes_per_minislot, frame_number)
    steps = codes_per_minislot * intervals
    minislots = minislot_count(codes_per_minislot)
    packets = []
    for minislot in range(minislots):
        metrics_per_step = []
        uncoded_per_step = []
        for index in range(minislot * steps, (minislot + 1) * steps):
            metrics, values = branch_metrics(scale(sums_i[index], gain),
                                             scale(sums_q[index], gain), modulation)
            metrics_per_step.append(metrics)
            uncoded_per_step.append(values)
        bits = decode_minislot(metrics_per_step, uncoded_per_step, modulation)
        words = pack_words(bits)
        packets += minislot_packets(words, frame_number, minislot, minislot == minislots - 1)
    return packets


def partition_words(packets):
    words = []
    for packet in packets:
        for position, word in enumerate(packet):
            words.append((word, position == len(packet) - 1))
    return words


# STATUS bit 0

class PinCycle(NamedTuple):
    frame_start: bool = False
    chip: bool = False
    read: bool = False
    settings: tuple = (1, 32, QPSK)
    # the ring check's outcome at a chip that begins an interval, given by the
    # caller because it depends on the despread
    slot_held: bool = False


def status_frame_written(cycles):
    bits = {}
    writing = False
    intervals = 0
    stored = 0
    for cycle, pins in enumerate(cycles):
        # a read sees the chips and frame_starts of earlier cycles only
        if pins.read:
            bits[cycle] = int(writing and stored > 0)

        if pins.frame_start:
            writing = settings_valid(*pins.settings)
            intervals = pins.settings[0]
            stored = 0
        if pins.chip and writing:
            if stored % INTERVAL_CHIPS == 0 and pins.slot_held:
                writing = False
            else:
                stored += 1
                writing = stored < INTERVAL_CHIPS * intervals
    return bits


# top

def packet_beats(channel, packet):
    header = packet[0]
    data = packet[1:]
    beats = [(channel & 0x7) << 32 | header]
    for position in range(0, len(data), 2):
        low = data[position]
        high = data[position + 1] if position + 1 < len(data) else 0
        beats.append(high << 32 | low)
    return [(beat, position == len(beats) - 1) for position, beat in enumerate(beats)]


def next_grant(requesting, last_granted):
    for offset in range(1, CHANNELS + 1):
        channel = (last_granted + offset) % CHANNELS
        if channel in requesting:
            return channel
    return None


def round_robin_order(queues, last_granted=CHANNELS - 1):
    pending = {channel: list(packets) for channel, packets in queues.items() if packets}
    order = []
    while pending:
        channel = next_grant(pending, last_granted)
        order.append((channel, pending[channel].pop(0)))
        if not pending[channel]:
            del pending[channel]
        last_granted = channel
    return order
