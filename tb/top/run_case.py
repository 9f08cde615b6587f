#!/usr/bin/env python3
"""Run one top-level case end to end: stimulus, build, simulation, check."""

import argparse
import hashlib
import json
import os
import pathlib
import subprocess
import sys
import time

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from stps import channel, frontend, params  # noqa: E402

TB_SOURCES = ["tb/top/tb_lvds_group.sv", "tb/top/tb_top.sv", "tb/sim/sdram_model.sv"]
STEER_BASE = 0x400
USER_BASE = 0x100


def netlist_sources(netlist):
    """The stitched netlist with its wrapper and the cell models it needs."""
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    if datdir.returncode != 0:
        raise RuntimeError("yosys-config --datdir failed, so the ECP5 cell models cannot be found")
    share = pathlib.Path(datdir.stdout.strip())
    sim = sorted((ROOT / "rtl/sim").glob("*.sv"))
    # simcells.v has the tristate buffers that synthesis leaves for the I/O pads.
    # The block RAM model comes before cells_sim.v, whose DP16KD has no
    # behaviour, because Verilator keeps the first of two modules of one name.
    return [ROOT / "rtl/pkg/stps_pkg.sv", ROOT / "tb/release/DP16KD.sv", share / "ecp5/cells_sim.v",
            share / "simcells.v", ROOT / "tb/release/MULT18X18D.sv", *sim,
            ROOT / "tb/release/netlist_top.sv", pathlib.Path(netlist).resolve()]


def rtl_sources(stub, netlist=None):
    if netlist:
        return netlist_sources(netlist)
    if stub:
        return [ROOT / "tb/top/stub/stps_top.sv"]
    listed = ROOT / "flow/files.f"
    if listed.is_file():
        names = [line.split("//")[0].strip() for line in listed.read_text().splitlines()]
        files = [ROOT / n for n in names if n and not n.startswith("+") and not n.startswith("-")]
        sim = sorted((ROOT / "rtl/sim").glob("*.sv"))
        return sim + [f for f in files if f not in sim]
    out = subprocess.run([sys.executable, str(ROOT / "flow/filelist.py"), "--sim"],
                         capture_output=True, text=True)
    if out.returncode != 0:
        sys.exit(f"no RTL file list: {out.stderr.strip()}")
    return [pathlib.Path(line) for line in out.stdout.split()]


def build(variant, stub, jobs, parameters=None, netlist=None, coverage=False):
    """Verilate tb_top once per variant, parameter set and source state, cached under build/tb/."""
    parameters = dict(sorted((parameters or {}).items()))
    sources = rtl_sources(stub, netlist) + [ROOT / s for s in TB_SOURCES]
    extra = []
    if netlist:
        # the netlist's own parameters, which its wrapper checks against tb_top's
        extra += [f"+define+NETLIST_VARIANT={0 if variant == 'A' else 1}",
                  f"+define+NETLIST_PHY_RESET_CYCLES={netlist_phy_reset(netlist)}",
                  "-Wno-MODDUP", "-Wno-SPECIFYIGN"]
        # Verilator joins its C++ files into one per build job by default, which
        # for a netlist gives units of 40 MB that take the compiler over half an
        # hour each. Separate files compile in parallel, and splitting the
        # functions keeps one flip-flop update list from taking ten minutes alone.
        extra += ["--output-groups", "0", "--output-split-cfuncs", "1000"]
    if coverage:
        extra.append("--coverage-line")
    digest = hashlib.sha256(variant.encode())
    digest.update(json.dumps(parameters).encode())
    if extra:
        digest.update(json.dumps(extra).encode())
    for path in sources:
        digest.update(str(path).encode())
        digest.update(path.read_bytes())
    for header in sorted((ROOT / "rtl").glob("*/*.svh")):
        digest.update(header.read_bytes())
    key = digest.hexdigest()[:16]
    label = "".join(f"-{name}{value}" for name, value in parameters.items())
    folder = ROOT / "build/tb" / f"{variant}{design_label(stub, netlist, coverage)}{label}"
    binary = folder / "obj_dir/tb"
    stamp = folder / "stamp"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == key:
        return binary
    folder.mkdir(parents=True, exist_ok=True)
    if stamp.exists():
        stamp.unlink()
    includes = sorted({f"-I{p.parent}" for p in sources})
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-O2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "-Wno-MULTIDRIVEN",
               *extra, "--top-module", "tb_top", f"-GVARIANT={0 if variant == 'A' else 1}",
               *(f"-G{name}={value}" for name, value in parameters.items()),
               "-o", "tb", *includes, *map(str, sources)]
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not binary.is_file():
        errors = [l for l in (result.stdout + result.stderr).splitlines() if "%Error" in l]
        raise RuntimeError("build failed: " + (errors[0] if errors else f"see {folder}/build.log"))
    stamp.write_text(key)
    return binary


