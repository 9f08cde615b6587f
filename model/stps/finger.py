"""Finger bank and per-user combining."""

from dataclasses import dataclass, field

import numpy as np

from . import params

DATA_SF = params.DATA_SF
DATA_SYMBOLS_PER_FRAME = params.CHIPS_PER_FRAME // DATA_SF
SAMPLES_PER_DATA_SYMBOL = 2 * DATA_SF
DATA_PER_PILOT = params.CHIPS_PER_SYMBOL // DATA_SF
PILOT_DATA_SYMBOLS = params.PILOT_SYMBOLS_PER_FRAME * DATA_PER_PILOT

WEIGHT_BITS = params.FINGER_WEIGHT_BITS
WEIGHT_LOAD_SHIFT = params.WEIGHT_LOAD_SHIFT
PILOT_SHIFT = params.PILOT_SHIFT
PILOT_BITS = params.PILOT_BITS
REFERENCE_BITS = params.REFERENCE_BITS
REFERENCE = 1 << REFERENCE_BITS
ROTATE_FLOOR = params.ROTATE_FLOOR
SYMBOL_SHIFT = params.SYMBOL_SHIFT
SOFT_BITS = params.SOFT_BITS
# A weight change reaches the data one pilot period after its pilot symbol
# ends, which leaves the RTL that whole period for the update.
WEIGHT_LAG = DATA_PER_PILOT + 1

LMS_STEP_MAX = params.LMS_STEP_MAX

ACTION_KEPT = 1
ACTION_ASSIGNED = 2
ACTION_RELEASED = 3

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


# symbol-rate steps, every intermediate below 2^41 and so exact in int64

def pilot_output(weights, pilot):
    w, p = weights.astype(np.int64), pilot.astype(np.int64)
    total = (int((w[:, 0] * p[:, 0] + w[:, 1] * p[:, 1]).sum()),
             int((w[:, 0] * p[:, 1] - w[:, 1] * p[:, 0]).sum()))
    return np.array([sat(rnd(v, PILOT_SHIFT), PILOT_BITS) for v in total], dtype=np.int64)


def rotate(weights, measured):
    """Turn freshly loaded weights to the reference phase of the pilot."""
    gi, gq = int(measured[0]), int(measured[1])
    factor_re, factor_im = gi + gq, gq - gi
    shift = max((gi * gi + gq * gq).bit_length(), ROTATE_FLOOR) - REFERENCE_BITS
    w = weights.astype(np.int64)
    turned = np.stack([w[:, 0] * factor_re - w[:, 1] * factor_im,
                       w[:, 0] * factor_im + w[:, 1] * factor_re], axis=-1)
    return sat(rnd(turned, shift), WEIGHT_BITS)


def lms(weights, pilot, measured, step):
    """One normalized LMS step towards the reference (1 + j) * REFERENCE."""
    ei, eq = REFERENCE - int(measured[0]), REFERENCE - int(measured[1])
    p = pilot.astype(np.int64)
    energy = int((p * p).sum())
    shift = max(energy.bit_length(), PILOT_SHIFT) + step - PILOT_SHIFT
    delta = np.stack([p[:, 0] * ei + p[:, 1] * eq, p[:, 1] * ei - p[:, 0] * eq], axis=-1)
    return sat(weights + rnd(delta, shift), WEIGHT_BITS)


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


def record_timeline(records, times):
    """Delay per slot (-1 where free) and the assignment that starts at each slot."""
    count = len(times)
    delay = np.full(count, -1, dtype=np.int64)
    starts = {}
    current, position = -1, 0
    for record in sorted(records, key=lambda record: record.effect_time):
        n = int(np.searchsorted(times, record.effect_time))
        delay[position:n] = current
        position = n
        if record.action == ACTION_RELEASED:
            current = -1
            starts.pop(n, None)
        elif record.action == ACTION_ASSIGNED:
            current = record.delay
            starts[n] = record
        elif record.action == ACTION_KEPT and current >= 0:
            current = record.delay
    delay[position:] = current
    return delay, {n: record for n, record in starts.items() if n < count}


def dropped_slots(delay):
    """Slots whose data symbol a new delay cuts off.

    A finger despreads one chip per user chip period (samples o + 2p and
    o + 2p + 1). When its delay changes at slot n, an old data symbol whose last
    chip falls in the chip period of the new delay's first chip, or later, is
    never finished: it is left out of the data and of the pilot sum. This
    happens for a move to a delay at least two half-chips earlier, and for a
    move by one half-chip from an even delay to the odd one below it.
    """
    dropped = np.zeros(len(delay), dtype=bool)
    changes = np.flatnonzero((delay[1:] >= 0) & (delay[:-1] >= 0) & (delay[1:] != delay[:-1])) + 1
    for n in changes:
        old, new = int(delay[n - 1]), int(delay[n])
        s = n - 1
        while s >= 0 and delay[s] == old and 16 * (s - n) + 15 + (old >> 1) >= (new >> 1):
            dropped[s] = True
            s -= 1
    return dropped


