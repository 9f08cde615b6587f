"""Finger path checked against the specification's own formulas and examples."""

import math
import sys
from dataclasses import dataclass
from pathlib import Path
from types import SimpleNamespace

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from stps import chain, channel, finger, params  # noqa: E402
from stps.code import frame_code  # noqa: E402


# integer arithmetic as the specification writes it

def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def times(a, b):
    return np.stack([a[..., 0] * b[..., 0] - a[..., 1] * b[..., 1],
                     a[..., 0] * b[..., 1] + a[..., 1] * b[..., 0]], axis=-1)


def conj(a):
    return np.stack([a[..., 0], -a[..., 1]], axis=-1)


def bit_length(value):
    return int(value).bit_length()


@dataclass(frozen=True)
class FingerChain:
    """Finger sample format and the shifts that go with it."""
    name: str
    sample_shift: int       # FILTER_SHIFT less this is the requantizer's shift
    sample_low: int
    sample_high: int
    pilot_shift: int
    lms_floor: int
    symbol_shift: int


# the 7-bit chain of the current text, and the 10-bit chain of the text at 5170bdd
NARROW = FingerChain("7-bit", 2, -63, 63, 13, 13, 10)
WIDE = FingerChain("10-bit", 5, -512, 511, 16, 16, 13)

FILTER_SHIFT = 16
WEIGHT_BITS = 18
PILOT_BITS = 18
SOFT_BITS = 16
REFERENCE = 4096
ROTATE_FLOOR = 12
WEIGHT_LOAD = 64
WEIGHT_LAG = 17
H16 = np.repeat([1, -1], 8)


def finger_samples(y, spec):
    shift = FILTER_SHIFT - spec.sample_shift
    return np.clip(round_shift(np.asarray(y, dtype=np.int64), shift), spec.sample_low, spec.sample_high)


def pilot_output(weights, pilot, spec):
    total = times(conj(weights), pilot).sum(axis=0)
    return np.array([saturate(round_shift(int(v), spec.pilot_shift), PILOT_BITS) for v in total])


def rotate(weights, measured):
    g_re, g_im = int(measured[0]), int(measured[1])
    factor = np.array([g_re + g_im, g_im - g_re])
    shift = max(bit_length(g_re * g_re + g_im * g_im), ROTATE_FLOOR) - ROTATE_FLOOR
    turned = times(weights, factor[None])
    return saturate(round_shift(turned, shift), WEIGHT_BITS)


def lms(weights, pilot, measured, step, spec):
    error = np.array([REFERENCE - int(measured[0]), REFERENCE - int(measured[1])])
    energy = int((pilot * pilot).sum())
    shift = max(bit_length(energy), spec.lms_floor) + step - spec.pilot_shift
    delta = times(pilot, conj(np.broadcast_to(error, pilot.shape)))
    return saturate(weights + round_shift(delta, shift), WEIGHT_BITS)


def combine(total, spec):
    return saturate(round_shift(np.asarray(total, dtype=np.int64), spec.symbol_shift), SOFT_BITS)


# one finger held at one delay, from the text of the Fingers section

def despread(f, origin, antennas, chips, offset, delay, slots):
    """Frame data symbol m, z and pi (slots, antennas, 2) of the given slots."""
    start = 32 * slots + offset % 32
    symbol = ((start - offset) % params.SAMPLES_PER_FRAME) // 32
    index = (start + delay - origin)[:, None] + 2 * np.arange(16)
    window = f[np.asarray(antennas)][:, index]
    code = chips[(16 * symbol)[:, None] + np.arange(16)]
    product = times(conj(code)[None], window)
    pilot = product.sum(axis=2)
    data = (product * H16[None, None, :, None]).sum(axis=2)
    return symbol, data.transpose(1, 0, 2), pilot.transpose(1, 0, 2)


