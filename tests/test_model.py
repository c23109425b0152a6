# Tests of the reference model: arithmetic, row operation, queues, feeder and the generated runs

import filecmp
import math
import os
import random
import subprocess
import sys
from fractions import Fraction

import numpy
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases as cases  # noqa: E402
import npe_model as model  # noqa: E402


# arithmetic helpers

def round_half_up(value):
    return math.floor(value + Fraction(1, 2))


def test_rhu_against_fractions():
    rng = random.Random(1)
    for _ in range(20000):
        value = rng.randint(-(1 << 40), 1 << 40)
        shift = rng.randint(0, 30)
        assert model.rhu(value, shift) == round_half_up(Fraction(value, 1 << shift))

    # exact halves round up, also below zero
    assert model.rhu(3, 1) == 2
    assert model.rhu(-3, 1) == -1
    assert model.rhu(-1, 1) == 0


def test_div_against_fractions():
    rng = random.Random(2)
    for _ in range(20000):
        numerator = rng.randint(-(1 << 36), 1 << 36)
        denominator = rng.randint(1, 1 << 18)
        assert model.div(numerator, denominator) == round_half_up(Fraction(numerator, denominator))
    assert model.div(5, 2) == 3
    assert model.div(-5, 2) == -2


def test_sqrt_against_exact():
    rng = random.Random(3)
    values = [0, 1, 2, 3, 4, 6, 7, (1 << 34) - 1] + [rng.randint(0, 1 << 34) for _ in range(20000)]
    for value in values:
        root = model.sqrt_rhu(value)
        # round half up of sqrt(value): (root - 1/2)^2 <= value < (root + 1/2)^2
        assert (2 * root - 1) ** 2 <= 4 * value or root == 0
        assert 4 * value < (2 * root + 1) ** 2


def test_beta_table():
    for k, beta in model.BETA.items():
        assert beta == round(math.sqrt(1 - 2.0 ** -k) * (1 << 17))


# row operation

def float_row(row, x, k):
    beta = math.sqrt(1 - 2.0 ** -k)
    radius = math.hypot(beta * row[0], x[0])
    c = beta * row[0] / radius
    s = x[0] / radius
    new = [c * beta * entry + s * value for entry, value in zip(row, x)]
    passed = [c * value - s * beta * entry for entry, value in zip(row[1:], x[1:])]
    return new, passed, radius


def test_boundary_zero_input():
    entries, passed, inv, p = model.row_op([0, 100, -7], [0, 50, 3], 6)
    assert (inv, p) == (0, 0)
    assert entries[0] == 0
    assert entries[1] == model.rhu(model.COEF_ONE * model.rhu(100 * model.BETA[6], 17), 13)


def test_row_op_against_float_givens():
    # tolerance: 2 LSB plus 2^-12 of (|beta R| + |x|), one LSB of c and s; reciprocal within 2^-13
    rng = random.Random(4)
    for _ in range(20000):
        k = rng.randint(model.K_MIN, model.K_MAX)
        width = rng.randint(1, model.NCOL)
        scale = 1 << rng.randint(0, 22)
        row = [rng.randint(0, scale)] + [rng.randint(-scale, scale) for _ in range(width - 1)]
        x = [rng.randint(-scale, scale) for _ in range(width)]
        if row[0] == 0 and x[0] == 0:
            continue
        entries, passed, inv, p = model.row_op(row, x, k)
        reference, reference_passed, radius = float_row(row, x, k)
        beta = math.sqrt(1 - 2.0 ** -k)
        for j in range(width):
            bound = 2 + 2.0 ** -12 * (abs(beta * row[j]) + abs(x[j]))
            assert abs(entries[j] - reference[j]) <= bound
            if j > 0:
                assert abs(passed[j - 1] - reference_passed[j - 1]) <= bound
        assert entries[0] >= 0
        assert abs(inv * 2.0 ** -(15 + p) * radius - 1) <= 2.0 ** -13


