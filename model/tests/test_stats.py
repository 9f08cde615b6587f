import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import stats  # noqa: E402
from stps import channel  # noqa: E402
from stps.detect import Peak  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]


def paths_at(*peaks):
    return [channel.Path(delay=p - channel.FILTER_GROUP_DELAY) for p in peaks]


def test_match_is_one_to_one_and_maximal():
    # the peak at 11 could take either path, so it must leave 10 to the peak at 9
    peaks = [Peak(11, 0, 9), Peak(9, 0, 8)]
    assert stats.match(peaks, paths_at(10.0, 12.0)) == [(0, 1), (1, 0)]
    assert stats.match([Peak(11, 0, 9)], paths_at(10.0, 12.0)) in ([(0, 0)], [(0, 1)])
    assert stats.match([Peak(20, 0, 9)], paths_at(21.2)) == []


def test_short_run_both_variants():
    settings = channel.load_case(ROOT / "tests" / "cases" / "stats.json")
    for variant in "AB":
        results = [stats.run_grid((variant, i, settings)) for i in range(3)]
        figures = stats.score(results, 40)
        assert figures["grids"] == 3 and figures["found"] == figures["paths"]
        assert stats.passed(figures)


def test_missed_target_fails_the_run():
    result = subprocess.run([sys.executable, str(ROOT / "model" / "stats.py"), "--variant", "A",
                             "--grids", "2", "--jobs", "2", "--threshold", "255"],
                            capture_output=True, text=True)
    assert result.returncode == 1 and "FAIL" in result.stdout
