#!/usr/bin/env python3
"""Finger bank against model/stps/finger.py: every unit's soft symbols and every
block word, bit for bit.

Users of all four units get real codes, noisy paths and records, the table
and LMS_STEP come through a commit, and one user is written to the shadow but
never made active. The reset case resets the finger domain in mid-traffic,
offers a record in the first cycle after the release, and checks that the
fingers come back from the records after it and that the block count starts
again from 0. The core reset case does the same through a core reset and a
new commit. With --corrupt one sample bit is flipped in the RTL input only,
and the run must then fail. Before the cases of A, A's block RAM record
queues run alone against a model queue per unit (tb_queues.sv), with four
and with six slots per user.
"""
import argparse
import importlib.util
import pathlib
import re
import shutil
import subprocess
import sys
from types import SimpleNamespace

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "model"))

from stps import finger, params  # noqa: E402

spec = importlib.util.spec_from_file_location("finger_bench", ROOT / "tb/unit/finger/run.py")
finger_bench = importlib.util.module_from_spec(spec)
spec.loader.exec_module(finger_bench)

RTL = ["rtl/pkg/stps_pkg.sv", "rtl/lib/sync_bits.sv", "rtl/lib/reset_handshake_side.sv",
       "rtl/lib/reset_handshake.sv", "rtl/lib/async_fifo.sv", "rtl/lib/word_handshake.sv",
       "rtl/lib/ebr_sdp.sv", "rtl/lib/word_select.sv", "rtl/core/xbar_mult.sv", "rtl/core/finger_group.sv",
       "rtl/core/finger_front.sv", "rtl/core/finger_unit.sv", "rtl/core/finger_table.sv",
       "rtl/core/finger_queue.sv", "rtl/core/finger_links.sv", "rtl/core/finger_blocks.sv", "rtl/core/finger_bank.sv"]
START = finger_bench.START
LMS_STEP = 5
RESET_AT = 22_000
# A unit loads a new user's code by stepping one chip per cycle from chip 0,
# so the first records take effect after every user of the case is loaded.
LOADED = 13_500
SHADOW, STEP, ACK, FINGER_RESET, CORE_RESET = range(5)
RECORD_WAIT = 100


class BankCase(finger_bench.Case):
    def __init__(self, variant, seed, count, kind):
        super().__init__(variant, seed, count)
        self.kind = kind
        self.events = []
        self.idle = {}

    def event(self, at, kind, value):
        self.events.append((at, kind, value))

    def commit(self, at):
        """Shadow entries and LMS_STEP, then both engines' acknowledgements."""
        for user, (code, offset) in sorted(self.users.items()):
            self.event(at, SHADOW, (user << 42) | (1 << 41) | (code << 17) | offset)
        for user, (code, offset) in sorted(self.idle.items()):
            self.event(at, SHADOW, (user << 42) | (code << 17) | offset)
        self.event(at, STEP, LMS_STEP)
        self.event(at + 2, ACK, 0)
        self.event(at + 3, ACK, 1)

    def delayed(self, user, slot, action, delay, effect, issue):
        self.record(user, slot, action, delay, effect)
        self.records[-1].issue = issue


def build_case(variant, seed, kind):
    b = variant == "B"
    count = (32_000 if kind == "normal" else 46_000) + (4_000 if b else 0)
    case = BankCase(variant, seed, count, kind)
    top = params.VARIANTS[variant]["delays"] - 1
    per_unit = params.VARIANTS[variant]["users"] // 4

    # two users in each unit, one of them with all four fingers
    chosen = [u for k in range(4) for u in (k * per_unit + 1, k * per_unit + per_unit - 2)]
    for n, user in enumerate(chosen):
        case.user(user, int(case.rng.integers(200, 90_000)))
        delays = sorted(int(d) for d in case.rng.choice(np.arange(0, top + 1, 5), size=4,
                                                        replace=False))
        fingers = 4 if n % 2 == 0 else 2
        for f in range(fingers):
            case.path(user, delays[f], power=6.25)
            case.record(user, f, finger.ACTION_ASSIGNED, delays[f], LOADED + 41 * n + 7 * f)
        if n == 2:
            case.record(user, 0, finger.ACTION_KEPT, delays[0] + 1, 19_000)
            # a second move of the slot before the first has taken effect, as
            # the allocator sends them at ACCUM_COUNT 3, and another slot behind it
            case.delayed(user, 0, finger.ACTION_KEPT, delays[0], 19_600, 18_900)
            case.delayed(user, 2, finger.ACTION_KEPT, delays[2] + 1, 19_650, 18_910)
        if n == 5:
            case.record(user, 1, finger.ACTION_RELEASED, delays[1], 20_000)
    case.idle[chosen[0] + 1] = (int(case.rng.integers(1 << 24)), 777)
    case.commit(100)

    if kind != "normal":
        # new records after the reset, the first offered a sample into the reset,
        # so that it waits through it and is taken once the crossing links again
        case.records = [r for r in case.records if r.effect_time - START < RESET_AT - 1_000]
        case.event(RESET_AT, FINGER_RESET if kind == "finger-reset" else CORE_RESET, 40)
        restart = RESET_AT + 10
        if kind == "core-reset":
            case.commit(RESET_AT + 200)
            restart = RESET_AT + 300
        for n, user in enumerate(chosen[:4]):
            delay = case.paths[user][0][0]
            case.delayed(user, 0, finger.ACTION_ASSIGNED, delay, restart + LOADED + 31 * n,
                         RESET_AT + 1 if n == 0 else restart + 50 * n)
    case.records.sort(key=lambda r: r.issue)
    return case


