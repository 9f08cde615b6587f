#!/usr/bin/env python3
"""Unit test of crossbar_grid against the search-chain model, both variants.

Each case draws random despread vectors and steering tables from a seed, writes
the events the testbench replays, runs the Verilator build and compares every
grid and the detector copy of the weights with model/stps/chain.py.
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

from stps import chain, params  # noqa: E402

RTL = ["rtl/pkg/stps_pkg.sv", "rtl/lib/ebr_sdp.sv", "rtl/core/xbar_mult.sv", "rtl/core/xbar_steer.sv",
       "rtl/core/xbar_beams.sv", "rtl/core/grid_accum.sv", "rtl/core/grid_bank_check.sv",
       "rtl/core/crossbar_grid.sv"]
TB = ["tb/unit/engine_back/engine_back_rules.sv", "tb/unit/engine_back/tb_engine_back.sv"]

STEER, COPY, PASS, WEIGHT_DUMP, RESET, END = 1, 2, 3, 4, 5, 9
LANES = params.LANES_PER_SLOT
PASSES = params.PASSES_PER_SYMBOL
CELLS = 8192


class Case:
    """Events, vectors and expected results of one run."""

    def __init__(self, variant, seed, beam_shift=params.BEAM_SHIFT):
        self.variant = variant
        self.beam_shift = beam_shift
        self.antennas, self.beams, self.delays = chain.variant_shape(variant)
        self.rng = np.random.default_rng(seed)
        self.events = []
        self.lines = []
        self.grids = []
        self.banks = {}
        self.dumps = []
        self.shadow = np.zeros((16, 8, 2), dtype=np.int64)

    def write_table(self, cycle, table):
        for beam in range(16):
            for antenna in range(8):
                re, im = (int(x) for x in table[beam, antenna])
                word = ((im & 0x3FF) << 10) | (re & 0x3FF)
                self.events.append((cycle, STEER, beam, antenna, word, 0, 0, 0))
                cycle += 1
        self.shadow = table.copy()
        return cycle

    def copy(self, cycle, parity):
        self.events.append((cycle, COPY, parity, 0, 0, 0, 0, 0))
        self.banks[parity] = self.shadow.copy()
        self.events.append((cycle + 200, WEIGHT_DUMP, 0, 0, 0, 0, 0, 0))
        self.dumps.append(dict(self.banks))

    def grid(self, cycle, user, page, parity, symbols, period, job_period, loud=False,
             first_on_all=False, gaps=False):
        """Hand-offs of one grid, returns the cycle after its last job."""
        weights = self.banks[parity][:self.beams, :self.antennas]
        expected = np.zeros((self.delays, self.beams), dtype=np.int64)
        # a loud grid repeats one full-scale symbol so that most cells saturate
        loud_vector = np.where(self.rng.integers(0, 2, size=(self.antennas, self.delays, 2)) == 1,
                               32767, -32768)
        for symbol in range(symbols):
            if loud:
                v = loud_vector
            else:
                v = self.rng.integers(-16384, 16385, size=(self.antennas, self.delays, 2))
            _, power = chain.beam_power(chain.beam_outputs(v, weights), self.beam_shift)
            expected = power if symbol == 0 else chain.accumulate(expected, power)
            for pass_index in range(PASSES):
                slots = chain.pass_slots(self.variant, pass_index)
                first = symbol == 0 and (pass_index == 0 or first_on_all)
                last = symbol == symbols - 1 and pass_index == PASSES - 1
                flags = int(first) | int(last) << 1 | int(gaps and pass_index % 2 == 1) << 2
                self.events.append((cycle + pass_index * period, PASS, len(self.lines) // LANES,
                                    user, page, pass_index, flags, parity))
                for lane in range(LANES):
                    word = 0
                    for slot, (antenna, first_delay) in enumerate(slots):
                        delay = first_delay + lane
                        if delay < self.delays:
                            re, im = (int(x) for x in v[antenna, delay])
                        else:
                            re, im = (int(x) for x in self.rng.integers(-32768, 32768, size=2))
                        word |= (((re & 0xFFFF) << 16) | (im & 0xFFFF)) << (32 * slot)
                    self.lines.append(word)
            cycle += job_period
        self.grids.append(expected.reshape(-1))
        return cycle

    def reset(self, cycle, length=8):
        """Reset in the middle of the last grid, which is then never finished."""
        self.events = [e for e in self.events if not (e[1] == PASS and e[0] >= cycle - 30)]
        self.grids.pop()
        self.events.append((cycle, RESET, length, 0, 0, 0, 0, 0))
        return cycle + length + 1

    def write(self, folder, end):
        self.events.append((end, END, 0, 0, 0, 0, 0, 0))
        self.events.sort(key=lambda e: e[0])
        cycles = [e[0] for e in self.events]
        (folder / "events.txt").write_text(
            "".join(" ".join(str(x) for x in e) + "\n" for e in self.events))
        (folder / "vectors.hex").write_text("".join(f"{w:064x}\n" for w in self.lines))
        return max(cycles)


def random_table(rng):
    return rng.integers(-512, 512, size=(16, 8, 2))


def build_case(name, variant, seed, period=256, beam_shift=params.BEAM_SHIFT):
    """Schedules of the cases: full pass rate, a reset in mid-grid, and saturation."""
    case = Case(variant, seed, beam_shift)
    rng = case.rng
    if name == "rate":
        job = PASSES * period + 160
        cycle = case.write_table(40, random_table(rng))
        case.copy(cycle + 10, 0)
        start = cycle + 400
        start = case.grid(start, 1, 0, 0, 2, period, job)
        case.write_table(start + 1000, random_table(rng))
        start = case.grid(start, 2, 1, 0, 2, period, job, first_on_all=True, gaps=True)
        case.copy(start - 272, 1)
        start = case.grid(start, 3, 0, 1, 3, period, job)
        start = case.grid(start, 4, 1, 1, 1, period, job)
    elif name == "reset":
        # a core reset in mid-grid, then a hand-off and a steering write in the
        # first cycle after it, and a new grid on the same page
        period, job = 256, PASSES * 256 + 160
        cycle = case.write_table(40, random_table(rng))
        case.copy(cycle + 10, 0)
        start = cycle + 400
        case.grid(start, 1, 0, 0, 3, period, job)
        free = case.reset(start + job + 9 * period + 100)
        case.events.append((free, STEER, 15, 7, 0x12345, 0, 0, 0))
        case.shadow[15, 7] = (0x345 - 0x400, 0x48)
        # a copy into the other bank lands in the ring reload of the first pass
        case.copy(free + 60, 1)
        start = case.grid(free, 2, 0, 0, 2, period, job)
    elif name == "saturate":
        period, job = params.PASS_CYCLES_MAX, 6144
        table = np.where(random_table(rng) >= 0, 511, -512)
        cycle = case.write_table(40, table)
        case.copy(cycle + 10, 1)
        start = case.grid(cycle + 400, 5, 1, 1, 34, period, job, loud=True)
    else:
        raise ValueError(name)
    return case, start + 2000


def verilate(variant, out, rtl=RTL):
    """Build the testbench once per variant."""
    value = 0 if variant == "A" else 1
    sources = [str(ROOT / f) for f in list(rtl) + TB]
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "0", "-O2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tb_engine_back",
               f"-GVARIANT={value}", "--Mdir", str(out / "obj"), "-o", "tb"] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return out / "obj" / "tb"


def compare(case, folder):
    """Return a list of failures, empty when everything matches."""
    failures = []
    text = (folder / "grids.out").read_text().split("\n")
    grids, current = [], None
    status = None
    for line in text:
        if line.startswith("grid"):
            current = []
            grids.append(current)
        elif line.startswith("end"):
            status = int(line.split()[1])
        elif line:
            current.append(int(line, 16))
    if status is None:
        failures.append("testbench did not reach its end event")
    elif status:
        failures.append(f"testbench reported {status} errors or rule violations")
    if len(grids) != len(case.grids):
        failures.append(f"{len(grids)} grids read, {len(case.grids)} expected")
    for number, (got, want) in enumerate(zip(grids, case.grids)):
        got = np.array(got, dtype=np.int64)
        bad = np.flatnonzero(got != want)
        if bad.size:
            c = bad[0]
            failures.append(f"grid {number}: {bad.size} cells differ, first cell {c} "
                            f"(delay {c // case.beams}, beam {c % case.beams}) "
                            f"got {got[c]} want {want[c]}")
    dumps = [line.split() for line in (folder / "weights.out").read_text().splitlines()]
    if len(dumps) != 32 * len(case.dumps):
        failures.append(f"{len(dumps)} weight rows dumped")
    for row, (index, value) in enumerate(dumps):
        parity, beam = int(index) >> 4, int(index) & 15
        banks = case.dumps[min(row // 32, len(case.dumps) - 1)]
        if parity not in banks:
            continue
        word = int(value, 16)
        for antenna in range(8):
            field = (word >> (20 * antenna)) & 0xFFFFF
            re, im = banks[parity][beam, antenna]
            if field != ((int(im) & 0x3FF) << 10) | (int(re) & 0x3FF):
                failures.append(f"weight row {row} (parity {parity}, beam {beam}) antenna {antenna}")
                break
    return failures


# Faults that each check must catch:
# (name, file, original, replacement, plusargs, case, period)
PLANTS = [
    ("lane parity", "rtl/core/grid_accum.sv", "held.index[0] == l[0]", "held.index[0] != l[0]",
     [], "rate", 256),
    ("both lanes on one bank", "rtl/core/grid_accum.sv",
     "end else if (unit_update[0].index[0] == l[0]) begin", "end else if (1'b1) begin",
     [], "rate", 256),
    ("repeated cells", "rtl/core/xbar_beams.sv",
     "+ {6'd0, tag[7].slot, 1'b0} + {7'd0, tag[7].slot};", ";", [], "rate", 256),
    ("clear ignored", "rtl/core/grid_accum.sv",
     "|| (clear_valid && grid_rd_page == p[0]))", "|| 1'b0)", [], "rate", 256),
    # the detector model clears every page it reads, so only the reset case shows this
    ("first symbol adds", "rtl/core/grid_accum.sv",
     "(stage[l][3].first ? 33'd0 : 33'(old_value[l]))", "33'(old_value[l])", [], "reset", 256),
    ("hand-off overrun", None, None, None, [], "rate", 200),
    ("detector on the filling page", None, None, None, ["+detector_wrong_page"], "rate", 256),
    ("model beam shift", None, None, None, [], "rate", 256),
]


def selftest(build):
    """Run every planted fault on variant A and require each to fail."""
    missed = []
    for name, path, original, replacement, plusargs, case_name, period in PLANTS:
        out = build / "plant" / name.replace(" ", "_")
        shutil.rmtree(out, ignore_errors=True)
        out.mkdir(parents=True)
        rtl = list(RTL)
        if path:
            text = (ROOT / path).read_text()
            if text.count(original) != 1:
                sys.exit(f"plant '{name}': its line is not found once in {path}")
            planted = out / pathlib.Path(path).name
            planted.write_text(text.replace(original, replacement))
            rtl[rtl.index(path)] = str(planted)
        binary = verilate("A", out, rtl)
        folder = out / case_name
        folder.mkdir()
        shift = params.BEAM_SHIFT + (name == "model beam shift")
        case, end = build_case(case_name, "A", 1, period, shift)
        case.write(folder, end)
        run = subprocess.run([str(binary), f"+case={folder}"] + plusargs,
                             capture_output=True, text=True)
        stopped = [line for line in (run.stdout + run.stderr).splitlines() if "%Error" in line]
        failures = compare(case, folder) if run.returncode == 0 else stopped[:1] or ["simulation stopped"]
        print(f"plant {name}: {'caught' if failures else 'MISSED'}  "
              f"{failures[0] if failures else ''}")
        if not failures:
            missed.append(name)
    return missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", choices=["A", "B"], action="append")
    parser.add_argument("--case", choices=["rate", "saturate", "reset"], action="append")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "engine_back")
    parser.add_argument("--selftest", action="store_true",
                        help="plant faults and require every check to catch one")
    args = parser.parse_args()
    if args.selftest:
        missed = selftest(args.build)
        sys.exit(1 if missed else 0)

    failed = False
    for variant in args.variant or ["A", "B"]:
        out = args.build / f"sim_{variant}"
        shutil.rmtree(out, ignore_errors=True)
        out.mkdir(parents=True)
        binary = verilate(variant, out)
        for name in args.case or ["rate", "saturate", "reset"]:
            folder = out / name
            folder.mkdir()
            case, end = build_case(name, variant, args.seed)
            case.write(folder, end)
            run = subprocess.run([str(binary), f"+case={folder}"], capture_output=True, text=True)
            failures = compare(case, folder) if run.returncode == 0 else [
                f"simulation exited with {run.returncode}: {run.stderr[-2000:]}"]
            summary = [line for line in run.stdout.splitlines() if line.startswith("tb:")]
            print(f"{variant} {name}: {'FAIL' if failures else 'pass'}  {' '.join(summary)}")
            for failure in failures[:10]:
                print(f"    {failure}")
            failed |= bool(failures)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