def test_back_substitute_against_float():
    rng = random.Random(5)
    for _ in range(5000):
        rows = []
        for i in range(model.ORDER):
            diagonal = rng.randint(1 << 15, 1 << 22)
            rows.append([diagonal] + [rng.randint(-diagonal, diagonal) for _ in range(model.NCOL - 1 - i)])
        invs = []
        ps = []
        for i in range(model.ORDER):
            p = rows[i][0].bit_length() - 1
            invs.append(model.div(1 << 30, rows[i][0] >> (p - 15)))
            ps.append(p)
        taps = model.back_substitute(rows, invs, ps)
        matrix = numpy.zeros((model.ORDER, model.ORDER))
        right = numpy.zeros(model.ORDER)
        for i in range(model.ORDER):
            for j in range(i, model.ORDER):
                matrix[i, j] = rows[i][j - i]
            right[i] = rows[i][model.ORDER - i]
        reference = numpy.linalg.solve(matrix, right)
        if max(abs(reference)) >= 1.9:
            continue
        for tap, value in zip(taps, reference):
            assert abs(tap / 1024 - value) <= 4 / 1024 * (1 + abs(value))


def test_factor_word_round_trip():
    rng = random.Random(6)
    factor = [[rng.randint(-(1 << 23), (1 << 23) - 1) for _ in range(model.NCOL - i)] for i in range(model.NCOL)]
    word = model.factor_word(factor)
    assert word < 1 << (24 * model.NENT)
    assert model.factor_from_word(word) == factor
    assert model.factor_word(model.initial_factor(64)) == 64 | (64 << (24 * model.NCOL)) | (64 << (24 * (model.NENT - 1)))


# forgetting exponents

def ar_noise(rng, count, peak=2047):
    values = [0.0, 0.0]
    for _ in range(count + 50):
        values.append(0.5 * values[-1] - 0.3 * values[-2] + rng.gauss(0.0, 1.0))
    values = values[52:]
    scale = peak / max(abs(v) for v in values)
    return [model.sat12(int(round(v * scale))) for v in values]


def float_update(factor, x, k):
    beta = math.sqrt(1 - 2.0 ** -k)
    factor = [row[:] for row in factor]
    for i in range(model.NCOL):
        new, passed, _ = float_row(factor[i], x, k)
        factor[i] = new
        x = passed
    taps = [0.0] * model.ORDER
    for i in range(model.ORDER - 1, -1, -1):
        numerator = factor[i][model.ORDER - i] - sum(factor[i][j - i] * taps[j] for j in range(i + 1, model.ORDER))
        taps[i] = numerator / factor[i][0]
    del beta
    return factor, taps


@pytest.mark.parametrize("k, seeds", [(2, range(12)), (10, range(3))])
def test_forgetting_against_float_rls(k, seeds):
    # over the second half of 2^(k+2) updates every tap is within 6 LSB of floating-point RLS
    tolerance = 6 / 1024
    for seed in seeds:
        rng = random.Random(100 + seed)
        count = 1 << (k + 2)
        noise = ar_noise(rng, count + 2)
        factor = model.initial_factor(64)
        reference = [[1.0] + [0.0] * (model.NCOL - 1 - i) for i in range(model.NCOL)]
        worst = 0.0
        for n in range(2, count + 2):
            vector = (noise[n - 1], noise[n - 2], noise[n])
            events = {}
            factor, taps = model.update(factor, vector, k, events)
            reference, expected = float_update(reference, list(vector), k)
            assert events.get("sat24", 0) == 0

            # the first few solutions can leave the tap range in floating point too
            if events.get("sat12_tap", 0):
                assert max(abs(w) for w in expected) > 1.99
            if n >= count // 2:
                worst = max(worst, max(abs(t / 1024 - w) for t, w in zip(taps, expected)))
        assert worst <= tolerance


