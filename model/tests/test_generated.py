import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from stps import code  # noqa: E402
from stps.chip_taps import CHIP_TAPS  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]


def run(script):
    return subprocess.run([sys.executable, str(ROOT / "model" / script), "--check"],
                          capture_output=True, text=True)


def test_committed_tables_are_current():
    for script in ("gen_taps.py", "gen_code_matrices.py"):
        result = run(script)
        assert result.returncode == 0, result.stderr


def test_taps_are_symmetric_10_bit():
    assert len(CHIP_TAPS) == 24
    assert list(CHIP_TAPS) == list(CHIP_TAPS)[::-1]
    assert all(-512 <= h <= 511 for h in CHIP_TAPS)
    assert max(CHIP_TAPS) == 511


def test_rtl_taps_equal_model_taps():
    text = (ROOT / "rtl" / "core" / "chip_taps.svh").read_text()
    values = [int(sign + value) for sign, value in re.findall(r"(-?)10'sd(\d+)", text)]
    assert values == list(CHIP_TAPS)


def test_rtl_jump_rows_step_the_state():
    text = (ROOT / "rtl" / "core" / "code_jump.svh").read_text()
    body = text[text.index("CODE_JUMP_X"):text.index("CODE_JUMP_Y")]
    rows = [int(v, 16) for v in re.findall(r"25'h([0-9a-f]+)", body)]
    assert len(rows) == 8 * 25
    state = code.x_init(0x2468AC)
    for i in range(8):
        matrix = rows[25 * i:25 * i + 25]
        assert code.apply(matrix, state) == code.jump(state, code.X_TAPS, 256 << i)

    shift_text = text[text.index("CODE_SHIFT_X"):text.index("CODE_SHIFT_Y_INIT")]
    shift = [int(v, 16) for v in re.findall(r"25'h([0-9a-f]+)", shift_text)]
    assert code.apply(shift, state) == code.jump(state, code.X_TAPS, code.C2_SHIFT)
