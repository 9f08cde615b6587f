#!/usr/bin/env python3
"""Planted-bug table: draw faults into the table, or run every row against its check.

draw   picks lines at random from the listed files and one fault per line from
       the fixed operator list, and appends rows to the table. Rows are never
       rewritten by the script; later draws only add rows.
run    copies the tree once per row, plants the fault, runs the row's check in
       the copy and fails unless every check fails on its fault.

A row locates its line by the exact original text, so the fault follows the
line when it moves. A row whose line no longer exists fails the run until the
table is mended by hand.
"""
import argparse
import concurrent.futures
import pathlib
import random
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FIELDS = ["id", "file", "line", "operator", "check"]

# operator name: (pattern, replacement); first match in the line is changed
OPERATORS = {
    "eq-to-ne": (r"(?<![=!<>])==(?!=)", "!="),
    "ne-to-eq": (r"!=(?!=)", "=="),
    "plus-to-minus": (r"(?<=[\w\)\]] )\+(?= [\w\(])", "-"),
    "minus-to-plus": (r"(?<=[\w\)\]] )-(?= [\w\(])", "+"),
    "gt-to-ge": (r"(?<=[\w\)\]] )>(?= [\w\(])", ">="),
    "and-to-or": (r"&&", "||"),
    "or-to-and": (r"\|\|", "&&"),
    "const-plus-one": (r"\b(\d+)'d(\d+)\b", lambda m: f"{m.group(1)}'d{int(m.group(2)) + 1}"),
    "bit-flip": (r"1'b([01])", lambda m: "1'b" + ("0" if m.group(1) == "1" else "1")),
    "lpf-frequency": (r"FREQUENCY PORT \"(\w+)\" ([\d.]+) MHZ",
                      lambda m: f'FREQUENCY PORT "{m.group(1)}" {float(m.group(2)) / 2:g} MHZ'),
    "lpf-iotype": (r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    "lpf-site": (r'LOCATE COMP "(\w+(?:\[\d+\])?)" SITE "(\w)(\d+)"',
                 lambda m: f'LOCATE COMP "{m.group(1)}" SITE "{m.group(2)}{int(m.group(3)) + 1}"'),
}
RTL_OPERATORS = ["eq-to-ne", "ne-to-eq", "plus-to-minus", "minus-to-plus", "gt-to-ge",
                 "and-to-or", "or-to-and", "const-plus-one", "bit-flip"]
LPF_OPERATORS = ["lpf-frequency", "lpf-iotype", "lpf-site"]


def read_table(path):
    rows = []
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        parts = line.split("\t")
        if len(parts) != len(FIELDS):
            sys.exit(f"plant_bugs: bad table row: {line!r}")
        rows.append(dict(zip(FIELDS, parts)))
    return rows


def mutate(text, operator):
    pattern, replacement = OPERATORS[operator]
    return re.sub(pattern, replacement, text, count=1)


def plant(tree, row):
    path = tree / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    hits = [i for i, l in enumerate(lines) if l.strip() == row["line"]]
    if len(hits) != 1:
        raise RuntimeError(f"{row['id']}: line found {len(hits)} times in {row['file']}")
    i = hits[0]
    changed = mutate(lines[i], row["operator"])
    if changed == lines[i]:
        raise RuntimeError(f"{row['id']}: operator {row['operator']} does not apply")
    lines[i] = changed
    path.write_text("".join(lines))


def candidates(files, operators):
    found = []
    for name in files:
        lines = (ROOT / name).read_text().splitlines()
        counts = {}
        for l in lines:
            counts[l.strip()] = counts.get(l.strip(), 0) + 1
        for l in lines:
            s = l.strip()
            if not s or s.startswith("//") or s.startswith("#") or counts[s] != 1:
                continue
            for op in operators:
                if mutate(s, op) != s:
                    found.append((name, s, op))
    return found


def draw(args):
    table = pathlib.Path(args.table)
    rows = read_table(table) if table.exists() else []
    rng = random.Random(args.seed)
    pool = candidates(args.files, LPF_OPERATORS if args.lpf else RTL_OPERATORS)
    taken = {(r["file"], r["line"]) for r in rows}
    pool = [p for p in pool if (p[0], p[1]) not in taken]
    if len(pool) < args.count:
        sys.exit("plant_bugs: not enough candidate lines")
    picks = []
    for name, line, _ in rng.sample(pool, args.count):
        ops = [op for (n, l, op) in pool if n == name and l == line]
        picks.append((name, line, rng.choice(ops)))
    start = len(rows) + 1
    fresh = not table.exists() or not table.read_text().strip()
    with table.open("a") as out:
        if fresh:
            out.write("# " + "\t".join(FIELDS) + "\n")
        for n, (name, line, op) in enumerate(picks):
            out.write("\t".join([f"P{start + n:02d}", name, line, op, args.check]) + "\n")
    print(f"drew {len(picks)} rows into {table}")


def run_row(row, workdir):
    tree = workdir / row["id"]
    if tree.exists():
        shutil.rmtree(tree)
    files = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True,
                           check=True).stdout.split()
    for name in files:
        src = ROOT / name
        if src.is_file():
            dst = tree / name
            dst.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(src, dst)
    try:
        plant(tree, row)
    except RuntimeError as err:
        return row, "ERROR", str(err)
    (tree / "build").mkdir(exist_ok=True)
    log = workdir / f"{row['id']}.log"
    with log.open("w") as out:
        result = subprocess.run(row["check"], shell=True, cwd=tree, stdout=out,
                                stderr=subprocess.STDOUT)
    verdict = "caught" if result.returncode != 0 else "SURVIVED"
    return row, verdict, f"exit {result.returncode}, log {log}"


def run(args):
    rows = read_table(args.table)
    if len(rows) < 3:
        sys.exit("plant_bugs: the table needs at least three rows")
    workdir = ROOT / "build" / "mutants"
    workdir.mkdir(parents=True, exist_ok=True)
    bad = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for row, verdict, note in pool.map(lambda r: run_row(r, workdir), rows):
            print(f"{row['id']}  {verdict:8s} {row['operator']:15s} {row['file']}: {row['line']}  ({note})")
            bad += verdict != "caught"
    print(f"{len(rows) - bad} passed, {bad} failed")
    return 1 if bad else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="mode", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--table", required=True)
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--count", type=int, default=1)
    d.add_argument("--lpf", action="store_true", help="draw from the constraint operators")
    d.add_argument("--check", required=True, help="command that must fail on the fault")
    d.add_argument("files", nargs="+")
    r = sub.add_parser("run")
    r.add_argument("--table", required=True)
    r.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    return draw(args) if args.mode == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
