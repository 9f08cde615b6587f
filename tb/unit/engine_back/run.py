#!/usr/bin/env python3
"""Unit test of crossbar_grid against the search-chain model, both variants.

Each case draws search samples, chips and steering tables from a seed, despreads
them with model/stps/chain.py, writes the passes that the testbench puts into its
despread store, runs the Verilator build and compares every beam output, every
grid and the detector copy of the weights with the model.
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

RTL = ["rtl/pkg/stps_pkg.sv", "rtl/lib/ebr_sdp.sv", "rtl/lib/word_select.sv", "rtl/core/xbar_mult.sv", "rtl/core/xbar_steer.sv",
       "rtl/core/xbar_beams.sv", "rtl/core/xbar_pass_check.sv", "rtl/core/grid_accum.sv",
       "rtl/core/grid_bank_check.sv", "rtl/core/crossbar_grid.sv"]
TB = ["tb/unit/engine_back/engine_back_rules.sv", "tb/unit/engine_back/tb_engine_back.sv"]

STEER, COPY, PASS, WEIGHT_DUMP, RESET, END = 1, 2, 3, 4, 5, 9
LANES = params.LANES_PER_SLOT
SLOTS = params.SLOTS
PASSES = params.PASSES_PER_SYMBOL
PASS_PERIOD = params.PASS_CYCLES_MAX
WRITE_STEPS = 54
CELLS = 8192
# keep running after an error so that the end line reports every rule count
ERROR_LIMIT = "+verilator+error+limit+1000000"
LIMIT = (1 << (params.SEARCH_BITS - 1)) - 1


class Case:
    """Events, store contents and expected results of one run."""

    def __init__(self, variant, seed, beam_shift=params.BEAM_SHIFT):
        self.variant = variant
        self.beam_shift = beam_shift
        self.antennas, self.beams, self.delays = chain.variant_shape(variant)
        self.span = PASSES * LANES * (2 if variant == "B" else 1)
        self.rng = np.random.default_rng(seed)
        self.events = []
        self.lines = []
        self.passes = []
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

    def despread(self, loud):
        """Despread values of one symbol at every delay the correlator computes."""
        n = self.span + 2 * 255 + 1
        if loud:
            # every antenna at one rail of the sample range under a constant chip,
            # so that each despread value is +-3,584 or +-3,584j
            chips = np.ones((256, 2), dtype=np.int64)
            rails = np.array([(LIMIT, LIMIT), (-LIMIT, -LIMIT), (LIMIT, -LIMIT), (-LIMIT, LIMIT)])
            pick = self.rng.integers(0, 4, size=self.antennas)
            r = np.repeat(rails[pick][:, None, :], n, axis=1)
        else:
            chips = 1 - 2 * self.rng.integers(0, 2, size=(256, 2))
            r = self.rng.integers(-LIMIT, LIMIT + 1, size=(self.antennas, n, 2))
        return chain.despread(r, chips, 0, self.span)

    def grid(self, cycle, user, page, parity, symbols, job_period, loud=False,
             first_on_all=False, period=PASS_PERIOD):
        """Passes of one grid, returns the cycle after its last job."""
        weights = self.banks[parity][:self.beams, :self.antennas]
        expected = np.zeros((self.delays, self.beams), dtype=np.int64)
        for symbol in range(symbols):
            v = self.despread(loud)
            q, power = chain.beam_power(chain.beam_outputs(v[:, :self.delays], weights),
                                        self.beam_shift)
            expected = power if symbol == 0 else chain.accumulate(expected, power)
            for pass_index in range(PASSES):
                slots = chain.pass_slots(self.variant, pass_index)
                first = symbol == 0 and (pass_index == 0 or first_on_all)
                last = symbol == symbols - 1 and pass_index == PASSES - 1
                serial = len(self.lines) // SLOTS
                start = cycle + pass_index * period
                self.events.append((start, PASS, serial, user, page, pass_index,
                                    int(first) | int(last) << 1, parity))
                for antenna, first_delay in slots:
                    word = 0
                    for lane in range(LANES):
                        re, im = (int(x) for x in v[antenna, first_delay + lane])
                        word |= (((re & 0x1FFF) << 13) | (im & 0x1FFF)) << (26 * lane)
                    self.lines.append(word)
                low = min(d for _, d in slots)
                delays = range(low, min(low + (2 if self.variant == "B" else 1) * LANES, self.delays))
                self.passes.append(dict(valid=start + WRITE_STEPS + 1,
                                        cells={(d, b): (int(q[d, b, 0]), int(q[d, b, 1]))
                                               for d in delays for b in range(self.beams)}))
            cycle += job_period
        self.grids.append(expected.reshape(-1))
        return cycle

    def reset(self, cycle, length=8):
        """Reset in the middle of the last grid, which is then never finished."""
        self.events = [e for e in self.events if not (e[1] == PASS and e[0] + WRITE_STEPS >= cycle)]
        self.passes = [p for p in self.passes if p["valid"] <= cycle]
        self.grids.pop()
        self.events.append((cycle, RESET, length, 0, 0, 0, 0, 0))
        return cycle + length + 2

    def write(self, folder, end):
        self.events.append((end, END, 0, 0, 0, 0, 0, 0))
        self.events.sort(key=lambda e: e[0])
        (folder / "events.txt").write_text(
            "".join(" ".join(str(x) for x in e) + "\n" for e in self.events))
        (folder / "vectors.hex").write_text("".join(f"{w:0156x}\n" for w in self.lines))


def random_table(rng):
    return rng.integers(-512, 512, size=(16, 8, 2))


def build_case(name, variant, seed, period=PASS_PERIOD, beam_shift=params.BEAM_SHIFT):
    """Schedules of the cases, all at one pass every 272 cycles unless told."""
    case = Case(variant, seed, beam_shift)
    rng = case.rng
    job = PASSES * period
    if name == "rate":
        # grids back to back, a copy into the idle bank while the other is read,
        # and a copy that the first pass of the next grid has to wait for
        cycle = case.write_table(40, random_table(rng))
        case.copy(cycle + 10, 0)
        start = cycle + 400
        start = case.grid(start, 1, 0, 0, 2, job, period=period)
        case.write_table(start + 1000, random_table(rng))
        start = case.grid(start, 2, 1, 0, 2, job, first_on_all=True, period=period)
        case.copy(start - 272, 1)
        start = case.grid(start, 3, 0, 1, 3, job, period=period)
        case.write_table(start - 3000, random_table(rng))
        start = case.grid(start, 4, 1, 1, 2, job, period=period)
        case.copy(start + WRITE_STEPS - 20, 0)
        start = case.grid(start, 5, 0, 0, 1, job, period=period)
    elif name == "reset":
        # a reset in mid-grid, then a hand-off and a steering write in the first
        # cycle after it, and a new grid on the same page
        cycle = case.write_table(40, random_table(rng))
        case.copy(cycle + 10, 0)
        start = cycle + 400
        case.grid(start, 1, 0, 0, 3, job)
        free = case.reset(start + job + 9 * period + 100)
        case.events.append((free - 1, STEER, 15, 7, 0x12345, 0, 0, 0))
        case.shadow[15, 7] = (0x345 - 0x400, 0x48)
        case.copy(free + 600, 1)
        start = case.grid(free - WRITE_STEPS - 1, 2, 0, 0, 2, job)
    elif name == "saturate":
        table = np.where(random_table(rng) >= 0, 511, -512)
        cycle = case.write_table(40, table)
        case.copy(cycle + 10, 1)
        start = case.grid(cycle + 400, 5, 1, 1, 34, 6144, loud=True)
    else:
        raise ValueError(name)
    return case, start + 2 * CELLS + 3000


def verilate(variant, out, rtl=RTL):
    """Build the testbench once per variant."""
    value = 0 if variant == "A" else 1
    sources = [str(ROOT / f) for f in list(rtl) + TB]
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-O2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tb_engine_back",
               f"-GVARIANT={value}", "--Mdir", str(out / "obj"), "-o", "tb"] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return out / "obj" / "tb"


def compare_beams(case, folder):
    """Every beam output in pass order; a reset drops the passes it cut."""
    failures = []
    index, got = 0, {}
    for line in (folder / "beams.out").read_text().splitlines():
        field = line.split()
        if field[0] == "r":
            reset = int(field[1])
            while index < len(case.passes) and case.passes[index]["valid"] < reset:
                index += 1
            got = {}
            continue
        if index >= len(case.passes):
            failures.append(f"beam output after the last pass: {line}")
            break
        cell = (int(field[1]), int(field[2]))
        value = (int(field[3]), int(field[4]))
        want = case.passes[index]["cells"]
        if cell not in want or cell in got:
            failures.append(f"pass {index}: unexpected cell {cell}")
            break
        if value != want[cell]:
            failures.append(f"pass {index}: cell {cell} got {value} want {want[cell]}")
            if len(failures) > 5:
                break
        got[cell] = value
        if len(got) == len(want):
            index, got = index + 1, {}
    if not failures and index != len(case.passes):
        failures.append(f"beam outputs of {index} passes, {len(case.passes)} expected")
    return failures


def read_status(folder):
    """Error and rule counts from the testbench's end line, or None."""
    for line in (folder / "grids.out").read_text().splitlines():
        if line.startswith("end"):
            errors, grid, passes, version, store = (int(x) for x in line.split()[1:])
            return dict(errors=errors, grid=grid, passes=passes, version=version, store=store)
    return None


