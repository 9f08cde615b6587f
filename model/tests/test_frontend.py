import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from stps import frontend, params  # noqa: E402


def samples(count, seed=3):
    rng = np.random.default_rng(seed)
    return rng.integers(-2048, 2048, size=(8, count, 2))


def stream_bits(stream):
    return frontend.lane_bits(stream.frame)


# word formats

def test_data_word_layout():
    assert frontend.data_word(-1, 1) == 0xFFF001
    assert frontend.data_word(2047, -2048) == 0x7FF800
    i, q = frontend.split_data_word(np.array([0xFFF001, 0x7FF800]))
    assert list(i) == [-1, 2047] and list(q) == [1, -2048]


def test_data_word_rejects_wide_samples():
    with pytest.raises(ValueError):
        frontend.data_word(2048, 0)


def test_frame_word_layout():
    assert frontend.frame_word(5, 99999) == 0xAB869F
    assert frontend.frame_word(7, 0) == 0xAE0000
    assert [int(v) for v in frontend.split_frame_word(0xAB869F)] == [0xA, 5, 99999]


# alignment addressing

def test_align_address_continuous_across_wraps():
    start = 8 * params.SAMPLES_PER_FRAME - 100
    times = start + np.arange(400)
    frame, index = frontend.stamp_of(times)
    assert frame[0] == 7 and frame[-1] == 0
    address = frontend.align_address(frame, index)
    assert np.all(np.diff(address) % params.ALIGN_DEPTH == 1)
    assert np.array_equal(address, times % params.ALIGN_DEPTH)


def test_read_address_trails_by_latency():
    assert frontend.read_address(100, 16) == 20
    assert frontend.read_address(5, 40) == 29


# word streams

def test_group_stream_words():
    x = samples(300)
    start = params.SAMPLES_PER_FRAME - 150
    stream = frontend.group_stream(x, 1, start)
    sync, frame, index = frontend.split_frame_word(stream.frame)
    assert np.all(sync == params.SYNC_PATTERN)
    assert frame[149] == 0 and index[149] == 99999
    assert frame[150] == 1 and index[150] == 0
    i, q = frontend.split_data_word(stream.data)
    assert np.array_equal(i, x[4:8, :, 0]) and np.array_equal(q, x[4:8, :, 1])


def test_lane_bits_msb_first_and_rising_edge_first():
    bits = frontend.lane_bits(np.array([0xA00001]))
    assert "".join(map(str, bits)) == "101000000000000000000001"
    pairs = frontend.ddr_pairs(np.array([0xA00001]))
    assert pairs.shape == (12, 2)
    assert list(pairs[0]) == [1, 0] and list(pairs[1]) == [1, 0] and list(pairs[11]) == [0, 1]


def test_group_lanes_order():
    stream = frontend.group_stream(samples(4), 0, 1000)
    lanes = frontend.group_lanes(stream)
    assert lanes.shape == (5, 48, 2)
    assert np.array_equal(lanes[0].reshape(-1), frontend.lane_bits(stream.frame))
    assert np.array_equal(lanes[3].reshape(-1), frontend.lane_bits(stream.data[2]))


# lock behaviour of the test cases

def test_clean_stream_locks_at_slip_zero_only():
    stream = frontend.group_stream(samples(40), 0, 12345)
    bits = stream_bits(stream)
    assert frontend.lock_word(frontend.slip_words(bits, 0)) == 3
    for slip in range(1, 24):
        assert frontend.lock_word(frontend.slip_words(bits, slip)) is None


def test_mimic_keeps_sync_at_slip_but_never_locks():
    start, length = frontend.mimic_start(4)
    frame, index = frontend.stamp_of(start)
    assert frame == 5 and index == 0 and length == 65536

    stream = frontend.group_stream(samples(64), 0, start)
    bits = stream_bits(stream)
    slipped = frontend.slip_words(bits, 4)
    assert np.all(frontend.split_frame_word(slipped)[0] == params.SYNC_PATTERN)
    assert frontend.lock_word(slipped) is None
    assert frontend.lock_word(frontend.slip_words(bits, 0)) == 3


def test_mimic_over_frame_number_lasts_two_frames():
    start, length = frontend.mimic_start(2)
    assert frontend.stamp_of(start)[0] == 4 and length == 2 * params.SAMPLES_PER_FRAME


def test_single_index_error_delays_lock():
    stream = frontend.group_stream(samples(20), 0, 5000, bit_errors=[(2, 0)])
    assert frontend.split_frame_word(stream.frame[2])[2] == 5003
    assert frontend.lock_word(frontend.slip_words(stream_bits(stream), 0)) == 6


def test_count_restart_breaks_the_index_step():
    stream = frontend.group_stream(samples(20), 0, 5000, restart=(8, 0))
    frame, index = frontend.split_frame_word(stream.frame)[1:]
    assert index[7] == 5007 and index[8] == 0 and frame[8] == 0
    assert frontend.lock_word(frontend.slip_words(stream_bits(stream)[8 * 24:], 0)) == 3
    assert frontend.lock_word(frontend.slip_words(stream_bits(stream)[5 * 24:], 0)) == 6


def test_clock_stop_sends_nothing():
    stream = frontend.group_stream(samples(30), 1, 777, stops=[(10, 5)])
    assert list(np.flatnonzero(~stream.clock)) == [10, 11, 12, 13, 14]
    assert np.all(stream.frame[10:15] == 0) and np.all(stream.data[:, 10:15] == 0)
    assert frontend.split_frame_word(stream.frame[15])[2] == 792
    running = frontend.clock_running(stream)
    assert len(running) == 360 and not running[120:180].any() and running[180:].all()


# stimulus file

def test_stimulus_round_trip(tmp_path):
    stream = frontend.group_stream(samples(50), 1, 99990, stops=[(20, 3)], bit_errors=[(5, 16)])
    path = tmp_path / "group1.stim"
    frontend.write_stimulus(path, stream)
    text = path.read_text().splitlines()
    assert text[0].startswith("# generated by model/stps/frontend.py")
    assert "stops=20:3" in text[1]
    assert text[3].split() == [f"{int(stream.frame[0]):06x}"] + \
        [f"{int(w):06x}" for w in stream.data[:, 0]]
    assert text[3 + 20].split() == ["000000"] * 5
    back = frontend.read_stimulus(path)
    assert back.group == 1 and back.start_time == 99990
    assert np.array_equal(back.clock, stream.clock)
    assert np.array_equal(back.frame, stream.frame)
    assert np.array_equal(back.data, stream.data)


def test_stimulus_with_missing_lines_is_rejected(tmp_path):
    stream = frontend.group_stream(samples(10), 0, 0)
    path = tmp_path / "group0.stim"
    frontend.write_stimulus(path, stream)
    lines = path.read_text().splitlines()
    path.write_text("\n".join(lines[:-1]) + "\n")
    with pytest.raises(ValueError):
        frontend.read_stimulus(path)