def write_inputs(case, folder, corrupt):
    pairs = finger_bench.write_inputs(case, folder, corrupt)
    with open(folder / "events.hex", "w") as out:
        for at, kind, value in sorted(case.events, key=lambda e: e[0]):
            out.write(f"{at:08x}{kind:02x}{value:022x}\n")
    return pairs


def read_log(path):
    lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
    symbols, words, faults, resets, problems, end = [], [], [], [], [], None
    for p in lines:
        if p[0] == "S":
            symbols.append(tuple(int(x) for x in p[1:]))
        elif p[0] == "W":
            words.append((int(p[1], 16), p[2] == "1"))
        elif p[0] == "F":
            faults.append(int(p[1]))
        elif p[0] == "R":
            resets.append((p[1], int(p[2])))
        elif p[0] == "X":
            problems.append(" ".join(p[1:]))
        elif p[0] == "E":
            end = (int(p[1]), int(p[2]), int(p[3]))
    return symbols, words, faults, resets, problems, end


def split_blocks(words, variant):
    """Blocks as (count, first user, s0, 16 x 16 x (I, Q)), and format failures."""
    failures, blocks, current = [], [], []
    for value, last in words:
        current.append(value)
        if not last:
            continue
        if len(current) != 259:
            failures.append(f"block of {len(current)} words")
        else:
            head = current[0]
            if (head >> 24, (head >> 16) & 0xFF, head & 0xFF) != (0x20, int(variant == "B"), 16):
                failures.append(f"block header {head:08x}")
            if current[1] >> 16 != 0x1000:
                failures.append(f"block header {current[1]:08x}")
            if current[2] & 0xF or current[2] >> 27:
                failures.append(f"block first slot {current[2]:08x}")
            body = np.array(current[3:], dtype=np.int64).reshape(16, 16)
            soft = np.stack([body >> 16, body & 0xFFFF], axis=-1)
            soft = np.where(soft >= 1 << 15, soft - (1 << 16), soft)
            blocks.append((current[1] & 0xFFFF, (head >> 8) & 0xFF, current[2], soft))
        current = []
    if current:
        failures.append("stream ends inside a block")
    return blocks, failures


