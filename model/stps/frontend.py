"""Front-end words, LVDS lane bits and the testbench stimulus file."""

from dataclasses import dataclass

import numpy as np

from . import params

STAMPS_PER_CYCLE = params.SAMPLES_PER_FRAME * params.FRAMES_PER_CYCLE
WORD_BITS = 24
ANTENNAS_PER_GROUP = 4


# word formats

def data_word(i, q):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    if np.any((i < -2048) | (i > 2047) | (q < -2048) | (q > 2047)):
        raise ValueError("sample outside 12-bit two's complement")
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def split_data_word(word):
    word = np.asarray(word, dtype=np.int64)
    i = ((word >> 12) & 0xFFF) ^ 0x800
    q = (word & 0xFFF) ^ 0x800
    return i - 0x800, q - 0x800


def frame_word(frame, index, sync=params.SYNC_PATTERN):
    frame = np.asarray(frame, dtype=np.int64)
    index = np.asarray(index, dtype=np.int64)
    return ((sync & 0xF) << 20) | ((frame & 0x7) << 17) | (index & 0x1FFFF)


def split_frame_word(word):
    word = np.asarray(word, dtype=np.int64)
    return (word >> 20) & 0xF, (word >> 17) & 0x7, word & 0x1FFFF


# stamps and alignment addressing

def stamp_time(frame, index):
    return params.SAMPLES_PER_FRAME * np.asarray(frame, dtype=np.int64) + index


def stamp_of(time):
    stamp = np.asarray(time, dtype=np.int64) % STAMPS_PER_CYCLE
    return stamp // params.SAMPLES_PER_FRAME, stamp % params.SAMPLES_PER_FRAME


def align_address(frame, index):
    half = params.ALIGN_DEPTH // 2
    return (np.asarray(index) + half * (np.asarray(frame) & 1)) % params.ALIGN_DEPTH


def read_address(sample_time, latency=params.LATENCY_DEFAULT):
    return (np.asarray(sample_time) - latency) % params.ALIGN_DEPTH


# group word streams

@dataclass
class GroupStream:
    group: int
    start_time: int
    clock: np.ndarray
    frame: np.ndarray
    data: np.ndarray

    def __len__(self):
        return len(self.frame)


def split_iq(x):
    x = np.asarray(x)
    if np.iscomplexobj(x):
        i, q = x.real, x.imag
        if np.any(i != np.round(i)) or np.any(q != np.round(q)):
            raise ValueError("samples must be integers")
        return i.astype(np.int64), q.astype(np.int64)
    if x.shape[-1] != 2:
        raise ValueError("samples must be complex or have a last axis of I and Q")
    return x[..., 0].astype(np.int64), x[..., 1].astype(np.int64)


def group_stream(x, group, start_time, restart=None, bit_errors=(), stops=()):
    """Words sent by one group for samples x[:, j] at aligned time start_time + j.

    restart is (sample, stamp time): from that sample on the front end counts
    from the given stamp instead. bit_errors lists (sample, bit) flips of the
    frame word. stops lists (sample, count) periods with the group clock
    stopped, during which no word is sent.
    """
    i, q = split_iq(x)
    antennas = slice(ANTENNAS_PER_GROUP * group, ANTENNAS_PER_GROUP * (group + 1))
    i, q = i[antennas], q[antennas]
    if i.shape[0] != ANTENNAS_PER_GROUP:
        raise ValueError("x must hold all eight antennas")
    count = i.shape[1]

    stamps = (start_time + np.arange(count, dtype=np.int64)) % STAMPS_PER_CYCLE
    if restart is not None:
        sample, stamp = restart
        stamps[sample:] = (stamp + np.arange(count - sample)) % STAMPS_PER_CYCLE
    frame, index = stamps // params.SAMPLES_PER_FRAME, stamps % params.SAMPLES_PER_FRAME
    frame_words = frame_word(frame, index)
    for sample, bit in bit_errors:
        frame_words[sample] ^= 1 << bit

    data_words = data_word(i, q)
    clock = np.ones(count, dtype=bool)
    for sample, length in stops:
        clock[sample:sample + length] = False
    frame_words[~clock] = 0
    data_words[:, ~clock] = 0
    return GroupStream(group, start_time, clock, frame_words, data_words)


# lane bits

def lane_bits(words):
    words = np.asarray(words, dtype=np.int64)
    shifts = np.arange(WORD_BITS - 1, -1, -1)
    return ((words[..., None] >> shifts) & 1).astype(np.uint8).reshape(*words.shape[:-1], -1)


def ddr_pairs(words):
    """Bits per clock period, column 0 launched on the rising edge."""
    bits = lane_bits(words)
    return bits.reshape(*bits.shape[:-1], -1, 2)