@pytest.mark.parametrize("k", [2, 10])
def test_full_scale_noise_does_not_saturate(k):
    rng = random.Random(7)
    factor = model.initial_factor(64)
    events = {}
    for _ in range(1 << (k + 2)):
        vector = [rng.choice((-2048, 2047)) for _ in range(model.NCOL)]
        factor, _ = model.update(factor, vector, k, events)
    assert events.get("sat24", 0) == 0


# queues

def stream_run(bits, lag=16, offset=0, length=None, config=None):
    pairs = len(bits) // 2
    length = length or cases.FIRST_STREAM_CYCLE + offset + pairs + lag + 4
    schedule = cases.Schedule("test", config or cases.configuration(target=cases.TARGET), length)
    schedule.reset(0)
    samples = cases.sample_cycles(cases.FIRST_STREAM_CYCLE + offset, pairs)
    decisions = cases.decision_cycles(samples, lag)
    cases.send_stream(schedule, cases.channel_for(9), 0, bits, samples, decisions)
    top = model.run(schedule.words(), schedule.config, schedule.ring)
    return top, decisions


def window_rate(top, first, last):
    issued = sum(1 for update in top.updates if first <= update.cycle < last)
    return issued / (last - first)


@pytest.mark.parametrize("reverse", [False, True])
def test_de_bruijn_queue(reverse):
    sequence = cases.de_bruijn()
    if reverse:
        sequence = sequence[::-1]
    for rotation in range(0, 32, 4):
        for offset in range(4):
            bits = cases.repeat(sequence[rotation:] + sequence[:rotation], 2 * 900)
            top, decisions = stream_run(bits, offset=offset)
            first = decisions[0] + 64
            last = first + 800
            assert top.vec_dropped == 0
            assert window_rate(top, first, last) == 2.0
            assert max(tile.peak for tile in top.tiles) <= model.QUEUE_DEPTH


def test_random_bits_rate():
    rng = random.Random(11)
    bits = cases.random_bits(rng, 2 * 4000)
    top, decisions = stream_run(bits)
    rate = window_rate(top, decisions[0] + 64, decisions[-1])
    print(f"random bits: {rate:.3f} updates per cycle, {top.vec_dropped} vectors dropped")
    assert 1.30 <= rate <= 1.45


def test_two_drops_in_one_cycle():
    top, _ = stream_run([0] * 2 * 60)
    assert 2 in top.drops_by_cycle.values()
    assert top.vec_dropped == sum(top.drops_by_cycle.values())
    assert all(vector.tile == 0 for vector in top.vectors)


def test_bypass_interval():
    # pattern 0 alone issues every 16 cycles, the interlock minimum
    top, _ = stream_run([0] * 2 * 80)
    cycles = [update.cycle for update in top.updates]
    assert set(b - a for a, b in zip(cycles, cycles[1:])) == {model.INTERLOCK_CYCLES}


# feeder

def expected_vectors(words, target):
    """Vectors computed straight from the stim, for one stream with no drops."""
    samples = []
    bits = []
    for word in words:
        inputs = model.Inputs(word)
        if inputs.reset:
            continue
        if inputs.smp_valid and (samples or inputs.smp_first):
            samples += list(inputs.samples())
        if inputs.dec_valid:
            bits += [inputs.dec_bits & 1, inputs.dec_bits >> 1]
    errors = []
    vectors = []
    for n, bit in enumerate(bits):
        symbols = [model.symbol(bits[n - i]) if n - i >= 0 else -1 for i in range(3)]
        errors.append(model.noise(samples[n], symbols, target))
        if n >= 4:
            pattern = sum(bits[n - age] << age for age in range(5))
            vectors.append((pattern, (errors[n - 1], errors[n - 2], errors[n])))
    return vectors


