import random
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from stps import code  # noqa: E402


def plain_sequences(code_number, length):
    """x and y bit lists straight from the recurrences."""
    x = [code_number >> i & 1 for i in range(24)] + [1]
    y = [1] * 25
    while len(x) < length:
        i = len(x) - 25
        x.append(x[i + 3] ^ x[i])
        y.append(y[i + 3] ^ y[i + 2] ^ y[i + 1] ^ y[i])
    return x[:length], y[:length]


def state_at(bits, chip):
    return sum(bits[chip + k] << k for k in range(25))


@pytest.mark.parametrize("code_number", [0, 1, 0x5A5A5A, 0xFFFFFF])
def test_c1_follows_recurrences(code_number):
    x, y = plain_sequences(code_number, 3000)
    c1 = [1 - 2 * (a ^ b) for a, b in zip(x, y)]
    assert code.frame_code(code_number)[:3000, 0].tolist() == c1


def test_single_steps_match_sequences():
    x, y = plain_sequences(0x123456, 400)
    xs, ys = code.x_init(0x123456), code.Y_INIT
    for chip in range(370):
        assert xs == state_at(x, chip) and ys == state_at(y, chip)
        xs, ys = code.step(xs, code.X_TAPS), code.step(ys, code.Y_TAPS)


def test_jump_matches_stepping():
    rng = random.Random(3)
    state = code.x_init(0xABCDE)
    for chips in [0, 1, 2, 255, 256, 4099] + [rng.randrange(5000) for _ in range(5)]:
        stepped = state
        for _ in range(chips):
            stepped = code.step(stepped, code.X_TAPS)
        assert code.jump(state, code.X_TAPS, chips) == stepped


def test_jumps_compose_and_have_full_period():
    for taps, state in [(code.X_TAPS, code.x_init(77)), (code.Y_TAPS, code.Y_INIT)]:
        a, b = 9_876_543, 16_777_232
        assert code.jump(code.jump(state, taps, a), taps, b) == code.jump(state, taps, a + b)
        assert code.jump(state, taps, code.PERIOD) == state
        assert code.jump(state, taps, code.PERIOD // 3) != state
        assert code.jump(state, taps, code.PERIOD // 7) != state


def test_c2_uses_shifted_sequence_on_even_chips():
    number = 0x31337
    x0 = code.x_init(number)
    xs = code.jump(x0, code.X_TAPS, code.C2_SHIFT)
    ys = code.jump(code.Y_INIT, code.Y_TAPS, code.C2_SHIFT)
    z2 = []
    for _ in range(600):
        z2.append(1 - 2 * ((xs ^ ys) & 1))
        xs, ys = code.step(xs, code.X_TAPS), code.step(ys, code.Y_TAPS)
    chips = code.frame_code(number)[:600].astype(int)
    for i in range(600):
        assert chips[i, 1] == chips[i, 0] * (-1) ** i * z2[2 * (i // 2)]


@pytest.mark.parametrize("symbol", [0, 1, 100, 194])
def test_register_generation_matches_frame_code(symbol):
    number = 0xC0FFEE
    chips = code.chips_from_states(*code.states(number, 256 * symbol), 256 * symbol, 256)
    assert np.array_equal(chips, code.symbol_code(number, symbol))


def test_chips_are_unit_pairs():
    chips = code.frame_code(42)
    assert chips.shape == (50_000, 2) and chips.dtype == np.int8
    assert set(np.unique(chips).tolist()) == {-1, 1}


def test_rejects_wide_code_number():
    with pytest.raises(ValueError):
        code.x_init(1 << 24)
    with pytest.raises(ValueError):
        code.chips_from_states(1, 1, 1, 1, 3, 4)