def design_label(stub, netlist, coverage):
    # a netlist outside its variant's folder (the planted one) builds apart
    if netlist:
        folder = pathlib.Path(netlist).resolve().parent.name
        netlist_label = "-netlist" if folder in ("A", "B") else f"-netlist-{folder}"
    return ("-stub" if stub else "") + (netlist_label if netlist else "") + ("-coverage" if coverage else "")


def netlist_phy_reset(netlist):
    """PHY_RESET_CYCLES that the netlist was synthesized with, from the note beside it."""
    note = pathlib.Path(netlist).with_suffix(".params")
    for line in note.read_text().splitlines():
        name, _, value = line.partition("=")
        if name.strip() == "PHY_RESET_CYCLES":
            return int(value)
    raise RuntimeError(f"{note} does not give PHY_RESET_CYCLES")


def load_case(path):
    """A case file, over the case that its same_as key names."""
    case = json.loads(path.read_text())
    if "same_as" in case:
        base = load_case(path.parent / case.pop("same_as"))
        base.update(case)
        case = base
    return case


PRESENCE_KEYS = ("active", "period")


def make_users(case, variant, at=None):
    """The case's users, with only the paths that are on at sample_time at when it is given."""
    per_engine = params.VARIANTS[variant]["users_per_engine"]
    users = []
    for entry in case["users"]:
        user = entry["engine"] * per_engine + entry["index"]
        paths = [channel.Path(**{k: v for k, v in p.items() if k not in PRESENCE_KEYS})
                 for p in entry["paths"] if at is None or present(p, at)]
        users.append(channel.User(user, entry["code"], entry["offset"], paths, entry.get("snr_db")))
    return users


def present(path, at):
    """Whether a path is on at sample_time at. A path with "active": [first, last] is on from
    first up to last, and with "period" also in every later span shifted by whole periods."""
    if "active" not in path:
        return True
    first, last = path["active"]
    if "period" in path and at >= first:
        at = first + (at - first) % path["period"]
    return first <= at < last


def presence_changes(case, start, count):
    """Sample times inside the stimulus at which some path comes on or goes off."""
    changes = set()
    for entry in case["users"]:
        for path in entry["paths"]:
            if "active" not in path:
                continue
            first, last = path["active"]
            period = path.get("period", start + count)
            while first < start + count:
                changes.update(t for t in (first, last) if start < t < start + count)
                first, last = first + period, last + period
    return sorted(changes)


def case_samples(case, variant):
    """Antenna samples of the case, each stretch between path changes with the paths on in it."""
    start, count = case["start_time"], case["samples"]
    bounds = [start, *presence_changes(case, start, count), start + count]
    pieces = []
    for first, last in zip(bounds, bounds[1:]):
        model = channel.Channel(variant, make_users(case, variant, first), case.get("snr_db", -10.0),
                                case.get("noise_rms", 200.0), case.get("seed", 1))
        pieces.append(model.samples(first, last - first))
    return np.concatenate(pieces, axis=1)


def write_stimulus(case, variant, folder):
    users = make_users(case, variant)
    start = case["start_time"]
    x = case_samples(case, variant)
    front = case.get("frontend", {})
    paths = []
    for group in range(2):
        settings = front.get(str(group), {})
        restart = tuple(settings["restart"]) if "restart" in settings else None
        stream = frontend.group_stream(x, group, start, restart=restart,
                                       bit_errors=[tuple(e) for e in settings.get("bit_errors", [])],
                                       stops=[tuple(s) for s in settings.get("stops", [])])
        path = folder / f"stimulus{group}.txt"
        frontend.write_stimulus(path, stream)
        paths.append(path)
    return users, paths