def lag_run(lag, gaps=True, bursts=()):
    rng = random.Random(lag)
    schedule = cases.Schedule("lag", cases.configuration(target=cases.TARGET), 10)
    schedule.reset(0)
    samples = cases.sample_cycles(cases.FIRST_STREAM_CYCLE, 151, rng if gaps else None, 0.25)
    decisions = cases.decision_cycles(samples, lag, rng if gaps else None, 0.15)
    for burst in bursts:
        start = max(samples[-1] + 485, decisions[-1] + 1 - lag)
        more = cases.sample_cycles(start, burst)
        samples += more
        decisions += cases.decision_cycles(more, lag, not_before=decisions[-1] + 1)
    bits = cases.random_bits(rng, 2 * len(samples))
    cases.send_stream(schedule, cases.channel_for(lag), 0, bits, samples, decisions)
    top = model.run(schedule.words(), schedule.config, schedule.ring)
    return schedule, top, decisions


@pytest.mark.parametrize("lag", [1, 2, 3, 4, 5, 6, 477, 480])
def test_feeder_lags(lag):
    schedule, top, decisions = lag_run(lag)
    expected = expected_vectors(schedule.words(), cases.TARGET)
    assert [(v.pattern, v.noise) for v in top.vectors] == expected
    assert top.dec_dropped == 0 and top.smp_dropped == 0
    # every vector forms in its decision's cycle
    assert set(v.cycle for v in top.vectors) <= set(decisions)


@pytest.mark.parametrize("lag", [1, 2, 480])
def test_feeder_odd_burst_long_gap(lag):
    schedule, top, _ = lag_run(lag, gaps=False, bursts=(5, 3, 1))
    expected = expected_vectors(schedule.words(), cases.TARGET)
    assert [(v.pattern, v.noise) for v in top.vectors] == expected


def small_run(build, length=1400):
    schedule = cases.Schedule("small", cases.configuration(target=cases.TARGET), length)
    schedule.reset(0)
    build(schedule)
    return model.run(schedule.words(), schedule.config, schedule.ring)


def put_stream(schedule, stream, start, pairs, lag, decided=None, marked=True, seed=0):
    rng = random.Random(seed)
    samples = cases.sample_cycles(start, pairs)
    decided = pairs if decided is None else decided
    decisions = cases.decision_cycles(samples[:decided], lag) + [None] * (pairs - decided)
    cases.send_stream(schedule, cases.channel_for(seed), stream, cases.random_bits(rng, 2 * pairs),
                      samples, decisions, dec_marked=marked)
    return samples, [d for d in decisions if d is not None]


def test_marked_decision_without_entry():
    def build(schedule):
        start = cases.FIRST_STREAM_CYCLE
        samples = cases.sample_cycles(start, 40)
        decisions = cases.decision_cycles(samples, 20)
        decisions = decisions[:10] + [d + 1 for d in decisions[10:]]
        cases.send_stream(schedule, cases.channel_for(1), 2, [1, 0] * 40, samples, decisions)
        schedule.put(decisions[10] - 1, dec_valid=1, dec_first=1, dec_stream=5, dec_bits=(0, 0))

    top = small_run(build)
    # the bad marked decision and the 30 unmarked ones after it are dropped
    assert top.dec_dropped == 31
    assert [entry[2] for entry in top.log if entry[1] == "dec_dropped"][:2] == ["marked", "unaligned"]


def test_jump_skips_abandoned_pairs():
    def build(schedule):
        start = cases.FIRST_STREAM_CYCLE
        first, first_decisions = put_stream(schedule, 1, start, 30, 10, decided=12, seed=1)
        put_stream(schedule, 2, first[-1] + 1, 30, 10, seed=2)

    top = small_run(build)
    jumps = [entry[2] for entry in top.log if entry[1] == "jump"]
    assert jumps == [0, 18]
    assert top.dec_dropped == 0
    assert len(top.vectors) == 2 * 12 - 4 + 2 * 30 - 4