def compare(case, folder):
    """Return a list of failures, empty when everything matches."""
    failures = []
    grids, current = [], None
    for line in (folder / "grids.out").read_text().split("\n"):
        if line.startswith("grid"):
            current = []
            grids.append(current)
        elif line and not line.startswith("end"):
            current.append(int(line, 16))
    status = read_status(folder)
    if status is None:
        failures.append("testbench did not reach its end event")
    elif any(status.values()):
        failures.append(f"testbench reported errors or rule violations: {status}")
    if len(grids) != len(case.grids):
        failures.append(f"{len(grids)} grids read, {len(case.grids)} expected")
    for number, (got, want) in enumerate(zip(grids, case.grids)):
        got = np.array(got, dtype=np.int64)
        if got.size != CELLS:
            failures.append(f"grid {number}: {got.size} cells read")
            continue
        bad = np.flatnonzero(got[:want.size] != want)
        if bad.size:
            c = bad[0]
            failures.append(f"grid {number}: {bad.size} cells differ, first cell {c} "
                            f"(delay {c // case.beams}, beam {c % case.beams}) "
                            f"got {got[c]} want {want[c]}")
    failures += compare_beams(case, folder)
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


# Faults that each check must catch: (name, file, original, replacement,
# plusargs, case, pass period, the rule counter that must fire or None)
PLANTS = [
    ("pairs at odd delays", "rtl/core/xbar_beams.sv",
     "drain_delay <= pending.base;", "drain_delay <= pending.base + 11'd1;",
     [], "rate", PASS_PERIOD, "grid"),
    ("repeated cells", "rtl/core/xbar_beams.sv",
     "drain_delay <= drain_delay + 11'd2;", "drain_delay <= drain_delay;",
     [], "rate", PASS_PERIOD, "grid"),
    ("other parity on one pass", "rtl/core/xbar_beams.sv",
     "live_rd_addr <= {current_desc.version_parity, beam, antenna};",
     "live_rd_addr <= {current_desc.version_parity ^ (current_desc.user == 6'd2"
     " && first_symbol && current_desc.pass_index == 5'd3), beam, antenna};",
     [], "rate", PASS_PERIOD, "version"),
    ("no rounding constant", "rtl/core/xbar_beams.sv",
     "ring_re[u][STEPS-1] <= ROUNDING;", "ring_re[u][STEPS-1] <= '0;",
     [], "rate", PASS_PERIOD, None),
    ("no positive saturation", "rtl/core/xbar_beams.sv",
     "pair_q[l][16*h +: 15] <= '1;", "pair_q[l][16*h +: 15] <= drain_low[l][h];",
     [], "saturate", PASS_PERIOD, None),
    ("no negative saturation", "rtl/core/xbar_beams.sv",
     ".clear({15{drain_flags[l][h][0]}})", ".clear({15{saturate_high[l][h]}})",
     [], "saturate", PASS_PERIOD, None),
    ("clear ignored", "rtl/core/grid_accum.sv",
     "|| clear_now && detector_page == p[0]", "|| 1'b0 && detector_page == p[0]",
     [], "rate", PASS_PERIOD, None),
    # the detector model clears every page it reads, so only the reset case shows this
    ("first symbol adds", "rtl/core/grid_accum.sv",
     "(stage[3].first ? 33'd0 : 33'(old_value[l]))", "33'(old_value[l])", [], "reset", PASS_PERIOD,
     None),
    ("hand-off overrun", None, None, None, [], "rate", 200, "passes"),
    ("detector on the filling page", None, None, None, ["+detector_wrong_page"], "rate",
     PASS_PERIOD, "grid"),
    ("model beam shift", None, None, None, [], "rate", PASS_PERIOD, None),
]