def group_lanes(stream):
    """Frame lane then data lanes 0 to 3, each as (periods, 2) bit pairs."""
    words = np.vstack([stream.frame[None, :], stream.data])
    return ddr_pairs(words)


def clock_running(stream):
    """Group clock state for every 120 MHz period."""
    return np.repeat(stream.clock, WORD_BITS // 2)


# bit-slip views for the lock tests

def slip_words(bits, slip):
    """24-bit words read from a lane bit sequence starting slip bits late."""
    bits = np.asarray(bits, dtype=np.int64)[slip:]
    count = len(bits) // WORD_BITS
    bits = bits[:count * WORD_BITS].reshape(count, WORD_BITS)
    return bits @ (1 << np.arange(WORD_BITS - 1, -1, -1, dtype=np.int64))


def lock_word(words):
    """First word at which four consecutive frame words satisfy word lock, or None."""
    sync, frame, index = split_frame_word(words)
    good = sync == params.SYNC_PATTERN
    wrap = index == params.SAMPLES_PER_FRAME - 1
    step = np.where(
        wrap[:-1],
        (index[1:] == 0) & (frame[1:] == (frame[:-1] + 1) % params.FRAMES_PER_CYCLE),
        (index[1:] == index[:-1] + 1) & (frame[1:] == frame[:-1]),
    )
    step &= index[:-1] < params.SAMPLES_PER_FRAME
    run = 0
    for word in range(1, len(words)):
        run = run + 1 if good[word - 1] and good[word] and step[word - 1] else 0
        if run == 3:
            return word
    return None


def mimic_start(slip):
    """Longest run of stamp times whose frame words show the sync pattern at this slip.

    Returns (first stamp time, length). Starting a front end at that stamp
    makes the false position look locked on sync alone for the whole run.
    """
    if not 1 <= slip < WORD_BITS:
        raise ValueError("slip must be 1 to 23")
    stamps = np.arange(STAMPS_PER_CYCLE, dtype=np.int64)
    words = frame_word(stamps // params.SAMPLES_PER_FRAME, stamps % params.SAMPLES_PER_FRAME)
    pair = (words << WORD_BITS) | np.roll(words, -1)
    seen = (pair >> (2 * WORD_BITS - 4 - slip)) & 0xF
    hit = np.concatenate([[0], (seen == params.SYNC_PATTERN).astype(np.int8), [0]])
    edges = np.flatnonzero(np.diff(hit))
    if len(edges) == 0:
        return None
    starts, ends = edges[0::2], edges[1::2]
    best = np.argmax(ends - starts)
    return int(starts[best]), int(ends[best] - starts[best])


# stimulus file

STIMULUS_MAGIC = "stps-stimulus"


def stop_periods(clock):
    """(first sample, count) of every run with the clock stopped."""
    edges = np.flatnonzero(np.diff(np.concatenate([[1], clock.astype(np.int8), [1]])))
    return [(int(a), int(b - a)) for a, b in zip(edges[0::2], edges[1::2])]


def write_stimulus(path, stream):
    stops = ",".join(f"{first}:{count}" for first, count in stop_periods(stream.clock))
    with open(path, "w") as out:
        out.write("# generated by model/stps/frontend.py (write_stimulus), do not edit\n")
        out.write(f"# {STIMULUS_MAGIC} group={stream.group} start_time={stream.start_time} "
                  f"samples={len(stream)} stops={stops or 'none'}\n")
        out.write("# frame data0 data1 data2 data3\n")
        for sample in range(len(stream)):
            words = [stream.frame[sample], *stream.data[:, sample]]
            out.write(" ".join(f"{int(w):06x}" for w in words) + "\n")


def read_stimulus(path):
    header = None
    rows = []
    with open(path) as source:
        for line in source:
            line = line.strip()
            if line.startswith("#"):
                fields = line[1:].split()
                if fields and fields[0] == STIMULUS_MAGIC:
                    header = dict(field.split("=") for field in fields[1:])
                continue
            if line:
                rows.append([int(token, 16) for token in line.split()])
    if header is None:
        raise ValueError(f"{path}: no {STIMULUS_MAGIC} header")
    if any(len(row) != 5 for row in rows):
        raise ValueError(f"{path}: every line must hold five words")
    table = np.array(rows, dtype=np.int64).reshape(-1, 5)
    if len(table) != int(header["samples"]):
        raise ValueError(f"{path}: header says {header['samples']} samples, file has {len(table)}")
    clock = np.ones(len(table), dtype=bool)
    if header["stops"] != "none":
        for stop in header["stops"].split(","):
            first, count = (int(v) for v in stop.split(":"))
            clock[first:first + count] = False
    return GroupStream(int(header["group"]), int(header["start_time"]), clock,
                       table[:, 0].copy(), table[:, 1:].T.copy())