def test_read_passing_marked_pair_retires_entry():
    def build(schedule):
        start = cases.FIRST_STREAM_CYCLE
        first, decisions = put_stream(schedule, 1, start, 20, 10, seed=1)
        second, more = put_stream(schedule, 2, first[-1] + 1, 20, 10, marked=False, seed=2)
        schedule.put(more[-1] + 1, dec_valid=1, dec_first=1, dec_stream=2, dec_bits=(1, 1))

    top = small_run(build)
    assert top.feeder.table == [None] * model.STREAMS
    assert top.dec_dropped == 1
    # the unmarked read of the marked pair still restarts the history
    assert len(top.vectors) == 2 * (2 * 20 - 4)


def test_decision_with_nothing_parked():
    def build(schedule):
        start = cases.FIRST_STREAM_CYCLE
        _, decisions = put_stream(schedule, 1, start, 20, 3, seed=1)
        schedule.put(decisions[-1] + 1, dec_valid=1, dec_stream=1, dec_bits=(0, 1))
        schedule.put(decisions[-1] + 2, dec_valid=1, dec_stream=1, dec_bits=(0, 1))

    top = small_run(build)
    assert top.dec_dropped == 2
    assert not top.feeder.aligned


def test_lag_zero_marked_decision_is_dropped():
    def build(schedule):
        start = cases.FIRST_STREAM_CYCLE
        samples = cases.sample_cycles(start, 10)
        cases.send_stream(schedule, cases.channel_for(1), 3, [0, 1] * 10, samples, samples)

    top = small_run(build)
    assert top.dec_dropped == 10
    assert top.vectors == []


def test_old_marked_decision_after_reset():
    def build(schedule):
        start = cases.FIRST_STREAM_CYCLE
        old, old_decisions = put_stream(schedule, 4, start, 100, 480, seed=1)
        reset = start + 110
        schedule.reset(reset)
        new_start = reset + cases.RESET_CYCLES + cases.CONFIGURE_CYCLES
        put_stream(schedule, 5, new_start, 40, 200, seed=2)
        assert old_decisions[0] > new_start

    top = small_run(build, length=2000)
    assert top.dec_dropped == 100
    assert top.log[0][2] == "marked"
    assert len(top.vectors) == 2 * 40 - 4


def test_feeder_overflow():
    def build(schedule):
        start = cases.FIRST_STREAM_CYCLE
        abandoned, _ = put_stream(schedule, 6, start, 1000, 10, decided=0, seed=1)
        put_stream(schedule, 7, abandoned[-1] + 1, 40, 300, seed=2)

    # stream 7's last 16 pairs each discard the oldest of stream 6, and its marked decision jumps
    # over the other 984, so every decision of stream 7 finds its own pair
    top = small_run(build, length=2000)
    assert top.smp_dropped == 16
    assert [entry[2] for entry in top.log if entry[1] == "smp_dropped"] == list(range(16))
    assert top.dec_dropped == 0
    assert [entry[2] for entry in top.log if entry[1] == "jump"] == [984]


def test_full_parking_realigns_new_streams():
    schedule = cases.run_parking_full()
    top = cases.simulate(schedule)
    base = cases.FIRST_STREAM_CYCLE

    # stream 5's marked decision jumps over the full parking and reaches the first head mark; the
    # second head mark and stream 6's entry leave as the oldest pairs of a full parking
    jumps = [entry[0] for entry in top.log if entry[1] == "jump"]
    assert jumps == [base + 20, base + 1500, base + 3100]
    assert [entry[0] for entry in top.switch_log] == [base + 1500, base + 2874]
    assert top.head == 9 and top.switch_start is None and not top.busy
    assert [entry[:2] for entry in top.log if entry[1] == "dec_dropped"] == [(base + 2950, "dec_dropped")]

    # Every pair from the parking's filling to each jump discards one, but none in the cycle of a
    # jump, whose decision frees a place first.
    discards = [entry[0] for entry in top.log if entry[1] == "smp_dropped"]
    assert discards == list(range(base + 1304, base + 1500)) + list(range(base + 2824, base + 3100))
    assert top.smp_dropped == len(discards)

    # both new streams train and send taps
    assert any(base + 1708 <= vector.cycle < base + 1900 for vector in top.vectors)
    assert any(vector.cycle >= base + 3100 for vector in top.vectors)
    assert any(update.vector_cycle >= base + 3100 for update in top.updates)


