#!/usr/bin/env python3
"""Line coverage of the RTL per module from a merged Verilator coverage file."""
import argparse
import collections
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]


def parse_points(path):
    """Yield (fields, count) for each point of a Verilator coverage file."""
    pattern = re.compile(r"^C '(.*)' (\d+)$")
    for number, line in enumerate(pathlib.Path(path).read_text(errors="replace").splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = pattern.match(line)
        if not match:
            sys.exit(f"FAIL {path}:{number}: unparsed line: {line[:80]}")
        fields = {}
        for item in match.group(1).split("\x01"):
            if item:
                key, _, value = item.partition("\x02")
                fields[key] = value
        yield fields, int(match.group(2))


def point_lines(fields):
    """Source lines that a line point stands for."""
    spec = fields.get("S")
    if not spec:
        return [int(fields["l"])]
    lines = []
    for part in spec.split(","):
        first, _, last = part.partition("-")
        lines += range(int(first), int(last or first) + 1)
    return lines


def ranges(numbers):
    numbers = sorted(numbers)
    out, start = [], None
    for i, n in enumerate(numbers):
        if start is None:
            start = n
        if i + 1 == len(numbers) or numbers[i + 1] != n + 1:
            out.append(str(start) if start == n else f"{start}-{n}")
            start = None
    return ", ".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data")
    parser.add_argument("--floor", type=float, required=True, help="percent of lines to reach")
    parser.add_argument("--results", help="verdict lines of the runs")
    parser.add_argument("--runs", type=int, help="number of runs expected in the results")
    parser.add_argument("--out")
    args = parser.parse_args()

    # lines per module, RTL only: rtl/sim holds primitive models
    coverable = collections.defaultdict(set)
    covered = collections.defaultdict(set)
    files = {}
    points = 0
    for fields, count in parse_points(args.data):
        if not fields.get("page", "").startswith("v_line/"):
            continue
        source = pathlib.Path(fields["f"])
        try:
            relative = source.resolve().relative_to(ROOT)
        except ValueError:
            continue
        if relative.parts[0] != "rtl" or relative.parts[1] == "sim":
            continue
        # Verilator names each parameter set of a module apart (correlator__V0)
        module = fields["page"].split("/", 1)[1].split("__")[0]
        files[module] = relative
        points += 1
        for line in point_lines(fields):
            coverable[module].add(line)
            if count > 0:
                covered[module].add(line)
    if points == 0:
        sys.exit(f"FAIL {args.data}: no line coverage points of rtl/")

    rows = []
    for module in sorted(coverable):
        total, hit = len(coverable[module]), len(covered[module])
        rows.append((module, files[module], hit, total, coverable[module] - covered[module]))
    all_total = sum(r[3] for r in rows)
    all_hit = sum(r[2] for r in rows)
    percent = 100.0 * all_hit / all_total

    report = ["| module | file | lines hit | lines | coverage |", "|---|---|---|---|---|"]
    for module, source, hit, total, _ in rows:
        report.append(f"| {module} | {source} | {hit} | {total} | {100.0 * hit / total:.1f}% |")
    report.append(f"| total | | {all_hit} | {all_total} | {percent:.2f}% |")
    report += ["", "Lines not reached, by module:", ""]
    for module, source, _, _, missed in rows:
        if missed:
            report.append(f"- {module} ({source}): {ranges(missed)}")

    verdicts = []
    if args.results:
        verdicts = [l.split()[0] for l in pathlib.Path(args.results).read_text().splitlines()
                    if l.startswith(("PASS ", "FAIL "))]
        report += ["", f"Runs: {verdicts.count('PASS')} passed, {verdicts.count('FAIL')} failed "
                   f"of {args.runs if args.runs is not None else len(verdicts)}."]
    text = "\n".join(report) + "\n"
    if args.out:
        pathlib.Path(args.out).write_text(text)
    print(text)

    if args.runs is not None and len(verdicts) != args.runs:
        print(f"FAIL only {len(verdicts)} of {args.runs} runs gave a verdict")
        return 1
    if percent < args.floor:
        print(f"FAIL line coverage {percent:.2f}% ({all_hit} of {all_total}) is under {args.floor}%")
        return 1
    print(f"PASS line coverage {percent:.2f}% ({all_hit} of {all_total}), floor {args.floor}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