def reference_finger(f, origin, antennas, chips, offset, delay, steering, slots, step, spec):
    """Output y, membership and pilot steps of a finger assigned at slots[0]."""
    symbol, data, pilot = despread(f, origin, antennas, chips, offset, delay, slots)
    count = len(slots)
    weights = WEIGHT_LOAD * np.asarray(steering, dtype=np.int64)
    applied = np.broadcast_to(weights, data.shape).copy()
    active = np.zeros(count, dtype=bool)
    steps = []
    ends = [n for n in range(15, count) if symbol[n] % 16 == 15 and symbol[n] < 3120]
    for n in ends:
        total = pilot[n - 15:n + 1].sum(axis=0)
        measured = pilot_output(weights, total, spec)
        weights = lms(weights, total, measured, step, spec) if steps else rotate(weights, measured)
        if not steps:
            active[n + WEIGHT_LAG:] = True
        applied[n + WEIGHT_LAG:] = weights
        steps.append((int(slots[n]), measured, weights))
    output = np.where(active[:, None], times(conj(applied), data).sum(axis=1), 0)
    return SimpleNamespace(output=output, active=active, weights=applied, pilots=steps,
                           data=data, pilot=pilot)


# worked examples of the Fingers section

def test_slot_example():
    offset, slot = 40_017, 7_500
    start = 32 * slot + offset % 32
    assert start == 240_017 and start >> 5 == slot
    assert ((start - offset) % params.SAMPLES_PER_FRAME) // 32 == 0

    # the model's first pilot after an assignment in slot 7,499 starts at m = 0 in slot 7,500
    samples = np.zeros((8, 12_000, 2), dtype=np.int64)
    origin = 236_000
    record = SimpleNamespace(user=0, slot=0, action=finger.ACTION_ASSIGNED, delay=0, beam=0,
                             weights=[(100, 0)] * 8, effect_time=start - 32)
    result = finger.run_bank(samples, origin, {0: (7, offset)}, [record], "A")
    trace = result.traces[0, 0]
    slots = result.first_slot + np.arange(len(trace.delay))
    assert slots[np.flatnonzero(trace.delay >= 0)[0]] == slot - 1
    assert trace.pilots[0][0] == slot + 15


def test_rotation_example():
    weights, measured = np.array([[1000, 0]]), np.array([0, 4096])
    assert times(np.array([1, -1]), measured).tolist() == [4096, 4096]
    assert max(bit_length(4096 ** 2), ROTATE_FLOOR) == 25
    assert rotate(weights, measured).tolist() == [[500, 500]]
    assert finger.rotate(weights, measured).tolist() == [[500, 500]]


def test_lms_example():
    weights, pilot, measured = np.array([[1000, 0]]), np.array([[375, 500]]), np.array([4000, 4096])
    energy = 375 ** 2 + 500 ** 2
    assert energy == 390_625 and bit_length(energy) == 19
    assert max(bit_length(energy), 13) + 4 - 13 == 10
    assert (REFERENCE - 4000, REFERENCE - 4096) == (96, 0)
    assert lms(weights, pilot, measured, 4, NARROW).tolist() == [[1035, 47]]
    assert finger.lms(weights, pilot, measured, 4).tolist() == [[1035, 47]]


def test_lms_floor_keeps_quiet_pilots_unshifted():
    # energy 100 has 7 bits, so N = 13 + 0 - 13 = 0 and the step is p * conj(e) whole
    weights, pilot, measured = np.array([[0, 0]]), np.array([[10, 0]]), np.array([4000, 4000])
    assert finger.lms(weights, pilot, measured, 0).tolist() == [[960, -960]]
    assert lms(weights, pilot, measured, 0, NARROW).tolist() == [[960, -960]]


def test_loaded_weights_and_pilot_output():
    steering = np.array([[511, -512], [-512, 511]])
    loaded = finger.load_weights(steering, [0, 1])
    assert loaded.tolist() == (64 * steering).tolist()
    assert np.all(np.abs(loaded) <= 1 << 15)
    pilot = np.array([[32_256, -17], [-900, 31_000]])
    assert finger.pilot_output(loaded, pilot).tolist() == pilot_output(loaded, pilot, NARROW).tolist()


