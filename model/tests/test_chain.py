import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from stps import chain, channel, code, params  # noqa: E402
from stps.chip_taps import CHIP_TAPS  # noqa: E402


# chip filter and requantization

def test_filter_is_the_direct_sum():
    rng = np.random.default_rng(1)
    x = rng.integers(-2048, 2048, size=(2, 100, 2))
    y = chain.chip_filter(x)
    for a in range(2):
        for t in range(100):
            for part in range(2):
                expect = sum(CHIP_TAPS[i] * x[a, t - i, part] for i in range(24) if t - i >= 0)
                assert y[a, t, part] == expect


def test_requantization_rounds_and_saturates():
    s = 16
    y = np.array([0, (1 << 15) - 1, 1 << 15, -(1 << 15), -(1 << 15) - 1, 40 << 16, -40 << 16])
    assert chain.search_samples(y, s).tolist() == [0, 0, 1, 0, -1, 7, -7]
    assert chain.finger_samples(np.array([1 << 13, -(1 << 13) - 1, 600 << 14, -600 << 14, -64 << 14]),
                                s).tolist() == [1, -1, 63, -63, -63]


def test_small_shifts_act_as_the_minimum():
    y = np.arange(-5000, 5000, 37)
    low = params.FILTER_SHIFT_MIN
    assert chain.search_samples(y, low - 3).tolist() == chain.search_samples(y, low).tolist()
    assert chain.finger_samples(y, 0).tolist() == chain.finger_samples(y, low).tolist()


# correlator

def brute_despread(r, chips, start, delays):
    out = np.zeros((r.shape[0], len(delays), 2), dtype=np.int64)
    chips = chips.astype(np.int64)
    for i, d in enumerate(delays):
        window = r[:, start + d + 2 * np.arange(256)]
        out[:, i, 0] = (window[..., 0] * chips[:, 0] + window[..., 1] * chips[:, 1]).sum(axis=1)
        out[:, i, 1] = (window[..., 1] * chips[:, 0] - window[..., 0] * chips[:, 1]).sum(axis=1)
    return out


@pytest.mark.parametrize("delays", [np.arange(64), np.array([3]), np.array([9, 2, 40, 41]), np.arange(1000, 1056)])
def test_despread_matches_direct_sums(delays):
    rng = np.random.default_rng(2)
    r = rng.integers(-32, 32, size=(4, 1700, 2))
    chips = code.symbol_code(99, 5)
    assert np.array_equal(chain.despread(r, chips, 7, delays), brute_despread(r, chips, 7, delays))


def test_despread_extremes_fit_16_bits():
    chips = code.symbol_code(5, 0)
    r = np.zeros((1, 600, 2), dtype=np.int64)
    r[0, 2 * np.arange(256), 0] = -32 * chips[:, 0]
    r[0, 2 * np.arange(256), 1] = -32 * chips[:, 1]
    v = chain.despread(r, chips, 0, 1)
    assert v[0, 0].tolist() == [-16384, 0]


def test_despread_rejects_short_window():
    with pytest.raises(ValueError):
        chain.despread(np.zeros((1, 600, 2), dtype=np.int64), code.symbol_code(1, 0), 100, 512)


def test_pass_slots():
    assert chain.pass_slots("A", 3) == [(s, 72) for s in range(8)]
    assert chain.pass_slots("B", 2)[:4] == [(a, 96) for a in range(4)]
    assert chain.pass_slots("B", 2)[4:] == [(a, 120) for a in range(4)]


# crossbar, power and grid

def test_beam_arithmetic():
    rng = np.random.default_rng(3)
    v = rng.integers(-16384, 16385, size=(8, 5, 2))
    w = rng.integers(-512, 512, size=(16, 8, 2))
    y = chain.beam_outputs(v, w)
    for d in range(5):
        for b in range(16):
            total = sum(complex(*w[b, a]).conjugate() * complex(*v[a, d]) for a in range(8))
            assert y[d, b].tolist() == [int(total.real), int(total.imag)]
    assert np.abs(y).max() < 1 << 29

    q, power = chain.beam_power(np.array([[[127, -128], [128, -129], [1 << 30, -(1 << 30)]]]), 8, 4)
    assert q.tolist() == [[[0, 0], [1, -1], [32767, -32768]]]
    assert power.tolist() == [[0, 0, (32767 ** 2 + 32768 ** 2) >> 4]]


def test_grid_saturates():
    grid = np.array([[chain.GRID_MAX - 5, 10]])
    assert chain.accumulate(grid, np.array([[3, 7]])).tolist() == [[chain.GRID_MAX - 2, 17]]
    assert chain.accumulate(grid, np.array([[6, 0]])).tolist() == [[chain.GRID_MAX, 10]]


@pytest.mark.parametrize("variant", ["A", "B"])
def test_clean_path_peaks_where_expected(variant):
    from stps import schedule
    antennas, beams, delays = chain.variant_shape(variant)
    user = channel.User(2, 0x1234, 5000, [channel.Path(delay=100.3, angle=20.0, phase=1.0)])
    link = channel.Channel(variant, [user], snr_db=10.0, noise_rms=20.0, seed=4)
    jobs = schedule.grid_jobs(variant, 2, user.offset, 150_000, 2)
    origin = jobs[0].delay0 - 24
    x = link.samples(origin, jobs[-1].delay0 + schedule.window(variant) - origin, chain.engine_antennas(variant, 0))
    r, _ = chain.filter_antennas(x, 14)
    weights = channel.steering_table(variant)[0]
    grid = chain.search_grid(variant, r, origin, user.code, [(j.symbol, j.delay0) for j in jobs], weights)
    assert grid.shape == (delays, beams)
    d, b = np.unravel_index(np.argmax(grid), grid.shape)
    assert abs(d - user.paths[0].peak) <= 0.5
    direction = -1 + (2 * b + 1) / beams
    assert abs(direction - np.sin(np.radians(20.0))) <= 1 / beams