def test_reset_with_updates_in_flight():
    schedule = cases.run_rst_edges()
    top = cases.simulate(schedule)
    (first, lost, due, _), (_, _, _, quiet) = top.reset_log

    # the first reset meets both lanes with an update due in q + 2 and more behind them, and the
    # second finds nothing in flight
    assert lost > 0 and due == 2
    assert quiet
    edge = [update for update in top.updates if getattr(update, "edge", False)]
    assert sorted(update.pattern >> 4 for update in edge) == [0, 1]
    for update in edge:
        assert update.cycle + cases.TAP_LEAVE_CYCLES + (update.pattern >> 2) % 4 == first + 2


# head switch and configuration

def test_head_switch_saves_and_loads():
    schedule = cases.run_head()
    top = model.run(schedule.words(), schedule.config, schedule.ring)
    assert [entry[1:] for entry in top.switch_log] == [[0, 5], [5, 5], [5, 9], [9, 5], [5, 0]]
    assert top.head == 0
    # head 9 was loaded fresh with the configured delta; head 0 came back from its saved copy
    assert top.saved[(9, 0)] != model.initial_factor(schedule.config[2])
    drops = [entry for entry in top.log if entry[1] == "switch_drop"]
    for start, _, _ in top.switch_log:
        assert any(start <= entry[0] < start + model.SWITCH_CYCLES for entry in drops)
    for vector in top.vectors:
        for start, _, _ in top.switch_log:
            assert not (start <= vector.cycle < start + model.SWITCH_CYCLES)


def test_reset_forgets_saved_heads():
    schedule = cases.run_rst_main()
    top = model.Top(schedule.config, schedule.ring)
    words = schedule.words()
    reset_two = schedule.switches[1] + model.DRAIN_CYCLES + 8
    for word in words[:reset_two]:
        top.step(model.Inputs(word))
    # the cut switch has saved head 3 and made head 5 current
    assert top.head == 5 and (3, 0) in top.saved
    assert top.saved[(3, 0)] != model.initial_factor(schedule.config[2])
    for word in words[reset_two:schedule.switches[2] + model.DRAIN_CYCLES + 1]:
        top.step(model.Inputs(word))
    # after the reset head 3 comes back as the initial factor
    assert top.head == 3
    assert all(tile.factors[local] == model.initial_factor(schedule.config[2])
               for tile in top.tiles for local in range(4))


def test_ring_write_waits_for_switch():
    schedule = cases.run_ring()
    top = model.run(schedule.words(), schedule.config, schedule.ring)
    switch = top.switch_log[0][0] + model.DRAIN_CYCLES
    before = {update.k for update in top.updates if update.cycle < switch}
    after = {update.k for update in top.updates if update.cycle > switch}
    assert before == {6} and after == {3}


# generated runs

def test_cases_up_to_date(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--quiet", "--out", str(tmp_path)],
                   check=True)
    folder = os.path.join(ROOT, "tests", "cases")
    names = sorted(os.listdir(tmp_path))
    assert names == sorted(name for name in os.listdir(folder) if not name.startswith(".") and name != "tile")
    _, mismatch, errors = filecmp.cmpfiles(folder, tmp_path, names, shallow=False)
    assert mismatch == [] and errors == []


def test_tile_cases_up_to_date(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_tile_cases.py"), "--quiet", "--out", str(tmp_path)],
                   check=True)
    folder = os.path.join(ROOT, "tests", "cases", "tile")
    names = sorted(os.listdir(tmp_path))
    assert names == sorted(name for name in os.listdir(folder) if not name.startswith("."))
    _, mismatch, errors = filecmp.cmpfiles(folder, tmp_path, names, shallow=False)
    assert mismatch == [] and errors == []