def test_rotation_leaves_the_pilot_at_45_degrees():
    rng = np.random.default_rng(21)
    checked = 0
    for _ in range(400):
        weights = rng.integers(-30_000, 30_000, size=(8, 2))
        pilot = rng.integers(-1_500, 1_500, size=(8, 2))
        before = finger.pilot_output(weights, pilot)
        if before[0] ** 2 + before[1] ** 2 < 1 << 14 or np.abs(before).max() >= (1 << 17) - 1:
            continue
        turned = finger.rotate(weights, before)

        # saturated weights are the case of the next test
        if np.abs(turned).max() >= (1 << 17) - 1:
            continue
        after = finger.pilot_output(turned, pilot)
        checked += 1
        assert abs(after[0] - after[1]) <= 0.01 * REFERENCE
        assert REFERENCE // 2 - 0.01 * REFERENCE <= after[0] <= REFERENCE + 0.01 * REFERENCE
    assert checked > 100


def test_rotation_saturates_after_a_weak_first_pilot():
    # the specification's example of a first pilot too weak for the rotation
    weights, pilot = np.array([[WEIGHT_LOAD * 511, 0]]), np.array([[25, 125]])
    measured = finger.pilot_output(weights, pilot)
    assert measured.tolist() == [100, 499]
    turned = finger.rotate(weights, measured)
    assert turned.tolist() == [[131_071, 131_071]]
    after = finger.pilot_output(turned, pilot)
    assert after.tolist() == [2400, 1600]

    for _ in range(40):
        turned = finger.lms(turned, pilot, after, 1)
        after = finger.pilot_output(turned, pilot)
    assert turned.tolist() == [[131_071, 131_071]] and after.tolist() == [2400, 1600]

    stronger = 8 * pilot
    after = finger.pilot_output(turned, stronger)
    for _ in range(40):
        turned = finger.lms(turned, stronger, after, 1)
        after = finger.pilot_output(turned, stronger)
    assert after.tolist() == [REFERENCE, REFERENCE]


def test_lms_moves_the_pilot_by_half_to_all_of_the_step():
    rng = np.random.default_rng(22)
    checked = 0
    for _ in range(200):
        weights = rng.integers(-30_000, 30_000, size=(8, 2))
        pilot = rng.integers(-1_500, 1_500, size=(8, 2))
        step = int(rng.integers(0, 5))
        before = finger.pilot_output(weights, pilot)
        if np.abs(before).max() >= (1 << 17) - 1:
            continue
        error = REFERENCE - before
        after = finger.pilot_output(finger.lms(weights, pilot, before, step), pilot)
        checked += 1

        # rounding each weight moves G by up to half its pilot sum, less the shift
        slack = 2 + np.abs(pilot).sum() / 2 / (1 << 13)
        moved = after - before
        low, high = np.minimum(error / 2, error) / (1 << step), np.maximum(error / 2, error) / (1 << step)
        assert np.all(moved >= low - slack) and np.all(moved <= high + slack)
    assert checked > 100


# widths of the Widths table, at the extremes and on random samples

SAMPLE_LIMIT = 63
WEIGHT_LIMIT = 1 << 17
ANTENNAS = 8
USER_FINGERS = 6
STATED_BITS = {"chip product": 8, "despread": 12, "pilot sum": 16, "energy": 34,
               "pilot total": 37, "finger output": 33, "user sum": 36}


def fits(values, bits):
    values = np.asarray(values)
    return bool(np.all(values >= -(1 << (bits - 1))) and np.all(values < 1 << (bits - 1)))


def fits_unsigned(values, bits):
    values = np.asarray(values)
    return bool(np.all(values >= 0) and np.all(values < 1 << bits))


