#!/usr/bin/env python3
"""Unit test of the path detector, allocator, report and dump against the model.

Each case writes planted grids, weight tables and a command script, runs the
Verilator build of tb_detect and compares every report, dump payload and finger
record with model/stps/detect.py and model/stps/eth.py.
"""
import argparse
import pathlib
import shutil
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "model"))

from stps import detect, eth, params  # noqa: E402

RTL = ["rtl/pkg/stps_pkg.sv", "rtl/lib/ebr_sdp.sv", "rtl/lib/stream_slice.sv", "rtl/core/report_tx.sv", "rtl/core/dump_tx.sv",
       "rtl/core/finger_alloc.sv", "rtl/core/path_detector.sv"]
CELLS = 8192
WORD_MAX = (1 << 32) - 1
MAX_GRIDS = 48


class Grid:
    """One planted grid with its descriptor."""

    def __init__(self, engine, user, values, threshold, rng, dump=False, marked=None):
        self.engine = engine
        self.user = user
        self.values = values
        self.threshold = threshold
        self.dump = dump
        self.page = int(rng.integers(2))
        self.version = int(rng.integers(1 << 16))
        self.accum_count = int(rng.integers(1, 256))
        self.first_symbol = int(rng.integers(params.PILOT_SYMBOLS_PER_FRAME))
        self.first_time = int(rng.integers(1 << 32))
        self.last_start = int(rng.integers(1 << 32))
        self.marked = bool(rng.integers(2)) if marked is None else marked
        self.expect_dump = None
        self.truncate = False
        self.during_dump = False


