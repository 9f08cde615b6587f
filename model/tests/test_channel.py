import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from stps import channel, params  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]


def test_samples_depend_only_on_sample_time():
    user = channel.User(40, 0xABC, 99_990, [channel.Path(3.7, 10, 0.2), channel.Path(9.1, -30, 2.0, 0.5)])
    link = channel.Channel("B", [user], seed=9)
    whole = link.samples(199_000, 3000)
    parts = np.concatenate([link.samples(199_000, 1234), link.samples(200_234, 1766)], axis=1)
    assert np.array_equal(whole, parts)
    assert whole.dtype == np.int64 and np.abs(whole).max() <= 2048


def test_path_power_sets_ec_over_n0():
    user = channel.User(1, 77, 0, [channel.Path(0.4, 25, 0.0)])
    link = channel.Channel("A", [user], snr_db=-20, noise_rms=200, seed=3)
    signal = np.zeros((8, 20_000), dtype=np.complex128)
    link._add_user(signal, user, 10_000, 20_000)
    measured = np.mean(np.abs(signal) ** 2) / link.noise_rms ** 2
    assert abs(10 * math.log10(measured) + 20) < 0.2


def test_sector_users_reach_only_their_antennas():
    user = channel.User(33, 5, 0, [channel.Path(2.0)])
    link = channel.Channel("B", [user], snr_db=0, noise_rms=100)
    signal = np.zeros((8, 500), dtype=np.complex128)
    link._add_user(signal, user, 1000, 500)
    assert np.all(signal[:4] == 0) and np.all(np.abs(signal[4:]).sum(axis=1) > 0)


def test_transmitted_chips_follow_the_chip_formula():
    user = channel.User(0, 0x55, 0, [])
    link = channel.Channel("A", [user], seed=1)
    chips = link.user_chips(user, 3 * 50_000 - 32, 64)
    code = np.concatenate([channel.frame_code(0x55)[-32:], channel.frame_code(0x55)[:32]])
    s = code[:, 0] + 1j * code[:, 1]
    # the SF 16 data code cancels over each data symbol, leaving 16 pilot chips
    despread = (np.conj(s) * chips).reshape(4, 16).sum(axis=1)
    assert np.allclose(despread, 16 * (1 + 1j))
    assert np.allclose(np.mean(np.abs(link.user_chips(user, 0, 20_000)) ** 2), 2, atol=0.05)


def test_steering_table():
    for variant in "AB":
        shape = params.VARIANTS[variant]
        table = channel.steering_table(variant)
        assert table.shape == (2, shape["beams"], shape["antennas_per_engine"], 2)
        assert table.min() >= -512 and table.max() <= 511
        assert np.all(table[:, :, 0] == [511, 0])
    assert channel.steer_word((-1, 2)) == 0x0002_03FF


def test_random_users_keep_paths_apart():
    rng = np.random.default_rng(8)
    settings = channel.load_case(ROOT / "tests" / "cases" / "stats.json")
    for _ in range(200):
        user = channel.random_user(rng, "B", 40, settings)
        peaks = sorted(p.peak for p in user.paths)
        assert 1 <= len(peaks) <= 4
        assert all(b - a >= 2 for a, b in zip(peaks, peaks[1:]))
        assert 0 <= peaks[0] and peaks[-1] < 1024


def test_case_file_builds_the_channel():
    case = channel.load_case(ROOT / "tests" / "cases" / "channel_two_users.json")
    link = channel.Channel.from_case(case)
    assert link.variant == "B" and [u.user for u in link.users] == [3, 40]
    assert link.users[0].paths[1].power == 0.5 and link.users[1].snr_db == -15.0
    assert link.samples(100_000, 64).shape == (8, 64, 2)
