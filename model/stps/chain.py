"""Search chain arithmetic: chip filter, despreading, crossbar, power and grid.

Complex integer signals are int64 arrays whose last axis holds (I, Q). Sums
are formed in float64 where every partial sum stays far below 2^53, which
keeps them exact and lets NumPy use its matrix routines.
"""

import numpy as np

from . import params
from .chip_taps import CHIP_TAPS
from .code import symbol_code

GRID_MAX = (1 << params.GRID_BITS) - 1


def variant_shape(variant):
    """(antennas per engine, beams, delays) of a variant."""
    shape = params.VARIANTS[variant]
    return shape["antennas_per_engine"], shape["beams"], shape["delays"]


def engine_antennas(variant, engine):
    """Array antennas seen by one engine, in the engine's antenna order."""
    if variant == "A":
        return list(range(8))
    return list(range(4 * engine, 4 * engine + 4))


def saturate(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def round_shift(value, shift):
    """(value + 2^(shift-1)) >>> shift, or value itself for a zero shift."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


# chip filter

def chip_filter(x, taps=CHIP_TAPS):
    """Full-precision y[t] = sum h[i] x[t-i], with zeros before the first sample.

    ``x`` has shape (..., n, 2) and so has the result.
    """
    x = np.asarray(x, dtype=np.int64)
    h = np.asarray(taps, dtype=np.int64)
    flat = x.reshape(-1, x.shape[-2], 2)
    y = np.empty_like(flat)
    for row in range(flat.shape[0]):
        for part in range(2):
            y[row, :, part] = np.convolve(flat[row, :, part], h)[:flat.shape[1]]
    return y.reshape(x.shape)


def saturate_symmetric(value, bits):
    limit = (1 << (bits - 1)) - 1
    return np.clip(value, -limit, limit)


def search_samples(y, shift=params.FILTER_SHIFT_DEFAULT):
    """4-bit search output r, within +-7 so that I + Q and Q - I can be negated."""
    shift = max(shift, params.FILTER_SHIFT_MIN)
    return saturate_symmetric(round_shift(np.asarray(y, dtype=np.int64), shift), params.SEARCH_BITS)


def finger_samples(y, shift=params.FILTER_SHIFT_DEFAULT):
    """7-bit finger output f, two bits finer than r and within +-63 like r."""
    shift = max(shift, params.FILTER_SHIFT_MIN)
    return saturate_symmetric(round_shift(np.asarray(y, dtype=np.int64), shift - 2), params.FINGER_BITS)


def filter_antennas(x, shift=params.FILTER_SHIFT_DEFAULT):
    """(r, f) from aligned samples x of shape (antennas, n, 2)."""
    y = chip_filter(x)
    return search_samples(y, shift), finger_samples(y, shift)


# correlator

def despread(r, chips, start, delays):
    """v_a[d] = sum_c conj(S(c)) * r_a[start + d + 2c] for every antenna and delay.

    ``r`` has shape (antennas, n, 2) with index 0 at the caller's time origin,
    ``start`` is the symbol's delay-0 sample T in that origin, ``chips`` the
    256 code chips and ``delays`` an integer count or an array of delays.
    Returns (antennas, len(delays), 2) int64.
    """
    delays = np.arange(delays) if np.isscalar(delays) else np.asarray(delays, dtype=np.int64)
    chips = np.asarray(chips)
    count = chips.shape[0]
    low, high = int(delays.min()), int(delays.max())
    if start + low < 0 or start + high + 2 * (count - 1) >= r.shape[1]:
        raise ValueError("despread window is outside the sample array")

    # one correlation per delay parity, since chips step two samples
    signal = np.asarray(r, dtype=np.float64)
    signal = signal[..., 0] + 1j * signal[..., 1]
    code = chips[:, 0] + 1j * chips[:, 1].astype(np.float64)
    span = high - low + 1
    v = np.empty((r.shape[0], span), dtype=np.complex128)
    for parity in range(min(2, span)):
        lags = (span - parity + 1) // 2
        first = start + low + parity
        for antenna in range(r.shape[0]):
            window = signal[antenna, first:first + 2 * (lags + count - 1):2]
            v[antenna, parity::2] = np.correlate(window, code, "valid")
    v = v[:, delays - low]
    return np.rint(np.stack([v.real, v.imag], axis=-1)).astype(np.int64)


def pass_slots(variant, pass_index):
    """(antenna, first delay) of each of the 8 correlator slots in one pass."""
    slots = []
    for slot in range(params.SLOTS):
        if variant == "A":
            slots.append((slot, params.LANES_PER_SLOT * pass_index))
        else:
            slots.append((slot % 4, 2 * params.LANES_PER_SLOT * pass_index + params.LANES_PER_SLOT * (slot // 4)))
    return slots


# crossbar, power and grid

def beam_outputs(v, weights):
    """Exact y_b[d] = sum_a conj(w[b][a]) * v_a[d].

    ``v`` is (antennas, delays, 2) and ``weights`` (beams, antennas, 2).
    Returns (delays, beams, 2).
    """
    v = np.asarray(v, dtype=np.int64)
    w = np.asarray(weights, dtype=np.int64)
    v_re, v_im = v[..., 0], v[..., 1]
    w_re, w_im = w[..., 0], w[..., 1]
    y_re = np.einsum("ba,ad->db", w_re, v_re) + np.einsum("ba,ad->db", w_im, v_im)
    y_im = np.einsum("ba,ad->db", w_re, v_im) - np.einsum("ba,ad->db", w_im, v_re)
    return np.stack([y_re, y_im], axis=-1)


def beam_power(y, beam_shift=params.BEAM_SHIFT, power_shift=params.POWER_SHIFT):
    """(q, P) from beam outputs y, with q in 16 bits and P unsigned."""
    q = saturate(round_shift(np.asarray(y, dtype=np.int64), beam_shift), params.BEAM_BITS)
    power = (q[..., 0] ** 2 + q[..., 1] ** 2) >> power_shift
    return q, power


def accumulate(grid, power):
    return np.minimum(grid + power, GRID_MAX)


def symbol_power(r, chips, start, weights, delays,
                 beam_shift=params.BEAM_SHIFT, power_shift=params.POWER_SHIFT):
    """P_b[d] of one pilot symbol, shape (delays, beams)."""
    v = despread(r, chips, start, delays)
    _, power = beam_power(beam_outputs(v, weights), beam_shift, power_shift)
    return power


def search_grid(variant, r, origin, code_number, jobs, weights,
                beam_shift=params.BEAM_SHIFT, power_shift=params.POWER_SHIFT):
    """Grid G[d][b] of one user over its jobs.

    ``r`` holds the engine's antennas (antennas, n, 2) with ``r[:, 0]`` at
    sample_time ``origin``. ``jobs`` gives (pilot symbol k, delay-0 sample T)
    per job, and ``weights`` is the engine's (beams, antennas, 2) table.
    """
    antennas, beams, delays = variant_shape(variant)
    if r.shape[0] != antennas:
        raise ValueError(f"variant {variant} needs {antennas} antennas, got {r.shape[0]}")
    grid = np.zeros((delays, beams), dtype=np.int64)
    for symbol, start in jobs:
        power = symbol_power(r, symbol_code(code_number, symbol), start - origin, weights, delays,
                             beam_shift, power_shift)
        grid = accumulate(grid, power)
    return grid
