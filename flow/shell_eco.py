#!/usr/bin/env python3
"""Shell netlist ECO: the lock qualification of lvds_rx on the placed shell.

The committed shell placement binds cells by name, and any change to the
shell's RTL lets ABC map much of the shell again under new names. So the
shell netlist is synthesized from the RTL that the placement was made from,
and the change to lvds_rx is applied here as a netlist patch: per group one
flip-flop and one LUT for edge_seen, and one more input on the LUT in front
of locked. The check proves that the patch differs from the base netlist in
exactly those cells and that their functions are the RTL's.
"""
import argparse
import copy
import json
import pathlib
import re
import sys

MODULE = "stps_shell"
GROUPS = ("receive.g_group[0].receiver.", "receive.g_group[1].receiver.")
RESET = "clocks.rst_core_TRELLIS_FF_Q"


class EcoError(Exception):
    pass


# placed RTL from the present RTL
def reverse_apply(diff_path, source, out):
    """Undo a unified diff on one file; every hunk must match exactly."""
    lines = pathlib.Path(source).read_text().split("\n")
    hunks = []
    for match in re.finditer(r"^@@ -\d+(?:,\d+)? \+(\d+)(?:,\d+)? @@.*\n((?:[ +\-].*\n?)*)",
                             pathlib.Path(diff_path).read_text(), re.M):
        body = match.group(2).rstrip("\n").split("\n")
        new = [line[1:] for line in body if line[:1] in " +"]
        old = [line[1:] for line in body if line[:1] in " -"]
        hunks.append((int(match.group(1)) - 1, new, old))
    if not hunks:
        raise EcoError(f"{diff_path}: no hunks")
    for start, new, old in reversed(hunks):
        if lines[start:start + len(new)] != new:
            raise EcoError(f"{source}: the hunk at line {start + 1} of {diff_path} does not match; "
                           "the shell RTL has changed beyond the ECO, so the shell must be placed again")
        lines[start:start + len(new)] = old
    pathlib.Path(out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(out).write_text("\n".join(lines))


# netlist helpers
def lut_value(init, a, b, c, d):
    return init[15 - (a | b << 1 | c << 2 | d << 3)] == "1"


def lut_init(function):
    bits = []
    for index in range(16):
        a, b, c, d = (index >> k & 1 for k in range(4))
        bits.append("1" if function(a, b, c, d) else "0")
    return "".join(reversed(bits))


def load(path):
    data = json.loads(pathlib.Path(path).read_text())
    if MODULE not in data.get("modules", {}):
        raise EcoError(f"{path}: no module {MODULE}")
    return data


def q_bit(cells, name):
    if name not in cells or cells[name]["type"] != "TRELLIS_FF":
        raise EcoError(f"no flip-flop {name}")
    return cells[name]["connections"]["Q"][0]


def group_signals(cells, prefix):
    return {
        "present": q_bit(cells, prefix + "clock_present_TRELLIS_FF_Q"),
        "locked_sync": q_bit(cells, prefix + "sync_locked.stable_TRELLIS_FF_Q"),
        "divider_seen": q_bit(cells, prefix + "divider_seen_TRELLIS_FF_Q"),
        "divider_sync": q_bit(cells, prefix + "sync_divider.stable_TRELLIS_FF_Q"),
        "reset": q_bit(cells, RESET),
    }


# the patch
def patch(data, plant=False):
    module = data["modules"][MODULE]
    cells, netnames = module["cells"], module["netnames"]
    next_bit = 1 + max(b for net in netnames.values() for b in net["bits"] if isinstance(b, int))
    for prefix in GROUPS:
        signals = group_signals(cells, prefix)
        lut = cells.get(prefix + "locked_TRELLIS_FF_Q_DI_LUT4_Z")
        if lut is None or lut["connections"]["A"] != ["0"]:
            raise EcoError(f"{prefix}locked: its LUT is not the one the ECO was written for")
        template = cells[prefix + "divider_seen_TRELLIS_FF_Q"]
        edge_seen, edge_next = next_bit, next_bit + 1
        next_bit += 2

        flop = copy.deepcopy(template)
        flop["attributes"]["src"] = "flow/shell_eco.py"
        flop["connections"] = {"CLK": template["connections"]["CLK"], "DI": [edge_next],
                               "LSR": ["0"], "Q": [edge_seen]}
        cells[prefix + "edge_seen_TRELLIS_FF_Q"] = flop

        # A edge_seen, B divider_seen, C divider_sync, D rst_core
        cells[prefix + "edge_seen_TRELLIS_FF_Q_DI_LUT4_Z"] = {
            "hide_name": 0, "type": "LUT4",
            "parameters": {"INIT": lut_init(lambda a, b, c, d: not d and (a or b != c))},
            "attributes": {"src": "flow/shell_eco.py"},
            "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
            "connections": {"A": [edge_seen], "B": [signals["divider_seen"]],
                            "C": [signals["divider_sync"]], "D": [signals["reset"]], "Z": [edge_next]},
        }

        # the locked LUT keeps present and locked_sync on B and C in either
        # order and rst_core on D, and takes edge_seen on A
        connections = lut["connections"]
        if sorted(connections["B"] + connections["C"]) != sorted([signals["present"], signals["locked_sync"]]) \
                or connections["D"] != [signals["reset"]] \
                or lut["parameters"]["INIT"] != lut_init(lambda a, b, c, d: b and c and not d):
            raise EcoError(f"{prefix}locked: its LUT is not the one the ECO was written for")
        connections["A"] = [edge_seen]
        lut["parameters"]["INIT"] = lut_init(lambda a, b, c, d: (a or plant) and b and c and not d)

        netnames[prefix + "edge_seen"] = {"hide_name": 0, "bits": [edge_seen], "attributes": {}}
        netnames[prefix + "edge_seen_TRELLIS_FF_Q_DI"] = {"hide_name": 0, "bits": [edge_next],
                                                          "attributes": {}}
    return data


# the proof
def check(base, patched):
    """Fail unless the patched netlist is the base plus exactly the ECO."""
    old = base["modules"][MODULE]["cells"]
    new = patched["modules"][MODULE]["cells"]
    added = {prefix + suffix for prefix in GROUPS
             for suffix in ("edge_seen_TRELLIS_FF_Q", "edge_seen_TRELLIS_FF_Q_DI_LUT4_Z")}
    changed = {prefix + "locked_TRELLIS_FF_Q_DI_LUT4_Z" for prefix in GROUPS}
    if set(new) - set(old) != added:
        raise EcoError(f"added cells {sorted(set(new) - set(old))}, expected {sorted(added)}")
    if set(old) - set(new):
        raise EcoError(f"removed cells {sorted(set(old) - set(new))[:5]}")
    for name in old:
        same = {k: old[name][k] for k in ("type", "parameters", "connections")} == \
               {k: new[name][k] for k in ("type", "parameters", "connections")}
        if not same and name not in changed:
            raise EcoError(f"{name} differs from the base netlist")

    for prefix in GROUPS:
        signals = group_signals(new, prefix)
        flop = new[prefix + "edge_seen_TRELLIS_FF_Q"]
        template = new[prefix + "divider_seen_TRELLIS_FF_Q"]
        edge_seen = flop["connections"]["Q"][0]
        if flop["type"] != "TRELLIS_FF" or flop["parameters"] != template["parameters"] \
                or flop["connections"]["CLK"] != template["connections"]["CLK"] \
                or flop["connections"]["LSR"] != ["0"]:
            raise EcoError(f"{prefix}edge_seen: not a plain clk_core flip-flop like divider_seen")

        # next-state functions over every input combination
        rules = [
            (prefix + "edge_seen_TRELLIS_FF_Q_DI_LUT4_Z", flop["connections"]["DI"][0],
             lambda s: not s["reset"] and (s["edge_seen"] or s["divider_seen"] != s["divider_sync"])),
            (prefix + "locked_TRELLIS_FF_Q_DI_LUT4_Z",
             new[prefix + "locked_TRELLIS_FF_Q"]["connections"]["DI"][0],
             lambda s: s["locked_sync"] and s["present"] and s["edge_seen"] and not s["reset"]),
        ]
        by_bit = dict(signals, edge_seen=edge_seen)
        names = list(by_bit)
        for lut_name, target, rule in rules:
            lut = new[lut_name]
            if lut["type"] != "LUT4" or lut["connections"]["Z"] != [target]:
                raise EcoError(f"{lut_name}: does not drive its flip-flop")
            pins = {}
            for pin in "ABCD":
                bit = lut["connections"][pin][0]
                pins[pin] = next((n for n in names if by_bit[n] == bit), bit)
            for index in range(1 << len(names)):
                state = {n: bool(index >> k & 1) for k, n in enumerate(names)}
                value = [state[pins[p]] if pins[p] in state else pins[p] == "1" for p in "ABCD"]
                if lut_value(lut["parameters"]["INIT"], *value) != bool(rule(state)):
                    raise EcoError(f"{lut_name}: wrong function at {state}")
    return len(added), len(changed)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    rtl = commands.add_parser("placed-rtl", help="undo a diff to get the placed RTL of one file")
    rtl.add_argument("diff")
    rtl.add_argument("source")
    rtl.add_argument("out")
    apply = commands.add_parser("patch", help="patch the base netlist and check the result")
    apply.add_argument("base")
    apply.add_argument("out")
    apply.add_argument("--plant", action="store_true", help="write a wrong locked LUT")
    verify = commands.add_parser("check")
    verify.add_argument("base")
    verify.add_argument("patched")
    args = parser.parse_args()

    try:
        if args.command == "placed-rtl":
            reverse_apply(args.diff, args.source, args.out)
        elif args.command == "patch":
            patched = patch(load(args.base), plant=args.plant)
            pathlib.Path(args.out).write_text(json.dumps(patched))
            if not args.plant:
                added, changed = check(load(args.base), patched)
                print(f"shell ECO: {added} cells added, {changed} changed, functions checked")
        else:
            added, changed = check(load(args.base), load(args.patched))
            print(f"shell ECO: {added} cells added, {changed} changed, functions checked")
    except (EcoError, OSError, ValueError, KeyError) as err:
        sys.exit(f"shell ECO: {err}")


if __name__ == "__main__":
    main()
