import itertools

import numpy as np
import pytest

import scdma_model as model
import transmitter


MODULATION_CODES = sorted(model.MODULATIONS)


def constellation(modulation):
    mode = model.MODULATIONS[modulation]
    return [(ia, qa) for ia in range(mode.columns) for qa in range(mode.rows)]


def lattice(ia, qa, modulation):
    mode = model.MODULATIONS[modulation]
    return 2 * ia - (mode.columns - 1), 2 * qa - (mode.rows - 1)


# encoder and trellis

def test_tail_steps_return_every_state_to_zero():
    for state in range(8):
        for _ in range(3):
            x1 = (state >> 1) & 1
            state = model.next_state(state, x1, 0)
        assert state == 0


def test_predecessor_inverts_next_state():
    for state in range(8):
        for decision in range(4):
            x1 = decision & 1
            x2 = decision >> 1
            before = model.predecessor(state, decision)
            assert model.next_state(before, x1, x2) == state
            assert model.branch_label(state, decision) == model.encoder_label(before, x1, x2)


def test_branches_into_a_state_share_lowest_label_bit():
    for state in range(8):
        labels = [model.branch_label(state, decision) for decision in range(4)]
        assert len({label & 1 for label in labels}) == 1
        assert len({model.predecessor(state, decision) for decision in range(4)}) == 4


def test_encoder_matches_model_trellis():
    rng = np.random.default_rng(4)
    for modulation in MODULATION_CODES:
        steps = 20
        bits = [int(bit) for bit in rng.integers(0, 2, model.data_bit_count(steps, modulation))]
        labels, _ = transmitter.encode_minislot(bits, steps, modulation)
        state = 0
        position = 0
        for step in range(steps):
            if step < steps - 3:
                x1 = bits[position]
                x2 = bits[position + 1] if modulation != model.QPSK else 0
                position += 2 if modulation != model.QPSK else 1
            else:
                x1, x2 = (state >> 1) & 1, 0
            position += model.MODULATIONS[modulation].uncoded_bits
            assert labels[step] == model.encoder_label(state, x1, x2)
            state = model.next_state(state, x1, x2)
        assert state == 0


@pytest.mark.parametrize("modulation, steps, bits", [
    (0, 4, 1), (1, 4, 2), (2, 8, 18), (3, 12, 42), (5, 512, 3066), (4, 96, 474), (0, 512, 509),
])
def test_data_bit_count(modulation, steps, bits):
    assert model.data_bit_count(steps, modulation) == bits
    assert transmitter.minislot_bit_count(steps, modulation) == bits


# constellation and subsets