CODE_CHIPS = np.array([[1, 1], [1, -1], [-1, 1], [-1, -1]])
FULL_SCALE = 1 << 40
FILTER_SWEEP = np.concatenate([np.arange(-70 << 14, 70 << 14, 997), [-FULL_SCALE, FULL_SCALE]])


def model_sample_values():
    """Every value that the model's requantizer gives over a sweep of the filter output."""
    return np.unique(chain.finger_samples(FILTER_SWEEP))


def model_weight_rails():
    return finger.sat(np.array([-FULL_SCALE, FULL_SCALE]), finger.WEIGHT_BITS)


def test_finger_samples_never_reach_minus_64():
    assert np.array_equal(chain.finger_samples(FILTER_SWEEP), finger_samples(FILTER_SWEEP, NARROW))
    assert model_sample_values().tolist() == list(range(-SAMPLE_LIMIT, SAMPLE_LIMIT + 1))


def test_chip_product_width():
    values = model_sample_values()
    samples = np.stack(np.meshgrid(values, values), axis=-1).reshape(-1, 2)
    products = np.concatenate([finger.conj_mul(np.broadcast_to(c, samples.shape), samples)
                               for c in CODE_CHIPS])
    assert np.abs(products).max() == 126
    assert fits(products, STATED_BITS["chip product"])