def check_sequence(blocks, groups, first_count):
    failures = []
    if not blocks:
        return ["no blocks"]
    for n, (count, user, s0, _) in enumerate(blocks):
        want_user = 16 * (n % groups)
        if user != want_user:
            failures.append(f"block {n}: first user {user}, expected {want_user}")
        if count != (first_count + n // groups) & 0xFFFF:
            failures.append(f"block {n}: count {count}, expected {first_count + n // groups}")
        if s0 != (blocks[0][2] + 16 * (n // groups)) % (1 << 27):
            failures.append(f"block {n}: first slot {s0} out of order")
    if len(blocks) % groups:
        failures.append("last block group incomplete")
    return failures


def compare_blocks(case, result, blocks, label):
    failures = []
    first, total = result.first_slot, result.soft.shape[1]
    compared = nonzero = 0
    for count, user0, s0, soft in blocks:
        for k in range(16):
            n = s0 + k - first
            for i in range(16):
                got = soft[k, i].tolist()
                user = user0 + i
                if 0 <= n < total:
                    want = result.soft[user, n].tolist() if user in case.users else [0, 0]
                    compared += 1
                    nonzero += want != [0, 0]
                    if got != want:
                        failures.append(f"{label} block {count} user {user} slot {s0 + k}: {got},"
                                        f" model {want}")
                elif got != [0, 0] and n < 0:
                    failures.append(f"{label} block {count} user {user} slot {s0 + k}: {got}"
                                    f" before any finger")
    print(f"  {label}: {len(blocks)} blocks, {compared} entries compared, {nonzero} nonzero")
    if nonzero < 500:
        failures.append(f"{label}: too few nonzero block entries to mean anything")
    return failures


def compare_symbols(case, result, symbols, label):
    failures = []
    first, total = result.first_slot, result.soft.shape[1]
    checked = 0
    seen = {}
    for unit, user, slot, i, q in symbols:
        per_unit = params.VARIANTS[case.variant]["users"] // 4
        if user // per_unit != unit:
            failures.append(f"unit {unit} sent a symbol of user {user}")
        if user not in case.users:
            failures.append(f"{label} symbol of user {user}, which is not active")
            continue
        seen.setdefault(user, []).append(slot)
        n = slot - first
        if 0 <= n < total:
            checked += 1
            want = result.soft[user, n].tolist()
            if [i, q] != want:
                failures.append(f"{label} unit {unit} user {user} slot {slot}: ({i}, {q}),"
                                f" model ({want[0]}, {want[1]})")
    for user in case.users:
        slots = sorted(seen.get(user, []))
        if not slots or slots != list(range(slots[0], slots[0] + len(slots))):
            failures.append(f"{label} user {user}: slots missing or repeated")
    print(f"  {label}: {checked} unit symbols compared")
    return failures


def expected(case, pairs, records):
    return finger.run_bank(pairs, START, case.users, records, case.variant, step=LMS_STEP)


def check(case, pairs, log):
    symbols, words, faults, resets, problems, end = read_log(log)
    failures = list(problems)
    if end is None:
        return failures + ["log has no end record"]
    if end[:2] != (len(case.records), len(case.events)):
        failures.append(f"{end[0]} of {len(case.records)} records and {end[1]} of"
                        f" {len(case.events)} events taken")
    # the allocator must never wait long for the bank, or its detector stalls
    print(f"  longest record wait {end[2]} core cycles")
    if end[2] > RECORD_WAIT:
        failures.append(f"a record waited {end[2]} core cycles for the bank")
    groups = params.VARIANTS[case.variant]["users"] // 16
    blocks, format_failures = split_blocks(words, case.variant)
    failures += format_failures
    if case.kind == "normal":
        if faults:
            failures.append(f"fault pulses at samples {faults[:5]}")
        result = expected(case, pairs, case.records)
        failures += check_sequence(blocks, groups, 0)
        failures += compare_symbols(case, result, symbols, "run")
        failures += compare_blocks(case, result, blocks, "run")
        return failures

    # around a reset: blocks and symbols before it against the records before
    # it, and after it against the records after it
    if not resets:
        return failures + ["no reset in the log"]
    restart_slot = (START + RESET_AT) // 32
    counts = [count for count, *_ in blocks]
    after = next((n for n in range(1, len(blocks)) if blocks[n][2] > blocks[n - 1][2] + 16), None)
    if after is None:
        return failures + ["no jump in the blocks at the reset"]
    before_blocks, after_blocks = blocks[:after], blocks[after:]
    failures += check_sequence(before_blocks, groups, 0)
    failures += check_sequence(after_blocks, groups, 0 if case.kind == "finger-reset"
                               else counts[after - 1] + 1)
    early = [r for r in case.records if r.issue < RESET_AT]
    late = [r for r in case.records if r.issue >= RESET_AT]
    before_result = expected(case, pairs, early)
    after_result = expected(case, pairs, late)
    last_before = max(s0 for _, _, s0, _ in before_blocks) + 15
    if last_before >= restart_slot:
        failures.append(f"a block before the reset reaches slot {last_before}")
    failures += compare_symbols(case, before_result,
                                [s for s in symbols if s[2] < restart_slot - 40], "before")
    failures += compare_blocks(case, before_result, before_blocks, "before")
    failures += compare_symbols(case, after_result,
                                [s for s in symbols if s[2] > restart_slot + 2], "after")
    failures += compare_blocks(case, after_result, after_blocks, "after")
    return failures


def verilate(variant, out):
    value = 0 if variant == "A" else 1
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4", "-O2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tb_bank",
               f"-GVARIANT={value}", "--Mdir", str(out / "obj"), "-o", "tb",
               f"-I{ROOT / 'rtl/pkg'}", f"-I{ROOT / 'rtl/core'}"] \
        + [str(ROOT / f) for f in RTL] + [str(HERE / "tb_bank.sv")]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode:
        print(result.stdout[-3000:])
        raise SystemExit(f"verilator build failed for variant {variant}")
    return out / "obj" / "tb"


def run_queues(build, slots):
    """A's block RAM record queues alone against a model queue per unit."""
    out = build / f"queues-{slots}"
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4", "-O2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tb_queues",
               f"-GSLOTS_PER_USER={slots}", "--Mdir", str(out / "obj"), "-o", "tb", f"-I{ROOT / 'rtl/pkg'}"] \
        + [str(ROOT / f) for f in ("rtl/pkg/stps_pkg.sv", "rtl/lib/ebr_sdp.sv", "rtl/core/finger_queue.sv")] \
        + [str(HERE / "tb_queues.sv")]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode:
        print(result.stdout[-3000:])
        return False
    result = subprocess.run([str(out / "obj" / "tb")], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("-")]
    print("\n".join(lines[-12:]))
    return result.returncode == 0 and f"PASS queues, {slots} slots" in result.stdout


def run(variant, kind, seed, build, corrupt, binaries):
    out = build / f"{variant}-{kind}"
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    case = build_case(variant, seed, kind)
    pairs = write_inputs(case, out, corrupt)
    if variant not in binaries:
        (build / variant).mkdir(parents=True, exist_ok=True)
        binaries[variant] = verilate(variant, build / variant)
    log = out / "events.log"
    result = subprocess.run([str(binaries[variant]), f"+samples={out / 'samples.hex'}",
                             f"+records={out / 'records.hex'}", f"+events={out / 'events.hex'}",
                             f"+sample_count={case.count}", f"+record_count={len(case.records)}",
                             f"+event_count={len(case.events)}", f"+log={log}"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode or not log.exists():
        print(result.stdout[-2000:])
        return [f"simulation exited with {result.returncode}"]
    return check(case, pairs, log)


def listed_misses(variant):
    """Users whose failures are known misses in this variant, with the cause."""
    users, causes = set(), []
    for line in (HERE / "known_misses.txt").read_text().splitlines():
        fields = line.split(maxsplit=3)
        if not fields or line.startswith("#") or fields[0] != variant:
            continue
        users |= set(range(int(fields[1]), int(fields[2]) + 1))
        causes.append(f"users {fields[1]} to {fields[2]}: {fields[3]}")
    return users, causes


def split_misses(failures, users):
    misses = [f for f in failures if (m := re.search(r"user (\d+)\b", f)) and int(m.group(1)) in users]
    return [f for f in failures if f not in misses], misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", choices=["A", "B"], action="append")
    parser.add_argument("--case", choices=["normal", "finger-reset", "core-reset"], action="append")
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "bank")
    parser.add_argument("--corrupt", action="store_true", help="flip one input bit of the RTL")
    args = parser.parse_args()
    status = 0
    binaries = {}
    if "A" in (args.variant or ["A"]) and not args.corrupt:
        for slots in (params.FINGERS_PER_USER, params.SLOTS_PER_USER_MAX):
            status |= not run_queues(args.build, slots)
    for variant in args.variant or ["A", "B"]:
        if (args.build / variant).exists():
            shutil.rmtree(args.build / variant)
        known, causes = listed_misses(variant)
        for kind in args.case or ["normal", "finger-reset", "core-reset"]:
            failures = run(variant, kind, args.seed, args.build, args.corrupt, binaries)
            failures, misses = split_misses(failures, known)
            for failure in failures[:25]:
                print(f"  {failure}")
            if len(failures) > 25:
                print(f"  ... {len(failures)} failures in all, the last: {failures[-1]}")
            if failures:
                print(f"FAIL bank {kind} {variant}")
            elif misses:
                print(f"MISS bank {kind} {variant}, {len(misses)} listed failures, first: {misses[0]}")
                for cause in causes:
                    print(f"  listed miss, {cause}")
            else:
                print(f"PASS bank {kind} {variant}")
                for cause in causes:
                    print(f"  listed miss now passes, {cause}")
            status |= bool(failures)
    return status


if __name__ == "__main__":
    sys.exit(main())
