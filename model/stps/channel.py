"""Array channel and stimulus: users, multipath, noise and 12-bit samples.

The per-antenna chip SNR is Ec/N0 of a path's whole signal (pilot and data)
at one antenna. With complex white noise of variance 2*sigma^2 per sample at
10 Msps and a path of mean power Ps per sample, Ec/N0 = Ps / sigma^2. Every output
is a pure function of sample_time and the seeds, so any stretch of samples can
be generated alone.
"""

import json
import math
from dataclasses import dataclass, field

import numpy as np

from . import params
from .code import frame_code

SAMPLE_MAX = 2047
PULSE_HALF_SPAN = 16
NOISE_BLOCK = 4096
WEIGHT_MAGNITUDE = 511
FILTER_GROUP_DELAY = (params.FILTER_TAPS - 1) / 2


def rrc(t, beta=0.22):
    """Root-raised-cosine pulse at ``t`` chips (array)."""
    t = np.asarray(t, dtype=np.float64)
    out = np.empty_like(t)
    zero = np.abs(t) < 1e-9
    edge = np.abs(np.abs(t) - 1 / (4 * beta)) < 1e-9
    rest = ~(zero | edge)
    out[zero] = 1 - beta + 4 * beta / math.pi
    out[edge] = beta / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * beta))
                                       + (1 - 2 / math.pi) * math.cos(math.pi / (4 * beta)))
    tr = t[rest]
    out[rest] = ((np.sin(math.pi * tr * (1 - beta)) + 4 * beta * tr * np.cos(math.pi * tr * (1 + beta)))
                 / (math.pi * tr * (1 - (4 * beta * tr) ** 2)))
    return out


def pulse(fraction):
    """Transmit pulse g[k] = p(k - fraction), k = -16 .. 17 samples, with sum g^2 = 1."""
    k = np.arange(-PULSE_HALF_SPAN, PULSE_HALF_SPAN + 2)
    g = rrc((k - fraction) / 2)
    return g / np.sqrt(np.sum(g * g))


def engine_of(variant, user):
    return user // params.VARIANTS[variant]["users_per_engine"]


def array_antennas(variant, user):
    """Array antennas that receive ``user`` and their positions along the array."""
    if variant == "A":
        return list(range(8)), np.arange(8)
    sector = engine_of(variant, user)
    return list(range(4 * sector, 4 * sector + 4)), np.arange(4)


# steering tables

def steering_table(variant):
    """Default weights (engines, beams, antennas, 2) for beams evenly spaced in sin(angle).

    Beam b points at sin(angle) = -1 + (2b + 1)/NB, and w[b][a] =
    511 exp(j pi a sin(angle)) rounded per component.
    """
    shape = params.VARIANTS[variant]
    beams, antennas = shape["beams"], shape["antennas_per_engine"]
    direction = -1 + (2 * np.arange(beams) + 1) / beams
    phase = math.pi * direction[:, None] * np.arange(antennas)[None, :]
    table = np.stack([np.rint(WEIGHT_MAGNITUDE * np.cos(phase)),
                      np.rint(WEIGHT_MAGNITUDE * np.sin(phase))], axis=-1).astype(np.int64)
    return np.stack([table, table])


def steer_word(weight):
    """STEER register value of one (re, im) weight."""
    re, im = (int(c) & 0x3FF for c in weight)
    return im << 16 | re


# users and paths

@dataclass
class Path:
    delay: float
    angle: float = 0.0
    phase: float = 0.0
    power: float = 1.0

    @property
    def peak(self):
        """Half-chip delay at which the path peaks in the grid."""
        return self.delay + FILTER_GROUP_DELAY


@dataclass
class User:
    user: int
    code: int
    offset: int
    paths: list = field(default_factory=list)
    snr_db: float = None