def worst_window(chips, data):
    """Full-scale samples through the model's requantizer, signed so every chip adds 126 to z or pi."""
    signs = np.tile(H16, len(chips) // 16) if data else np.ones(len(chips), dtype=np.int64)
    return chain.finger_samples(FULL_SCALE * signs[:, None] * chips)


def extreme_values():
    """Largest magnitudes of the Widths table, from the formulas of the Fingers section."""
    chips = frame_code(1).astype(np.int64)[:256]
    data = times(conj(chips[:16]), worst_window(chips[:16], True))
    z = (data * H16[:, None]).sum(axis=0)
    pi = times(conj(chips[:16]), worst_window(chips[:16], False)).sum(axis=0)
    pilot_sum = times(conj(chips), worst_window(chips, False)).sum(axis=0)

    # every antenna at its worst, negated so that the weights' negative rail adds it
    pilots = np.broadcast_to(-pilot_sum, (ANTENNAS, 2))
    despreads = np.broadcast_to(-z, (ANTENNAS, 2))
    weights = np.full((ANTENNAS, 2), model_weight_rails()[0])
    energy = int((pilots * pilots).sum())
    pilot_total = times(conj(weights), pilots).sum(axis=0)
    output = times(conj(weights), despreads).sum(axis=0)
    return dict(despread=np.concatenate([z, pi]), pilot_sum=pilot_sum, energy=energy,
                pilot_total=pilot_total, output=output, user_sum=USER_FINGERS * output)


def test_despread_and_pilot_sum_at_the_extremes():
    extreme = extreme_values()
    assert np.abs(extreme["despread"]).max() == 2_016
    assert np.abs(extreme["pilot_sum"]).max() == 32_256
    assert fits(extreme["despread"], STATED_BITS["despread"])
    assert fits(extreme["pilot_sum"], STATED_BITS["pilot sum"])


def test_energy_and_pilot_total_at_the_extremes():
    extreme = extreme_values()
    assert extreme["energy"] == ANTENNAS * 32_256 ** 2
    assert fits_unsigned(extreme["energy"], STATED_BITS["energy"])
    assert np.abs(extreme["pilot_total"]).max() == ANTENNAS * WEIGHT_LIMIT * 32_256
    assert fits(extreme["pilot_total"], STATED_BITS["pilot total"])


def test_finger_output_and_user_sum_at_the_extremes():
    extreme = extreme_values()
    assert np.abs(extreme["output"]).max() == ANTENNAS * WEIGHT_LIMIT * 2_016
    assert fits(extreme["output"], STATED_BITS["finger output"])
    assert fits(extreme["user_sum"], STATED_BITS["user sum"])


def test_pilot_output_soft_symbol_and_weights_stay_in_their_formats():
    extreme = extreme_values()
    pilots = np.broadcast_to(-extreme["pilot_sum"], (ANTENNAS, 2))
    for limit in (-WEIGHT_LIMIT, WEIGHT_LIMIT - 1):
        weights = np.full((ANTENNAS, 2), limit)
        measured = finger.pilot_output(weights, pilots)
        assert fits(measured, PILOT_BITS)
        assert fits(finger.lms(weights, pilots, measured, 0), WEIGHT_BITS)
        assert fits(finger.rotate(weights, measured), WEIGHT_BITS)
    assert fits(finger.combine(extreme["user_sum"]), SOFT_BITS)
    assert finger.combine(extreme["user_sum"]).tolist() == [(1 << 15) - 1, -(1 << 15)]


def test_widths_hold_on_random_samples():
    rng = np.random.default_rng(31)
    origin, count, offset = 200_000, 60_000, 40_017

    # quiet samples first drive the weights to the rails, then full-scale ones meet them
    quiet = rng.integers(-1, 2, size=(ANTENNAS, count // 2, 2))
    loud = SAMPLE_LIMIT * (1 - 2 * rng.integers(0, 2, size=(ANTENNAS, count - count // 2, 2)))
    loud[rng.random(loud.shape) < 0.2] = 0
    samples = np.concatenate([quiet, loud], axis=1)
    steering = [rng.integers(-512, 512, size=(ANTENNAS, 2)) for _ in range(params.FINGERS_PER_USER)]
    records = [SimpleNamespace(user=0, slot=k, action=finger.ACTION_ASSIGNED, delay=40 + 37 * k, beam=0,
                               weights=[tuple(w) for w in steering[k]], effect_time=origin)
               for k in range(params.FINGERS_PER_USER)]
    result = finger.run_bank(samples, origin, {0: (3, offset)}, records, "A", step=0)
    traces = [result.traces[0, k] for k in range(params.FINGERS_PER_USER)]
    slots = result.first_slot + np.arange(result.soft.shape[1])
    chips = frame_code(3).astype(np.int64)

    for k, trace in enumerate(traces):
        _, data, pilot = despread(samples, origin, range(ANTENNAS), chips, offset, records[k].delay, slots)
        assert fits(np.concatenate([data, pilot]), STATED_BITS["despread"])
        assert fits(trace.output, STATED_BITS["finger output"])
        assert fits(trace.weights, WEIGHT_BITS)
        assert fits([p[1] for p in trace.pilots], PILOT_BITS)
    assert fits(sum(trace.output for trace in traces), STATED_BITS["user sum"])
    assert fits(result.soft, SOFT_BITS)

    # the weights reached the rails, so the bounds were tried at the 18-bit limits
    assert max(np.abs(trace.weights).max() for trace in traces) >= WEIGHT_LIMIT - 1


# a generated user with four paths, followed by four fingers

VARIANT = "A"
CHANNEL_SEED = 11
USER_SEED = 5
ORIGIN = 300_000
SAMPLE_COUNT = 200_000
STEP = params.LMS_STEP_DEFAULT


def nearest_beam(angle, beams):
    directions = -1 + (2 * np.arange(beams) + 1) / beams
    return int(np.argmin(np.abs(directions - math.sin(math.radians(angle)))))


def finger_records(user, effect_time):
    """Each path's finger at its grid delay with the nearest default beam's weights."""
    table = channel.steering_table(VARIANT)[0]
    records = []
    for k, path in enumerate(user.paths):
        beam = nearest_beam(path.angle, len(table))
        records.append(SimpleNamespace(user=user.user, slot=k, action=finger.ACTION_ASSIGNED,
                                       delay=int(round(path.peak)), beam=beam,
                                       weights=[tuple(int(c) for c in w) for w in table[beam]],
                                       effect_time=effect_time))
    return records


@pytest.fixture(scope="module")
def generated():
    rng = np.random.default_rng(USER_SEED)
    user = channel.random_user(rng, VARIANT, 3, dict(paths=[4, 4]))
    link = channel.Channel(VARIANT, [user], -20.0, 200.0, seed=CHANNEL_SEED)
    filtered = chain.chip_filter(link.samples(ORIGIN, SAMPLE_COUNT))
    records = finger_records(user, ORIGIN)
    narrow = chain.finger_samples(filtered)
    result = finger.run_bank(narrow, ORIGIN, {user.user: (user.code, user.offset)}, records, VARIANT, STEP)
    slots = result.first_slot + np.arange(result.soft.shape[1])
    chips = frame_code(user.code).astype(np.int64)

    def follow(spec, samples):
        return [reference_finger(samples, ORIGIN, range(ANTENNAS), chips, user.offset, r.delay,
                                 r.weights, slots, STEP, spec) for r in records]

    return SimpleNamespace(user=user, records=records, filtered=filtered, narrow=narrow, result=result,
                           reference=follow(NARROW, narrow), wide=follow(WIDE, finger_samples(filtered, WIDE)))


def test_model_follows_the_text_bit_for_bit(generated):
    result, user = generated.result, generated.user
    assert np.array_equal(generated.narrow, finger_samples(generated.filtered, NARROW))
    total = 0
    for k, reference in enumerate(generated.reference):
        trace = result.traces[user.user, k]
        assert np.array_equal(trace.active, reference.active)
        assert np.array_equal(trace.weights, reference.weights)
        assert np.array_equal(trace.output, reference.output)
        assert len(trace.pilots) == len(reference.pilots) > 300
        for mine, theirs in zip(reference.pilots, trace.pilots):
            assert mine[0] == theirs[0] and np.array_equal(mine[1], theirs[1])
        total = total + reference.output
    assert np.array_equal(combine(total, NARROW), result.soft[user.user])


# scale of the 7-bit chain against the 10-bit chain of the former text

# The two chains differ only by the rounding of the coarser samples, 1/12 LSB^2
# against about 88 LSB^2 of noise, and the seeds are shared, so their scales
# agree to a few tenths of a percent. A shift off by one is a factor of two.
SCALE_TOLERANCE = 0.02


def ratio(narrow, wide):
    return np.abs(np.asarray(narrow, dtype=float)).mean() / np.abs(np.asarray(wide, dtype=float)).mean()


def test_pilot_output_keeps_its_scale(generated):
    narrow, wide = [], []
    for record, mine, former in zip(generated.records, generated.reference, generated.wide):
        loaded = WEIGHT_LOAD * np.asarray(record.weights, dtype=np.int64)
        for n in range(15, len(mine.pilot), 16):
            narrow.append(finger.pilot_output(loaded, mine.pilot[n - 15:n + 1].sum(axis=0)))
            wide.append(pilot_output(loaded, former.pilot[n - 15:n + 1].sum(axis=0), WIDE))
    assert len(narrow) > 1_000
    assert abs(ratio(narrow, wide) - 1) <= SCALE_TOLERANCE


def test_weights_keep_their_scale(generated):
    user = generated.user
    for k, former in enumerate(generated.wide):
        trace = generated.result.traces[user.user, k]
        late = len(trace.pilots) // 2
        narrow = [p[2] for p in trace.pilots[late:]]
        wide = [p[2] for p in former.pilots[late:]]
        assert abs(ratio(narrow, wide) - 1) <= SCALE_TOLERANCE
        assert abs(ratio([p[1] for p in trace.pilots[late:]], [p[1] for p in former.pilots[late:]]) - 1) \
            <= SCALE_TOLERANCE


def test_soft_symbols_keep_their_scale(generated):
    user = generated.user
    total = sum(former.output for former in generated.wide)
    wide = combine(total, WIDE)
    narrow = generated.result.soft[user.user]
    joined = np.flatnonzero(np.all([former.active for former in generated.wide], axis=0))
    assert len(joined) > 5_000
    assert abs(ratio(narrow[joined], wide[joined]) - 1) <= SCALE_TOLERANCE
