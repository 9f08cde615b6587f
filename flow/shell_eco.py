#!/usr/bin/env python3
"""Shell netlist ECO: the lock report of lvds_rx on the placed shell.

The committed shell placement binds cells by name, and any change to the
shell's RTL lets ABC map much of the shell again under new names. So the
shell netlist is synthesized from the RTL that the placement was made from,
and the changes to lvds_rx are applied here as a netlist patch. Per group:

- edge_seen, one flip-flop and one LUT on clk_core, and one more input on the
  LUT in front of locked;
- filled_entries, a seven-bit count of entries written since the lock on the
  group clock (seven flip-flops, nine LUTs and one LUT for its clear), whose
  top bit feeds the lock's synchronizer in place of rx_locked.

The check proves that the patch differs from the base netlist in exactly
those cells and that their functions are the RTL's.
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
        "rx_locked": q_bit(cells, prefix + "rx_locked_TRELLIS_FF_Q"),
    }


# The write pointer's flip-flops give the count its clock, its enable and the
# group reset. Their enable is the pointer move or the reset, and the reset
# acts over it, so out of reset the count moves exactly with the pointer.
POINTER = "write_gray_TRELLIS_FF_Q"
POINTER_PARAMETERS = {"CEMUX": "CE", "CLKMUX": "CLK", "GSR": "DISABLED", "LSRMUX": "LSR",
                      "REGSET": "RESET", "SRMODE": "LSR_OVER_CE"}
FILL_BITS = 7
FILL_TOP = FILL_BITS - 1


def fill_names(prefix):
    flops = [f"{prefix}filled_entries_TRELLIS_FF_Q_{bit}" for bit in range(FILL_BITS)]
    return {
        "flops": flops,
        "next": [name + "_DI_LUT4_Z" for name in flops],
        "carry": [f"{prefix}filled_entries_carry_LUT4_Z_{step}" for step in range(2)],
        "clear": prefix + "filled_entries_clear_LUT4_Z",
    }


def lut_cell(init, inputs, output):
    pins = list(inputs) + ["0"] * (4 - len(inputs))
    return {
        "hide_name": 0, "type": "LUT4", "parameters": {"INIT": init},
        "attributes": {"src": "flow/shell_eco.py"},
        "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
        "connections": {pin: [net] for pin, net in zip("ABCD", pins)} | {"Z": [output]},
    }


def reads_only(cell, name, nets, constants=("0", "1")):
    """Fail unless every input of a LUT is one of nets or a constant."""
    for pin in "ABCD":
        net = cell["connections"][pin][0]
        if net not in nets and net not in constants:
            raise EcoError(f"{name}: reads a net outside its function")


def lut_eval(cell, values):
    bits = []
    for pin in "ABCD":
        net = cell["connections"][pin][0]
        bits.append(net == "1" if net in ("0", "1") else values[net])
    return lut_value(cell["parameters"]["INIT"], *bits)


# the patch
def patch(data, plant=None):
    module = data["modules"][MODULE]
    cells, netnames = module["cells"], module["netnames"]
    next_bit = 1 + max(b for net in netnames.values() for b in net["bits"] if isinstance(b, int))

    def new_net(name):
        nonlocal next_bit
        netnames[name] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
        next_bit += 1
        return next_bit - 1

    for prefix in GROUPS:
        signals = group_signals(cells, prefix)

        # edge_seen on clk_core
        lut = cells.get(prefix + "locked_TRELLIS_FF_Q_DI_LUT4_Z")
        if lut is None or lut["connections"]["A"] != ["0"]:
            raise EcoError(f"{prefix}locked: its LUT is not the one the ECO was written for")
        template = cells[prefix + "divider_seen_TRELLIS_FF_Q"]
        edge_seen = new_net(prefix + "edge_seen")
        edge_next = new_net(prefix + "edge_seen_TRELLIS_FF_Q_DI")

        flop = copy.deepcopy(template)
        flop["attributes"]["src"] = "flow/shell_eco.py"
        flop["connections"] = {"CLK": template["connections"]["CLK"], "DI": [edge_next],
                               "LSR": ["0"], "Q": [edge_seen]}
        cells[prefix + "edge_seen_TRELLIS_FF_Q"] = flop

        # A edge_seen, B divider_seen, C divider_sync, D rst_core
        cells[prefix + "edge_seen_TRELLIS_FF_Q_DI_LUT4_Z"] = lut_cell(
            lut_init(lambda a, b, c, d: not d and (a or b != c)),
            [edge_seen, signals["divider_seen"], signals["divider_sync"], signals["reset"]], edge_next)

        # the locked LUT keeps present and locked_sync on B and C in either
        # order and rst_core on D, and takes edge_seen on A
        connections = lut["connections"]
        if sorted(connections["B"] + connections["C"]) != sorted([signals["present"], signals["locked_sync"]]) \
                or connections["D"] != [signals["reset"]] \
                or lut["parameters"]["INIT"] != lut_init(lambda a, b, c, d: b and c and not d):
            raise EcoError(f"{prefix}locked: its LUT is not the one the ECO was written for")
        connections["A"] = [edge_seen]
        lut["parameters"]["INIT"] = lut_init(
            lambda a, b, c, d: (a or plant == "locked") and b and c and not d)

        # filled_entries on the group clock
        pointer = cells[prefix + POINTER]
        meta = cells.get(prefix + "sync_locked.meta_TRELLIS_FF_Q")
        if meta is None or meta["connections"]["DI"] != [signals["rx_locked"]]:
            raise EcoError(f"{prefix}sync_locked: its first flip-flop does not take rx_locked")
        names = fill_names(prefix)
        count = [new_net(f"{prefix}filled_entries[{bit}]") for bit in range(FILL_BITS)]
        count_next = [new_net(f"{prefix}filled_entries_next[{bit}]") for bit in range(FILL_BITS)]
        low, high = (new_net(f"{prefix}filled_entries_carry[{step}]") for step in range(2))
        clear = new_net(prefix + "filled_entries_clear")

        # clear on the group reset or without the lock
        cells[names["clear"]] = lut_cell(lut_init(lambda a, b, c, d: a or not b),
                                         [pointer["connections"]["LSR"][0], signals["rx_locked"]], clear)

        # Each bit toggles when the bits below are all one and the top bit is
        # clear, and the top bit then holds the count. low and high carry the
        # condition past bits 2 and 4.
        top = count[FILL_TOP]
        cells[names["carry"][0]] = lut_cell(
            lut_init(lambda a, b, c, d: a and b and c and not d), count[0:3] + [top], low)
        cells[names["carry"][1]] = lut_cell(
            lut_init(lambda a, b, c, d: a and b and c), [low, count[3], count[4]], high)
        toggles = [
            (lut_init(lambda a, b, c, d: a != (not b)), [count[0], top]),
            (lut_init(lambda a, b, c, d: b != (a and not c)), [count[0], count[1], top]),
            (lut_init(lambda a, b, c, d: c != (a and b and not d)), count[0:3] + [top]),
            (lut_init(lambda a, b, c, d: b != a), [low, count[3]]),
            (lut_init(lambda a, b, c, d: c != (a and b)), [low, count[3], count[4]]),
            (lut_init(lambda a, b, c, d: b != a), [high, count[5]]),
            (lut_init(lambda a, b, c, d: c or (a and b) or plant == "count"), [high, count[5], top]),
        ]
        for bit, (init, inputs) in enumerate(toggles):
            cells[names["next"][bit]] = lut_cell(init, inputs, count_next[bit])
            flop = copy.deepcopy(pointer)
            flop["attributes"]["src"] = "flow/shell_eco.py"
            flop["connections"] = {"CE": pointer["connections"]["CE"],
                                   "CLK": pointer["connections"]["CLK"],
                                   "DI": [count_next[bit]], "LSR": [clear], "Q": [count[bit]]}
            cells[names["flops"][bit]] = flop

        meta["connections"]["DI"] = [top]
    return data


# the proof
def check_edge_seen(new, prefix, signals):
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
    del by_bit["rx_locked"]
    names = list(by_bit)
    for lut_name, target, rule in rules:
        lut = new[lut_name]
        if lut["type"] != "LUT4" or lut["connections"]["Z"] != [target]:
            raise EcoError(f"{lut_name}: does not drive its flip-flop")
        reads_only(lut, lut_name, set(by_bit.values()))
        for index in range(1 << len(names)):
            state = {n: bool(index >> k & 1) for k, n in enumerate(names)}
            values = {by_bit[n]: state[n] for n in names}
            if lut_eval(lut, values) != bool(rule(state)):
                raise EcoError(f"{lut_name}: wrong function at {state}")


def check_fill(new, prefix, signals):
    names = fill_names(prefix)
    pointer = new[prefix + POINTER]
    clear_lut = new[names["clear"]]
    clear = clear_lut["connections"]["Z"][0]
    flops = [new[name] for name in names["flops"]]
    count = [flop["connections"]["Q"][0] for flop in flops]
    if {k: pointer["parameters"].get(k, "").strip() for k in POINTER_PARAMETERS} != POINTER_PARAMETERS:
        raise EcoError(f"{prefix}{POINTER}: not a flip-flop with enable and a reset over it")
    for name, flop in zip(names["flops"], flops):
        if flop["type"] != "TRELLIS_FF" or flop["parameters"] != pointer["parameters"] \
                or [flop["connections"][pin] for pin in ("CE", "CLK", "LSR")] \
                != [pointer["connections"]["CE"], pointer["connections"]["CLK"], [clear]]:
            raise EcoError(f"{name}: not clocked and enabled like the write pointer, "
                           "cleared by filled_entries_clear")

    # the clear over the group reset and rx_locked
    reset = pointer["connections"]["LSR"][0]
    reads_only(clear_lut, names["clear"], {reset, signals["rx_locked"]}, constants=("0",))
    for rst in (False, True):
        for locked in (False, True):
            values = {reset: rst, signals["rx_locked"]: locked}
            if lut_eval(clear_lut, values) != (rst or not locked):
                raise EcoError(f"{names['clear']}: wrong function at reset {rst}, rx_locked {locked}")

    # the next count over every count, through the carry LUTs
    carries = [new[name] for name in names["carry"]]
    carry_nets = [carry["connections"]["Z"][0] for carry in carries]
    reads_only(carries[0], names["carry"][0], set(count))
    reads_only(carries[1], names["carry"][1], set(count) | {carry_nets[0]})
    for bit, flop in enumerate(flops):
        if new[names["next"][bit]]["connections"]["Z"] != flop["connections"]["DI"]:
            raise EcoError(f"{names['next'][bit]}: does not drive its flip-flop")
        reads_only(new[names["next"][bit]], names["next"][bit], set(count) | set(carry_nets))
    for value in range(1 << FILL_BITS):
        values = {net: bool(value >> bit & 1) for bit, net in enumerate(count)}
        for carry in carries:
            values[carry["connections"]["Z"][0]] = lut_eval(carry, values)
        following = value if value >> FILL_TOP & 1 else value + 1
        for bit in range(FILL_BITS):
            if lut_eval(new[names["next"][bit]], values) != bool(following >> bit & 1):
                raise EcoError(f"{names['next'][bit]}: wrong function at count {value}")

    meta = new[prefix + "sync_locked.meta_TRELLIS_FF_Q"]
    if meta["connections"]["DI"] != [count[FILL_TOP]]:
        raise EcoError(f"{prefix}sync_locked: does not take the count's top bit")


def check(base, patched):
    """Fail unless the patched netlist is the base plus exactly the ECO."""
    old = base["modules"][MODULE]["cells"]
    new = patched["modules"][MODULE]["cells"]
    added = set()
    for prefix in GROUPS:
        names = fill_names(prefix)
        added |= {prefix + "edge_seen_TRELLIS_FF_Q", prefix + "edge_seen_TRELLIS_FF_Q_DI_LUT4_Z",
                  names["clear"], *names["flops"], *names["next"], *names["carry"]}
    changed = {prefix + suffix for prefix in GROUPS
               for suffix in ("locked_TRELLIS_FF_Q_DI_LUT4_Z", "sync_locked.meta_TRELLIS_FF_Q")}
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
        check_edge_seen(new, prefix, signals)
        check_fill(new, prefix, signals)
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
    apply.add_argument("--plant", choices=("locked", "count"),
                       help="write a wrong locked LUT or a count that does not stop")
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