class Channel:
    """Received samples of every array antenna as a function of sample_time.

    Path delays are in samples after the user's frame offset and angles in
    degrees from broadside. A path of power p carries the whole user signal
    (pilot and data) at Ec/N0 = snr_db + 10 log10(p) at every antenna of its
    sector.
    """

    def __init__(self, variant, users, snr_db=-20.0, noise_rms=200.0, seed=1):
        self.variant = variant
        self.users = users
        self.snr_db = snr_db
        self.noise_rms = noise_rms
        self.seed = seed

    @classmethod
    def from_case(cls, case, variant=None):
        variant = variant or case["variant"]
        users = [User(u["user"], u["code"], u["offset"],
                      [Path(**p) for p in u["paths"]], u.get("snr_db"))
                 for u in case.get("users", [])]
        return cls(variant, users, case.get("snr_db", -20.0), case.get("noise_rms", 200.0),
                   case.get("seed", 1))

    def samples(self, start, count, antennas=None):
        """12-bit samples (antennas, count, 2) for sample_time start .. start + count - 1."""
        if start < 0:
            raise ValueError("sample_time must not be negative")
        antennas = list(range(8)) if antennas is None else list(antennas)
        signal = np.zeros((8, count), dtype=np.complex128)
        for user in self.users:
            self._add_user(signal, user, start, count)
        noisy = signal[antennas] + self.noise(start, count)[antennas]
        out = np.stack([noisy.real, noisy.imag], axis=-1)
        return np.clip(np.rint(out), -SAMPLE_MAX - 1, SAMPLE_MAX).astype(np.int64)

    def noise(self, start, count):
        first = start // NOISE_BLOCK
        last = (start + count - 1) // NOISE_BLOCK
        blocks = []
        for block in range(first, last + 1):
            rng = np.random.default_rng([self.seed, 0x4E, block])
            blocks.append(rng.normal(scale=self.noise_rms, size=(2, 8, NOISE_BLOCK)))
        noise = np.concatenate(blocks, axis=2)
        noise = noise[:, :, start - first * NOISE_BLOCK:start - first * NOISE_BLOCK + count]
        return noise[0] + 1j * noise[1]

    def user_chips(self, user, first, count):
        """Transmitted chips for absolute chip indices first .. first + count - 1.

        Absolute chip m is chip m mod 50,000 of user frame m div 50,000.
        """
        chips = np.empty(count, dtype=np.complex128)
        code = frame_code(user.code)
        m = first
        while m < first + count:
            frame, chip = divmod(m, params.CHIPS_PER_FRAME)
            length = min(params.CHIPS_PER_FRAME - chip, first + count - m)
            rng = np.random.default_rng([self.seed, 0xDA, user.user, frame % (1 << 32)])
            bits = rng.integers(0, 2, size=(2, params.CHIPS_PER_FRAME // 16))
            data = np.repeat((1 - 2 * bits[0]) + 1j * (1 - 2 * bits[1]), 16)
            spread = np.tile(np.repeat([1, -1], 8), params.CHIPS_PER_FRAME // 16)
            s = code[chip:chip + length, 0] + 1j * code[chip:chip + length, 1]
            chips[m - first:m - first + length] = (
                s * ((1 + 1j) + data[chip:chip + length] * spread[chip:chip + length]) / 2)
            m += length
        return chips

    def _add_user(self, signal, user, start, count):
        snr_db = self.snr_db if user.snr_db is None else user.snr_db
        path_power = 10 ** (snr_db / 10) * self.noise_rms ** 2
        antennas, position = array_antennas(self.variant, user.user)
        for path in user.paths:
            amplitude = math.sqrt(path_power * path.power) * np.exp(1j * path.phase)
            steering = np.exp(1j * math.pi * position * math.sin(math.radians(path.angle)))

            whole = math.floor(user.offset + path.delay)
            fraction = user.offset + path.delay - whole
            g = pulse(fraction)
            first_chip = (start - whole - PULSE_HALF_SPAN - 2) // 2
            last_chip = (start + count - whole + PULSE_HALF_SPAN + 2) // 2
            chips = self.user_chips(user, first_chip, last_chip - first_chip + 1)
            upsampled = np.zeros(2 * chips.size, dtype=np.complex128)
            upsampled[0::2] = chips
            full = np.convolve(upsampled, g)
            base = whole + 2 * first_chip - PULSE_HALF_SPAN
            wave = full[start - base:start - base + count]
            signal[antennas] += amplitude * steering[:, None] * wave[None, :]


# random users for the statistics

def random_user(rng, variant, user, settings):
    """A user with 1 to 4 paths at least one chip apart, drawn from ``settings``.

    With ``path_power`` "each" every path is at the case's SNR, with "split"
    the paths share it equally.
    """
    delays = params.VARIANTS[variant]["delays"]
    low_paths, high_paths = settings.get("paths", [1, 4])
    count = int(rng.integers(low_paths, high_paths + 1))
    spread = 2 * settings.get("spread_chips", 20)
    separation = 2 * settings.get("min_separation_chips", 1)
    margin = settings.get("edge_margin", 4)
    angle_low, angle_high = settings.get("angle_deg", [-60, 60])

    first = rng.uniform(margin, delays - 1 - margin - spread)
    peaks = [first]
    while len(peaks) < count:
        candidate = first + rng.uniform(0, spread)
        if all(abs(candidate - p) >= separation for p in peaks):
            peaks.append(candidate)
    power = 1.0 if settings.get("path_power", "each") == "each" else 1.0 / count
    paths = [Path(delay=p - FILTER_GROUP_DELAY,
                  angle=float(rng.uniform(angle_low, angle_high)),
                  phase=float(rng.uniform(0, 2 * math.pi)),
                  power=power)
             for p in sorted(peaks)]
    return User(user, int(rng.integers(0, 1 << 24)), int(rng.integers(0, params.SAMPLES_PER_FRAME)), paths)


def load_case(path):
    with open(path) as handle:
        return json.load(handle)
