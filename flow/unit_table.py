#!/usr/bin/env python3
"""Per-unit sizes and out-of-context Fmax beside the budget rows of flow/units.tsv.

Reads build/ooc/<module>-<variant>/seed*.report.json, seed*.log and the
synthesis statistics, as written by `make ooc`. LUT4 is counted as the plan
counts it (LUT4, two per carry cell, four per 16 x 4 distributed RAM); the
nextpnr column adds the pass-through LUTs of the packer. A unit with a module that has no run, or a run that did not
finish, is reported as such and makes the exit status non-zero.
"""
import argparse
import json
import pathlib
import re
import sys

FMAX = re.compile(r"Max frequency for clock '([^']+)': ([\d.]+) MHz")


def pick(field, variant):
    parts = field.split("/")
    return int(parts[1] if variant == "B" and len(parts) > 1 else parts[0])


def read_rows(path):
    rows = []
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        cols = line.split("\t")
        if len(cols) != 11:
            sys.exit(f"unit_table: {path}: expected 11 columns: {line!r}")
        rows.append(cols)
    return rows


STAT_CELL = re.compile(r"^\s+(\d+)\s+(LUT4|CCU2C|TRELLIS_DPR16X4)\s*$", re.M)


def synth_luts(folder, module):
    """LUT4 as the plan counts them: LUT4, two per carry cell, four per 16 x 4 RAM."""
    stat = folder / f"{module}.stat.txt"
    if not stat.is_file():
        return None
    counts = {cell: int(n) for n, cell in STAT_CELL.findall(stat.read_text())}
    return counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0) + 4 * counts.get("TRELLIS_DPR16X4", 0)


def module_run(build, module, variant):
    folder = build / "ooc" / f"{module}-{variant}"
    seeds = sorted(folder.glob("seed*.report.json"))
    if not seeds:
        return None, f"{module}-{variant}: no out-of-context run"
    util = None
    fmax = {}
    for report in seeds:
        log = report.with_name(report.name.replace(".report.json", ".log"))
        text = log.read_text(errors="replace") if log.is_file() else ""
        if "Program finished normally" not in text and "ERROR: Max frequency" not in text:
            return None, f"{module}-{variant}: {report.name} did not finish"
        data = json.loads(report.read_text())
        use = {k: data["utilization"][k]["used"] for k in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")}
        if util is not None and use != util:
            return None, f"{module}-{variant}: seeds differ in utilisation"
        util = use
        # the last line per clock is the post-route figure
        last = {}
        for clock, mhz in FMAX.findall(text):
            last[clock] = float(mhz)
        if not last:
            return None, f"{module}-{variant}: {log.name} has no Fmax line"
        fmax[report.name.split(".")[0]] = min(last.values())
    synth = synth_luts(folder, module)
    if synth is None:
        return None, f"{module}-{variant}: no synthesis statistics"
    return dict(util=util, fmax=fmax, synth=synth), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", choices=["A", "B"], required=True)
    parser.add_argument("--rows", type=pathlib.Path, default=pathlib.Path("flow/units.tsv"))
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build"))
    parser.add_argument("--rst", action="store_true", help="print an RST list-table instead of Markdown")
    args = parser.parse_args()

    missing = []
    total = dict(lut=0, ff=0, ebr=0, mult=0, cells=0)
    budget_total = dict(lut=0, ff=0)
    rows = [["unit (instances)", "estimate LUT", "budget LUT4 / FF / EBR / MULT",
             "measured LUT4 / FF / EBR / MULT", "nextpnr LUT cells", "worst Fmax of seeds (goal)"]]
    for name, count, est_lut, est_ebr, est_mult, b_lut, b_ff, b_ebr, b_mult, goal, modules in read_rows(args.rows):
        measured = dict(lut=0, ff=0, ebr=0, mult=0, cells=0)
        worst = None
        seeds_met = None
        seeds_run = 0
        problems = []
        for item in modules.split():
            item, _, own_goal = item.partition("@")
            module, _, instances = item.partition("*")
            module_goal = float(own_goal or goal)
            n = pick(instances or "1", args.variant)
            if n == 0:
                continue
            run, error = module_run(args.build, module, args.variant)
            if error:
                problems.append(error)
                continue
            measured["lut"] += n * run["synth"]
            measured["cells"] += n * run["util"]["TRELLIS_COMB"]
            measured["ff"] += n * run["util"]["TRELLIS_FF"]
            measured["ebr"] += n * run["util"]["DP16KD"]
            measured["mult"] += n * run["util"]["MULT18X18D"]
            low = min(run["fmax"].values())
            met = sum(v >= module_goal for v in run["fmax"].values())
            worst = low if worst is None else min(worst, low)
            seeds_met = met if seeds_met is None else min(seeds_met, met)
            seeds_run = len(run["fmax"]) if seeds_met == met else seeds_run
        budget = f"{int(b_lut):,} / {int(b_ff):,} / {pick(b_ebr, args.variant)} / {pick(b_mult, args.variant)}"
        budget_total["lut"] += int(b_lut)
        budget_total["ff"] += int(b_ff)
        if problems:
            missing += problems
            rows.append([f"{name} ({count})", f"{int(est_lut):,}", budget,
                         f"not measured: {'; '.join(problems)}", "", ""])
            continue
        for k in total:
            total[k] += measured[k]
        over = [label for label, value, limit in
                (("LUT4", measured["lut"], int(b_lut)), ("FF", measured["ff"], int(b_ff)),
                 ("EBR", measured["ebr"], pick(b_ebr, args.variant)), ("MULT", measured["mult"], pick(b_mult, args.variant)))
                if value > limit]
        flag = f" (over: {', '.join(over)})" if over else ""
        rows.append([f"{name} ({count})", f"{int(est_lut):,}", budget,
                     f"{measured['lut']:,} / {measured['ff']:,} / {measured['ebr']} / {measured['mult']}{flag}",
                     f"{measured['cells']:,}", f"{worst:.1f} MHz, {seeds_met} of {seeds_run} seeds met ({goal})"])
    rows.append(["measured units", "", f"{budget_total['lut']:,} / {budget_total['ff']:,}",
                 f"{total['lut']:,} / {total['ff']:,} / {total['ebr']} / {total['mult']}", f"{total['cells']:,}", ""])
    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        for row in rows:
            print("   * - " + (row[0] or ".."))
            for cell in row[1:]:
                print("     - " + (cell or ".."))
    else:
        print("| " + " | ".join(rows[0]) + " |")
        print("|" + "---|" * len(rows[0]))
        for row in rows[1:]:
            print("| " + " | ".join(row) + " |")
    if missing:
        print("\nunit_table: units without a finished run: " + "; ".join(missing), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