def run_finger(samples, start_time, slots, phase, offset, chips, antennas, records, step,
               adapt=True):
    """Trace of one finger over consecutive data-symbol slots.

    Without adapt the finger keeps the weights of its assignment and is in the
    sum from the assignment on, which is the reference for the fixed-weight
    datapath.
    """
    count = len(slots)
    times = (slots << 5) + phase
    frame_symbol = ((times - offset) % params.SAMPLES_PER_FRAME) // SAMPLES_PER_DATA_SYMBOL
    delay, starts = record_timeline(records, times)
    free = delay < 0

    # despreading
    used = np.flatnonzero(~free)
    data = np.zeros((count, len(antennas), 2), dtype=np.int64)
    pilot_part = np.zeros_like(data)
    if len(used):
        index = (times[used] + delay[used] - start_time)[:, None] + 2 * np.arange(DATA_SF)
        if index.min() < 0 or index.max() >= samples.shape[1]:
            raise ValueError("finger window runs outside the samples")
        taken = samples[np.asarray(antennas)[:, None, None], index[None]]   # (A, N, 16, 2)
        code = chips[(DATA_SF * frame_symbol[used])[:, None] + np.arange(DATA_SF)]
        despread = conj_mul(code[None], taken)
        half = DATA_SF // 2
        early = despread[:, :, :half].sum(axis=2).transpose(1, 0, 2)
        late = despread[:, :, half:].sum(axis=2).transpose(1, 0, 2)
        pilot_part[used] = early + late
        data[used] = early - late
    cut = dropped_slots(delay)
    data[cut] = 0
    pilot_part[cut] = 0

    if not adapt:
        applied = np.zeros((count, len(antennas), 2), dtype=np.int64)
        for n in sorted(starts):
            applied[n:] = load_weights(starts[n].weights, antennas)
        applied[free] = 0
        active = ~free
        output = np.where(active[:, None], conj_mul(applied, data).sum(axis=1), 0)
        return FingerTrace(delay, active, applied, output, [])

    # complete pilot symbols of one assignment
    first_of = np.full(count, -1, dtype=np.int64)
    first_of[list(starts)] = list(starts)
    first_of = np.maximum.accumulate(first_of)
    span = DATA_PER_PILOT
    ends = np.arange(span - 1, count)
    ends = ends[(frame_symbol[ends] % span == span - 1)
                & (frame_symbol[ends] < PILOT_DATA_SYMBOLS)
                & (first_of[ends] >= 0) & (first_of[ends] <= ends - (span - 1))]
    running = np.concatenate([np.zeros((1, len(antennas), 2), dtype=np.int64),
                              np.cumsum(pilot_part, axis=0)])
    pilot_sums = running[ends + 1] - running[ends + 1 - span]

    # weight updates in slot order
    releases = np.flatnonzero(free & np.concatenate([[True], ~free[:-1]]))
    resets = sorted(set(starts) | set(releases.tolist()))
    pilot_at = {int(n): k for k, n in enumerate(ends)}
    points = sorted(set(resets) | set(pilot_at))
    changes = []
    pilots = []
    latest = None
    joined = False
    pending = []
    cursor = 0
    while cursor < len(points) or pending:
        n = min(points[cursor] if cursor < len(points) else count,
                pending[0][0] if pending else count)
        if n >= count:
            break
        if cursor < len(points) and points[cursor] == n:
            cursor += 1
        if free[n]:
            latest, joined, pending = None, False, []
            continue
        if n in starts:
            latest = load_weights(starts[n].weights, antennas)
            joined, pending = False, []
            changes.append((n, latest, False))
        while pending and pending[0][0] == n:
            _, weights, joins = pending.pop(0)
            joined = joined or joins
            changes.append((n, weights, joined))
        if n in pilot_at:
            total = pilot_sums[pilot_at[n]]
            measured = pilot_output(latest, total)
            first = not joined and not any(joins for _, _, joins in pending)
            latest = rotate(latest, measured) if first else lms(latest, total, measured, step)
            pending.append((n + WEIGHT_LAG, latest, first))
            pilots.append((int(slots[n]), measured, latest))

    applied = np.zeros((count, len(antennas), 2), dtype=np.int64)
    active = np.zeros(count, dtype=bool)
    for (n, weights, joins), following in zip(changes, changes[1:] + [(count, None, None)]):
        applied[n:following[0]] = weights
        active[n:following[0]] = joins
    applied[free] = 0
    active[free] = False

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
             chips=frame_chips, adapt=True, slots_per_user=params.FINGERS_PER_USER):
    """Soft symbols of every user from finger samples f[a][t] at t = start_time + j.

    users maps a user number to (code number, frame offset). records are
    assignment records with user, slot, action, delay, weights and
    effect_time attributes. chips(code number) gives the user's frame code.
    Records for a finger slot at or above slots_per_user are ignored, as the
    unit ignores them.
    """
    if not 0 <= step <= LMS_STEP_MAX:
        raise ValueError(f"LMS_STEP {step} is outside 0 to {LMS_STEP_MAX}")
    if not 1 <= slots_per_user <= params.SLOTS_PER_USER_MAX:
        raise ValueError(f"{slots_per_user} finger slots per user, not 1 to {params.SLOTS_PER_USER_MAX}")
    samples = as_pairs(samples)
    first, end = slot_range(start_time, samples.shape[1], variant)
    slots = np.arange(first, end, dtype=np.int64)
    user_count = params.VARIANTS[variant]["users"]
    soft_sum = np.zeros((user_count, len(slots), 2), dtype=np.int64)
    traces = {}
    for user, (code_number, offset) in sorted(users.items()):
        code = np.asarray(chips(code_number), dtype=np.int64)
        antennas = antennas_of(variant, user)
        for finger in range(slots_per_user):
            mine = [r for r in records if r.user == user and r.slot == finger]
            if not mine:
                continue
            trace = run_finger(samples, start_time, slots, offset % SAMPLES_PER_DATA_SYMBOL, offset,
                               code, antennas, mine, step, adapt)
            traces[user, finger] = trace
            soft_sum[user] += trace.output
    return FingerResult(first, combine(soft_sum), traces)
