"""Finger bank and per-user combining."""

from dataclasses import dataclass, field

import numpy as np

from . import params

DATA_SF = 16
DATA_SYMBOLS_PER_FRAME = params.CHIPS_PER_FRAME // DATA_SF
SAMPLES_PER_DATA_SYMBOL = 2 * DATA_SF
DATA_PER_PILOT = params.CHIPS_PER_SYMBOL // DATA_SF
PILOT_DATA_SYMBOLS = params.PILOT_SYMBOLS_PER_FRAME * DATA_PER_PILOT

WEIGHT_BITS = 18
WEIGHT_LOAD_SHIFT = 6
PILOT_SHIFT = 16
PILOT_BITS = 18
REFERENCE_BITS = 12
REFERENCE = 1 << REFERENCE_BITS
ROTATE_FLOOR = 12
SYMBOL_SHIFT = 13
SOFT_BITS = 16
# A weight change reaches the data one pilot period after its pilot symbol
# ends, which leaves the RTL that whole period for the update.
WEIGHT_LAG = DATA_PER_PILOT + 1

LMS_STEP_MAX = 15

ACTION_KEPT = 1
ACTION_ASSIGNED = 2
ACTION_RELEASED = 3

H16 = np.array([1] * 8 + [-1] * 8, dtype=np.int64)


def frame_chips(code_number):
    """Chips S(0 .. 49,999) of a user frame as (I, Q) pairs of +-1."""
    from .code import frame_code
    return frame_code(code_number)


# integer helpers

def rnd(value, shift):
    """Arithmetic shift right with rounding half up."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    return np.clip(value, low, high) if isinstance(value, np.ndarray) else min(max(value, low), high)


def conj_mul(a, b):
    """conj(a) * b on (..., 2) integer pairs."""
    return np.stack([a[..., 0] * b[..., 0] + a[..., 1] * b[..., 1],
                     a[..., 0] * b[..., 1] - a[..., 1] * b[..., 0]], axis=-1)


def antennas_of(variant, user):
    if variant == "A":
        return list(range(8))
    engine = user // params.VARIANTS["B"]["users_per_engine"]
    return list(range(4 * engine, 4 * engine + 4))


def as_pairs(samples):
    samples = np.asarray(samples)
    if np.iscomplexobj(samples):
        return np.stack([samples.real, samples.imag], axis=-1).astype(np.int64)
    return samples.astype(np.int64)


# symbol-rate steps

def pilot_output(weights, pilot):
    total = conj_mul(weights, pilot).sum(axis=0)
    return np.array([sat(rnd(int(v), PILOT_SHIFT), PILOT_BITS) for v in total], dtype=np.int64)


def rotate(weights, measured):
    """Turn freshly loaded weights to the reference phase of the pilot."""
    gi, gq = int(measured[0]), int(measured[1])
    factor = (gi + gq, gq - gi)
    normalizer = max((gi * gi + gq * gq).bit_length(), ROTATE_FLOOR)
    shift = normalizer - REFERENCE_BITS
    out = np.empty_like(weights)
    for a, (wi, wq) in enumerate(weights):
        wi, wq = int(wi), int(wq)
        out[a, 0] = sat(rnd(wi * factor[0] - wq * factor[1], shift), WEIGHT_BITS)
        out[a, 1] = sat(rnd(wi * factor[1] + wq * factor[0], shift), WEIGHT_BITS)
    return out


def lms(weights, pilot, measured, step):
    """One normalized LMS step towards the reference (1 + j) * REFERENCE."""
    ei, eq = REFERENCE - int(measured[0]), REFERENCE - int(measured[1])
    energy = sum(int(v) * int(v) for v in pilot.reshape(-1))
    shift = max(energy.bit_length(), PILOT_SHIFT) + step - PILOT_SHIFT
    out = np.empty_like(weights)
    for a, (pi, pq) in enumerate(pilot):
        pi, pq = int(pi), int(pq)
        out[a, 0] = sat(int(weights[a, 0]) + rnd(pi * ei + pq * eq, shift), WEIGHT_BITS)
        out[a, 1] = sat(int(weights[a, 1]) + rnd(pq * ei - pi * eq, shift), WEIGHT_BITS)
    return out


def load_weights(steering, antennas):
    steering = as_pairs(steering)[:len(antennas)]
    return steering << WEIGHT_LOAD_SHIFT


# one finger

@dataclass
class FingerTrace:
    delay: np.ndarray       # per slot, -1 where free
    active: np.ndarray      # per slot, in the user's sum
    weights: np.ndarray     # per slot, weights applied to that symbol
    output: np.ndarray      # per slot, exact combined data value
    pilots: list = field(default_factory=list)   # (last slot, measured, weights after)


def run_finger(samples, start_time, slots, phase, offset, chips, antennas, records, step):
    """Trace of one finger over consecutive data-symbol slots."""
    count = len(slots)
    times = (slots << 5) + phase
    frame_symbol = ((times - offset) % params.SAMPLES_PER_FRAME) // SAMPLES_PER_DATA_SYMBOL

    # record timeline
    delay = np.full(count, -1, dtype=np.int64)
    starts = {}
    current = -1
    events = sorted(records, key=lambda record: record.effect_time)
    event = 0
    for n in range(count):
        while event < len(events) and events[event].effect_time <= times[n]:
            record = events[event]
            if record.action == ACTION_RELEASED:
                current = -1
                starts.pop(n, None)
            elif record.action == ACTION_ASSIGNED:
                current = record.delay
                starts[n] = record
            elif record.action == ACTION_KEPT and current >= 0:
                current = record.delay
            event += 1
        delay[n] = current

    # despreading
    used = np.flatnonzero(delay >= 0)
    data = np.zeros((count, len(antennas), 2), dtype=np.int64)
    pilot_part = np.zeros_like(data)
    if len(used):
        index = (times[used] + delay[used] - start_time)[:, None] + 2 * np.arange(DATA_SF)
        if index.min() < 0 or index.max() >= samples.shape[1]:
            raise ValueError("finger window runs outside the samples")
        taken = samples[antennas][:, index]                         # (A, N, 16, 2)
        code = chips[(DATA_SF * frame_symbol[used])[:, None] + np.arange(DATA_SF)]
        despread = conj_mul(code[None], taken)                      # (A, N, 16, 2)
        pilot_part[used] = despread.sum(axis=2).transpose(1, 0, 2)
        data[used] = (despread * H16[None, None, :, None]).sum(axis=2).transpose(1, 0, 2)

    # pilot sums and weight schedule
    applied = np.zeros((count, len(antennas), 2), dtype=np.int64)
    active = np.zeros(count, dtype=bool)
    pilots = []
    latest = current_weights = None
    joined = False
    pending = []
    total = None
    for n in range(count):
        if delay[n] < 0:
            latest = current_weights = total = None
            joined = False
            pending = []
            continue
        if n in starts:
            latest = current_weights = load_weights(starts[n].weights, antennas)
            joined = False
            pending = []
            total = None
        while pending and pending[0][0] == n:
            _, current_weights, joins = pending.pop(0)
            joined = joined or joins
        applied[n] = current_weights
        active[n] = joined

        m = frame_symbol[n]
        if m >= PILOT_DATA_SYMBOLS:
            total = None
            continue
        if m % DATA_PER_PILOT == 0:
            total = pilot_part[n].copy()
        elif total is not None:
            total += pilot_part[n]
        if m % DATA_PER_PILOT == DATA_PER_PILOT - 1 and total is not None:
            measured = pilot_output(latest, total)
            first = not joined and not any(joins for _, _, joins in pending)
            latest = rotate(latest, measured) if first else lms(latest, total, measured, step)
            pending.append((n + WEIGHT_LAG, latest, first))
            pilots.append((int(slots[n]), measured, latest))
            total = None

    output = np.where(active[:, None], conj_mul(applied, data).sum(axis=1), 0)
    return FingerTrace(delay, active, applied, output, pilots)


# bank

def combine(total):
    """Soft symbol from the exact sum of a user's active finger outputs."""
    return sat(rnd(np.asarray(total, dtype=np.int64), SYMBOL_SHIFT), SOFT_BITS)