def compile_script(case, variant, users, path):
    """Expand the case's script into plain testbench operations."""
    shape = params.VARIANTS[variant]
    weights = channel.steering_table(variant)
    engines = sorted({channel.engine_of(variant, u.user) for u in users})
    lines = [f"# generated by tb/top/run_case.py from {case['name']}, variant {variant}"]
    for line in case["script"]:
        words = line.split()
        if words[0] == "setup":
            # setup [bits]: wait for these STATUS bits (default both groups locked
            # and sample_time valid)
            bits = words[1] if len(words) > 1 else "43"
            lines.append(f"poll 0002 {bits} {bits} {case.get('lock_timeout_ns', 1500000)}")
            lines.append(f"write 0020 {case.get('accum_count', params.ACCUM_COUNT_MIN):x}")
            if "threshold" in case:
                lines.append(f"write 0021 {case['threshold']:x}")
            if "latency" in case:
                lines.append(f"write 0006 {case['latency']:x}")
            for engine in engines:
                for beam in range(shape["beams"]):
                    for antenna in range(shape["antennas_per_engine"]):
                        address = STEER_BASE + 128 * engine + 8 * beam + antenna
                        word = channel.steer_word(weights[engine, beam, antenna])
                        lines.append(f"write {address:04x} {word:x}")
            for user in users:
                base = USER_BASE + 4 * user.user
                lines.append(f"write {base + 1:04x} {user.code:x}")
                lines.append(f"write {base + 2:04x} {user.offset:x}")
                lines.append(f"write {base:04x} 1")
        elif words[0] in ("user_off", "user_on"):
            user = users[int(words[1])]
            lines.append(f"write {USER_BASE + 4 * user.user:04x} {int(words[0] == 'user_on')}")
        elif words[0] == "user_offset":
            # user_offset U D: user U's frame offset moved by D samples, as after a
            # count restart of the front end
            user = users[int(words[1])]
            offset = (user.offset + int(words[2])) % params.SAMPLES_PER_FRAME
            lines.append(f"write {USER_BASE + 4 * user.user + 2:04x} {offset:x}")
        elif words[0] == "dump":
            user = users[int(words[1])]
            lines.append(f"write 0012 {0x100 | user.user:x}")
        elif words[0] == "commit_steer_last":
            # COMMIT, then both engines' last steering entries written behind it
            # before its response, so they reach the shadow just after the switch
            gap = int(words[1]) if len(words) > 1 else 2000
            beam, antenna = shape["beams"] - 1, shape["antennas_per_engine"] - 1
            word = channel.steer_word((511, -512))
            fields = [f"{STEER_BASE + 128 * engine + 8 * beam + antenna:04x} {word:x}"
                      for engine in (1, 0)]
            lines.append(f"commit_write {gap} {' '.join(fields)}")
        elif words[0] == "steer_rotate":
            # rewrite one engine's table with the beams in reverse order
            engine = int(words[1])
            for beam in range(shape["beams"]):
                for antenna in range(shape["antennas_per_engine"]):
                    address = STEER_BASE + 128 * engine + 8 * beam + antenna
                    word = channel.steer_word(weights[engine, shape["beams"] - 1 - beam, antenna])
                    lines.append(f"write {address:04x} {word:x}")
        else:
            lines.append(line)
    path.write_text("\n".join(lines) + "\n")


