#!/usr/bin/env python3
"""Finger unit against model/stps/finger.py, every soft symbol bit for bit.

Each variant gets a few users of unit 0 with real scrambling codes, noisy
paths, assignments before and during the run, delay moves up and down, a
release and a replacement at a much earlier delay. With --slots 6 the
soft-handover slots 4 and 5 are assigned, moved and released too. With
--loading a finger is assigned and kept one half-chip down while the unit
still loads its user's code. With --corrupt one sample bit is flipped in the
RTL input only, and the run must then fail.
"""
import argparse
import pathlib
import shutil
import subprocess
import sys
from types import SimpleNamespace

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "model"))

from stps import finger, params  # noqa: E402

RTL = ["rtl/pkg/stps_pkg.sv", "rtl/lib/ebr_sdp.sv", "rtl/core/xbar_mult.sv", "rtl/core/finger_group.sv",
       "rtl/core/finger_front.sv", "rtl/core/finger_unit.sv"]
START = 3 * params.SAMPLES_PER_FRAME + 1_234
LMS_STEP = 4
H16 = np.repeat([1, -1], 8)
BITS = params.FINGER_BITS
RAIL = (1 << (BITS - 1)) - 1


class Case:
    def __init__(self, variant, seed, count):
        self.variant = variant
        self.rng = np.random.default_rng(seed)
        self.count = count
        self.antennas = params.VARIANTS[variant]["antennas_per_engine"]
        self.slots = params.FINGERS_PER_USER
        self.users = {}
        self.paths = {}
        self.records = []
        self.rails = []
        self.undefined = {}
        self.kept = None

    def user(self, number, frame_position):
        """A user whose frame stands at frame_position samples at START."""
        code = int(self.rng.integers(1 << 24))
        offset = (START - frame_position) % params.SAMPLES_PER_FRAME
        self.users[number] = (code, offset)

    def symbol_edge(self, user, after, position):
        """Effect time, from START, of the first slot after `after` whose previous
        data symbol is number `position` of its pilot."""
        offset = self.users[user][1]
        t = START + after + (offset - START - after) % 32
        while (t - 32 - offset) % params.SAMPLES_PER_FRAME // 32 % 16 != position:
            t += 32
        return t - START

    def path(self, user, delay, power=7.5):
        gains = self.rng.normal(size=8) + 1j * self.rng.normal(size=8)
        self.paths.setdefault(user, []).append((delay, power * gains / np.abs(gains)))

    def record(self, user, slot, action, delay, effect, lead=700):
        weights = [(int(self.rng.integers(-512, 512)), int(self.rng.integers(-512, 512)))
                   for _ in range(self.antennas)]
        if action == finger.ACTION_RELEASED:
            weights = [(0, 0)] * self.antennas
        self.records.append(SimpleNamespace(user=user, slot=slot, action=action, delay=delay,
                                            beam=0, weights=weights, effect_time=START + effect,
                                            issue=max(0, effect - lead)))

    def samples(self):
        t = START + np.arange(self.count)
        out = self.rng.normal(scale=11, size=(8, self.count)) \
            + 1j * self.rng.normal(scale=11, size=(8, self.count))
        for user, paths in self.paths.items():
            code_number, offset = self.users[user]
            chips = finger.frame_chips(code_number)
            chips = chips[:, 0] + 1j * chips[:, 1]
            bits = self.rng.integers(0, 2, size=(2, 8, finger.DATA_SYMBOLS_PER_FRAME))
            data = (1 - 2 * bits[0]) + 1j * (1 - 2 * bits[1])
            for delay, gains in paths:
                frame, within = np.divmod(t - offset - delay, params.SAMPLES_PER_FRAME)
                chip = within // 2
                value = chips[chip] * ((1 + 1j) + data[frame % 8, chip // 16] * H16[chip % 16]) / 2
                out += gains[:, None] * value[None, :]
        pairs = np.stack([np.round(out.real), np.round(out.imag)], axis=-1).astype(np.int64)
        # a few samples on the rails, which the chip filter clips symmetrically
        pairs[:, ::997] = RAIL
        pairs[:, 5::1009] = -RAIL
        pairs = np.clip(pairs, -RAIL, RAIL)
        # Windows in which every antenna is RAIL times one user's code, turned by
        # factor, so that the despreads and pilot sums of its fingers at the
        # path's delay and the one above reach the ends of their widths.
        for user, delay, first, length, factor in self.rails:
            code_number, offset = self.users[user]
            chips = finger.frame_chips(code_number)
            chips = chips[:, 0] + 1j * chips[:, 1]
            window = np.arange(first, first + length)
            chip = ((START + window - offset - delay) % params.SAMPLES_PER_FRAME) // 2
            turn = H16[chip % 16] if factor == "data" else factor
            value = RAIL * chips[chip] * turn
            pairs[:, window, 0] = value.real.astype(np.int64)
            pairs[:, window, 1] = value.imag.astype(np.int64)
        return pairs


def build_case(variant, seed, slots=4):
    b = variant == "B"
    count = 30_000 if not b else 34_000
    case = Case(variant, seed, count)
    case.slots = slots
    top = params.VARIANTS[variant]["delays"] - 1

    # user 0: frame starts just before the run, fingers at both ends of the delays
    case.user(0, 600)
    for d in (40, 41, top, 0):
        case.path(0, d)
    case.record(0, 0, finger.ACTION_ASSIGNED, 40, 2_200)
    case.record(0, 1, finger.ACTION_ASSIGNED, 41, 2_230)
    case.record(0, 2, finger.ACTION_ASSIGNED, top, 2_600)
    case.record(0, 3, finger.ACTION_ASSIGNED, 0, 3_000)
    # moves: even delay one down, dropping a pilot's last symbol, odd delay one up
    case.record(0, 0, finger.ACTION_KEPT, 39, case.symbol_edge(0, 9_000, 15))
    case.record(0, 1, finger.ACTION_KEPT, 42, 9_000)
    # a replacement far earlier, a release and a new assignment in that slot
    case.record(0, 2, finger.ACTION_ASSIGNED, 100, 14_000)
    case.record(0, 3, finger.ACTION_RELEASED, 0, 15_000)
    case.record(0, 3, finger.ACTION_ASSIGNED, 7, 19_500)

    # user 0 on the rails: data despreads of +2,016 and pilot sums of +-32,256
    case.rails += [(0, 40, 5_000, 1_100, "data"), (0, 40, 6_200, 1_100, 1j), (0, 40, 7_400, 1_100, -1)]

    # user 3: the code loader starts it in the middle of its frame, and the
    # frame wraps during the run
    case.user(3, 80_000)
    case.path(3, 300 if b else 200)
    case.record(3, 0, finger.ACTION_ASSIGNED, 300 if b else 200, 7_000)
    case.record(3, 1, finger.ACTION_ASSIGNED, 301 if b else 201, 7_000)
    # an even delay one down dropping a pilot's first symbol
    case.record(3, 0, finger.ACTION_KEPT, 299 if b else 199, case.symbol_edge(3, 18_000, 0))

    # user 6 (A) or 13 (B): odd offset, an assignment arriving in mid-run
    last = 13 if b else 6
    case.user(last, 1_001)
    case.path(last, 77)
    case.record(last, 2, finger.ACTION_ASSIGNED, 77, 12_345, lead=3_000)
    case.record(last, 3, finger.ACTION_ASSIGNED, 78, 12_345, lead=3_000)

    # the remaining slots of users 3 and 6, so that every slot of the unit is busy
    case.record(3, 2, finger.ACTION_ASSIGNED, 2 * top // 3, 13_000)
    case.record(3, 3, finger.ACTION_ASSIGNED, top // 3, 13_000)
    case.record(last, 0, finger.ACTION_ASSIGNED, 76, 13_100)
    case.record(last, 1, finger.ACTION_ASSIGNED, 300, 13_100)

    # With six slots user 0 also holds slots 4 and 5. Slot 4 moves up by one
    # and is later replaced far earlier, and slot 5 is released and assigned
    # again. User 1 then gets two fingers only, so that the adaptation never
    # serves more fingers than with four slots.
    if slots == 6:
        case.path(0, 200)
        case.path(0, 203)
        case.record(0, 4, finger.ACTION_ASSIGNED, 200, 3_400)
        case.record(0, 5, finger.ACTION_ASSIGNED, 203, 3_500)
        case.record(0, 4, finger.ACTION_KEPT, 201, 10_500)
        case.record(0, 5, finger.ACTION_RELEASED, 203, 12_000)
        case.record(0, 5, finger.ACTION_ASSIGNED, 41, 16_500)
        case.record(0, 4, finger.ACTION_ASSIGNED, 150, 20_000)

    # every other user of the unit with four fingers, so that each slot is
    # busy and the adaptation runs at its full rate; they start once the code
    # loader, which steps one chip per cycle, has reached every user. With
    # six slots a user's fingers take four of its six slots at random.
    users = params.VARIANTS[variant]["users"] // 4
    for u in range(users):
        if u in case.users:
            continue
        fingers = 2 if slots == 6 and u == 1 else 4
        case.user(u, int(case.rng.integers(300, 4_000)))
        delays = case.rng.choice(np.arange(0, top + 1, 3), size=fingers, replace=False)
        chosen = sorted(int(s) for s in case.rng.choice(slots, size=fingers, replace=False)) \
            if slots != 4 else range(4)
        for f, (s, d) in enumerate(zip(chosen, sorted(int(x) for x in delays))):
            case.path(u, d, power=3.75)
            case.record(u, s, finger.ACTION_ASSIGNED, d, 11_000 + 37 * u + 11 * f)

    # a user of another unit and a slot beyond the unit's, whose records must
    # be ignored
    other = 16 if not b else 40
    case.records.append(SimpleNamespace(user=other, slot=0, action=finger.ACTION_ASSIGNED,
                                        delay=5, beam=0, weights=[(1, 1)] * case.antennas,
                                        effect_time=START + 4_000, issue=1_000))
    case.records.append(SimpleNamespace(user=3, slot=slots, action=finger.ACTION_ASSIGNED,
                                        delay=5, beam=0, weights=[(1, 1)] * case.antennas,
                                        effect_time=START + 4_000, issue=1_100))
    case.records.sort(key=lambda r: r.issue)
    return case


def build_crowd_case(variant, seed):
    """Every user of the unit on one frame offset and its four fingers on two
    neighbouring delays, all assigned at one sample, so that the pilots of all
    fingers end within two samples and every adaptation job is its finger's
    first after an assignment. The allocator keeps a user's fingers two
    half-chips apart, but the unit takes any record."""
    b = variant == "B"
    case = Case(variant, seed, 34_000 if b else 30_000)
    for u in range(params.VARIANTS[variant]["users"] // 4):
        case.user(u, 600)
        case.path(u, 100, power=3.75)
        case.path(u, 101, power=3.75)
        for f in range(4):
            case.record(u, f, finger.ACTION_ASSIGNED, 100 + f % 2, 11_000)
    case.records.sort(key=lambda r: r.issue)
    return case


def build_loading_case(variant, seed):
    """Every user of the unit far into its frame, so that each code load takes
    thousands of samples, and the last user's finger assigned and then kept
    one half-chip down from an even delay while its code still loads. The
    kept move drops a symbol of a finger that has not yet finished one."""
    b = variant == "B"
    case = Case(variant, seed, 34_000 if b else 30_000)
    users = params.VARIANTS[variant]["users"] // 4
    top = params.VARIANTS[variant]["delays"] - 1
    for u in range(users):
        case.user(u, (99_000 - 3_250 * u) % params.SAMPLES_PER_FRAME)

    # the last user, loaded last
    last = users - 1
    case.path(last, 40)
    case.record(last, 0, finger.ACTION_ASSIGNED, 40, 2_000)
    case.record(last, 0, finger.ACTION_KEPT, 39, 6_000)
    case.kept = (last, 6_000)

    # A finger that takes effect before its user's code is loaded is not
    # defined until the bank restarts, so the last user's soft symbols are
    # left out of the comparison from the assignment's slot on.
    phase = case.users[last][1] % 32
    case.undefined[last] = -(-(START + 2_000 - phase) // 32)

    # The unit loads one user at a time, lowest first, in up to 6,700 samples
    # each, so user u is loaded 6,700 (u + 1) samples after the table was
    # written and its fingers are defined from then on. Their two delays
    # differ in parity, so that every sample reaches one of them.
    for u in range(4 if b else 3):
        first = int(case.rng.integers(0, top // 2))
        for f, d in enumerate((first, first + 2 * int(case.rng.integers(1, top // 4)) + 1)):
            case.path(u, d)
            case.record(u, f, finger.ACTION_ASSIGNED, d, 6_700 * (u + 1) + 11 * f)
    case.records.sort(key=lambda r: r.issue)
    return case


def pack_record(r):
    words = list(r.weights) + [(0, 0)] * (8 - len(r.weights))
    weights = 0
    for a, (re, im) in enumerate(words):
        weights |= (((im & 0x3FF) << 10) | (re & 0x3FF)) << (20 * a)
    value = r.user
    for width, field in ((params.FINGER_SLOT_BITS, r.slot), (2, r.action), (10, r.delay), (4, r.beam),
                         (160, weights), (32, r.effect_time & 0xFFFFFFFF)):
        value = (value << width) | field
    return (r.issue << 224) | value


def write_inputs(case, folder, corrupt):
    pairs = case.samples()
    with open(folder / "samples.hex", "w") as out:
        for j in range(case.count):
            word = 0
            for a in range(8):
                i, q = (int(v) & ((1 << BITS) - 1) for v in pairs[a, j])
                word |= ((i << BITS) | q) << (2 * BITS * a)
            if corrupt and j == case.count // 2:
                word ^= 1 << 3
            out.write(f"{(START + j) & 0xFFFFFFFF:08x}{word:0{4 * BITS}x}\n")
    with open(folder / "records.hex", "w") as out:
        for r in case.records:
            out.write(f"{pack_record(r):064x}\n")
    with open(folder / "users.hex", "w") as out:
        for user, (code, offset) in sorted(case.users.items()):
            out.write(f"{(user << 41) | (code << 17) | offset:016x}\n")
    return pairs


def expected(case, pairs, adapt):
    mine = [r for r in case.records if r.user in case.users]
    return finger.run_bank(pairs, START, case.users, mine, case.variant, step=LMS_STEP, adapt=adapt,
                           slots_per_user=case.slots)


def compare(case, result, log, adapt, crowd=False):
    failures = []
    lines = [line.split() for line in log.read_text().splitlines() if line.strip()]
    ends = [p for p in lines if p[0] == "E"]
    if any(p[0] == "X" for p in lines):
        failures.append("testbench watchdog")
    if not ends:
        return failures + ["log has no end record"]
    if ends[0][1] != "0":
        failures.append("the unit flagged a sample gap")
    if ends[0][3] != "0":
        failures.append("a lane overwrote a finished symbol before the combiner took it")
    if int(ends[0][2]) != len(case.records):
        failures.append(f"{ends[0][2]} of {len(case.records)} records taken")
    first, total = result.first_slot, result.soft.shape[1]
    seen = {}
    checked = nonzero = undefined = 0
    for p in lines:
        if p[0] != "S":
            continue
        user, slot, i, q = (int(x) for x in p[1:])
        if user not in case.users:
            failures.append(f"symbol of user {user}, which has no table entry")
            continue
        seen.setdefault(user, []).append(slot)
        if slot >= case.undefined.get(user, slot + 1):
            undefined += 1
            continue
        n = slot - first
        if 0 <= n < total:
            want = result.soft[user, n].tolist()
            checked += 1
            nonzero += want != [0, 0]
            if [i, q] != want:
                failures.append(f"user {user} slot {slot}: ({i}, {q}), model ({want[0]}, {want[1]})")
    for user in case.users:
        slots = sorted(seen.get(user, []))
        if not slots or slots != list(range(slots[0], slots[0] + len(slots))):
            failures.append(f"user {user}: slots missing or repeated")
            continue
        covered = [s for s in slots if first <= s < first + total]
        if len(covered) < total - 60:
            failures.append(f"user {user}: only {len(covered)} of {total} model slots sent")
    print(f"  {checked} symbols compared, {nonzero} of them nonzero, {undefined} undefined left out")
    if nonzero < 1000:
        failures.append("too few nonzero symbols to mean anything")

    # the case must reach what it is meant to exercise
    pilots = sum(len(t.pilots) for t in result.traces.values())
    joined = sum(bool(t.active.any()) for t in result.traces.values())
    dropped = sum(int(finger.dropped_slots(t.delay).sum()) for t in result.traces.values())
    print(f"  {len(result.traces)} fingers, {joined} in a sum, {pilots} pilot steps, "
          f"{dropped} symbols dropped by moves")
    if crowd:
        if joined < len(result.traces) or (adapt and pilots < 1000):
            failures.append("the crowded case no longer joins every finger or steps its pilots")
    elif case.kept:
        user, effect = case.kept
        loaded = {int(p[1]): int(p[2]) for p in lines if p[0] == "L"}
        print(f"  user {user} loaded at sample {loaded.get(user, 'none')}, kept move at {effect}")
        if not dropped or joined < len(result.traces) or loaded.get(user, case.count) <= effect:
            failures.append("the loading case no longer drops a symbol of a finger whose code still loads")
        for u in case.users:
            limit = 6_700 * (u - min(case.users) + 1)
            if limit < case.count and loaded.get(u, case.count) > limit:
                failures.append(f"user {u} loaded at sample {loaded.get(u, 'none')}, after {limit}")
    elif not dropped or joined < len(result.traces) - 1 or (adapt and pilots < 1000):
        failures.append("the case no longer exercises moves, joins or pilot steps")
    if case.slots > params.FINGERS_PER_USER:
        upper = [key for key, t in result.traces.items() if key[1] >= 4 and t.active.any()]
        print(f"  {len(upper)} fingers in slots 4 and 5 in a sum")
        if len({key[1] for key in upper}) < 2 or len({key[0] for key in upper}) < 3:
            failures.append("the case no longer joins fingers of slots 4 and 5 of several users")
    return failures[:20]


def verilate(variant, out, adapt, slots):
    value = 0 if variant == "A" else 1
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "3", "-O2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tb_finger",
               f"-GVARIANT={value}", f"-GADAPT={int(adapt)}", f"-GSLOTS_PER_USER={slots}", "--Mdir", str(out / "obj"), "-o", "tb",
               f"-I{ROOT / 'rtl/pkg'}", f"-I{ROOT / 'rtl/core'}"] \
        + [str(ROOT / f) for f in RTL] + [str(HERE / "tb_finger.sv")]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode:
        print(result.stdout[-3000:])
        raise SystemExit(f"verilator build failed for variant {variant}")
    return out / "obj" / "tb"


def run_variant(variant, seed, build, corrupt, adapt, crowd=False, slots=4, loading=False):
    out = build / ((variant if adapt else variant + "-fixed") + ("-crowd" if crowd else "")
                   + ("-loading" if loading else "") + (f"-{slots}" if slots != 4 else ""))
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    if crowd:
        case = build_crowd_case(variant, seed)
    elif loading:
        case = build_loading_case(variant, seed)
    else:
        case = build_case(variant, seed, slots)
    pairs = write_inputs(case, out, corrupt)
    binary = verilate(variant, out, adapt, slots)
    log = out / "events.log"
    # Every variable without a reset or an initial value, memories among them,
    # starts from random content drawn from the seed, as at a device's power-on.
    result = subprocess.run([str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{seed + 1}",
                             f"+samples={out / 'samples.hex'}",
                             f"+records={out / 'records.hex'}", f"+users={out / 'users.hex'}",
                             f"+sample_count={case.count}", f"+record_count={len(case.records)}",
                             f"+user_count={len(case.users)}", f"+log={log}"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode or not log.exists():
        print(result.stdout[-2000:])
        return [f"simulation exited with {result.returncode}"]
    return compare(case, expected(case, pairs, adapt), log, adapt, crowd)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", choices=["A", "B"], action="append")
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "finger")
    parser.add_argument("--corrupt", action="store_true", help="flip one input bit of the RTL")
    parser.add_argument("--fixed", action="store_true",
                        help="the build without adaptation against the model's fixed weights")
    parser.add_argument("--crowd", action="store_true",
                        help="every finger of the unit ending its pilot within a few samples")
    parser.add_argument("--slots", type=int, default=4, choices=[4, 6],
                        help="finger slots per user")
    parser.add_argument("--loading", action="store_true",
                        help="a finger kept one half-chip down while its user's code loads")
    args = parser.parse_args()
    status = 0
    name = ("finger fixed" if args.fixed else "finger") + (" crowd" if args.crowd else "") \
        + (" loading" if args.loading else "") + (f" {args.slots} slots" if args.slots != 4 else "")
    for variant in args.variant or ["A", "B"]:
        failures = run_variant(variant, args.seed, args.build, args.corrupt, not args.fixed, args.crowd,
                               args.slots, args.loading)
        for failure in failures:
            print(f"  {failure}")
        print(f"{'FAIL' if failures else 'PASS'} {name} {variant}")
        status |= bool(failures)
    return status


if __name__ == "__main__":
    sys.exit(main())
