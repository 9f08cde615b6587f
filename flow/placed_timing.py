#!/usr/bin/env python3
"""Estimate setup paths of a placed, unrouted nextpnr netlist.

nextpnr prints only one Fmax figure per clock after placement. This script
walks the placed JSON with a rough delay model (the ECP5 distance estimate of
nextpnr for speed grade 8 and typical cell delays) and lists the worst paths
and the unit pairs with the most endpoints over the period, so that a
placement can be read before routing finishes. Its figures are estimates and
are never quoted as timing results.
"""
import argparse
import collections
import json
import re
import sys

SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "MULT18X18D", "IOLOGIC", "SIOLOGIC", "TRELLIS_IO",
              "EHXPLLL", "DCCA", "TRELLIS_RAMW", "DELAYF", "IDDRX1F", "ODDRX1F"}
CLOCK_PINS = {"CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "WCK", "SCLK", "ECLK",
              "CLKI", "CLKFB", "CLKW", "CLKR"}
# write-port pins of a LUT in RAM mode act on the next clock, not on its output
RAM_WRITE = re.compile(r"^(WRE|WAD\d|WD\d?)$")
ENDPOINTS = {"TRELLIS_FF": 0.1, "DP16KD": 0.2, "MULT18X18D": 0.05}
NETLIST_SUFFIX = re.compile(r"_(TRELLIS|LUT4|PFUMX|CCU2C|L6MUX|DP16|MULT)\w*")


def wire_delay(a, b):
    # nextpnr's ECP5 estimate at speed grade 8, in ns
    dx, dy = abs(a[0] - b[0]), abs(a[1] - b[1])
    return 0.076 * (6 + max(dx - 5, 0) + max(dy - 5, 0) + 2 * (min(dx, 5) + min(dy, 5)))


def clock_of(cell):
    for port in ("CLK", "CLKB", "CLKA", "CLK0", "SCLK", "WCK"):
        bits = cell["connections"].get(port)
        if bits and isinstance(bits[0], int):
            return bits[0]
    return None


def clock_to_out(cell):
    kind = cell["type"]
    if kind == "TRELLIS_FF":
        return 0.40
    if kind == "DP16KD":
        return 0.70 if "OUTREG" in str(cell["parameters"].get("REGMODE_B", "")) else 4.10
    if kind == "MULT18X18D":
        return 0.55
    return 0.50


