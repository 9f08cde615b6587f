import sys
from pathlib import Path
from types import SimpleNamespace

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from stps import finger, params  # noqa: E402

CODE = 12
OFFSET = 40_017
DELAY = 120
H16 = np.repeat([1, -1], 8)
LAG = 17
GAINS = np.array([8 + 2j, 7 - 4j, 5 + 6j, -1 + 8j, -6 + 5j, -8 - 1j, -4 - 6j, 2 - 8j])
STEER_SCALE = 40
STEER = [(int(g.real * STEER_SCALE), int(g.imag * STEER_SCALE)) for g in GAINS]


def stub_chips(code_number):
    rng = np.random.default_rng(code_number)
    return 1 - 2 * rng.integers(0, 2, size=(params.CHIPS_PER_FRAME, 2))


def user_data(frames=4, seed=9):
    rng = np.random.default_rng(seed)
    bits = rng.integers(0, 2, size=(2, frames, finger.DATA_SYMBOLS_PER_FRAME))
    return (1 - 2 * bits[0]) + 1j * (1 - 2 * bits[1])


def received(start, count, paths, data, offset=OFFSET, code=CODE):
    """Noiseless finger samples with rectangular chips, exact in integers."""
    chips = stub_chips(code)
    chips = chips[:, 0] + 1j * chips[:, 1]
    t = start + np.arange(count)
    out = np.zeros((8, count), dtype=complex)
    for delay, gains in paths:
        rel = t - offset - delay
        frame, within = np.divmod(rel, params.SAMPLES_PER_FRAME)
        chip = within // 2
        symbol = data[frame % data.shape[0], chip // 16]
        value = chips[chip] * ((1 + 1j) + symbol * H16[chip % 16]) / 2
        out += np.asarray(gains)[:, None] * value[None, :]
    return np.stack([out.real, out.imag], axis=-1).astype(np.int64)


def record(action, delay, effect_time, user=0, slot=0, weights=STEER):
    return SimpleNamespace(user=user, slot=slot, action=action, delay=delay, beam=0,
                           weights=weights, effect_time=effect_time)


def run(start, count, records, paths=((DELAY, GAINS),), data=None, variant="A", user=0,
        offset=OFFSET, step=4):
    data = user_data() if data is None else data
    samples = received(start, count, paths, data, offset)
    result = finger.run_bank(samples, start, {user: (CODE, offset)}, records, variant, step,
                             chips=stub_chips)
    slots = result.first_slot + np.arange(result.soft.shape[1])
    return result, slots, data


def frame_symbol(slots, offset=OFFSET):
    times = 32 * slots + offset % 32
    return ((times - offset) % params.SAMPLES_PER_FRAME) // 32


def sent_data(slots, data, offset=OFFSET):
    times = 32 * slots + offset % 32
    frame, within = np.divmod(times - offset, params.SAMPLES_PER_FRAME)
    return data[frame % data.shape[0], within // 32]


START = 100_000 + OFFSET + 512 * 10 - 700


# symbol-rate arithmetic by hand

def test_lms_step_by_hand():
    # e = (96, 0), energy 390,625 has 19 bits, shift 19 + 4 - 13 = 10
    # re: (375 * 96 + 512) >> 10 = 35, im: (500 * 96 + 512) >> 10 = 47
    out = finger.lms(np.array([[1000, 0]]), np.array([[375, 500]]), np.array([4000, 4096]), 4)
    assert out.tolist() == [[1035, 47]]


def test_rotation_by_hand():
    # measured at 90 degrees: factor (1 - j) * 4096j = 4096 + 4096j, |G|^2 has 25 bits, shift 13
    out = finger.rotate(np.array([[1000, 0]]), np.array([0, 4096]))
    assert out.tolist() == [[500, 500]]


def test_weights_saturate():
    out = finger.lms(np.array([[131000, 0]]), np.array([[1 << 14, 0]]), np.array([-100000, 0]), 0)
    assert out[0, 0] == (1 << 17) - 1


def test_combine_rounds_half_up_and_saturates():
    total = np.array([512, -512, 511, 1024 * 40000, -1024 * 40000])
    assert finger.combine(total).tolist() == [1, 0, 0, 32767, -32768]


# finger behaviour on a noiseless path

def test_first_pilot_and_join():
    effect = START + 600
    result, slots, _ = run(START, 14_000, [record(finger.ACTION_ASSIGNED, DELAY, effect)])
    trace = result.traces[0, 0]
    assigned = slots[np.flatnonzero(trace.delay >= 0)[0]]
    assert 32 * assigned + OFFSET % 32 >= effect > 32 * (assigned - 1) + OFFSET % 32

    # the first pilot symbol is the first one that starts after the assignment
    first_pilot = trace.pilots[0][0]
    assert frame_symbol(first_pilot) % 16 == 15
    assert first_pilot - 15 >= assigned > first_pilot - 31

    # its pilot output with the loaded weights, (1 + j) 256 sum conj(w) g >> 13
    weights = np.array([complex(*w) * 64 for w in STEER])
    expected = (1 + 1j) * 256 * np.sum(np.conj(weights) * GAINS)
    expected = [int(np.floor((expected.real + 4096) / 8192)),
                int(np.floor((expected.imag + 4096) / 8192))]
    assert trace.pilots[0][1].tolist() == expected

    joined = np.flatnonzero(trace.active)
    assert slots[joined[0]] == first_pilot + LAG
    assert np.all(trace.active[joined[0]:])
    assert np.all(result.soft[0, :joined[0]] == 0)
    assert np.all(result.soft[0, joined[0]:] != 0)


def test_rotation_aligns_the_pilot_phase():
    turned = [(int(round(w.real)), int(round(w.imag)))
              for w in (GAINS * STEER_SCALE * np.exp(1.2j))]
    result, _, _ = run(START, 6_000, [record(finger.ACTION_ASSIGNED, DELAY, START + 600,
                                             weights=turned)])
    first, second, third = (p[1] for p in result.traces[0, 0].pilots[:3])
    assert first[1] < 0
    assert abs(np.angle(complex(*first)) - (np.pi / 4 - 1.2)) < 0.01
    reference = finger.REFERENCE
    assert abs(second[0] - second[1]) <= 0.01 * reference
    assert reference // 2 <= second[0] <= reference

    # the second pilot is an LMS step of 1/32 to 1/16 of the error, not another rotation
    error = reference - second[0]
    assert error // 32 - 2 <= third[0] - second[0] <= error // 16 + 2


def test_lms_converges_and_symbols_carry_the_data():
    result, slots, data = run(START, 40_000, [record(finger.ACTION_ASSIGNED, DELAY, START + 600)])
    trace = result.traces[0, 0]
    last = trace.pilots[-1][1]
    assert np.all(np.abs(last - finger.REFERENCE) <= 0.01 * finger.REFERENCE)

    # after convergence each component is 2^11 times the data bit
    late = slice(-200, None)
    sent = sent_data(slots[late], data)
    soft = result.soft[0, late]
    assert np.all(np.abs(soft[:, 0] - 2048 * sent.real) <= 30)
    assert np.all(np.abs(soft[:, 1] - 2048 * sent.imag) <= 30)


def test_weight_changes_reach_the_data_after_the_lag():
    result, slots, _ = run(START, 12_000, [record(finger.ACTION_ASSIGNED, DELAY, START + 600)])
    trace = result.traces[0, 0]
    checked = [p for p in trace.pilots if p[0] + LAG <= slots[-1]]
    assert len(checked) > 5
    for pilot_slot, _, weights in checked:
        n = int(np.flatnonzero(slots == pilot_slot + LAG)[0])
        assert np.array_equal(trace.weights[n], weights)
        assert not np.array_equal(trace.weights[n - 1], weights)


def test_two_fingers_add_coherently():
    other = np.array([1, 1j, -1, -1j] * 2) * GAINS[::-1]
    paths = ((DELAY, GAINS), (DELAY + 9, other))
    records = [record(finger.ACTION_ASSIGNED, DELAY, START + 600, slot=0),
               record(finger.ACTION_ASSIGNED, DELAY + 9, START + 600, slot=1)]
    result, slots, data = run(START, 40_000, records, paths=paths)
    late = slice(-400, None)
    sent = sent_data(slots[late], data)
    soft = result.soft[0, late]
    # each finger is normalised to the reference, so two give twice one, less
    # the interference between the paths that SF 16 leaves
    for part, bits in ((0, sent.real), (1, sent.imag)):
        assert abs(np.mean(soft[:, part] * bits) - 4096) <= 200
        assert np.all(np.sign(soft[:, part]) == bits)


def test_frame_tail_enters_no_pilot_and_pilots_restart():
    # user frame boundary at 200,000 + OFFSET
    start = 200_000 + OFFSET - 8_000
    result, slots, _ = run(start, 16_000, [record(finger.ACTION_ASSIGNED, DELAY, start + 100)])
    trace = result.traces[0, 0]
    ends = frame_symbol(np.array([p[0] for p in trace.pilots]))
    assert np.all(ends % 16 == 15) and np.all(ends < finger.PILOT_DATA_SYMBOLS)
    assert 3119 in ends and 15 in ends
    after_tail = list(ends).index(3119) + 1
    assert ends[after_tail] == 15

    tail = np.flatnonzero(frame_symbol(slots) >= finger.PILOT_DATA_SYMBOLS)
    assert len(tail) == 5 and np.all(trace.active[tail])
    assert np.all(result.soft[0, tail] != 0)


def test_release_and_reassignment():
    records = [record(finger.ACTION_ASSIGNED, DELAY, START + 600),
               record(finger.ACTION_RELEASED, DELAY, START + 8_000),
               record(finger.ACTION_ASSIGNED, DELAY, START + 12_000)]
    result, slots, _ = run(START, 24_000, records)
    trace = result.traces[0, 0]
    times = 32 * slots + OFFSET % 32
    released = (times >= START + 8_000) & (times < START + 12_000)
    assert np.all(trace.delay[released] == -1) and np.all(result.soft[0, released] == 0)

    again = np.flatnonzero(times >= START + 12_000)[0]
    assert not trace.active[again]
    rejoin = [p[0] for p in trace.pilots if p[0] >= slots[again] + 15][0] + LAG
    assert not trace.active[slots < rejoin][-1] and trace.active[slots == rejoin][0]


def test_kept_record_moves_the_delay_and_stays_in_the_sum():
    records = [record(finger.ACTION_ASSIGNED, DELAY, START + 600),
               record(finger.ACTION_KEPT, DELAY + 1, START + 8_000)]
    result, slots, _ = run(START, 14_000, records)
    trace = result.traces[0, 0]
    times = 32 * slots + OFFSET % 32
    assert set(trace.delay[times >= START + 8_000]) == {DELAY + 1}
    joined = np.flatnonzero(trace.active)[0]
    assert np.all(trace.active[joined:])


def test_variant_b_fingers_use_their_sector():
    gains = GAINS.copy()
    gains[:4] = 0
    records = [record(finger.ACTION_ASSIGNED, DELAY, START + 600, user=40),
               record(finger.ACTION_ASSIGNED, DELAY, START + 600, user=2)]
    data = user_data()
    samples = received(START, 12_000, ((DELAY, gains),), data)
    users = {40: (CODE, OFFSET), 2: (CODE, OFFSET)}
    result = finger.run_bank(samples, START, users, records, "B", chips=stub_chips)
    assert result.soft.shape[0] == 64
    assert np.any(result.soft[40] != 0)
    assert np.all(result.soft[2] == 0)


def test_window_outside_the_samples_is_refused():
    samples = np.zeros((8, 4000, 2), dtype=np.int64)
    slots = np.arange(10, 20)
    with pytest.raises(ValueError):
        finger.run_finger(samples, 0, slots, 0, 0, stub_chips(1), list(range(8)),
                          [record(finger.ACTION_ASSIGNED, 4000, 0)], 4)


def test_scrambling_code_adapter():
    chips = finger.frame_chips(5)
    assert chips.shape == (params.CHIPS_PER_FRAME, 2)
    assert set(np.unique(chips)) == {-1, 1}


def test_allocator_records_drive_the_bank():
    from stps import detect

    allocator = detect.Allocator()
    steering = np.array([STEER] * 16)
    peaks = [detect.Peak(DELAY, 0, 1000)]
    records = [r for r in allocator.update(0, peaks, START + 600, steering) if r.sent]
    assert len(records) == 1
    result, _, _ = run(START, 6_000, records)
    assert result.traces[0, 0].active.any()


def test_unsent_slot_entries_change_nothing():
    none = record(0, 0, START + 3_000)
    plain, _, _ = run(START, 6_000, [record(finger.ACTION_ASSIGNED, DELAY, START + 600)])
    mixed, _, _ = run(START, 6_000, [record(finger.ACTION_ASSIGNED, DELAY, START + 600), none])
    assert np.array_equal(plain.soft, mixed.soft)


def test_lms_step_outside_the_register_is_refused():
    with pytest.raises(ValueError):
        run(START, 6_000, [], step=16)


def test_reassignment_waits_for_a_whole_pilot():
    moved = START + 8_000
    records = [record(finger.ACTION_ASSIGNED, DELAY, START + 600),
               record(finger.ACTION_ASSIGNED, DELAY + 9, moved)]
    result, slots, _ = run(START, 14_000, records)
    trace = result.traces[0, 0]
    times = 32 * slots + OFFSET % 32
    again = slots[np.flatnonzero(times >= moved)[0]]
    assert frame_symbol(again) % 16 != 0
    first_after = [p[0] for p in trace.pilots if p[0] >= again][0]
    assert first_after - 15 >= again
    assert not trace.active[slots == again][0]


def test_dropped_slots_by_hand():
    # even to odd one below: the last old symbol ends in the new first chip's period
    assert finger.dropped_slots(np.array([-1, 10, 10, 10, 9, 9])).tolist() == \
        [False, False, False, True, False, False]
    # odd to even one below, and any move later, keep every symbol
    assert not finger.dropped_slots(np.array([11, 11, 10, 10, 12, 13])).any()
    # 60 half-chips earlier cuts off two symbols
    assert finger.dropped_slots(np.array([100] * 4 + [40] * 2)).tolist() == \
        [False, False, True, True, False, False]
    # a release and a new assignment never cut
    assert not finger.dropped_slots(np.array([100, 100, -1, 3, 3])).any()


def test_kept_move_down_from_even_delay_drops_one_symbol():
    records = [record(finger.ACTION_ASSIGNED, DELAY, START + 600),
               record(finger.ACTION_KEPT, DELAY - 1, START + 8_000)]
    result, slots, _ = run(START, 14_000, records)
    trace = result.traces[0, 0]
    times = 32 * slots + OFFSET % 32
    moved = int(np.flatnonzero(times >= START + 8_000)[0])
    assert trace.active[moved - 1] and trace.output[moved - 1].tolist() == [0, 0]
    assert np.all(trace.output[moved:moved + 40] != 0)


def test_fixed_weights_join_at_the_assignment():
    records = [record(finger.ACTION_ASSIGNED, DELAY, START + 600),
               record(finger.ACTION_KEPT, DELAY + 1, START + 5_000)]
    data = user_data()
    samples = received(START, 8_000, ((DELAY, GAINS),), data)
    result = finger.run_bank(samples, START, {0: (CODE, OFFSET)}, records, "A", chips=stub_chips,
                             adapt=False)
    trace = result.traces[0, 0]
    on = np.flatnonzero(trace.active)
    assert len(on) and np.all(trace.weights[on] == np.array(STEER) * 64)
    assert np.all(result.soft[0, on] != 0) and not trace.pilots
