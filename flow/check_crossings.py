#!/usr/bin/env python3
"""Routed delays of the clock crossings in flow/crossings.tsv against their bounds."""
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from sdf import Timing  # noqa: E402

PERIOD = {
    "clk_core": 1000 / 120, "clk_rx0": 1000 / 120, "clk_rx1": 1000 / 120, "clk_finger": 1000 / 80,
    "clk_sys": 1000 / 125, "clk_eth_rx": 1000 / 125, "clk_sdram": 1000 / 100,
}
KINDS = ("fifo", "handshake", "gray", "bits", "untimed", "within")


def read_table(path):
    rows = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 8 or fields[0] not in KINDS:
            sys.exit(f"{path}:{number}: expected kind, instance, source, first flop, from, to, build, row")
        kind, instance, source, first, start, end, build, row = fields
        used = {"fifo": (start, end), "handshake": (start, end), "gray": (start,), "bits": (end,)}
        for clock in used.get(kind, ()):
            if clock not in PERIOD:
                sys.exit(f"{path}:{number}: unknown clock {clock}")
        rows.append(dict(kind=kind, instance=instance, source=source, first=first, start=start, end=end,
                         build=build, row=row, line=number))
    return rows


def doc_rows(path):
    """The signal column of the crossing table in doc/clocks.rst."""
    text = pathlib.Path(path).read_text()
    section = text.split("Clock crossings\n---------------\n", 1)
    if len(section) < 2:
        sys.exit(f"{path}: no Clock crossings section")
    lines = section[1].splitlines()
    rules = [i for i, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(rules) < 3:
        sys.exit(f"{path}: no crossing table")
    width = len(lines[rules[0]].split()[0])
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        name = line[:width].strip()
        if name:
            rows.append(name)
    return rows


def flops(timing, path):
    return timing.cells(re.escape(path) + r"_TRELLIS_FF_Q(_\d+)?")


def scoped(instance, name):
    return name if instance == "-" else f"{instance}.{name}"


def first_flop_arrivals(timing, instance, source, first):
    """Earliest and latest arrival at the data pin of every first synchronizer
    flop, or a reason why the crossing is not found."""
    cells = flops(timing, scoped(instance, first))
    if not cells:
        return None, f"no flop {scoped(instance, first)}"
    arrivals = []
    for cell in cells:
        pins = timing.data_pins(cell)
        if not pins:
            return None, f"{cell} has no timed data input"
        for pin in pins:
            launch = tuple(scoped(instance, s) for s in source) if isinstance(source, tuple) else \
                scoped(instance, source) if source else ""
            late = timing.arrival((cell, pin), True, launch)
            early = timing.arrival((cell, pin), False, launch)
            if late is not None:
                arrivals.append((early[0], late[0], cell))
    if not arrivals:
        names = " or ".join(scoped(instance, s) for s in source) if isinstance(source, tuple) else \
            scoped(instance, source) if source else "any flop"
        return None, f"{scoped(instance, first)} is not fed by {names}"
    return arrivals, None


def check_gray(timing, instance, source, first, start, end):
    arrivals, error = first_flop_arrivals(timing, instance, source, first)
    if error:
        return None, error
    skew = max(a[1] for a in arrivals) - min(a[0] for a in arrivals)
    bound = PERIOD[start]
    name = source[0].split("_TRELLIS")[0] if isinstance(source, tuple) else source
    return (skew < bound, f"gray {name} > {first}, {len(arrivals)} bits, skew {skew:.2f} ns, "
            f"bound {bound:.2f} ns ({start})"), None


def check_bits(timing, instance, first, end, source=""):
    arrivals, error = first_flop_arrivals(timing, instance, source, first)
    if error:
        return None, error
    latest = max(a[1] for a in arrivals)
    bound = PERIOD[end]
    return (latest < bound, f"bits {first}, {len(arrivals)} flops, latest {latest:.2f} ns, "
            f"bound {bound:.2f} ns ({end})"), None


def check_word(timing, instance, start, end):
    held = flops(timing, f"{instance}.held")
    if not held:
        return None, f"no flop {instance}.held"
    flag, error = first_flop_arrivals(timing, instance, "toggle", "sync_toggle.meta")
    if error:
        return None, error
    data = []
    for cell in held:
        for _, high in timing.clock_to_out(cell, "Q"):
            later, endpoint = timing.onward((cell, "Q"))
            data.append((high + later, cell, endpoint))
    if not data:
        return None, f"{instance}.held drives nothing"
    latest, cell, endpoint = max(data)
    earliest_flag = min(a[0] for a in flag)
    bound = earliest_flag + PERIOD[end]
    return (latest < bound, f"word of {len(held)} bits settles in {latest:.2f} ns at {endpoint[0]}/{endpoint[1]}, "
            f"flag at {earliest_flag:.2f} ns, bound {bound:.2f} ns ({end})"), None


FIRST_FLOPS = {
    "fifo": ["write_gray_meta", "read_gray_meta"],
    "handshake": ["sync_toggle.meta", "sync_seen.meta"],
}
RESET_FLOPS = ["handshake.side_a.sync_peer.meta", "handshake.side_b.sync_peer.meta"]


def listed_cells(timing, rows):
    """First synchronizer flops of the listed crossings, and the held words of their handshakes."""
    first, words = set(), set()
    for row in rows:
        kind, instance = row["kind"], row["instance"]
        registers = FIRST_FLOPS.get(kind, []) + (RESET_FLOPS if kind in FIRST_FLOPS else [])
        if kind in ("gray", "bits"):
            registers = [row["first"]]
        for register in registers:
            first.update(flops(timing, scoped(instance, register)))
        if kind == "handshake":
            words.update(flops(timing, scoped(instance, "held")))
    return first, words


def clock_source(timing, pin):
    drivers = timing.drivers.get(pin)
    return drivers[0][0][0] if drivers else None


def launching(timing, pin, memo):
    """(domain, cell) of every register or asynchronous source whose paths reach a pin."""
    if pin in memo:
        return memo[pin]
    memo[pin] = frozenset()
    found = set()
    if pin in timing.arcs_to:
        cell = pin[0]
        for source, _, _ in timing.arcs_to[pin]:
            if timing.is_launch(cell, source):
                found.add((clock_source(timing, (cell, source)), cell))
            else:
                found |= launching(timing, (cell, source), memo)
    elif pin in timing.drivers:
        for driver, _, _ in timing.drivers[pin]:
            found |= launching(timing, driver, memo)
    elif pin in timing.wires and timing.types.get(pin[0]) not in ("TRELLIS_COMB", "TRELLIS_RAMW", "TRELLIS_IO"):
        # a PLL's lock output and the like; constant logic and input pads are not crossings
        found.add(("asynchronous", pin[0]))
    memo[pin] = frozenset(found)
    return memo[pin]


def unlisted(timing, first, words):
    """Register inputs reached from another clock domain that no listed crossing explains."""
    memo = {}
    found = {}
    for (cell, pin), (clock, _, _) in timing.checks.items():
        if pin == "LSR" or cell in first:
            continue
        own = clock_source(timing, (cell, clock))
        foreign = {(domain, source) for domain, source in launching(timing, (cell, pin), memo) if domain != own}
        strays = sorted(source for domain, source in foreign if source not in words)
        if strays:
            found.setdefault(cell, (own, strays))
    return found


def run_checks(timing, row):
    kind, instance, start, end = row["kind"], row["instance"], row["start"], row["end"]
    checks = []
    if kind == "fifo":
        # Without packets the committed pointer equals the write pointer, and
        # synthesis keeps only the latter.
        written = ("commit_gray_TRELLIS_FF_Q", "write_gray_TRELLIS_FF_Q")
        checks.append(check_gray(timing, instance, written, "write_gray_meta", start, end))
        checks.append(check_gray(timing, instance, ("read_gray_TRELLIS_FF_Q",), "read_gray_meta", end, start))
    elif kind == "handshake":
        checks.append(check_word(timing, instance, start, end))
        checks.append(check_bits(timing, instance, "sync_seen.meta", start, "seen"))
    elif kind == "gray":
        checks.append(check_gray(timing, instance, row["source"], row["first"], start, end))
    elif kind == "bits":
        checks.append(check_bits(timing, instance, row["first"], end))
    if kind in ("fifo", "handshake"):
        checks.append(check_bits(timing, instance, "handshake.side_a.sync_peer.meta", start, "handshake.side_b"))
        checks.append(check_bits(timing, instance, "handshake.side_b.sync_peer.meta", end, "handshake.side_a"))
    return checks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf", help="SDF of the routed design (nextpnr --sdf)")
    parser.add_argument("--table", default="flow/crossings.tsv")
    parser.add_argument("--doc", default="doc/clocks.rst")
    parser.add_argument("--finger-bank", type=int, default=0, help="1 when the netlist has the finger bank")
    args = parser.parse_args()

    table = read_table(args.table)
    documented = doc_rows(args.doc)
    faults = []
    for name in documented:
        if not any(row["row"] == name for row in table):
            faults.append(f"{args.doc}: crossing '{name}' has no line in {args.table}")
    for row in table:
        if row["row"] not in documented:
            faults.append(f"{args.table}:{row['line']}: '{row['row']}' is not a row of {args.doc}")

    timing = Timing(args.sdf)
    checked = 0
    for row in table:
        if row["kind"] in ("untimed", "within"):
            continue
        label = f"{row['instance']} ({row['start']} to {row['end']})"
        if row["build"] == "bank" and not args.finger_bank:
            print(f"not built  {label}: only with the finger bank")
            continue
        for result, error in run_checks(timing, row):
            checked += 1
            if error:
                faults.append(f"{args.table}:{row['line']}: {label}: {error}")
                continue
            met, text = result
            print(f"{'met' if met else 'BROKEN':9}  {label}: {text}")
            if not met:
                faults.append(f"{label}: {text}")

    built = [row for row in table if row["build"] != "bank" or args.finger_bank]
    first, words = listed_cells(timing, built)
    strays = unlisted(timing, first, words)
    for cell, (own, sources) in sorted(strays.items()):
        faults.append(f"unlisted crossing into {cell} ({own}) from {', '.join(sources[:3])}"
                      f"{f' and {len(sources) - 3} more' if len(sources) > 3 else ''}")
    print(f"{len(first)} first synchronizer flops and {len(words)} handshake word flops listed, "
          f"{len(strays)} registers reached across clocks otherwise")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{checked} crossing checks, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
