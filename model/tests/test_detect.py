import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from stps import detect  # noqa: E402
from stps.detect import ASSIGNED, KEPT, NONE, RELEASED, Peak  # noqa: E402


def flat_grid(delays=16, beams=2, level=16):
    return np.full((delays, beams), level, dtype=np.int64)


def test_floor_threshold_and_peaks():
    grid = flat_grid()
    grid[3, 1] = 100
    grid[9, 0] = 60
    grid[10, 0] = 60
    result = detect.detect(grid, threshold=32)
    assert result.floor == (13 * 16 + 100 + 120) >> 4
    assert result.threshold == (result.floor * 32) >> 4
    # a plateau peaks at its first delay
    assert result.peaks == [Peak(3, 1, 100), Peak(9, 0, 60)]


def test_profile_takes_lowest_beam_on_ties():
    grid = flat_grid(beams=4)
    grid[5] = [7, 90, 90, 3]
    assert detect.detect(grid, threshold=16).peaks == [Peak(5, 1, 90)]


def test_edges_count_as_zero():
    grid = flat_grid()
    grid[0, 0] = 200
    grid[15, 1] = 300
    assert [p.delay for p in detect.detect(grid, threshold=16).peaks] == [15, 0]


def test_ties_accept_lower_delay_first_and_cap_at_eight():
    grid = flat_grid(delays=64, beams=1, level=1)
    for d in range(2, 60, 4):
        grid[d, 0] = 500
    peaks = detect.detect(grid, threshold=16).peaks
    assert [p.delay for p in peaks] == list(range(2, 34, 4))


def test_separation_rule():
    profile = np.array([0, 50, 0, 40, 0, 0, 0, 0])
    beams = np.zeros(8, dtype=np.int64)
    assert [p.delay for p in detect.detect_profile(profile, beams, 16, separation=3).peaks] == [1]
    assert [p.delay for p in detect.detect_profile(profile, beams, 16, separation=2).peaks] == [1, 3]


def test_threshold_saturates():
    grid = np.full((4, 1), (1 << 32) - 1, dtype=np.int64)
    result = detect.detect(grid, threshold=255)
    assert result.threshold == (1 << 32) - 1 and result.peaks == []


def test_non_power_of_two_is_refused():
    with pytest.raises(ValueError):
        detect.detect(flat_grid(delays=12))


# allocator

WEIGHTS = np.arange(4 * 2 * 2).reshape(4, 2, 2)


def actions(records):
    return [(r.action, r.delay) for r in records]


def test_new_user_takes_best_targets_in_slot_order():
    allocator = detect.Allocator()
    peaks = [Peak(40, 1, 900), Peak(10, 3, 800), Peak(70, 0, 500), Peak(90, 2, 400), Peak(5, 0, 300)]
    records = allocator.update(7, peaks, 12_048, WEIGHTS)
    assert actions(records) == [(ASSIGNED, 40), (ASSIGNED, 10), (ASSIGNED, 70), (ASSIGNED, 90)]
    assert records[1].beam == 3 and records[1].weights == ((12, 13), (14, 15))
    assert all(r.effect_time == 12_048 and r.user == 7 for r in records)


def test_keep_move_release_and_replace():
    allocator = detect.Allocator()
    allocator.update(1, [Peak(40, 0, 9), Peak(10, 0, 8), Peak(70, 0, 7)], 100, WEIGHTS)
    records = allocator.update(1, [Peak(41, 2, 9), Peak(10, 1, 8), Peak(200, 0, 5)], 200, WEIGHTS)
    assert actions(records) == [(KEPT, 41), (KEPT, 10), (ASSIGNED, 200), (NONE, 0)]
    assert records[1].beam == 1 and not records[1].sent and records[0].sent and records[0].moved

    records = allocator.update(1, [Peak(10, 0, 9)], 300, WEIGHTS)
    assert actions(records) == [(RELEASED, 41), (KEPT, 10), (RELEASED, 200), (NONE, 0)]
    assert records[0].beam == 0 and records[0].effect_time == 300


def test_slot_claims_best_target_in_reach():
    allocator = detect.Allocator()
    allocator.update(2, [Peak(20, 0, 9)], 0, WEIGHTS)
    records = allocator.update(2, [Peak(21, 0, 9), Peak(19, 1, 8)], 0, WEIGHTS)
    assert actions(records) == [(KEPT, 21), (ASSIGNED, 19), (NONE, 0), (NONE, 0)]


def test_reset_reissues_every_assignment():
    allocator = detect.Allocator()
    peaks = [Peak(30, 0, 9), Peak(60, 1, 8)]
    allocator.update(3, peaks, 0, WEIGHTS)
    assert actions(allocator.update(3, peaks, 0, WEIGHTS))[:2] == [(KEPT, 30), (KEPT, 60)]
    allocator.reset()
    assert actions(allocator.update(3, peaks, 0, WEIGHTS))[:2] == [(ASSIGNED, 30), (ASSIGNED, 60)]