class Case:
    def __init__(self, variant, seed):
        self.variant = variant
        shape = params.VARIANTS[variant]
        self.beams = shape["beams"]
        self.delays = shape["delays"]
        self.users_per_engine = shape["users_per_engine"]
        self.antennas = shape["antennas_per_engine"]
        self.rng = np.random.default_rng(seed)
        self.grids = []
        self.script = []
        self.weights = self.rng.integers(-512, 512, size=(2, 2, 16, 8, 2))

    # grids

    def noise(self, level=2000):
        return self.rng.integers(0, level, size=(self.delays, self.beams)).astype(np.int64)

    def plant(self, values, delay, power, beam=None, tie_beam=False):
        beam = int(self.rng.integers(self.beams)) if beam is None else beam
        values[delay, :] = np.minimum(values[delay, :], power - 1)
        values[delay, beam] = power
        if tie_beam and beam + 1 < self.beams:
            values[delay, beam + 1:] = power
        return values

    def peaks_grid(self, delays, low=50_000, high=400_000, level=2000):
        values = self.noise(level)
        for d in delays:
            self.plant(values, d, int(self.rng.integers(low, high)), tie_beam=self.rng.random() < 0.2)
        return values

    def add(self, engine, user, values, threshold=None, **options):
        threshold = int(self.rng.integers(20, 80)) if threshold is None else threshold
        grid = Grid(engine, user, np.asarray(values, dtype=np.int64), threshold, self.rng, **options)
        self.grids.append(grid)
        self.script.append(("grid", grid))
        return grid

    def user(self, engine, number):
        return engine * self.users_per_engine + number

    def moved(self, delays):
        """Delays of the next grid of a user: kept, moved by one, moved by two, dropped, new."""
        out = []
        for d in delays:
            step = self.rng.choice(["keep", "keep", "one", "two", "drop"])
            if step == "keep":
                out.append(d)
            elif step == "one":
                out.append(d + int(self.rng.choice([-1, 1])))
            elif step == "two":
                out.append(d + int(self.rng.choice([-2, 2])))
        while len(out) < int(self.rng.integers(2, 7)):
            out.append(int(self.rng.integers(self.delays)))
        out = sorted({min(max(d, 0), self.delays - 1) for d in out})
        # keep planted peaks apart so that each stays a local maximum
        kept = []
        for d in out:
            if not kept or d - kept[-1] >= 3:
                kept.append(d)
        return kept

    def special(self, kind):
        nd = self.delays
        values = self.noise()
        threshold = None
        if kind == "edges":
            self.plant(values, 0, 300_000)
            self.plant(values, nd - 1, 310_000)
            self.plant(values, nd // 2, 290_000)
        elif kind == "ties":
            for d in (40, 90, 140, 190, 240):
                self.plant(values, d, 123_456, tie_beam=True)
            self.plant(values, 300, 123_457)
        elif kind == "plateau":
            beam = 2
            self.plant(values, 100, 200_000, beam)
            values[101, :] = 1000
            values[101, beam] = 200_000
            self.plant(values, 300, 150_000, beam)
            values[299, :] = 1000
            values[299, beam] = 150_000
        elif kind == "many":
            for i, d in enumerate(range(20, nd - 20, nd // 12)):
                self.plant(values, d, 100_000 + 1000 * (i % 4))
        elif kind == "zero":
            values[:] = 0
        elif kind == "saturated":
            values[:] = (1 << 32) - 1
            values[5, 3] = 7
            threshold = 255
        elif kind == "large":
            values = self.rng.integers(1 << 29, 1 << 30, size=(nd, self.beams)).astype(np.int64)
            self.plant(values, 77, (1 << 32) - 1)
            threshold = int(self.rng.integers(17, 100))
        elif kind == "near":
            values, threshold = self.near_threshold()
        elif kind in ("dense_even", "dense_odd"):
            # a candidate at every other delay, so B finds one in every cycle,
            # from a few values so that most of them tie
            values = self.noise(1000)
            for d in range(kind == "dense_odd", nd, 2):
                self.plant(values, d, 100_000 + 1000 * int(self.rng.integers(4)))
            threshold = 16
        elif kind == "top":
            # saturated peaks ahead of later, smaller ones
            for d, power in ((50, WORD_MAX), (100, 20_000_000), (300, 20_000_000),
                             (400, 2_000_000_000), (nd - 40, WORD_MAX)):
                self.plant(values, d, power)
            threshold = 16
        else:
            raise ValueError(kind)
        return values, threshold

    def near_threshold(self):
        """Peaks at exactly TH (rejected) and TH + 1 (accepted), with THRESHOLD 16 so TH = F."""
        nd = self.delays
        values = self.noise(100)
        at, above, spare = 200, 400, 40
        for d in (spare, 100, 300, nd - 60):
            self.plant(values, d, 200_000)
        for d in (at, above):
            values[d - 1, :] = 10
            values[d + 1, :] = 10
        for _ in range(8):
            values[at, :] = 0
            values[above, :] = 0
            profile = values.max(axis=1)
            rest = int(profile.sum())
            target = rest // (nd - 2)
            values[at, 0] = target
            values[above, 1] = target + 1
            total = int(values.max(axis=1).sum())
            delta = target * nd - total
            cell = int(values[spare].argmax())
            values[spare, cell] += delta
            if values[spare, cell] < 0:
                values[spare, cell] = 0
            profile = values.max(axis=1)
            floor = int(profile.sum()) >> (nd.bit_length() - 1)
            if floor == target and profile[at] == target and profile[above] == target + 1:
                peaks = [p.delay for p in detect.detect(values, 16).peaks]
                if at in peaks or above not in peaks:
                    raise RuntimeError("threshold case does not separate its two peaks")
                return values, 16
        raise RuntimeError("could not place peaks at the threshold")

    # files

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        if len(self.grids) > MAX_GRIDS:
            raise ValueError("too many grids for the testbench store")
        with open(folder / "grids.hex", "w") as out:
            for grid in self.grids:
                out.write("".join(f"{int(v):08x}\n" for v in grid.values.reshape(-1)))
        with open(folder / "weights.hex", "w") as out:
            for e in range(2):
                for parity in range(2):
                    for beam in range(16):
                        word = 0
                        for a in range(8):
                            re, im = (int(x) for x in self.weights[e, parity, beam, a])
                            word |= (((im & 0x3FF) << 10) | (re & 0x3FF)) << (20 * a)
                        out.write(f"{word:040x}\n")
        lines = []
        for item in self.script:
            if item[0] == "grid":
                g = item[1]
                lines.append(f"grid {g.engine} {self.grids.index(g)} {g.user} {g.page} {g.version}"
                             f" {g.accum_count} {g.first_symbol} {g.first_time} {g.last_start}"
                             f" {int(g.marked)} {g.threshold} {int(g.dump)}")
            else:
                lines.append(" ".join(str(x) for x in item))
        (folder / "script.txt").write_text("\n".join(lines) + "\n")


def build_case(variant, seed):
    case = Case(variant, seed)
    rng = case.rng
    script = case.script

    # allocator sequences on two users per engine, throttled streams
    script.append(("ready", 70, 60, 70))
    users = [case.user(0, 1), case.user(0, 3), case.user(1, 2), case.user(1, 5)]
    delays = {u: sorted(set(int(x) for x in rng.integers(5, case.delays - 5, size=5))) for u in users}
    for round_index in range(5):
        for u in users:
            engine = u // case.users_per_engine
            delays[u] = case.moved(delays[u]) if round_index else case.moved(delays[u])
            case.add(engine, u, case.peaks_grid(delays[u]))
        if round_index == 1:
            script.append(("wait", int(rng.integers(50, 3000))))

    # special grids
    for i, kind in enumerate(["edges", "ties", "plateau", "many", "zero", "saturated", "large",
                              "near"]):
        values, threshold = case.special(kind)
        case.add(i % 2, case.user(i % 2, 7 + i), values, threshold)
    script.append(("idle",))

    # finger reset between grids, then every user again
    script.append(("finger_reset", 3))
    for u in users:
        delays[u] = case.moved(delays[u])
        case.add(u // case.users_per_engine, u, case.peaks_grid(delays[u]))
    script.append(("idle",))

    # finger reset while a record waits
    u = users[0]
    delays[u] = [d + 40 for d in delays[u][:2]] + [case.delays - 30]
    case.add(0, u, case.peaks_grid(delays[u]))
    script.append(("reset_on_record", u, 4))
    script.append(("idle",))
    case.add(0, u, case.peaks_grid(case.moved(delays[u])))
    script.append(("idle",))

    # a full dump on a slow stream, with a second request refused while it runs
    script.append(("ready", 90, 35, 100))
    g = case.add(0, case.user(0, 2), case.peaks_grid([10, 300]), dump=True)
    g.expect_dump = True
    g = case.add(1, case.user(1, 9), case.peaks_grid([50]), dump=True)
    g.expect_dump = False
    g = case.add(0, case.user(0, 4), case.peaks_grid([60, 70]))
    g.during_dump = True
    script.append(("idle",))

    # a dump cut by the engine after a few payloads (the scan takes about 8,800
    # cycles), and one cut before it starts
    script.append(("ready", 100, 50, 100))
    g = case.add(1, case.user(1, 4), case.peaks_grid([5, 600 % case.delays]), dump=True)
    g.expect_dump = True
    g.truncate = True
    script.append(("want", 1, 13000))
    script.append(("idle",))
    g = case.add(0, case.user(0, 6), case.peaks_grid([33]), dump=True)
    g.expect_dump = True
    g.truncate = True
    script.append(("want", 0, 1))
    script.append(("idle",))

    # full-rate dump on engine 1 while engine 0 keeps sending grids
    script.append(("ready", 100, 100, 100))
    g = case.add(1, case.user(1, 11), case.peaks_grid([100, 101 + 2, 500 % case.delays]), dump=True)
    g.expect_dump = True
    for u in users[:2]:
        delays[u] = case.moved(delays[u])
        case.add(0, u, case.peaks_grid(delays[u]))
    script.append(("idle",))

    # back-to-back candidates and saturated peaks in the sorted list
    for i, kind in enumerate(["dense_even", "dense_odd", "top"]):
        values, threshold = case.special(kind)
        case.add(i % 2, case.user(i % 2, 13 + i), values, threshold)
    return case


# comparison

def parse_log(path):
    events = []
    for line in path.read_text().splitlines():
        parts = line.split()
        if parts:
            events.append(parts)
    return events


def record_fields(parts):
    user, slot, action, delay, beam = (int(x) for x in parts[1:6])
    word = int(parts[6], 16)
    weights = []
    for a in range(8):
        field = (word >> (20 * a)) & 0xFFFFF
        re, im = field & 0x3FF, field >> 10
        weights.append((re - 1024 if re & 0x200 else re, im - 1024 if im & 0x200 else im))
    return (user, slot, action, delay, beam, tuple(weights), int(parts[7], 16))


def expected_record(record):
    weights = list(record.weights) + [(0, 0)] * (8 - len(record.weights))
    return (record.user, record.slot, record.action, record.delay, record.beam, tuple(weights),
            record.effect_time & 0xFFFFFFFF)


def compare(case, events):
    failures = []
    variant_code = 0 if case.variant == "A" else 1

    # split the log
    reports, dumps, records, resets = [], [], [], []
    report_words, dump_words = [], []
    truncations = starts = 0
    releases = []
    finished = None
    # the dump that was running as each report ended, by its start count
    report_dump, dump_ends = [], {}
    for parts in events:
        kind = parts[0]
        if kind == "R":
            report_words.append(int(parts[1], 16))
            if parts[2] == "1":
                reports.append(b"".join(w.to_bytes(4, "big") for w in report_words))
                report_words = []
                report_dump.append((starts, len(dumps)))
        elif kind == "D":
            dump_words.append(int(parts[1], 16))
            if parts[2] == "1":
                dumps.append(b"".join(w.to_bytes(4, "big") for w in dump_words))
                dump_words = []
                dump_ends[starts] = len(dumps)
        elif kind == "A":
            records.append(record_fields(parts))
        elif kind == "F":
            resets.append((parts[1] == "1", int(parts[2]), int(parts[3])))
        elif kind == "T":
            truncations += 1
        elif kind == "S":
            starts += 1
        elif kind == "L":
            releases.append((int(parts[2]), int(parts[3])))
        elif kind == "E":
            finished = int(parts[1])
        elif kind == "X":
            failures.append("testbench watchdog")
    if finished is None:
        failures.append("log has no end record")
    elif finished:
        failures.append(f"testbench counted {finished} stream errors")
    if report_words or dump_words:
        failures.append("a payload stream stopped inside a payload")
    # a cut dump leaves its unread cells, which the next grid's first symbol overwrites
    uncleared = [i for nonzero, i in releases if nonzero and not case.grids[i].truncate]
    if uncleared:
        failures.append(f"{len(uncleared)} pages released with cells not cleared, first grid"
                        f" {uncleared[0]}")
    if len(releases) != len(case.grids):
        failures.append(f"{len(releases)} pages released, {len(case.grids)} grids")
    if len(reports) != len(case.grids):
        failures.append(f"{len(reports)} reports for {len(case.grids)} grids")

    queues = {0: [g for g in case.grids if g.engine == 0], 1: [g for g in case.grids if g.engine == 1]}
    allocator = detect.Allocator()
    counts = {}
    expected_records = []
    dumped = []
    reset_index = 0
    for index, payload in enumerate(reports):
        if len(payload) != 124:
            failures.append(f"report {index}: {len(payload)} bytes")
            continue
        report = eth.PeakReport.unpack(payload)
        if not queues.get(report.engine):
            failures.append(f"report {index}: engine {report.engine} has no grid left")
            continue
        grid = queues[report.engine].pop(0)
        # a grid of the dumping engine is reported while the dump still runs
        if grid.during_dump:
            started, sent = report_dump[index]
            if not started or dump_ends.get(started, 0) <= sent:
                failures.append(f"report {index} (engine {grid.engine} user {grid.user}) waited"
                                f" for the dump before it")

        # a reset between grids counts from the report after it
        while reset_index < len(resets) and not resets[reset_index][0] \
                and resets[reset_index][1] <= index:
            allocator.reset()
            reset_index += 1

        found = detect.detect(grid.values, grid.threshold)
        parity = grid.version & 1
        table = np.array([[case.weights[grid.engine, parity, b, a] for a in range(case.antennas)]
                          for b in range(16)])
        slots = allocator.update(grid.user, found.peaks, grid.last_start + params.EFFECT_DELAY,
                                 table)
        count = counts.get(grid.user, 0)
        counts[grid.user] = count + 1
        if not grid.dump and report.dump_follows:
            failures.append(f"report {index}: dump flag without a request")
        if grid.expect_dump is not None and report.dump_follows != grid.expect_dump:
            failures.append(f"report {index}: dump flag {report.dump_follows},"
                            f" expected {grid.expect_dump}")
        info = type("GridInfo", (), dict(engine=grid.engine, user=grid.user,
                                         accum_count=grid.accum_count,
                                         first_symbol=grid.first_symbol,
                                         first_time=grid.first_time))
        model = eth.peak_report(case.variant, info, found, slots, count, grid.version, grid.marked, report.dump_follows)
        if payload != model.pack():
            failures.append(f"report {index} (engine {grid.engine} user {grid.user}):"
                            f" {describe(payload, model.pack())}")
        sent = [expected_record(s) for s in slots if s.sent]

        # a reset while one of this grid's records waits drops that one and the rest
        first = len(expected_records)
        if reset_index < len(resets) and resets[reset_index][0] \
                and first <= resets[reset_index][2] < first + len(sent):
            sent = sent[:resets[reset_index][2] - first]
            allocator.reset()
            reset_index += 1
        expected_records += sent
        if report.dump_follows:
            dumped.append((grid, count))

    if records != expected_records:
        for n, (got, want) in enumerate(zip(records, expected_records)):
            if got != want:
                failures.append(f"record {n}: {got[:5]} effect {got[6]:08x},"
                                f" model {want[:5]} effect {want[6]:08x}"
                                + ("" if got[5] == want[5] else ", weights differ"))
                break
        if len(records) != len(expected_records):
            failures.append(f"{len(records)} records, model {len(expected_records)}")
    if reset_index != len(resets):
        failures.append(f"{len(resets) - reset_index} finger resets not placed")

    # dumps, in report order
    expected_truncations = sum(1 for g, _ in dumped if g.truncate)
    if truncations != expected_truncations:
        failures.append(f"{truncations} truncations, expected {expected_truncations}")
    if starts != len(dumped):
        failures.append(f"{starts} dump starts, {len(dumped)} reports with a dump")
    position = 0
    for grid, count in dumped:
        model = [d.pack() for d in eth.grid_dumps(grid.values, variant_code, grid.engine,
                                                  grid.user, count)]
        if not grid.truncate:
            got = dumps[position:position + len(model)]
            position += len(got)
            if got != model:
                bad = next((i for i, (a, b) in enumerate(zip(got, model)) if a != b), len(got))
                failures.append(f"dump of user {grid.user}: {len(got)} payloads, first"
                                f" difference in payload {bad}")
            continue
        taken = 0
        while position < len(dumps) and taken < len(model):
            part = dumps[position]
            if part[:8] != model[taken][:8]:
                break
            position += 1
            if part == model[taken]:
                taken += 1
                continue
            short = (len(part) - 8) % 64 == 0 and 8 < len(part) < len(model[taken])
            if not short or part != model[taken][:len(part)]:
                failures.append(f"cut dump of user {grid.user}: payload {taken} is not a"
                                f" block-aligned prefix ({len(part)} bytes)")
            taken += 1
            break
        if taken == len(model):
            failures.append(f"cut dump of user {grid.user} sent all {taken} payloads")
        print(f"  cut dump of user {grid.user}: {taken} payloads")
    if position != len(dumps):
        failures.append(f"{len(dumps) - position} dump payloads left over")
    return failures


def describe(got, want):
    for i, (a, b) in enumerate(zip(got, want)):
        if a != b:
            return f"byte {i}: {a:#04x}, model {b:#04x}"
    return f"length {len(got)}, model {len(want)}"


# build and run

def verilate(variant, out, sources):
    value = 0 if variant == "A" else 1
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "0", "-O2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tb_detect",
               f"-GVARIANT={value}", "--Mdir", str(out / "obj"), "-o", "tb",
               f"-I{ROOT / 'rtl/pkg'}"] + [str(s) for s in sources] + [str(HERE / "tb_detect.sv")]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode:
        print(result.stdout[-3000:])
        raise SystemExit(f"verilator build failed for variant {variant}")
    return out / "obj" / "tb"


def run_variant(variant, seed, build, sources=None):
    out = build / variant
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    case = build_case(variant, seed)
    case.write(out)
    binary = verilate(variant, out, sources or [ROOT / f for f in RTL])
    log = out / "events.log"
    result = subprocess.run([str(binary), f"+grids={out / 'grids.hex'}",
                             f"+weights={out / 'weights.hex'}", f"+script={out / 'script.txt'}",
                             f"+log={log}", f"+verilator+seed+{seed}"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode or not log.exists():
        print(result.stdout[-2000:])
        return [f"simulation exited with {result.returncode}"]
    return compare(case, parse_log(log))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", choices=["A", "B"], action="append")
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "detect")
    args = parser.parse_args()
    status = 0
    for variant in args.variant or ["A", "B"]:
        failures = run_variant(variant, args.seed, args.build)
        for failure in failures:
            print(f"  {failure}")
        print(f"{'FAIL' if failures else 'PASS'} detect {variant}")
        status |= bool(failures)
    return status


if __name__ == "__main__":
    sys.exit(main())