@pytest.mark.parametrize("modulation", MODULATION_CODES)
def test_mapper_inverts_labels(modulation):
    points = set()
    for ia, qa in constellation(modulation):
        label = model.subset_label(ia, qa)
        value = model.uncoded_value(ia // 2, qa // 2, modulation)
        assert transmitter.map_point(label, value, modulation) == lattice(ia, qa, modulation)
        points.add((label, value))
    assert len(points) == len(constellation(modulation))


def test_qpsk_uses_subsets_zero_to_three():
    labels = {model.subset_label(ia, qa) for ia, qa in constellation(model.QPSK)}
    assert labels == {0, 1, 2, 3}


@pytest.mark.parametrize("modulation", [1, 2, 3, 4, 5])
def test_set_partitioning_distances(modulation):
    points = constellation(modulation)
    labels = {point: model.subset_label(*point) for point in points}
    required = {1: 8, 3: 16, 7: 32}
    for mask, least in required.items():
        for first, second in itertools.combinations(points, 2):
            if labels[first] & mask == labels[second] & mask:
                i1, q1 = lattice(*first, modulation)
                i2, q2 = lattice(*second, modulation)
                assert (i1 - i2) ** 2 + (q1 - q2) ** 2 >= least


# branch metrics

@pytest.mark.parametrize("value, gain, scaled", [
    (-1, 1, -1), (256, 16, 16), (-256, 16, -16), (255, 1, 0), (-255, 1, -1),
    (16384, 255, 511), (-16384, 255, -512), (2048, 64, 511), (-2049, 64, -512), (4095, 32, 511),
])
def test_scale(value, gain, scaled):
    assert model.scale(value, gain) == scaled


@pytest.mark.parametrize("modulation", MODULATION_CODES)
def test_lattice_points_have_zero_metric_in_own_subset(modulation):
    for ia, qa in constellation(modulation):
        i, q = lattice(ia, qa, modulation)
        metrics, values = model.branch_metrics(16 * i, 16 * q, modulation)
        label = model.subset_label(ia, qa)
        assert metrics[label] == 0
        assert values[label] == model.uncoded_value(ia // 2, qa // 2, modulation)
        assert all(metric > 0 for other, metric in enumerate(metrics) if other != label)


def brute_force(zi, zq, label, modulation):
    best = None
    for ia, qa in constellation(modulation):
        if model.subset_label(ia, qa) != label:
            continue
        i, q = lattice(ia, qa, modulation)
        distance = (zi - 16 * i) ** 2 + (zq - 16 * q) ** 2
        value = model.uncoded_value(ia // 2, qa // 2, modulation)
        if best is None or distance < best[0]:
            best = (distance, {value})
        elif distance == best[0]:
            best[1].add(value)
    return best


@pytest.mark.parametrize("modulation", MODULATION_CODES)
def test_metric_is_nearest_point_of_subset(modulation):
    rng = np.random.default_rng(10 + modulation)
    samples = [(int(i), int(q)) for i, q in rng.integers(-512, 512, (400, 2))]
    samples += [(z, w) for z in (-512, -256, -48, -32, -16, 0, 16, 32, 511) for w in (-512, -32, 0, 16, 511)]
    for zi, zq in samples:
        metrics, values = model.branch_metrics(zi, zq, modulation)
        for label in range(8):
            nearest = brute_force(zi, zq, label, modulation)
            if nearest is None:
                assert (metrics[label], values[label]) == (255, 0)
            else:
                assert metrics[label] == min(255, nearest[0] >> 6), (zi, zq, label)
                assert values[label] in nearest[1], (zi, zq, label)


def test_qpsk_upper_subsets_are_at_maximum():
    for zi, zq in ((0, 0), (16, 16), (-300, 200)):
        metrics, values = model.branch_metrics(zi, zq, model.QPSK)
        assert metrics[4:] == [255] * 4
        assert values[4:] == [0] * 4


def test_metric_tie_takes_first_candidate():
    # 16-QAM subset 4 at the origin: (-48, 16) with u = 0 and (16, -48) with u = 1 are equally near
    assert model.nearest_indices(0, 0, 4) == (1, 0)
    metrics, values = model.branch_metrics(0, 0, 2)
    assert metrics[4] == (48 * 48 + 16 * 16) >> 6
    assert values[4] == 0


@pytest.mark.parametrize("z, parity, points, indices", [
    (-16, 0, 4, (1, 0)),
    (-80, 0, 16, (3, 2)),
    (48, 1, 16, (4, 5)),
    (80, 1, 16, (5, 4)),
    (-112, 0, 16, (2, 3)),
    (-48, 0, 16, (3, 4)),
    (-240, 0, 16, (0, 1)),
    (240, 1, 16, (7, 6)),
    (512, 1, 8, (3, 2)),
    (-512, 0, 2, (0, None)),
])
def test_slicer_midpoints_and_points(z, parity, points, indices):
    assert model.nearest_indices(z, parity, points) == indices


def test_metric_tie_on_a_lattice_point():
    # 128-QAM point (-5, -1) is in subset 6, and subset 2 has (-3, -1) and (-5, 1) at the same distance
    metrics, values = model.branch_metrics(-80, -16, 5)
    assert metrics[6] == 0 and values[6] == 4
    assert metrics[2] == 64 and values[2] == 6


def test_metric_saturates():
    metrics, _ = model.branch_metrics(511, 511, 5)
    assert max(metrics) == 255
    metrics, _ = model.branch_metrics(-512, 511, 0)
    assert metrics == [255] * 8


# add-compare-select

@pytest.mark.parametrize("a, b, less", [
    (0, 1, True), (1, 0, False), (5, 5, False), (4095, 0, True), (0, 4095, False),
    (0, 2047, True), (2047, 0, False), (3000, 1000, False), (1000, 3000, True),
    (0, 2048, True), (2048, 0, True), (100, 2148, True),
])
def test_metric_comparison_wraps(a, b, less):
    assert model.metric_less(a, b) == less


@pytest.mark.parametrize("modulation", [0, 2])
def test_acs_tie_takes_smallest_decision(modulation):
    metrics, decisions, best = model.acs_step([7] * 8, [3] * 8, modulation)
    assert metrics == [10] * 8
    assert decisions == [0] * 8
    assert best == 0

    branch = [9, 9, 1, 1, 1, 1, 9, 9]
    metrics, decisions, best = model.acs_step([0] * 8, branch, modulation)
    assert decisions == [1] * 8
    assert best == 0


def test_acs_best_state_lowest_index_on_tie():
    _, _, best = model.acs_step([0, 5, 5, 5, 5, 5, 5, 5], [0, 5, 0, 5, 0, 5, 0, 5], 3)
    assert best == 0
    start = [4, 4, 4, 4, 4, 4, 4, 4]
    branch = [6, 2, 6, 6, 6, 6, 6, 6]
    metrics, _, best = model.acs_step(start, branch, 3)
    assert metrics == [10, 10, 10, 10, 6, 6, 6, 6]
    assert best == 4


def test_qpsk_acs_compares_only_x2_zero():
    # state 2 has predecessors 4 and 6 for x2 = 0 and 0 and 2 for x2 = 1
    start = [0, 900, 0, 900, 900, 900, 900, 900]
    branch = [10, 10, 10, 10, 255, 255, 255, 255]
    metrics, decisions, best = model.acs_step(start, branch, model.QPSK)
    assert all(decision < 2 for decision in decisions)
    assert metrics[2] == 910 and decisions[2] == 0
    assert metrics[0] == 10 and decisions[0] == 0
    assert best == 0

    metrics, decisions, _ = model.acs_step(start, branch, 1)
    assert metrics[2] == 255 and decisions[2] == 2


def unbounded_acs(metrics, branch, modulation):
    choices = range(2) if modulation == model.QPSK else range(4)
    new_metrics = []
    decisions = []
    for state in range(8):
        sums = [metrics[model.predecessor(state, d)] + branch[model.branch_label(state, d)] for d in choices]
        new_metrics.append(min(sums))
        decisions.append(sums.index(min(sums)))
    return new_metrics, decisions, new_metrics.index(min(new_metrics))


@pytest.mark.parametrize("kind", ["uniform", "extremes", "qpsk"])
def test_wrapping_metrics_match_unbounded(kind):
    rng = np.random.default_rng({"uniform": 1, "extremes": 2, "qpsk": 3}[kind])
    wrapped = model.start_metrics()
    exact = model.start_metrics()
    wrapped_past = False
    for step in range(3000):
        if step % 1000 == 0:
            wrapped = model.start_metrics()
            exact = model.start_metrics()
        modulation = 4
        if kind == "uniform":
            branch = [int(x) for x in rng.integers(0, 256, 8)]
        elif kind == "extremes":
            branch = [int(x) for x in rng.choice([0, 1, 254, 255], 8, p=[0.05, 0.05, 0.45, 0.45])]
        else:
            branch = [int(x) for x in rng.integers(0, 256, 4)] + [255] * 4
            modulation = model.QPSK
        wrapped, wrapped_decisions, wrapped_best = model.acs_step(wrapped, branch, modulation)
        exact, exact_decisions, exact_best = unbounded_acs(exact, branch, modulation)
        assert wrapped_decisions == exact_decisions
        assert wrapped_best == exact_best
        assert wrapped == [metric % 4096 for metric in exact]
        wrapped_past |= max(exact) >= 4096
    assert wrapped_past


def test_start_metrics():
    assert model.start_metrics() == [0, 1023, 1023, 1023, 1023, 1023, 1023, 1023]


def spread_bound(step, modulation):
    if step >= 3:
        return 765
    return 1533 if modulation == model.QPSK else 1278


def metric_spreads(branches, modulation):
    metrics = model.start_metrics()
    spreads = []
    for branch in branches:
        metrics, _, best = model.acs_step(metrics, branch, modulation)
        spreads.append(max((metric - metrics[best]) % 4096 for metric in metrics))
    return spreads


@pytest.mark.parametrize("modulation", [0, 1, 5])
def test_metric_spread_stays_within_bound(modulation):
    rng = np.random.default_rng(20 + modulation)
    labels = 4 if modulation == model.QPSK else 8
    for trial in range(300):
        if trial % 2:
            branch = rng.choice([0, 255], (12, labels), p=[0.3, 0.7])
        else:
            branch = rng.integers(0, 256, (12, labels))
        branches = [[int(x) for x in row] + [255] * (8 - labels) for row in branch]
        for step, spread in enumerate(metric_spreads(branches, modulation)):
            assert spread <= spread_bound(step, modulation) < 2048, (trial, step)


def test_metric_spread_bounds_are_reached():
    # subset 0 free and every other subset at 255
    branches = [[0] + [255] * 7] * 6
    assert metric_spreads(branches, 3) == [1278, 510, 510, 510, 510, 510]
    assert metric_spreads(branches, model.QPSK) == [1278, 1533, 765, 765, 765, 765]


def all_paths(steps, choices=range(4)):
    for decisions in itertools.product(choices, repeat=steps):
        state = 0
        path = []
        for decision in decisions:
            x1 = decision & 1
            x2 = decision >> 1
            path.append((model.encoder_label(state, x1, x2), x1, x2))
            state = model.next_state(state, x1, x2)
        if state == 0:
            yield path


@pytest.mark.parametrize("steps", [4, 5, 6])
def test_short_minislot_decodes_best_path(steps):
    rng = np.random.default_rng(steps)
    paths = {0: list(all_paths(steps, range(2))), 5: list(all_paths(steps))}
    checked = 0
    for _ in range(30):
        metrics = [[int(x) for x in rng.integers(0, 256, 8)] for _ in range(steps)]
        values = [[int(x) for x in rng.integers(0, 16, 8)] for _ in range(steps)]
        for modulation in (0, 5):
            costs = sorted((sum(metrics[t][label] for t, (label, _, _) in enumerate(path)), index)
                           for index, path in enumerate(paths[modulation]))
            if costs[0][0] == costs[1][0]:
                continue
            best = paths[modulation][costs[0][1]]
            expected = []
            for t, (label, x1, x2) in enumerate(best):
                expected += model.step_bits(x1, x2, values[t][label], t >= steps - 3, modulation)
            assert model.decode_minislot(metrics, values, modulation) == expected
            checked += 1
    assert checked >= 40


# trace-back

def test_traceback_schedule_short_minislot():
    assert model.traceback_schedule(4) == [(3, "zero", 0, 3)]
    assert model.traceback_schedule(48) == [(47, "zero", 0, 47)]
    assert model.traceback_schedule(49) == [(47, "best", 0, 23), (48, "zero", 24, 48)]


def test_traceback_schedule_full_minislot():
    schedule = model.traceback_schedule(512)
    windows = [entry for entry in schedule if entry[1] == "best"]
    assert [entry[0] for entry in windows] == list(range(47, 511, 24))
    assert schedule[-1] == (511, "zero", 480, 511)
    released = []
    for step, kind, first, last in schedule:
        assert step >= last
        if kind == "best":
            assert step - last == 24
        released += list(range(first, last + 1))
    assert released == list(range(512))


def test_traceback_follows_stored_decisions():
    decisions = [[0] * 8, [2] * 8, [1] * 8]
    uncoded = [list(range(8)), [10 + label for label in range(8)], [20 + label for label in range(8)]]
    released = model.traceback(decisions, uncoded, 2, 5, 0, 2)
    # state 5 with d=1 came from (0^0, 1^1, 1) = 1, label 2*1+1 = 3
    # state 1 with d=2 came from (0^1, 1^0, 0) = 6, label 4
    # state 6 with d=0 came from (1, 0, 1) = 5, label 1
    assert released == [(0, 0, 1), (0, 1, 14), (1, 0, 23)]