def plusargs(case, folder, stimulus, script, netlist=None):
    args = [f"+log={folder / 'tb.log'}", f"+script={script}",
            f"+watchdog_ns={case.get('watchdog_ns', 12_000_000)}"]
    if not netlist:
        # Every variable of the RTL without a reset or an initial value, memories
        # among them, starts with random content drawn from the case's seed, as a
        # device's power-on content is not known to the RTL. The netlist's own
        # cell models give the device's configured values instead.
        args += ["+verilator+rand+reset+2", f"+verilator+seed+{case.get('seed', 0) + 1}"]
    for group in range(2):
        args.append(f"+g{group}_stim={stimulus[group]}")
        settings = case.get("frontend", {}).get(str(group), {})
        for key in ("ppm", "jitter", "launch", "seed"):
            if key in settings:
                args.append(f"+g{group}_{key}={settings[key]}")
        for lane, skew in enumerate(settings.get("skew", [])):
            args.append(f"+g{group}_skew{lane}={skew}")
        if settings.get("stops"):
            args.append(f"+g{group}_stops=" + ",".join(f"{first}:{count}" for first, count in settings["stops"]))
    return args


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("--variant", required=True, choices=["A", "B"])
    parser.add_argument("--stub", action="store_true", help="run against tb/top/stub")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build-only", action="store_true")
    parser.add_argument("--netlist", help="run against this stitched netlist (Verilog) instead of the RTL")
    parser.add_argument("--coverage", action="store_true", help="build with line coverage")
    args = parser.parse_args()

    os.environ.setdefault("TMPDIR", "/tmp")
    case_path = pathlib.Path(args.case).resolve()
    case = load_case(case_path)
    case.setdefault("name", case_path.stem)
    if args.netlist:
        # A netlist simulates at about 7 us per second, so its watchdog is cut to
        # let a stuck case end in the testbench well inside the wall limit.
        case.setdefault("watchdog_ns", 2_000_000)
    tag = design_label(args.stub, args.netlist, args.coverage)
    label = f"{case['name']} {args.variant}{tag.replace('-', ' ')}"
    started = time.time()
    folder = ROOT / "build/tb/runs" / f"{case['name']}-{args.variant}{tag}"
    folder.mkdir(parents=True, exist_ok=True)

    def finish(ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {label} ({time.time() - started:.0f} s) {detail}")
        return 0 if ok else 1

    needed = case.get("requires_module")
    if needed and not args.build_only:
        text = "".join(p.read_text() for p in rtl_sources(args.stub, args.netlist) if p.is_file())
        if f"module {needed}" not in text:
            return finish(False, f"module {needed} is not in the design, so the check cannot run")

    try:
        binary = build(args.variant, args.stub, args.jobs, case.get("parameters"), args.netlist,
                       args.coverage)
    except (RuntimeError, OSError) as error:
        return finish(False, str(error))
    if args.build_only:
        return finish(True, "built")

    users, stimulus = write_stimulus(case, args.variant, folder)
    script = folder / "script.txt"
    compile_script(case, args.variant, users, script)
    (folder / "case.json").write_text(json.dumps(case))

    wall = case.get("wall_seconds", 1200)
    if args.netlist:
        wall = case.get("netlist_wall_seconds", wall)
    try:
        extra = [f"+verilator+coverage+file+{folder / 'coverage.dat'}"] if args.coverage else []
        run = subprocess.run([str(binary), *plusargs(case, folder, stimulus, script, args.netlist), *extra],
                             cwd=folder, capture_output=True, text=True, timeout=wall)
        (folder / "sim.out").write_text(run.stdout + run.stderr)
        if run.returncode != 0:
            return finish(False, f"simulation exited with {run.returncode}, see {folder}/sim.out")
    except subprocess.TimeoutExpired:
        return finish(False, f"simulation passed its {wall} s wall limit")

    check = subprocess.run([sys.executable, str(ROOT / "tb/check/check_log.py"),
                            "--log", str(folder / "tb.log"), "--variant", args.variant,
                            "--case", str(folder / "case.json"), "--script", str(script),
                            "--stimulus", *map(str, stimulus)] + (["--netlist"] if args.netlist else []),
                           capture_output=True, text=True)
    (folder / "check.out").write_text(check.stdout + check.stderr)
    lines = (check.stdout + check.stderr).strip().splitlines()
    if check.returncode != 0:
        first = next((l for l in lines if l.startswith("FAIL")), lines[-1] if lines else "")
        return finish(False, f"{first[:160]} (see {folder}/check.out)")
    return finish(True, lines[-1] if lines else "")


if __name__ == "__main__":
    sys.exit(main())