@dataclass
class FingerResult:
    first_slot: int
    soft: np.ndarray         # (users, slots, 2)
    traces: dict             # (user, finger slot) -> FingerTrace


def slot_range(start_time, sample_count, variant):
    """Data-symbol slots whose symbols every user and delay can compute."""
    reach = SAMPLES_PER_DATA_SYMBOL - 1 + params.VARIANTS[variant]["delays"] - 1 + 2 * (DATA_SF - 1)
    first = -(-start_time // SAMPLES_PER_DATA_SYMBOL)
    last = (start_time + sample_count - 1 - reach) // SAMPLES_PER_DATA_SYMBOL
    return first, max(first, last + 1)


def run_bank(samples, start_time, users, records, variant, step=params.LMS_STEP_DEFAULT,
             chips=frame_chips):
    """Soft symbols of every user from finger samples f[a][t] at t = start_time + j.

    users maps a user number to (code number, frame offset). records are
    assignment records with user, slot, action, delay, weights and
    effect_time attributes. chips(code number) gives the user's frame code.
    """
    if not 0 <= step <= LMS_STEP_MAX:
        raise ValueError(f"LMS_STEP {step} is outside 0 to {LMS_STEP_MAX}")
    samples = as_pairs(samples)
    first, end = slot_range(start_time, samples.shape[1], variant)
    slots = np.arange(first, end, dtype=np.int64)
    user_count = params.VARIANTS[variant]["users"]
    soft_sum = np.zeros((user_count, len(slots), 2), dtype=np.int64)
    traces = {}
    for user, (code_number, offset) in sorted(users.items()):
        code = np.asarray(chips(code_number), dtype=np.int64)
        antennas = antennas_of(variant, user)
        for finger in range(params.FINGERS_PER_USER):
            mine = [r for r in records if r.user == user and r.slot == finger]
            if not mine:
                continue
            trace = run_finger(samples, start_time, slots, offset % SAMPLES_PER_DATA_SYMBOL, offset,
                               code, antennas, mine, step)
            traces[user, finger] = trace
            soft_sum[user] += trace.output
    return FingerResult(first, combine(soft_sum), traces)