def selftest(build, variant):
    """Run every planted fault and require each to fail, on the named rule if any."""
    missed = []
    for name, path, original, replacement, plusargs, case_name, period, rule in PLANTS:
        out = build / f"plant_{variant}" / name.replace(" ", "_")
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
        binary = verilate(variant, out, rtl)
        folder = out / case_name
        folder.mkdir()
        shift = params.BEAM_SHIFT + (name == "model beam shift")
        case, end = build_case(case_name, variant, 1, period, shift)
        case.write(folder, end)
        run = subprocess.run([str(binary), f"+case={folder}", ERROR_LIMIT] + plusargs,
                             capture_output=True, text=True)
        status = read_status(folder) if (folder / "grids.out").exists() else None
        failures = compare(case, folder) if run.returncode == 0 else ["simulation stopped"]
        fired = status[rule] if status and rule else None
        caught = bool(failures) and (rule is None or bool(fired))
        print(f"plant {name}: {'caught' if caught else 'MISSED'}"
              + (f", {rule} rule fired {fired} times" if rule else "")
              + f"  {failures[0] if failures else ''}")
        if not caught:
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
        missed = []
        for variant in args.variant or ["A"]:
            missed += selftest(args.build, variant)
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
            run = subprocess.run([str(binary), f"+case={folder}", ERROR_LIMIT],
                                 capture_output=True, text=True)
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