def cell_delay(in_port, out_port):
    if in_port == "FCI" and out_port == "FCO":
        return 0.03
    if out_port == "FCO":
        return 0.35
    if out_port == "OFX":
        return 0.45
    return 0.20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="nextpnr JSON written after placement")
    parser.add_argument("--period", type=float, default=8.33, help="clock period in ns")
    parser.add_argument("--log", help="nextpnr placement log, whose Fmax lines give each clock's period")
    parser.add_argument("--paths", type=int, default=15, help="worst paths listed per clock")
    parser.add_argument("--depth", type=int, default=5, help="name levels that make a unit")
    args = parser.parse_args()

    design = json.load(open(args.placed))
    top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    cells = top["cells"]

    where = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel:
            x, y = re.match(r"X(\d+)/Y(\d+)", bel).groups()
            where[name] = (int(x), int(y))
    if not where:
        sys.exit(f"{args.placed}: no placed cells")

    def distance_delay(a, b):
        return wire_delay(where[a], where[b]) if a in where and b in where else 0.5

    driver, loads = {}, collections.defaultdict(list)
    pending = collections.Counter()
    outputs = collections.defaultdict(list)
    for name, cell in cells.items():
        combinational = cell["type"] not in SEQUENTIAL
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port)
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    driver[bit] = (name, port)
                    if combinational:
                        outputs[name].append((port, bit))
                elif direction == "input" and port not in CLOCK_PINS:
                    if combinational and RAM_WRITE.match(port):
                        continue
                    loads[bit].append((name, port))
                    if combinational:
                        pending[name] += 1

    names = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name

    # longest arrival at every net, in topological order from the launching cells
    arrival, previous, launch_clock = {}, {}, {}
    for bit, (name, port) in driver.items():
        cell = cells[name]
        if cell["type"] in SEQUENTIAL:
            arrival[bit] = clock_to_out(cell)
            previous[bit] = None
            launch_clock[bit] = clock_of(cell)
    # nets without a driver, and cells with no timed input (constants), start
    # at time zero
    latest = {}
    for bit, users in loads.items():
        if bit not in driver:
            for name, port in users:
                if cells[name]["type"] not in SEQUENTIAL:
                    pending[name] -= 1
    for name in outputs:
        if pending[name] <= 0:
            for out_port, out_bit in outputs[name]:
                arrival[out_bit] = 0.0
                previous[out_bit] = None
                launch_clock[out_bit] = None
    ready = collections.deque(arrival)
    while ready:
        bit = ready.popleft()
        source = driver[bit][0]
        pending_loads = [(n, p) for n, p in loads.get(bit, []) if cells[n]["type"] not in SEQUENTIAL]
        for name, port in pending_loads:
            dedicated = port in ("FCI", "FXA", "FXB")
            time = arrival[bit] + (0.0 if dedicated else distance_delay(source, name))
            if name not in latest or time > latest[name][0]:
                latest[name] = (time, bit, port)
            pending[name] -= 1
            if pending[name] == 0 and name in latest:
                time_in, bit_in, port_in = latest[name]
                for out_port, out_bit in outputs[name]:
                    arrival[out_bit] = time_in + cell_delay(port_in, out_port)
                    previous[out_bit] = bit_in
                    launch_clock[out_bit] = launch_clock.get(bit_in)
                    ready.append(out_bit)
    unresolved = sum(1 for n, c in pending.items() if c > 0)

    ends = collections.defaultdict(list)
    for bit, users in loads.items():
        if bit not in arrival:
            continue
        source = driver[bit][0]
        for name, port in users:
            cell = cells[name]
            if cell["type"] in ENDPOINTS:
                clock = clock_of(cell)
                if clock is None or clock != launch_clock.get(bit):
                    continue
                time = arrival[bit] + distance_delay(source, name) + ENDPOINTS[cell["type"]]
                ends[clock].append((time, bit, name, port))

    def start_of(bit):
        while previous.get(bit) is not None:
            bit = previous[bit]
        return bit

    def label(text):
        return NETLIST_SUFFIX.sub("", text)[:90]

    def unit(text):
        return re.sub(r"\[\d+\]", "[]", ".".join(label(text).split(".")[:args.depth]))

    periods = {}
    if args.log:
        text = open(args.log, errors="replace").read()
        for clock_name, goal in re.findall(r"Max frequency for clock +'([^']+)': [\d.]+ MHz "
                                           r"\((?:PASS|FAIL) at ([\d.]+) MHz\)", text):
            periods[clock_name] = 1000.0 / float(goal)
        if not periods:
            sys.exit(f"{args.log}: no Fmax lines to take the clock periods from")

    print(f"placement estimate of {args.placed}; "
          f"{unresolved} cells on combinational loops were not timed")
    for clock, paths in sorted(ends.items(), key=lambda kv: str(names.get(kv[0]))):
        paths.sort(reverse=True)
        period = periods.get(names.get(clock), args.period)
        over = [p for p in paths if p[0] > period]
        print(f"\nclock {names.get(clock)}: period {period:.2f} ns, worst {paths[0][0]:.2f} ns "
              f"({1000.0 / paths[0][0]:.1f} MHz), {len(over)} of {len(paths)} endpoints over the period")
        shown, seen = 0, set()
        for time, bit, name, port in paths:
            first = start_of(bit)
            key = (label(names.get(first, "?")), label(name))
            if key in seen:
                continue
            seen.add(key)
            print(f"  {time:6.2f} ns  {label(names.get(first, '?'))} @{where.get(driver[first][0])}"
                  f" -> {label(name)}.{port} @{where.get(name)}")
            shown += 1
            if shown >= args.paths:
                break
        groups, worst = collections.Counter(), {}
        for time, bit, name, port in over:
            key = (unit(names.get(start_of(bit), "?")), unit(name))
            groups[key] += 1
            worst[key] = max(worst.get(key, 0.0), time)
        if groups:
            print("  endpoints over the period by unit:")
            for key, count in groups.most_common(12):
                print(f"  {count:6d}  worst {worst[key]:5.2f} ns  {key[0]} -> {key[1]}")


if __name__ == "__main__":
    main()
